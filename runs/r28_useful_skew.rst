Useful skew at the clock gates, and the release build
=====================================================

r27 signed off the ECO on b2 with setup -58.5 ps at SS (109 endpoints), from ``u_alias.s5_valid`` to
``u_alias.ali_preg[38]``. The repair had read +11.5 ps at a 60 ps margin: the alias select's logic depth limits
what sizing can do, and the launch register sits behind a leaf split buffer, later than the gated result registers
that capture its paths (r26, r27). This pass moves gated groups of registers later where their capture paths
miss and their launch paths have room, and builds the flow from an empty build folder in a fresh checkout, which is
the build that release 1.0 is made from.

The change (5fc70ad)
--------------------

``flow/useful_skew.tcl``, called by the ECO's functional repair after the clock leaf split and ahead of the
parasitics of the repair: for each clock gate whose registers capture a setup miss, in order of the worst, a
BUFx4 (LVT, as the tree) goes ahead of the gate's CLK pin, then another, up to four a gate; the count kept is the
one with the best worst slack over the group's data inputs and outputs together (paths into the group gain, paths
out of it lose, paths inside it keep their slack), and no register of the group may end more than 45 ps after the
mean clock arrival at any corner, inside the 59 ps that the port registers may stand from it. Passes repeat until
one moves no gate, three at most. Hold is repaired afterwards as before, in both modes. Memory clock gates are left
alone.

Trial on b2's global route (``7_1_global_route.odb``, placement parasitics, 4 threads), with the setup
uncertainty raised by 115 ps to the ECO's starting miss, since the global route itself meets setup::

   block worst setup before / after      -129.8 / -115.7 ps
   gates moved, buffers                  20, 28 (a second pass moved none)
   group worst slack, in and out         +10 to +45 ps each (refcount groups, alias result, bank S2 stages,
                                         training commit, drain and window gates)
   alias result gate                     1 buffer, -111.5 to -99.3 ps (its outputs then bind)
   time                                  286 s

The rebuilt database
--------------------

``make route THREADS=8 DROUTE_END_ITER=14`` in a fresh clone of f8c4f2d with an empty build folder. The router's
counts of the first iterations repeat b2's exactly (66,951, 30,148, 27,770, 4,415), as a run at a fixed thread
count should. On this machine the route's first iteration took 18 min 11 s.
The route stage ended after iteration 14 with 131 violations, as b2's did; it took 2 h 42 min on this machine
(1 h 18 min for b2), whose cores are slower.

The fast timing model's register-to-port figure
-----------------------------------------------

r27's ``make views-check`` found the fast model 5.23 ps optimistic at ``ali_meta[7]`` (register to port, setup;
bound 5 ps). The same check on views written from this pass's routed database (``7_route.odb`` standing in for the
final one, the fast corner alone, in a scratch folder) read 3.56 ps at ``ali_preg[33]`` and passed. Per output
group, model slack less netlist slack, and the port net's capacitance in the SPEF::

   outputs          ports   difference       port net of the largest
   ali_preg         48      0.35 to 3.56 ps  9.8 fF
   ali_meta         168     0.30 to 3.04 ps
   fl_preg          64      0.00 to 2.81 ps
   ali_lane_alias   6       0.39 to 1.37 ps
   fl_valid         8       0.37 to 0.95 ps
   flush_tag        32      0.30 to 0.63 ps
   scan_out         16      0.31 to 0.50 ps  (buffers at their ports, r25)

The five largest differences lie on port nets of 9.5 to 16.5 fF, the five smallest on nets of 0.25 to 0.28 fF. The
same run with the output load set to 5.76 fF, a point of the model's load index, in place of 6 fF, read 3.43 ps,
so table interpolation is not the cause. The model leaves out part of the wire from the last driver to the output
pin, as it did for the scan outputs before their port buffers (r25). The mend is the same, a buffer at each
``ali_*`` and ``fl_*`` output; it changes placement and was not made in this pass.

The ECO and sign-off
--------------------

