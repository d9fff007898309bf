Cloverdale-LNK specification
============================

Cloverdale-LNK is the eight-port link layer between an accelerator's on-die
network and its scale-up PHYs. Each port takes 192-bit network words on
valid/ready, packs them into 192-bit flits, protects every flit with CRC-32,
keeps each data flit for replay until the far end acknowledges it, and replaces
the page frame of request addresses by an 8-bit dictionary index that both ends
keep in step. Receive is the reverse. Every port moves one flit per cycle in
each direction at 1.107 GHz, 212.5 Gb/s.

The block is built in ASAP7 as two levels. The port partition ``lnk_port`` is
hardened once and placed eight times (``u_port0`` to ``u_port7``). The top
``lnk_top`` holds the sender dictionaries behind an 8x8 lookup crossbar, the
receivers' committed copies and the APB registers.

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Module
     - Function
   * - tx ingress
     - port
     - ``lnk_tx_ingress``
     - network input register, set index, lookup request, word delay line
   * - tx compress
     - port
     - ``lnk_tx_compress``
     - checks the lookup result against the pending table, writes the word header
   * - pending table
     - port
     - ``lnk_pending_table``
     - the sender's uncommitted installs, commit and rollback
   * - tx packer
     - port
     - ``lnk_tx_packer``
     - packs 22- and 26-byte link words into 17-byte flit payloads
   * - flit builder
     - port
     - ``lnk_flit_builder``, ``lnk_crc32``
     - flit header, output mux, CRC-32
   * - replay store
     - port
     - ``lnk_replay_store``
     - 128 flits in two 64x256 SRAMs, go-back-N replay
   * - elastic buffer
     - port
     - ``lnk_elastic_buffer``
     - clk_rx to clk_link, 8 entries, Gray pointers, skip deletion
   * - rx check
     - port
     - ``lnk_rx_check``
     - CRC-32 check, sequence check, acknowledgement and NAK state
   * - rx unpacker
     - port
     - ``lnk_rx_unpacker``
     - cuts link words out of the flit stream, reserves queue entries
   * - shadow copy
     - port
     - ``lnk_shadow_copy``
     - committed installs waiting for their copy write, searched by decompression
   * - rx decompress
     - port
     - ``lnk_rx_decompress``
     - reads the committed copy and restores the address, receive queue
   * - link control
     - port
     - ``lnk_link_ctrl``
     - init exchange and link state
   * - port registers
     - port
     - ``lnk_port_regs``
     - control and counters on the register bus
   * - lookup crossbar
     - top
     - ``lnk_band``
     - routes eight requests to eight banks, one round-robin arbiter a bank
   * - dictionary bank
     - top
     - ``lnk_dict_bank``
     - 64x256 SRAM, four-way compare, install, write buffer and bypass
   * - copy bank
     - top
     - ``lnk_copy_bank``
     - 256x64 SRAM, one a port
   * - APB registers
     - top
     - ``lnk_apb``
     - pclk slave, request and acknowledge bridge into clk_link

Every SRAM, clock gate and synchronizer sits behind a wrapper in
``rtl/common``: ``lnk_ram_64x256``, ``lnk_ram_256x64``, ``lnk_icg`` (ICGx1 with
its test enable on ``scan_en``), ``lnk_sync`` and ``lnk_reset_sync``.

Sizing
------

``lnk_pkg::PENDING_DEPTH`` sets the entries of the pending table and of the
shadow copy. The accepted range is 8 to 24, and it is set to 8, the value that
brings the partition nearest its estimate of 23,000 cells (37,545 cells after
synthesis at 8 and 40,122 at 16). With 8 entries at most 8 installs are
outstanding, so the 15-epoch limit of the epoch field never binds.

The tables below count the cells of each unit in the final databases, against
the partition's estimate and the top's estimate of 18,000 cells, which leaves
out the partitions. You can rebuild them with ``make unit-area``.

.. include:: unit_area.rst

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Level
     - Organisation
   * - dictionary bank
     - fakeram7_64x256
     - 8
     - top
     - 64 rows of four 64-bit ways
   * - committed copy
     - fakeram_256x64
     - 8
     - top
     - 256 entries of one port
   * - replay store
     - fakeram7_64x256
     - 2 a port
     - port
     - flits with even and odd sequence numbers

Both macros have a typical Liberty view only, so their instances carry a 10%
derate. Their behavioural models are ``rtl/models/fakeram7_64x256.sv`` and
``rtl/models/fakeram_256x64.sv``: a write replaces the addressed row, and the
read data of any enabled cycle is the row as it was before that edge. Read data
is not used in a cycle after ``ce_in`` was low.

Formats
-------

Network word
~~~~~~~~~~~~

Bit 191 of a network word is 1 for a request and 0 for a response. A request
carries its 52-bit address in bits 51 to 0, and its page frame is bits 51 to 12.
The layer does not look at any other bit.

Link word
~~~~~~~~~

Each network word travels as one link word, a 16-bit word header followed by a
body. Bytes go out most significant first.

.. list-table:: Word header
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15:14
     - kind
     - 0 pad, 1 response, 2 request, 3 compressed request
   * - 13
     - install
     - the word installs its frame at the install index
   * - 12
     - zero
     - sent as 0, ignored
   * - 11:8
     - epoch
     - the install's epoch; ignored when install is 0
   * - 7:0
     - install index
     - ``{set, way}``; ignored when install is 0

