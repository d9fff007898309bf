top-route-5: the top on the corrected partition views and the centre-line grid
================================================================================

The top is built again from its floorplan on the routed partition of
``runs/port-route-6.rst``, with its timing views written from the partition's
routed SPEF, by the flow of commit ``fdc2cb6`` (4 threads to the tree, 8 for
routing). Against ``runs/top-route-4.rst`` it changes:

- the partition's views (``flow/scripts/port_views.tcl``): read from the final
  report's SPEF, so the boundary arcs carry the partition's wire loads and the
  recorded clk_link mean behind the pin is 232.5 ps at SS (140.9 ps at FF),
  not 173.3 ps (99.6 ps);
- the top's grid (``flow/scripts/top_pdn.tcl``): M7 offset 5.0 um, a VSS and
  VDD pair 0.4 um either side of the partitions' centre line;
- the bump pattern (``flow/scripts/bump_sources.tcl``,
  ``signoff/lnk_top.power.toml``): columns shared by both supplies, one on the
  centre line;
- the strap ends at the partition edges cut back at the floorplan
  (``POST_PDN_TCL``) rather than in the routed ECO;
- the clock gate balance at the tree stage (``CLOCK_GATE_BALANCE``);
- the receive budgets of ``constraints/lnk_top.sdc`` written against the
  ``clk_rx{p}`` pin (no change in the flow's written constraints).

Synthesis is that of top-route-4, copied: the RTL, the written constraints
and the partition's pins are the same, and the partition's Liberty enters the
top's synthesis only as a black box's pins, which did not change.

Placement
---------

The floorplan and placement checks pass (constraints, setup, 24 macros legal,
supplies connected, placement legal). Placed timing, parasitics estimated
from placement, ideal clocks::

   slow  setup WNS    -88.3  TNS    -4804.4  hold WNS     13.4
   fast  setup WNS    162.2  TNS        0.0  hold WNS    -20.2

against +11.7 ps at SS for top-route-4's placement. Every path of the worst
group starts at one crossbar register, ``u_band/u_xbar/g_port[{1,5}].port_maint``,
and fans out to the eight banks' row match, stage and SRAM address inputs
(12 to 17 cells). The same family was the last setup miss of top-route-4
after its ECO (-15.4 ps into ``u_bank6``'s SRAM address).

Clock tree stage
----------------

The trunk, read from ``4_1_cts`` log::

   Clock trunk: partition pins, final
     SS window 6.8 ps, mean 338.0 ps
     FF window 6.8 ps, mean 226.7 ps
   Clock trunk: before the band balance, partition registers at 573.6 ps (SS) and 370.7 ps (FF), band registers at 514.3 and 330.4 ps
   Clock trunk: the band delayed by 2 stages, 64.5 ps for 59.3 ps
   Clock trunk: final, partition registers at 570.5 ps (SS) and 367.6 ps (FF), band registers at 572.0 and 359.8 ps

With the corrected mean the band is delayed by two BUFx2 stages to meet the
partitions' registers. Top-route-4 put its band at 518.8 ps at SS against a
partition mean taken from the former views as 506.3 ps, which the corrected
views put near 565 ps. The flat insertion delay to the partitions' mean register is
about 571 ps at SS.

After the SRAM taps and legalization the band stands at 577.5 ps against the
partitions' 570.7 ps at SS (362.6 and 367.8 ps at FF). The clock gate balance
delayed 16 of the 40 band gates. Repair at the tree stage (setup margin 30 ps,
hold margin 15 ps, estimated parasitics) ended at +13.92 ps setup and
+15.00 ps hold, with 2,150 hold buffers (top-route-4: 3,488). The stage took
7,959 s at 4 threads.

Global routing
--------------

The route stage first cut the grid's M6 straps across the partitions
(``partition_m6_trim.tcl`` from ``top_route_pre.tcl``, commit ``7f7b6a8``,
to which the run's checkout was moved after its tree stage; the tree stage
does not read that script)::

   Partition M6 trim: 232 M6 straps cut at the partition edges, 419 pieces kept outside them, 8318 vias removed
   Top route: M6 closed over 8 partitions

Global routing ended after its 30 extra iterations with an overflow of 2 on
M6, in one gcell column at x = 242.82 to 243.39 um inside the east end of
``u_port3`` (nets ``net2499`` and ``net2452``, y = 564.3 and 568.3 um), where
M6 is closed over the partition, and stopped with ``GRT-0116``, writing
``5_1_grt-failed.odb``. Wire length 1,087,937 um, 48,644 nets. Its timing was
not read: the failed database keeps no routing guides for
``estimate_parasitics -global_routing``. Detailed routing, the ECO and
sign-off have not run; the overflow at that pin column is the first thing
to look at before they do.

On top-route-4, cutting these straps moved the worst static drop to the east
side strip's output buffers (3.84% and 4.22%), whose M6 pieces no longer
reach M7: with the M7 offset of 2.7 um, the straps nearest the east strip
(x = 244.08 to 250.56 um) stand at 241.4 um (VSS) and 242.2 um (VDD), over
the partitions. With this run's offset of 5.0 um they stand at 243.7 um
(VSS, over the partitions) and 244.5 um (VDD, in the east strip), and in the
west strip (x = 0 to 6.48 um) at 6.1 um (VSS) only, so each side strip has an
M7 strap of one supply alone. The grid must give both strips both supplies
on M7, or keep the strips' M6 joined to M7, before this run is routed.

Cause of the overflow, and the changes applied to the tree-stage database
--------------------------------------------------------------------------

Both overflowing nets drive ``u_port3``'s east pins ``phy_rx_data[39]`` and
``phy_rx_data[16]`` (M4, x = 243.89 to 244.08 um) from input buffers at
(234.3, 534.6) and (232.6, 515.2) um, in the band, 34 and 49 um south of
their pins, while the die pins they buffer stand on the east edge at the pins'
own heights. Counted over every port buffer whose one net joins a die pin and
whose other joins a single partition pin (``4_cts.odb``)::

   u_port3 east: 386 port buffers, mean 27.2 um, max 83.7 um, 380 over 10 um from their partition pin
   u_port4 east: 386 port buffers, mean 22.0 um, max 83.5 um, 375 over 10 um from their partition pin
   (every other partition edge: mean 3.5 to 5.0 um, max 6.9 um, none over 10 um)

The side strip beside a partition holds rows 3.24 um wide (x = 246.24 to
249.48 um on the east), and the global placer spreads by density, so the two
partitions next to the band lost their east buffers along the strip into the
band's free rows. The wires back to the pins cross the partition's edge
gcells, where M5 is blocked and M6 closed, and meet the VSS M7 strap that the
10.8 um pitch set over the east pin column (243.41 to 243.95 um). The same
spot gave top-route-4 its 86 'M6 may not bend' markers (x = 241 to 243 um,
y = 579.54 um).

Two changes, both in the flow from the floorplan for later runs, were applied
to this run's tree-stage database, since neither the grid nor these buffers
enter the clock tree:

- Grid (``flow/scripts/top_pdn.tcl``, commit ``7bb51fc``): M7 pitch 11.2 um
  with the pair still 0.4 um either side of the centre line. The pair now
  repeats at the outer edge of each side strip (VSS 1.68 and 248.08 um, VDD
  2.48 and 248.88 um), so both strips hold both supplies and no M7 strap lies
  within 3.7 um of a partition edge. ``flow/scripts/top_regrid.tcl`` ripped up
  the grid and built it again, with the M5 and M6 cuts at the partition edges
  (187 M6 straps cut, 7,854 vias removed); both supplies pass
  ``check_power_grid``. Its first version kept the supply pins, and pdngen
  then left out the M9 straps; the script now removes the pins first and
  stops if any layer of the grid is missing.
- Port buffers (``flow/scripts/port_buffer_align.tcl``, ``PRE_DETAIL_PLACE_TCL``
  from commit ``ac0bd80``; on this database ``port_buffer_align_run.tcl``)::

     Port buffer align: 6192 port buffers moved beside their partition pins, mean distance to the pin 7.0 um before the move and 2.5 um after it, before legalizing
     Port buffer align: after legalizing, the farthest buffer stands 222.5 um from its partition pin, 23 over 10 um (pins on the band-facing edges, which stay, included)

  Legalizing moved no cell more than 1.5 um; every east and west port buffer
  now stands within 4.1 um of its pin (u_port3 east: mean 2.7 um, max 3.0 um).

A global route on the new grid alone, before the buffers moved, still showed
50 overflowing gcells at its tenth extra iteration, all at ``u_port3``'s east
end (x = 240.0 to 243.4 um, y = 565 to 583 um); it was stopped there.

Global routing on the aligned database
--------------------------------------

``make do-5_1_grt`` at 8 threads on the regridded and aligned tree-stage
database routed with no overflow: 1,051,131 um of wire (1,087,937 um on the
first attempt), 48,644 nets, 768 s. Timing of that route, read by
``flow/scripts/stage_timing.tcl`` (clocks propagated, parasitics from the
global route, the partition's views of port-route-6)::

   slow  setup WNS    -75.1  TNS    -2735.4  hold WNS     -3.0  TNS      -19.2
   fast  setup WNS    240.8  TNS        0.0  hold WNS    -16.6  TNS      -44.5
   setup violations 128, hold violations 19

The setup misses are the bank row match into its buffer data registers
(``u_band/u_bank6/row_match`` to ``buffer_data[*]``, 10 of the 10 worst) and
``scan_en`` into the copies' access registers; hold, a bank's scan input from
its neighbour (-16.6 ps at FF).

The repair after global routing had been left out of the top since
top-route-2, because its incremental route stopped on congestion
(GRT-0232) at the edge strips. With the port buffers beside their pins it was
run again (``SKIP_INCREMENTAL_REPAIR = 0``, now in ``flow/lnk_top/config.mk``,
same margins as the tree stage: setup 30 ps, hold 15 ps), 2,093 s:

- repair_design: 370 buffers in 199 nets, 15 cells resized; its incremental
  route passed;
- repair_timing, setup: 44 buffers, 195 cells resized (122 by Vt), 34 pin
  swaps, 9 clones, worst slack +20.75 ps with 2 endpoints inside the margin;
- repair_timing, hold: 529 endpoints under the margin, 564 hold buffers;
- every incremental route passed, no antenna violation.

Timing of the repaired global route, by the same script::

   slow  setup WNS     20.6  TNS        0.0  hold WNS     19.4  TNS        0.0
   fast  setup WNS    266.0  TNS        0.0  hold WNS     14.6  TNS        0.0
   setup violations 0, hold violations 0

Detailed routing then started from this database (8 threads).

Drop on the new grid, before routing
------------------------------------

The 11.2 um grid was built by ``top_regrid.tcl`` on the routed database of
top-route-4 after its second pass (``6_final.odb``; the signal wires that the
moved M7 straps cross were not rerouted, so this is a drop analysis only), and
``signoff run --only ir`` read it with the bump points of
``signoff/lnk_top.power.toml``, which ``bump_sources.tcl`` wrote unchanged from
that grid::

   drop/VDD: 1.1601 % (at most 1.5), 8.12 mV at u_port1 (125.28, 776.337)
   drop/VSS: 1.22 % (at most 1.5), 8.54 mV at u_port2 (125.28, 687.393)

The side strips' output buffers, at 3.84% and 4.22% on the 10.8 um grid with
the M6 cut, are no longer the worst points; the worst lie again at the inner
partitions' centre line, as in the drop budget of ``doc/floorplan.rst``.

Detailed routing
----------------

``make do-5_2_route`` at 8 threads on the repaired global route, with M6
blocked over the partitions (``top_drt_pre.tcl``), 8,969 s in the router
(2 h 31 min for the step; top-route-4 took 4 h 16 min)::

   iteration   0      1      2     3    4    5    6
   violations  9217   1378   866   42   1    1    0

960,624 um of wire and 452,047 vias; no violation left, so the run goes to
its fill, final report and GDS (``do-6_1_fill`` to ``do-gds``) without the
routed ECO of ``make eco-lnk_top``, which is the next step of the flow.

Sign-off checks on the routed database, before the ECO
------------------------------------------------------

``signoff run --only slack,electrical`` (4 cores, 361 s), through the
partition's views of ``fdc2cb6``, on the routed database before any routed
ECO::

   setup/func/SS: pass 0.017001 ns, u_band/u_xbar/g_port[3].port_maint$_DFF_P_/QN to u_band/u_bank5/stage_frame[2]$_DFF_P_/D
   output_setup/func/SS: pass 0.073658 ns, u_port7/scan_out[0] to scan_out[28]
   hold/func/SS: fail -0.005406 ns, u_band/u_bank3/buffer_valid$_SDFFE_PN0P_/QN to u_band/u_bank0/buffer_data[165]$_DFFE_PP_/SI; 1 of 14526 endpoints miss
   hold/func/TT: fail -0.00303 ns, same path; 1 of 14526 endpoints miss
   hold/func/FF: fail -0.007014 ns, u_band/u_copy1/access_frame[6]$_DFF_P_/QN to u_band/u_copy2/access_frame[14]$_DFF_P_/SI; 4 of 14526 endpoints miss, by 0.0145 ns in all
   slew/func/SS: fail 16 pins over; worst u_band/u_copy6/_146_/A 0.3829 ns (at most 0.32), u_band/u_xbar/g_port[6].port_frame[33]$_DFF_P_/D 0.3811 ns
   slew/func/TT: fail 3 pins over; slew/func/FF: fail 2 pins over (the same port_frame inputs)
   capacitance: pass at every corner; port_buffers: pass

Shift mode gives the same hold and slew figures. Setup now passes at every
corner and mode, ``scan_out[28]`` too. The hold misses are scan inputs
between neighbouring banks and copies (shift paths, timed in func mode
because ``scan_en`` is free there), and the slew pins sit on the crossbar's
port frame registers of port 6 and one copy's access input.

.. list-table:: Routed top before its ECO, sign-off through the views
   :header-rows: 1

   * - Figure
     - top-route-4
     - top-route-5
   * - setup at SS
     - -114.4 ps
     - +17.0 ps
   * - hold, worst corner
     - -27.9 ps (SS)
     - -7.0 ps (FF, 4 endpoints); -5.4 ps at SS and -3.0 ps at TT (1 each)
   * - slew at SS
     - 115 pins, 0.694 ns
     - 16 pins, 0.383 ns
   * - detailed route
     - 15 violations (M5 strap ends), 4 h 16 min
     - 0 violations, 2 h 31 min

The flow's next step, the routed ECO (``eco_hold.tcl``: hold with an 8 ps
margin, slew with the placed margin, the clock gate balance, strap ends),
was started on this database.

On the same database (own ``--out`` each, ``signoff run --only``)::

   ir:  drop/VDD: pass 1.0084 % (at most 1.5), 7.06 mV at u_band/delaybuf_15_clk_link (54.324, 555.93)
        drop/VSS: pass 1.1031 % (at most 1.5), 7.72 mV at max_length20557 (54.216, 363.96)
   lvs: PASS 7 of 7 items passed, 827 s

The static drop passes on a routed top for the first time (top-route-4: 2.02%
and 2.38%, then 3.84% and 4.22% after the M6 cut), and its worst points are
band cells, no longer the partitions' centre line or the side strips; the
``lnk_top:ir:*`` row was taken out of ``signoff/pending``. The first runs of
ir, lvs and clocks were stopped with the DRC run, which had been started in
the same process group; ir and lvs were run again to the end. The DRC, run
again in a session of its own (5 cores)::

   PASS  drc          3 of 3 items passed, 5566 s
         note: the deck ran on 474 of the die's 2366 windows; --seed draws others
         note: 369329 markers lie in 18 rules that stock blocks break too, and are not judged
   pass gds/wires: 0 wires, vias or pins of the database are missing from the GDS
   pass gds/cells: 0 cells differ between the GDS and the database
   pass deck: ran 258 rules

So the new M7 pitch, the M6 cut at the floorplan and the routing pass DRC on
the windows drawn. The clocks check, run again (5 cores,
2,143 s)::

   FAIL  clocks       14 of 16 items passed
   fail port_skew/func/SS/clk_link: 0.048997 ns (at most 0.04515), u_band/u_copy5/rd_frame[1]$_DFF_P_/CLK at 0.5807, mean 0.5317; 1 of 9 port registers over
   fail port_skew/func/FF/clk_link: 0.051349 ns (at most 0.04515), g_port_reset[0].u_stage/held_n$_DFF_P_/CLK at 0.284, mean 0.3354; 8 of 9 port registers over

At FF the reset stages stand 51 ps early against the port registers' mean;
the reset feed of ``clock_trunk_resets.tcl`` is counted at SS, where they
pass.

The project's own flat checks on it (``make -k check-timing check-clock-tree
check-hold-cells``, views extracted by ``scripts/checks/write_views.tcl``)::

   setup WNS at slow                                  2.48 ps  at least 0  ok
   hold WNS at slow                                  -5.93 ps  at least 0  FAIL
     -5.9  port       u_port3    scan_in[12] -> u_port3/u_rx/u_ebuf/entries[2].data[2]$_DFF_P_/SI
     -4.0  u_port3    lnk_top    u_port3/u_tx/u_ingress/lkup_req_set[4]$_SDFF_PN0_/QN -> u_band/u_xbar/g_port[3].port_row[1]$_DFF_P_/D
   clk_link skew at slow                            214.97 ps  at most 100  FAIL
   clk_link insertion delay at slow                 612.28 ps  at most 600  FAIL
     lnk_top    4134 sinks,  397.3 to  612.3 ps
     u_port0 .. u_port7: 6692 sinks each, from 445.1 to 476.2 ps up to 578.2 to 609.4 ps
   least SRAM clock offset at slow                   43.09 ps  at least 50  FAIL
   greatest SRAM clock offset at slow               106.33 ps  at most 58  FAIL
   clk_rx0..7: skew 12.25 ps, insertion 210.3 to 210.5 ps at slow: ok

Flat setup at SS passes (top-route-4 after its ECO: -87.4 ps on
``scan_out[28]``). The check stops a level's recipe at its first failing
corner, so flat timing at FF and TT was not run on this database. The flat
clk_link skew is set by each partition's own 133 ps spread on top of the
trunk and the band's earliest SRAM (``u_copy0``, 397.3 ps): the trunk holds
the partitions' register ranges within 31 ps of each other.

Flat timing at TT and FF, and the hold reports
----------------------------------------------

On the same database, the flat check at each corner (``make -i
check-timing``, so that a failing corner does not stop the next) and the
per-corner hold reports (``make hold-reports``)::

   flat   setup WNS at fast      251.05 ps  ok      hold WNS at fast     -7.01 ps  FAIL  (8 endpoints, TNS -19.0 ps)
   flat   setup WNS at typical   182.1 ps (printed; typical checks hold only)   hold WNS at typical  -3.03 ps  FAIL  (1 endpoint)
   flat   hold WNS at SS  -5.93 ps (3 endpoints)   TT  -3.03 ps (1)   FF  -7.01 ps (8)
   lnk_top, through the views   SS -5.41 ps (1)    TT  -3.03 ps (1)   FF  -7.01 ps (4)
   lnk_port                     SS +11.83 ps       TT  +5.82 ps       FF  +0.21 ps
   hold cells  lnk_top 3.83% (2,714 hold buffers), lnk_port 2.85%, under 10%

   lnk_top hold_FF, worst paths
       -7.0  u_band/u_copy1 -> u_band/u_copy2   u_band/u_copy1/access_frame[6]$_DFF_P_/QN -> u_band/u_copy2/access_frame[14]$_DFF_P_/SI
       -3.9  u_band/u_bank3 -> u_band/u_bank0   u_band/u_bank3/buffer_valid$_SDFFE_PN0P_/QN -> u_band/u_bank0/buffer_data[165]$_DFFE_PP_/SI
       -3.3  u_band/u_copy7                     u_band/u_copy7/access_valid$_SDFF_PN0_/QN -> u_band/u_copy7/u_ram/u_macro/ce_in
       -0.3  u_band/u_bank7 -> u_band/u_bank6   u_band/u_bank7/rsp_way[1]$_DFF_P_/QN -> u_band/u_bank6/_4030_/SI

The hold reports through the partition's views give the same worst figures
as the sign-off command's slack check on this database (-7.0, -5.4 and
-3.0 ps). Flat, the worst FF path is the same copy-to-copy scan input; the
worst across the partition boundary at FF is -2.5 ps (``u_apb/reg_write[4]``
into ``u_port4/u_regs/request_write``), and at SS the scan input
``scan_in[12]`` into ``u_port3`` (-5.93 ps) and ``u_port3``'s lookup request
into the crossbar (-4.0 ps). All are within the routed ECO's 8 ps margin.

