top-place-2: top on the current RTL
===================================

Synthesis gave 26,091 cells (23,419 without buffers, ties, SRAMs and
partitions) with 4,138 flops and 40 clock gates, against the estimate of
18,000. The top was placed with the abstract and timing views of
port-place-3. Floorplan and placement took 7 min 45 s with synthesis.
``check_floorplan.py lnk_top`` passed: 33.6% utilization outside the
partitions, chains of 4,052 flops on ``clk_link`` and 82 on ``pclk``.

::

   slow  setup WNS  -4317.9  TNS -3050948.2  hold WNS     18.6
   fast  setup WNS  -4221.8  TNS -1852022.9  hold WNS    -17.2

Of the 4,681 failing endpoints at SS, 4,192 start at ``scan_en``, 462 at
``test_mode``, 15 at ``rst_link_n`` and one at ``presetn``. The flow's mode
leaves the test controls free and times them at the 903 ps period, across a
die 975 um tall, so these paths say nothing about the function. The worst,
``test_mode`` to ``apb_pready`` at -4,318 ps, is launched on clk_link and
captured on pclk with no bound between the two clocks.

Eleven failing endpoints start at registers. The worst path between registers
is -161.6 ps:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Slack
     - Cells (logic)
   * - ``u_band/u_bank7/buffer_valid``
     - ``u_band/u_xbar/lkup_rsp_way[4]``
     - -161.6 ps
     - 16 (10)
   * - ``u_band/u_bank7/buffer_valid``
     - ``u_band/u_xbar/lkup_rsp_way[2]``
     - -147.0 ps
     - 16 (10)
   * - ``u_band/u_bank7/buffer_valid``
     - ``u_band/u_xbar/lkup_rsp_hit[2]``
     - -114.8 ps
     - 15 (9)

Bank 7 stands at the east end of the southern bank row, the farthest bank from
the crossbar's response registers, so its write-buffer bypass into the
response select is the longest wire in the band. Inside the banks, 9
endpoints of bank 7 and 2 of bank 6 fail by up to 14.8 ps.

Standard cells: 36,530 (taps aside), 4,618 um2, 15.2% SLVT. The flow checks
fail only on ``check_setup``. Not run: clock tree, routing, hold repair, IR
analysis.
