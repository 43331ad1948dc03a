Global-route estimates against the extraction, and the block's own layer rates
===============================================================================

On the route stage's database of 3d2516a (r32), the worst setup slack at SS reads -34.8 ps on global-route
estimates and -168.2 ps on the extraction of the same wires, and r28 and r29 showed gaps of the same kind. The ECO's
repair times the nets that it changes by the same estimates, and its route of every net then cost r29 91.7 ps. This
record finds where the gap comes from, and gives the flow the layer rates of this block's own extraction.

What was measured
-----------------

A scratch analysis of ``7_route.odb`` (r32) and its extraction ``7_2_eco_before.spef`` (OpenRCX with the kit's
rules), at 2 threads, with the timing set-up of ``flow/route.tcl`` at the slow corner. The estimate came from the
database's own guides (``estimate_parasitics -global_routing``) and reproduced -34.80 ps. Per net, ground and
coupling capacitance and the resistors were read from both SPEFs, wire length per layer and vias per cut layer
from the routed DEF and ``report_wire_length``. The extraction's rates were fitted by least squares over all 77,021
signal nets, C on wire length per layer and pin count, R on wire length per layer and vias per cut layer (rms 1.0
ohm on a mean of 544 ohm, so the extraction's R is length times a rate plus a value per via)::

   layer   R kit    R fit    C kit    C fit (ground + coupling)   C fit / kit
           ohm/um   ohm/um   fF/um    fF/um
   M2      46.23    29.74    0.1845   0.2120 (0.088 + 0.124)      1.15
   M3      36.33    31.30    0.1540   0.1423 (0.047 + 0.096)      0.92
   M4      20.31    18.01    0.1894   0.2173 (0.065 + 0.152)      1.15
   M5      19.30    18.98    0.1716   0.1842 (0.052 + 0.132)      1.07
   M6      11.86    11.87    0.1761   0.2282 (0.080 + 0.148)      1.30
   M7      12.53    12.51    0.1470   0.1877 (0.106 + 0.082)      1.28

The resistance of one via fits the kit's values within 4% (V1 to V6: 17.5, 17.7, 17.7, 12.3, 12.2 and 8.6 ohm).
The kit's rates were correlated on other designs; coupling is 64% of this block's extracted wire capacitance.

Over the nets::

   measure                                   all signal nets    nets of the 20 worst paths
   nets                                      77,021             113
   C, estimate / extraction                  160,114 / 178,750 fF (+11.6%)    718 / 939 fF (+30.7%)
   of which from the rates                   +18,171 fF         +158 fF
   global-route / detailed length            1,079,688 / 918,251 um           4,822 / 4,475 um
   vias V2 to V6, global / detailed          671,297 / 1,009,614              2,761 / 4,116
   driver to worst sink R, extraction        +11.1%             +35.1%

The nets of the worst paths run 63% of their detailed length on M6 and M7 (all nets: 19%), where the kit's rates
are furthest off. Their detailed wire is 7% shorter than the global route, so detours play no part, but it steps
between M6 and M7 tracks with short jogs, two vias each: the two-pin net ``_034840_`` on the worst path has 187 um
with 24 vias in the global route and 186 um with 90 vias in the detailed route.

Timing at SS on each set of parasitics (the same estimate read back from a SPEF reads 12 ps better than in
memory, so the sets read from SPEF are compared with that read-back)::

   parasitics                                               worst setup   tns
   estimate (in memory)                                     -34.8 ps      -131 ps
   estimate with the fitted C per layer                     -122.8 ps     -20,407 ps
   estimate with the fitted R, C and via R                  -114.8 ps     -16,369 ps
   extraction                                               -168.2 ps     -27,230 ps
   extraction on the 124 data nets of the 20 worst paths,
     estimate elsewhere (read back)                          -166.1 ps     -5,864 ps
   extraction with those nets' C scaled to the estimate's   -117.5 ps     -21,517 ps
   extraction with those nets' R scaled to the estimate's   -148.9 ps     -26,257 ps

So the gap sits in the data nets of the worst paths, and about 60 to 80% of it is their capacitance per um
(coupling), 8 to 12% their extra vias, and a few percent each the route's shape, pin access and the clock nets
(the swaps do not add up exactly, so these are ranges). On the worst path (``u_alias.ali_valid`` to
``u_alias.u_window.g_entry[9].stored[0]``) the cells lose 56 ps and the wires 79 ps against the estimate; the
fitted C covers the cells' part and 22 ps of the wires', and the rest is the resistance of three long nets with
1.5 to 3.7 times the global route's vias.

Not checked: the fast corner and hold (the kit's rules have one extraction corner), coupling against local routing
use, OpenRCX's split of ground and coupling against another extractor, and the cause of the 12 ps read-back
difference. The scratch scripts of the analysis are not kept in the tree.

The change (9fa3527)
----------------------

``flow/layer_rc.tcl`` sets the fitted wire R and C of M2 to M7 and the fitted via R, and every stage that estimates
parasitics (placement, tree, leaf split, tree repair, global route, route, ECO, IR estimate) sources it after the
kit's file, so the repair before the route sees about as much wire load on the long nets as the extraction gives.
Placement estimates have no layer and take the ``set_wire_rc -signal`` rate, which is set to that of
the block's nets over 50 um on the extraction (79,278 fF and 12,973 kohm on 395,839 um of detailed wire, so
0.200 fF and 32.8 ohm per um with the vias, against the kit's 0.173 fF and 32.3 ohm); the clock wire rate is the
fitted M5 rate. Since the global route's wire is 17% longer than the detailed wire over all nets (mostly on nets
under 5 um, where the estimate puts a whole gcell of wire), the fitted rates on the global route give 16% more C
than the extraction in total, while they still read the worst paths 45 ps better than it.

The global route stage's database of r31 and r32 (after its sizing) reads, in a scratch session on its guides::

   rates                worst setup   worst hold   setup tns
   the kit's            -34.94 ps     -17.19 ps    -131.1 ps
   the block's          -114.70 ps    -13.46 ps    -16,515.9 ps

A run of 3d2516a with the layer rates alone from global placement on (``make global_route THREADS=1`` in a build
folder holding r32's stages up to the power grid, whose inputs are unchanged) placed to -20.38 ps, against
-20.28 ps in r32, with the same cell area (10,951 um2), since the placement's estimates take the signal rate; it
was stopped in the tree's repair. The run with the signal rate too began at 17:41 UTC (build folder
``/var/cache/rep-main``, flow of 3641212), to be judged at its global route against the -114.7 ps of the same layer
rates, and then by the extraction of its route. Against r32 (the kit's rates), by its reports::

   stage                                     r32 (kit's rates)          3641212 (block's rates)
   placement, worst setup / tns              -20.28 / -77.5 ps          -30.68 / -158.0 ps
   standard-cell area after placement        10,951.3 um2               11,115.5 um2
   tree repair (func), setup at the start    -121.4 ps                  -142.7 ps
   tree repair (func), legalized             +5.4 / +4.9 ps, 3,323      -6.8 / +4.9 ps, 3,141
                                             hold buffers               hold buffers
   tree repair (shift), hold buffers         3,673 in all               3,494 in all
   global route                              0 overflow at the 35th     0 overflow at the 42nd extra
                                             extra iteration, 53.09%    iteration, 53.34%, 1,213,742 um
   setup on the global route, before sizing  -88.55 ps                  -172.90 ps

The figures of each column are on its own rates, so they compare the work that each flow did, not the designs.
The global route stage's sizing ended at -208.41 ps of setup (tns -2,991.5 ps) and -4.94 ps of hold on the block's
rates, worse than its -172.90 ps before sizing and than the -114.70 ps that r32's global-route database reads on the
same rates. Why the sizing and the incremental route after it lost 35 ps was not looked into, and the route stage
and the ECO of this flow did not run on 3d2516a. The probe's build folder was lost with its machine.
