Floorplan and clocking
----------------------

The die is a tall strip. The eight port partitions span its full width, ports
0 to 3 above a central band and ports 4 to 7 below it, mirrored about the x axis
so that every partition turns its band-facing edge towards the band. Network
data enters and leaves on the west edge and PHY data on the east edge, level
with the partition that it belongs to. The band holds the eight dictionary
banks, the eight committed copies, the lookup crossbar and the APB slave.
``clk_link`` enters at the middle of the east edge, in the band.

Every size below follows from the first synthesis of each level. The scripts in
``flow/scripts`` place every macro, pin and channel tap by query from these
sizes, and ``scripts/check_floorplan.py`` holds the placed database to them.
The outline is derived again whenever synthesis moves the cell area out of the
utilization window of the check.

Partition size
~~~~~~~~~~~~~~

The partition is sized for 52% utilization once routed, from the frozen RTL's
routed cell area (port-route-5).

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Source
   * - standard-cell area, routed
     - 6,278 um2
     - port-route-5, the frozen RTL
   * - replay SRAMs
     - 3,112 um2
     - two fakeram7_64x256, 33.25 x 46.8 um
   * - core area at 52% routed
     - 18,058 um2
     - (6,278 + 3,112) / 0.52
   * - core chosen
     - 235.44 x 76.68 um, 18,054 um2
     - see below
   * - partition outline
     - 237.6 x 78.84 um, 18,732 um2
     - core plus 1.08 um on each side, at most 18,750 um2

The outline sits on the common grid of the rows (0.27 um), the sites
(0.054 um) and the M4 and M5 pin tracks (0.048 um). The width is a multiple of
0.432 um. The height is 1.08 um more than a multiple of 2.16 um, so a copy
mirrored about x still has its M4 pins on the top's tracks. On this grid the
heights near the target are 76.68 and 78.84 um.

The width follows from the strip. With partitions of height H, channels of
9.72 um, a band of 212.76 um and 2.16 um from the partitions to the north and
south die edges, the die is 8 H + 275.4 um tall. With 6.48 um from the
partitions to the west and east edges, it is W + 12.96 um wide. At the former
width of 242.784 um the partition would be 76.68 um tall and the top 3.47:1. A
narrower partition keeps the top nearer 4:1 and gives the 388 pins of each
side edge more length, and the band's two pairs of banks still fit its
248.4 um core width with 31.4 um to spare at the east end. 237.6 um is the
widest partition on the grid that stays under 18,750 um2 at 78.84 um, which
makes the top 3.62:1.

Partition floorplan
~~~~~~~~~~~~~~~~~~~

Transmit runs west to east along the northern half and receive east to west
along the southern half, which is the half next to the band. The two replay
SRAMs stand at the east end against the north core edge, both in R0 with their
pins facing west, the even bank to the west. A 10 um routing channel between
them serves the eastern SRAM's 520 pins, and a 10 um
gap to the east core edge carries the PHY pins over and past them. M5 and M6
pass over both SRAMs, which block M1 to M4 only. The elastic buffer, the
receive register and ``clk_rx`` share the south-east corner under the SRAMs.

Rows are cut 2.16 um around each SRAM, and this keep-out is checked after
placement.

.. list-table:: Partition pins, band-facing edge south
   :header-rows: 1

   * - Edge
     - Ports, in this order
     - Span
   * - west
     - ``net_tx_valid``, ``net_tx_ready``, ``net_tx_data[191:0]``
     - northern half, north to south
   * - west
     - ``net_rx_valid``, ``net_rx_ready``, ``net_rx_data[191:0]``
     - southern half, north to south
   * - east
     - ``phy_tx_data[191:0]``
     - northern half, north to south
   * - east
     - ``clk_rx``, ``rst_rx_n``, ``phy_rx_valid``, ``phy_rx_data[191:0]``
     - southern half, north to south
   * - south
     - ``lkup_req_*``, ``lkup_rsp_*``, ``cpy_rd_*``, ``cpy_wr_*``
     - 4 um to 29% of the width, west to east
   * - south
     - ``reg_*``
     - 30% of the width to 2 um short of the middle
   * - south
     - ``clk_link``
     - the middle
   * - south
     - ``rst_link_n``, ``scan_en``, ``test_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - 2 to 8 um east of the middle

