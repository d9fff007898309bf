port-place-1: first placement of the partition
==============================================

The first synthesis of the full ``lnk_port`` RTL gave 40,454 cells against the
estimate of 23,000 (37,318 without buffers, ties and SRAMs), with 8,913 flops
and 5,595 um2 of standard cells. The outline of ``doc/floorplan.rst`` was
derived from it, 242.784 x 87.48 um, in place of the 210 x 72 um estimate. At
placement the utilization was 45.6%, inside the 42 to 50% window.

The flow checks after placement failed on the supplies::

   Check supplies are connected: FAIL, 5148 problems
     u_rx/u_decomp/place4721/VDD is not on VDD
     place4718/VSS is not on VSS

The buffers that timing-driven placement and ``repair_design`` add have no
supply connections until a later stage runs ``global_connect``. A
``POST_DETAIL_PLACE_TCL`` hook (``flow/scripts/place_supply.tcl``) now runs it
before the placed database is written. After a new detailed placement step::

   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.
   Check supplies are connected: ok
   Check placement is legal: ok

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - cells with open supply pins
     - 2,574
     - 0
   * - setup WNS at SS
     - -175.4 ps
     - -175.4 ps
   * - SLVT share of cells
     - 25.3%
     - 25.3%

The one check still failing is ``check_setup``, because the constraints give
``rst_link_n`` and ``rst_rx_n`` no input delay. At the floorplan the same
check also found 8,906 open SI pins, which are stitched only after global
placement, so the floorplan check now lets open SI pins pass and the check
after placement does not.
