clean-2: both levels from a clean checkout, with the RTL repairs
================================================================

``make signoff`` runs in a fresh clone with an empty ``build/``, from commit
``4a3309d``: the shadow copy's pointers wrap at PENDING_DEPTH, the flit
builder resets to an init request, the APB bridge holds its read data
through a clk_link reset, and the partition's threshold ECO takes its margin
in ps. Every stage keeps its database, so a stopped run continues from the
first stage whose result is missing. Where the run stopped on a fault of the
flow, the fix was committed, pulled into the clone, and ``make signoff``
started again. Each restart repeated nothing that had finished.

Partition to routing
--------------------

Synthesis gave 37,559 cells (34,739 without buffers, ties and macros), 16
more than the released RTL. The stages ran at 8 threads, unattended::

   1_2_yosys         1 min 16 s
   3_3_place_gp      2 min 6 s
   4_1_cts          13 min 4 s    worst slack max 5.42, min 6.00
   5_1_grt           4 min 50 s   overflow 0, 385,684 um
   5_2_route        41 min 55 s   violations 15,550 / 2,021 / 1,467 / 41 / 5 / 5 / 0

Threshold ECO
-------------

With the margin in ps the threshold ECO works as its setting says. Routing
took setup at SS to -35.2 ps, and one round moved 82 cells to SLVT::

   worst slack max -35.16
   worst slack min 2.57
   Threshold ECO: round 1, 82 cells to SLVT
   worst slack max 16.03

All paths then had more than the 15 ps margin, so no second round ran.

Clock ECO
---------

The first start stopped::

   Clock ECO: clock_eco_buffer_0 on clknet_3_7__leaf_clk_link_regs through BUFx12f_ASAP7_75t_L, registers spread over 71.6 ps (estimated)
   Error: eco_clock.tcl, 306 Clock ECO: no tap for clock_eco_buffer_1 without the tree's double spacing

Nine leaves stood 34 to 43 ps after the registers' mean at SS (limit 30 ps).
Six of them, 153 registers on the east edge, hang on ``port_clock_buffer_1``,
which the tree stage's port balance had placed on ``clknet_2_3_0``. The tap
search walked up only through the tree's own ``clkbuf_`` drivers, so it found
nothing above the port balance's buffer. Since commit ``18d08c6`` a port
balance buffer that drives only late leaves is sized and hung on the best tap
above it, and a branch with no tap is reported and left as built. The second
start::

   Clock ECO: port_clock_buffer_1 drives only late leaves, so it is sized and re-tapped in place of a new driver
   Clock ECO: clock_eco_buffer_0 on clknet_2_3_0_clk_link_regs through BUFx12f_ASAP7_75t_L, registers spread over 68.3 ps (estimated)
   Clock ECO: port_clock_buffer_1 on clknet_2_3_0_clk_link_regs through BUFx12f_ASAP7_75t_L, registers spread over 59.2 ps (estimated)
   Clock ECO: sram_clock_tap_0 takes BUFx4f_ASAP7_75t_L, lead 50.3 ps SS, 33.0 ps FF
   Clock ECO: sram_clock_tap_1 takes BUFx2_ASAP7_75t_L, lead 53.2 ps SS, 34.5 ps FF

Its detailed route ended with no violation (447, 395, 395, 5, 0).

Hold ECO
--------

The hold ECO started from +14.17 ps of setup and +2.86 ps of hold and added
82 hold buffers. Its detailed route, with only the touched nets unrouted,
stopped in its second optimization pass::

   [ERROR DRT-1231] Pin u_tx/u_ingress/g_delay\[2\].data\[56\]$_DFF_P_/D does not have access point
   Error: eco_hold.tcl, 160 DRT-1231

That net was not touched by the ECO, as on top-route-5's ECO. Since commit
``8d608dd`` the partition's hold ECO takes up every signal wire and routes
from the guides (``ECO_REROUTE_ALL``), as the top's does.