Pins are spread evenly over their span, each on its own M4 (west and east) or
M5 (south) track and at least two tracks apart. A bus runs from its most
significant bit. The 388 pins of the west edge take 0.22 um each on average,
4.6 M4 tracks.

Top size
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Source
   * - partitions
     - 8 x 78.84 um
     - partition outline
   * - channels
     - 6 x 9.72 um
     - at most 12 um; the partition pitch of 88.56 um is a multiple of 2.16 um
   * - band
     - 212.76 um
     - table below
   * - north and south margins
     - 2 x 2.16 um
     - core inset plus a row keep-out
   * - west and east margins
     - 2 x 6.48 um
     - core inset, 3.24 um of rows for the port buffers, row keep-out
   * - die
     - 250.56 x 906.12 um, 3.62:1, 227,035 um2 (at most 229,000)
     - core inset by 1.08 um

.. list-table:: Band height
   :header-rows: 1

   * - Item
     - Height
   * - two rows of copies, fakeram_256x64
     - 2 x 42.0 um
   * - two rows of banks, fakeram7_64x256
     - 2 x 46.8 um
   * - keep-outs at the band edges, partition and copy
     - 4 x 2.16 um
   * - three gaps, copies to banks and between the bank rows
     - 3 x 8.84 um
   * - band
     - 212.76 um

The band's width is the core width, 248.4 um: 24 um at the west end for the
crossbar inputs, a pair of banks with a 20 um logic column between them, a
20 um gap, the second pair, and 31.4 um at the east end for the APB slave and
the clock entry. The band's cells take 3,735 um2 after the scan swap and about
4,520 um2 routed, against about 30,000 um2 of free rows in the band, so the
band is far from full. Its height is set by the macros, not by its logic.

Top floorplan
~~~~~~~~~~~~~

.. list-table:: Partitions, from the north
   :header-rows: 1

   * - Instance
     - Orientation
     - Lower edge
   * - ``u_port0``
     - R0
     - 825.12 um
   * - ``u_port1``
     - R0
     - 736.56 um
   * - ``u_port2``
     - R0
     - 648.0 um
   * - ``u_port3``
     - R0
     - 559.44 um
   * - band
     -
     - 346.68 um
   * - ``u_port4``
     - MX
     - 267.84 um
   * - ``u_port5``
     - MX
     - 179.28 um
   * - ``u_port6``
     - MX
     - 90.72 um
   * - ``u_port7``
     - MX
     - 2.16 um

All partitions sit 6.48 um from the west die edge and are placed by
``place_macro`` at exact positions. In the band, banks 0 to 3 form the northern
row and banks 4 to 7 the southern row, west to east, each row in two facing
pairs of MY and R0 around their logic column. The copies of ports 0 to 3 line
the northern band edge and those of 4 to 7 the southern edge, in R0, 40 um
apart from 16 um east of the core edge. No SRAM is rotated, because all their
pins lie on M4 on one edge.

Each top network and PHY pin is placed level with the partition pin that it
feeds. The top pins of a port therefore lie beside its partition, ports 0 to 7
from north to south. Each of these ports has its port buffer in the 3.24 um
strip of rows between the die edge and the partition, on the same level, so
the connection runs straight across the strip. Without the strip a port buffer
could only stand in a channel, up to 40 um along the edge from both of its
pins, and those detours filled the edge strips in global routing. The global
placer spreads cells by density, and beside the two partitions next to the
band it pushed the east port buffers along the strip into the band's free
rows (up to 84 um from their pins on top-route-5), so
``flow/scripts/port_buffer_align.tcl`` sets every port buffer into the strip
row level with its partition pin before legalizing. In
ports 4 to 7 the bits within an interface run south to north, because those
partitions are mirrored. The reset, test and APB pins (``rst_link_n``,
``scan_en``, ``test_mode``, ``scan_in[33:0]``, ``scan_out[33:0]``, ``pclk``,
``presetn`` and ``apb_*``) are spread in declared order over the band's west
edge, and ``clk_link`` sits at the middle of the east edge.