.. list-table:: Word body
   :header-rows: 1

   * - Kind
     - Body
     - Length with header
   * - response, request
     - network word bits 191 to 0
     - 26 bytes
   * - compressed request
     - bits 191 to 52, the 8-bit entry index, bits 11 to 0
     - 22 bytes

A pad byte (kind 0 in its top two bits) ends the payload of its flit, and every
byte after it in that flit is zero. Only a request can install, and a
compressed request never does.

Flit
~~~~

A flit is a 24-bit header (bits 191 to 168), a 136-bit payload of 17 bytes
(bits 167 to 32, byte 0 in bits 167 to 160) and a CRC-32 (bits 31 to 0).

.. list-table:: Flit header
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 23:22
     - kind
     - 0 idle, 1 data, 2 init, 3 skip
   * - 21:14
     - seq
     - data: its sequence number; idle, init: the next sequence number to be sent
       (free in an idle flit sent between a NAK and the start of its replay)
   * - 13:6
     - ack
     - the last sequence number that this end accepted
   * - 5:2
     - epoch
     - this end's committed epoch of the far end's installs
   * - 1
     - NAK phase
     - toggled by this end's receiver at each new NAK
   * - 0
     - echo
     - the far end's NAK phase whose replay this end's transmitter has started

Data flits carry link words back to back in whole bytes, so one link word can
span three flits. Idle, init and skip flits carry no link words. An init flit
carries its type in payload byte 0 (1 request, 2 acknowledge, 3 confirm), and
every other payload byte is zero. Idle and skip payloads are zero.

The CRC is an unrolled form of the MSB-first shift-and-reduce over GF(2) given
in "Design of new AB2 multiplier over GF(2^m) using cellular automata" (Ku, Ha
and Yoo, IEE Proc. Circuits Devices Syst., 2004), section 3, for the generator
0x04C11DB7. The register starts at all ones. Bits 191 to 32 are shifted in,
most significant first. At each bit the register shifts left, and the generator
is added when the bit that leaves the register differs from the data bit. The
final register is the CRC, with no reflection and no final inversion. A flit
with a wrong CRC is a CRC error, whatever its kind.

Link protocol
-------------

Sequence numbers and replay
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Data flits are numbered modulo 256 from 0 after each init exchange. The
transmitter keeps every data flit from ack + 1 to the newest in its 128-entry
replay store, together with a 17-bit mask of the payload bytes where a word
header starts. It sends no new data flit while 128 flits are held. Headers are
built as each flit is sent, never read from the store. An ack is used only if
it lies within the window of flits held; any other ack is ignored.

The receiver keeps the expected sequence number E, the committed epoch C and
its NAK phase P. The transmitter keeps its echo, which starts at 0 as P does.

1. A data or idle flit with a good CRC is a header source. Its ack, epoch and
   NAK phase go to the local transmitter whether or not its payload is
   accepted, so both directions recover at once. Skip and init flits carry no
   header fields that the receiver uses.
2. The receiver is *waiting* while the echo of the last good header differs from
   P. A waiting receiver drops every payload, and a CRC error does nothing.
3. A receiver that is not waiting accepts a data flit when its CRC is good, its
   seq is E, and every word that ends in it can reserve a receive-queue entry.
   It then increments E.
4. A receiver that is not waiting starts a new NAK on a CRC error, on a data
   flit that is not accepted, and on an idle flit whose seq is not E, since the
   data flit E was lost. A new NAK toggles P and rewinds the receiver (below).
   Init flits and skip flits start no NAK.
5. The first good header with echo equal to P ends the waiting state, and that
   same flit is handled by rules 3 and 4. If the replayed flit E is corrupted
   again, the next good flit shows a seq other than E, and the receiver NAKs
   again with a new phase.
6. The transmitter acts on a NAK when a good header's NAK phase differs from its
   echo. It applies the header's epoch (commit), rolls back every uncommitted
   install, withdraws ``net_tx_ready``, and sends the flits of every word that
   it has already accepted. It then sets its echo to the header's NAK phase and
   sends every held flit from ack + 1, in order. New data flits follow when the
   replay has been sent.
7. In every replayed flit the install bit of each word header that starts in
   that flit is cleared as the flit is sent, before the CRC. Any install in a
   replayed flit belongs to a word that the receiver has not accepted, so it
   was rolled back by that NAK.

A rewind voids the install of a word that the receiver holds partly received.
The bytes of that word are kept, because the replay starts with the flit that
continues it.

Epochs and installs
~~~~~~~~~~~~~~~~~~~

Every install has an epoch of its own: the word that carries an install closes
its epoch. The transmitter keeps its open epoch O and its committed epoch T.

1. A request is issued to the lookup with install permission when the pending
   table's entries plus the permissions in flight are below PENDING_DEPTH,
   O - T plus the permissions in flight is below 15, rows are clear, and no
   rollback window is open. Permission is released at the compress stage when
   no install results.
2. A lookup that wins its bank, misses, holds permission and finds the bank's
   write buffer free installs its frame. The compress stage records the install
   in the pending table with epoch O, writes install, epoch O and the index into
   the word header, and increments O.