The third start restarted after the saved clock ECO (``== ECO chain
restarts after eco_clock``). The hold ECO added or resized 202 cells, took up
the wires of all 41,273 routed signal nets, and its detailed route ended with
no violation (15,559, 2,332, 1,596, 46, 8, 8, 0) in about 40 minutes, as a
full route of the partition takes. The views were then written one corner a
run, and the top started from synthesis on them::

   Views: clk_link registers at SS, mean 234.2 ps from the pin
   Views: clk_link registers at TT, mean 175.2 ps from the pin
   Views: clk_link registers at FF, mean 142.3 ps from the pin

Own checks on the partition
---------------------------

The project's own checks read the finished partition in the clean clone
(``make check-timing check-clock-tree hold-reports-lnk_port TIMING_LEVEL=lnk_port``,
and ``utilization.tcl``, ``hold_cells.tcl`` and ``slvt_share.tcl`` on its
``6_final.odb``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - port-route-6 (release)
     - clean-2
   * - setup slack at SS
     - 0 ps or more
     - +6.9 ps
     - +9.04 ps
   * - hold slack at SS / TT / FF
     - 0 ps or more
     - +11.8 / +5.8 / +0.2 ps
     - +13.78 / +12.19 / +5.17 ps
   * - clk_link skew with SRAM pins, SS / FF
     - 100 ps
     - 133.2 ps at SS
     - 114.85 ps (over) / 83.57 ps
   * - SRAM leads at SS
     - 50 to 58 ps
     - 46.5 and 63.5 ps
     - 50.3 and 54.8 ps
   * - SRAM leads at FF
     - 27 ps or more
     - not recorded
     - 33.0 and 35.6 ps
   * - clk_rx skew and insertion at SS
     - 80 ps, 350 ps
     - 12.3 ps, 207.6 ps
     - 11.62 ps, 208.0 ps
   * - utilization, routed
     - at most 52%
     - 52.3%
     - 52.43% (over)
   * - hold cells, SLVT share
     - under 10%, at most 32%
     - 2.85%, 23.9%
     - 3.11%, 24.52%

The threshold ECO's real margin added 82 SLVT cells, and the share stays
well under its limit. The skew miss is one register: ``clk_link`` spans
195.1 ps (the odd SRAM, which leads by design) to 310.0 ps at
``u_tx/u_replay/read_odd_q``, 60 ps after the registers' mean of 249.9 ps.
That register sits 58 um west of its leaf, ``clkbuf_leaf_42``, which the
clock ECO hung with two other late leaves on ``clock_eco_buffer_0``. The
ECO judges a leaf by the mean of its registers, so one register far from
its leaf stays late.

Sign-off of the partition
-------------------------

``signoff run signoff/lnk_port.toml -j 4`` in the clean clone, on that
partition::

   FAIL  electrical   7 of 13 items passed
   FAIL  clocks       14 of 16 items passed
   FAIL  record       17 of 18 items passed
   SIGNOFF FAIL lnk_port (not signed off): 25 passed; failed: clocks, electrical, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every other group passed, DRC, LVS, IR, equivalence, gatesim, slack
(setup +9.0 ps at SS, hold +5.2 ps at FF) and port skew (31.1 ps at SS)
among them. The failures:

* Signal slew at every corner: 33 pins over 0.32 ns at SS, all on one net,
  ``u_rx/u_decomp/_02794_`` (94 loads, driven by an INVx11 in SLVT), worst
  0.349 ns at SS and 0.362 ns at FF. The partition's hold ECO ran no slew
  repair.
* Clock slew at TT: ``u_tx/u_replay/read_odd_q``, 62.6 ps against 60 ps (1 of
  8,437 pins), the register that also sets the skew. Its slew at SS is
  69.7 ps, barely above TT, where every other register clock pin is under
  39 ps.
* Record: ``bench_commit_lookup_max`` is not yet in ``runs/signoff.csv``,
  which only ``signoff run --record`` writes.

Since commit ``f862932`` the partition's hold ECO repairs slew (25% margin)
and setup (15 ps) before hold, and gives a register clock pin over 55 ps at
SS a BUFx2 of its own, as the top's second routed pass does. The hold step's
database of this run was moved aside, with its ECO stamp removed, so that
``make signoff`` restarted the chain after its saved clock ECO. The restart
stopped the top in its clock tree stage, and the top starts again from
synthesis on the new views.

The fourth start restarted after the saved clock ECO again, with the new
hold ECO::

   Clock sink slew: u_tx/u_replay/read_odd_q$_SDFF_PN0_/CLK at 71.4 ps, buffer clock_sink_buffer_0 from clknet_leaf_42_clk_link_regs
   Clock sink slew: u_tx/u_replay/read_odd_q$_SDFF_PN0_/CLK now 9.5 ps (its new net timed on its pins)
   [INFO RSZ-0034] Found 40 slew violations.
   [INFO RSZ-0038] Inserted 37 buffers in 37 nets.
   worst slack max 18.99
   Hold ECO: 246 cells added or resized

Its detailed route of every net ended with no violation (15,643, 2,201,
1,561, 40, 13, 13, 0), and the views were written again. The own checks on
that partition:

.. list-table::
   :header-rows: 1

   * - Figure
     - first hold ECO (``8d608dd``)
     - second hold ECO (``f862932``)
   * - setup slack at SS
     - +9.04 ps
     - +12.29 ps
   * - hold slack at SS / TT / FF
     - +13.78 / +12.19 / +5.17 ps
     - +15.97 / +12.05 / +5.01 ps
   * - clk_link skew with SRAM pins at SS
     - 114.85 ps
     - 135.49 ps
   * - SRAM leads at SS
     - 50.3 and 54.8 ps
     - 50.33 and 55.06 ps
   * - utilization, hold cells, SLVT share
     - 52.43%, 3.11%, 24.52%
     - 52.47%, 3.10%, 24.52%

The top did not start again on the new views, as this record had assumed.
ORFS reads the partition's Liberty views only from its corner lists, which
no stage depends on by date, so make took the top's clock-tree database,
built at 4 threads in 35 minutes on the first hold ECO's views, straight
into global routing. Since commit ``2b01e4e`` the top's build is cleared
when the partition's views are newer than its synthesis, and ``make
signoff`` was started again::

   == partition views newer than the top's synthesis, so the top starts again

The sink buffer clocks ``read_odd_q`` later still, so the skew grew by
20.6 ps. The clock check stopped at its SS miss, so the FF figures of this
partition were not read.

The sign-off run on that partition started in the clean checkout stopped
when the session that ran it ended, after its routing group. It ran again
from the checkout of commit ``34b7146``, whose RTL, flow and signoff
configuration are those of the clean checkout, on the same database, as
``signoff run signoff/lnk_port.toml -j 8 --record``::

   PASS  clocks       16 of 16 items passed, 315 s
   PASS  electrical   13 of 13 items passed, 80 s
   PASS  slack        39 of 39 items passed, 82 s
   PASS  drc          3 of 3 items passed, 531 s
   PASS  mutants      2 of 2 items passed, 842 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=6294.9 ... setup_slack_ns=0.01229 hold_slack_ns=0.005008 ...
   SIGNOFF PASS lnk_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

This is the partition's sign-off on the repaired RTL, and its figures are
now the partition's rows of ``runs/signoff.csv``. The mutant survivors are
partition 5, 21 and 27, as before. The project's own checks above still miss
two targets on it, the clk_link skew with the SRAM pins (135.49 ps) and the
utilization (52.47%); ``signoff`` judges the port skew and the clock slew,
which pass, and neither of those two.

The project's gate-level checks on the same partition, in the clean checkout
(``make -k scan-sim-lnk_port xprop-lnk_port hold-reports-lnk_port
SCAN_STAGE=6_final``)::

   SCAN PASS lnk_port: 4 chains
   XPROP PASS lnk_port: 7 control outputs known in 600 clk_link cycles after reset
   hold_SS: PASS   (hold WNS 16.0 ps)
   hold_TT: PASS
   hold_FF: PASS   (hold WNS 5.0 ps, u_tx/u_ingress g_delay[1] -> g_delay[2])
   hold_cells: PASS

The top
-------

The top started again from synthesis on the partition's second views at
20:40 and ran at 4 threads to the tree and 8 for routing (``make
final-lnk_top``), with the flow of commit ``2b01e4e``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - synthesis
     - 26,560 cells (23,672 without buffers, ties and SRAMs)
   * - placement (``placed_timing``)
     - setup -190.0 ps at SS on the crossbar's port_maint fan-out into
       the banks, hold -19.9 ps at FF, on placement estimates
   * - tree (4_1_cts, 47 min)
     - worst slack -12.61 ps (setup) and +15.00 ps (hold) after the
       tree's own repair, 3,566 hold buffers
   * - global route (17 min)
     - no overflow on any layer (M2 13.7%, M3 19.5%), 975,566 um
   * - detailed route (59 min, 18.8 GB)
     - 10,053 violations after the first pass, 0 after the sixth

The project's own checks on that routed top, before its ECOs::

   setup WNS at slow                                 10.17 ps  at least 0  ok     (flat)
   hold WNS at slow                                   9.96 ps  at least 0  ok     (flat)
   hold WNS at fast                                 -13.78 ps  at least 0  FAIL   (flat)
   hold WNS at TT                                     2.19 ps               ok    (flat)
   hold WNS at FF                                    -9.35 ps  at least 0  FAIL   (top, partition views)
   clk_link skew at slow                            202.80 ps  at most 100  FAIL  (flat)
   clk_link insertion delay at slow                 623.00 ps  at most 600  FAIL  (flat)
   hold cells, share of standard-cell area            6.18 %   under 10  ok
   SLVT instances, share of standard cells           16.54 %   at most 32  ok
   channels                                          pass (at most 9.72 um)

The flat FF misses are the APB bridge's request and write registers into
port 0's register unit (-13.8 and -12.0 ps) and one crossbar grant
(-2.5 ps); the partitions' own worst hold, +5.0 ps at FF in
``u_tx/u_ingress``, reads the same flat as alone. The partition views give
the bridge's path 4.5 ps more than flat timing does. The flat clock misses
are those of the release: the partitions' own spread (135.5 ps in each copy,
from the one late register) and the band's SRAMs, 420.2 ps against registers
up to 623.0 ps.

