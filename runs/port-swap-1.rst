port-swap-1: scan swap in the floorplan step
============================================

The first floorplan of ``lnk_port`` on the full RTL swapped the flops for
their scan twins in a ``POST_FLOORPLAN_TCL`` hook. The swap cannot use
``swapMaster``, because SDFH has two pins more than DFFHQN, so it destroys
each flop and creates the twin under the same name. The macro step then
stopped while reading the floorplan's SDC::

   [ERROR STA-0562] get_clocks -to is not a known keyword or flag.
   Error: 2_1_floorplan.sdc, 2034 STA-0562

The SDC written after the floorplan held exceptions with an empty ``-from``
list::

   set_max_delay -ignore_clock_latency\
       -from \
       -to [get_clocks {clk_link}] 903.0000

The session had read ``constraints/lnk_port.sdc`` before the hook ran. Its
crossing bounds name the synchronizer registers, and deleting those instances
took them out of the exceptions, so the bounds were lost in the session and
the written SDC could not be read again.

The swap now runs in a session of its own on ``1_synth.odb``, before any step
reads the constraints (``flow/scripts/scan_swap.tcl``, called by the
``synth-LEVEL`` targets). The recreated flops keep their names, so the
floorplan step's SDC matches them.

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - where the swap runs
     - POST_FLOORPLAN_TCL, SDC already read
     - own session on 1_synth.odb
   * - crossing bounds in 2_1_floorplan.sdc
     - empty ``-from`` lists
     - as in the source SDC
   * - floorplan
     - stopped at macro placement
     - completed, port-place-1

Not checked here: the equivalence of the swapped netlist, which sign-off
judges.
