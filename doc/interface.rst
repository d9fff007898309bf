Cloverdale-LNK interface
========================

This document gives what you see at every port and register of ``lnk_top``
and of the partition ``lnk_port``. Formats and protocol rules are in the
specification (``doc/plan.rst``). Every signal is active high unless its name
ends in ``_n``.

Top-level ports
---------------

Each port ``p`` (0 to 7) has its own network and PHY interfaces. The network
interfaces are on the west edge and the PHY interfaces on the east edge, beside
partition ``p``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``clk_link``
     - in
     - 1
     -
     - link clock, 0.903 ns
   * - ``rst_link_n``
     - in
     - 1
     - async
     - reset of every clk_link register
   * - ``net{p}_tx_valid``
     - in
     - 1
     - clk_link
     - a network word is offered
   * - ``net{p}_tx_ready``
     - out
     - 1
     - clk_link
     - the port takes the word in this cycle
   * - ``net{p}_tx_data``
     - in
     - 192
     - clk_link
     - network word; bit 191 marks a request, bits 51 to 0 its address
   * - ``net{p}_rx_valid``
     - out
     - 1
     - clk_link
     - a received word is offered
   * - ``net{p}_rx_ready``
     - in
     - 1
     - clk_link
     - the network takes the word in this cycle
   * - ``net{p}_rx_data``
     - out
     - 192
     - clk_link
     - received network word, equal to the word sent
   * - ``phy{p}_tx_data``
     - out
     - 192
     - clk_link
     - one flit every cycle, straight from a register
   * - ``clk_rx{p}``
     - in
     - 1
     -
     - recovered receive clock, 0.903 ns within 100 ppm
   * - ``rst_rx{p}_n``
     - in
     - 1
     - async
     - reset of the receive front end of port ``p``
   * - ``phy{p}_rx_valid``
     - in
     - 1
     - clk_rx{p}
     - ``phy{p}_rx_data`` holds a flit
   * - ``phy{p}_rx_data``
     - in
     - 192
     - clk_rx{p}
     - received flit
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 10 ns
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - pclk
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - page in bits 11 to 8, register in bits 7 to 2
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - read data, valid with ``apb_pready``
   * - ``apb_pready``
     - out
     - 1
     - pclk
     - the access ends in this cycle
   * - ``apb_pslverr``
     - out
     - 1
     - pclk
     - the access failed and had no effect
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - 0 in functional mode, 1 in shift mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 34
     - clk_test
     - scan chains; chains ``4p`` to ``4p+3`` are partition ``p``'s

Network interfaces
~~~~~~~~~~~~~~~~~~

A word moves in a cycle in which valid and ready are both high. The transmit
side never takes a word while its port is in reset, in the init exchange, or
between a NAK and the end of its replay, and it withdraws ready whenever a word
would miss the 13-cycle bound. Valid may be held high without ready.

The receive side delivers words in the order they were sent. The network must
drain ``net{p}_rx`` without waiting for ``net{p}_tx_ready`` on any port. A
network that holds ``net{p}_rx_ready`` low makes the far end's flits be refused
and replayed, which is correct but costs throughput.

