top-route-5: the top on the corrected partition views and the centre-line grid
================================================================================

The top is built again from its floorplan on the routed partition of
``runs/port-route-6.rst``, with its timing views written from the partition's
routed SPEF, by the flow of commit ``fdc2cb6`` (4 threads to the tree, 8 for
routing). Against ``runs/top-route-4.rst`` it changes:

- the partition's views (``flow/scripts/port_views.tcl``): read from the final
  report's SPEF, so the boundary arcs carry the partition's wire loads and the
  recorded clk_link mean behind the pin is 232.5 ps at SS (140.9 ps at FF),
  not 173.3 ps (99.6 ps);
- the top's grid (``flow/scripts/top_pdn.tcl``): M7 offset 5.0 um, a VSS and
  VDD pair 0.4 um either side of the partitions' centre line;
- the bump pattern (``flow/scripts/bump_sources.tcl``,
  ``signoff/lnk_top.power.toml``): columns shared by both supplies, one on the
  centre line;
- the strap ends at the partition edges cut back at the floorplan
  (``POST_PDN_TCL``) rather than in the routed ECO;
- the clock gate balance at the tree stage (``CLOCK_GATE_BALANCE``);
- the receive budgets of ``constraints/lnk_top.sdc`` written against the
  ``clk_rx{p}`` pin (no change in the flow's written constraints).

Synthesis is that of top-route-4, copied: the RTL, the written constraints
and the partition's pins are the same, and the partition's Liberty enters the
top's synthesis only as a black box's pins, which did not change.

Placement
---------

The floorplan and placement checks pass (constraints, setup, 24 macros legal,
supplies connected, placement legal). Placed timing, parasitics estimated
from placement, ideal clocks::

   slow  setup WNS    -88.3  TNS    -4804.4  hold WNS     13.4
   fast  setup WNS    162.2  TNS        0.0  hold WNS    -20.2

against +11.7 ps at SS for top-route-4's placement. Every path of the worst
group starts at one crossbar register, ``u_band/u_xbar/g_port[{1,5}].port_maint``,
and fans out to the eight banks' row match, stage and SRAM address inputs
(12 to 17 cells). The same family was the last setup miss of top-route-4
after its ECO (-15.4 ps into ``u_bank6``'s SRAM address).

Clock tree stage
----------------

The trunk, read from ``4_1_cts`` log::

   Clock trunk: partition pins, final
     SS window 6.8 ps, mean 338.0 ps
     FF window 6.8 ps, mean 226.7 ps
   Clock trunk: before the band balance, partition registers at 573.6 ps (SS) and 370.7 ps (FF), band registers at 514.3 and 330.4 ps
   Clock trunk: the band delayed by 2 stages, 64.5 ps for 59.3 ps
   Clock trunk: final, partition registers at 570.5 ps (SS) and 367.6 ps (FF), band registers at 572.0 and 359.8 ps

With the corrected mean the band is delayed by two BUFx2 stages to meet the
partitions' registers. Top-route-4 put its band at 518.8 ps at SS against a
partition mean taken from the former views as 506.3 ps, which the corrected
views put near 565 ps. The flat insertion delay to the partitions' mean register is
about 571 ps at SS.

After the SRAM taps and legalization the band stands at 577.5 ps against the
partitions' 570.7 ps at SS (362.6 and 367.8 ps at FF). The clock gate balance
delayed 16 of the 40 band gates. Repair at the tree stage (setup margin 30 ps,
hold margin 15 ps, estimated parasitics) ended at +13.92 ps setup and
+15.00 ps hold, with 2,150 hold buffers (top-route-4: 3,488). The stage took
7,959 s at 4 threads.

Global routing
--------------

The route stage first cut the grid's M6 straps across the partitions
(``partition_m6_trim.tcl`` from ``top_route_pre.tcl``, commit ``7f7b6a8``,
to which the run's checkout was moved after its tree stage; the tree stage
does not read that script)::

   Partition M6 trim: 232 M6 straps cut at the partition edges, 419 pieces kept outside them, 8318 vias removed
   Top route: M6 closed over 8 partitions

Global routing ended after its 30 extra iterations with an overflow of 2 on
M6, in one gcell column at x = 242.82 to 243.39 um inside the east end of
``u_port3`` (nets ``net2499`` and ``net2452``, y = 564.3 and 568.3 um), where
M6 is closed over the partition, and stopped with ``GRT-0116``, writing
``5_1_grt-failed.odb``. Wire length 1,087,937 um, 48,644 nets. Its timing was
not read: the failed database keeps no routing guides for
``estimate_parasitics -global_routing``. Detailed routing, the ECO and
sign-off have not run; the overflow at that pin column is the first thing
to look at before they do.

On top-route-4, cutting these straps moved the worst static drop to the east
side strip's output buffers (3.84% and 4.22%), whose M6 pieces no longer
reach M7: with the M7 offset of 2.7 um, the straps nearest the east strip
(x = 244.08 to 250.56 um) stand at 241.4 um (VSS) and 242.2 um (VDD), over
the partitions. With this run's offset of 5.0 um they stand at 243.7 um
(VSS, over the partitions) and 244.5 um (VDD, in the east strip), and in the
west strip (x = 0 to 6.48 um) at 6.1 um (VSS) only, so each side strip has an
M7 strap of one supply alone. The grid must give both strips both supplies
on M7, or keep the strips' M6 joined to M7, before this run is routed.
