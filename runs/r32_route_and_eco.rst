The route stage and the timing ECO of 3d2516a
============================================

r31 routed 3d2516a globally with 0 overflow and started its route stage, which was still in its last iteration
when that record was written; the stage did not finish, and left no database. This pass runs the route stage again
on the same global route, then the timing ECO, finish, views and sign-off, in one ``make signoff``.

The build
---------

A fresh clone at cdcafd8 (the flow of r31's global route; later commits changed only comments, documents and the
guide picture's script) with the build folder of r31, whose stages up to the global route were found current by
their inputs' content. ``make signoff THREADS=14 DROUTE_END_ITER=14``, started at 04:21 UTC, with the records' probe
limit of 14 iterations (C1 is open).

The route stage
---------------

The router's counts after iterations 0 to 14::

   81,275  38,642  36,031  8,881  4,442  3,100  2,228  1,740  1,635  1,387  1,162  925  790  709  623

The counts after iterations 0 to 13 are those of r31's run, as a route at a fixed thread count should repeat. The
stage took 2 h 56 min (04:21 to 07:17 UTC), 2 h 51 min of it in the router; r31's run had reached the end of
iteration 13 in 1 h 49 min, so the iterations ran slower here. Detailed wire 1,028,216 um, 1,400,112 vias; no
antenna violation (``route.rpt``).

The 623 violations (``route_drc.rpt``) are 193 end-of-line keep-out, 159 shorts, 126 corner spacing, 69 metal
spacing, 48 end-of-line spacing, 25 cut spacing and 3 cut shorts; 205 on M3, 195 on M2, 121 on M6, 33 on M5, 32 on
M4, 9 on M7 and 28 on vias. By place (a scratch count of their boxes)::

   place                                                      violations
   the strip above the lane 3 to 5 columns, x 54-95, y >= 118 um      283
   over the north memories of lanes 3 to 5, x 50-95, y 84-118 um      157
   east of the memory block, x 145-175, y 85-100 um                   119
   east of the memory block, x 160-180, y 40-60 um                     24
   elsewhere                                                           40

.. image:: r32_route_heat.png

(``scripts/route_heat.py`` on ``route_drc.rpt``.) A scratch session on ``7_route.odb`` counted the signal pins of
the standard cells in the first three places, over their area outside the memories: 8.9 pins per um2 in the strip
above the lane 3 to 5 columns, 9.8 over the north memories and 14.8 in the spot east of the memory block at y 85 to
100 um, against 13.8 for the whole core outside the memories. So the first two are not dense in pins; the violations
there lie on nets of 5 to 7 pins (median), and name nets of the flat netlist but for 30 references over the north
memories (26 to ``u_alias`` nets, 4 to lane 0 nets). The east spot is dense in pins (348 OA222x2 cells among 1,428). r29's route stage, on the RTL before the mends, ended at 131.
The ECO routes every net again with its own global route, so these violations stand only in the route whose
extraction the ECO's repair reads.

On global-route estimates of the routed database (``route_timing.rpt``): worst setup -34.80 ps (tns -130.68 ps),
worst hold -16.03 ps; slew, capacitance and hold are repaired by the ECO on the extraction.

The timing ECO
--------------

The ECO began at 07:17 UTC, at 14 threads. From ``eco.rpt`` so far, against r29 (on the RTL before the mends)::

   measure                                      r29                       r32
   func on the route's extraction               not in r29's record       -168.2 / -13.0 ps (tns -27,333.0 ps)
                                                (r28: -115.3 / -12.7 ps)
   clock leaf buffers (nets over 55 ps, TT)     --                        0
   useful skew                                  --                        43 moves at clock gates (two passes), 59 buffers
   func at the start of the repair              -92.2 / -31.0 ps          -142.7 / -12.0 ps (tns -16,893.7 ps)
   repair_design                                2,820 buffers, 1,356      3,390 buffers in 1,568 nets, 152
                                                nets, 47 resized          resized (1,578 slew, 181 capacitance
                                                                          violations found)
   setup repair (60 ps margin)                  243 buffers, 1,039        291 buffers, 1,696 resized (1,495 Vt
                                                resized, 70 pin swaps,    only), 115 pin swaps, 6 clones;
                                                1 clone                   RSZ-0062, not every endpoint repaired
   worst setup after the setup repair           +60.2 ps                  -38.1 ps (tns -38.8 ps), at
                                                                          u_alias.u_result_gate.u_icg/ENA
   hold repair (func)                           652 endpoints             223 endpoints, 166 hold buffers
   func after the hold repair                   +60.2 / +5.0 ps           -38.1 / +5.0 ps (tns -52.0 ps)
   hold buffers after the func repair           4,271                     3,839
   cells added or changed in footprint          --                        4,261 (6,770 nets changed)

(setup / hold.) The worst path on the route's extraction runs from ``u_alias.ali_valid`` to
``u_alias.u_window.g_entry[9].stored[0]``, the window's S5 write, and the useful skew's first gates are the
window's entry gates. The worst setup slack of the same routed database on global-route estimates was -34.8 ps, so
the extraction of its wires reads 133 ps worse (on the estimates the worst path also starts at ``u_alias.ali_valid``, and ends at
``u_alias.s4_read_preg[0]``); r28 read -115.3 ps
on its extraction.

The setup repair stopped short of its margin (RSZ-0062): r29 ended it at +60.2 ps, while here one endpoint, the
enable of the alias result's clock gate, is left at -38.1 ps, the other endpoints under zero add 0.7 ps of tns, and
249 endpoints in all stay inside the 60 ps margin. The ECO's route then routes
every net again, which took 91.7 ps of setup in r29, so this database will miss setup after the route by more than
r29 did. The alias result's gate was among the 43 useful-skew moves (one buffer ahead of it).

The repair's global route (the route stage's settings, which the ECO sources) needed 46 extra iterations to reach 0
overflow, and took 48 min 55 s of single-threaded negotiation (53.10% use, 1,208,375 um); the route stage's own
global route had needed 35. The ECO runs such a route in each of its three routing sessions (the functional repair,
the shift repair and the route), so at this pace the ECO takes about 2 h more than r29's 3 h 36 min. The 511
drivers that the repair finds without parasitics are all ``clkload`` cells, the tree's dummy loads, whose outputs
have no net to route (a scratch session with ``report_parasitic_annotation -report_unannotated`` on the route's
extraction).