``make eco-lnk_top`` (first routed pass, 23:32 to 00:47), as read in its log::

   worst slack max 10.17
   worst slack min -9.35
   Clock gate balance: 6 of 40 gates delayed
   Port balance: balanced, slow corner, mean 526.4 ps, farthest -21.0 ps at u_apb/reg_req[0]$_SDFF_PP0_/CLK
   [INFO RSZ-0038] Inserted 133 buffers in 139 nets.
   [INFO RSZ-0032] Inserted 39 hold buffers.
   Hold ECO: 208 cells added or resized
   Hold ECO: wires of all 50568 routed signal nets taken up, to route again from their guides

Its detailed route ended with no violation. ``make eco2-lnk_top`` (second
pass, 00:52 to 02:10) read the first pass's routed wires and found hold at
-6.81 ps again (the first pass times its new cells on estimated wires)::

   worst slack max 6.90
   worst slack min -6.81
   Clock sink slew: 4150 register and macro clock pins on clk_link, worst 79.4 ps at u_band/u_xbar/g_port[1].port_way[0]$_DFF_P_/CLK, 9 over 70.0 ps at the slow corner
   [INFO RSZ-0038] Inserted 17 buffers in 45 nets.
   worst slack max 10.50
   [INFO RSZ-0032] Inserted 7 hold buffers.
   Hold ECO: 37 cells added or resized

