top-route-4: the top on the 52% outline with its own clock trunk
================================================================

The top was rebuilt from the sources on the outline of the RTL freeze
(250.56 x 906.12 um) and the routed partition of ``runs/port-route-6.rst``,
4 threads to the tree and 8 for routing, by the flow of commit ``3324d0c``.
The routed ECO is that of ``a4e162b``. Against ``runs/top-route-3.rst`` it
changes:

- the partitions' clock pins on a trunk of their own from the middle of the
  band, eight chains of four BUFx12f, with the band's tree delayed at its root
  to meet the partitions' registers (``flow/scripts/clock_trunk.tcl``,
  ``doc/floorplan.rst``);
- the reset registers fed from the trunk's root through a counted chain of
  delay buffers (``clock_trunk_resets.tcl``);
- M8 and M9 straps of 1.5 um every 5.4 um for each net, and the bump pattern
  centred on the die;
- a routed ECO that repairs slew and hold and cuts back the M5 strap ends
  under the partition pins (``flow/scripts/eco_hold.tcl``,
  ``strap_trim.tcl``).

Clock tree stage
----------------

The tree stage ran once in full with the trunk of ``clock_trunk.tcl``, the
SRAM tap refinement and the chain order, and saved the tree as
``4_0_cts_tree.odb``. The reset registers then sat at 393.6 to 394.0 ps at SS,
about 110 ps ahead of the partitions' registers, because the band buffer that
their shared leaf was hung on was early. Left on the band's tree they had
spread from 567 to 667 ps. The stage was restarted from the saved tree
(``make cts-resume-lnk_top``) with the reset feed of
``clock_trunk_resets.tcl``, which feeds their leaf from the trunk's root
through a counted chain of BUFx2::

   Clock trunk: reset registers before the feed, 395.3 to 395.8 ps at SS and 250.8 to 251.3 ps at FF, on clock_trunk_37 from clock_leaf_net_19
   Clock trunk: g_port_reset\[0\].u_stage/held_n$_DFF_P_/CLK at 170.9 ps, 220.4 ps after two stages and 244.2 ps after three, 14 stages for 506.7 ps
   Clock trunk: g_port_reset\[0\].u_stage/held_n$_DFF_P_/CLK at 463.3 ps after 14 stages, 20.9 ps a stage
   Clock trunk: g_port_reset\[0\].u_stage/held_n$_DFF_P_/CLK at 504.1 ps after 16 stages, 20.8 ps a stage
   Clock trunk: reset registers after the feed, 504.6 to 505.0 ps at SS for 506.7 ps, 283.9 to 284.4 ps at FF for 323.9 ps

The third stage had promised 23.8 ps a stage and the chain gave 20.9, so the
count is now taken again from the mean stage until it lands. At FF the chain
of BUFx2 is faster than the wire-heavy trunk, and the reset registers stand
40 ps ahead of the partitions' registers there.

Trunk arrivals after the SRAM taps, legalization and the reset feed, with
wires estimated on M5 at placement:

.. list-table:: Partition clock pins
   :header-rows: 1

   * - Pin
     - SS (ps)
     - FF (ps)
   * - ``u_port0``
     - 337.4
     - 228.2
   * - ``u_port1``
     - 337.2
     - 227.9
   * - ``u_port2``
     - 330.5
     - 221.2
   * - ``u_port3``
     - 330.3
     - 221.1
   * - ``u_port4``
     - 331.3
     - 222.2
   * - ``u_port5``
     - 331.9
     - 222.6
   * - ``u_port6``
     - 336.3
     - 226.9
   * - ``u_port7``
     - 335.9
     - 226.8
   * - window, mean
     - 7.0, 333.9
     - 7.1, 224.6

