port-route-1: partition through routing and GDS
================================================

The partition was taken from its placement through the clock tree, routing,
fill and GDS at 8 threads (``make final-lnk_port`` at commit ``cbe28b9`` with
the flow of ``219361b``), in 46 minutes. Detailed routing ended with no
violation. The sign-off command and the project's own checks then read it.

Clock tree
----------

The first attempts stopped in the tree stage. The tap search called
``all_fanin``, which OpenROAD lacks, and read arrivals before the timer had
updated them. Once it ran, hold repair stopped at RSZ-0060 after 8,214 buffers,
mostly on scan inputs: the chains, stitched by location at placement, joined
flops on leaves of the tree up to 60 ps apart. The chains are now reordered
by leaf after the tree, and hold repair inserted 645 buffers::

   SRAM clock: u_ram_even on clkbuf_regs_0_clk_link/Y through BUFx2, ahead by 56.2 ps at SS and 34.6 ps at FF
   SRAM clock: u_ram_odd  on clkbuf_regs_0_clk_link/Y through BUFx2, ahead by 52.3 ps at SS and 31.3 ps at FF
   worst slack max 2.74
   worst slack min 6.00

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - setup WNS, SS / FF, partition alone, extracted
     - +20.6 ps / +142.3 ps
     - ``scripts/checks/timing.tcl``
   * - hold WNS, SS / TT / FF
     - +2.5 ps / +7.7 ps / +1.1 ps
     - ``scripts/checks/timing.tcl``
   * - utilization, routed
     - 45.3% (limit 52%)
     - ``scripts/checks/utilization.tcl``
   * - SLVT share
     - 23.7% (limit 32%)
     - ``scripts/checks/slvt_share.tcl``
   * - hold cells
     - 0.88% of cell area (limit 10%)
     - ``scripts/checks/hold_cells.tcl``
   * - clk_rx skew and insertion
     - 11.5 ps, 202.0 ps
     - ``scripts/checks/clock_tree.tcl``
   * - clk_link skew and insertion, SRAM pins counted
     - 132.4 ps (limit 100), 327.9 ps
     - ``scripts/checks/clock_tree.tcl``
   * - SRAM lead over the mean of its launching registers
     - 51.7 and 47.2 ps (50 to 58)
     - ``scripts/checks/clock_tree.tcl``

``signoff run`` passed lock, placement, grid, size, structure (with the
29 unread write-data bits listed), design, lvs, crossings, macros,
parasitics, slack (39 items, both modes, every corner) and corners. It
failed two checks before it was stopped:

- ``equiv``: 1,545 registers, nearly all of the elastic buffer's write side,
  differed from the synthesized netlist. The reorder had moved the buffer
  between the old last flop of chain 0 and ``scan_out[0]``, and that buffer
  also drove the flop's own loads, so they followed the new last flop. The
  reorder now keeps the first and last flop of each chain in place, and only
  SI pins move.
- ``electrical``: four pins in the packer over the 320 ps slew limit at SS
  (322 ps), and ``scan_in[0]`` and ``scan_in[1]`` reaching a flop without
  their port buffer, which the reorder had bypassed. The second goes with the
  same fix.

The run was stopped there and the partition taken again from the tree
(``port-route-2``). The skew figure counts the SRAM pins, which lead by design;
the tree builder's own leaf skew and the SRAM lead are still to be brought
inside the 98 ps budget of the specification.