Channel taps
~~~~~~~~~~~~

The stock tap step places a checkerboard of taps 50 um apart in every other
row. In the channels the script replaces it by its own taps: one every 20 um
along every channel row, shifted by 10 um from row to row, so that no cell in a
channel is more than 10 um from a tap in its own row. The row-end caps stay.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Partition
     - Top
   * - M1, M2
     - rails on every row
     - rails on the band, channel and side-strip rows
   * - M5
     - 0.12 um straps, 5.4 um pitch
     - same, band, channels and side strips
   * - M6
     - 0.288 um straps, 5.4 um pitch, the power pins
     - same, band, channels and side strips
   * - M7
     -
     - 0.544 um straps in VSS and VDD pairs, 11.2 um pitch, over the partitions onto their M6 pins and in both side strips
   * - M8, M9
     -
     - 1.5 um straps, 5.4 um pitch for each net, pins on M9

The SRAMs' M4 supply rails join the M5 straps that cross them. The vias from
M6 to M7 use a cut pitch of 0.078 um and those from M8 to M9 0.114 um, because
the default via arrays break the deck's cut spacing.

The die is fed from micro-bumps with 16 um pads. Each supply has a bump every
50 um in both directions. Both supplies share the bump columns, one of which
lies on the die's vertical centre line (x = 125.28 um), where every partition
draws its current, and the VSS rows sit 25 um off the VDD rows. The pattern is
centred on the die's height and every pad lies on the die, which gives 90 VDD
and 90 VSS bumps. (Up to top-route-4 the VSS bumps also sat 25 um off the VDD
bumps across the die, which left the nearest bump of each net 12.5 um from the
centre line.) The M9 straps of each net are 5.4 um
apart, so every pad covers two or three straps of its own net, and the drop
analysis feeds each strap that lies whole under the pad at three points
(756 points a net). Fed at the nearest strap alone, the same routed top
(top-route-4, before its ECO) read 2.39% on VDD and 2.72% on VSS; fed at
every strap under the pad it read 2.02% and 2.38%, since the pad, not one
1.5 um strap, is what carries a bump's current into M9. The script
stops if a bump finds no strap of its net. ``make power-sources-lnk_top``
writes these points from the top's grid
into ``signoff/lnk_top.power.toml``. A partition is fed over its M6 pins, as
the top's M7 straps do. The platform gives M8 and M9 no resistance, so the
top's final report sets them to the extraction rules' values before its drop
analysis.

Drop budget
~~~~~~~~~~~

The specification allows 2.5% of static drop on each rail. The drop of the
top and that of a partition add up, so the limit is shared between the two
levels: the top may lose 1.5% (10.5 mV at 0.7 V) from the bumps to each
partition's terminal, and the partition 1.0% (7.0 mV) from its pins to its
cells. The partition uses about half of its share.

.. list-table:: Partition drop at 36.5 mW (port-route-6, sign-off drop analysis)
   :header-rows: 1

   * - Net
     - Worst terminal
     - vias, V1 to V5
     - M5 and M6
     - M1 and M2 rails
   * - VDD
     - 3.61 mV, 0.52%
     - 1.16 mV
     - 0.50 mV
     - 1.95 mV
   * - VSS
     - 3.25 mV, 0.46%
     - 1.16 mV
     - 0.52 mV
     - 1.57 mV

The split by segment comes from ``scripts/ir_breakdown.py`` on the drop files
of that run.

Sign-off draws a partition's whole current at its terminal, and the solver
ties that terminal to the centre of each M6 pin of the net. All 52.1 mA of a
partition (36.5 mW at 0.7 V, port-route-6) therefore leaves the top's grid at
15 points on the partition's vertical centre line (x = 125.28 um), 3.48 mA at
each. Current reaches such a point along its M6 pin from the two nearest M7
straps of the net, and the M7 straps get it from the M8 and M9 mesh, which
the bumps feed. The table follows that path back from the worst partition of
each net. Every figure in it is computed by hand from the grid as built
(``flow/scripts/top_pdn.tcl``, ``flow/scripts/port_pdn.tcl``), the bump
pattern of ``flow/scripts/bump_sources.tcl``, the sign-off script's layer
resistances as port-route-6's drop script lists them (M6 0.38, M7 to M9
0.401 ohm per square, V6 and V7 8.2, V8 6.3 ohm per cut) and the current of
port-route-6. They are estimates.