Hand-off and scan
-----------------

``make handoff`` and ``make handoff-check`` on this database (before the
routed ECO) and the partition of port-route-6. Both read-backs pass::

   read-back of lnk_port: PASS
   read-back of lnk_top: PASS
     abstract_SS/TT/FF PASS, timing_func_SS/TT/FF PASS, timing_shift_SS/TT/FF PASS, gds_cells PASS
     endpoints: unconstrained 0 in func, 6416 in shift, none in every mode

Read back as for top-route-4: the LEF and Liberty of each corner into a
fresh OpenROAD session, the netlist with the SPEF and each mode's SDC
(``check_setup`` and the unconstrained endpoints), and the GDS's cells. The
databases and the netlists with physical cells are copied and not read
back. The gate-level shift of the top's final netlist (``make
scan-sim-lnk_top SCAN_STAGE=6_final``, 1 ns clock-to-Q)::

   SCAN PASS chain 32: 4116 flops on clk_link
   SCAN PASS chain 33: 82 flops on pclk
   SCAN PASS lnk_top: 2 chains

Routed ECO
----------

``eco_hold.tcl`` (the flow's ``make eco-lnk_top`` recipe, 8 threads) first
stopped at its strap trim: the grid cut at the floorplan left no strap end to
cut, and ``::strap_trim_nets`` was never set. ``strap_trim.tcl`` now starts
the list empty (commit ``b61794f``). The second start crashed in OpenSTA's
arrival search (signal 11 in ``ArrivalVisitor::enqueueRefPinInputDelays``,
8 threads) right after loading; the first start had passed that point on
the same inputs. The third start reached detailed routing and was stopped
with the session; the fourth crashed as the second had. The ECO's timing now
runs at one thread (``ECO_STA_THREADS``, commit ``8070e75``), and the
routing at eight.

The fifth start added the port register balance
(``flow/scripts/port_register_balance.tcl``, ``ECO_PORT_BALANCE``). Its log
(``eco_hold.log``), on the routed parasitics, after the gate balance::

   Clock gate balance: 11 of 40 gates delayed
   worst slack max 7.81
   worst slack min -9.26
   Port balance: 9 port registers on clk_link: held_n of the eight reset stages, u_band/u_copy5/rd_frame[1]
   Port balance: as routed, slow corner, mean 537.5 ps, farthest 43.2 ps at u_band/u_copy5/rd_frame[1]$_DFF_P_/CLK
   Port balance: as routed, fast corner, mean 338.5 ps, farthest -54.5 ps at g_port_reset[0].u_stage/held_n$_DFF_P_/CLK
   Port balance: clock_trunk_37 after 3 delay stages, farthest -27.3 ps (was -36.9 ps)
   Port balance: u_band/u_copy5/rd_frame[1]$_DFF_P_/CLK, 43.1 ps late, from clock_leaf_net_48 to clknet_1_0_0_u_band\/u_copy5\/frame_clk (its register 15.2 ps)
   Port balance: balanced, slow corner, mean 537.6 ps, farthest 20.6 ps at g_port_reset[4].u_stage/held_n$_DFF_P_/CLK
   Port balance: balanced, fast corner, mean 338.6 ps, farthest -27.3 ps at g_port_reset[0].u_stage/held_n$_DFF_P_/CLK
   [INFO RSZ-0034] Found 144 slew violations.
   [INFO RSZ-0038] Inserted 135 buffers in 131 nets.
   [INFO RSZ-0094] Found 3 endpoints with setup violations.
   worst slack max 12.83
   [INFO RSZ-0046] Found 35 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 35 hold buffers.
   Hold ECO: 211 cells added or resized
   Hold ECO: 381 nets to route again

The port registers' arrivals are the midpoint of early and late, as the
port-skew check reads them (its figures on this database before the ECO:
mean 531.7 ps at SS, held_n 51.3 ps early at FF); the balance puts all nine
within 27.3 ps of the mean at both corners, against 45.15 ps. Detailed
routing with only the 381 touched nets unrouted took 55 min for its first
pass (2,103 violations) and 55 min for its second (233), then stopped in its
third::

   [ERROR DRT-1231] Pin u_band/u_bank4/buffer_data\[149\]$_DFFE_PP_/SI does not have access point

That net was not among the touched ones: the router ripped it up to clear a
violation and had not given its pins access points. Since the incremental
route took about as long as a full one, the ECO now takes up every signal
wire after its incremental global route and routes all nets again from their
guides (``ECO_REROUTE_ALL``, commit ``5bcef31``). The sixth start, with
that and the same balance and repairs as the fifth (the same log lines up to
the routing), took up 49,436 signal wires and routed them again at 8
threads in 1 h 49 min::

   [INFO DRT-0199]   Number of violations = 9602.    (pass 1)
   [INFO DRT-0199]   Number of violations = 1405.
   [INFO DRT-0199]   Number of violations = 661.
   [INFO DRT-0199]   Number of violations = 23.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.    (pass 8)

followed by fill, the final report and the GDS (``6_eco.stamp`` at 2 h 8 min
from the start).

After the routed ECO
--------------------

``signoff run --only`` on the ECO's database (each group with its own
``--out``)::

   PASS  electrical   13 of 13 items passed, 356 s
   OPEN  slack        34 of 39 items passed, 356 s
   fail setup/func/SS: -0.005329 ns, u_link_reset/stage2$_DFF_PN0_/QN to u_band/u_xbar/in_bank[24]$_SDFF_PN0_/D; 2 of 14542 endpoints miss
   fail hold/func/TT: -0.004663 ns, u_band/u_copy6/rd_frame[5]$_DFF_P_/QN to u_band/u_copy7/rd_frame[3]$_DFF_P_/SI; 1 of 14526 endpoints miss
   fail hold/func/FF: -0.010843 ns, the same path; 1 of 14526 endpoints miss
   (shift mode: the same hold path at TT and FF)
   PASS  lvs          7 of 7 items passed, 916 s
   ir:  drop/VDD: pass 1.0123 % (at most 1.5), 7.09 mV at u_band/delaybuf_15_clk_link
        drop/VSS: pass 1.1024 % (at most 1.5), 7.72 mV at max_length20557

