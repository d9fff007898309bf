Cloverdale-LNK integration guide
================================

``lnk_top`` is delivered as a hard macro that links eight ports of the on-die
network to eight scale-up PHYs. A die carries two of them. Each one is a tall
strip with the network interfaces on its west edge and the PHY interfaces on
its east edge, level with the port partition that serves them, so you place it
between the network and the PHY complex and connect every bus straight across.
What is seen at the ports is specified in the interface document (Top-level
ports), and the floorplan is derived in the specification (Floorplan and
clocking).

Outline and placement
---------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Outline
     - Area
     - Core
   * - ``lnk_top``
     - 250.56 x 906.12 um
     - 227,035 um2
     - inset 1.08 um on every side
   * - ``lnk_port``, placed eight times inside
     - 237.6 x 78.84 um
     - 18,732 um2
     - inset 1.08 um on every side

The origin of every view is the lower-left corner of the outline. Ports 0 to
3 sit above a central band of SRAMs and shared logic in R0, and ports 4 to 7
below it, mirrored about the x axis. Partitions are 6.48 um from the west and
east edges and 9.72 um apart, and the outer ones are 2.16 um from the north and
south edges.

.. list-table:: Partitions and band, from the north
   :header-rows: 1

   * - Instance
     - Orientation
     - Lower edge (um)
     - Upper edge (um)
   * - ``u_port0``
     - R0
     - 825.12
     - 903.96
   * - ``u_port1``
     - R0
     - 736.56
     - 815.40
   * - ``u_port2``
     - R0
     - 648.00
     - 726.84
   * - ``u_port3``
     - R0
     - 559.44
     - 638.28
   * - band
     -
     - 346.68
     - 559.44
   * - ``u_port4``
     - MX
     - 267.84
     - 346.68
   * - ``u_port5``
     - MX
     - 179.28
     - 258.12
   * - ``u_port6``
     - MX
     - 90.72
     - 169.56
   * - ``u_port7``
     - MX
     - 2.16
     - 81.00

Place the block in R0 with the network to the west, or in MX, MY or R180 if
your floorplan needs it. Never rotate it by 90 degrees, because its edge pins
are on M4, whose preferred direction is horizontal. Put the origin on a
multiple of 0.048 um in y. The edge pins then lie on the chip's M4 tracks
(offset 0.012 um) in R0 and in MX alike, because the height is an odd multiple
of 0.024 um.

Pins
----

Every signal pin is on the west or east edge, on M4, 0.192 x 0.024 um, each on
its own track. The north and south edges carry no pin. Each network and PHY pin
is level with the partition pin that it feeds, so its position follows from
the partition's pin rows below. Each group is spread evenly over its span in
the order given, and a bus runs from its most significant bit. In the mirrored
ports 4 to 7 every group runs south to north. Positions are given for the
block in R0. Add the offsets to the lower edge of the port's partition in the
table above.

.. list-table:: Top pins by edge
   :header-rows: 1

   * - Edge
     - Pins, in order
     - Count
     - Ports 0 to 3, from the lower edge
     - Ports 4 to 7, from the lower edge
   * - west
     - ``net{p}_tx_valid``, ``net{p}_tx_ready``, ``net{p}_tx_data[191:0]``
     - 194
     - 76.76 down to 40.52 um
     - 2.08 up to 38.32 um
   * - west
     - ``net{p}_rx_valid``, ``net{p}_rx_ready``, ``net{p}_rx_data[191:0]``
     - 194
     - 38.32 down to 2.08 um
     - 40.52 up to 76.76 um
   * - east
     - ``phy{p}_tx_data[191:0]``
     - 192
     - 76.76 down to 40.52 um
     - 2.08 up to 38.32 um
   * - east
     - ``clk_rx{p}``, ``rst_rx{p}_n``, ``phy{p}_rx_valid``, ``phy{p}_rx_data[191:0]``
     - 195
     - 38.32 down to 2.08 um
     - 40.52 up to 76.76 um

The remaining pins are spread in declared order over the band's west edge,
from y = 554.80 um down to 351.32 um, 1.33 um apart on average:
``rst_link_n``, ``scan_en``, ``test_mode``, ``scan_in[33:0]``,
``scan_out[33:0]``, ``pclk``, ``presetn``, ``apb_psel``, ``apb_penable``,
``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``,
``apb_prdata[31:0]``, ``apb_pready`` and ``apb_pslverr`` (154 pins).
``clk_link`` is alone at the middle of the east edge, y = 453.08 um. The block
has 6,355 signal pins in all.