The shift mode's repair began at 09:25 UTC. Its global route, the second of the ECO, was at extra iteration 64 when
the session ended and the run with it, at about 10:25 UTC; the functional repair's database
(``7_2_eco_func.odb``, with ``7_2_eco_func.nets``) had been written at 09:25.

The shift repair's global route stops the ECO
---------------------------------------------

The build folder came back in the next session. The shift mode's repair was run again from the functional
repair's database by the script's own step (``ECO_STEP=repair ECO_MODE=shift``, the environment that ``make``
exports, 14 threads), from 14:18 UTC. Its global route ran 88 extra iterations and ended with::

   [WARNING GRT-0230] Congestion iterations cannot increase overflow, reached the maximum number of times the total overflow can be increased.
   Total          3246431       1859932           57.29%             3 /  0 /  4
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

An overflow of 4 (2 on M2, 1 on M4, 1 on M6) at 57.3% use and 1,299,451 um, on the database that the functional
repair left (4,261 cells added or changed), where the functional repair's route of the route stage's database had
reached 0 at its 46th extra iteration (53.1%). The ECO's global routes had no ``-allow_congestion``, so the session
stopped, at 15:36 UTC, before the hold repair.

A repair session's global route serves only as the estimate for the nets that the repair changes, and the route
step's global route is followed by the detailed router, which takes a few overflowing gcell edges as it takes
other crowding. 4c5c52c therefore gives every global route of the ECO ``-allow_congestion``, and writes the overflow
that each one left to ``eco.rpt`` from the router's final congestion table (a session that finds no such table
stops; a scratch run of that parse on this route's log gave ``3 / 0 / 4``, and on the same log without its
``Total`` line it stopped with the error). In the router's source (OpenROAD's global router, as published; the
installed build's source was not read) the flag is read only after the negotiation ends, to decide whether overflow
is an error, so a route that reaches 0 overflow comes out the same with it: the functional repair's database of
the script before 4c5c52c is the one that the new script makes, and the ECO went on from it.

