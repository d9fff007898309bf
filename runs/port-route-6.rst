port-route-6: the partition at 52% utilization
==============================================

The partition was rebuilt from the sources on the outline of the RTL freeze,
237.6 x 78.84 um (18,732 um2, against at most 18,750 um2), with its core of
18,054 um2 sized for 52% routed utilization (``doc/floorplan.rst``). The flow
is that of ``runs/port-route-5.rst`` with three changes: the least SRAM clock
lead asked of the tap search at FF went from 30 to 36 ps, the views record the
mean clk_link register arrival behind the pin for the top's trunk, and a hold
ECO follows the threshold ECO on the routed database (``flow/scripts/eco_hold.tcl``).

Placement started at 49.8%. Detailed routing needed more passes than at 46%
(15,955 violations after the first pass, 2,160 after the first optimization)
and ended with none. Routing took setup at SS to -21.7 ps, and the threshold
ECO moved 20 cells to SLVT::

   worst slack max -21.66
   Threshold ECO: round 1, 20 cells to SLVT
   worst slack max 6.93
   worst slack min -1.84

The remaining hold miss was one shift path at FF, from ``u_regs/count_high``
to the scan input of a shadow-copy flop. The hold ECO added one buffer and
routed its two nets again, with no violation after detailed routing. Its
margin was given in seconds where the command takes ps, so it repaired to
0 ps instead of the 8 ps intended. The script now passes the margin in ps.

``signoff run signoff/lnk_port.toml --record`` on the routed partition::

   SIGNOFF PASS lnk_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures are in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - port-route-5
     - port-route-6
   * - outline, utilization routed
     - 242.784 x 87.48 um, 46.1%
     - 237.6 x 78.84 um, 52.3%
   * - setup slack SS (sign-off)
     - +23.5 ps
     - +6.9 ps
   * - hold slack (sign-off, worst corner)
     - +3.0 ps
     - +0.2 ps (FF)
   * - hold at SS / TT / FF (``make hold-reports-lnk_port``)
     - not run
     - +11.8 / +5.8 / +0.2 ps
   * - power (TT)
     - 36.4 mW
     - 36.5 mW
   * - hold cells, SLVT share
     - 3.36%, 23.9%
     - 2.85%, 23.9%
   * - clk_link registers behind the pin, mean at SS / TT / FF
     - not recorded
     - 173.3 / 125.9 / 99.6 ps

The project's own checks on this database (``scripts/checks``)::

   clk_link skew at slow                            133.16 ps  at most 100  FAIL
   clk_rx skew at slow                               12.25 ps  at most 80  ok
   least SRAM clock offset at slow                   46.48 ps  at least 50  FAIL
   greatest SRAM clock offset at slow                63.52 ps  at most 58  FAIL
   utilization, cells and macros over the core       52.30 %   at most 52  FAIL
   hold cells, share of standard-cell area            2.85 %   under 10  ok
   SLVT instances, share of standard cells           23.90 %   at most 32  ok

The tree stage placed both SRAM taps in the window (51.1 and 54.3 ps at SS,
25.2 and 25.6 ps at FF). Routing moved them to 46.5 and 63.5 ps at SS, so the
taps still drift by about 10 ps between the tree stage's estimate and the
routed wires, and the SRAM pins widen the clk_link spread to 133 ps. The FF
figures of the clock-tree check were not reached, because make stops the
recipe after the slow corner's failure. Utilization is 0.3 points over the
own limit of 52%. The outline is already the largest on the row and track
grid under 18,750 um2, so the miss stands.

The routed picture (``doc/images/lnk_port_routed.png``) shows transmit along
the northern half and receive along the southern half, west to east. A smaller
empty area than at 46% remains in the north-west corner.

Surviving mutants
-----------------

The mutants group of that run passes its bars (26 of 30 caught, 1 more
proved equivalent; 20 of 20 control) with four survivors, which have no
better test yet and stand as open items::

   survivor 5 (all): rtl/port/lnk_replay_store.sv:79: 'replay_seq == next_seq' stuck at 1 in 'replaying & ~nak_start & (replay_seq == next_seq)', in the logic of u_tx.u_pending.replay_done
   survivor 21 (all): rtl/port/lnk_rx_decompress.sv:98: u_rx.u_decomp.cpy_rd_index[2] stuck at 1 in 'cpy_rd_index <= reference;', in the logic of u_rx.u_decomp.cpy_rd_index (Yosys's $mux, pin A, bit 2 of 8)
   survivor 27 (all): rtl/port/lnk_rx_decompress.sv:138: u_rx.u_decomp.take stuck at 1 in 'take && (write_slot == i)', in the logic of u_rx.u_decomp.g_slot[1].write_here
   survivor 29 (all): rtl/port/lnk_pending_table.sv:184: u_tx.u_ingress.inv_issue stuck at 0 in 'inv_issue && inv_entry == ENTRY_BITS'(i)', in the logic of u_tx.u_pending.entry_busy
