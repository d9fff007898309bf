port-place-3: partition at PENDING_DEPTH 8, register bus registered
====================================================================

This run takes the partition from an empty build folder through placement at
8 threads, after three changes: PENDING_DEPTH set from 16 to 8, the register
bus registered at the partition pins, and an arrival given to both resets in
the SDC. It took 6 min 51 s.

Cell count and PENDING_DEPTH
----------------------------

PENDING_DEPTH sets the pending table and the shadow copy. The accepted range is
8 to 24, and the value nearest to the 23,000-cell estimate is the smallest.

.. list-table::
   :header-rows: 1

   * - PENDING_DEPTH
     - Cells after synthesis
     - Without buffers, ties, SRAMs
     - Flops
     - Run
   * - 16
     - 40,122
     - 37,088
     - 8,939
     - port-place-2
   * - 8
     - 37,545
     - 34,732
     - 8,449
     - port-place-3

Even at 8 the partition stays 1.6 times its estimate. The named storage alone
is about 5,600 flops (elastic buffer 8 x 192, receive queue and output register
9 x 192, decompression pipeline, ingress delay line and packer words), which
the estimate did not allow for. No function was cut to reach it.

Placed timing
-------------

SS, parasitics estimated from placement, ideal clocks::

   slow  setup WNS      1.3  TNS        0.0  hold WNS     37.5
   fast  setup WNS    163.3  TNS        0.0  hold WNS     -9.5
   setup violations 0, hold violations 33

.. list-table::
   :header-rows: 1

   * - Figure
     - port-place-2
     - port-place-3
   * - setup WNS at SS
     - -154.7 ps
     - +1.3 ps
   * - failing setup endpoints
     - 38
     - 0
   * - standard cells placed
     - 39,724
     - 37,205
   * - cell area
     - 6,187 um2
     - 5,795 um2
   * - SLVT share
     - 23.7%
     - 24.1%
   * - utilization
     - 45.7%
     - 43.7%

The worst path starts at ``net_rx_ready`` and ends in the receive
reservation count (``u_rx/u_unpack/reserved``) through 10 cells, against the
500 ps input budget of the network edge. The worst path between registers runs
from the even replay SRAM's read data through the replay mux and the CRC into
the flit register with 47.7 ps to spare.

A first try of the reset arrivals used 450 ps. Since the reset's bound counts
from that arrival, and the flow leaves ``test_mode`` free so that the reset
bypass is live, it put 851 endpoints up to 306 ps short. The arrival is now
50 ps, the specification's minimum input delay.

Not checked: the 33 hold misses at FF (up to 9.5 ps, on input ports, before
any hold repair), clock trees, routing and every sign-off check.