3. The receiver commits an install when the flit in which its word ends is
   accepted. The word's epoch must be C + 1, and C then becomes C + 1. A word
   with another epoch is taken as having no install. The frame goes to the
   shadow copy at that moment.
4. The transmitter commits every pending install up to the epoch of each good
   header whose epoch lies in its window (T + 1 to O - 1), and sets T to it.
   Only after that may a header reference those entries.
5. A lookup that hits a way that the pending table lists counts as a miss, so
   the word goes out uncompressed. This holds for rolled-back entries until
   their way has been invalidated.
6. At a NAK the transmitter sets O to T + 1 and marks every uncommitted entry
   rolled back. A rolled-back entry leaves the table when the invalidate of its
   way has been done. From the NAK until the end of its replay (the rollback
   window) no permission is granted, and an install returned by the bank in the
   window is recorded as rolled back and sent with its install bit cleared.

The epoch is 4 bits, so at most 15 installs are outstanding, and the pending
table holds those plus rolled-back entries that still wait for their
invalidate.

Init exchange
~~~~~~~~~~~~~

A port leaving ``rst_link_n`` restarts its link state, clears its 64 dictionary
rows, and sends init requests. For the first 256 cycles (the hold-off) it takes
nothing from any flit, init flits included, so that no acknowledge or confirm
sent to its previous session reaches the exchange. The hold-off covers a PHY
round trip of up to 256 cycles. Init flits are exchanged in three types.

.. list-table::
   :header-rows: 1

   * - State
     - Sends
     - On request
     - On acknowledge
     - On confirm
   * - hold-off
     - request
     - no change
     - no change
     - no change
   * - init, no init seen
     - request
     - init seen
     - init seen, far end seen (not after a restart by a request)
     - init seen, far end seen
   * - init, init seen
     - acknowledge
     - no change
     - far end seen (not after a restart by a request)
     - far end seen
   * - active, no data or idle flit taken yet
     - data, idle, skip
     - restart by a request
     - send a confirm (acknowledges taken while one waits share it)
     - no change
   * - active, a data or idle flit taken
     - data, idle, skip
     - restart by a request
     - restart, go to init with init seen and far end seen
     - no change

A port goes from init to active once it has seen the far end's init, has sent at
least one acknowledge, and has seen the far end. A port that restarted because
it received a request sees the far end only through a confirm, because an
acknowledge could belong to the far end's previous session. A restart by a
request goes to init with init seen. A port that has been in init for 1,024
cycles without going active restarts from the hold-off, which ends the wait of
two ends that both need a confirm. The link model found the hold-off
necessary (see the protocol models document). The late-acknowledge restart and
the confirm rule close the same path again for a far end whose round trip
outlasts the hold-off.

A restart sets seq, E, C, T, P and the echo to 0 and O to 1, empties the replay
store, the pending table, the shadow copy and the packer, drops the partly
received word and every word that the transmitter has accepted but not sent,
and clears the port's rows. The receive queue keeps its words and delivers
them. A port in init takes nothing from a non-init flit, so flits sent before
the far end restarted are never accepted. Lookups count as lost until the rows
are clear, which takes at least 64 cycles.
``net_tx_ready`` stays low until the port is active.

Receive queue
~~~~~~~~~~~~~

An 8-word queue sits ahead of ``net_rx``. At most one word ends in a flit,
because the shortest word (22 bytes) is longer than a payload. A flit in which a
word ends is accepted only if fewer than 8 words are reserved, counting the
queue, the words in decompression and the word in the unpacker. The link has no
credits. The network must always drain ``net_rx`` without waiting for
``net_tx_ready``. Two dies whose targets answer a request only after they can
send deadlock otherwise, because a refused flit is NAKed and replayed and the
response numbered behind it never arrives.

Skip flits and the elastic buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The transmitter sends a skip flit in place of every 4,096th flit slot. A skip
flit carries nothing that the receiver needs. The elastic buffer's write side
(clk_rx) does not write a skip flit while its view of the occupancy is 4 or
more, which absorbs up to 200 ppm (one deletion in 5,000 flits). The write side
knows a skip flit by its kind bits alone, so a corrupted flit that it deletes
is counted as a deleted skip, not as a CRC error. The read side (clk_link)
takes one flit a cycle while the buffer is not empty. Both pointers are Gray
coded and pass through two-flop synchronizers.