The positions come from the pin rules of ``flow/scripts/port_pins.tcl``,
``pin_rows.tcl`` and ``top_pins.tcl`` on this outline. The placed database of
the hand-off gives the exact point of every pin.

Layers
------

.. list-table::
   :header-rows: 1

   * - Layers
     - Partition
     - Top
   * - M1, M2
     - rails, signals from M2
     - rails in the band, channels and side strips, signals from M2
   * - M3, M4, M5
     - signals, SRAM pins on M4
     - signals, edge pins on M4
   * - M6
     - signals, supply straps and the supply pins
     - signals outside the partitions, supply straps
   * - M7
     -
     - signals, including the band's buses over the partitions, and supply straps
   * - M8, M9
     -
     - supply only, supply pins on M9

Keep chip wiring off the whole outline, because M1 to M7 are the block's own
and M8 and M9 carry its grid everywhere.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - Insertion delay, target and recorded (SS)
     - Skew, target and recorded (SS)
     - Run
   * - ``clk_link``
     - east edge, middle
     - 903 ps
     - 600 ps, 612.3 ps to the latest sink
     - 100 ps, 215.0 ps
     - ``top-route-5`` after detailed routing, flat from the top's pin, SRAM
       clock pins counted
   * - ``clk_rx{p}``
     - east edge, first pin of port p's receive group
     - 903 ps within 100 ppm, asynchronous
     - 350 ps, 210.3 to 210.5 ps
     - 80 ps, 12.3 ps
     - ``top-route-5`` after detailed routing, flat from the top's
       ``clk_rx{p}`` pin
   * - ``pclk``
     - band west edge
     - 10 ns, asynchronous
     - none
     - none
     - not measured

Routed figures in this guide come from the partition of ``port-route-6`` and
the top of ``top-route-5`` after detailed routing, before its routed ECO,
both on this outline, unless a row names another run. The partition's
registers stand 232.5 ps behind its ``clk_link`` pin at SS (140.9 ps at FF)
on average, from 156.9 to 290.0 ps, and the top's trunk of ``top-route-5``
is built for that mean: flat, the partitions' registers see the edge from
445 to 609 ps at SS and the band's sinks from 397 to 612 ps.

The clk_link and pclk port budgets count from the mean clock arrival at the
top's own registers of that clock (``at_mean_arrival``). Balance the chip's
registers that talk to the network and PHY pins to that arrival, as if the
``clk_link`` pin were a sink with the block's insertion delay. The Liberty
views carry that delay in their arcs, so chip-level timing on them accounts
for it. The ``phy{p}_rx`` budgets count from the ``clk_rx{p}`` pin itself,
because clk_rx reaches no register of the top. The PHY's receive data must
therefore reach the pin within 450 ps of the ``clk_rx{p}`` edge at the pin,
and you need not balance clk_rx to anything. The three clocks are asynchronous
to each other, and every crossing between them is inside the block.

The block allows 30 ps of setup and 10 ps of hold uncertainty on every clock.
Jitter and the chip's skew to the block's mean arrival must fit inside that
uncertainty and your side of each budget.

Resets
------

Every reset is active low, asserted asynchronously and released through a
two-flop synchronizer in each domain, so you can assert and release it at any
time. Keep every clock running while a reset is asserted, because the minimum
lengths count their cycles.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect alone
   * - ``rst_link_n``
     - 40 ns
     - every clk_link register of the top and the ports, then each port clears
       its dictionary rows and runs the init exchange
   * - ``rst_rx{p}_n``
     - 10 ns
     - port p's elastic buffer, and the flits lost with it are recovered by NAK
       and replay (specification, Clocks, resets and modes)
   * - ``presetn``
     - 20 ns
     - the APB slave and the pclk half of its bridge

A port enters reset at the first clk_link edge after ``rst_link_n`` falls and
leaves it five clk_link edges after ``rst_link_n`` rises. ``net{p}_tx_ready``
stays low until the port's init exchange has made the link active. An APB
access that starts within 40 ns of the release of ``rst_link_n`` can still end
with PSLVERR. In shift mode every reset must be held released.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input, latest and earliest
     - Output, latest and earliest
   * - ``net{p}_tx_valid``, ``net{p}_tx_data``, ``net{p}_rx_ready``
     - clk_link
     - 380 ps, 50 ps
     -
   * - ``net{p}_tx_ready``, ``net{p}_rx_valid``, ``net{p}_rx_data``
     - clk_link
     -
     - 380 ps, 0 ps
   * - ``phy{p}_tx_data``
     - clk_link
     -
     - 450 ps, 0 ps
   * - ``phy{p}_rx_valid``, ``phy{p}_rx_data``
     - ``clk_rx{p}``, from the pin
     - 450 ps, 50 ps
     -
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``
     - pclk
     - 4 ns, 50 ps
     -
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - pclk
     -
     - 4 ns, 0 ps
   * - ``scan_in``, ``scan_out``, functional mode
     - the chain's clock
     - 50 ps, 50 ps
     - 50 ps, 0 ps
   * - every port, shift mode
     - its test clock
     - 4 ns, 50 ps
     - 4 ns, 0 ps

