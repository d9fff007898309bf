top-place-4: top placed on the routed partition's views
=========================================================

The top was synthesized and placed on the views written from the routed
partition (``runs/port-route-2.rst``), at commit ``2017e87`` and 4 threads
(``make final-lnk_top``; this record covers its placement).

The first attempts with those views diverged in global placement, at 8
threads and again at 4::

   [INFO GPL-0041] Total routing overflow: 7041.0563
   [INFO GPL-0042] Number of overflowed tiles: 392060 (52.95%)
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

The routed partition's abstract blocks M1 to M6 over the whole partition,
and the partitions cover 78% of the core, so the routability model saw more
than half of its tiles overflowed, inflated the cells and diverged. The
placed views, written before routing, had left those layers open, which is
why top-place-3 converged. A run with the routability model off (the same
settings otherwise, partition views of port-route-1) placed at once, and the
top now places without it; routing over the partitions is left to M7 and is
judged at global route.

Placed timing, parasitics estimated from placement, ideal clocks::

   slow  setup WNS     10.3  TNS        0.0  hold WNS     15.5
   fast  setup WNS    269.7  TNS        0.0  hold WNS    -19.0
   setup violations 0, hold violations 702

.. list-table::
   :header-rows: 1

   * - Figure
     - top-place-3 (second)
     - top-place-4
   * - partition views
     - placed
     - routed
   * - setup WNS at SS
     - -498.2 ps
     - +10.3 ps
   * - failing setup endpoints
     - 17
     - 0
   * - worst path
     - reset stage to ``u_port7/rst_link_n``
     - APB read-back select
   * - cells after synthesis
     - 26,360
     - 26,384
   * - standard cells placed (taps aside)
     - 35,361
     - 35,367
   * - SLVT share
     - 16.8%
     - 16.8%

The reset stages' paths into the partitions now pass with the two-cycle
bound. Hold at FF (702 endpoints, -19.0 ps) is left to the repair after the
clock tree. Not checked: clock tree, routing and every sign-off check.