Transmit pipeline
-----------------

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Level
   * - 0
     - word accepted into the ingress register
     - port, west
   * - 1
     - set index, request register at the band-facing pins
     - port
   * - 2
     - crossbar input register
     - top
   * - 3
     - bank arbitration, SRAM address and write data
     - top
   * - 4
     - SRAM read, four-way compare, response register
     - top
   * - 5
     - response register
     - port
   * - 6
     - pending-table check, word header
     - port
   * - 7
     - packer
     - port
   * - 8
     - flit header, output mux, CRC-32
     - port, east
   * - 9
     - ``phy_tx_data`` register (a word's tail in a third flit: 11)
     - port, east

The set of a request is the frame's bits 5 to 0 (address bits 17 to 12). The
lookup bus carries ``lkup_rsp_*`` three cycles after the request on
``lkup_req_*``. A word reaches ``phy_tx_data`` in at most 13 cycles after the
cycle in which ``net_tx_valid`` and ``net_tx_ready`` are both high.

``net_tx_ready`` is high when the port is active, no NAK is pending or
replaying, no confirm is waiting for a free slot, the replay store holds at
most 116 flits, and the bytes ahead of a new word leave room for it within the
bound. Words can be taken before the far end's first data or idle flit
arrives. A word accepted in cycle ``a``
reaches the packer in slot ``a + 7``, and slot ``s`` is visible on
``phy_tx_data`` in cycle ``s + 3``, so the word has four slots (68 bytes) for
itself and everything ahead of it. At most 42 bytes may be ahead, or 25 when a
skip slot falls among the four. The bytes ahead are the packer's backlog plus
every word in the delay line, counted at 26 bytes until the compress stage
fixes the length. Under a sustained load the backlog never empties, so no idle
flit is sent while words wait. A word's latency is counted from the cycle in
which ``net_tx_valid`` and ``net_tx_ready`` are both high to the first cycle in
which its last byte is visible on ``phy_tx_data``.

Receive pipeline
----------------

Flits enter on clk_rx into a register beside the east pins and are written to
the elastic buffer. The CRC check takes two cycles after a flit leaves the
buffer. In the third cycle the header's epoch is applied to the pending table,
and in the fourth the next lookup result is checked against it, inside the
bound of 6. A completed word enters decompression in stream order. In the cycle
it issues its copy read, it searches the shadow copy, so a commit that follows
it in the stream never overtakes it. The copy bus returns ``cpy_rd_frame``
three cycles after ``cpy_rd_valid``. A port issues at most one copy access a
cycle. A read goes first, and the oldest shadow entry is written in a cycle
with no read.

Lookup crossbar and banks
-------------------------

Set ``s`` of port ``p`` lives in bank ``s mod 8``, row ``8p + s/8``. Each way
holds a valid bit in bit 63 and the frame in bits 39 to 0. Each bank grants one
request a cycle by round robin over the eight ports, starting after the last
granted port.

.. list-table::
   :header-rows: 1

   * - Operation
     - Done when
     - Effect
   * - lookup
     - granted
     - hit and way of the frame; install on a miss with permission
   * - invalidate
     - granted and write buffer free
     - clears the valid bit of the named way
   * - clear
     - granted and write buffer free
     - writes the whole row to zero

An install takes the lowest invalid way, else the way that the bank's victim
counter names; the counter advances at each install in that bank. An install or
invalidate writes the merged row into the bank's one-entry write buffer, which
is written to the SRAM in a cycle with no granted request. A granted request to
the buffered row reads through the buffer.

Registers
---------

The APB address selects a port in bits 11 to 8 (0 to 7) or the top (8), and a
32-bit register in bits 7 to 2. The registers are listed in the interface
document.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - clk_link
     - 0.903 ns
     - top and every partition
   * - clk_rx0 to clk_rx7
     - 0.903 ns, asynchronous, 100 ppm
     - each partition's receive front end
   * - pclk
     - 10 ns, asynchronous
     - APB slave at the top
   * - clk_test
     - 10 ns
     - every clock pin in shift mode

.. list-table::
   :header-rows: 1

   * - Mode
     - Case analysis
     - Clocks
   * - func
     - test_mode 0, scan_en 0
     - clk_link, clk_rx0 to clk_rx7, pclk
   * - shift
     - test_mode 1, scan_en 1
     - clk_test on every clock pin

Each reset is asserted asynchronously and released through a two-flop reset
synchronizer in each domain of each level. All other flops take a synchronous
reset. In test mode the synchronizers are bypassed.

The top retimes its synchronized link reset in one register for each
partition before the partition's own synchronizer, so that the wire to the
far partitions is timed against clk_link. A port therefore enters reset at the
first clk_link edge after ``rst_link_n`` falls, and its ``net_tx_ready`` and
``net_rx_valid`` are low from the second edge. On release the port leaves
reset three clk_link edges after the band (five after ``rst_link_n`` rises).

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect alone
     - Minimum length
   * - rst_link_n
     - every clk_link register of the top and the ports; each port then clears
       its rows and runs the init exchange; APB accesses to pages 0 to 8
       meanwhile end with PSLVERR
     - 40 ns (covers three pclk cycles, so the APB side always sees it)
   * - rst_rx{p}_n
     - port p's elastic buffer on both sides; flits in the elastic buffer, and
       those arriving until the second clk_rx edge after the release, are lost
       and recovered by NAK and replay
     - 10 ns (eight clk_rx cycles and three clk_link cycles)
   * - presetn
     - the APB slave and the pclk half of the bridge; a transfer in flight is
       ended cleanly on the clk_link side
     - 20 ns

No port accepts a transfer while the logic behind it is in reset:
``net_tx_ready``, ``net_rx_valid`` and ``apb_pready`` are low during their
domain's reset.

Clock tree
----------

clk_link enters at the middle of the top's east edge, runs to the centre of
the band, and then up and down a spine on the die's centre line to a tap in
each partition's channel, which drives the partition's ``clk_link`` pin in the
middle of its band-facing edge. The trunk is balanced so that the eight
partition pins see their arrivals within 10 ps, and the band's registers are
balanced to the partitions' total latency. Each SRAM clock pin is driven from a
tap 50 to 58 ps (SS) ahead of the mean clock arrival at the registers that
drive its inputs, and at least 27 ps ahead at FF, so most of the SRAM's 50 ps
hold time is met by skew.

The 100 ps skew limit on clk_link holds across the hierarchy with SRAM clock
pins counted. It is shared as 58 ps of SRAM offset, 10 ps of trunk window and
30 ps of leaf skew inside a partition or the band, 98 ps in all. An SRAM pin
58 ps early in one partition and the latest leaf of another, 30 ps of leaf skew
and 10 ps of trunk later, are 98 ps apart. Each clk_rx tree stays within 80 ps
of skew and 350 ps of insertion delay, and clk_link within 600 ps.

Physical targets
----------------

The sign-off command judges timing, the power grid, drop, routing and the
decks. The targets below are judged by the project's own scripts in
``scripts/checks``, each at the level given.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Level
   * - setup and hold slack across the hierarchy, flat, SS and FF
     - 0 ps or more
     - top with the eight partitions
   * - hold slack at TT
     - 0 ps or more
     - each level, and flat
   * - hold-fix cells
     - under 10% of standard-cell area
     - each level
   * - SLVT cells
     - at most 32% of standard-cell instances
     - each level
   * - utilization after routing
     - at most 52%
     - partition
   * - channels between partitions and beside the band
     - at most 12 um
     - top
   * - clk_link skew and insertion delay, SRAM clock pins counted
     - 100 ps and 600 ps
     - across the hierarchy
   * - clk_rx skew and insertion delay
     - 80 ps and 350 ps
     - each partition
   * - SRAM clock lead over its launching registers
     - 50 to 58 ps at SS, 27 ps or more at FF
     - each SRAM

Test plan
---------

Two testbenches check the block against this specification. The top-level
testbench ``tb/lnk_tb.sv`` holds one ``lnk_top`` and joins its ports in pairs
(0 with 1, 2 with 3 and so on), so both ends of every link share one set of
resets. Its twelve runs are the ``+test`` entries of ``design.json``, and
``signoff run`` runs them in its bench, coverage, mutant and gate-level
checks. The two-die testbench ``tb/lnk_pair_tb.sv`` holds two ``lnk_top``
instances, die A and die B, each with its own clocks and resets. Port p of one
die drives port p of the other through a lane that delays every flit by a set
number of the sender's cycles, and the receiving port's ``clk_rx`` is the
sender's ``clk_link`` delayed by the lane's phase (50 to 400 ps). You run its
four runs with ``make test-pair`` and its two fault cases with
``make test-pair-faults``. ``make test-depth`` builds the top-level testbench
with PENDING_DEPTH 24, the largest accepted depth and not a power of two, and
runs its ``directed`` run. All three are part of ``make test``.

The top-level ``dictionary`` run also holds every channel for single clk_rx
cycles while the ports send fresh frames, so that receivers see cycles without
a flit inside install words, and checks through the far end's headers that
every install still commits. The ``dictionary`` and ``directed`` runs end with
the testbench as port 0's far end, which makes 64 more installs one at a time,
72 in the session, and names each in a compressed word 20 to 40 cycles after
port 0's headers show its commit. Every delivered word is checked.

Every run ends with a probe of the second fixed latency. Each port installs a
fresh frame in a set of its own bank and then offers that frame in 48 words
in a row, in up to 16 rounds until each port has measured four flits. For each good data or idle flit whose epoch commits such
an install, the testbench counts the clk_link cycles from the earliest cycle
in which the flit can leave the elastic buffer to the pending-table check
(cycle ``a + 6`` of the transmit pipeline) of the first word that goes out
compressed with the frame. The earliest exit is the second clk_link edge after
the first one at or after the clk_rx edge that writes the flit, and one cycle
after each of the eight non-skip flits before it, so the count is never below
the true latency. The
largest count is printed as ``FIGURE commit_lookup_max``, and a run fails if a
port measures no flit or a count exceeds 6.

The ``directed`` run on every port, and the ``dictionary`` run on port 0, end
their directed words with a NAK that rolls back only the last of seven
installs. The bench corrupts the flit in which that install's word ends, after
the far end has accepted the six before it. The one invalidate that this leaves finds its bank's write
buffer empty, so it is granted at once and reserves no bank. Sixteen words
whose frame the far end holds in that bank are then offered behind the
one-flit replay. An invalidate takes the port's request slot from one word's
lookup, so at most one of the sixteen may go out uncompressed.

Some mutants change no output of their module under any legal input. Each of
them is proved with a miter of the module as written against a copy with the
one change, in sby with ``abc pdr`` after signal correspondence unless the
table says otherwise. Both copies start from all zeros, every clock is a free
input unless the table gives its timing, and each clock gate is simulated with
its latch. The SRAMs are cut out, so both copies read the same data and the
SRAM pins are compared like outputs. Where the module alone would take inputs
that its neighbours never give, the miter holds them to the rule in the
Constraints column. You run the miters with ``make formal``, which fails unless
each ends as the table says. A miter that times out or ends undecided fails
too. ``copy_index_read`` changes the read index itself and
``apb_select_visible`` the port that an access waits for, so both must fail.

.. list-table:: Mutant miters
   :header-rows: 1
   :widths: 18 20 22 20 8 12

   * - Miter
     - Module
     - Change
     - Constraints
     - Sign-off mutant
     - Result
   * - ``copy_index_hold``
     - ``lnk_rx_decompress`` with ``lnk_copy_bank``
     - bit 2 of ``cpy_rd_index`` set in every cycle without a read
     - none
     - partition 21
     - proved
   * - ``copy_index_every_cycle``
     - ``lnk_rx_decompress`` with ``lnk_copy_bank``
     - ``cpy_rd_index`` loaded in every cycle
     - none
     - top 6
     - proved
   * - ``copy_index_read``
     - ``lnk_rx_decompress`` with ``lnk_copy_bank``
     - bit 2 of ``cpy_rd_index`` set with each read
     - none
     - none
     - fails, as it must
   * - ``queue_slot_reload``
     - ``lnk_rx_unpacker`` with ``lnk_rx_decompress``
     - receive-queue slot 1 loaded in every cycle in which it is the next free slot
     - the check's rules (only a good data flit outside a restart is accepted,
       and none in which a word ends while 8 words are reserved), ``scan_en``
       low
     - partition 27
     - undecided at a 90-minute time-out
   * - ``rollback_window_end``
     - ``lnk_tx_ingress``, ``lnk_pending_table``, ``lnk_tx_compress`` and
       ``lnk_replay_store``
     - rollback window closed in the first cycle of the replay
     - the packer's and flit builder's signals free, ``scan_en`` low
     - partition 5
     - undecided at a 90-minute time-out
   * - ``queue_slot_reload_full``
     - ``lnk_rx_unpacker`` with ``lnk_rx_decompress``
     - as ``queue_slot_reload``
     - as for ``queue_slot_reload``, and ``queue_rule`` in both copies
     - partition 27
     - proved (smtbmc)
   * - ``rollback_window_end_flush``
     - ``lnk_tx_ingress``, ``lnk_pending_table``, ``lnk_tx_compress`` and
       ``lnk_replay_store``
     - as ``rollback_window_end``
     - as for ``rollback_window_end``, and ``flush_rule`` in both copies
     - partition 5
     - proved (smtbmc)
   * - ``packer_next_gate``
     - ``lnk_tx``
     - the packer's second word register loaded in every cycle
     - none
     - top 13
     - fails: the counterexample holds ``scan_en`` high in functional
       cycles and changes inputs while ``clk`` is high
   * - ``packer_next_gate_func``
     - ``lnk_tx`` in ``transmit_path``
     - as ``packer_next_gate``
     - ``scan_en`` low; every input changes only at a rising edge of
       ``clk``, and the reset falls at any time and rises at an edge, as
       it leaves ``lnk_reset_sync``
     - top 13
     - fails: the only difference is on the replay SRAMs' write data,
       from the moment the reset falls between two edges
   * - ``packer_next_gate_sampled``
     - ``lnk_tx`` in ``transmit_path``
     - as ``packer_next_gate``
     - as for ``packer_next_gate_func``, and the SRAM pins compared as each
       SRAM samples them
     - top 13
     - fails: ``link_active`` falls with ``link_restart`` low while words
       are on their way, so the packer takes a third word
   * - ``packer_next_gate_link``
     - ``lnk_tx`` in ``transmit_path``
     - as ``packer_next_gate``
     - as for ``packer_next_gate_sampled``, and ``link_active`` falls only
       with ``link_restart``, the rule of ``lnk_link_ctrl`` that ``make
       formal-link-rule`` proves
     - top 13
     - undecided at a two-hour time-out
   * - ``packer_next_gate_count``
     - ``lnk_tx`` in ``transmit_path``, CRC cut out
     - as ``packer_next_gate``
     - as for ``packer_next_gate_link``, and ``packer_rule`` in both copies
     - top 13
     - proved (smtbmc)
   * - ``apb_port_select_hold``
     - ``lnk_apb``
     - bit 7 of ``port_select`` inverted at the start of a top-page or
       unmapped access
     - none
     - top 8
     - proved
   * - ``apb_select_visible``
     - ``lnk_apb``
     - bit 7 of ``port_select`` inverted at the start of a port access
     - none
     - none
     - fails, as it must

