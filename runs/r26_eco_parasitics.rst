The ECO's repair on estimates of the nets it changes, and its sign-off
=====================================================================

r25 left the timing ECO with a repair that did not survive its own route: +5.0 ps of setup and hold before the route,
-78.4 and -21.2 ps after it (eco4). This pass finds why, changes the repair so that it sees wires on the nets that it
changes, runs the ECO on b1's route (the placement of b780e69, routed with the probe's limit of 14 iterations), and
signs off the result. The ECO ran on 7 threads, in a build folder of its own.

Why the repair was lost
-----------------------

The repair sessions read the extraction of the routed database, then ran ``repair_design`` and ``repair_timing``
with no global route in the session. The resizer then has no source for the parasitics of a net that it makes or
changes, and eco3's log says so at each repair::

   [WARNING EST-0027] no estimated parasitics. Using wire load models.

The kit's set-up has no wire load model, so each new buffer's output net, and each net whose pins changed, was timed
with no wire. eco3's repaired database, read back in a session of its own with the old extraction::

   the repair's own figure        setup +5.0 ps    hold +5.0 ps
   old extraction, read back      setup -29.9 ps   hold +5.0 ps    1,530 drivers without parasitics, 758 partial
   after its route (eco4)         setup -78.4 ps   hold -21.2 ps

Change (3459d86). Each repair session takes the signal wires away, routes the design globally with the route
stage's settings, estimates every net from that route and then reads the extraction for every net except those that
an earlier step changed, which keep the estimate. ``flow/spef_merge.py`` writes that file: the extracted SPEF without
those nets, and the estimate's sections for them, converted to the extraction's units. The nets that the repair then
changes are estimated again by the incremental global route. Two tool behaviours shaped the order:

* The global router leaves out every net that has wires. On the routed database it routed none
  (``[INFO GRT-0014] Routed nets: 0``) and the estimate found no route (EST-0026), so the wires go first; the
  route step routes every net again in any case.
* ``read_spef`` replaces the whole parasitic set of a corner, estimates included, so the estimate cannot be kept
  for some nets by reading the SPEF after it; hence the merged file. A net that changes after the estimate stops
  the repair (``[ERROR EST-0104] inconsistent parasitics state``), so the clock leaf split now comes first.

Setup is repaired to a margin of 10 ps (5 before), for the difference between the estimate and the new route.

The ECO on b1's route (e5)
--------------------------

