top-place-3: band results beside the banks, retimed partition resets
=====================================================================

Two placements of the top at 4 threads, with the partition's views from its
placement (``make place-lnk_top PORT_VIEWS_FROM=placed-views-lnk_port
FLOW_CORES=4``). They test the RTL changes that top-place-2 called for. Each
took about 12 minutes from synthesis, and ``check_floorplan.py`` passed both.
The thread count differs from the release flow (8), so the figures are not
reproduced exactly by ``make``.

First placement
---------------

The crossbar's response registers moved into the dictionary banks, and the
crossbar selects each port's result from them in the next cycle. Each
partition took ``rst_link_n`` from a clk_link register at the top
(``g_port_reset[p].u_stage``), and the reset bound ended at registers and the
receive-reset pins. The flow parked ``test_mode`` low::

   slow  setup WNS   -221.6  TNS    -4032.1  hold WNS     25.7
   fast  setup WNS     15.5  TNS        0.0  hold WNS    -12.8
   setup violations 110, hold violations 595

The band's response paths no longer fail. What was left:

- Bank 3 (``buffer_valid`` to the SRAM address, 15 cells, -127 ps): the bank's
  busy flag went to the crossbar's maintenance grant and came back as the
  granted row, twice across the band, ahead of the SRAM address.
- The reset stages, placed near the band, missed by up to 222 ps on their way
  to the far partitions' pins and through them to ``net{p}_rx_valid``.

Second placement
----------------

The crossbar now offers each bank its request before the bank's busy flag is
known, and the bank takes a maintenance offer only when it is not busy, so
busy stays inside the bank. A hook moves each reset stage beside its
partition's ``rst_link_n`` pin after global placement::

   slow  setup WNS   -498.2  TNS    -2689.8  hold WNS     16.5
   fast  setup WNS   -131.8  TNS     -155.6  hold WNS    -18.4
   setup violations 17, hold violations 686

Every band path now passes, and only the APB read-back path (-13 ps) fails
among registers of the top. The 16 other endpoints are the reset stages'
paths into the partitions::

   g_port_reset[7].u_stage/held_n$_DFF_P_/QN (SDFHx1)    148.9 ps
   ...
   u_port7/rst_link_n (lnk_port)                        646.4 ps arrival
   library setup time                                  -667.9 ps

The partition's view asks for ``rst_link_n`` 668 ps before the edge, because
its own bound reaches every flop through the reset synchronizer's clear. That
assertion needs no single-cycle timing: the retimed reset holds each level for
at least two cycles, and the minimum reset length is 44 cycles. The SDC now
gives the paths from the reset stages two cycles, with an assertion in
``lnk_reset_stage`` that each level lasts two cycles, and a test that shows the
assertion failing on a one-cycle pulse (``tests/test_reset_stage.py``). That
change has not been placed yet.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-place-2
     - first
     - second
   * - setup WNS at SS
     - -3297.5 ps
     - -221.6 ps
     - -498.2 ps (reset stages), -13.0 ps among registers
   * - failing setup endpoints
     - 49
     - 110
     - 17
   * - worst band path
     - -173.7 ps
     - -127.2 ps
     - none failing
   * - standard cells placed (taps aside)
     - 36,530
     - 34,667
     - 35,361
   * - SLVT share
     - 15.2%
     - 21.3%
     - 16.8%

Not checked: clock trees, hold repair, routing and every sign-off check.
