Design review
=============

The plan was reviewed before design work by readers who had no part in it, and
a second reading of the plan against the requirements followed. Each fault
below has the case that shows it, its severity, the fix now in the
specification, and the testbench run or flow run that covers it. Testbench runs
are named by their ``+test`` argument in ``design.json``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - 15 of 16 pending slots are held and six requests miss in six free banks
       in six cycles. The table records an install only at the compress stage,
       so all six install and five are never recorded; a later hit on one is
       sent compressed against a far end that holds the old frame.
     - high
     - Permission is reserved at issue, counting permissions in flight, and
       released when no install results. The 15-epoch limit counts the same
       way.
     - ``dictionary`` (installs with no header returning, outstanding peak
       checked against 15); bench check of every compressed reference
   * - R2
     - The receiver acknowledges epoch 5, a CRC error arrives, it rewinds to 4,
       but the NAK header carries 5, so the sender references entries the far
       end never wrote.
     - high
     - One committed epoch at the receiver, carried in every header and never
       rewound past; the sender applies it before acting on the NAK.
     - ``errors`` (corruption after a commit)
   * - R3
     - Both receive queues fill, each side drops the other's flits and sends
       its NAK in flits the other side drops, so both replay stores fill for
       good.
     - high
     - Headers are taken from every data or idle flit with a good CRC, even
       while the payload is dropped, and the NAK state is in every header.
     - ``errors`` (errors both ways, NAK-carrying flits corrupted);
       ``queues`` (both queues held full)
   * - R4
     - A frame installed but not committed survives ``rst_link_n`` in the
       dictionary SRAM, and a lookup after release hits it and sends it
       compressed.
     - high
     - A port leaving reset, or receiving an init request, clears its 64 rows,
       and lookups count as lost until then.
     - ``reset_link``, ``init`` (the same frames sent again after the restart)
   * - R5
     - The queue sits behind decompression, so a word finds it full after its
       flit and five later ones were acknowledged and their installs kept.
     - high
     - Queue entries are reserved at the unpacker, counting words in
       decompression, and a flit is accepted only if the word ending in it has
       an entry.
     - ``queues``; the 8-word reservation limit is checked in every run
   * - R6
     - A compressed word's copy read is in flight when an install to the same
       entry commits, and the shadow copy checked on return gives the new
       frame.
     - high
     - The shadow copy is searched in the cycle the copy read is issued, in
       stream order.
     - ``dictionary`` (installs to entries that recent compressed words used)
   * - R7
     - An install word's header is in flit k and its tail in k+1, which fails;
       the replay starts at k+1, and the receiver keeps an install the sender
       rolled back.
     - medium-high
     - The receiver voids the install of a partly received word at a rewind,
       and every replayed flit has its install bits cleared before the CRC.
     - ``errors`` (a flit continuing an install word corrupted); replayed
       flits checked for install bits in every run
   * - R8
     - A 26-byte word starting late in a flit spans three flits and left at
       cycle 13 in the first stage table, 14 with a skip flit, and a word
       accepted before a NAK waited behind the replay.
     - high
     - The CRC is one stage, the result select joins the compare stage, ready
       follows an exact count of the bytes ahead of each word with skip slots
       counted, and words already accepted are sent before a replay.
     - ``workload``, ``errors`` (latency of every word against 13);
       routed partition signed off in ``runs/port-route-5.rst`` (SS setup
       +23.5 ps with the merged stages, after a threshold ECO on three SRAM
       read paths); the routed top passes setup at every corner in
       ``signoff run`` (``runs/top-route-3.rst``) and misses it by 14.9 ps
       in flat timing. Closed at the top on top-route-5 after its threshold
       swaps (``runs/top-route-5.rst``): ``signoff run`` passes setup at
       every corner (+16.0 ps at SS), and flat timing across the hierarchy
       passes setup at SS (+2.23 ps) and hold at SS, TT and FF (+9.17,
       +7.11 and +0.59 ps)
   * - R9
     - 23,000 cells at 0.17 um2 and two SRAMs fill a 200 x 68 um core to 52%
       at synthesis, before 8 to 24% of layout growth.
     - high
     - The core is derived from the first synthesis for 52% routed, so
       placement starts near 46%.
     - ``runs/port-route-5.rst``: 46.1% routed on the former outline;
       ``runs/port-route-6.rst``: 52.3% routed on the outline sized for 52%,
       by ``scripts/checks/utilization.tcl``, so 0.3 points over
   * - R10
     - SRAM clock offset, trunk window and leaf skew add to 90 to 110 ps
       against 100 ps.
     - medium
     - Offset 50 to 58 ps at SS, trunk window 10 ps, leaf skew 30 ps (see the
       second review, case 6).
     - ``scripts/checks/clock_tree.tcl`` on the routed partition
       (``runs/port-route-5.rst``): SRAM leads 51.8 to 67.8 ps at SS and
       21.4 ps at FF, clk_link 101.5 ps with SRAM pins counted; flat from the
       top (``runs/top-route-3.rst``): clk_link 177.2 ps at SS, insertion
       732.1 ps, SRAM leads 31.4 to 68.7 ps at SS, so still open. Hold cells
       3.36% of cell area in the partition and 8.57% at the top. On the 52%
       outline (``runs/port-route-6.rst``, ``runs/top-route-4.rst``): the
       partition's clk_link reaches 133.2 ps with SRAM pins and its SRAM leads
       46.5 and 63.5 ps at SS; at the top's tree stage the partition pins lie
       within 7.0 ps, the reset registers within 2 ps of the partitions'
       registers at SS, and the band's registers spread over 124 ps, with its
       clock gates on an earlier branch than their registers. Routed, after
       the top's ECO (``runs/top-route-4.rst``): flat clk_link 202.5 ps and
       insertion 607.5 ps at SS, SRAM leads 10.1 to 90.8 ps at SS and
       -0.6 ps at FF, hold cells 5.55% of the top's cell area. The partition's
       views, written without their wires' parasitics, had put its registers
       59 ps early behind the pin, so the trunk matched the band to the wrong
       mean; top-route-5 is built on the corrected views. On top-route-5
       after its threshold swaps (``runs/top-route-5.rst``): flat clk_link
       215.5 ps of skew and 612.5 ps of insertion at SS, SRAM leads 42.7 to
       137.8 ps at SS and 8.8 ps at FF, hold cells 3.88% of the top's cell
       area and 2.85% of the partition's; sign-off's port-register skew
       passes (26.7 ps at SS against 45.15). Still open: the partition's own
       133 ps spread sets most of the flat skew.
   * - R11
     - With a skip every 1,024 flits the data rate is under 212.5 Gb/s, and
       counting every slot always reads 212.5.
     - medium
     - A skip every 4,096 flits, and ``link_gbps`` counts non-idle flits, so
       bubbles under load lower it.
     - ``workload`` (``FIGURE link_gbps``) on the RTL, 212.625 Gb/s, and
       ``signoff run``'s gate-level simulation of the bench on the final
       netlists of both levels, which passes (``runs/port-route-5.rst``,
       ``runs/top-route-3.rst``)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A corrupted idle flit makes the receiver drop install A and NAK flit N.
       Before the sender sees the NAK it sends N with install B, which the
       receiver accepts, so the dictionaries diverge once the sender rewinds.
     - high
     - The sender echoes the NAK phase whose replay it has started. A receiver
       whose phase differs from the echo accepts nothing.
     - ``errors`` (corrupted idle flit followed by the expected data flit)
   * - 2
     - The first replayed flit is corrupted again. The sender acts only on a
       new phase, so it never resends it and the link hangs.
     - high
     - Once the echo matches, any flit whose number shows that N was missed,
       or a CRC error, starts a new NAK with a new phase.
     - ``errors`` (first replayed flit corrupted again)
   * - 3
     - One end restarts while the other keeps sending, and old flits numbered
       0 to 4 are accepted as new.
     - high
     - A three-type init exchange (request, acknowledge, confirm). A port in
       init takes nothing from a non-init flit.
     - ``init`` (init requests with traffic in flight)
   * - 4
     - An install in the pipeline when a NAK arrives reuses the rolled-back
       epoch number and keeps its install flag.
     - medium-high
     - Every install returned between the NAK and the end of its replay is
       rolled back, and installs in replayed flits are cleared.
     - ``errors`` (NAK while installs are in the pipeline)
   * - 5
     - Requests and responses share one refusing queue, so two dies whose
       targets wait for ``net_tx_ready`` before draining deadlock.
     - medium
     - The interface requires the network to drain ``net_rx`` without waiting
       for ``net_tx_ready``.
     - testbench assertion in the network sinks, every run
   * - 6
     - SRAM offset 70 ps, trunk 10 ps and leaf skew 30 ps add to 110 ps.
     - medium
     - The SRAM offset is limited to 50 to 58 ps at SS and at least 27 ps at
       FF, 98 ps in all.
     - ``scripts/checks/clock_tree.tcl`` on the routed partition
       (``runs/port-route-5.rst``): SRAM leads 51.8 to 67.8 ps at SS and
       21.4 ps at FF, clk_link 101.5 ps with SRAM pins counted; flat from the
       top (``runs/top-route-3.rst``): clk_link 177.2 ps at SS, insertion
       732.1 ps, SRAM leads 31.4 to 68.7 ps at SS, so still open. Hold cells
       3.36% of cell area in the partition and 8.57% at the top. On the 52%
       outline (``runs/port-route-6.rst``, ``runs/top-route-4.rst``): the
       partition's clk_link reaches 133.2 ps with SRAM pins and its SRAM leads
       46.5 and 63.5 ps at SS; at the top's tree stage the partition pins lie
       within 7.0 ps, the reset registers within 2 ps of the partitions'
       registers at SS, and the band's registers spread over 124 ps, with its
       clock gates on an earlier branch than their registers. Routed, after
       the top's ECO (``runs/top-route-4.rst``): flat clk_link 202.5 ps and
       insertion 607.5 ps at SS, SRAM leads 10.1 to 90.8 ps at SS and
       -0.6 ps at FF, hold cells 5.55% of the top's cell area. The partition's
       views, written without their wires' parasitics, had put its registers
       59 ps early behind the pin, so the trunk matched the band to the wrong
       mean; top-route-5 is built on the corrected views. On top-route-5
       after its threshold swaps (``runs/top-route-5.rst``): flat clk_link
       215.5 ps of skew and 612.5 ps of insertion at SS, SRAM leads 42.7 to
       137.8 ps at SS and 8.8 ps at FF, hold cells 3.88% of the top's cell
       area and 2.85% of the partition's; sign-off's port-register skew
       passes (26.7 ps at SS against 45.15). Still open: the partition's own
       133 ps spread sets most of the flat skew.

