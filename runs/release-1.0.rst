release-1.0: both levels through the release bars
=================================================

Release 1.0 (tag ``v1.0``) is cut on the final databases of both levels:
``lnk_port`` of port-route-6 (flow of commit ``745d013``) and ``lnk_top`` of
top-route-5 after its two routed ECO passes and its threshold swaps (flow of
commit ``2acb377``). ``signoff run --release`` was run at each level from
the checkout of commit ``ece4d14``, so the release bars (nothing open, the
figures within 2% of ``runs/signoff.csv``) were applied to those databases
with the released benches and constraints. The tagged commit adds only this
record and the documents that quote it.

``make signoff`` from a clean checkout was not run. The top alone took more
than ten hours from its sources in top-route-4 (synthesis 1.0 h, clock tree
3.7 h, routing 4.4 h, before its ECO), and top-route-5 then had two routed
ECO passes of more than two hours each, so a run from the sources would
take more than fourteen hours on this machine, longer than a run here can
be kept going. The released databases were built by the flow's
make stages in build folders that kept each saved stage, and top-route-5's
grid and port buffers were applied to its tree-stage database
(``flow/scripts/top_regrid.tcl``, ``port_buffer_align_run.tcl``), not by a
run from the floorplan.

Sign-off
--------

``signoff run signoff/lnk_port.toml --release -j 4`` and ``signoff run
signoff/lnk_top.toml --release -j 11``, side by side::

   SIGNOFF PASS lnk_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (2,222 s for its DRC, the longest check)
   SIGNOFF PASS lnk_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults            (3,791 s for its DRC)

   lnk_top  setup/func/SS 0.016028 ns, u_band/u_bank7/stage_frame[30]
            hold/func/SS 0.014341, TT 0.012877, FF 0.006846 ns (u_band/u_bank6 rsp_way[1] and stage_row[5])
            port_skew/func/SS/clk_link 0.026985 ns (at most 0.04515), TT 0.021036, FF 0.023949; 0 of 9 port registers over
            slew/func/TT 50.62 ps at the registers (at most 60); signal slew 0 pins over, worst 0.3098 ns at SS
            drop/VDD 1.1601 %, drop/VSS 1.22 % (at most 1.5)
            drc: 258 rules on 474 of 2,366 windows, pass; lvs: 0 shorts, 0 of 50042 nets open
            mutants 27 of 30 caught, 20 of 20 control; lines 99.82 %, branches 99.26 %; gatesim 24 of 24
            record 19 of 19 figures within 2% of runs/signoff.csv
   lnk_port setup/func/SS 0.006932 ns; hold/func/FF 0.000214 ns; port skew 24.7 ps at SS
            drop/VDD 0.516 %, drop/VSS 0.465 % (at most 1); drc on 39 of 192 windows
            mutants 26 of 30 caught (1 more proved equivalent), 20 of 20 control; lines 99.76 %, branches 99.35 %
            record 18 of 18

