clean-3: both levels again, with the clock and area changes to the ECOs
======================================================================

clean-2 (``runs/clean-2.rst``) gave SIGNOFF PASS at both levels, and on its
final databases the project's own checks missed: flat timing at SS on three
paths across a partition's edge, the flat clk_link tree at the top, the
partition's own clk_link skew (135.49 ps, from one register) and its
utilization (52.47%). clean-3 lays out both levels again from a clean
checkout, with these changes to the flow:

* ``dd5e34d``: the partition's clock ECO sizes every buffer of the register
  tree to its loads (``flow/scripts/clock_leaf_size.tcl``, the sizes in
  ``ECO_CLOCK_LEAF_SIZES``), and re-taps a register clock pin that stands
  more than ``CLOCK_SINK_RETAP_UM`` from its leaf buffer on the nearest
  leaf with room. The hold ECO recovers area ahead of its repair
  (``ECO_RECOVER_AREA``: ``repair_timing -recover_power 100`` with the setup
  margin of the level).
* ``c9482fc``: the sizing moves no register by more than
  ``ECO_CLOCK_LEAF_SHIFT_PS`` (the SRAM window's half-width, 4 ps), and the
  SRAM pins' drift is held to the same amount, so that the SRAM leads stay
  in their window.
* ``d7c19e9``: the top's clock gate balance also moves a late gate up its
  own branch, past buffers, while that brings its registers nearer their
  unit's free registers, and the moved nets are routed again.
* ``fcfcc30``: the top's second routed ECO pass sizes each SRAM clock tap on
  the routed wires (``flow/scripts/sram_tap_size.tcl``).
* ``5c71c15`` and ``e5b5475``: fixes made during this run, below.

Before: clean-2's final databases
---------------------------------

The project's own checks ran at commit ``c7ce4ff`` on copies of clean-2's
final databases (the partition after its three ECOs, the top after its
second routed ECO pass, which ``make eco3-lnk_top`` leaves unchanged). The
flat figures come from ``scripts/checks/timing.tcl`` and
``scripts/checks/clock_tree.tcl`` on both netlists and their parasitics::

   setup WNS at slow                                 -3.46 ps  at least 0   FAIL  (flat)
   hold WNS at slow                                  -1.53 ps  at least 0   FAIL  (flat)
   setup WNS at fast                                249.87 ps  at least 0   ok    (flat)
   hold WNS at fast                                   1.80 ps  at least 0   ok    (flat)
   hold WNS at typical                                3.99 ps               ok    (flat)
   clk_link skew at slow                            202.66 ps  at most 100  FAIL  (flat)
   clk_link insertion delay at slow                 623.06 ps  at most 600  FAIL  (flat)
   SRAM leads at slow                        31.59 to 94.77 ps  50 to 58    FAIL  (flat)
   clk_link skew at fast                            139.27 ps  at most 100  FAIL  (flat)
   clk_link insertion delay at fast                 402.63 ps               ok    (flat)
   least SRAM lead at fast                            2.68 ps  at least 27  FAIL  (flat, u_bank5)
   hold cells, share of standard-cell area            3.10 %   under 10     ok    (lnk_port)
   hold cells, share of standard-cell area            6.23 %   under 10     ok    (lnk_top)
   SLVT instances, share of standard cells           24.52 %   at most 32   ok    (lnk_port)
   SLVT instances, share of standard cells           16.54 %   at most 32   ok    (lnk_top)
   utilization, routed                               52.47 %   at most 52   FAIL  (lnk_port)

The latest flat clk_link sink at SS is ``u_band/u_bank1/stage_frame[39]``
at 623.1 ps, behind the bank's clock gate ``u_stage_icg`` and two of the
tree builder's delay buffers; the earliest is ``u_copy1``'s SRAM clock pin
at 420.4 ps. The top's own sinks run from 420.4 to 623.1 ps, port 0's from
475.9 to 611.4 ps and the other ports' from about 446 to 599 ps.

Hold reports (``make hold-reports``), worst slack:

.. list-table::
   :header-rows: 1

   * - Scope
     - SS
     - TT
     - FF
   * - lnk_port
     - +15.97 ps
     - +12.05 ps
     - +5.01 ps
   * - lnk_top (partition views)
     - +11.53 ps
     - +12.95 ps
     - +7.31 ps
   * - flat
     - -1.53 ps
     - +3.99 ps
     - +1.80 ps

Area of the final partition: 9,471.9 um2 of cells and macros on a core of
about 18,052 um2, where 52% allows 9,387 um2. Of it, 3,073 um2 are scan
flops (SDFHx1); BUFx2 are 4,381 cells, of them 2,680 hold buffers
(195 um2), 529 output and 445 input port buffers; 627 BUFx12f take
164.5 um2 and the tap cells 64.8 um2.

Not run on clean-2's final databases: the scan shift and four-state reset
simulations (``make scan-checks SCAN_STAGE=6_final``) and the hand-off
read-back (``make handoff-check``). The run that was to give them stopped
with its machine, and the copies of the databases went with it.

Partition
---------

``make views-lnk_port`` ran in a fresh clone with an empty ``build/``, from
commit ``d7c19e9``, at 8 threads. Synthesis gave 37,559 cells, as in
clean-2, and the stages to routing took::

   1_2_yosys         1 min 21 s
   3_3_place_gp      2 min 58 s
   4_1_cts          17 min 6 s
   5_1_grt           7 min 45 s   no overflow, 385,684 um
   5_2_route        62 min 3 s    0 violations after the fifth pass, 25.7 GB

The wire length is clean-2's to the micron. The tree, global route and
detailed route took 30 to 60% longer than clean-2's at the same thread
count, beside a one-thread formal run. The cause was not looked into. The threshold
ECO found setup at -39.75 ps at SS and moved 70 cells to SLVT in one round,
which left +15.30 ps.

The clock ECO sized the register tree's buffers to their loads::

   Clock leaf size: 6689 registers on clk_link at 246.8 to 309.3 ps SS, 139.5 to 189.0 ps FF
   Clock leaf size: 382 of 624 buffers resized, 41.6 um2 saved; registers at 247.0 to 309.3 ps SS, 139.5 to 189.0 ps FF, SRAM clock pins moved by 0.0 ps at most
   Clock ECO: sram_clock_tap_0 takes BUFx4f_ASAP7_75t_L, lead 50.7 ps SS, 33.2 ps FF
   Clock ECO: sram_clock_tap_1 takes BUFx2_ASAP7_75t_L, lead 53.6 ps SS, 34.6 ps FF
   Clock ECO: port_clock_buffer_1 drives only late leaves, so it is sized and re-tapped in place of a new driver
   Clock ECO: 385 cells added or resized
   Clock ECO: 432 nets to route again

Its detailed route, with only those 432 nets unrouted, stopped 3.5 minutes
in::

   [ERROR DRT-1231] Pin u_rx/u_ebuf/entries\[2\].data\[133\]$_DFF_P_/SE does not have access point

The scan enable was not among the touched nets. The hold ECO had met the
same fault on the repaired RTL and routes every signal net again from its
guide (``ECO_REROUTE_ALL``). Since commit ``5c71c15`` the clock ECO does the
same where the level sets it, and the partition sets it. That commit was
pulled into the clone, and ``make views-lnk_port`` started again after the
threshold ECO's saved database.

The second start took the clock ECO from the threshold ECO's database again.
Its sizing and taps came out as above, and its detailed route from the
guides of all 40,799 signal nets ended with no violation, about 58 minutes
after the start of the step. The partition's clock check on that database
(``make check-clock-tree TIMING_LEVEL=lnk_port PORT_STAGE=6_eco_eco_clock``,
on its own extraction)::

   clk_link   6692 sinks (2 SRAM), earliest  195.5 ps at u_tx/u_replay/u_ram_odd/u_macro/clk
                   latest  307.1 ps at u_tx/u_replay/read_odd_q$_SDFF_PN0_/CLK
   clk_link skew at slow                            111.61 ps  at most 100  FAIL
   clk_link insertion delay at slow                 307.11 ps  at most 600  ok
   clk_rx skew at slow                               10.99 ps  at most 80  ok
   least SRAM clock offset at slow                   50.40 ps  at least 50  ok
   greatest SRAM clock offset at slow                54.97 ps  at most 58  ok

clean-2's partition had 114.85 ps at this point. The SRAM pins lead their
launching registers (mean 250.5 ps) by design, so with them counted the
skew limit leaves the registers about 45 ps above that mean, and the latest
is still ``read_odd_q``, 58 um from its leaf. The fast corner was not read
on this database, since the target stops at the first failing corner.

The hold ECO then stopped in its repair, right after the area recovery::

   worst slack max 11.81
   worst slack min 1.37
   Clock sink slew: u_tx/u_replay/read_odd_q$_SDFF_PN0_/CLK at 71.8 ps, moved from clknet_leaf_42_clk_link_regs to clknet_leaf_66_clk_link_regs, 4.8 um away, whose registers stand at 267.0 ps
   worst slack max 6.13
   worst slack min 9.14
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_tx/u_packer/_8642_/Y' and net 'u_tx/u_packer/_4105_' at grid (104025, 50445): found route to 1 pins, expected 2

The recovery had resized the net's driver, and ``repair_design`` read the
net's global route, which no longer reached both pins. Since commit
``8e19424`` the recovered cells are legalized with every unchanged cell
locked, and the incremental global route is ended and started again before
the repairs. That commit was pulled into the clone, and ``make
views-lnk_port`` started a third time, after the clock ECO's saved database.

The third start stopped in the same place::

   worst slack max 6.13
   worst slack min 9.14
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_tx/u_packer/_8642_/Y' and net 'u_tx/u_packer/_4105_' at grid (104025, 50445): found route to 1 pins, expected 2

The legalization had run and the incremental global route had been ended
and started again, so the stale route of ``_4105_`` is not mended that way.
Commit ``e5b5475`` takes that step out again and turns the recovery off
(``ECO_RECOVER_AREA = 0``), so that the hold ECO runs as in clean-2 with the
clock sink re-tap. The area saved is then the clock ECO's 41.6 um2.

Commit ``28815d7`` was pulled into the clone, and ``make views-lnk_port``
started a fourth time, after the clock ECO's saved database. The hold ECO
took 43 minutes::

   worst slack max 11.81
   worst slack min 1.37
   Clock sink slew: u_tx/u_replay/read_odd_q$_SDFF_PN0_/CLK at 71.8 ps, moved from clknet_leaf_42_clk_link_regs to clknet_leaf_66_clk_link_regs, 4.8 um away, whose registers stand at 267.0 ps
   [INFO RSZ-0039] Resized 5 instances.
   [INFO RSZ-0038] Inserted 35 buffers in 33 nets.
   worst slack max 25.97
   [INFO RSZ-0046] Found 210 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 211 hold buffers.
   Hold ECO: 251 cells added or resized
   Hold ECO: wires of all 41216 routed signal nets taken up, to route again from their guides
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 04:24:01, elapsed time = 00:37:15, memory = 16054.41 (MB), peak = 18399.79 (MB)

The final report, the GDS and the three timing views followed, each view in
a session of its own, and the chain ended at 14:46.

Partition sign-off and own checks
---------------------------------

The partition's sign-off ran from the checkout of commit ``28815d7`` on the
clone's build folder (``signoff run signoff/lnk_port.toml -j 8 --record``,
15:06 to 15:21)::

   figures: bench_link_gbps=212.62 bench_lookup_win_pct=80.49 bench_tx_latency_max=13 bench_commit_lookup_max=4 synth_cells=37557 die_area_um2=18732 core_area_um2=18054 cell_area_um2=6252.7 wire_length_um=3.1045e+05 power_mw=36.66 period_ns=0.903 setup_slack_ns=0.016308 hold_slack_ns=0.006395 timed_endpoints=35538 exceptions=15 excepted_endpoints=816 max_delays_ns=1.353
   SIGNOFF PASS lnk_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks ran on the same database from the same checkout