(The ir group itself reads FAIL there, on the worktree's older pending list,
which still held the ``lnk_top:ir:*`` row that this record's first part
removed: ``nothing fails under the pending row``.)

The slew limit passes at every corner (16 pins before the ECO), and hold is
down to one scan path at TT and FF. Both misses come from the ECO's own
clock changes:

- Setup: the link reset synchronizer (``u_link_reset/stage1``, ``stage2``)
  shares the reset stages' leaf ``clock_trunk_37``, so the three
  ``port_balance`` stages ahead of that leaf (68.5 ps of cell delay at SS on the routed
  wires) delay its launch into the band's synchronous resets too. The ECO's
  setup repair had estimated +12.83 ps on the unrouted new nets. A leaf of
  their own for the port registers would leave the synchronizer where it
  was; the balance does not split a leaf yet.
- Hold: ``u_copy6``'s last chain flop drives ``u_copy7``'s scan input with no
  cell between them, and ``u_copy7``'s clock gate stands 58 ps later at FF
  (two BUFx2 of the gate balance, ``clock_trunk_103`` and ``134``, against
  one on ``u_copy6``'s). The gate balance and the hold repair timed the
  balance's new clock nets by their pin loads only, so the routed clock came
  later than they assumed.

The sign-off command's clocks group on this database (``signoff run
--only clocks``, 2,274 s) passes port skew in both modes at every corner and
fails the clock slew limit at one register::

   port_skew/func/SS/clk_link: 0.026776 ns (at most 0.04515), g_port_reset[4].u_stage/held_n$_DFF_P_/CLK at 0.566, mean 0.5392
   port_skew/func/TT/clk_link: 0.01238 ns, u_band/u_copy5/rd_frame[1]$_DFF_P_/CLK at 0.4232, mean 0.4108
   port_skew/func/FF/clk_link: 0.023942 ns, g_port_reset[0].u_stage/held_n$_DFF_P_/CLK at 0.3156, mean 0.3396
   fail slew/func/TT: 91.845 ps (at most 60), u_band/u_copy5/rd_frame[1]$_DFF_P_/CLK; 1 of 4202 pins over
   (shift mode: the same slew pin)