Against the previous closure runs (port-route-6's ``signoff run --record``
and top-route-5's after its first threshold swap):

.. list-table::
   :header-rows: 1

   * - Figure
     - Previous closure run
     - Release
   * - ``lnk_top`` setup at SS
     - +16.0 ps
     - +16.0 ps
   * - ``lnk_top`` hold at SS / TT / FF
     - +11.1 / +12.9 / +6.8 ps
     - +14.3 / +12.9 / +6.8 ps
   * - ``lnk_top`` port-register skew at SS / TT / FF
     - 26.7 / 20.9 / 24.1 ps
     - 27.0 / 21.0 / 23.9 ps
   * - ``lnk_top`` static drop VDD / VSS
     - 1.16% / 1.22%
     - 1.16% / 1.22%
   * - ``lnk_top`` power at TT
     - 420.8 mW
     - 420.8 mW
   * - ``lnk_top`` mutants, all / control
     - 27 of 30 / 17 of 20
     - 27 of 30 / 20 of 20
   * - ``lnk_port`` mutants, all / control
     - 26 of 30 / 20 of 20
     - 26 of 30 / 20 of 20
   * - flat hold at SS / TT / FF (own check)
     - -2.84 / +3.91 / -0.43 ps
     - +9.17 / +7.11 / +0.59 ps
   * - ``lnk_port`` figures
     - port-route-6
     - unchanged (same database)

The top's hold at SS moved with the capture clock swaps of
``runs/top-route-5.rst``; its other figures stayed within the record, so
``runs/signoff.csv`` was not written again. The command refuses
``--record`` together with ``--release``.

The project's own checks
------------------------

On the released top (``make -i check-timing``, its three corners side by
side; ``make hold-reports``; ``make -i check-clock-tree``; ``make
check-hold-cells check-slvt check-channels``)::

   flat setup WNS at slow          2.23 ps  ok
   flat hold WNS at SS / TT / FF   9.17 / 7.11 / 0.59 ps  ok
   lnk_top hold, through the views, SS / TT / FF   14.34 / 12.88 / 6.85 ps  ok
   lnk_port hold, SS / TT / FF                     11.83 / 5.82 / 0.21 ps  ok
   hold cells  lnk_top 3.88%, lnk_port 2.85% (under 10%)
   SLVT share  lnk_top 16.42%, lnk_port 23.90% (at most 32%)
   channels    pass
   clk_link skew at slow           215.48 ps  at most 100  FAIL
   clk_link insertion at slow      612.52 ps  at most 600  FAIL
   SRAM clock offset at slow       42.71 to 137.76 ps  50 to 58  FAIL
   clk_link skew at fast           150.10 ps  at most 100  FAIL
   SRAM clock offset at fast       8.82 ps  at least 27  FAIL
   clk_rx0 to clk_rx7 at slow      skew 12.25 ps (at most 80), insertion up to 210.78 ps (at most 350)  ok

   flat hold_FF, worst paths
        0.6  u_port3/u_rx -> u_band/u_copy3   u_port3/u_rx/u_shadow/cpy_wr_frame[34]$_DFF_P_/QN -> u_band/u_copy3/access_frame[34]$_DFF_P_/D
        1.1  u_port0/u_regs -> u_port0/u_rx   u_port0/u_regs/count_high[2][14]$_SDFFCE_PN0P_/QN -> u_port0/u_rx/u_unpack/word_data[13]$_DFF_P_/SI
   lnk_top hold_FF, worst paths
        6.8  u_band/u_bank6                   u_band/u_bank6/stage_row[5]$_DFF_P_/QN -> u_band/u_bank6/buffer_row[5]$_DFF_P_/D
        7.8  u_band/u_bank4 -> u_band/u_bank5 u_band/u_bank4/buffer_data[35]$_DFFE_PP_/QN -> u_band/u_bank5/buffer_data[21]$_DFFE_PP_/SI

The partition's own figures are those of port-route-6 (clk_link 133.2 ps of
skew with its SRAM pins, SRAM leads 46.5 and 63.5 ps at SS, 52.3% routed
utilization), since its database is unchanged.

The gate-level shift of the released top's netlist (``make scan-sim-lnk_top
SCAN_STAGE=6_final``, 1 ns clock-to-Q)::

   SCAN PASS chain 32: 4116 flops on clk_link
   SCAN PASS chain 33: 82 flops on pclk
   SCAN PASS lnk_top: 2 chains