The stage of 3459d86 on b1's routed database (``eco.rpt``, and the resizer's lines)::

   func at the start of the repair: setup -106.3 ps, hold -9.6 ps, setup tns -6661.8 ps, hold buffers 3391
   func clock leaf buffers 40 on 5 nets over 55 ps at typical
   repair_design                    Inserted 985 buffers in 532 nets, resized 4
   repair_timing -setup             189 endpoints; 91 buffers, 290 resized (208 Vt only), 47 pin swaps
   repair_timing -hold              277 endpoints; 173 hold buffers (RVT)
   func repaired, before routing: setup 10.0 ps, hold 5.0 ps, setup tns 0.0 ps, hold buffers 3564
   report_parasitic_annotation      569 drivers without parasitics (the tree's clkload cells, which drive nothing), 0 partial
   shift repaired, before routing: setup 8771.0 ps, hold 9.9 ps (no change)

Its route (global route without overflow at 47.1%, then detailed route to the probe's limit)::

   iteration   0       1       2       3      4      5    6    7    8    9    10   11   12   13   14
   b1          67,056  29,193  27,416  4,618  1,576  978  622  461  338  290  246  226  194  193  183
   e5          66,083  28,993  27,672  4,146  1,536  905  654  348  307  229  191  180  174  170  161

The repair added 1,375 cells and the route followed the route stage's counts. The stage's own extraction after the
route read setup -56.7 ps and hold -5.8 ps.

Sign-off of e5 (``signoff run --record``, finish and views of 3459d86 on e5's database in ``build/rep``;
``runs/r26_signoff.txt``)::

   SIGNOFF FAIL rep (not signed off): 23 passed; failed: drc, clocks; open: routing, lvs, slack, electrical

   item                  r24 (no ECO)                    r26 (e5)
   setup, SS             -97.3 ps, 178 endpoints        -56.7 ps, 111 endpoints, 2.42 ns in all
   hold                  -10.3 ps (shift, SS)           -11.8 ps (shift, SS), 31 endpoints at FF in func
   slew over 0.32 ns     4,340 pins, up to 0.570 ns     626 pins, up to 0.473 ns
   capacitance           5 drivers, up to 29.0 fF       3 drivers, up to 26.0 fF
   clock slew at TT      76.5 ps at 9 pins              passes (the row is now removed)
   router violations     129                            161
   lvs shorts            11                             15
   drc, default sample   none                           1 M3.S.1 marker at x 69.4, y 126.4 um
   faults, IR, power     pass                           pass (55.0 mW)

``clocks`` fails only because its pending row no longer has anything under it: the ECO's leaf split on extracted
slews mended the clock slew. ``drc`` fails on one marker among the router's unfinished wires at the top of the lane 4
column, which had no pending row. ``make checks`` passed 7 of 7 and ``make views-check`` 7 of 7 on this database
(``runs/r26_checks.txt``): the timing models now agree with the netlist within 3.8 ps at register-to-port setup
(16.7 ps at ``scan_out[14]`` in r24), since the scan outputs' buffers stand at their ports.

The worst setup path after the route, ``u_alias.s5_valid`` to ``u_alias.ali_preg[34]`` (SS)::

   clock at the launch register (ungated, behind the register tree's balancing delays)   529.2 ps
   clock at the capture register (behind u_alias.u_result_gate)                         421.6 ps
   data: a chain of AND4x2, AND5x2 and OA222x2 cells, each driving one load over 10 to 20 fF, 60 to 100 ps a stage

Two causes are read from it. First, the new route moves every net's wires, and with them the parasitics that the
repair was made on: on this path the nets are not ones that the repair changed. Second, the tree reaches the
ungated alias registers about 100 ps after the gated result registers that they feed, so these paths lose that much
of the period before any wire; it was 94 ps on eco4's worst path too. The first belongs to the ECO; the second to
the clock tree stage, which has not been changed in this pass.

Where the router stops: of e5's 161 violations, 86 lie at the top of the lane 5 column (x 84 to 96 um, y 115 to
132 um), 57 at the top of the lane 4 column (x 64 to 76 um), 12 in the training queue (x 140 to 165 um, y 45 to
65 um) and 6 elsewhere. The lane 5 spot is the one of r23, r24 and b1; the lane 4 spot had 4 of r24's 129.

Touch-up rounds on the routed wires (T2, T3)
--------------------------------------------

Since the full route moves every net, a second round should repair on the extraction of that route and route only
what it changes. Two obstacles were met first. ``repair_timing`` on a routed design takes the global router as its
parasitics source, and the router has no route for a net that has wires::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_076519_/Y' and net '_021497_' at grid
   (161595, 57285): found route to 1 pins, expected 4

So the round sets the source to placement estimates (Steiner trees) and sets the routed-design test aside while the
resizer runs. The changed cells are legalized with every other cell locked, the nets on their pins lose their wires,
``global_route -start_incremental`` and ``-end_incremental`` give those nets guides, and the detailed router runs on
the database with every other wire in place. DRT-1231, which stopped the ECO's incremental routes of r25, did not
come.

T2, on e5's routed database and its extraction (4 threads, probe limit of 12 iterations)::

   start                      setup -56.7 ps   hold -5.8 ps   setup tns -2574.4 ps
   repaired, before routing   setup +5.2 ps    hold +5.0 ps   22 buffers, 131 resized, 37 pin swaps, 85 hold buffers
   changed                    237 cells, 718 nets rerouted
   route                      7,542  1,215  813  219  146  122  92  69  67  67  57  48  48    (28 min)
   extracted after the route  setup -210.6 ps  hold +4.9 ps  setup tns -7617.8 ps

The router took the 161 violations of e5 down to 48 (24 at the top of the lane 5 column, 11 in the training queue,
9 at the top of the lane 4 column, 4 elsewhere), since its later iterations rip up and reroute the nets at each
violation. That is also why setup fell: among the nets it rerouted was ``_026113_``, from ``_081171_`` (AND5x1)
to ``_081206_``, neither of which the repair had moved, and its new wire is about eight times as long, 31.6 fF with
363 ps of slew. The cells that the repair resized moved 0.9 um at most.

T3 is the same round on T2's database and extraction, with ``repair_design`` ahead of the timing repair (8 threads)::

   start                      setup -210.6 ps  hold +4.9 ps
   repair_design              133 slew and 3 capacitance misses; 158 buffers in 134 nets; hold then -21.3 ps
   repaired, before routing   setup +5.2 ps    hold +5.1 ps   16 buffers, 73 resized, 33 pin swaps, 64 hold buffers
   changed                    313 cells, 687 nets rerouted
   route                      10,865  1,105  710  163  97  66  58  58  7  5  5  3  3
   extracted after the route  setup -408.8 ps  hold +1.0 ps  setup tns -17481.1 ps

The router is left with 3 violations, but setup is worse again, for the same reason. The worst path now runs through
``_021132_``, the output of ``_076154_`` (OR3x2), which the setup repair gave a clone as its fourteenth load: rerouted
from incremental guides it is about three times as long as in e5, 54 fF with 352 ps of slew, and the clone behind it
takes 442 ps. The wire lengths of the nets named above, as the database counts them::

   net (driver)                e5     T2      T3
   _021132_ (_076154_, OR3x2)  891    891     2,638
   _022517_ (_077540_, AND5)   262    1,429   1,456
   _026113_ (_081171_, AND5)   235    2,011   1,437

T4, a third round on T3's database (8 threads)::

   start                      setup -408.8 ps  hold +1.0 ps
   repair_design              setup then -167.3 ps, hold -3.6 ps
   repaired, before routing   setup +5.0 ps    hold +5.0 ps   88 cells changed, 312 nets rerouted
   route                      4,095  435  261  52  37  32  32  3  3  3  3  3
   extracted after the route  setup -451.5 ps  hold +4.9 ps  setup tns -17100.9 ps

Its worst path is again in the alias select cone (``u_alias.s5_target[46]`` to ``u_alias.ali_preg[42]``), now
through a NOR2x1 of 420 ps and a NAND2x2 driving 33.5 fF.

T5 is one round on e5 (with ``repair_design``, 12 threads) whose rerouted nets get guides from an incremental
global route without capacities (``global_route -end_incremental -infinite_cap``), so that they are not sent round
the congested spots::

   start                      setup -56.7 ps   hold -5.8 ps
   repaired, before routing   setup +5.2 ps    hold +5.0 ps   451 cells changed, 1,052 nets rerouted
   route                      12,793  1,510  1,024  293  158  107  59  53  53  23  16  16  7
   extracted after the route  setup -175.7 ps  hold +0.4 ps  setup tns -8497.5 ps

It ends nearer clean than T2 (7 violations against 48) and with less setup lost (-175.7 against -210.6 ps), but
its worst path is the same cone again, ``u_alias.s5_valid`` to ``u_alias.ali_preg[34]``, through an AND4x2 driving
35.4 fF and a NAND2x2 driving 25.6 fF with 256 ps of slew. It is not in the flow.

Each round mends the paths that it repairs and lengthens others: the incremental global route gives the rerouted
nets guides around the congested spots, the detailed router follows them, and its later iterations reroute nets at
every violation that is left. The rounds bring the routing close to clean (3 violations), and the timing further from
it.

The route stage without a limit (L)
-----------------------------------

The flow's route stage, which has no iteration limit (the router's default of 64 iterations), ran on b1's global
route with 8 threads beside e5. Its first 15 iterations repeated b1's counts exactly, as a run at a fixed thread
count should. Counts and times of the later iterations (``DRT-0199`` and ``DRT-0267``)::

   iteration     12     13     14     15      16      17      18      19
   violations    194    193    183    176     176     1,001   709     649
   elapsed       4:54   3:47   9:08   16:04   13:51   3:01    28:17   26:58
   cpu           6:44   7:28   12:05  16:58   18:39   6:53    28:52   27:22

From iteration 15 on, cpu time equals elapsed time: the work lies in the few spots that are left, and one thread
does it. Iteration 17, where the router's schedule changes, rose to 1,001 violations, and the next two took 27 and 28
minutes each. At that pace the 44 iterations that remained would take about 20 hours, so the route was stopped
in iteration 20, after 3 hours 8 minutes. The unlimited route therefore cannot end within a working
session on this placement, and no route of this design has ended. The flow keeps no limit, since none can yet be set
from a route that ended, and the records' routes use the probe's limit of 14; the counts above change by a few
percent an iteration after it, until iteration 17.

Outcome
-------

The ECO stage keeps the repair with global-route estimates and its full route (3459d86); that is what r26 signed
off. The touch-up rounds stay in the stage but are off by default (``ECO_TOUCHUP_ROUNDS``, 0), since each round
traded setup for routing. What is left for timing is a route that does not lengthen the alias select cone's nets
through the spots at the top of the lane 4 and 5 columns, and the clock skew between the ungated and gated alias
registers. Guides without capacities for the touch-up's nets (T5) lost less setup, but still too much. Not tried:
a limit on how far the router may detour a net, or a change of the cone's placement or logic.

The touch-up databases were not signed off in whole. On T4's database, finished by the flow's finish script,
``signoff run --only routing,lvs,drc`` (``runs/r26_t4_layout.txt``) found 3 router violations (two M3 shorts to
a VSS strap at x 88.8 um, y 123.7 and 128.0 um, at the top of the lane 5 column, and one M3 spacing), 1 lvs short
(VSS to two signal nets, the same place) and no drc marker in the default sample. Timing, electrical and the rest
were not run on it.

