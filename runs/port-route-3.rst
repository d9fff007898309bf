port-route-3: the partition's second pass
==========================================

The partition was built from the sources to its views (``make views-lnk_port``,
8 threads) at commit ``118c41a``, and ``signoff run signoff/lnk_port.toml``
ran on it in full. Against ``runs/port-route-2.rst`` it brings four changes:

* register arrays mapped to flops before synthesis widens them
  (``synth_arrays.tcl``), so flops keep their RTL names;
* a buffer beside each scan input pin, placed by the stitch;
* the receive budget counted from the ``clk_rx`` pin, so that the partition
  delays the receive data by its own tree's insertion delay;
* each SRAM tap refined on its own after the joint search.

Sign-off::

   SIGNOFF FAIL lnk_port (not signed off): 23 passed; failed: rtl, electrical;
   open: clocks, record

``rtl`` and ``port_buffers`` now pass, and fail only because their rows still
stood in ``signoff/pending``::

   fail pending/*: nothing fails under the pending row lnk_port:rtl: remove the row
   note: not a full proof: 66 of 26397 compare points rest on 20000 random cycles
   fail pending/port_buffers: nothing fails under the pending row lnk_port:electrical:port_buffers

.. list-table::
   :header-rows: 1

   * - Figure
     - port-route-2
     - port-route-3
   * - setup slack SS / TT / FF
     - +18.3 / +112.8 / +150.9 ps
     - +26.6 / +120.8 / +153.0 ps
   * - hold slack SS / TT / FF
     - +10.0 / +6.9 / +0.2 ps
     - +6.4 / +9.3 / +3.0 ps
   * - ``rtl``
     - 2 outputs, 712 registers differ
     - passes (66 CRC points on random runs)
   * - ``port_buffers``
     - 4 scan inputs unbuffered
     - passes
   * - port skew, clk_link, SS
     - 49.6 ps (118 over)
     - 77.9 ps (95 over)
   * - pins over the 0.32 ns slew limit at SS
     - none
     - 3 pins in ``u_tx/u_builder/u_crc``, worst 0.3209 ns
   * - SRAM leads at SS after the tree stage
     - 53.4 and 49.1 ps
     - 71.6 and 73.0 ps
   * - hold buffers after the tree stage
     - 652
     - 2,285
   * - IR drop
     - 0.80%
     - 0.68%
   * - power (TT, workload)
     - 36.0 mW
     - 36.3 mW
   * - utilization
     - 45.3%
     - 45.9%
   * - DRC, router violations
     - 0, 0
     - 0, 0

The receive inputs' hold is now repaired inside the partition, which accounts
for most of the 1,600 extra hold buffers. Two misses are new. The port skew
grew, because the late east-end leaves (``runs/port-route-4.rst``) were not yet
balanced in this pass. The SRAM taps ended at 71.6 and 73.0 ps, outside the
50 to 58 ps window, because the refinement then measured each try against the
launching registers' mean from before the try (fixed in ``b50dce5``, after this
run started). Three signal pins in the CRC tree exceed the slew limit by under
1 ps at SS.

The top's second pass (``runs/top-route-2.rst``) is built on these views.
