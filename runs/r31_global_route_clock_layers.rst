The global route of 3d2516a: clock nets beside the lane 4 halo, clock layers and the training queue's clock gates
================================================================================================================

r30 left the build of 3d2516a (``make signoff THREADS=10 DROUTE_END_ITER=14``, build folder of that run) at its
global route, which ended with 197 overflows, 191 of them on M5, and the stage failed. This record reads where the
overflows lie and why, and follows the changes made for them to the global route.

Where the overflows lie
-----------------------

The flow's global route stops on overflow before it writes a database, and the router's congestion report names only
the two-dimensional overflows of its last iteration (four spots with an overflow of 1, in the strip below the lane
3 and 4 columns), not the 191 on M5. A scratch session ran the same global route on ``6_2_repair.odb`` with
``-allow_congestion`` (same settings and result: 197 overflows, 191 on M5, 1,285,670 um; 28 min 33 s at 8 threads)
and wrote its guides. A scratch script counted, for each 0.57 um gcell and layer, the guides that cross each gcell
edge in the layer's direction, and did the same for the guides that the database of 2c5b9bd's global route (0
overflow) holds. Those scratch scripts are not kept; ``scripts/guide_heat.py`` draws the same count from a
database's guides. The ``gui::dump_heatmap`` command of this OpenROAD gives no routing map
without the GUI (GUI-0072).

::

   largest guide count across an M5 gcell edge     2c5b9bd: 10        3d2516a: 16
   M5 edges above 10, 3d2516a                      x 72.96 um: 44 edges, y 14.2 to 38.8 um, 161 over 10
                                                   x 73.53 and 74.10 um: 13 edges, 15 over; elsewhere 5
   the same, 2c5b9bd                               none

.. image:: r31_m5_guides.png

