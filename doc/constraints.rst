Cloverdale-LNK timing constraints
=================================

Each level has one SDC, ``constraints/lnk_port.sdc`` and
``constraints/lnk_top.sdc``, which both the physical flow and sign-off read.
Times are in ps and capacitances in fF. The variable ``SIGNOFF_MODE`` selects
the mode. Sign-off sets it to ``func`` or ``shift`` for each ``[[mode]]`` in
``signoff/lnk_port.timing.toml`` and ``signoff/lnk_top.timing.toml``, which the
main sign-off configurations include. The flow leaves it unset.

Each file stands alone, apart from ``/opt/signoff/sdc.tcl``, because the flow
copies the SDC into its results folder before it reads it. The first
``-period`` in each file is clk_link's 903 ps, which the flow takes as the
synthesis target.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Level
     - Insertion delay
     - Skew
   * - ``clk_link``
     - ``clk_link``
     - 903 ps
     - both
     - 600 ps
     - 100 ps across the hierarchy
   * - ``clk_rx``, ``clk_rx0`` to ``clk_rx7``
     - same name
     - 903 ps
     - partition, top
     - 350 ps
     - 80 ps
   * - ``pclk``
     - ``pclk``
     - 10 ns
     - top
     - (none)
     - (none)

Every clock gets 30 ps of setup and 10 ps of hold uncertainty. Every cell and
net is derated 5% early and late. The SRAM instances (``fakeram7_64x256`` and
``fakeram_256x64``) have a typical Liberty view only, so their cell delays are
derated 10%. Figures that rest on these views are estimates.

The 100 ps skew on clk_link is shared as 58 ps of SRAM clock offset, 10 ps of
trunk window and 30 ps of leaf skew. Two registers on either side of a level
boundary are therefore within 40 ps of each other (trunk window plus leaf
skew), and every budget across the boundary below allows that 40 ps.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``SIGNOFF_MODE``
     - Case analysis
     - Clocks
   * - flow
     - unset
     - none, ``scan_en`` and ``test_mode`` are timed inputs
     - functional
   * - func
     - ``func``
     - ``test_mode`` 0, ``scan_en`` 0
     - functional
   * - shift
     - ``shift``
     - ``test_mode`` 1, ``scan_en`` 1, every reset 1
     - one 10 ns test clock on each clock port

The flow mode lets placement and clock tree repair see the scan shift paths,
so they get hold repair on the same trees that shift mode times. At the top the
flow still holds ``test_mode`` at 0, because it selects only the reset
bypasses, and left free it would time the reset ports through every bypass.
Its net gets a port buffer and a buffer tree in a step of its own before the
placement repair (``flow/scripts/top_resize_pre.tcl``). In shift mode
each clock port gets its own 10 ns test clock (``clk_test`` on ``clk_link``,
``clk_test_rx`` or ``clk_test_rx0`` to ``clk_test_rx7``, and ``clk_test_pclk``).
They have the same waveform, so paths between them are timed as in one clock,
and the crossing bounds below apply in shift mode exactly as in functional
mode. Without them, the functional paths between the short clk_rx trees and the
long clk_link tree, which the scan enable blocks, would ask for hold buffers at
FF. A scan chain never mixes trees, so no shift path is among them. The tester
holds every reset released while the chains shift.

Top-level port budgets
----------------------

Port budgets count from the mean clock arrival at the level's registers
(``at_mean_arrival`` in ``/opt/signoff/sdc.tcl``). The minimum input delay is
50 ps and the minimum output delay 0 on every port.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input
     - Output
   * - ``net{p}_*``
     - clk_link
     - 380 ps
     - 380 ps
   * - ``phy{p}_tx_data``
     - clk_link
     -
     - 450 ps
   * - ``phy{p}_rx_valid``, ``phy{p}_rx_data``
     - ``clk_rx{p}``
     - 450 ps
     -
   * - ``apb_*``
     - pclk
     - 4 ns
     - 4 ns
   * - ``scan_in``, ``scan_out``
     - the chain's clock
     - 50 ps
     - 50 ps

