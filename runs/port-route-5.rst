port-route-5: the partition with slew margin, stricter network hold and a threshold ECO
=======================================================================================

The partition was built from the sources to its views (``make views-lnk_port``,
8 threads to routing) with four changes against ``runs/port-route-4.rst``:

- repair of slew and capacitance with 15% and 10% to spare
  (``SLEW_MARGIN``, ``CAP_MARGIN``), for the 41 pins in ``u_rx/u_ebuf`` that
  routing had pushed past the limit;
- an earliest arrival of 10 ps on the network inputs and a minimum output
  delay of -10 ps on ``phy_tx_data``, so that the partition keeps the hold of
  the top's edge ports (``doc/constraints.rst``);
- the port-register balance limit lowered from 20 to 12 ps, because routing
  moved the east group about 23 ps past the placed estimate;
- a threshold ECO on the routed database (``flow/scripts/eco_vt.tcl``,
  ``make eco-lnk_port``), which replaces the slew ECO of port-route-4.

After the tree the balance step moved the late leaves two levels up::

   Port clock: as built, slow corner, mean 292.5 ps, farthest 38.8 ps at u_tx/u_builder/phy_tx_data[62]$_SDFF_PN0_/CLK
   Port clock: balanced, slow corner, mean 279.5 ps, farthest 18.7 ps at u_tx/u_builder/phy_tx_data[139]$_SDFF_PN0_/CLK

Routing ended with no violation. The first ``signoff run`` on the routed
partition passed every check but the record and slack, with setup 8 ps short
at SS on three SRAM read paths::

   fail setup/func/SS: -0.007976 ns (at least 0), u_tx/u_replay/read_odd_q$_SDFF_PN0_/QN to u_tx/u_builder/flit_q[13]$_SDFF_PN0_/D; 3 of 17233 endpoints miss

Those paths run through RVT AND and AO cells between the replay store's read
mux and the CRC. The ECO times the routed database with the final report's
SPEF in each corner and moves every RVT or LVT logic cell on a path within
15 ps of failing at SS to its SLVT twin, which has the same footprint and
pins, so the routing stays. One round moved 15 cells::

   worst slack max -7.98
   Threshold ECO: round 1, 15 cells to SLVT
   worst slack max 26.15
   worst slack min 2.99

The first version of the ECO extracted the parasitics itself and then wrote
the database. That database had lost most of its routing (the DEF's net
section shrank from 883,200 shapes to 117,071), and ``signoff run`` then failed
routing and LVS. The ECO now reads the final report's SPEF instead, and the
database it writes keeps all 883,200 shapes. The same cause explains the
routing that the slew ECO of port-route-4 lost.

.. list-table::
   :header-rows: 1

   * - Figure
     - port-route-4
     - port-route-5, before the ECO
     - port-route-5, after the ECO
   * - setup slack SS / TT / FF
     - +14.0 / +115.6 / +153.6 ps
     - -8.0 / +123.7 / +150.0 ps
     - +23.5 / +123.7 / +150.0 ps
   * - hold slack SS / TT / FF
     - +1.8 / +8.4 / +3.7 ps
     - +11.6 / +9.5 / +3.0 ps
     - +11.6 / +9.5 / +3.0 ps
   * - port skew, clk_link, worst corner
     - 48.2 ps (over)
     - 18.0 ps
     - 18.0 ps
   * - pins over the 0.32 ns slew limit
     - 41
     - 0
     - 0
   * - IR drop, power (TT)
     - 0.70%, 36.3 mW
     - 0.66%, 36.4 mW
     - 0.66%, 36.4 mW
   * - utilization, DRC
     - 45.9%, 0
     - 46.1%, 0
     - 46.1%, 0
   * - hold cells, SLVT share
     - 2.76%, 24.2%
     - 3.36%, 23.8%
     - 3.36%, 23.9%

The project's clock-tree check on the routed partition, before the ECO, which
changes no clock cell::

   clk_link skew at slow                            101.51 ps  at most 100  FAIL
   clk_link skew at fast                             67.23 ps  at most 100  ok
   clk_rx skew at slow                               13.18 ps  at most 80  ok
   least SRAM clock offset at slow                   51.84 ps  at least 50  ok
   greatest SRAM clock offset at slow                67.75 ps  at most 58  FAIL
   least SRAM clock offset at fast                   21.40 ps  at least 27  FAIL

The scan shift simulation through all four chains and the four-state reset
simulation passed on the final netlist before the ECO (``make scan-sim-lnk_port
xprop-lnk_port SCAN_STAGE=6_final``).

``signoff run signoff/lnk_port.toml --record`` on the routed partition after
the ECO (commit of this record)::

   SIGNOFF PASS lnk_port: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

Its figures are recorded in ``runs/signoff.csv``.