The release build's checkout stays at cdcafd8, with ``flow/eco.tcl`` of 4c5c52c. The two differ in no other
input of the ECO or of the stages before it but ``flow/grt_settings.tcl``, whose comment 7de9421 corrected (the
route stage's global route reached 0 at its 35th extra iteration, not its 36th). ``make`` at 4c5c52c on this build
folder would take that comment as a change and route again from the global route stage on; the ECO's stamp was
written from the checkout as it stands (``make build/rep/stamps/eco.stamp``), so that ``make`` there finds the ECO's
database current once the ECO's steps have run.

The shift repair and the ECO's route
------------------------------------

The shift repair with the new script ran from 15:39 to 17:14 UTC. Its global route again ran 88 extra iterations
and left the same overflow (``shift repair global route overflow 3 / 0 / 4`` in ``eco.rpt``, 1 h 19 min), and its
hold repair took the shift mode from -34.9 ps to +5.0 ps at 291 endpoints with 296 hold buffers (4,135 in all; 590
nets changed).

The route step (``ECO_STEP=route``) began at 17:17 UTC. Its global route of every net reached 0 overflow at its
37th extra iteration, in 33 min (53.17% use, 1,210,032 um; ``func route global route overflow 0 / 0 / 0``), where
the repair sessions' routes of nearly the same cells had not; the cause of that difference was not looked into.
The detailed router's counts after iterations 0 to 12::

   84,131  42,047  39,509  10,360  5,250  3,505  2,617  2,177  1,934  1,780  1,467  1,300  1,136

against 81,275 to 790 for iterations 0 to 12 of the route stage; iteration 12 ended at 19:46 UTC. The route, its extraction, the report after it,
finish, views and sign-off were still to come when this record was written (19:55 UTC); a script left running
(not in the tree) runs the ECO's extract and report steps after the route, joins the step logs into
``7_2_eco.log``, deletes the intermediate databases as the stage's "all" mode does, and starts
``make signoff THREADS=14 DROUTE_END_ITER=14``.

The end of the ECO and sign-off
-------------------------------

The ECO's route ended at 20:24 UTC after iteration 14, its counts after iterations 13 and 14 being 1,031 and 909.
Its extraction and report steps followed (``eco.rpt``)::

   router violations 909
   func after: setup -77.6 ps, hold -1.9 ps, setup tns -4401.1 ps, hold buffers 4135
   shift after: hold -11.2 ps

``make signoff THREADS=14 DROUTE_END_ITER=14`` in the release build folder then ran finish, views and sign-off, and
ended at 21:13 UTC with ``SIGNOFF FAIL rep: 24 passed; failed routing, drc, electrical, record; open lvs, slack``.
The items that failed, from its summary:

=====================  ==========================================================================================
item                   r32
=====================  ==========================================================================================
setup, func, SS        -77.6 ps, 138 of 20,193 endpoints, 4.58 ns in all, ``u_alias.s5_valid`` to
                       ``u_alias.ali_preg[26]``
hold, func and shift,  -1.9 ps, 8 endpoints, training drain (``u_train.g_drain[0].stage_entry[40]``) to the lane 0
FF                     table 1 memory's ``wdata_in[8]``
slew                   113 pins at SS, up to 1.014 ns (``u_reset.spread[1]``), 52 at TT and 42 at FF
routing                5 of 42 rule items passed, among the failures end-of-line keep-out on M2 (207) and M3 (43)
                       and cut shorts on V2 (3) and V6 (1)
drc                    3 of 11 items passed
lvs                    112 shorts
record                 the figures moved from the recorded r29 ones (cell area 12,226 against 11,466 um2, power
                       58.7 mW, 74,697 cells after synthesis, 41,032 timed endpoints, 1.033e6 um of wire)
=====================  ==========================================================================================

The pending rows for capacitance failed as "nothing fails under the pending row", since no pin was over the
capacitance limit. IR drop, power, faults, mutants and the bench passed, and ``make checks`` passed 7 of 7.

The route ended with 36 times r29's violations, and setup missed by 2.5 times as much, so this layout was not taken
further. The build folder was on a machine that was then replaced, so neither the reports nor the layout picture of
this run could be committed; the figures above are those read from its reports at the time. The RTL has changed
since (the alias and table mends after 3d2516a), and the next layout is a new run of that RTL.
