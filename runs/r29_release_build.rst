The hold repair's setup margin on the routed design, and the release build
=========================================================================

r28's ECO reached its 60 ps setup margin (+60.2 ps) and then lost most of it to the hold repair (+13.0 ps), which
had no setup margin of its own. 166cce9 gives the hold repair the setup repair's margin. This pass runs that ECO on
the same route in the same build folder, routes it, finishes the design and signs it off. It is the build that
release 1.0 is made from.

The build
---------

A fresh clone with an empty build folder at f8c4f2d (r28), built through the
route stage with ``make route THREADS=8 DROUTE_END_ITER=14``; pulled forward to 3905c3a and built on with
``make signoff THREADS=14 DROUTE_END_ITER=14``. The stages up to the route were found current by their inputs'
content, so only the ECO, finish, views and sign-off ran again. The route limit of 14 iterations is the records'
probe limit (C1 is open: no route of this design has run to its end).

The ECO's repair
----------------

``eco.rpt``, against r28 (the same route, the same useful skew; r28 had no setup margin in the hold repair)::

   measure                                  r28                     r29
   func at the start of the repair          -92.2 / -31.0 ps        -92.2 / -31.0 ps
   repair_design                            2,820 buffers           2,820 buffers, 1,356 nets, 47 resized
   setup repair                             243 buffers, 1,039      243 buffers, 1,039 resized (873 Vt only),
                                            resized                 70 pin swaps, 1 clone
   worst setup after the setup repair       +60.2 ps                +60.2 ps
   hold repair (func)                       652 endpoints, -31.0    652 endpoints, -31.0 ps; RSZ-0032 218
   func after the hold repair               +13.0 / +5.0 ps         +60.2 / +5.0 ps
   hold buffers after the func repair       4,271                   4,271 (cells named hold*)
   shift at the start, hold                 -28.8 ps                -28.8 ps (115 endpoints)
   hold buffers after the shift repair      4,391                   4,391 (RSZ-0032 120)

The two runs are the same up to the hold repair, as a run at a fixed thread count should be. With the margin the
hold repair mended every functional hold check to +5.0 ps and kept the setup repair's +60.2 ps.

The ECO's route
---------------

The route of every net again, at 14 threads, with the probe's limit of 14 iterations (the router's counts after
iterations 0 to 14)::

   66,263  29,442  27,344  4,041  1,411  671  395  262  199  158  131  107  60  33  25

It took 1 h 37 min (the ECO as a whole 3 h 36 min, from 00:56 to 04:32 UTC). r27's ECO route on the same placement
ended at 32. After the route, on the ECO's extraction (``eco.rpt``)::

   measure                          r27 (e7b)            r29
   router violations                32                   25
   func after the route             -58.5 / +0.1 ps      -31.5 / -4.6 ps (setup / hold)
   func setup tns after the route   -2,300.1 ps          -340.7 ps
   shift after the route, hold      -0.7 ps              -4.8 ps
   hold buffers                     4,808                4,391

The setup repair's margin is kept up to the route, and the route of every net again then costs 91.7 ps of it
(r27: 70 ps), so 20 endpoints miss instead of 109. The hold repair mended every check to +5.0 ps on the ECO's
estimates; the route moved the parasitics of the memory write-data nets enough for 43 of them to miss by up to
4.6 ps at FF.

Sign-off
--------

``make signoff`` ran ``signoff run signoff/rep.toml -j 14`` (summary in ``r29_signoff.txt``): ``SIGNOFF FAIL``,
24 checks passed; failed drc, slack, electrical and record (the setup figure moved from r27's, -31.5 against
-58.5 ps, before ``runs/signoff.csv`` was written again); open routing and lvs. Against r27::

   item                                   r27 (87645b6)                 r29 (3905c3a)
   setup, SS                              -58.5 ps, 109 endpoints,      -31.5 ps, 20 endpoints, 0.34 ns;
                                          2.99 ns; s5_valid to          s5_target[27] to ali_preg[28]
                                          ali_preg[38]
   hold                                   passes (+0.1 ps)              -4.6 ps at FF, 43 endpoints, 0.080 ns;
                                                                        training drain to the lane 5 memory's
                                                                        wdata_in[61]; both modes
   slew, SS                               77 pins, up to 0.523 ns       95 pins, up to 0.387 ns
   capacitance                            passes                        1 pin, 23.76 fF at SS (limit 23.04)
   routing                                32 violations, 7 shorts       26 items (router 25), 11 shorts
   lvs                                    3 shorts                      3 shorts
   drc (default sample)                   passes                        2 corner-spacing markers (M2.S.6,
                                                                        M3.S.6) at x 70, y 124 um
   clock slew, TT                         passes (figure not kept)      59.3 ps (limit 60)
   port registers from the mean arrival   passes (figure not kept)      52.8 / 34.8 / 24.5 ps (SS/TT/FF)
   IR drop                                passes (figure not kept)      VDD 2.39%, VSS 2.28%
   power, TT                              55.48 mW                      55.43 mW
   cells in the final database            79,298                        78,903
   faults planted                         14 of 14 caught               14 of 14 caught
   mutants                                (passed)                      29 of 30, control 16 of 20

Of the 26 routing items, 22 lie at the top of the lane 4 and 5 columns (x 54 to 95 um, y 123 to 132 um), 2 are
M6 shorts at x 86 to 89 um, y 40 um, and one each at x 44, y 68 um and x 95, y 92 um. The misses are listed in
``signoff/pending`` with these figures. ``make checks`` and ``make views-check`` are in ``r29_checks.txt``; the
fast timing model is 5.12 ps off at ``ali_meta[8]`` (r27: 5.23 ps).

The sign-off run took 47 minutes here, since a second whole run (``--record``, 6 jobs) ran beside it; r27's took
20.

``make signoff`` took 5 h 14 min from the ECO on (00:56 to 06:10 UTC). ``make checks`` passed 7 of 7;
``make views-check`` 6 of 7.

``signoff run signoff/rep.toml --release --record`` was refused (``SIGNOFF ERROR: CI and releases compare figures
with the record; write it in a run of your own``). A run of its own with ``--record -j 6`` on the same build gave the
same verdict without the record item and wrote ``runs/signoff.csv``. The ``--release`` run, which compares with that
file, has not been made.

Other drc draws
---------------

``--only drc`` with ``--seed 2`` and ``--seed 3`` on the same database (``r29_drc_seeds.txt``; each draw runs the
deck on 62 of the die's 308 windows): seed 2 found 2 markers (M3.S.1 at x 71.17, y 127.17 um; M3.S.6 at x 69.33,
y 129.70 um), at the router's spot at the top of the lane 4 column, as the default draw's two; seed 3 found none.
Both runs began before ``signoff/pending`` gained its drc row, so seed 2's markers read as failed rather than open.

The release run
---------------

``signoff run signoff/rep.toml --release -j 10`` on a clean checkout of 7cada40 (the flow of 3905c3a and the
record above) with the same build (``r29_release.txt``): ``SIGNOFF FAIL``, 25 checks passed, the record among them
(every figure within its bound of ``runs/signoff.csv``); routing, drc, lvs, slack and electrical failed, as the
release bars admit no open item. Release 1.0 is not made.