.. list-table:: Band registers by unit, min / mean / max
   :header-rows: 1

   * - Unit
     - Registers
     - SS (ps)
     - FF (ps)
   * - ``u_apb``
     - 132
     - 501.7 / 526.1 / 553.1
     - 307.6 / 325.9 / 357.6
   * - ``u_band/u_bank0`` to ``u_bank7``
     - 8 x 322
     - 484.8 / 500.2 to 548.1 / 593.2
     - 292.8 / 301.2 to 339.1 / 391.2
   * - ``u_band/u_copy0`` to ``u_copy7``
     - 8 x 91
     - 496.4 / 499.0 to 569.0 / 605.0
     - 302.4 / 305.1 to 348.6 / 366.3
   * - ``u_band/u_xbar``
     - 672
     - 481.6 / 550.5 / 591.7
     - 293.7 / 347.5 / 380.2
   * - reset registers (10)
     - 10
     - 504.6 / 504.8 / 505.0
     - 283.9 / 284.2 / 284.4
   * - partition registers, from the views
     - 8 x 6,692
     - mean 506.7
     - mean 323.9
   * - band registers
     - 4,118, the reset registers included
     - mean 525.3
     - mean 325.4

The band's own tree spreads its registers over 124 ps at SS (481.6 to
605.0 ps), so its leaves and not the trunk now set the level's skew.

The tree stage's repair then met its margins (3,488 hold buffers, against
5,991 in top-route-3)::

   [INFO RSZ-0032] Inserted 3488 hold buffers.
   worst slack max 30.17
   worst slack min 15.00
Routing
-------

Global routing ended with no overflow on any layer (12.6% of the resources
used) in 8 minutes at 8 threads, and repaired no antenna::

   Total         11975277       1508505           12.60%             0 /  0 /  0
   [INFO ANT-0002] Found 0 net violations.

Detailed routing took 53 minutes for its first pass (9,321 violations) and 54
for the first optimization (1,591), then came down to 15 violations in its
sixth pass and stayed there::

   [INFO DRT-0199]   Number of violations = 15.
   Viol/Layer          M5
   Metal Spacing        4
   Short                8
   eolKeepOut           3

All 15 lie on M5 between a signal and VDD at y = 736.45 um, along the
band-facing edge of ``u_port1``. The M5 straps of the channel below it end at
736.464 um, 0.096 um short of the partition's edge at 736.56 um, and they
stand on the tracks of the partition's M5 pins. A pin right above a strap's
end can then only be reached through the strap. The other edges have the same
straps, but no pin of theirs lands above a strap's end. The router ran its
64 passes without a change.

The fix cuts every M5 strap end at a partition edge back by 0.8 um, with the
vias in the cut part (``flow/scripts/strap_trim.tcl``). The strap keeps its
vias to the M6 strap at its other end. A new floorplan runs it after the grid
(``POST_PDN_TCL``), and on this routed database it runs in the routed ECO,
which routes the nets on the pins above a cut end again. On the placed
database it cut 44 strap ends and found 27 nets on the pins above them, all
13 of the violating nets among them.

Sign-off on the routed database
-------------------------------

``signoff run signoff/lnk_top.toml --only timing,power,ir`` ran on the routed
database before its ECO (``--out build/signoff/lnk_top.route``)::

   PASS  parasitics   3 of 3 items passed, 216 s
   OPEN  electrical   7 of 13 items passed, 217 s
         fail slew/func/SS: 115 pins over; worst g_port_reset[0].u_stage/_2_/A 0.6944 ns (at most 0.32)
   OPEN  slack        32 of 39 items passed, 218 s
         fail setup/func/SS: -0.11436 ns (at least 0), u_band/u_bank6/buffer_valid$_SDFFE_PN0P_/QN to u_band/u_bank6/buffer_data[145]$_DFFE_PP_/D; 189 of 14542 endpoints miss, by 7.192 ns in all
         fail hold/func/SS: -0.027947 ns (at least 0), scan_in[12] to u_port3/scan_in[0]; 3 of 14526 endpoints miss, by 0.03329 ns in all
         fail hold/func/TT: -0.00864 ns (at least 0), scan_in[12] to u_port3/scan_in[0]; 5 of 14526 endpoints miss, by 0.0181 ns in all
         fail hold/func/FF: -0.019365 ns (at least 0), u_band/u_copy1/access_frame[5]$_DFF_P_/QN to u_band/u_copy1/u_ram/u_macro/wd_in[5]; 44 of 14526 endpoints miss, by 0.323 ns in all
   PASS  corners      11 of 11 items passed, 218 s
   PASS  power        12 of 12 items passed, 506 s
   OPEN  ir           0 of 2 items passed, 1615 s
         fail drop/VDD: 2.3879 % (at most 1.5), 16.7 mV at u_port1 (125.28, 776.337)
         fail drop/VSS: 2.7233 % (at most 1.5), 19.1 mV at u_port2 (125.28, 687.393)