(``make check-timing``, ``check-clock-tree`` and ``hold-reports-lnk_port``
with ``TIMING_LEVEL=lnk_port``, ``check-utilization``, ``check-slvt``,
``check-hold-cells``, ``scan-sim-lnk_port`` and ``xprop-lnk_port`` with
``SCAN_STAGE=6_final``, ``handoff-check-lnk_port``)::

   setup WNS at slow                                 16.03 ps  at least 0  ok
   hold WNS at slow                                  19.90 ps  at least 0  ok
   setup WNS at fast                                138.32 ps  at least 0  ok
   hold WNS at fast                                   6.40 ps  at least 0  ok
   hold WNS at typical                               12.09 ps  at least 0  ok
   clk_link   6692 sinks (2 SRAM), earliest  195.0 ps at u_tx/u_replay/u_ram_odd/u_macro/clk
                   latest  291.6 ps at u_tx/u_builder/flit_q[178]$_SDFF_PN0_/CLK
   clk_link skew at slow                             96.57 ps  at most 100  ok
   clk_link insertion delay at slow                 291.60 ps  at most 600  ok
   clk_rx skew at slow                               12.23 ps  at most 80  ok
   least SRAM clock offset at slow                   50.30 ps  at least 50  ok
   greatest SRAM clock offset at slow                54.84 ps  at most 58  ok
   clk_link skew at fast                             68.71 ps  at most 100  ok
   least SRAM clock offset at fast                   33.02 ps  at least 27  ok
   standard cells 6317.5 um2, macros 3112.2 um2
   utilization, cells and macros over the core       52.23 %   at most 52  FAIL
   SLVT instances, share of standard cells           24.49 %   at most 32  ok
   hold cells, share of standard-cell area            3.13 %   under 10  ok
   chain 0 flush: expected delay 1745, inverting; measured delay 1745, inverting: pass
   chain 1 flush: expected delay 2228, non-inverting; measured delay 2228, non-inverting: pass
   chain 2 flush: expected delay 2229, inverting; measured delay 2229, inverting: pass
   chain 3 flush: expected delay 2229, inverting; measured delay 2229, inverting: pass
   read-back of lnk_port: PASS