.. list-table:: Top drop at the partition centre, computed
   :header-rows: 1

   * - Segment
     - Resistance, VSS
     - Current, VSS
     - VSS at ``u_port0``
     - VDD at ``u_port7``
     - Budget
   * - bump to M9
     - ideal source
     -
     - 0
     - 0
     - 0
   * - M9 and M8, bump to the centre-line M7 strap
     - 0.547 ohm
     - 14.2 mA
     - 7.74 mV
     - 7.79 mV
     - 5.0 mV
   * - V8 under the bump, 169 cuts
     - 0.037 ohm
     - 4.7 mA
     - 0.18 mV
     - 0.24 mV
     - 0.4 mV
   * - V7, 133 cuts
     - 0.062 ohm
     - 1.6 mA
     - 0.10 mV
     - 0.10 mV
     - 0.2 mV
   * - M7, M8 crossing to the pin crossing
     - 0.951 ohm
     - 2.57 mA
     - 2.45 mV
     - 2.76 mV
     - 1.0 mV
   * - V6, 28 cuts
     - 0.293 ohm
     - 2.57 mA
     - 0.75 mV
     - 0.83 mV
     - 1.0 mV
   * - M6 pin, V6 to the pin centre
     - 3.56 ohm
     - 2.57 mA
     - 9.17 mV
     - 7.07 mV
     - 2.0 mV
   * - margin
     -
     -
     -
     -
     - 0.9 mV
   * - at the partition centre
     -
     -
     - 20.4 mV, 2.91%
     - 18.8 mV, 2.68%
     - 10.5 mV, 1.5%

The rows are worked out as follows.

- M6 pin. The nearest M7 straps of VSS cross the pins 2.7 um west and 8.1 um
  east of the centre line (VDD 1.9 and 8.9 um). Each side is 0.38 x d / 0.288
  plus one V6, and the two sides share the pin's 3.48 mA by conductance, so
  2.57 mA comes from the west (VDD 2.82 mA).
- M7. At ``u_port0`` the VSS pins lie 2.13 um above one M8 strap of the net
  and 3.27 um below the next, two M7 pieces of 1.57 and 2.41 ohm in parallel.
  At ``u_port7`` the VDD pins lie 2.34 and 3.06 um from the M8 straps. The
  partition pitch (88.56 um) is no multiple of the M8 pitch (5.4 um), so this
  offset differs from one partition to the next (VDD at ``u_port0`` has
  0.18 um).
- M9 and M8. One net's M8 and M9 straps (1.5 um every 5.4 um) act as a sheet
  of 0.401 x 5.4 / 1.5 = 1.44 ohm per square. A bump's three feed points act
  as a source of 3 um radius at distance a from the M7 strap, which acts as a
  line sink, so R = 1.44 / 2 pi x ln(2a / 3 um). For VSS the nearest bump
  column is 16.2 um from that strap (VDD 8.9 um). The columns share the
  partition's current in proportion to 1/a, which gives the nearest column
  48% for VSS (VDD 65%), and a partition pitch holds 1.77 bump rows, so each
  of its bumps carries 14.2 mA (VDD 19.0 mA).
- The vias count the cuts that ``top_pdn.tcl`` gives a crossing at its cut
  pitch: 28 for M6 to M7, 133 for M7 to M8 and 169 for M8 to M9. V8 carries a
  third of a bump's current at each of the three crossings under its pad.

As built, the estimate misses 1.5% on both nets, and two segments take most
of it. The M6 pin stub comes from the sign-off convention of drawing a
partition's current at its pin centres, and the mesh term from the distance
between the bump columns and the centre line. The former grid gave 3.24% on
VDD and 3.97% on VSS (top-route-3). The estimate does not separate the outer
partitions, which have bumps on one side only and were the worst in that run.