Six miters end otherwise than the table's first column expects, and each
makes ``make formal`` fail: the two undecided ones and the four older miters
of top 13. They stay in the table as misses. The first two miters of top 13
compare the SRAM pins at every step, not only at the edge at which an SRAM
samples them, so a difference on the write data between two edges is not
shown to reach an SRAM. The third compares only what each SRAM samples, and
its counterexample reaches ``phy_tx_data``, but only because ``link_active``
falls with ``link_restart`` low, which ``lnk_link_ctrl`` never does. The
fourth holds that rule and is undecided.

The three miters that end in ``_full``, ``_flush`` and ``_count`` each hold
a rule of the module that pdr could not find alone. Each rule is proved on
the module as written and on the changed copy, in the miter's own wrapper,
clock model and zero start, so holding it in both copies excludes no legal
input. ``make formal`` proves the rules before it runs the miters, and each
``make formal-NAME-rule-bad`` runs the same proof on a bad input, which must
fail. With these rules partitions 5 and 27 and top 13 are proved invisible
at the ports, so none of the three needs a test. The constraints that both
miters of partition 27 take from the receive check are proved on
``lnk_rx_check`` as ``check_rule``.

.. list-table:: Rules held by the miters
   :header-rows: 1
   :widths: 16 24 44 16

   * - Rule
     - Make target
     - Statement
     - Engine
   * - ``check_rule``
     - ``formal-check-rule``
     - ``lnk_rx_check`` accepts only a data flit outside a restart, and none
       in which a word ends while 8 words are reserved.
     - abc pdr
   * - ``queue_rule``
     - ``formal-queue-rule``
     - When the slot at the write pointer holds a word, the head slot is the
       write slot, its frame is in and the output register is empty, so the
       head leaves at the next edge.
     - abc pdr
   * - ``flush_rule``
     - ``formal-flush-rule``
     - While the replay is sent, the ingress and its delay line are empty.
     - abc pdr
   * - ``packer_rule``
     - ``formal-packer-rule``
     - The packer never holds a third word, and while it holds two and no
       link word arrives, its second word and length equal the compress
       stage's link word and length.
     - smtbmc, depth 3

