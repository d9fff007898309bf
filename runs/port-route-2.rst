port-route-2: partition routed again with the chain ends kept
==============================================================

The partition was taken again from its placement through the clock tree,
routing and GDS (``make views-lnk_port`` at commit ``5230a35``, 8 threads, 57
minutes with its three timing views), after the scan reorder was changed to
keep the first and last flop of each chain (``runs/port-route-1.rst``).
Detailed routing ended with no violation, and ``signoff run`` read the result
in full (14.6 minutes at ``-j 8``), followed by the project's own checks and
the gate-level scan shift.

Clock tree::

   SRAM clock: u_ram_even on clkbuf_regs_0_clk_link/Y through BUFx2, ahead by 56.2 ps at SS and 34.6 ps at FF
   SRAM clock: u_ram_odd  on clkbuf_regs_0_clk_link/Y through BUFx2, ahead by 52.3 ps at SS and 31.3 ps at FF
   Scan reorder: chain 0 on clk_rx, 1745 flops in 136 leaf groups
   [INFO RSZ-0032] Inserted 652 hold buffers.
   [INFO DRT-0199]   Number of violations = 0.

Sign-off
--------

``SIGNOFF FAIL lnk_port``: 23 checks passed, among them slack (both modes,
SS, TT and FF), equiv, crossings, routing, drc, lvs, grid, ir, power,
coverage and mutants. Five failed:

- ``gatesim``: every run stopped on the reset-stage assertion of the top,
  which a random start state pulsed before any reset. With the assertion
  armed by the first reset (commit ``2017e87``), ``signoff run --only
  gatesim`` passed all 22 items on the synthesized and the final netlist, and
  the workload on the final netlist printed ``link_gbps 212.625``,
  ``lookup_win_pct 80.49`` and ``tx_latency_max 13`` from each start.
- ``clocks``: port registers 49.6 ps (SS) to 58.2 ps (FF) from their mean
  against 45 ps; 118 of 801 over at SS, worst ``phy_tx_data[63]`` at 309 ps
  against a mean of 259 ps. The east-end output registers sit on a late leaf.
- ``electrical``: ``scan_in[3:0]`` reach their first flop with no port
  buffer, because the chains are stitched after the flow buffers the ports.
- ``rtl``: 2 outputs (``cpy_rd_valid``, ``lkup_req_op[0]``) and 712
  registers differ from the RTL, with 206 RTL registers unmatched, while the
  synthesized and final netlists are proved equal. Not yet explained.
- ``record``: no figures are recorded yet for the level.

The other four stand in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Figure
     - port-route-1
     - port-route-2
     - Limit
   * - setup slack SS / TT / FF (sign-off)
     - not read
     - +18.3 / +112.8 / +150.9 ps
     - 0
   * - hold slack SS / TT / FF (sign-off)
     - not read
     - +10.0 / +6.9 / +0.2 ps
     - 0
   * - static IR drop (sign-off)
     - not read
     - 0.80% (5.6 mV)
     - 1.0%
   * - power at the workload (sign-off, TT)
     - not read
     - 36.0 mW
     -
   * - utilization, routed
     - 45.3%
     - 45.3%
     - 52%
   * - SLVT share
     - 23.7%
     - 23.8%
     - 32%
   * - hold cells
     - 0.88%
     - 0.90%
     - 10%
   * - clk_link skew, SRAM pins counted / insertion (SS)
     - 132.4 / 327.9 ps
     - 127.2 / 321.2 ps
     - 100 / 600 ps
   * - clk_rx skew / insertion (SS)
     - 11.5 / 202.0 ps
     - 12.1 / 201.7 ps
     - 80 / 350 ps
   * - SRAM lead over the mean of its launching registers (SS)
     - 51.7, 47.2 ps
     - 53.4, 49.1 ps
     - 50 to 58 ps
   * - scan shift, four chains (gate level, routed)
     - not run
     - pass
     -
   * - four-state reset, seven control outputs
     - not run
     - pass
     -

The clk_link skew counts the SRAM pins, which lead by design, so the tree's
own leaf skew and the SRAM lead together exceed the 98 ps budget of the
specification; the SRAM lead measured after routing is 0.9 ps short of 50 ps
on one SRAM. Neither is fixed yet.