Its 17 figures replaced the partition's rows of ``runs/signoff.csv``. The
top's rows there are still those of clean-2's top.

The four-state simulation ended with no unknown sample on any control
output. The hold reports give the same worst slacks as the timing check
(+19.90, +12.09 and +6.40 ps at SS, TT and FF).

Moving ``read_odd_q`` took the partition's clk_link skew under its limit.
The latest sink is now ``flit_q[178]`` at 291.6 ps, and the earliest is the
odd SRAM's clock pin, which leads its launching registers by design.

Utilization misses 52% by 0.23 points, which is 41.5 um2 on the
18,053.5 um2 core, and it is the only own check that the final partition
misses. The outline is the largest on the grid under the 18,750 um2 die
limit (``runs/port-route-6.rst``), so the miss has to come out of the cells.
The hold ECO's 246 buffers took the clock ECO's 52.12% to 52.23%, and scan
flops are 3,073 um2, half of the standard-cell area.

Area recovery as the last step, after hold repair, was tried on the final
database as a probe that writes nothing back
(``flow/scripts/probe_recover_area.tcl``, run by ORFS's ``run`` target at
one thread on the final report's parasitics). Without an incremental global
route, the first cell swap crashed in the router's callback (signal 11 in
``GlobalRouter::addDirtyNet``), so the probe starts one. With it::

   Recovery probe: before 9429.7 um2, 52.232 %
   worst slack max 15.54
   worst slack min 6.40
   Recovery probe: after 9413.0 um2 (-16.7 um2), 52.139 %
   worst slack max 7.82
   worst slack min 6.40