The rules rest on these facts of the RTL, and the proofs of the first and
the third carry them as lemmas:

* Slot 1 is reloaded only while it is the next free slot. It can then hold
  a word only with all eight slots full. The 8-word reservation counts the
  output register, so it is empty, and the head was taken at least seven
  cycles before the last word, so the fixed 4-cycle copy read has filled
  its frame.
* The rollback window gates permissions and installs only. The flush waits
  for an empty ingress, and ``net_tx_ready`` stays low from the NAK to the
  end of the replay, so neither can happen while the replay is sent.
* The packer reads its second word register only while it holds two words,
  and it then holds the compress stage's last word in both copies. The
  ready check of a word bounds the bytes ahead of it in the packer by 42,
  or 25 with a skip in its first four slots, and counts every word that is
  still in the delay line as 26 bytes. A short word behind the head keeps
  that 4-byte margin. A word that arrives while the packer holds two words
  therefore finds at most 16 bytes left in the head, which the packer pops
  in that slot, and none arrives in a skip slot while the packer holds two.
  This holds only while the link stays up, no replay is sent and the
  replay store has room for every data slot that the packer still needs,
  and each of these is a lemma as well.
  ``link_active`` falls only together with ``link_restart``, which empties
  the packer (``make formal-link-rule``).

These three miters compare every register and clock-gate latch of both
copies except those that the change can leave different, and compare
those only where the design reads them: slot 1 while it holds a word, the
rollback window outside the replay, and the packer's second word while it
holds two. That makes each miter inductive, so it runs as k-induction in
smtbmc at depth 3. The miter of top 13 also cuts out the flit CRC, which is
a function of registers that it compares, in the same way as the SRAMs.