Clock trunk review
------------------

The top's clock trunk (``doc/floorplan.rst``, Clock trunk and insertion
budget) was reviewed before its runs by a reader who had only the
specification and the change. The first version of the trunk, reviewed here,
put a near chain's spare stages on the centre line and padded the early
chains at their pins with buffers timed at SS.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The far chain has 374 um of wire and the near one 109 um. Cell pads
       that match them at SS give 0.58 of their delay at FF, where the wire
       difference stays, so the FF window is 19.2 ps against 10.
     - high
     - A near chain's spare stages go out and back along the band's free
       rows, so every stage drives about one partition pitch of wire and the
       chains match at both corners without pads.
     - top CTS stage of the closure run: 6.7 ps at SS and 6.8 ps at FF as
       built
   * - T2
     - The trunk is estimated on M5 and routed on M7 over the partitions, and
       nothing measures it after routing.
     - high
     - Open. The window is printed again after the SRAM taps and
       legalization, and the flat clock check measures the registers on the
       routed top; no check measures the partition pins after routing.
     - open
   * - T3
     - One pad stage costs at least 17 ps at SS, so a pin 4 ps early lands
       13 ps late.
     - medium
     - Pads are no longer used (T1).
     - as T1
   * - T4
     - The band's root delay stops silently after 16 stages.
     - high
     - The stage count follows from the measured delay of a stage, surplus
       stages are taken out, and the script stops above 60 stages.
     - top CTS stage: band registers 518.8 ps against the partitions'
       506.3 ps at SS, 321.7 against 323.6 ps at FF
   * - T5
     - The balance is measured before the SRAM taps and legalization.
     - medium
     - The pins and levels are measured and printed again after both.
     - top CTS stage log
   * - T6
     - Differences under 5 ps are left, which with the SRAM lead and leaf
       skew passes 100 ps.
     - medium
     - The tolerance is a quarter of the window, 2.5 ps.
     - as T4
   * - T7
     - At FF the band's delay chain scales less than the partitions' trees,
       so band-to-partition hold loses up to 15 ps.
     - medium
     - Hold repair after the tree and the routed hold ECO.
     - open until the top is signed off
   * - T8
     - The insertion budget understated the trunk (about 252 ps at SS
       against 200).
     - low
     - The budget table gives the measured figures.
     - ``doc/floorplan.rst``
   * - T9
     - The floorplan document gave the old outline.
     - low
     - Updated.
     - ``doc/floorplan.rst``
   * - T10
     - The view file is parsed only with a space after the mean.
     - low
     - The pattern accepts the end of the line.
     - top CTS stage
   * - T11
     - The band's root delay moves every iterm on the port net.
     - low
     - It moves only loads, and stops on a load that is not a tree buffer.
       This version also moved the driver's own pin, which the first runs
       showed (a stage measured at -1.5 ps), and that was fixed.
     - top CTS stage
   * - T12
     - "No chain shares a wire" does not hold, since all chains leave one
       root net.
     - low
     - The wording was changed.
     - ``doc/floorplan.rst``