The recovery saves 40% of the 41.5 um2 needed and leaves setup 7.2 ps
inside the 15 ps margin that it was given, before the cells are legalized
and routed. It was not taken into the flow, and 52.23% is the partition's
best figure.

Top
---

The top started from the partition's views in the same clone at 14:46, as
``make eco2-lnk_top`` at 4 threads to the tree and 8 for routing, and
synthesis gave 26,560 cells, as in clean-2::

   4_1_cts          57 min 40 s   18 of 40 gates delayed, 11 moved up their branch
   5_1_grt          18 min 36 s   no overflow, 966,116 um, setup WNS +30.0 ps after repair
   5_2_route        51 min 57 s   0 violations, 18.7 GB
   eco_hold         56 min        213 hold and 75 slew buffers, 0 violations after the full reroute
   eco_hold_2       about 55 min  16 SRAM taps sized, 46 hold and 7 slew buffers

The clock gate balance moved 11 gates up their own branch at the tree
stage and 2 more in the first routed pass, and it met no error. The second
pass's tap sizing ran on a top for the first time::

   SRAM tap size: u_band/u_copy1/u_ram/u_macro on sram_clock_tap_9: BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_L, lead 26.4 to 26.4 ps SS, -11.1 to -11.1 ps FF
   SRAM tap size: u_band/u_copy6/u_ram/u_macro on sram_clock_tap_14: BUFx2_ASAP7_75t_L to BUFx4f_ASAP7_75t_L, lead 22.9 to 55.6 ps SS, 16.1 to 30.7 ps FF
   SRAM tap size: 4 of 16 SRAMs in the window at SS with at least 30 ps of lead at FF