An input figure is the delay that your side may take from the clock edge to
the pin, and an output figure is the delay that your side needs from the pin
to its capturing register, setup included. The block takes every input as
driven by ``BUFx4_ASAP7_75t_R`` and every output as loaded with 7.5 fF, which
is such a buffer's input plus 40 um of wire. Place your first buffer within
40 um of each pin. The SDC gives each reset an arrival 50 ps after its own
domain's clock and bounds it to 903 ps from the pin to every register, because
the synchronizers absorb the release. ``scan_en`` and ``test_mode`` must be
held at 0 in functional operation.

A network word reaches ``phy{p}_tx_data`` within 13 clk_link cycles of the
cycle in which ``net{p}_tx_valid`` and ``net{p}_tx_ready`` are both high. The
network must always drain ``net{p}_rx`` without waiting for
``net{p}_tx_ready`` on any port. The link has no credits, so two dies whose
targets answer a request only once they can send will otherwise deadlock.

Power
-----

The block is fed from micro-bumps with 16 um pads. Each supply has a bump every
50 um in both directions. The supplies share the bump columns, one of which
lies on the vertical centre line (x = 125.28 um), and the VSS rows sit 25 um
off the VDD rows, the pattern centred on the outline's height. On this
outline that gives 90 bumps of each net
(``flow/scripts/bump_sources.tcl``; up to ``top-route-4`` VSS also sat 25 um
east of VDD). The M9 straps of each net are 5.4 um apart, so every pad lands on
straps of its own net. ``make power-sources-lnk_top`` writes the feed points of
the drop analysis from that rule into ``signoff/lnk_top.power.toml``, so the
drop figures below hold for that pattern. If your bump map differs, the drop
analysis must be run again with feed points under your bumps.

Every pad of the pattern lies on the outline.

.. list-table:: Grid
   :header-rows: 1

   * - Layer
     - Straps
     - Where
   * - M1, M2
     - rails on every row
     - partition, and the top's band, channels and side strips
   * - M5
     - 0.12 um, 5.4 um pitch
     - both levels
   * - M6
     - 0.288 um, 5.4 um pitch, the partition's supply pins
     - both levels
   * - M7
     - 0.544 um, 11.2 um pitch, a VSS and VDD pair 0.4 um either side of the
       partitions' centre line, repeated at the outer edge of each side strip
     - top, over the partitions onto their M6 pins
   * - M8, M9
     - 1.5 um, 5.4 um pitch for each net, the top's supply pins on M9
     - top

The block draws 419.4 mW at TT (0.7 V) on the testbench's sustained
workload, about 0.60 A on each rail, of which 36.5 mW is in each partition
(``port-route-6`` and ``top-route-4``; the power check was not run again on
``top-route-5``). The SRAMs are counted
at 5 mW for each 64x256 and 3 mW for each 256x64.

The specification allows 2.5% of static drop on each rail from the bumps to
the cells, shared between the levels as follows. The drop in your package and
bumps comes on top of it.

.. list-table:: Static drop at TT
   :header-rows: 1

   * - Level
     - Share
     - Recorded
     - Run
   * - ``lnk_port``, from its M6 pins
     - 1.0% (7 mV)
     - 0.52%
     - ``port-route-6``
   * - ``lnk_top``, from the bumps to the partition pins and the band's cells
     - 1.5% (10.5 mV)
     - 1.01% VDD, 1.10% VSS, at band cells
     - ``top-route-5`` after detailed routing

Scan
----

The block has 34 scan chains of SDFH flops, stitched by location, with every
flop outside the reset synchronizers on one chain. An SDFH has only QN, so each
stage inverts, and a chain inverts when it holds an odd number of flops.