.. list-table:: Two-die runs
   :header-rows: 1

   * - Run
     - Lanes, clocks
     - What it does
   * - ``holdoff``
     - A to B 200 to 215 cycles, B to A 16 to 24
     - Counterexample 1: one link restarted by an init request in its lane,
       ``rst_link_n`` of die B for 40 ns while die A's confirms are still in
       the lane, then counterexample 2 on every port of both dies
   * - ``open_epoch``
     - 20 to 49 cycles
     - Counterexample 2 on every port of both dies after power-up, and again
       after ``rst_link_n`` of die A alone for 40 ns
   * - ``reset_alone``
     - 12 to 61 cycles, die B's clk_link 80 ppm slow
     - ``rst_link_n`` of die B, then of die A, ``rst_rx{p}_n`` of one port of
       each die and ``presetn`` of die B, each alone at its minimum length in
       traffic on all sixteen directions
   * - ``reset_sweep``
     - 12 to 31 cycles, die B's clk_link 60 ppm fast, random start
     - every reset of both dies together at its minimum, then die B's resets
       swept over the transfers between clocks, then every reset of one die
       together in traffic, three times

Every two-die run checks that words arrive in order, unchanged and never
twice, and that a word is missing only if it was taken before the last
restart of its link. It checks every CRC and link word, that a compressed
word names an entry that the far end committed in the current session, that
the first install of every session carries epoch 1, that a port sends nothing
but init requests for 256 cycles after ``rst_link_n`` once its reset
synchronizers have settled (the top-level runs check the cycles before), that a port restarts
only after a reset or the far end's request, and that no port goes active
while its far end still holds the session from before a reset. At the end it
polls every port's ``STATUS`` until the link is active with its rows clear.
On one port a die it then reads ``STATUS`` as 0x6, and ``TX_WORDS``,
``RX_WORDS``, ``TX_DATA_FLITS``, ``TX_COMPRESSED`` and ``TX_INSTALLS`` against
its own counts since that die's last ``rst_link_n``. The two
compression counters are compared only on a die whose links have not
restarted on a request since its reset, because such a restart drops words
that the port had counted. The fault case ``forge`` changes one body bit of a
data flit in its lane and recomputes the CRC, and must fail on the delivered
word. The fault case ``epoch`` expects epoch 0 for the first install, and must
fail on that check.