Ten of the 16 taps changed size. The taps of ``u_bank0`` and ``u_copy1``
to ``u_copy3`` already have the strongest size and still lead by only 26 to
46 ps at SS, since they hang on branches that reach them late. Sizing cannot
mend them, and the hook tries no other branch, unlike the partition's clock
ECO.

Flat timing after the first routed pass
---------------------------------------

The first routed pass's database was copied as it was written
(``6_eco1.odb``) and read by the flat checks from the checkout of commit
``be27c18`` (``make check-timing check-clock-tree TOP_STAGE=6_eco1``)::

   setup WNS at slow                                  0.07 ps  at least 0  ok
   hold WNS at slow                                 -19.32 ps  at least 0  FAIL
   setup WNS at fast                                239.96 ps  at least 0  ok
   hold WNS at fast                                  -0.08 ps  at least 0  FAIL
   hold WNS at typical                               -3.87 ps  at least 0  FAIL
   clk_link  57670 sinks (32 SRAM), earliest  442.4 ps at u_band/u_bank1/u_ram/u_macro/clk
                   latest  628.2 ps at u_band/u_copy5/read_pending$_SDFF_PN0_/CLK
   clk_link skew at slow                            185.75 ps  at most 100  FAIL
   clk_link insertion delay at slow                 628.19 ps  at most 600  FAIL
   least SRAM clock offset at slow                   22.87 ps  at least 50  FAIL
   greatest SRAM clock offset at slow                89.74 ps  at most 58  FAIL
   clk_link skew at fast                            142.06 ps  at most 100  FAIL
   least SRAM clock offset at fast                  -11.09 ps  at least 27  FAIL

The SS hold miss is on two of the top's own endpoints, which the second
pass repairs, and the FF miss is across the edge
(``u_apb/reg_write[4]`` into ``u_port4/u_regs/request_write``). The flat
skew is 17 ps better than the release's 215.5 ps, but the insertion delay
is 15.7 ps worse than its 612.5 ps, and one register sets it.
``u_band/u_copy5/read_pending`` hangs on a repair buffer (``wire20013``)
31 ps down a long wire from its leaf ``clkbuf_leaf_18_clk_link_regs``, so
it stands 14 ps after the next top sinks (``u_band/u_bank3``'s gated buffer
registers at 614.0 ps). Twenty of the top's 4,218 sinks stand above
612.5 ps. The top's flow re-taps a register clock pin only when its slew
breaks the limit (``flow/scripts/clock_sink_slew.tcl``), and this pin's slew
is 12 ps, so no step of the present flow moves it.

Flat timing on the final top
----------------------------