``scan_in[4p]`` and ``scan_out[4p]`` belong to chain 0 of partition ``p`` on
``clk_rx{p}``, bits ``4p+1`` to ``4p+3`` to its chains on clk_link, bit 32 to
the top's chain on clk_link and bit 33 to the one on pclk. The scan ports carry
nothing in functional operation, and their 50 ps keeps them timed while
leaving the rest of the period to the path inside. In shift mode every input and
output has 4 ns against its test clock, 40% of the period for the tester's side.
``rst_link_n``, ``rst_rx{p}_n`` and ``presetn`` are asynchronous (see
`Crossings and exceptions`_).

Drivers and loads
-----------------

Every input is driven by ``BUFx4_ASAP7_75t_R``, a mid-size buffer of the
neighbouring block or of the other level. Every output load is the input of
such a buffer (0.51 fF) plus the wire to it, at the platform's estimate of
0.173 fF/um.

.. list-table::
   :header-rows: 1

   * - Outputs
     - Neighbour
     - Wire
     - Load
   * - partition, west and east edges (``net_*``, ``phy_tx_data``)
     - the top's port buffer in the nearest channel
     - 40 um
     - 7.5 fF
   * - partition, band-facing edge (``lkup_req_*``, ``cpy_*``, ``reg_*``, ``scan_out``)
     - the top's repeater in the channel beside the edge
     - 12 um
     - 2.6 fF
   * - every top output
     - the first buffer of the block beside the edge
     - 40 um
     - 7.5 fF

Partitions span the die's width, so the top can place a port buffer only in
the channels, and a pin on a west or east edge is at most half a partition
(36 um) plus a few microns from one. The channels are at most 12 um wide. The
blocks beside the top are taken to place their first buffer as close to their
edge as ours.

Set ``LNK_TIMING_VIEW`` in the environment when you write the partition's
timing views. The SDC then leaves out ``set_driving_cell``, because
``write_timing_model`` would add the clock driver's delay (about 25 ps) to
every arc. Write the views in flow mode (``SIGNOFF_MODE`` unset), one corner a
session, so that they hold both the functional and the scan arcs.

Partition port budgets
----------------------

The partition's budgets follow from the top's budgets and from what the top
adds between its pins and the partition's. Cell delays below are at SS for
RVT cells (``BUFx4``, ``DFFHQNx1``), with 5% derate.

West and east edges
~~~~~~~~~~~~~~~~~~~

Between a top pin and a partition pin the top adds a port buffer and 40 um of
wire on each side of it.

.. list-table::
   :header-rows: 1

   * - Item
     - Input
     - Output
   * - outside driver, slowed by 40 um of the top's wire
     - 13 ps
     -
   * - top port buffer, 7.4 fF (input) or 14.4 fF (output)
     - 55 ps
     - 63 ps
   * - skew between the levels (clk_link only)
     - 40 ps
     - 40 ps
   * - derate
     - 3 ps
     - 3 ps
   * - total, rounded up
     - 120 ps
     - 120 ps

clk_rx has no register at the top, so a phy_rx budget takes no skew and the
top's share is 80 ps.

Band-facing edge
~~~~~~~~~~~~~~~~

The lookup request register (cycle 1 of the transmit pipeline) is at the
partition's band-facing pins, and the crossbar input register (cycle 2) is in
the band. Between them lie up to about 400 um of M7 with repeaters in the
channels, which are one partition pitch (82 um) apart, so five repeated
segments. A segment is a BUFx4 driving 12.1 fF of M7 and the next input (70 ps)
plus the wire's own RC (1.03 kOhm, 5 ps), 75 ps in all. The response registers
at cycle 4 stand beside each dictionary bank. In cycle 5 the crossbar selects
each port's result from the eight banks (three levels of AND-OR, about 60 ps at
SS) and sends it over the same distance to the partition's register, which
fits the 650 ps input budget with 90 ps to spare.
The copy bus and the register bus are registered at both ends in the same way.

