port-clock-eco-1: the partition's clock tree on its routed wires
=================================================================

The partition of ``runs/port-route-6.rst`` missed the own clock-tree limits
by 33 ps of clk_link skew with its SRAM pins counted (133.2 ps against
100 ps), and both SRAM leads left the 50 to 58 ps window at SS. Arrivals at
the routed database, read without derates (SS unless marked)::

   clk_link registers                6,690, mean 263.1 ps (152.1 ps FF), 245.1 to 322.0 ps
   clkbuf_leaf_44/46/47 (37 regs)    311.3 to 322.0 ps, from clkbuf_3_6__f at (128.8, 41.6) um
   port_clock_buffer_0 leaves        282.5 to 285.7 ps
   u_ram_even                        clock 188.8 ps, launching registers 252.3 ps, lead 63.5 ps (33.7 FF)
   u_ram_odd                         clock 205.8 ps, launching registers 252.3 ps, lead 46.5 ps (23.0 FF)

The three late leaves serve registers at the east edge (the receive
buffer's read pointers and their synchronizers, the flit builder's
``flit_q`` and ``header_q``). The port clock balance of the tree stage had
moved the port registers' leaves of the same branch to a driver beside them,
and left these three on a buffer 50 to 100 um to the west. Their wires add
about 80 ps behind that buffer, where the other leaves add 30 to 50 ps. The
taps had stood in the window at the tree stage (51.1 and 54.3 ps) and moved
by 5 to 9 ps once routed.

Fix
---

A clock ECO on the routed database (``flow/scripts/eco_clock.tcl``) runs
between the threshold and the hold ECO:

- Each SRAM tap tries every size of ``SRAM_CLOCK_BUFFERS`` on the routed
  parasitics and keeps the one whose SS lead is in the window with the
  largest FF lead. A tap that no size puts in the window tries every branch
  net of its own ungated tree within 100 um, on the placement estimate
  corrected by the estimate's error on the routed tap.
- Every leaf of the ungated tree whose registers come more than
  ``ECO_CLOCK_LATE_PS`` (30 ps) after the mean of all clk_link registers at SS
  is hung, with the other late leaves of its branch, on a new buffer at their
  centre. The buffer's tap (the branch or a net above it) and size are chosen
  on the placement estimate to bring the moved registers nearest the mean at
  SS and FF.
- The changed cells are legalized with every other cell locked, and their
  nets are routed again at the default rule.

The ECO ran on a copy of port-route-6's routed database, after its
threshold and hold ECOs, with the flow of commit ``719f4b9`` (4 threads).
The search::

   sram_clock_tap_0 takes BUFx6f, lead 56.1 ps SS, 32.4 ps FF
   sram_clock_tap_1 takes BUFx12f, lead 55.1 ps SS, 25.5 ps FF
   sram_clock_tap_1 on clknet_1_1_0 through BUFx12f after 45 tries (no other branch better)
   leaf clkbuf_leaf_47, 11 registers, 51.6 ps after the mean
   leaf clkbuf_leaf_46, 17 registers, 50.2 ps after the mean
   leaf clkbuf_leaf_44, 9 registers, 52.8 ps after the mean
   clock_eco_buffer_0 on clknet_2_3_0 through BUFx12f, registers spread over 56.9 ps (estimated)

Two earlier versions were run on the same copy. The first rerouted the
changed nets at the tree's double-spacing rule, and the router's first two
passes left 228 and 204 spacing violations on M1 and M2, so it was stopped.
The nets now lose that rule before they are routed again. The second chose
the new driver's tap by the distance of the moved registers from the mean,
and hung it on ``clknet_1_1_0``, an upper net of the tree. Routed, that net
came 13 ps later (output slew 41.3 to 74.5 ps), and so did half the tree
below it, the SRAMs' launching registers among them::

   clk_link skew at slow                            110.51 ps  at most 100  FAIL
   greatest SRAM clock offset at slow                77.37 ps  at most 58  FAIL
   least SRAM clock offset at slow                   65.44 ps  at least 50  ok
   least SRAM clock offset at fast                   33.45 ps  at least 27  ok

The tap is now chosen by the spread of every register, among the nets that
do not carry the tree's double spacing.

Results
-------

After the ECO the final report was written again and the project's own
checks read its database (``scripts/checks``, extracted by the checks'
own views)::

   clk_link skew at slow                            104.56 ps  at most 100  FAIL
   clk_link insertion delay at slow                 300.84 ps  at most 600  ok
   least SRAM clock offset at slow                   54.79 ps  at least 50  ok
   greatest SRAM clock offset at slow                56.48 ps  at most 58  ok
   clk_link skew at fast                             72.65 ps  at most 100  ok
   least SRAM clock offset at fast                   25.28 ps  at least 27  FAIL
   hold WNS at fast                                  -0.28 ps  at least 0  FAIL

.. list-table::
   :header-rows: 1

   * - Figure (own checks)
     - port-route-6
     - with the clock ECO
   * - clk_link skew at SS, SRAM pins counted
     - 133.2 ps
     - 104.6 ps
   * - latest clk_link register at SS
     - 322.0 ps
     - 300.8 ps (``u_tx/u_builder/header_q[0]``)
   * - SRAM leads at SS (even, odd)
     - 63.5, 46.5 ps
     - 56.5, 54.8 ps
   * - SRAM leads at FF (even, odd)
     - 33.7, 23.0 ps
     - 32.6, 25.3 ps
   * - setup / hold at SS
     - +6.9 / +11.8 ps
     - +11.1 / +10.9 ps
   * - hold at TT / FF
     - +5.8 / +0.2 ps
     - +5.2 / -0.3 ps
   * - utilization, hold cells, SLVT share
     - 52.3%, 2.85%, 23.9%
     - 52.3%, 2.85%, 23.9%

The ECO routed its 7 nets with no violation left after the third pass of
the detailed router (278, 206, 0), in 75 minutes at 4 threads. The latest
register is now ``header_q[0]``, one of the two registers of
``clkbuf_leaf_44`` that stand 50 um west of the rest of that leaf, so the
leaf's own span sets the 4.6 ps that skew still misses. The odd SRAM's FF
lead stays 1.7 ps short for every size and every branch net tried: its tap
delay scales with the corner more than the launching registers' gated
branches do.

Not run
-------

The hold ECO, which follows the clock ECO in the chain, was not run on
the copy, so hold at FF reads -0.3 ps here. Neither the partition's views nor
the top were rebuilt on this database, and no ``signoff run`` read it. The
clean rebuild's chain (``runs/clean-1.rst``) took the same choices on the
committed flow (``clknet_2_3_0`` through BUFx12f, taps BUFx6f and BUFx12f)
and was in its hold ECO at the time of this record.

Utilization
-----------

The partition's routed utilization is 52.3% against 52%, and the outline is
the largest on the grid under the 18,750 um2 limit. Cell area was recovered
on the same routed database by ``repair_timing -recover_power 100`` with a
10 ps setup margin, as a probe that wrote nothing back::

   standard cells 6,330.4 um2 (SDFH flops 3,073.1, clock buffers 262, hold buffers 161.9)
   after recovery  6,314.8 um2 (-15.6 um2), setup at SS +6.93 -> +3.54 ps

Reaching 52% needs 54 um2 less. The flops are half of the area and the
logic had already been sized for the clock, so the recovery was not taken and
the miss stands.