The setup misses are inside the dictionary banks, from ``buffer_valid`` over
its 262-register enable tree to ``buffer_data``. The launching register sits
on the register tree at 543 ps, while the capturing registers sit behind the
bank's clock gate, which the tree builder put on its macro tree with the other
gates: the capture edge arrives at 422 ps, 121 ps earlier. The tree stage's
estimate had this path within its 30 ps margin, and the routed enable tree
added the rest. The clock gates' branch must be balanced against the register
tree (or the gates moved onto it) before the banks can close; a routed ECO
cannot recover 114 ps there.

The slew misses are long routed nets at the reset stages' inputs and in the
copies' access paths. The hold misses are a scan input into a partition's
scan input at SS and TT, and copy access registers into their SRAMs' write
data at FF.

The denser M8 and M9 straps took the drop from 3.24% to 2.39% on VDD and
from 3.97% to 2.72% on VSS. The worst points are now inner partitions, and
both lie on the partitions' centre line (x = 125.28 um), where the drop
analysis draws each partition's current. The drop budget in
``doc/floorplan.rst`` computed 2.68% and 2.91% for this grid.

``scripts/ir_breakdown.py`` on the command's VDD files follows the path from
``u_port1``'s terminal back to a bump (its node voltages agree with the
command's within 8.9% of the worst drop)::

   | M8 | 4.394 mV | 26.5% |
   | M7 | 2.938 mV | 17.7% |
   | V6 and below, via stack | 0.808 mV | 4.9% |
   | M6 and M5 | 8.120 mV | 49.0% |
   | total | 16.576 mV | 100.0% |
   Worst of the band's own cells: 9.121 mV, 1.303% at delaybuf_38_clk_link/VDD (54.324, 389.61)

Half of the drop lies in the partition's M6 pin between the nearest M7 strap
and the pin's centre, where the analysis attaches the partition's 52 mA. The
partition's own cells draw that current along the whole pin, so this segment
follows from how the command attaches a hardened partition's current. It is
not listed as a limit of the command, because the grid can still meet it, as
the drop budget shows, with an M7 strap of each net on the centre line. The
band's own cells see 1.30%, within the limit.

Routed ECO, first attempt
-------------------------

``eco_hold.tcl`` runs on the routed database with ``ECO_REPAIR_DESIGN``,
``ECO_STRAP_TRIM`` and an 8 ps hold margin. Against the final report's SPEF it
read setup at -114.36 ps and hold at -27.95 ps, cut 44 strap ends, repaired
249 slew and 3 capacitance violations (49 cells resized, 281 buffers) and
added 266 hold buffers, and sent 1,094 nets to be routed again::

   Strap trim: 44 M5 strap ends cut back by 0.8 um at the partition edges, 44 vias removed, 27 nets on the pins above them
   [INFO RSZ-0034] Found 249 slew violations.
   [INFO RSZ-0032] Inserted 266 hold buffers.
   Hold ECO: 596 cells added or resized
   Hold ECO: 1094 nets to route again

This attempt was stopped in its detailed routing (see the routed ECO
below).

Own checks
----------

The scan shift simulation of the tree-stage netlist (``make scan-sim-lnk_top
SCAN_STAGE=4_cts``, 1 ns clock-to-Q, every flop traced) passes both top
chains::

   chain 32 flush: expected delay 4116, non-inverting; measured delay 4116, non-inverting: pass
   SCAN PASS chain 32: 4116 flops on clk_link
   SCAN PASS lnk_top: 2 chains

Flat timing on the tree-stage database with placement parasitics read
-94.0 ps of setup (``u_port0`` register reads into ``u_apb``) and -62.4 ps of
hold, the worst on the reset stages into the partitions' reset synchronizers.
That estimate uses the platform's clock wire resistance, not the M5 figure
that the tree was built on, so it is not a measure of the routed clock. The
reset paths end on the asynchronous clears of a partition's reset
synchronizer, which the partition's own constraints release from hold. The
flat session now applies that exception through each copy's reset pins, as it
applies the partition's crossings. Flat timing on the routed database (``make check-timing``, both netlists
with their extracted parasitics) at SS::

   setup WNS    -114.4 ps  TNS     -7649.0 ps  254 violating endpoints
   hold  WNS      -3.9 ps  TNS        -5.3 ps  2 violating endpoints