.. list-table::
   :header-rows: 1

   * - Item
     - Output (request)
     - Input (response)
   * - partition register clock to output
     - 75 ps inside
     - 75 ps outside
   * - partition port buffer, 2.6 fF
     - 44 ps inside
     - 44 ps inside
   * - five repeated M7 segments
     - 375 ps outside
     - 375 ps outside
   * - register setup
     - 30 ps outside
     - 30 ps inside
   * - skew between the levels
     - 40 ps outside
     - 40 ps outside
   * - derate
     - 6 ps inside, 19 ps outside
     - 2 ps inside, 23 ps outside
   * - total inside, outside
     - 125 ps, 464 ps
     - 76 ps, 513 ps

Each path uses 589 ps of the 873 ps left after uncertainty. The remaining
284 ps is shared evenly, so the outside share is 464 + 142 = 606 ps for the
outputs and 513 + 142 = 655 ps for the inputs, rounded to 600 and 650. The top
spends part of its 142 ps on the register bus, which fans out to eight
partitions and returns through an 8:1 read mux.

.. list-table::
   :header-rows: 1

   * - Partition ports
     - Clock
     - Input
     - Output
   * - ``net_*``
     - clk_link
     - 500 ps
     - 500 ps
   * - ``phy_tx_data``
     - clk_link
     -
     - 570 ps
   * - ``phy_rx_valid``, ``phy_rx_data``
     - clk_rx
     - 530 ps
     -
   * - ``lkup_*``, ``cpy_*``, ``reg_*``
     - clk_link
     - 650 ps
     - 600 ps
   * - ``scan_in[0]``, ``scan_out[0]``
     - clk_rx
     - 50 ps
     - 50 ps
   * - ``scan_in[3:1]``, ``scan_out[3:1]``
     - clk_link
     - 50 ps
     - 50 ps

Two partition budgets are stricter at the minimum than the top's. The network
inputs have an earliest arrival of 10 ps, and the ``phy_tx_data`` outputs a
minimum output delay of -10 ps. At the top these ports pass only a port buffer
on their way to the partition pin, and the top counts their budgets from the
mean arrival of its own registers, which the partition pins do not share
exactly. The partition therefore keeps their hold with 40 ps and 10 ps to
spare, and the top needs no hold buffer on them.

Crossings and exceptions
------------------------

Every crossing keeps a bound: ``set_max_delay -ignore_clock_latency`` and
``set_false_path -hold`` on the same paths. There is no clock group and no
false path on a whole clock. A synchronizer is bounded by its first stage
(``stage1`` of a ``lnk_sync``) and the clock it comes from, rather than by its
source register, because synthesis may merge a Gray bit with the binary
pointer's top bit. Registers are found by pattern with any separator between
the levels of the name, so flat and hierarchical netlists both match. A
pattern that matches nothing stops the SDC with an error.

