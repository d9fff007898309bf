top-place-2: top placed again after the bank fix
================================================

The top was synthesized and placed again from a clean clone at commit
``1675699`` (the bank's maintenance grant taken off the compare path, the
register bus registered in the partition, resets given an arrival, and the
test controls bounded in the flow SDC), with the partition's views from its
placement at PENDING_DEPTH 8. Synthesis to placement took 9 min 58 s at 8
threads, and ``check_floorplan.py`` passed.

SS, parasitics estimated from placement, ideal clocks::

   slow  setup WNS  -3297.5  TNS   -10388.9  hold WNS     20.7
   fast  setup WNS  -3238.5  TNS    -3458.9  hold WNS    -15.8
   setup violations 49, hold violations 642

.. list-table::
   :header-rows: 1

   * - Figure
     - top-place-1
     - top-place-2
   * - failing setup endpoints at SS
     - 4,701
     - 49
   * - worst path between registers
     - -161.6 ps
     - -173.7 ps
   * - cell area
     - 4,605 um2
     - 4,609 um2
   * - SLVT share
     - 15.2%
     - 15.2%

Bounding ``scan_en`` and ``test_mode`` in the flow SDC removed 4,650 of the
failing endpoints. What is left falls in two groups.

Reset paths (39 endpoints): ``presetn`` reaches ``apb_pready`` through the
reset synchronizer's test bypass, which the flow SDC leaves live, and
``rst_link_n`` reaches each partition's ``rst_link_n`` pin and, through the
partition's view, ``net{p}_rx_valid``. These are bounded by the 903 ps reset
bound counted from the pin, and the partitions furthest from the band's west
edge miss by up to 371 ps. They need the reset distributed as a timed tree
from the band, or a bound that the specification can justify, and are open.

Band paths (10 endpoints): the compare stage of bank 7 (the bank furthest from
the crossbar's response registers) through the four-way compare and the
response select into ``u_band/u_xbar/lkup_rsp_*``, 15 to 17 cells of which 9
or 10 logic, miss by up to 174 ps. The fix that top-place-1 called for moved
the maintenance grant off this stage but not the compare-to-response wire. The
next step is to register the compare result beside each bank and move the
response select into the cycle that crosses back to the partition, which the
stage table's cycle 5 allows only if the partition's response register takes
the select. Not tried in this run.

Not checked: clock trees, hold repair, routing and every sign-off check.