The worst setup paths are the same bank paths that sign-off reports through
the views. Across the boundary, setup misses by up to 20.3 ps flat on the PHY
receive inputs into the partitions' elastic buffers (``phy4_rx_data[64]`` to
``u_port4/u_rx/u_ebuf/in_data[64]``), which sign-off through the views does not
report, and the boundary's worst hold paths at SS pass by 2.7 ps and more
(copy reads into ``u_port4``). Hold at SS flat is -3.9 ps, against -22.3 ps on
top-route-3. The fast and typical corners and the flat clock check were
running when this record was written.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-3
     - top-route-4, before its ECO
   * - outline
     - 255.744 x 975.24 um (former)
     - 250.56 x 906.12 um
   * - partition clock pins, window at SS / FF
     - not held (macro tree)
     - 7.0 / 7.1 ps (tree stage)
   * - reset registers against the partitions' registers, SS
     - 84.2 ps from the port registers' mean
     - 505 against 506.7 ps (tree stage)
   * - hold buffers at the tree stage
     - 5,991
     - 3,488
   * - global route overflow
     - 0
     - 0
   * - detailed route violations
     - 0
     - 15 (M5 strap ends)
   * - setup at SS (sign-off)
     - +2.7 ps
     - -114.4 ps
   * - hold, worst corner (sign-off)
     - -30.2 ps (SS)
     - -27.9 ps (SS)
   * - slew at SS (sign-off)
     - 24 pins, 0.4886 ns
     - 115 pins, 0.694 ns
   * - static drop, VDD / VSS (sign-off)
     - 3.24% / 3.97%
     - 2.39% / 2.72%

Not done in this pass: DRC, LVS and the other layout checks of ``signoff
run``, the port-skew check, hold reports by corner, the hand-off views of
the top and the unit table from its final netlist.

Routed ECO
----------

The first ECO attempt was stopped in its detailed routing; the second
(``flow/scripts/eco_hold.tcl`` with ``ECO_GATE_BALANCE``, ``ECO_REPAIR_SETUP``,
``ECO_REPAIR_DESIGN`` and ``ECO_STRAP_TRIM``, 8 threads) restarted from the
routed database and ran to fill. Its log, against the routed parasitics:

- read: setup -114.36 ps, hold -27.95 ps.
- clock gate balance (``flow/scripts/clock_gate_balance.tcl``): 16 of the 40
  band clock gates delayed by one to three BUFx2 stages towards their units'
  free registers; setup -96.10 ps. The worst path is then a placement buffer
  tree on ``u_band/u_bank6/buffer_valid`` (fanout 64, then 45), which took
  about 400 ps of an 865 ps path once routed.
- repair_design: 249 slew and 3 capacitance violations, 49 cells resized,
  281 buffers. repair_timing -setup (margin 10 ps): 24 cells resized, 4 pin
  swaps, setup +12.16 ps. The resizer times the nets it changes with wire
  load models (EST-0027), so this figure is an estimate.
- repair_timing -hold (margin 8 ps): 356 hold buffers; 753 cells added or
  resized in all, 1,446 nets routed again.
- detailed routing: 0 violations.

A first try of this ECO moved 60,129 cells, because the gate-balance hook,
which runs in the ECO's scope, overwrote the ECO's list of existing cells; it
was stopped before routing, and every variable of the hook now starts with
``gate_``.

The final report and GDS were written from the ECO's database by the flow's
``do-6_report do-gds``; the sign-off of that database follows below.

Static drop, bump model and grid experiment
-------------------------------------------

``signoff run --only power,ir`` on the routed top before its ECO, with each
bump fed at every M9 strap of its net under its 16 um pad
(``flow/scripts/bump_sources.tcl``, 756 points a net), instead of at the
nearest strap alone::

   drop/VDD 2.022 % (at most 1.5), 14.2 mV at u_port1 (125.28, 776.337)
   drop/VSS 2.3816 % (at most 1.5), 16.7 mV at u_port2 (125.28, 687.393)

