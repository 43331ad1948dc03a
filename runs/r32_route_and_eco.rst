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

(``scripts/route_heat.py`` on ``route_drc.rpt``.) r29's route stage, on the RTL before the mends, ended at 131.
The ECO routes every net again with its own global route, so these violations stand only in the route whose
extraction the ECO's repair reads.

On global-route estimates of the routed database (``route_timing.rpt``): worst setup -34.80 ps (tns -130.68 ps),
worst hold -16.03 ps; slew, capacitance and hold are repaired by the ECO on the extraction.

The timing ECO
--------------

The ECO began at 07:17 UTC. r29's ECO took 3 h 36 min at 14 threads; its figures are not in this record yet.
