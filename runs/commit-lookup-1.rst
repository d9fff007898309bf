commit-lookup-1: the second fixed latency in the testbench
==========================================================

The specification bounds the time from a good flit leaving the elastic
buffer to the first lookup that may hit the entries it acknowledges at 6
clk_link cycles (``bench_commit_lookup_max`` in ``signoff/lnk_top.limits.toml``).
The Receive pipeline section argues 4 cycles by construction. The testbench
may not look inside the design, so the figure is taken at the ports, and
each end of the interval is placed where it makes the figure larger.

Method
------

Every run ends with a probe. Each port installs a fresh frame in a set of
its own bank, so that no other port contends for its lookups, and then offers
that frame in 48 words in a row. The probe repeats, up to 16 rounds, until
every port has measured four flits.

* Start: a good data or idle flit on ``phy_rx_data`` whose epoch commits
  installs that the port has sent. The flit is registered at clk_rx edge r0
  and written into the buffer at the next edge r1, and the write pointer
  passes two clk_link flops. With m the first clk_link edge at or after r1,
  the flit leaves at cycle m + 2 at the earliest, and not before one cycle
  after each of the eight non-skip flits ahead of it.
* End: the first word that goes out compressed with the committed frame was
  checked against the pending table in cycle a + 6 of the transmit pipeline,
  a being the cycle in which it was taken. The first check with the commit
  applied is at or before that cycle.
* A case is dropped on ``rst_rx{p}_n`` (and the two clk_rx edges after it),
  on ``rst_link_n``, a rollback or a restart. A run fails if a port measures
  no flit, or if any count exceeds 6.

Results at commit ``71cee59``
-----------------------------

Every run printed ``FIGURE commit_lookup_max 4``, with 4 flits measured on
every port (32 a run) and none left unresolved, so ``bench_commit_lookup_max``,
``bench_min_commit_lookup_max`` and ``bench_max_commit_lookup_max`` are 4 at
both levels. In most runs 4 flits a port also had an uncompressed lookup of
the frame in the cycle before the compressed one, which pins the end exactly
(3 a port in ``init``, none in ``dictionary``, none on ports 6 and 7 in
``ppm``). Where it did not, the 4 is an upper bound. The correction for
queued flits never changed a count (no flit was queued).

A bound of 3 in place of 6 made every run fail with a count of 4, and a probe
cut to fewer rounds than a port needs failed with "port 0 measured no flit".

Not measured: cases in the random traffic of the other runs, whose first
compressed reference to a new frame can come much later than its commit,
so they would bound nothing.
