port-route-4: the partition with its port registers balanced
=============================================================

The partition was built from the sources to its views (``make views-lnk_port``,
8 threads) at commit ``3961fb6``, which adds the port-register clock balance to
the second pass (``runs/port-route-3.rst``), and ``signoff run
signoff/lnk_port.toml`` ran on it in full::

   SIGNOFF FAIL lnk_port (not signed off): 23 passed; failed: rtl, electrical;
   open: clocks, record

``rtl`` failed only on its stale pending row. After the tree the balance step
moved eight late leaves onto a driver of their own::

   Port clock: as built, slow corner, mean 291.6 ps, farthest 40.2 ps at u_tx/u_builder/phy_tx_data[54]$_SDFF_PN0_/CLK
   Port clock: balanced, slow corner, mean 289.2 ps, farthest 25.2 ps at u_tx/u_builder/phy_tx_data[151]$_SDFF_PN0_/CLK

.. list-table::
   :header-rows: 1

   * - Figure
     - port-route-3
     - port-route-4
   * - setup slack SS / TT / FF
     - +26.6 / +120.8 / +153.0 ps
     - +14.0 / +115.6 / +153.6 ps
   * - hold slack SS / TT / FF
     - +6.4 / +9.3 / +3.0 ps
     - +1.8 / +8.4 / +3.7 ps
   * - port skew, clk_link, SS / TT / FF
     - 77.9 / 77.8 / 79.5 ps
     - 48.2 / under 45.2 / under 45.2 ps
   * - pins over the 0.32 ns slew limit at SS
     - 3
     - 41, worst 0.3402 ns in ``u_rx/u_ebuf``
   * - SRAM leads at SS after the tree stage
     - 71.6 and 73.0 ps
     - 70.5 and 51.9 ps
   * - hold buffers after the tree stage
     - 2,285
     - 2,291
   * - IR drop, power (TT)
     - 0.68%, 36.3 mW
     - 0.70%, 36.3 mW
   * - utilization, DRC
     - 45.9%, 0
     - 45.9%, 0

Routing moved the east group back by about 23 ps at SS against the tree
stage's estimate (25.2 ps there, 48.2 ps signed off), so the port skew misses
at SS by 3 ps while TT and FF pass. The refined SRAM taps still drift: one
SRAM ended at 70.5 ps after the second pass, outside the 50 to 58 ps window.

The slew misses sit on nets in the elastic buffer that repair left at the
limit before routing. A slew ECO on the routed database (``eco-lnk_port``,
``flow/scripts/eco_slew.tcl``) was tried on this run and stopped: its
detailed route started from over 565,000 violations, so it did not keep the
existing routing. The stage stays out of the views' chain until it does.
These figures were not recorded in ``runs/signoff.csv``, because the level
does not pass.

Own checks on this run (``scripts/checks``, routed database and its own
extraction)::

   hold cells, share of standard-cell area            2.76 %   under 10  ok
   SLVT instances, share of standard cells           24.17 %   at most 32  ok
   utilization, cells and macros over the core       45.88 %   at most 52  ok
   clk_link skew at slow                            111.56 ps  at most 100  FAIL
   clk_link insertion delay at slow                 316.29 ps  at most 600  ok
   clk_rx skew at slow                               13.07 ps  at most 80  ok
   clk_rx insertion delay at slow                   205.92 ps  at most 350  ok
   least SRAM clock offset at slow                   44.87 ps  at least 50  FAIL
   greatest SRAM clock offset at slow                58.60 ps  at most 58  FAIL
   clk_link skew at fast                             88.59 ps  at most 100  ok
   least SRAM clock offset at fast                   26.20 ps  at least 27  FAIL

The clock-tree check measures each SRAM against the mean of the registers that
drive it on the routed wires, where the tree stage estimated 70.5 and 51.9 ps
from placement; both ends of the window are missed by under 7 ps.