To meet the budget, the grid must give each net three things:

- An M7 strap within 0.45 um of x = 125.28 um, so that the M6 stub stays under
  0.6 ohm. A VDD and VSS pair centred on that line, each strap 0.4 um off it,
  gives 1.73 mV on M6 and 0.96 mV on V6.
- An M8 strap within about 0.4 um of every pin row of every partition at the
  centre line. One M8 pitch over the whole die cannot give this, so the M8
  straps over each partition must follow its own pin rows.
- A bump column within about 3 um of the centre-line M7 strap, or M8 and M9
  of lower sheet resistance along that line. At 3 um the mesh term is
  3.98 mV. The present pattern places the nearest bump of each net 12.5 um
  from the line, and the 25 um stagger between VDD and VSS cannot bring both
  nets near it.

With all three, the same arithmetic gives 8.1 mV (1.15%) at the partition
centre.

The grid of ``flow/scripts/top_pdn.tcl`` takes the first and the third: a
VSS and a VDD strap stand 0.4 um either side of the centre line, and the bump
columns are shared by both supplies with one on that line. The partitions are
237.6 um wide, 22 pitches of the former 10.8 um M7 pitch, so at that pitch the
centre-line pair repeated astride both partition edges, over the partitions'
edge pins, and left each 5.4 um side strip with an M7 strap of one supply
only (top-route-5's first global route and top-route-4's drop after the M6
cut). The M7 pitch is therefore 11.2 um (175 tracks) with the pair on the
centre line: it then repeats at the outer edge of each side strip, so both
strips hold both supplies, and no M7 strap lies within 3.7 um of a partition
edge. The M8 straps keep one pitch over the die. The centre-line pair with
shared bump columns read 1.22% at worst at the 10.8 um pitch, before the M6
cut, against 2.02% and 2.38% on the grid as top-route-4 was routed
(``runs/top-route-4.rst``); at the 11.2 um pitch, with the M6 cut, it read
1.16% on VDD and 1.22% on VSS, again at the inner partitions' centre line
(``runs/top-route-5.rst``). Both figures come from a grid rebuilt by
``pdngen`` on top-route-4's routed database, a drop analysis only, with the
signal wires that the moved M7 straps cross not rerouted. The first top run
routed on this grid is top-route-5.

Measured on the routed top of top-route-4, the drop reached 2.39% on VDD at
``u_port1`` and 2.72% on VSS at ``u_port2``. Along the path from ``u_port1``
to its bump, the M6 pin took 8.12 mV, M8 4.39 mV, M7 2.94 mV and the vias
1.12 mV, close to the table above. The band's own cells saw 1.30%. ``make ir-breakdown-lnk_top`` prints the measured drop of each of these
segments on the way to the worst terminal from the last sign-off run.

Clocking
~~~~~~~~

``clk_link`` enters at the middle of the east die edge (y = 453.06 um), inside
the band. Every partition has its ``clk_link`` pin at the middle of its
band-facing edge, which lies on the die's vertical centre line (x = 125.28 um)
in both orientations. The pins of ports 3 and 4 face the band, and those of
ports 0 to 2 and 5 to 7 face a channel, so the centre line crosses the band and
every channel, where trunk buffers can stand. Each ``clk_rx`` pin sits on the
east edge just below the middle of its partition, next to the elastic buffer
that it clocks, so each receive tree stays inside its partition.

Clock trunk and insertion budget
''

A path between a partition and the band is launched and captured by
registers on two different trees: the top's trunk followed by the partition's
own tree, and the band's tree. Both must deliver the edge at the same time, or
the difference appears as skew on every boundary path (it was 177 ps flat in
top-route-3, where the builder hung the partition pins on its macro tree). The
top therefore builds the trunk to the partitions itself
(``flow/scripts/clock_trunk.tcl``, ``CLOCK_TRUNK``) and leaves only the band's
registers to the tree builder.

- The eight partition clock pins are taken off the net before the tree is
  built, as the SRAM clock pins are.
