top-route-3: the top with side strips, split clock leaves and a denser top grid
===============================================================================

The top was built from the sources to GDS (``make final-lnk_top``, 4 threads to
the tree, 8 for routing) on the views of the partition's fifth pass
(``runs/port-route-5.rst``), and ``signoff run signoff/lnk_top.toml`` ran on it
in full. Against ``runs/top-route-2.rst`` it changes:

- a strip of rows 3.24 um wide between each side edge and the partitions
  (die 255.744 um wide), so that every network and PHY port keeps its port
  buffer beside its partition pin;
- the reset stages left where global placement puts them, near the band,
  since the two-cycle bound on their paths into the partitions no longer needs
  them beside the partition pins;
- ``test_mode`` held at 0 in the flow, as before, but given a port buffer and
  a buffer tree before the placement repair (``top_resize_pre.tcl``);
- far clock leaves brought to their registers after the tree
  (``clock_leaf_split.tcl``);
- repair margins of 30 ps setup, 15 ps hold, 15% slew and 10% capacitance;
- M8 and M9 straps every 10.8 um for each net, so that every bump pad lands on
  a strap of its net;
- the partition's abstract without M6 named for sign-off, because the top is
  built on it.

A first try of this pass left ``test_mode`` free in the flow. Through the
reset bypasses it then timed every reset port against every register, and
the tree stage put in 6,406 hold buffers and stopped at -448 ps of setup on
the partitions' reset pins. That try was stopped after the tree stage.

Flow figures::

   Test mode: port buffer added before 28 loads
   Clock leaves: 27 leaves over 60 um or far from their buffer, 44 leaf buffers added
   [INFO RSZ-0032] Inserted 5991 hold buffers.
   worst slack max 30.19
   worst slack min 15.00
   Total         12661729       1405651           11.10%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.

The SRAM leads after the tree stage run from 40.8 to 68.2 ps at SS and 7.8 to
46.5 ps at FF.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Check
     - top-route-2
     - top-route-3
   * - setup slack, worst corner
     - -34.8 ps (SS, 22 endpoints)
     - passes at SS, TT and FF
   * - hold slack, worst corner
     - -64.1 ps (SS)
     - -30.2 ps at SS (46 endpoints, partition lookup pins to the crossbar),
       -15.3 ps at FF (89 endpoints)
   * - clock slew
     - 285 ps at TT on 151 pins
     - passes
   * - port skew
     - 137 ps (reset stages beside the partitions)
     - 84.2 ps at SS (reset stages near the band)
   * - signal slew at SS
     - 95 pins, worst 1.635 ns
     - 24 pins, worst 0.4886 ns
   * - port buffers
     - 6,192 ports without one
     - passes
   * - static drop VDD / VSS
     - 8.63% / 6.02%
     - 3.24% / 3.97% (1.62% / 1.89% at the band's cells)
   * - macros (abstract)
     - fails on the M6 obstruction
     - passes
   * - structure
     - two unread APB inputs
     - passes, the inputs listed with their reason
   * - DRC, LVS, routing, grid, gatesim, rtl, equiv, crossings
     - pass
     - pass
   * - levels
     - partition not passed
     - fails in the full run, which read the partition's report before that
       run had passed; passes when run again afterwards

The full run counted no power for the partitions, because it read the
partition's report before the partition's last run had passed (127.4 mW in
all), so power, drop and ``levels`` ran again alone afterwards
(``--only power,ir,levels``): 418.3 mW with 36.4 mW for each partition,
``levels`` passes, and the drop is worst at the centres of the outer
partitions, where sign-off draws each partition's power::

   fail drop/VDD: 3.2369 % (at most 1.5), 22.7 mV at u_port0 (127.872, 928.077)
   fail drop/VSS: 3.9731 % (at most 1.5), 27.8 mV at u_port7 (127.872, 47.547)

The band's own cells see 1.62% on VDD (at ``u_band/u_bank1``'s SRAM) and 1.89%
on VSS (at a clock buffer at the band's west end). The first full run's 1.59%
and 1.87% left the partitions out.

Own checks on the same databases (``make -k check-physical``, and
``scripts/checks/timing.tcl`` and ``clock_tree.tcl`` at the other corners)::

   setup WNS     -14.9 ps  TNS      -157.1 ps  16 violating endpoints     (slow, flat)
   hold  WNS     -22.3 ps  TNS      -236.1 ps  23 violating endpoints     (slow, flat)
   hold  WNS     -48.5 ps  TNS     -1852.1 ps  63 violating endpoints     (fast, flat)
   hold  WNS     -40.4 ps  TNS     -1174.7 ps  51 violating endpoints     (typical, flat)
   clk_link skew at slow                            177.18 ps  at most 100  FAIL
   clk_link insertion delay at slow                 732.05 ps  at most 600  FAIL
   clk_link skew at fast                            137.06 ps  at most 100  FAIL
   least SRAM clock offset at slow                   31.42 ps  at least 50  FAIL
   greatest SRAM clock offset at slow                68.69 ps  at most 58  FAIL
   least SRAM clock offset at fast                   -0.05 ps  at least 27  FAIL
   hold cells, share of standard-cell area            8.57 %   under 10  ok
   SLVT instances, share of standard cells           14.73 %   at most 32  ok
   channels: PASS

Flat timing is worse than sign-off's, which reads the partitions through
their timing views: setup misses by 14.9 ps flat while the views pass it. The
flat clock tree of clk_link is 732 ps deep at SS, because the band's registers
are balanced to the partitions' own insertion delay, and the SRAM leads drift
once routed.

The scan shift simulation of the top's final netlist passed chain 33 (pclk,
82 flops) and failed chain 32 (clk_link, 4,116 flops): its flush delay came
out at 4,110 cycles, six short. The simulation has no delays, so a register
whose clock passes more buffers and gates than its predecessor's takes the
new value in the same edge. Chain 32 crosses the band's gated branches, and
the missing six stages are most likely such races. The cause was not traced
further in this pass. The four-state reset simulation passed (18 control
outputs known within 1,500 cycles).

Not done in this pass: a routed ECO for the hold and slew misses, a denser
grid in the band's west half for the drop, and a record of the figures, since
the level does not pass.