The same database with its power grid rebuilt by ``pdngen`` with the M7
offset at 5.0 um in place of 2.7 um, which puts an M7 VSS and VDD pair 0.4 um
either side of the partitions' centre line (x = 125.28 um) and removes the M6
pin stub of the drop budget, read (signal shorts with the moved straps not
repaired; a drop analysis only)::

   drop/VDD 1.4101 % (at most 1.5), 9.87 mV at u_port1 (125.28, 776.337)
   drop/VSS 1.5599 % (at most 1.5), 10.9 mV at u_port2 (125.28, 687.393)

That grid is not yet in ``flow/scripts/top_pdn.tcl``: it moves every M7
strap, so it needs a new floorplan and routing. VSS still misses by 0.06
points; bump columns shared by both supplies, one on the centre line, are the
next candidate.

Flat receive-input paths
------------------------

The flat setup misses on ``phy{p}_rx_data`` into ``u_rx/u_ebuf/in_data``
(up to -20.3 ps) come from the constraints, not from the layout. In the flat
session the top's ``at_mean_arrival`` finds the partitions' clk_rx registers
and counts the input delay from their mean (215.2 ps at ``u_port4``), while
the hierarchical session, which sees no clk_rx register at the top, counts it
from the ``clk_rx{p}`` pin, as ``doc/constraints.rst`` specifies. The path
itself runs through the nine hold buffers (about 360 ps) that the partition
puts on each receive input for the same reason. Writing the top's receive
budget against ``-clock clk_rx{p}`` alone makes the flat session count as
the hierarchical one; that edit waits for a point where no top flow runs.

Partition views against flat timing
-----------------------------------

Flat timing of the ECO database (``make check-timing``) missed setup by
87.4 ps at SS on ``scan_out[28]``, where sign-off through the views passed
by 106 ps. The flat path::

   214.3  u_port7/u_rx/u_ebuf/in_data[171]$_DFF_P_/CLK
   314.1  .../QN (SDFHx1, 7.69 fF)
   368.6  u_port7/wire5160/Y (13.2 fF)
   419.6  u_port7/wire5159/Y (30.4 fF)
   910.4  scan_out[28], required 823.0, slack -87.4

The partition's SS view gives that arc (``clk_rx`` to ``scan_out[0]``) as
257 to 281 ps over 5.8 to 46 fF. Timed in the view writer's session, the same
path reads 272.5 ps, with the QN net at 0.98 fF, where the routed SPEF of the
partition (the final report's and the sign-off command's alike) gives it
6.71 fF: ``extract_parasitics`` in ``port_views.tcl`` left the written
corner's nets at their pin capacitance. With the views read from the final
report's SPEF (``flow/scripts/port_views.tcl``, commit ``fdc2cb6``), the arc
reads 374 to 398 ps, ``reg_rdata`` 341 ps where it read 276 ps, and the
partition's clk_link registers stand at a mean of 232.5 ps behind the pin at
SS (140.9 ps at FF), not 173.3 ps (99.6 ps). The trunk of this run matched
the band's registers to 173.3 ps, so they see the edge about 59 ps before the
partitions' registers at SS; this is the skew behind the flat hold misses
into the partitions below, and the clock-tree check's 202.5 ps.

``signoff run --only timing`` of the ECO database with the corrected views
(``build/signoff/lnk_top.timing_views2``)::

   fail setup/func/SS: -0.01543 ns, u_band/u_xbar/g_port[6].port_maint$_DFF_P_/QN to u_band/u_bank6/u_ram/u_macro/addr_in[0]; 13 of 14542 endpoints miss
   fail output_setup/func/SS: -0.035226 ns, u_port7/scan_out[0] to scan_out[28]; 1 of 3156 endpoints miss
   fail hold/func/TT: -0.006901 ns, u_band/u_copy4/rd_frame[21]$_DFF_P_/QN to u_port4/cpy_rd_frame[21]; 14 of 14526 endpoints miss
   fail hold/func/FF: -0.026229 ns, g_port_reset[7].u_stage/held_n$_DFF_P_/QN to u_band/u_bank3/stage_frame[0]$_DFF_P_/SI; 167 of 14526 endpoints miss