The four-state reset simulations of both released netlists (``make
xprop-lnk_port xprop-lnk_top SCAN_STAGE=6_final``, the top with the
partition's netlist in all eight places)::

   XPROP PASS lnk_port: 7 control outputs known in 600 clk_link cycles after reset
   XPROP PASS lnk_top: 18 control outputs known in 600 clk_link cycles after reset
   XPROP PASS lnk_top: 18 control outputs known in 1500 clk_link cycles after reset   (ports paired over their PHYs)

``make handoff`` and ``make handoff-check`` on both released databases pass
their read-backs (the LEF and the Liberty of each corner in a fresh OpenROAD
session, the netlist with the SPEF and each mode's SDC under
``check_setup``, and the GDS's cells; the databases and the netlists with
physical cells are copied and not read back)::

   read-back of lnk_port: PASS
   read-back of lnk_top: PASS
     endpoints: unconstrained 0 in func, 9522 in shift, none in every mode

``make unit-area`` wrote the unit table of ``doc/unit_area.rst`` from both
released databases.

Better tests for the surviving mutants
--------------------------------------

The last closure runs left six mutants alive at the top and four at the
partition. Each was run against an edited bench on the sign-off command's
own mutated netlists (``+signoff_mutant=N``), and the bench gained:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Check that catches it
   * - top 98, ``lnk_rx_unpacker.sv:111`` (install kept low)
     - ``dictionary``: gaps of single clk_rx cycles in every receive stream
       while installs are in flight (``receive_gaps``); port 5 loses the
       install and the drain's commit check fails
   * - top 103, ``lnk_xbar.sv:204`` (after_last kept through reset)
     - ``reset_all``: every reset twice with the links idle, each time after
       every bank granted another port last; the same traffic must repeat
       cycle for cycle (``repeat_after_reset``)
   * - top 109, ``lnk_link_ctrl.sv:107`` (init_seen in LINK_ACTIVE)
     - every run: a port's first flit other than an init request follows at
       least 257 request or skip slots after ``rst_link_n``
       (``watch_opening``)

A monitor bound into every ``lnk_port`` caught partition mutant 29
(``lnk_pending_table.sv:184``) by counting invalidates against installs on
the lookup bus, but the sign-off command's design check fails a bench that
reaches inside the design, and that bus is internal at the top, so the
monitor was taken out again and mutant 29 survives.

The survivors that remain, with the reason found for each why no test at the
top's ports sees them:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Reason
   * - top 1, ``lnk_apb.sv:209``
     - ``link_error`` differs only in the three clk_link cycles between a
       port request and its acknowledge, and the pclk side reads it only with
       that acknowledge; at the specified clocks an abandoned access's
       acknowledge has fallen before the next access starts
   * - top 7 and partition 21, ``lnk_rx_decompress.sv:98``
     - ``cpy_rd_index`` is read by the copy bank only with ``cpy_rd_valid``,
       and in that cycle both hold the reference loaded the cycle before;
       the interface does not define the index between reads
   * - top 13, ``lnk_icg.sv:10``
     - the packer reads ``next_word`` only when it holds two words, and the
       gated register loads the same value when it is enabled every cycle
   * - partition 5, ``lnk_replay_store.sv:79``
     - the rollback window closes at the start of a replay instead of its
       end; it gates lookups and installs only, and neither happens while
       the replay holds ready low with the pipeline flushed
   * - partition 27, ``lnk_rx_decompress.sv:138``
     - slot 1 reloads only while it is the next free slot, which matters
       only with all eight slots full, and the 8-word reservation and the
       4-cycle copy read keep the queue from filling
   * - partition 29, ``lnk_pending_table.sv:184``
     - seen only on the partition's lookup bus (above); no check through
       the top's ports found yet

These reasons come from reading the RTL and from probes over the twelve
runs; none is a proof. The bench runs now take 49 s in all at the top
(45 s before), and the sign-off command notes that over 40 s slows its gate
and mutant checks.

Open at release
---------------

- The flat clk_link tree at the top (215.5 ps of skew and 612.5 ps of
  insertion at SS, SRAM leads 42.7 to 137.8 ps at SS and 8.8 ps at FF) and
  the partition's own clock spread (133.2 ps) and 52.3% utilization, as in
  ``signoff/pending``. Each needs the partition rebuilt.
- Seven surviving mutants (above).
- ``make signoff`` from a clean checkout (above).

``make test``, the CI run with the two-die runs and their fault cases, was
rehearsed from a clean clone with an empty HOME; the README names its
commit and result.