The nine pins over the limit are the crossbar's port 1 registers, each
given a buffer of its own. Its detailed route ended with no violation. The
project's flat timing across the hierarchy on it (``make check-timing``, and
``scripts/checks/timing.tcl`` at TT and FF)::

   setup WNS at slow                                 -3.46 ps  at least 0  FAIL
   hold WNS at slow                                  -1.53 ps  at least 0  FAIL
   setup WNS at fast                                249.87 ps  at least 0  ok
   hold WNS at fast                                   1.80 ps  at least 0  ok
   hold WNS at typical                                3.99 ps  at least 0  ok

   -3.5  lnk_top  u_port7  u_band/u_bank7/rsp_way[1]$_DFF_P_/QN -> u_port7/u_tx/u_compress/check_way[1]$_SDFF_PN0_/D
   -1.5  u_port5  lnk_top  u_port5/u_tx/u_ingress/lkup_req_way[0]$_SDFF_PN0_/QN -> u_band/u_xbar/g_port[5].port_way[0]$_DFF_P_/D
   -0.8  u_port5  lnk_top  u_port5/u_tx/u_ingress/lkup_req_perm$_SDFF_PN0_/QN -> u_band/u_xbar/g_port[5].port_perm$_DFF_P_/D

The three paths cross a partition's edge, where the partitions' views read
them a few ps better than flat timing does. The release's threshold swaps
(``ECO_VT_SWAP``) were written for two other flat misses of top-route-5, so
since commit ``e3e6758`` the list is empty and ``make eco3-lnk_top`` writes
the second pass's database unchanged. The cells that would mend these three
paths are not chosen yet.