Through the former views the same run read no output miss, hold at TT
-1.8 ps on 1 endpoint and at FF -26.2 ps on 4. The views now agree with flat
timing on the direction of every boundary class; ``scan_out[28]`` still reads
-35.2 ps through the view against -87.4 ps flat, because flat timing adds
the top's input slew on ``clk_rx7`` (61 ps from the SDC's driving cell) to
the partition's tree, which the view, written from the pin, does not see.

Sign-off of the ECO database
----------------------------

``signoff run signoff/lnk_top.toml -j 6`` on the ECO database (final report
and GDS written from it, former views), at commit ``f62d34c``:

- pass: lock, placement, size, design, structure, equiv, grid, crossings,
  rtl, bench, macros, coverage, parasitics, corners, power, gatesim, routing,
  exceptions, constrained, sdc; clocks and electrical pass every item, and
  fail only because their pending rows (port skew, slew) no longer match a
  miss: the reset registers fed from the trunk's root close the port skew, and
  the ECO's repair closes the 115 slew pins.
- slack: setup -15.4 ps at SS (13 endpoints, the crossbar's ``port_maint``
  into ``u_bank6``'s SRAM address), hold -1.8 ps at TT and -26.2 ps at FF.
- ir: 2.02% on VDD and 2.38% on VSS, as before the ECO.
- lvs: one short group, ``VDD to VSS to net1884 to net1925`` (the
  ``phy_rx_data[17]`` and ``[43]`` inputs of ``u_port0`` at the east edge).
  ``signoff run --only lvs`` on the database before the ECO gave ``VDD to VSS
  to cpy_wr_frame[48] to cpy_wr_frame[61]``, nets at the strap ends that the
  ECO cut back. Both join VDD to VSS, so that part of the short lies in the
  routed top itself: the grid's M6 straps across the partitions (see below).
- drc (474 of the die's 2,366 windows, 9,933 s): 354 markers in two rules
  that stock blocks do not break, 86 of ``M6.AUX.3`` ('M6 may not bend', at
  x = 241 to 243 um, y = 579.54 um, the east end of ``u_port3``) and 268 of
  ``M6.S.1`` (M6 spacing, for example at (24.01, 239.05) and (31.04, 142.23),
  over ``u_port5`` and ``u_port6``), on the grid's M6 straps across the
  partitions (see M6 straps over the partitions below). top-route-3, on the
  former outline and grid, had none.
- mutants: pass. levels: pass.

Verdict: ``SIGNOFF FAIL lnk_top (not signed off): 23 passed; failed: drc, lvs,
clocks, electrical; open: ir, slack, record``, where clocks and electrical
fail only on their stale pending rows (removed since).

The same database fed by the shared bump columns of commit ``8864700``
(grid as routed, M7 offset 2.7 um) read 1.84% on VDD and 2.12% on VSS; with
the M7 pair on the centre line as well, 1.22% (``doc/floorplan.rst``).

Own checks on the ECO database
------------------------------

Flat timing (``make check-timing``; both netlists with their extracted
parasitics, ``constraints/lnk_top.sdc`` of ``f62d34c``):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS
     - Hold WNS
   * - SS
     - -87.4 ps, 14 endpoints (``scan_out[28]``, then the bank paths)
     - +3.9 ps
   * - FF
     - +251.2 ps
     - -26.2 ps, 84 endpoints
   * - TT
     - see the hold reports
     - -15.2 ps, 28 endpoints

The flat hold misses at FF and TT are the band's copy reads and the APB
register writes into the partitions (``u_band/u_copy4/rd_frame`` to
``u_port4/u_rx/u_decomp/copy_frame``, ``u_apb/reg_write[4]`` to
``u_port4/u_regs``) and one reset stage into a bank's scan input: paths from
band registers that see the edge early to partition registers that see it
late. The receive inputs no longer miss flat: with ``-clock clk_rx{p}`` the
flat budget counts from the pin as the hierarchical one does.

Clock tree flat (``make check-clock-tree``): clk_link skew 202.5 ps and
insertion 607.5 ps at SS, 161.4 ps and 406.4 ps at FF; SRAM leads 10.1 to
90.8 ps at SS and down to -0.6 ps at FF; clk_rx skew 12.3 ps and insertion
210.2 to 211.1 ps at SS.

Hold reports (``make hold-reports``; the lnk_top rows through the corrected
views)::

   lnk_port/hold_SS.txt:  hold WNS 11.8 ps, TNS 0.0 ps, 0 failing endpoints
   lnk_port/hold_TT.txt:  hold WNS 5.8 ps, TNS 0.0 ps, 0 failing endpoints
   lnk_port/hold_FF.txt:  hold WNS 0.2 ps, TNS 0.0 ps, 0 failing endpoints
   lnk_top/hold_SS.txt:  hold WNS -19.9 ps, TNS -2808.2 ps, 469 failing endpoints
   lnk_top/hold_FF.txt:  hold WNS -26.2 ps, TNS -9940.7 ps, 1114 failing endpoints
   flat/hold_SS.txt:  hold WNS 3.9 ps, TNS 0.0 ps, 0 failing endpoints
   flat/hold_TT.txt:  hold WNS -15.2 ps, TNS -177.7 ps, 28 failing endpoints
   flat/hold_FF.txt:  hold WNS -26.2 ps, TNS -1126.2 ps, 84 failing endpoints

The lnk_top rows at SS are the network inputs into ``u_port2``
(``net2_tx_data[127]``, -19.9 ps): the top's port budgets take a top
register near the clk_link mean as reference, and the band's registers stand
59 ps before the partitions' registers behind the corrected views. Hold
cells are 5.55% of the top's standard-cell area (3,844 BUFx2, 280.2 um2) and
2.85% of the partition's, under 10% at both levels.

Scan shift on the final netlist (``make scan-sim-lnk_top SCAN_STAGE=6_final``,
1 ns clock-to-Q)::

   SCAN PASS chain 32: 4116 flops on clk_link
   SCAN PASS chain 33: 82 flops on pclk
   SCAN PASS lnk_top: 2 chains

Hand-off
--------

``make handoff`` and ``make handoff-check`` on the ECO database and the
partition of port-route-6, with the partition's views written again from its
routed SPEF. Both read-backs pass::

   read-back of lnk_port: PASS
   read-back of lnk_top: PASS
   lnk_port: placed 8 times in lnk_top, 586411 instances and 445229 shapes of its own

The first read-back of the partition failed, with 36,136 drivers left
unannotated: the hand-off had copied the sign-off command's SPEF, which divides
the hierarchy with '|' and names the tree buffers of hierarchical clock nets
(``clkbuf_0_u_rx/u_decomp/g_slot[0].body_clk``) unescaped, so OpenSTA reads
them as paths. The hand-off now extracts its own SPEF unless the sign-off
SPEF divides with '/' (``flow/handoff.mk``). Read back at each corner: the LEF
and Liberty into a fresh OpenROAD session, the netlist with the SPEF and each
mode's SDC (``check_setup`` and the unconstrained endpoints: none in func and
6,416 in shift at the top, none unconstrained in every mode),
and the GDS's cells. The databases and the netlists with physical cells are
copied and not read back.

M6 straps over the partitions
-----------------------------

The top reads the partition's abstract without its M6 obstruction
(``top_port_lef.py``, so that the global router keeps M7 over the
partitions), and pdngen therefore drew the core grid's M6 straps straight
across every partition: 187 M6 strap boxes of the ECO database cross a
partition, with 8,228 vias onto M7 on their crossing parts. They overlap no
M6 supply pin of the partitions, so they lie over the partitions' own M6
wiring, which the top's router cannot see. The sign-off DRC's two new M6
rules fall on such straps (for example the M6.S.1 edge pair from
(7.669, 142.232) to (54.412, 142.233) um in its window 205, 1 nm apart over
47 um), and a supply strap lying on partition wires of both supplies' sides
would join VDD, VSS and partition inputs in one short group, as LVS reports.
``flow/scripts/partition_m6_trim.tcl`` (commit ``7f7b6a8``) cuts every such
strap at the partition's west and east edges and removes the vias on the cut
part; on the ECO database it cuts 187 straps and 8,228 vias, and on the
floorplan of top-route-5 232 straps and 8,318 vias, with both supplies still
connected (``check_power_grid``).

``signoff run --only lvs`` on the ECO database with the straps cut (its GDS
written again from the cut database by the flow's ``do-gds``) passes::

   PASS  lvs          7 of 7 items passed, 1019 s

so the straps over the partitions were the whole short group. The DRC on
the cut database was not run (the window run takes 2.8 hours).

Second routed pass
------------------

The second pass of ``eco2-lnk_top`` (``eco_hold.tcl`` with
``ECO_GATE_BALANCE=0`` and ``ECO_STRAP_TRIM=0``, 8 threads) ran on the first
ECO's routed database, in a copy of the build so that the first ECO's
sign-off could finish, with the partition's corrected views. Its log:

- read: setup -35.23 ps (``scan_out[28]``), hold -26.23 ps.
- repair_design: 61 slew violations, 2 cells resized, 24 buffers.
  repair_timing -setup (margin 10 ps): 28 endpoints, 16 cells resized, 3 pin
  swaps, setup +12.06 ps (estimated on the changed nets).
- repair_timing -hold (margin 8 ps): 278 endpoints, 411 hold buffers; 447
  cells added or resized, 840 nets routed again.
- detailed routing: 0 violations after 5 iterations, 2 h 15 min while the
  first ECO's DRC and other runs shared the machine.

The pass ran before ``top_route_pre.tcl`` cut the M6 straps, so the cut
(``partition_m6_trim.tcl``: 187 straps, 8,228 vias) was run on its filled
database before the final report and GDS, as the committed flow now does
inside the pass.

``signoff run --only timing,lvs,power,ir`` on it (views of ``fdc2cb6``, bump
feed of ``8864700``)::

   fail setup/func/SS: -0.024833 ns, u_band/u_xbar/g_port[6].port_maint$_DFF_P_/QN to u_band/u_bank6/u_ram/u_macro/addr_in[0]; 2 of 14542 endpoints miss, by 0.03313 ns in all
   fail hold/func/FF: -0.010802 ns, u_band/u_copy3/rd_frame[32]$_DFF_P_/QN to u_port3/cpy_rd_frame[32]; 2 of 14526 endpoints miss, by 0.01552 ns in all
   PASS  electrical   13 of 13 items passed

   fail drop/VDD: 3.8383 % (at most 1.5), 26.9 mV at output5055 (249.237, 898.83)
   fail drop/VSS: 4.217 % (at most 1.5), 29.5 mV at output5053 (249.129, 898.56)
   PASS  lvs          (the short group is gone; only its pending row failed)

The drop moved from the partitions' centre line to the output buffers of the
east side strip near the north-east corner. There the M6 straps, once cut
at ``u_port0``'s east edge, keep a piece of 3.7 um in the strip that reaches
no M7 strap of its net, so the strip's cells draw their current over M5 and
the rails. The cut needs an M7 path of both supplies over each side strip
before it can stand; top-route-5 carries the same cut on an 11.2 um M7
pitch that gives both side strips both supplies (``runs/top-route-5.rst``).

``signoff run --only drc`` on this database (cut, with its GDS), 5 cores,
7,773 s::

   gds/wires: 0 wires, vias or pins of the database are missing from the GDS
   gds/cells: 0 cells differ between the GDS and the database
   deck: ran 258 rules (0 markers outside the 18 rules that stock blocks break, 474 of 2366 windows)
   fail pending/*: nothing fails under the pending row lnk_top:drc:*: remove the row

so the 354 M6 markers of the first pass were all on the straps across the
partitions, and the DRC row was taken out of ``signoff/pending``.

Against the first ECO through the same views (13 setup endpoints, 1
output, 14 hold endpoints at TT and 167 at FF), two setup and two hold
endpoints remain; ``scan_out[28]`` and hold at SS and TT pass. The last setup
miss is the crossbar's ``port_maint`` register into one bank's SRAM address,
the same family that placement of top-route-5 reads at -88 ps: one register
of each port fans out to all eight banks.

The hand-off views, hold reports, flat checks and scan simulations above are
of the first pass's database; the second pass's database replaces it in
``build/flow/lnk_top`` (the first is kept aside), and those views and checks
have not been made again from it.
