top-place-1: first floorplan and placement of the top
=====================================================

The top was synthesized with ``lnk_port`` as a black box (26,020 cells, 23,234
without buffers, ties and macros, against the estimate of 18,000) and placed
with the partition's abstract and timing views from port-place-1.

Three steps failed before the floorplan held.

The macro placer runs after the script has fixed every macro, and it rejects a
fixed macro that does not fit the core with its own halo::

   [ERROR MPL-0006] Found macro that does not fit in the core.
   Name: u_port0
      Width  |            262.78 |   244.94

``MACRO_PLACE_HALO`` is now 0 0 at the top. It serves only that check, since
every macro is placed by ``flow/scripts/top_macros.tcl``.

The row cutting left rows inside the keep-out of ``u_port3`` and ``u_port4``
wherever it overlapped the keep-out of a copy SRAM at the band edge (rows from
381.24 um, the partition's edge, instead of 383.4 um). The grid then found
rails it could not join::

   [WARNING PDN-0178] Remaining channel (35.9640, 380.6910) - (54.9180, 381.7890) on M2 for nets: VSS
   [ERROR PDN-0179] Unable to repair all channels.

The copies now stand two keep-outs in from the band edge, so that the two
keep-outs meet without overlapping, and the gaps between the band's macro rows
shrink from 10.28 um to 8.84 um. Both grids then pass ``check_power_grid``.

The stock tap step put a checkerboard 50 um apart in every other channel row.
The tap script now replaces the 594 stock taps in the six channels by 1,380 of
its own, 20 um apart in every row and staggered by 10 um.

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - macro step
     - MPL-0006
     - passes, all 24 macros fixed
   * - rows in partition keep-outs
     - 40
     - 0
   * - grid
     - PDN-0179
     - VDD and VSS connected
   * - taps in the channels
     - 594, checkerboard
     - 1,380, every row

Placed results: 36,332 standard cells (taps aside) in 4,605 um2, 14.5% SLVT,
33.5% utilization of the core outside the partitions, chains of 4,052 flops on
``clk_link`` and 82 on ``pclk``. ``check_floorplan.py lnk_top`` passed.

Timing at SS with estimated parasitics and ideal clocks::

   slow  setup WNS  -4315.1  TNS -3210973.3  hold WNS     23.2
   fast  setup WNS  -4230.3  TNS -1960850.1  hold WNS    -14.9

Nearly all of it starts at the test controls and resets, which the flow's mode
leaves free and times at 903 ps: ``test_mode`` to ``apb_pready`` (-4,315 ps,
through the reset synchronizer's bypass in ``u_apb``, launched on clk_link and
captured on pclk with no bound between them), ``presetn`` to ``apb_pready``
(-3,272 ps), ``test_mode`` to each ``u_portN/test_mode`` (-1,543 ps at port 7)
and ``scan_en`` to the SE pins of the band (-1,239 ps through 13 buffers).
Between registers the worst path is inside ``u_band/u_bank7``:
``stage_op[0]`` to ``row_match``, -205.7 ps through 22 cells, 11 of them logic,
with 56 more endpoints of that bank below zero and one in ``u_bank6``.

Not run: clock tree, routing, hold repair, IR analysis of the M7 to M9 grid.
The flow checks still fail on ``check_setup``: ten resets without input delay
and the 16 reset pins of the partitions, which the timing views leave
unconstrained.