- Once the band's tree stands, the ``clk_link`` port gets a BUFx12f beside
  it, which feeds the band's tree and one root buffer in the middle of the
  band. The root drives eight chains of four BUFx12f, one chain to each
  partition pin. A chain's stages stand on the centre line at the band edge
  and in the channels that it crosses, so its last stage drives its pin over
  a few um. A chain to a nearer partition has stages left over, and these go
  out and back along the free rows between the band's SRAMs (one hop east or
  west along the middle row, half a hop along the row on its own side), so
  every stage drives about one partition pitch of wire. The chains then match
  at both corners, because wire and cell delay are the same in each.
- The partition's own mean register arrival behind its pin is read from the
  views (``lnk_port_clock_SS.txt`` and ``lnk_port_clock_FF.txt``, written
  with the timing views). If the band's registers see the edge earlier than
  the partitions' registers at SS, the band's tree is delayed at its root by
  BUFx2 stages, as many as the delay of one such stage divides into the
  difference. If they see it
  later, the trunk is delayed at its root instead.
- The reset stages and the link reset synchronizer are the level's port
  registers on ``clk_link``, so sign-off holds them near the mean arrival of
  the registers at ports, which stand inside the partitions. They move to one
  leaf buffer beside the root. Once the SRAM taps and the chain order stand,
  that leaf is fed from the root through a chain of BUFx2 stages, counted as
  for the band, until the reset registers meet the partition registers' mean
  at SS (``flow/scripts/clock_trunk_resets.tcl``). Hung on a band buffer, they
  had come about 110 ps early.
- The trunk's nets are marked dont_touch, and no SRAM tap is taken from them.

The reset feed is counted at SS, and a chain of BUFx2 stages speeds up more
from SS to FF than the wire-heavy trunk into the partitions: on top-route-5
after routing, the reset stages stood 50.9 ps ahead of the mean arrival of
the level's ``clk_link`` registers at FF (15.6 ps at SS), and the scan-out
register of ``u_band/u_copy5`` 49.7 ps behind it at SS, against the 45.15 ps
limit. The routed ECO therefore balances the port registers at both corners
(``flow/scripts/port_register_balance.tcl``, ``ECO_PORT_BALANCE``): it finds
them by query (a data or scan input fed from an input port, or an output
reaching an output port; not the partitions), adds BUFx2 stages ahead of a
leaf whose port registers all stand early, one at a time while the farthest of
them comes nearer the mean over SS and FF, and moves a late register onto the
net of its own gating domain (a nearby register's, or one of the three nets
above its leaf) that brings it nearest. Arrivals are the midpoint of the
early and late clock arrival, as the port-skew check reads them. On
top-route-5's routed database a trial session put three stages ahead of the
reset leaf and moved the copy's register one level up its tree: all nine
port registers within 27.2 ps at SS and 23.7 ps at FF (the ECO's own figures
are in ``runs/top-route-5.rst``).

A register moved up its tree hangs on the wire into a leaf buffer, whose far
end suits a buffer's input but not a register's clock pin: on top-route-5
the moved copy register read 91.8 ps of clock slew at TT against 60 ps. The
second routed pass therefore gives each register clock pin over 70 ps at SS
a BUFx2 of its own beside it (``flow/scripts/clock_sink_slew.tcl``). That
buffer, timed by the ECO before its wires were routed, left the register
48.7 ps late at SS; a threshold swap of its copy's frame clock gate on the
routed database (``make eco3-lnk_top``) brings it to 18.4 ps on the routed
parasitics, with no cell moved and no wire changed.

The script finds the partitions, their pins, the band and the channels by
query and prints the arrival at each partition pin and at the band's
registers by unit, at SS and FF, before and after padding.

.. list-table:: Insertion budget of ``clk_link`` at SS and the tree stage's estimate
   :header-rows: 1

   * - Segment
     - Budget
     - Tree stage, SS / FF
   * - port to the partition pins, port buffer, root and four stages
     - at most 350 ps
     - 333.1 / 224.0 ps, window 6.8 / 6.8 ps
   * - partition pin to the partition's registers
     - at most 200 ps
     - 232.5 / 140.9 ps (routed partition, port-route-6; read as 173.3 /
       99.6 ps up to top-route-4, see below)
   * - port to the band's registers
     - the sum of the two above, within 10 ps at SS
     - 518.8 / 321.7 ps, against 506.3 / 323.6 ps
   * - flat insertion delay
     - at most 550 ps, against the limit of 600 ps
     -
   * - partition pins, largest minus smallest arrival
     - at most 10 ps at SS and FF
     - 6.8 / 6.8 ps