.. list-table::
   :header-rows: 1

   * - Level
     - From
     - To
     - Bound
     - Reason
   * - port
     - clk_rx
     - ``u_rx.u_ebuf.u_wr_ptr_sync.stage1``
     - 450 ps
     - Gray write pointer, bits within half a period of each other
   * - port
     - clk_link
     - ``u_rx.u_ebuf.u_rd_ptr_sync.stage1``
     - 450 ps
     - Gray read pointer
   * - port
     - clk_rx
     - ``u_rx.u_ebuf.u_skip_sync.stage1``
     - 450 ps
     - toggle for each deleted skip flit
   * - port
     - ``u_rx.u_ebuf.entries``
     - clk_link
     - 903 ps
     - read only after the synchronized write pointer shows it, a period or more after the write
   * - port
     - ``rst_link_n``, ``rst_rx_n``
     - (any)
     - 903 ps
     - asserted asynchronously, released through ``lnk_reset_sync``
   * - top
     - pclk
     - ``u_apb.u_req_sync.stage1``
     - 450 ps
     - request level of the handshake
   * - top
     - ``u_apb.hold_addr``, ``hold_wdata``, ``hold_write``
     - clk_link
     - 903 ps
     - held until the acknowledge, taken two clk_link edges after the request arrives
   * - top
     - clk_link
     - ``u_apb.u_ack_sync.stage1``, ``u_apb.u_link_reset_sync.stage1``
     - 450 ps
     - acknowledge level and link reset status
   * - top
     - ``u_apb.link_rdata``, ``link_error``
     - pclk
     - 903 ps
     - held from the acknowledge, taken two pclk edges after it arrives
   * - top
     - ``rst_link_n``, ``rst_rx{p}_n``, ``presetn``
     - registers and the partitions' ``rst_rx_n`` pins
     - 903 ps
     - asserted asynchronously, released through ``lnk_reset_sync`` here and in the partitions

The case analysis of each mode is listed under `Clocks and modes`_. Both
timing fragments set ``max_delay_ns`` to 0.903, so no bound can grow past one
clk_link period unnoticed.

The ``[[crossing]]`` entries name the same structures for the crossings check:

- synchronizers on the Gray pointers, the skip toggle and the APB request,
  acknowledge and link reset status,
- qualified data for the elastic buffer's entries and the APB bridge's held
  request and read-back,
- the resets.

The reset entries have ``modes = ["func"]``, because test mode bypasses the reset
synchronizers. Shift mode needs no entry of its own, since the resets are held
there. At the top, the receive resets go straight to partition pins and are
listed as ``other``, because each partition releases them through its own
synchronizers and its own sign-off checks them.

The top's reset bound ends at registers and at the partitions' ``rst_rx_n``
pins. It leaves out ``presetn`` to ``apb_pready``, which drops ``apb_pready``
as the reset asserts. That path is timed against pclk with the APB budgets,
because a 903 ps bound less the 4 ns output budget could never be met.
``rst_link_n`` does not reach the partitions directly. The top synchronizes it
once and retimes the result in a register for each partition
(``g_port_reset[p].u_stage``), so the wire to the partitions furthest from the
band is a clk_link path, and the reset's assertion reaches the ports'
``net_tx_ready`` and ``net_rx_valid`` through the partitions' own
synchronizers without a bound from the pin. In test mode the partition pin
follows ``rst_link_n`` so that scan controls the partition's reset.

The main configurations must also hold ``scan_en`` at 0 under ``[[inserted]]``
and list ``scan_in*`` and ``scan_out*`` there, and each level's design file
must list every reset port (``rst_rx_n``, ``rst_rx{p}_n``, ``presetn``) under
``more_resets``.

Using the constraints in the flow
---------------------------------

Before the clock tree is built, ``at_mean_arrival`` gives ``-clock`` alone. Read
the SDC again after clock tree synthesis, with ``::clock_tree_built`` set to 1,
so that every port delay gets the register nearest the mean arrival as its
reference pin. The driving cell is an RVT cell, so the flow must load the RVT
libraries.

At the top, the clk_rx clocks reach no register of the top's own, so the
``phy{p}_rx_*`` delays count from the ``clk_rx{p}`` pin (``-clock clk_rx{p}``
alone, written so in ``constraints/lnk_top.sdc``: a flat session would
otherwise let ``at_mean_arrival`` pick a register inside a partition), while the partition's
timing view carries its clk_rx insertion delay in its hold arcs. The
partition's own ``phy_rx_*`` budget therefore counts from its ``clk_rx`` pin
too, so that the partition's hold repair delays the receive data by its tree's
insertion delay inside the partition. Counted from the registers, that delay
was left to the top, whose first tree stage put 1,536 hold buffers on the
``phy{p}_rx_*`` inputs in the channels.