.. list-table:: Resets and counterexamples
   :header-rows: 1
   :widths: 30 16 54

   * - Case
     - Reset
     - Runs
   * - alone in mid-traffic
     - ``rst_link_n``
     - two-die ``reset_alone`` (each die alone, the far end in traffic);
       ``reset_link`` (both ends of every link are in the one die)
   * -
     - ``rst_rx{p}_n``
     - ``reset_rx`` (every port); two-die ``reset_alone`` (one port a die)
   * -
     - ``presetn``
     - ``reset_apb``; two-die ``reset_alone``
   * - an access in the first cycle after the reset
     - ``rst_link_n``
     - APB: ``reset_link``, ``reset_apb``, ``reset_all``, two-die
       ``reset_alone`` (CTRL reads its reset value 0x1) and ``holdoff``
       (STATUS reads link state 0). Network: words are offered across every
       reset, and the benches check that ready stays low in reset and that no
       word is taken more than 4 cycles before the link's first data or idle
       flit.
   * -
     - ``rst_rx{p}_n``
     - a flit in the first clk_rx cycle after the release: ``reset_rx``,
       two-die ``reset_alone`` and ``reset_sweep``
   * -
     - ``presetn``
     - ``reset_apb``; two-die ``reset_alone``
   * - alone at its minimum length
     - ``rst_link_n``, 40 ns
     - ``reset_apb``; two-die ``holdoff``, ``open_epoch``, ``reset_alone``,
       ``reset_sweep``
   * -
     - ``rst_rx{p}_n``, 10 ns
     - ``reset_rx``; two-die ``reset_alone``, ``reset_sweep``
   * -
     - ``presetn``, 20 ns
     - ``reset_apb``; two-die ``reset_alone``
   * - all together at their minimum, from a random start state
     - all
     - ``reset_all`` and two-die ``reset_sweep``, both from random register
       and memory contents, then again in traffic
   * - all together, twice, with the links idle
     - all
     - ``reset_all``: the same traffic after each reset must give the same
       flits, handshakes and received words in each of the 720 cycles after
       the release. Between the two resets every bank grants a different port
       last, and the reset returns its round robin to the start of the
       reference model's arbiter, which searches from port 0.
   * - the hold-off
     - ``rst_link_n``
     - every top-level run: every flit with a good CRC in the 261 cycles
       after the release is an init request, and a port's first flit other
       than an init request follows at least 257 request or skip slots, 256 of
       hold-off and one in init before it can have taken the far end's init;
       two-die runs: no other flit within 256 cycles of the release
   * - in each cycle of a transfer between clocks: APB bridge
     - ``presetn``
     - ``reset_apb`` (each third of each pclk cycle of a transfer, 21 steps)
   * -
     - ``rst_link_n``
     - two-die ``reset_sweep`` (each clk_link cycle from 0 to 79 after the
       setup phase); ``reset_apb`` (each cycle to 15, then every fourth to 71,
       and reads of ID, a port's CTRL and each of pages 9 to 15 with the
       reset asserted every 2.5 ns from 0 to 60 ns after PSEL rises, each
       ending with PSLVERR or the register's value, and pages 9 to 15 always
       with PSLVERR)
   * - in each cycle of a transfer between clocks: elastic buffer
     - ``rst_rx{p}_n``
     - ``reset_rx`` and two-die ``reset_sweep`` (each third of the eight
       clk_rx cycles after a data flit arrives, 24 steps)
   * -
     - ``rst_link_n``
     - two-die ``reset_sweep`` (each third of the same eight cycles)
   * - counterexample 1, confirm from the previous session
     - ``rst_link_n`` of one die
     - two-die ``holdoff``
   * - counterexample 2, restart with O = 0
     - ``rst_link_n`` of one die, and restart by a request
     - two-die ``open_epoch`` and ``holdoff``
   * - link model's reset of one port in mid-traffic
     - ``rst_link_n`` of one die
     - two-die ``reset_alone``

The following is not covered:

* Counterexample 1 is reproduced up to its cause and not to its symptom. Its
  trace commits an install while the confirm is in flight. In the design the
  reset port takes nothing from any flit during its hold-off (Init exchange),
  so that confirm never reaches its init exchange and the symptom cannot
  arise. The ``holdoff`` run resets die B with about 200 of die A's confirms
  in the lane and with an install that was committed before the link
  restarted.
* A reset alone starts from a random point of seeded random traffic, not from
  random register contents, because a reset of one domain leaves the other
  domains as they were. Only the resets together start from random contents.
* The two-die runs are outside ``signoff run``, which takes one instance of
  the design, so they count for neither coverage nor mutants and run on the
  RTL only. Their clock gate is a latch model in ``tb/lnk_pair_cells.sv``.
* The lanes never corrupt or lose a flit of their own, and ``phy{p}_rx_valid``
  is always high. Each port's ``clk_rx`` keeps one phase to its sender's
  ``clk_link`` for a whole run, and the frequency offsets are 60 and 80 ppm,
  well inside the 200 ppm that the skip deletion absorbs.
* ``presetn`` is not swept over a transfer in the two-die runs, and the resets
  are not simulated in test mode, where the synchronizers are bypassed.
* Counterexamples 3 to 5 are not reviewed in this table.

.. include:: floorplan.rst
