top-route-2: the top routed to GDS, and its first sign-off groups
==================================================================

The top was built from the sources to GDS on the views of the partition's
second pass (``runs/port-route-3.rst``), with 4 threads to the tree stage and
8 for routing. Its flow is that of commit ``9bd8f29``: port buffers off the
partition-side ports, the refined SRAM taps, M6 closed over the partitions by
region adjustment and obstruction, the edge ports' hold buffers removed before
global routing, no repair after global routing, and the partition GDS merged.

Tree stage::

   SRAM leads after the second refinement pass: 47.6 to 69.6 ps at SS, 26.3 to 78.8 ps at FF
   [INFO RSZ-0032] Inserted 2220 hold buffers.
   worst slack max -12.90
   worst slack min 5.04

Global route (1,101 hold buffers removed from 620 edge ports first)::

   Total         11402554       1462759           12.83%             0 /  0 /  0

Detailed route ended with no violation, and the final report and GDS were
written. Two earlier attempts in this pass stopped: global routing with 13,187
of overflow while the edge ports kept their hold buffers, and the repair after
global routing on congestion (GRT-0232) in its incremental route.

``signoff run signoff/lnk_top.toml`` ran first with ``--only timing`` and
``--only logic`` (each with its own ``--out``), then in full with ``-j 6``
(commit ``9bd8f29``, 61 minutes, most of it in DRC). The full run gave 21
passes and these misses::

   FAIL  macros       fail lef/lnk_port: 1 differences from the LEF that the layout was made with: the obstructions on M6
   FAIL  ir           fail drop/VDD: 8.6294 % (at most 1.5), 60.4 mV at u_port0 (123.552, 928.077)
                      fail drop/VSS: 6.02 % (at most 1.5), 42.1 mV at u_port2 (123.552, 733.293)
   FAIL  electrical   fail port_buffers: 6192 ports meet logic with no buffer or pad between
   FAIL  levels       fail lnk_port: build/signoff/lnk_port/report.json says FAIL
   ERROR record       runs/signoff.csv has no row for lnk_top
   PASS  drc          234154 markers lie in 20 rules that stock blocks break too, and are not judged
   PASS  gatesim, lvs, grid, routing, placement, power (415.65 mW), mutants, coverage, bench, goals

The drop is highest along the die's centre line because the VDD bumps of
the middle column (x = 125 um) found no VDD strap of M9 under their pads, at a
strap pitch of 21.6 um for each net, and the source script skipped them
without an error. The missing port buffers are those that this pass removed
on purpose, which the electrical check does not allow.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - rtl, equiv, size, crossings, sdc, constrained, exceptions, corners, parasitics
     - pass
   * - structure
     - fails: ``apb_paddr[1:0]`` and ``apb_penable`` are unread
   * - slack
     - setup -34.8 ps at SS (22 endpoints, crossbar to bank stage); hold -64.1,
       -59.4 and -55.0 ps at SS, TT and FF (57, 75 and 185 endpoints), worst on
       scan shift paths from the copies into the APB chain; one output hold
       miss of 0.2 ps
   * - clocks
     - port skew 137 ps at SS on the eight reset stages, which sit beside the
       partition pins on their own leaves; clock slew 285 ps at TT on 151 pins
       behind the copy frame gates
   * - electrical
     - 95 pins over the slew limit at SS, worst 1.635 ns inside
       ``g_port_reset[7].u_stage``