``make signoff THREADS=14 DROUTE_END_ITER=14`` in the same checkout, pulled forward to 5fc70ad: the stages up to
the route were found current by their inputs' content (no stage before the ECO ran again), and the ECO runs with the
useful skew. ``eco.rpt`` and the log so far, against e7b of r27 (the same route, 60 ps margin, no useful skew)::

   measure                                  e7b (r27)               r28
   func on the route's extraction           not in r27's record     -115.3 / -12.7 ps (setup / hold)
   clock leaf buffers                       (not recorded)          40 on 5 nets
   useful skew                              none                    11 gates, 15 buffers
   func at the start of the repair          -115.3 / -22.5 ps       -92.2 / -31.0 ps
   setup tns at the start of the repair     (not recorded)          -5,035.4 ps (-8,191.8 before the skew)
   repair_design                            2,789 buffers, 1,356    2,820 buffers, 1,356 nets, 47 resized
                                            nets, 47 resized        (1,377 slew, 26 capacitance misses)
   setup endpoints found (60 ps margin)     540                     452
   setup repair                             258 buffers, 1,735      243 buffers, 1,039 resized (873 Vt only),
                                            resized (1,513 Vt)      70 pin swaps, 1 clone
   worst setup after the setup repair       +11.5 ps                +60.2 ps (the margin reached)
   hold endpoints found (func)              (not recorded)          652, worst -31.0 ps
   func after the hold repair               +11.5 / +5.1 ps         +13.0 / +5.0 ps (441 hold buffers)
   cells added or changed (func)            3,671                   3,771 (6,046 nets)
   shift at the start, hold                 -52.9 ps                -28.8 ps
   hold buffers after the shift repair      4,808 (655 in shift)    4,391 (120 in shift)

The moved gates (``eco.rpt``): eight of the reference count's group gates (1 or 2 buffers each), the alias
window's valid gate (3), one training drain stage (1), and, in the second pass, the alias result gate (1, its group
-115.5 to -92.9 ps). The result group's figure is then bound by the paths that leave it.

With the gates moved, the setup repair reached its 60 ps margin on every endpoint: the alias select's paths that
sizing could not mend now have the result group's and the reference count groups' buffers of clock delay. The
hold repair after it then spent most of that margin, from +60.2 to +13.0 ps, since ``repair_timing -hold`` keeps
only the setup slack that its own ``-setup_margin`` names, and the flow gave it none. r27's +11.5 ps was read after
the hold repair too, so whether its setup repair had reached the margin is not known. The route then took 70 ps
in r27.

On this machine the ECO's global route took 11 min 3 s, ``repair_design`` about 20 min and the setup repair about
20 min. The ECO's route step reached its third iteration (67,630, 29,858 violations after the first two) and was
stopped there, since it could not have ended, and finish and sign-off after it, within the session. r28 therefore
has no routed ECO database and no sign-off figure, and release 1.0 was not made from it.

The hold repair's setup margin
------------------------------

``repair_timing -hold`` inserts a buffer only where the path's setup slack, less its ``-setup_margin``, exceeds
the hold slack that the buffer mends; with no margin given it spends setup slack down to zero, which is what took
r28's +60.2 ps to +13.0 ps. ``flow/eco.tcl`` now gives the hold repair the setup repair's margin (60 ps in the
functional repair, 5 ps in a touch-up round) and reports the figures after the setup repair as well. Two trials
of it did not end within the session: the functional repair step on this pass's route, with the margin, was stopped
with the route above before its repair began; and a pair of sessions on b2's global route with placement
parasitics, the setup uncertainty set to 0 and the hold uncertainty to 40 ps (setup +20.2 ps, hold -60.7 ps,
9,329 hold endpoints), ended late in the session (6 threads each, side by side)::

   setup margin of the hold repair      0                  30 ps
   hold buffers inserted (RSZ-0032)     10,725             3,803
   setup after                          +8.1 ps            +20.3 ps
   hold after                           -16.9 ps           -16.9 ps (RSZ-0064 in both)
   time                                 1,869 s            1,947 s

With the margin the repair kept the setup slack and left the same worst hold miss with a third of the buffers;
on this severe test neither mended every hold check. The change is not yet measured on the routed design.