(``scripts/guide_heat.py --layer M5 --limit 10`` on the scratch session's database of the route of 3d2516a, which
holds its guides: guides across each M5 gcell edge, grey from 0 to 10, red above 10, memories outlined in blue. The
script was written after the counts above and gives the same: largest 16, 44 edges above 10 at x 72.96 um. On the
flow's global route below it reads a largest count of 10 and no edge above 10.)

The overflow is one gcell column, x 72.96 to 73.53 um, beside the east halo of the lane 4 memories (the column ends
at 72.40 um and its halo at 73.48 um), from the bottom of the table 1 memory up to y 39 um. M3 in that column, over
the halo, where no cell stands, carried 2 to 4 wires and M7 4. The 15 nets that cross one edge of it (y 20 um) are
all clock nets of the training queue's gated trees (``clknet_*_u_train.g_entry[*].{even,odd}_clk``).

Why
---

* The platform's layer lists give clock nets M4 to M7 (``min_clock_routing_layer M4``), so a vertical clock run has
  M5 and M7 only, where a signal has M3 too. M7 keeps its reserved tracks and is 23% derated. The router's two
  dimensional stage sees the three vertical layers together and had no vertical overflow; the overflow appears when
  the layers are assigned.
* 58 clock buffers stood at x 73.6 um (2c5b9bd: 22), 44 of them in the training queue's trees, along the east edge of
  the lane 4 halo from y 26 to 67 um, and their nets run down that edge to the strip below the memories. The
  queue's 32 clock gates themselves stand there (x 73.6 to 75.5 um, y 29 to 34 um): each gate's 110 registers lie
  in two groups, 35 to 38 in the strip below the memories and the channels, beside the write stage that they feed,
  and 72 to 75 east of the memory block (x 73 to 140 um), and the mean of the two is on the lane 4 memories.
* The two placements differ more than the netlists do: 243 more cells (74,715 against 74,472), but 5.4% more signal
  wire in the guides (989,436 against 938,482 um) and 17% more clock wire (60,174 against 51,583 um; the queue's trees
  32,052 against 28,729 um).

Clock nets on M3 to M7
----------------------

``flow/grt_settings.tcl``, which the route stage and the ECO's routes source, now lets clock nets use M3 to M7.
The global route of the same ``6_2_repair.odb`` (``make global_route THREADS=10``)::

   M2              486930        312034           64.08%             1 /  0 /  2
   M4              645317        377466           58.49%             1 /  0 /  3
   M5              542413        307485           56.69%             0 /  0 /  0
   M6              623894        309196           49.56%             1 /  0 /  1
   Total          3246432       1839013           56.65%             3 /  0 /  6
   [INFO GRT-0018] Total wirelength: 1286114 um

M5 no longer overflows. Six horizontal overflows of 1 remain, each one in the router's two-dimensional report: two at
the top edge of the core (x 58.7 and 88.4 um, y 130.5 to 132.2 um, signal nets), two in the strip below the lane 4
column and the die margin under it (x 70.1 um, y 1.1 to 5.7 um, among them queue clock nets), and two over the east
edge of the lane 4 memory next to the queue's gates (x 71.3 to 72.4 um, y 34.8 um), where M6 is the only horizontal
layer (capacity 6 and 7).

Twin clock gates for the training queue, tried and dropped
----------------------------------------------------------

To take the queue's trees off the lane 4 memories, a version of ``flow/cts.tcl`` gave each of the 32 queue gates,
before the tree, a twin with the same clock, enable and test enable, which took one of the two register groups
(k-means of the register places, seeded with the westmost and eastmost register), and set each gate at the mean of
its own group: 72 to 75 registers stayed with the gate at about x 112, y 31 um, and 35 to 38 went to the twin at
about x 38 to 41, y 12 to 13 um. ``make global_route THREADS=10`` from the tree on:

::

   measure                                   clock layers only     with the twins
   worst clock-pin slew at TT, after the     --                    117.3 ps (u_reset, ungated)
   tree's build (before the leaf split)
   setup / hold before the tree's repair     --                    -125.0 / -95.2 ps (tns -33,754.6 ps)
   after the repair, legalized (func)        +5.4 / +4.9 ps        +2.0 / +1.2 ps
   hold buffers after both modes' repair     3,673                 4,748
   global route overflow                     6                     27 (M6 22, M4 4, M2 1)
   total use, wire length                    56.65%, 1,286,114 um  57.54%, 1,307,351 um

With the twins, 17 of the 27 overflows lay over the lane 3 table 1 memory (x 54 to 61 um, y 39 to 47 um) on M6,
among signal nets, and the hold repair added 1,075 buffers: 511 in the two 10 um bin columns at the east edge, 251
in the top row of bins, 134 in the bottom row and 179 elsewhere (a scratch count by 10 um bins, not kept).
The twins moved the congestion rather than removing it, and were dropped.

The limit of the router's negotiation
-------------------------------------

The flow's global route ran 30 extra iterations (``-congestion_iterations 30``) and stopped with the six overflows
above. A scratch session ran the same route, clock nets on M3 to M7, on the database of the first scratch session
(the same placement and tree as ``6_2_repair.odb``, which the tree stage then rebuilt identically, 3,673 hold
buffers) with a limit of 100, at 5 threads::

   extra iterations run        35 (the router ends them once nothing overflows)
   M2              486930        309518           63.57%             0 /  0 /  0
   M3              654709        396129           60.50%             0 /  0 /  0
   M4              645317        342786           53.12%             0 /  0 /  0
   M5              542413        249280           45.96%             0 /  0 /  0
   M6              623894        322309           51.66%             0 /  0 /  0
   M7              293169        103536           35.32%             0 /  0 /  0
   Total          3246432       1723558           53.09%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1207311 um
   [INFO GRT-0303] Global routing runtime = 00:41:36

The negotiation had not ended at 30: five more iterations took the overflow to 0, with 6% less wire than the route
stopped at 30 (1,207,311 against 1,286,114 um) and 53.1% use. ``flow/grt_settings.tcl`` now gives the router 100
extra iterations.

The flow's global route
-----------------------

``make global_route THREADS=10`` in the build folder of 3d2516a with the flow of cdcafd8 (clock nets on M3 to M7,
100 extra iterations; later commits changed only comments and documents), on the same ``6_2_repair.odb``: the
same 35 extra iterations and the same table as the scratch route above (0 overflow, 53.09%, 1,207,311 um), in 39
min. Then, from ``global_route_timing.rpt`` and the log::

   worst slack max   -88.55 ps (tns -4,935.35 ps, 280 endpoints)     before the sizing at global route
   sizing            245 cells resized (80 up, 165 to a faster flavour), +0.04 ps on the estimate before the
                     incremental route
   worst slack max   -34.94 ps (tns -131.12 ps)                       after the incremental route of those nets
   worst slack min   -17.19 ps
   hold buffers      3,673
   electrical        2,496 slew and 54 capacitance violators, left to the ECO by design

The worst setup path after the sizing runs from ``u_alias.ali_valid`` to ``u_alias.s4_read_preg[0]``; the S3 read of
the window again. r29's ECO started from -92.2 ps of setup and -31.0 ps of hold on its own extraction and reached
+60.2 ps before its route, so the route stage was started on this database:
``make route THREADS=14 DROUTE_END_ITER=14``, with the records' probe limit of 14 iterations.

The route stage
---------------

``make route THREADS=14 DROUTE_END_ITER=14`` on that database, started at 01:21 UTC. The router's counts after
iterations 0 to 13::

   81,275  38,642  36,031  8,881  4,442  3,100  2,228  1,740  1,635  1,387  1,162  925  790  709

(r29's route stage, on the RTL before the mends: 131 after iteration 14.) After iteration 13 the 709 violations are
217 end-of-line keep-out, 188 shorts, 139 corner spacing and 73 metal spacing; 214 on M3, 194 on M2, 169 on M6, 41
on M5 and 38 on M4.

.. image:: r31_route_heat.png

(``scripts/route_heat.py`` on ``route_drc.rpt-13.rpt``.) They lie in the strip above the memories at the lane 4 and
5 columns, the spot where every route since r23 has ended, over the north memories of lanes 3 to 5, and in two
spots east of the memory block. Iteration 14 was still running at 03:28 UTC, when this record was written; the
route's end, the ECO on it (which routes every net again with its own global route), finish and sign-off have not
run.

The stage stopped in iteration 14 without a database; r32 runs it again on the same global route.