The second pass ended at 19:09 with 0 violations after its full reroute.
Its database was copied as written (``6_eco2.odb``), and ``make
eco3-lnk_top``, whose ``ECO_VT_SWAP`` names no cell, then wrote it again
unchanged as the final top (``Vt swap: ECO_VT_SWAP names no cell, so the
database is written unchanged``). The flat checks read the copy from the
checkout of commit ``be27c18``, each corner in a session of its own
(``scripts/checks/timing.tcl``, ``clock_tree.tcl``, ``hold_cells.tcl``,
``slvt_share.tcl`` and ``channels.tcl`` with ``TOP_STAGE=6_eco2``)::

   setup WNS at slow                                  0.54 ps  at least 0  ok
   hold WNS at slow                                 -14.09 ps  at least 0  FAIL
   setup WNS at fast                                240.52 ps  at least 0  ok
   hold WNS at fast                                  -3.75 ps  at least 0  FAIL
   hold WNS at typical                               -8.95 ps  at least 0  FAIL
   clk_link  57670 sinks (32 SRAM), earliest  450.1 ps at u_port7/u_tx/u_replay/u_ram_odd/u_macro/clk
                   latest  628.0 ps at u_band/u_copy5/read_pending$_SDFF_PN0_/CLK
   clk_link skew at slow                            177.90 ps  at most 100  FAIL
   clk_link insertion delay at slow                 627.96 ps  at most 600  FAIL
   least SRAM clock offset at slow                   25.93 ps  at least 50  FAIL
   greatest SRAM clock offset at slow                59.41 ps  at most 58  FAIL
   clk_link skew at fast                            139.84 ps  at most 100  FAIL
   clk_link insertion delay at fast                 421.68 ps  at most 600  ok
   least SRAM clock offset at fast                  -11.37 ps  at least 27  FAIL
   hold cells, share of standard-cell area            7.94 %   under 10  ok   (lnk_top)
   SLVT instances, share of standard cells           15.64 %   at most 32  ok   (lnk_top)

Every channel between the partitions and the band is within its 12 um
limit. The SS hold miss is on two endpoints inside the top, which the
second pass's own repair counted as met (its last row reads +8.17 ps with
the margin), and the worst hold path across an edge is +8.6 ps at SS. At FF
the worst is across the edge, ``u_band/u_copy3/rd_frame[17]`` into
``u_port3/u_rx/u_decomp/copy_frame[17]``, at -3.7 ps. Both SS endpoints
are scan inputs, read from a flat session with ``report_checks -path_delay
min`` on the same views::

   u_apb/reg_req[2]$_SDFF_PP0_ -> u_band/u_copy1/access_frame[6]$_DFF_P_/SI              -14.1 ps
     capture clock through u_band/u_copy1/u_access_icg/u_cell/GCLK (ICGx1_ASAP7_75t_R), 211.4 ps of slew on 13.6 fF
   u_band/u_copy2/access_valid$_SDFF_PN0_ -> u_band/u_xbar/g_port[2].port_row[2]$_DFF_P_/SI  -1.2 ps
     launch QN at 145.6 ps of slew on 14.4 fF, with no hold buffer

The first path has a hold buffer (``hold26192``), and its capture register
stands 113 ps after its launch, behind a clock gate that drives its branch
with a slew far over the clock limit. Why the second pass counted both
endpoints as met is taken up below.

The tap sizing narrowed the SRAM leads at SS from 22.87 to 89.74 ps to
25.93 to 59.41 ps. ``u_copy1`` (25.9 ps at SS, -11.4 ps at FF) and
``u_copy2`` (26.6 ps) are the two furthest outside the window, on taps that
already have the strongest size. Skew at SS is 37.6 ps better than the
release's 215.5 ps, set by ``read_pending`` above. The insertion delay is
15.5 ps worse than the release's 612.5 ps, from the same register.