The balance had moved ``u_copy5/rd_frame[1]`` onto the net into its leaf
buffer ``clock_leaf_buffer_48``, whose driver ``clkbuf_1_0_0`` of the copy's
gated tree stands about 90 um north of the register: the far end of that wire
is fine for a buffer's input but not for a register's clock pin, and
``repair_design`` leaves clock nets alone. The DRC run on this database was
stopped before it finished, since the second routed pass replaces it.

The second routed pass (``make eco2-lnk_top``: no gate balance and no strap
trim, setup and hold repair on the routed parasitics, every net routed again
from its guide) was started on it. Its log, before its routing, on this
database's routed wires::

   worst slack max -5.33
   worst slack min -10.84
   Port balance: balanced, slow corner, mean 538.5 ps, farthest 27.5 ps at g_port_reset[4].u_stage/held_n$_DFF_P_/CLK
   Port balance: balanced, fast corner, mean 339.1 ps, farthest -23.5 ps at g_port_reset[0].u_stage/held_n$_DFF_P_/CLK
   Port balance: 0 clock nets changed
   [INFO RSZ-0038] Inserted 15 buffers in 43 nets.
   worst slack max 16.92
   [INFO RSZ-0032] Inserted 10 hold buffers.
   Hold ECO: 35 cells added or resized