A probe of two threshold swaps for these three paths, in the flat timing
session of the own checks (OpenSTA ``replace_cell`` on the second pass's
netlist and parasitics, at SS and FF; no flow step, TT not read): the
crossbar's ``u_band/u_xbar/_8604_`` (AO22x1, on the setup path) from RVT to
SLVT, and port 5's clock gate ``u_band/u_xbar/g_port[5].u_icg/u_cell``
(ICGx1, ahead of the two hold endpoints) from RVT to SLVT:

.. list-table::
   :header-rows: 1

   * - Flat figure
     - second pass
     - with the two swaps
   * - setup / hold, worst at SS
     - -3.46 / -1.53 ps
     - +10.90 / +10.02 ps
   * - setup into u_port7's check_way[1] at SS
     - -3.46 ps
     - +19.07 ps
   * - hold into g_port[5].port_way[0] and port_perm, SS / FF
     - -1.53 and -0.83 / +3.81 and +2.54 ps
     - +21.34 and +22.05 / +10.64 and +9.36 ps
   * - worst hold from the g_port[5] registers, SS / FF
     - +40.58 / +14.17 ps
     - unchanged
   * - hold, worst at FF
     - +1.80 ps
     - +1.80 ps (elsewhere)

``ECO_VT_SWAP`` stays empty at this commit, since the top's sign-off run
was reading the unswapped database; the two swaps go into ``make
eco3-lnk_top`` once that run has ended.

The top's sign-off run on that database (``signoff run signoff/lnk_top.toml
-j 12 --record``, from the checkout of commit ``4ac5e86``, 02:45 to 03:31)::

   PASS  drc          3 of 3 items passed, 2271 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail lnk_port: no run of its own has judged this GDS; see 'signoff help levels'
   figures: ... cell_area_um2=5212.4 ... power_mw=128.21 period_ns=0.903 setup_slack_ns=0.009023 hold_slack_ns=0.007314 ...
   SIGNOFF FAIL lnk_top (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

Every other group passed, slack, clocks, electrical, lvs and ir among them.
The partition's GDS had been merged again, from the same database, by each
later ``make`` of the top (its ``finish`` target), at 23:32 and at 02:35, so
the file that the partition's own sign-off run had judged was no
longer the one the top read. The top's power figure (128.2 mW, against
420.8 mW in release 1.0) leaves out the partitions' copies, whose own run
the check did not find. The partition's sign-off ran again on the present
GDS, and the top's after it.

The partition's run on the present GDS (``signoff run signoff/lnk_port.toml
-j 12``, 03:32 to 03:47)::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS lnk_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's run again, after the partition's (``signoff run
signoff/lnk_top.toml -j 14 --record``, from the checkout of commit
``6c6ee3c``, 03:47 to 04:26)::

   PASS  levels       1 of 1 items passed, 0 s
   figures: ... cell_area_um2=5212.4 wire_length_um=8.8877e+05 power_mw=423.29 period_ns=0.903 setup_slack_ns=0.009023 hold_slack_ns=0.007314 ...
   SIGNOFF PASS lnk_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both levels of the repaired RTL now give SIGNOFF PASS on the databases of
this run, and their figures are the rows of ``runs/signoff.csv``. The flow
of commit ``f83309c`` leaves ORFS's finish out once a level's ECOs stand, so
that a later make keeps the GDS that the partition's run judged.