The top's sign-off ran on the final top from the checkout of commit
``9280290`` (``signoff run signoff/lnk_top.toml -j 12 --record``, 19:21 to
19:51) and failed only on slack, on the same two scan inputs::

   fail hold/func/SS: -0.014086 ns (at least 0), u_apb/reg_req[2]$_SDFF_PP0_/QN to u_band/u_copy1/access_frame[6]$_DFF_P_/SI; 2 of 14526 endpoints miss, by 0.0153 ns in all
   fail hold/func/FF: -0.003189 ns (at least 0), u_band/u_copy2/access_valid$_SDFF_PN0_/QN to u_band/u_xbar/g_port[2].port_row[2]$_DFF_P_/SI; 2 of 14526 endpoints miss, by 0.005486 ns in all
   figures: bench_link_gbps=212.62 bench_lookup_win_pct=80.49 bench_tx_latency_max=13 bench_commit_lookup_max=4 synth_cells=26536 die_area_um2=2.2704e+05 core_area_um2=2.2454e+05 cell_area_um2=5249.9 wire_length_um=8.7903e+05 power_mw=421.3 period_ns=0.903 setup_slack_ns=0.008678 hold_slack_ns=-0.01408
   SIGNOFF FAIL lnk_top (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record

The shift mode fails on the same endpoints, at TT as well (-8.945 ps).
Its 18 figures replaced the top's rows of ``runs/signoff.csv``.

The top's own checks on the final top, from the same checkout::

   SCAN PASS chain 32: 4116 flops on clk_link
   SCAN PASS chain 33: 82 flops on pclk
   XPROP PASS lnk_top: 18 control outputs known in 600 clk_link cycles after reset
   XPROP PASS lnk_top: 18 control outputs known in 1500 clk_link cycles after reset
   hold WNS at SS                                   -14.09 ps  at least 0  FAIL   (lnk_top, partition views)
   hold WNS at TT                                    -8.95 ps  at least 0  FAIL
   hold WNS at FF                                    -3.19 ps  at least 0  FAIL

``make handoff-check-lnk_top`` then ended with ``read-back of lnk_top:
PASS`` (abstract, timing in both modes and endpoints at SS, TT and FF, and
the GDS cells). The partitions' 32 chains are checked at their own level. The top's hold
reports with the partition views give the same two endpoints as sign-off, so
the second pass and the checks part between the repair's estimate of the
wires and the wires as routed again, not between flat timing and the views. ``make hold-reports`` stops at the top's
failure, so its flat reports were not written, and the flat hold figures
above come from ``make check-timing``. No threshold swap was chosen for
``make eco3-lnk_top``. A delay cell on each of the two inputs, by
``insert_buffer -load_pins`` in a routed ECO stage, is the next step, and
that stage has not been written.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Own check
     - clean-2, final
     - clean-3, after the clock ECO
     - clean-3, final
   * - lnk_port clk_link skew at SS, SRAM pins counted
     - 135.49 ps
     - 111.61 ps
     - 96.57 ps
   * - lnk_port SRAM leads at SS, least lead at FF
     - 50.33 and 55.06 ps, not read
     - 50.40 and 54.97 ps, not read
     - 50.30 and 54.84 ps, 33.02 ps
   * - lnk_port utilization
     - 52.47%
     - 52.12%
     - 52.23%
   * - lnk_port hold cells, SLVT share
     - 3.10%, 24.52%
     - 2.90%, 24.62%
     - 3.13%, 24.49%
   * - lnk_port hold WNS at SS, TT, FF
     - +15.97, +12.05, +5.01 ps
     - not read
     - +19.90, +12.09, +6.40 ps
   * - lnk_port scan flush, four-state reset, hand-off read-back
     - not run
     - not run
     - pass, pass, PASS
   * - flat setup WNS at SS; hold WNS at SS, TT, FF
     - -3.46 ps; -1.53, +3.99, +1.80 ps
     - not run, no top
     - +0.54 ps; -14.09, -8.95, -3.75 ps
   * - flat clk_link skew and insertion delay at SS
     - 202.66 ps, 623.06 ps
     - not run, no top
     - 177.90 ps, 627.96 ps
   * - flat SRAM leads at SS, least lead at FF
     - 31.59 to 94.77 ps, 2.68 ps
     - not run, no top
     - 25.93 to 59.41 ps, -11.37 ps
   * - lnk_top hold cells, SLVT share
     - 6.23%, 16.54%
     - not run, no top
     - 7.94%, 15.64%

   * - lnk_top sign-off
     - SIGNOFF PASS
     - not run, no top
     - SIGNOFF FAIL on hold at two scan inputs

The partition's figures in the last column come from its final database, on
which ``signoff run`` gave SIGNOFF PASS, and the top's from its second
routed pass, which the final top repeats unchanged.