The tree stage's figures come from wires estimated on M5 at placement. Each
trunk stage drives about 90 um and takes about 55 ps at SS on that estimate,
more than the 25 ps that the first budget assumed.

Up to top-route-4 the partition's views were written from an extraction in
the view writer's own session, which left the written corner's nets at their
pin capacitance (a routed net of 6.7 fF timed at 1.0 fF). The recorded mean
behind the pin came out 59 ps early at SS (173.3 against 232.5 ps), so the
band's registers were matched to partition registers that stand later in
fact, and the views' boundary arcs were fast (``scan_out[0]`` by 117 ps,
``reg_rdata`` by 65 ps). The views now read the final report's SPEF
(``flow/scripts/port_views.tcl``). With 232.5 ps the partition's share
exceeds its 200 ps budget, and the flat insertion delay is the trunk's
333 ps plus 232.5 ps, about 566 ps: under the 600 ps limit, over the 550 ps
target.

Each level's tree is built by the flow's tree builder with its wires estimated
on M5 and a buffer list of BUFx12f, BUFx8 and BUFx4f. The SRAM clock pins are
taken off the net before the tree is built, because the builder would give the
SRAMs a tree of their own. Once the register tree stands, each SRAM gets a
buffer beside its clock pin, fed from the tree buffer and drive strength that
bring it nearest 54 ps ahead of the mean arrival at the registers that drive
its inputs (SS), with the largest lead at FF among those within 4 ps of that
target. At the top, the partition pins are driven by the trunk described above.

At the top this search is not enough. Its sixteen SRAMs share a dozen leaf
buffers of the macro tree and the long delay chains that balance the band's
registers to the partitions, and a tap on a chain delays everything below it.
The top therefore refines each tap on its own, worst SRAM first and with the
others held (``SRAM_CLOCK_REFINE``). Every ungated buffer of the tree within
100 um is a candidate, and a line in the wire length for each tap buffer,
fitted to every delay measured so far, predicts which candidate and buffer
land nearest the target. Up to ten are timed for each SRAM, each on a net
that no other tap uses, and a second pass takes again every SRAM that the
later taps moved out of the window or below 30 ps of lead at FF.

In the partition, routing moves the taps by 5 to 10 ps from the tree stage's
estimate, and a leaf that the port clock balance left on a far branch can
come 50 ps after the registers' mean. A clock ECO on the routed partition
(``flow/scripts/eco_clock.tcl``) therefore follows the threshold ECO. Each
SRAM tap tries every tap size on the routed wires, then every upper branch
net of its own tree within 100 um, and keeps the one whose SS lead is in the
50 to 58 ps window with the largest FF lead. Each leaf whose registers come
more than 30 ps after the mean at SS is hung, with the other late leaves of
its branch, on a buffer at their centre. That buffer takes the branch or a
net above it, among nets without the tree's double spacing, and the size
that leave all registers the least spread. The changed nets are routed again
without that rule.

The top's builder also leaves some leaf buffers below the band's clock gates
up to 140 um from their registers, and some leaves with registers spread over
150 um. Routed, such leaves reached 285 ps of clock slew. Once the tree
stands, each leaf whose registers span more than 60 um (width plus height) is
cut at the median of its longer side until every part fits, and each part
beyond the first gets a copy of the leaf buffer on the same input net, so no
register gains a level. The leaf buffer of such a leaf, or of one whose buffer
stands more than 30 um from its registers' centre, moves to that centre
(``CLOCK_LEAF_SPLIT``).

Scan
~~~~