That start was stopped in its detailed routing once the clocks group had
shown the slew miss, which it would have kept; see the second routed pass
below.

The project's clock-tree check on the ECO's database (``make -i
check-clock-tree``)::

   clk_link skew at slow                            214.90 ps  at most 100  FAIL
   clk_link insertion delay at slow                 612.33 ps  at most 600  FAIL
   least SRAM clock offset at slow                   43.13 ps  at least 50  FAIL
   greatest SRAM clock offset at slow               136.92 ps  at most 58  FAIL
   clk_link skew at fast                            150.35 ps  at most 100  FAIL
   clk_link insertion delay at fast                 407.11 ps  at most 600  ok
   least SRAM clock offset at fast                    9.07 ps  at least 27  FAIL
   clk_rx0..7: skew 12.25 ps, insertion 210.3 to 210.8 ps at slow: ok
   hold cells 3.87% of standard-cell area (lnk_top), SLVT 16.38%, channels 4.32 to 9.72 um: ok

The greatest SRAM lead grew from 106.3 to 136.9 ps at SS. The likely cause
is the gate balance, which delays clock gates whose registers feed an SRAM
and leaves the SRAM's clock tap where it was; the paths were not traced.

Second routed pass
------------------

The second pass adds one step to the first's recipe: after the port
balance, each register clock pin of clk_link whose routed slew at SS exceeds
70 ps gets a BUFx2 (SLVT) of its own beside it, fed from the same net
(``flow/scripts/clock_sink_slew.tcl``, ``ECO_CLOCK_SINK_SLEW``, commits
``1d1d44d`` and ``3b23968``; the SRAMs' clock pins are left to their taps).
It ran on the first ECO's database, with the flow of commit ``3b23968``
(its first start stopped at that step on a Tcl error, which ``3b23968``
fixes)::

   worst slack max -5.33
   worst slack min -10.84
   Port balance: balanced, slow corner, mean 538.5 ps, farthest 27.5 ps at g_port_reset[4].u_stage/held_n$_DFF_P_/CLK
   Port balance: balanced, fast corner, mean 339.1 ps, farthest -23.5 ps at g_port_reset[0].u_stage/held_n$_DFF_P_/CLK
   Clock sink slew: 4150 register and macro clock pins on clk_link, worst 99.1 ps at u_band/u_copy5/rd_frame[1]$_DFF_P_/CLK, 1 over 70.0 ps at the slow corner
   Clock sink slew: u_band/u_copy5/rd_frame[1]$_DFF_P_/CLK at 99.1 ps, buffer clock_sink_buffer_0 from clknet_1_0_0_u_band\/u_copy5\/frame_clk
   Clock sink slew: u_band/u_copy5/rd_frame[1]$_DFF_P_/CLK now 10.7 ps (its new net timed on its pins)
   Port balance: after the sink buffers, slow corner, mean 538.5 ps, farthest 27.5 ps at g_port_reset[4].u_stage/held_n$_DFF_P_/CLK
   Port balance: after the sink buffers, fast corner, mean 339.1 ps, farthest -23.5 ps at g_port_reset[0].u_stage/held_n$_DFF_P_/CLK
   [INFO RSZ-0038] Inserted 15 buffers in 43 nets.
   [INFO RSZ-0094] Found 8 endpoints with setup violations.
   [INFO RSZ-0051] Resized 10 instances: 1 up, 0 up match, 0 down, 9 VT
   worst slack max 16.92
   [INFO RSZ-0046] Found 9 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 10 hold buffers.
   Hold ECO: 36 cells added or resized
   Hold ECO: 65 nets to route again
   Hold ECO: wires of all 49778 routed signal nets taken up, to route again from their guides

Setup repair took its 8 endpoints (the crossbar's ``in_bank``, ``granted``
and ``after_last`` registers, first among them the link reset
synchronizer's paths at -5.3 ps) to +16.9 ps by 10 resizings, 9 of them Vt
swaps, without moving the balance's stages. Detailed routing at 8 threads took 2 h 8 min::

   [INFO DRT-0199]   Number of violations = 9971.    (pass 1)
   [INFO DRT-0199]   Number of violations = 1252.
   [INFO DRT-0199]   Number of violations = 687.
   [INFO DRT-0199]   Number of violations = 20.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.    (pass 7)
   Total wire length = 961128 um.

followed by fill, the final report and the GDS (``6_eco2.stamp`` at 2 h 27
min from the start).

``signoff run --only slack,electrical`` on it::

   PASS  electrical   13 of 13 items passed, 272 s
   PASS  slack        39 of 39 items passed, 273 s
   figures: period_ns=0.903 setup_slack_ns=0.016028 hold_slack_ns=0.006846

   setup/func/SS: 0.016028 ns, u_band/u_bank7/stage_frame[30]$_DFF_P_/QN to u_band/u_bank7/rsp_way[0]$_DFF_P_/D
   hold/func/SS: 0.011137 ns, u_port3/lkup_req_set[4] to u_band/u_xbar/g_port[3].port_row[1]$_DFF_P_/D
   hold/func/TT: 0.012877 ns, u_band/u_bank6/rsp_way[1]$_DFF_P_/QN to u_band/u_bank5/stage_frame[5]$_DFF_P_/SI
   hold/func/FF: 0.006846 ns, u_band/u_bank6/stage_row[5]$_DFF_P_/QN to u_band/u_bank6/buffer_row[5]$_DFF_P_/D
   slew/func/SS: 0 pins over; worst place15721/Y 0.3098 ns (at most 0.32)
   (shift mode: hold the same as func; setup +264.3 ps at SS)

``signoff run signoff/lnk_top.toml -j 13 --record`` on the second pass's
database, from the checkout of commit ``3b23968`` with the slack, port-skew
and record rows taken out of ``signoff/pending``, took 65 min::

   PASS  lock, size, placement, design, structure, equiv, parasitics,
         electrical, slack, corners, grid, coverage, crossings, bench, rtl,
         macros, gatesim, power, mutants, routing, lvs, ir, exceptions,
         constrained, sdc, drc, levels, goals
   FAIL  clocks       15 of 16 items passed, 2511 s
         fail port_skew/func/SS/clk_link: 0.04868 ns (at most 0.04515), u_band/u_copy5/rd_frame[1]$_DFF_P_/CLK at 0.588, mean 0.5393; 1 of 9 port registers over
   PASS  drc          3 of 3 items passed, 3740 s
         note: the deck ran on 474 of the die's 2366 windows; --seed draws others
   SIGNOFF FAIL lnk_top (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

The clock slew limit passes now; the port skew at SS does not. The sink
buffer put ``u_copy5/rd_frame[1]`` 48.7 ps behind the mean at SS, where the
ECO, timing the buffer's new net on its pins and the net above it without
its routed parasitics, had put it inside the 27.5 ps of the reset stages.

The mutants group passes its bars with six survivors, which have no better
test yet and stand as open items::

   survivor 1 (all): rtl/top/lnk_apb.sv:209: '|port_decode' stuck at 0 as the condition of 'if (|port_decode) begin', in the logic of u_apb.link_error
   survivor 7 (all): rtl/port/lnk_rx_decompress.sv:98: u_port5.u_rx.u_decomp.read_issue stuck at 1 as the condition of 'cpy_rd_index <= reference;', in the logic of u_port5.u_rx.u_decomp.cpy_rd_index
   survivor 13 (all): rtl/common/lnk_icg.sv:10: u_port6.u_tx.u_packer.u_next_gate.enable stuck at 1 at pin ENA of u_port6.u_tx.u_packer.u_next_gate.u_cell
   survivor 98 (control): rtl/port/lnk_rx_unpacker.sv:111: the value after 'install <= 1'b0;' stuck at 0, in the logic of u_port5.u_rx.u_unpack.install
   survivor 103 (control): rtl/top/lnk_xbar.sv:204: 'after_last[b] <= '0' stuck at 0, in the logic of u_band.u_xbar.after_last
   survivor 109 (control): rtl/port/lnk_link_ctrl.sv:107: the case match for 'LINK_ACTIVE: begin' stuck at 1, in the logic of u_port4.u_ctrl.init_seen

The project's own checks on this database (``make -i check-timing``,
``make -i check-clock-tree``, ``make check-hold-cells check-slvt
check-channels``)::

   setup WNS at slow                                  2.23 ps  at least 0  ok
   hold WNS at slow                                  -2.84 ps  at least 0  FAIL   (u_port3 lkup_req_set[4] into u_band/u_xbar/g_port[3].port_row[1])
   hold WNS at fast                                  -0.43 ps  at least 0  FAIL   (u_port5 cpy_wr_frame[25] into u_band/u_copy5/access_frame[25])
   hold WNS at typical                                3.91 ps  at least 0  ok
   clk_link skew at slow                            215.48 ps  at most 100  FAIL
   clk_link insertion delay at slow                 612.52 ps  at most 600  FAIL
   least SRAM clock offset at slow                   42.92 ps  at least 50  FAIL
   greatest SRAM clock offset at slow               137.76 ps  at most 58  FAIL
   clk_link skew at fast                            150.10 ps  at most 100  FAIL
   least SRAM clock offset at fast                    8.88 ps  at least 27  FAIL
   hold cells 3.88% (lnk_top), SLVT 16.41%, channels 4.32 to 9.72 um: ok

The hold reports, the scan simulation and the hand-off were started on it and
stopped once the threshold swap below replaced it.

Threshold swap on the routed database
-------------------------------------

The register's clock passes through its copy's frame clock gate,
``u_band/u_copy5/u_frame_icg/u_cell``, an ICGx1 in RVT that drives the
copy's whole frame tree (78 ps of output slew at TT). A trial session on the
second pass's database, on its routed parasitics, read the nine port
registers against the mean before and after that gate took SLVT::

   as routed slow mean 538.5: 26.2 26.8 26.9 27.1 27.1 26.3 26.7 27.0 49.4
   as routed fast mean 339.1: -23.7 -23.0 -23.0 -22.7 -22.7 -23.5 -23.2 -22.9 31.1
   worst slack max 16.03
   worst slack min 6.85
   after u_band/u_copy5/u_frame_icg/u_cell slow mean 538.2: 26.5 27.1 27.2 27.4 27.4 26.6 27.0 27.3 18.4
   after u_band/u_copy5/u_frame_icg/u_cell fast mean 339.0: -23.6 -22.9 -22.9 -22.6 -22.6 -23.5 -23.1 -22.8 22.1
   worst slack max 16.03
   worst slack min 6.85

(the eight reset stages' held_n registers first, ``u_copy5/rd_frame[1]``
last; its 49.4 ps at SS against sign-off's 48.7). The threshold flavours of a
cell share its footprint and pins, so the swap needs no placement or
routing. ``make eco3-lnk_top`` (commit ``9a9214b``) makes it a stage:
``flow/scripts/eco_vt_swap.tcl`` swaps the cells that ``ECO_VT_SWAP`` names,
after checking footprint and pins, and writes ``6_1_fill.odb`` for the final
report and the GDS::

   Vt swap: u_band/u_copy5/u_frame_icg/u_cell from ICGx1_ASAP7_75t_R to ICGx1_ASAP7_75t_SL
   Vt swap: 1 cells, written to .../6_1_fill.odb

It ran in a flow variant of its own beside the sign-off run above, and its
results were copied over the base variant's once that run had finished.

The swap moves every register behind that gate earlier. Flat timing on the
swapped database (``make -i check-timing``) reads as on the second pass's
(setup +2.23 ps at SS; hold -2.84 ps at SS, +3.91 ps at TT, -0.43 ps at FF,
on the same endpoints), with setup at FF +249.80 ps against +250.59: the
copy's access registers, on which the FF miss ends, are not behind that
gate.

``signoff run signoff/lnk_top.toml -j 15 --record`` on the swapped
database (its results copied over the base variant's), from the checkout of
commit ``9a9214b``, took 68 min::

   SIGNOFF PASS lnk_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

   port_skew/func/SS/clk_link: 0.026651 ns (at most 0.04515), g_port_reset[4].u_stage/held_n$_DFF_P_/CLK at 0.5656, mean 0.539; 0 of 9 port registers over
   port_skew/func/TT/clk_link: 0.020851 ns, u_band/u_copy5/rd_frame[1]$_DFF_P_/CLK at 0.4315, mean 0.4106
   port_skew/func/FF/clk_link: 0.02406 ns, g_port_reset[0].u_stage/held_n$_DFF_P_/CLK at 0.3154, mean 0.3395
   slew/func/TT: 50.62 ps (at most 60), u_band/u_xbar/g_port[4].port_frame[0]$_DFF_P_/CLK; 0 of 4202 pins over
   setup/func/SS: 0.016028 ns; hold/func/SS 0.011137, TT 0.012877, FF 0.006846 ns (the second pass's paths)
   ir: 1.1601 % VDD, 1.22 % VSS (at most 1.5)
   drc: 258 rules on 474 of the die's 2366 windows, 4,073 s
   mutants: 27 of 30 caught, 17 of 20 control (the six survivors above)
   power: 420.8 mW at TT on the workload run

Its figures are in ``runs/signoff.csv``. The project's own flat timing and
flat clock tree on this database still miss (above, and
``signoff/pending``); the hand-off, the per-corner hold reports and the scan
simulation were not run again on it. The project's clock-tree and cell
checks on it (``make -i check-clock-tree``, ``make -i check-hold-cells
check-slvt check-channels``) read as on the second pass: clk_link 215.48 ps
of skew and 612.52 ps of insertion at SS, 150.10 ps of skew at FF, SRAM
leads 42.92 to 137.76 ps at SS and 8.88 ps at FF, hold cells 3.88%, SLVT
16.41%, channels pass.

Capture clocks of the flat hold misses
--------------------------------------

Flat timing missed hold on one boundary path at SS and one at FF, and
neither path has a top cell to delay. The SS path runs from
``u_port3/u_tx/u_ingress/lkup_req_set[4]`` through the partition's inverter
and output buffer straight into ``u_band/u_xbar/g_port[3].port_row[1]``
(setup slack 653.8 ps). The FF path from ``u_port5``'s ``cpy_wr_frame[25]``
into ``u_band/u_copy5/access_frame[25]`` already passes three RVT hold
buffers, the slowest flavour. Both capture registers sit behind an RVT clock
gate and an LVT leaf buffer, so those two cells of each branch are moved to
SLVT, which brings the capture clock earlier::

   hold to u_band/u_xbar/g_port[3].port_row[1], SS   -2.84 ps   leaf SLVT +2.74   leaf and gate SLVT +17.20
   hold to u_band/u_copy5/access_frame[25], FF       -0.43 ps   leaf SLVT +0.89   leaf and gate SLVT  +6.06
   hold from the swapped registers, FF (worst)       14.74 ps (copy5), 18.87 ps (crossbar), unchanged
   flat hold, whole design                           SS +9.17 ps, FF +0.59 ps (u_copy3 access_frame[34])
   flat setup, whole design                          SS +2.23 ps, unchanged

(an OpenSTA session on the flat design with ``replace_cell``, before the
change). The two gates and two leaf buffers join ``ECO_VT_SWAP`` in
``flow/lnk_top/config.mk`` (commit ``2acb377``), so ``make eco3-lnk_top``
applies all five swaps to the second pass's database. The stage ran in a
flow variant of its own on the database swapped before (the first swap
applies again unchanged) and its results were copied over the base
variant's::

   Vt swap: u_band/u_copy5/u_access_icg/u_cell from ICGx1_ASAP7_75t_R to ICGx1_ASAP7_75t_SL
   Vt swap: clkbuf_2_0__f_u_band/u_copy5/access_clk from BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_SL
   Vt swap: u_band/u_xbar/g_port[3].u_icg/u_cell from ICGx1_ASAP7_75t_R to ICGx1_ASAP7_75t_SL
   Vt swap: clock_leaf_buffer_37 from BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_SL
   Vt swap: 5 cells, written to .../6_1_fill.odb

The database spells a generate block's brackets and a net-named buffer's
slashes escaped, so ``eco_vt_swap.tcl`` now tries those spellings of each
name too.

Flat timing on the swapped database (the three corners of ``make
check-timing`` run side by side) passes at every corner:

.. list-table::
   :header-rows: 1

   * - Flat check
     - Before
     - After
   * - setup WNS at SS
     - +2.23 ps
     - +2.23 ps
   * - hold WNS at SS
     - -2.84 ps
     - +9.17 ps
   * - hold WNS at TT
     - +3.91 ps
     - +7.11 ps
   * - hold WNS at FF
     - -0.43 ps
     - +0.59 ps
   * - setup WNS at FF
     - +249.80 ps
     - +249.94 ps

``signoff run --only slack,electrical`` on it passes with the figures of the
earlier swap (setup +16.03 ps at SS, hold +6.85 ps at FF, 13 of 13
electrical items). The flat clock tree reads as before (clk_link 215.48 ps
of skew and 612.52 ps of insertion at SS, 150.10 ps of skew at FF, SRAM
leads 42.71 to 137.76 ps at SS and 8.82 ps at FF), and the cell checks pass
(hold cells 3.88%, SLVT 16.42%, channels).
