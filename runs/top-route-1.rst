top-route-1: the top's first tree stage and global route
=========================================================

The top was taken from its placement on the routed partition's views
(``runs/top-place-4.rst``) through the tree stage and into global routing, at
commit ``b28f92e`` with 4 threads (``make final-lnk_top PORT_VIEWS_FROM=``).
Global routing was stopped after five of its thirty overflow iterations.

Clock tree
----------

The joint tap search left the sixteen SRAMs from -33.5 to 161.5 ps ahead of
their launching registers at SS. The refinement that now follows it, one SRAM
at a time with a second pass, brought them to 41.8 to 66.3 ps at SS and 14.1
to 71.5 ps at FF. Each SRAM reached the window at its own turn, but a tap high
in the tree delays the launching registers below it too, and the refinement
measured every try against their mean from before the try. That is fixed in
``b50dce5``. After the tree stage's repair::

   worst slack max 5.79
   worst slack min 5.01
   [INFO RSZ-0032] Inserted 6465 hold buffers.

Of the hold buffers, 1,536 sit on the ``phy{p}_rx_*`` inputs. At the top these
inputs count from the ``clk_rx{p}`` pin, while the partition's view carries its
receive tree's insertion delay in its hold arcs, so the delay that the
partition never added was added in the channels. The partition's receive
budget now counts from its own pin (``doc/constraints.rst``).

Global route
------------

Global routing reported 55,380 of overflow after five iterations, at the die's
east and west edges and over the partitions. Two causes were found, each
confirmed by a global route of the placed top on its own (``global_route
-allow_congestion``):

1. Each partition spans the die, so the 1.08 um between a partition and the
   core edge holds no row. The flow's 6,192 buffers on the network and PHY
   ports stood in the channels, up to 40 um along the edge from both of their
   pins, and their detours filled the 2 um edge strips. These ports now drive
   the partition pins directly (``top_place_post.tcl``); the partition buffers
   each pin itself, against the same driver and load.
2. The global router takes a layer as unreachable where every layer below it
   is blocked. Over the routed abstract (M1 to M6 blocked) it therefore had
   no M7 either, and routed the band's buses to the outer partitions on the
   blocked M3 and M5. The top now reads the abstract without its M6
   obstruction, and closes M6 over each partition by a region adjustment in
   global routing and by an obstruction in detailed routing.

.. list-table::
   :header-rows: 1

   * - Global route of the placed top
     - M7 resource
     - Overflow (M3, M5, M7)
   * - port buffers removed, stock abstract
     - 1.16 M
     - 252,967, 44,234, 996 (10 iterations)
   * - M6 closed by region adjustment, stock abstract
     - 1.16 M
     - 216,736, 39,463, 43,684 (10 iterations)
   * - abstract without M6, M6 closed by region adjustment
     - 3.95 M
     - 0 on M2 and M3 (the other rows of that report were not read)

Not reached: detailed routing, the final report, GDS and every sign-off check
of the top. These come from the next run, on the partition's second pass.