Every flop outside the reset synchronizers is an SDFH after synthesis. The
swap keeps drive strength and threshold voltage (DFFHQNx1 to SDFHx1, and so
on). Both cells give QN = !D in capture, so the function is unchanged, and
SI reaches QN inverted too, so each chain inverts at every stage. The chains
are stitched after global placement in serpentine order over 5.4 um strips,
and no chain ends on a synchronizer flop. Each scan input reaches its first
flop through a buffer placed beside the pin, because the flow buffers the other
inputs before the chains exist. After the clock tree each chain is
ordered again, keeping its flops and its ports: flops that share a leaf net of
the tree follow each other, and the leaf groups follow in serpentine order.
The shift paths then mostly join flops whose clocks arrive together, so they
need no hold buffers.

.. list-table::
   :header-rows: 1

   * - Level
     - Chain
     - Clock
     - Scan pins
   * - partition
     - 0
     - ``clk_rx``
     - ``scan_in[0]``, ``scan_out[0]``
   * - partition
     - 1 to 3, equal lengths
     - ``clk_link``
     - ``scan_in[3:1]``, ``scan_out[3:1]``
   * - top
     - 32
     - ``clk_link``
     - ``scan_in[32]``, ``scan_out[32]``
   * - top
     - 33
     - ``pclk``
     - ``scan_in[33]``, ``scan_out[33]``

Partition p's chains leave the top on ``scan_in[4p+3:4p]`` and
``scan_out[4p+3:4p]``. Clock gates are the ``lnk_icg`` instances of the RTL,
with SE on ``scan_en``.

Routing over the partitions
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top routes the band's buses to the outer partitions on M7 over the nearer
ones, with repeaters in the channels. The routed partition's abstract blocks
M1 to M6, and the global router takes a layer as unreachable wherever every
layer below it is blocked, so it would leave no M7 over the partitions. The
top therefore reads a copy of the abstract without its M6 obstruction
(``flow/scripts/top_port_lef.py``). Its global route closes M6 over each
partition by a region adjustment, and its detailed route by an obstruction
that is removed again once routing is done. Sign-off reads the partition's own
abstract and GDS.

Checks
~~~~~~

``scripts/check_floorplan.py LEVEL`` reads the placed database and the flow's
settings and fails unless every item holds.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - routing layers
     - ``MAX_ROUTING_LAYER`` equals the specification's top layer (M6 for the
       partition, M7 for the top), ``MIN_ROUTING_LAYER`` is M2
   * - outline
     - die and core equal the settings
   * - utilization
     - cells and macros over the core, 46% to 54% for the partition at placement
   * - keep-outs
     - no cell within 2.16 um of a macro
   * - pins
     - each interface on its edge and span, in port order
   * - macros
     - replay SRAMs R0 at the east end with the channel between them; banks
       MY R0 MY R0 in each row; copies R0 on their side of the band;
       partitions R0 or MX
   * - scan flops
     - no flop other than SDFH outside the reset synchronizers
   * - clock gates
     - one ICG for each ``lnk_icg`` of the netlist, SE on ``scan_en``
   * - chains
     - each chain runs from its ``scan_in`` to its ``scan_out``, and every
       scan flop is on one chain

The flow checks of ``flow/scripts/flow_checks.tcl`` run after floorplan and
after placement. They fail on an SDC object that matches nothing, on any
``check_setup`` warning (an unconstrained endpoint, an input without delay), on
a macro that is unfixed, outside the core, off the grid, wrongly oriented or
inside another's keep-out, on a cell whose supply pins are not on VDD and VSS,
on a grid that ``check_power_grid`` finds open, and after placement on an
illegal placement.

Placed results
~~~~~~~~~~~~~~

These figures come from placement, with parasitics estimated from the
placement, ideal clocks and the SRAMs' typical-only views, so they are
estimates. The top's figures rest on the partition's abstract. The runs that
produced them are recorded in ``runs/``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - standard cells (taps aside)
     - 39,343
     - 36,530
   * - standard-cell area
     - 6,151 um2
     - 4,618 um2
   * - utilization at placement
     - 45.5%
     - 33.6% outside the partitions
   * - SLVT share of cells (limit 32%)
     - 26.0%
     - 15.2%
   * - setup WNS at SS, all paths
     - -23.9 ps
     - -4,318 ps, from the test controls
   * - setup WNS at SS, between registers
     - +28.4 ps
     - -161.6 ps