.. list-table::
   :header-rows: 1

   * - Chains
     - Level
     - Clock pin
     - Flops
     - Polarity
   * - ``4p``
     - partition p
     - ``clk_rx{p}``
     - 1,745
     - inverting
   * - ``4p+1``
     - partition p
     - ``clk_link``
     - 2,228
     - non-inverting
   * - ``4p+2``, ``4p+3``
     - partition p
     - ``clk_link``
     - 2,229
     - inverting
   * - 32
     - top
     - ``clk_link``
     - 4,116
     - non-inverting
   * - 33
     - top
     - ``pclk``
     - 82
     - non-inverting

The partition's lengths are those of the scan simulation on the placed
partition (Scan and reset simulations, Results), and the top's those of
``top-route-5``, whose final netlist shifts both top chains in the gate-level
simulation. Shift with ``test_mode`` and ``scan_en`` at 1 and every reset
held at 1, and drive one 100 MHz test clock on ``clk_link``, every
``clk_rx{p}`` and ``pclk`` with the same waveform. The longest chain takes
4,116 test clock cycles to load. Only shift is timed. Capture with
``scan_en`` at 0 in test mode has no constraint mode of its own.

Hand-off views
--------------

``make handoff`` writes the views of each level under ``build/handoff/lnk_top/``
and ``build/handoff/lnk_port/``. The top's netlists instantiate ``lnk_port``
eight times, so a tool that reads the top below its abstract needs the
partition's views too.

.. list-table::
   :header-rows: 1

   * - View
     - Corners or modes
   * - GDS, with the partitions merged into the top's
     - one
   * - LEF abstract
     - one
   * - Liberty timing model
     - SS (0.63 V, 100 C), TT (0.7 V, 25 C), FF (0.77 V, 0 C)
   * - Verilog netlist, with taps, fillers and decaps and without them
     - one each
   * - SPEF
     - SS, TT and FF
   * - SDC
     - func and shift
   * - OpenROAD database (``6_final.odb``)
     - one

Estimates and open items
------------------------

Both SRAM macros (``fakeram7_64x256`` and ``fakeram_256x64``) have a typical
Liberty view only. Their instances are timed at SS and FF on that view with a
10% derate, so every SS and FF figure on a path through an SRAM is an
estimate, and so are the SS and FF Liberty views of both levels. Their power
is the assumed 5 and 3 mW above, so the power and drop figures are estimates
too. The GDS holds the SRAMs as empty cells, so DRC and LVS do not see their
inside.

This is release 1.0. ``lnk_port`` is signed off on this outline
(``port-route-6``) and ``lnk_top`` on ``top-route-5`` after its threshold
swaps: ``signoff run --release`` gives SIGNOFF PASS at each level
(``runs/release-1.0.rst``). The table gives the latest figure of each item
that decides the top's sign-off, with the run that recorded it; the
project's own checks that miss stand in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Item
     - Latest figure
     - Run
   * - setup at the top
     - passes at every corner (+16.0 ps at SS)
     - release 1.0
   * - hold at the top, through the partition's views
     - passes at every corner (+6.8 ps at FF, +14.3 ps at SS, +12.9 ps at TT)
     - release 1.0
   * - slew and load at the top
     - pass (worst 0.310 ns at SS against 0.32 ns); clock slew at the
       registers 50.6 ps at TT against 60 ps
     - release 1.0
   * - port-register skew at the top
     - 27.0 ps at SS, 21.0 ps at TT, 23.9 ps at FF against 45.15 ps
     - release 1.0
   * - DRC, LVS and static drop of the top
     - pass (258 rules on 474 of 2,366 windows; 1.16% VDD, 1.22% VSS)
     - release 1.0
   * - flat timing across the hierarchy
     - setup +2.23 ps at SS; hold +9.17 ps (SS), +7.11 ps (TT), +0.59 ps (FF)
     - ``top-route-5`` after its threshold swaps
   * - clk_link tree across the hierarchy
     - 215.5 ps of skew and 612.5 ps of insertion delay at SS
     - ``top-route-5`` after its threshold swaps
   * - SRAM clock lead, flat from the top
     - 42.7 to 137.8 ps at SS, against 50 to 58 ps; down to 8.8 ps at FF,
       against at least 27 ps
     - ``top-route-5`` after its threshold swaps
   * - clk_link tree and SRAM clock lead, partition alone
     - 133.2 ps of skew at SS with the SRAM pins, leads 46.5 and 63.5 ps at SS
     - ``port-route-6``
   * - sign-off of the top
     - SIGNOFF PASS under the release bars, figures within
       ``runs/signoff.csv``
     - release 1.0