At a link restart (either end's reset, or an init request from the far end),
words that the transmitter had accepted but not yet sent, and every word not
yet acknowledged, can be lost. Words delivered after the restart are still in
order, and none is delivered twice.

PHY interfaces
~~~~~~~~~~~~~~

``phy{p}_tx_data`` carries a flit in every clk_link cycle once ``rst_link_n``
is released, idle flits when nothing else is due. It is zero, a flit with a CRC
error, while the port is in reset and until its first init request, at most
eight cycles after ``rst_link_n`` rises. ``phy{p}_rx_valid`` may be low in any
cycle, and the flit is then ignored.

Partition ports
---------------

``lnk_port`` has the top's per-port interfaces under the names ``net_tx_*``,
``net_rx_*``, ``phy_tx_data``, ``clk_rx``, ``rst_rx_n``, ``phy_rx_*``, and the
band-facing buses below. ``scan_in`` and ``scan_out`` are 4 bits wide.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - ``lkup_req_valid``
     - out
     - 1
     - a request to the port's dictionary
   * - ``lkup_req_op``
     - out
     - 2
     - 0 lookup, 1 invalidate a way, 2 clear a row
   * - ``lkup_req_set``
     - out
     - 6
     - set; bank ``set mod 8``, row ``8p + set/8``
   * - ``lkup_req_frame``
     - out
     - 40
     - page frame, address bits 51 to 12
   * - ``lkup_req_way``
     - out
     - 2
     - way to invalidate
   * - ``lkup_req_perm``
     - out
     - 1
     - the lookup may install on a miss
   * - ``lkup_rsp_grant``
     - in
     - 1
     - the request won its bank
   * - ``lkup_rsp_hit``, ``lkup_rsp_way``
     - in
     - 1, 2
     - the frame is valid in that way
   * - ``lkup_rsp_done``
     - in
     - 1
     - lookup: the frame was installed in ``lkup_rsp_way``; invalidate and clear: done
   * - ``cpy_rd_valid``, ``cpy_rd_index``
     - out
     - 1, 8
     - read one committed copy entry
   * - ``cpy_rd_frame``
     - in
     - 40
     - the entry read
   * - ``cpy_wr_valid``, ``cpy_wr_index``, ``cpy_wr_frame``
     - out
     - 1, 8, 40
     - write one committed copy entry
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 1, 6, 32
     - register access, one-cycle request
   * - ``reg_ack``, ``reg_rdata``
     - out
     - 1, 32
     - answer two cycles after the request

``lkup_rsp_*`` belongs to the request that was on ``lkup_req_*`` exactly three
cycles earlier, and ``cpy_rd_frame`` to the read that was on ``cpy_rd_*`` three
cycles earlier. A port asserts at most one of ``cpy_rd_valid`` and
``cpy_wr_valid`` in a cycle. A response is given for every request, so the
port counts a request that gets no grant as lost.

Registers
---------

APB page 0 to 7 selects a port's registers and page 8 the top's. Pages 9 to 15
end with PSLVERR. An access takes at least two pclk cycles plus the bridge's
crossing into clk_link and back.

.. list-table:: Port registers
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Function
   * - 0x00
     - CTRL
     - read/write
     - 0x1
     - bit 0 compress enable (while 0, no lookup is issued); bit 1 write 1 to
       invert bit 0 of the next flit's CRC; bit 2 write 1 to clear every
       counter; bits 1 and 2 read 0
   * - 0x04
     - STATUS
     - read
     - 0x0
     - bits 1:0 link state (0 reset or hold-off, 1 init, 2 active);
       bit 2 rows clear; bit 3 NAK pending or replay in progress; bit 4
       receiver waiting for a replay
   * - 0x08
     - TX_WORDS
     - read
     - 0
     - words accepted on ``net_tx``
   * - 0x0C
     - TX_COMPRESSED
     - read
     - 0
     - words compressed, counted as the word header is written
   * - 0x10
     - TX_INSTALLS
     - read
     - 0
     - installs made, counted as the word header is written
   * - 0x14
     - TX_LOOKUPS
     - read
     - 0
     - lookups issued
   * - 0x18
     - TX_LOOKUP_WINS
     - read
     - 0
     - lookups granted by their bank
   * - 0x1C
     - TX_DATA_FLITS
     - read
     - 0
     - new data flits sent
   * - 0x20
     - TX_REPLAYED_FLITS
     - read
     - 0
     - data flits sent again
   * - 0x24
     - TX_NAKS
     - read
     - 0
     - NAKs acted on; a restart can stop the replay before it starts
   * - 0x28
     - TX_SKIPS
     - read
     - 0
     - skip flits sent
   * - 0x2C
     - RX_WORDS
     - read
     - 0
     - words delivered on ``net_rx``
   * - 0x30
     - RX_ACCEPTED_FLITS
     - read
     - 0
     - data flits accepted
   * - 0x34
     - RX_CRC_ERRORS
     - read
     - 0
     - flits with a CRC error that leave the elastic buffer, in every link and
       receiver state
   * - 0x38
     - RX_NAKS
     - read
     - 0
     - NAKs started
   * - 0x3C
     - RX_SKIPS_DELETED
     - read
     - 0
     - skip flits deleted by the elastic buffer
   * - 0x40
     - RX_QUEUE_REFUSALS
     - read
     - 0
     - flits refused for lack of a receive-queue entry

Counters are 32 bits and wrap. A link restart drops counted words that have not
been sent. Other offsets read 0, and writes to read-only registers are ignored.

.. list-table:: Top registers (page 8)
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Function
   * - 0x00
     - ID
     - read
     - 0x4C4E4B01
     - block identifier
   * - 0x04
     - SCRATCH
     - read/write
     - 0
     - free for software; cleared by ``rst_link_n``

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - two or more ports on one bank in a cycle
     - one is granted by round robin, starting after the last granted port;
       the others get no grant, so their words go out uncompressed and install
       nothing
   * - a lookup and an install on one row in consecutive cycles
     - the lookup reads through the write buffer and sees the install; the
       pending table makes a hit on it count as a miss until it commits
   * - an install while the bank's write buffer is full
     - no install; the word goes out uncompressed and the permission is released
   * - a maintenance operation and other ports' lookups on one bank
     - the maintenance operation goes first, and is granted only when the
       write buffer is empty, so a granted one is always done; while it waits,
       the bank grants no lookup for up to 8 cycles
   * - a maintenance operation and a word's lookup in one port's request slot
     - the maintenance operation goes first; the word's lookup is not issued
   * - a commit write and a decompression read of one copy entry
     - decided by stream order: a word before the install reads the old frame,
       and a word after it gets the new frame from the shadow copy or the SRAM
   * - a decompression read and a shadow-copy write in one cycle
     - the read goes first; the write waits for a cycle with no read
   * - an APB access while the clk_link logic is in reset
     - ends at once with PSLVERR and has no effect; the APB side sees the
       release of ``rst_link_n`` through a synchronizer, so an access that
       starts within four pclk cycles (40 ns) of the release can still end so
   * - an APB access while ``presetn`` is asserted
     - not taken; ``apb_pready`` stays low
   * - ``presetn`` or ``rst_link_n`` in the middle of an APB access
     - the access is lost, although a write may already have reached the
       port; the next access after both resets are released
       completes normally, apart from the 40 ns after ``rst_link_n`` above
   * - a network word offered during a reset or the init exchange
     - not taken; ready stays low
   * - ``rst_rx{p}_n`` and the flits received around it
     - flits in the elastic buffer, and those arriving until the second clk_rx
       edge after the release, are lost and recovered by NAK and replay
