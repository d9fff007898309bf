checks-bad-input: the flow checks and the floorplan check on bad inputs
======================================================================

Each check was run once on an input broken on purpose, from the placed
partition of port-place-2.

``scripts/check_floorplan.py`` with the settings in
``tests/cases/check_floorplan/port_wrong_layer.mk``, which raise the top
routing layer to M7, exits with 1::

   Check routing layers (top M6): FAIL, 1 problems
     MAX_ROUTING_LAYER is M7, the specification's top layer is M6
   check_floorplan: lnk_port FAILED: routing layers (top M6)

On a copy of the placed database in which ``phy_tx_data[7]`` was moved to the
south edge, it exits with 1::

   Check pins by interface and edge, in port order: FAIL, 1 problems
     phy_tx_data[7] is on the south edge, wanted east

``flow/scripts/flow_checks.tcl`` was run on a copy of the placed database with
the odd replay SRAM moved onto the even one and one cell's VDD pin
disconnected, and with a copy of the SDC that names a pin that does not exist.
It exits with 1 and reports every fault::

   Check constraints match the design: FAIL, 2 problems
     [WARNING STA-0363] pin 'u_tx/no_such_register/D' not found.
     [WARNING STA-0473] no valid objects specified for -to.
   Check macro placement is legal (2 macros): FAIL, 1 problems
     u_tx/u_replay/u_ram_even/u_macro and u_tx/u_replay/u_ram_odd/u_macro overlap or break their keep-out
   Check supplies are connected: FAIL, 1 problems
     u_ctrl/_56_/VDD is not on VDD
   Check placement is legal: FAIL, 1 problems
     DPL-0033

The unconstrained case needed no broken input: the committed constraints give
``rst_link_n`` and ``rst_rx_n`` no input delay, and ``check_setup`` fails on
them at both levels.

``flow/scripts/top_regrid.tcl`` was run on top-route-5's regridded tree-stage
database with a copy of ``top_pdn.tcl`` whose grid ends on M8 (no M9 straps,
pins on M8). It exits with 1::

   Top regrid: after, VDD 24406 boxes 63913 vias, VSS 24746 boxes 64918 vias
   Error: top_regrid.tcl, 77 Top regrid: VDD has no M9 straps

``flow/scripts/port_buffer_align_run.tcl`` was run on the placed partition
(``lnk_port``'s ``3_place.odb``), which holds no partition instance and so no
port buffer beside a partition pin. It exits with 1::

   Error: port_buffer_align_run.tcl, 14 Port buffer align: found no port buffer beside a partition pin

Only the settings case is kept, because the broken databases are built from
the flow's own output.
