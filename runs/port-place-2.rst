port-place-2: partition through placement from a clean build
============================================================

This run repeats the partition's CI sequence from an empty build folder on the
RTL of the day, at 8 threads: synthesis, cell count and scan swap, floorplan,
flow checks, placement, flow checks, placed timing, the floorplan check and
the two timing views. It took 8 min 48 s.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - synthesis
     - 1:17
   * - cell count and scan swap
     - 0:04
   * - floorplan, macros, taps, grid
     - 1:09
   * - flow checks after floorplan
     - 0:19
   * - placement
     - 3:55
   * - flow checks after placement
     - 0:57
   * - placed timing
     - 0:29
   * - check_floorplan.py
     - 0:06
   * - views, slow and fast
     - 0:32

Synthesis gave 40,122 cells (37,088 without buffers, ties and SRAMs), of
which 8,939 flops and 55 clock gates. The placed partition has 39,724 standard
cells (taps aside) in 6,187 um2, with 23.7% of them SLVT, and a utilization of
45.7%. ``check_floorplan.py`` passed every check, with chains of 1,745 flops
on ``clk_rx`` and 2,387 on each ``clk_link`` chain.

Timing at SS with parasitics estimated from placement and ideal clocks::

   slow  setup WNS   -154.7  TNS    -4720.4  hold WNS     37.5
   fast  setup WNS     20.7  TNS        0.0  hold WNS     -5.5

   Failing endpoints at the slow corner by start and end unit
     port -> u_regs                                   35 endpoints, worst   -154.7
     port -> u_rx/u_unpack                             3 endpoints, worst    -21.8

Every path between registers meets timing. The worst has 45.6 ps to spare,
``u_tx/u_builder/write_payload[126]`` to ``u_tx/u_builder/flit_q[30]``
through 12 cells, 10 of them logic. All failing paths start at an input port:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Slack
     - Cells (logic)
     - Unit
   * - ``reg_addr[4]``, band-side input budget 650 ps
     - ``u_regs/reg_rdata[4]``
     - -154.7 ps
     - 9 (6)
     - ``u_regs``, read multiplexer decoded straight from the port
   * - ``reg_addr[0]`` and ``reg_addr[2]``
     - ``u_regs/reg_rdata[*]``, 35 endpoints
     - -150 to -155 ps
     - 7 to 10 (4 to 6)
     - ``u_regs``
   * - ``net_rx_ready``, network input budget 500 ps
     - ``u_rx/u_unpack/reserved[2]``
     - -21.8 ps
     - 9 (5)
     - ``u_rx/u_decomp`` queue pop into the ``u_rx/u_unpack`` reservation count

These need a register at the port in ``lnk_port_regs`` and ``lnk_rx_unpacker``
or a smaller input budget. The flow does not change the RTL.

Not run: clock tree, routing, hold repair. The floorplan and placement checks
of ``check_setup`` still fail on the missing input delays of ``rst_link_n``
and ``rst_rx_n``, so ``make place-lnk_port`` stops after the floorplan until
the constraints give them one. This run took its verdicts from the logs and
went on.
