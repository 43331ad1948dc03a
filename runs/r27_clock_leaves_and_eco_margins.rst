Clock leaves, the shift mode's clock gates, and the ECO's margins
================================================================

r26 signed off the ECO on b1's route with setup -56.7 ps, hold -11.8 ps (shift, SS) and 626 pins over the slew
limit. This pass reads where those figures come from, tries two changes before the route (judged at the tree stage
and at global route, 4 threads each, in build folders of their own) and runs the ECO again on b1's route with what
the reading justified (7 threads, two variants side by side, the probe's limit of 14 iterations).

Clock arrival at the registers
------------------------------

Latency of each register's clock pin on r26's final database and sign-off's SS extraction, midway between early and
late (the measure of the port budgets), grouped by what drives the leaf net::

   registers                                              count   mean      min       max
   behind a leaf split buffer (clock_leaf_*, eco_clock_leaf_*)  1,334   510.6 ps  479.1 ps  546.6 ps
   on the tree's own leaves                               7,062   461.7 ps  421.2 ps  492.4 ps
   all                                                    8,396   469.5 ps  421.2 ps  546.6 ps (sd 22.1)

The tree stage splits leaf nets whose clock-pin slew exceeds 50 ps at TT (617 buffers on 103 nets in b1) after the
latency balance, and the ECO splits 40 more. The worst setup path of r26 launches from ``u_alias.s5_valid``, behind
``clock_leaf_3`` (47.0 ps for two sinks), and is captured behind ``u_alias.u_result_gate`` 107.6 ps earlier.

Leaf split buffer as a copy of the tree buffer (A)
--------------------------------------------------

Idea: give each far cluster a copy of the leaf net's driving tree buffer, on that buffer's own input net, so that
its sinks keep the latency that the balance set, instead of a buffer behind the driver. All 617 split buffers
were then BUFx12 on the parent nets. Tree stage, slow corner, placement estimates::

   registers                    b1 (buffer behind the driver)   A (copy on the parent net)
   behind a split buffer        1,261, mean 496.4 ps            1,261, mean 496.3 ps
   on the tree's own leaves     mean 454.0 ps                   mean 458.2 ps
   all                          sd 17.5 ps, max 530.9 ps        sd 20.3 ps, max 536.1 ps

``clock_leaf_3`` became a BUFx12 on ``clknet_2_3_0_clk_root_regs`` and took 78.8 ps to its two sinks (58.1 ps as a
BUFx4 behind ``clkbuf_4_12_0``), since its input wire now runs from the parent buffer to the far cluster, and that
parent buffer's load rose from 14.1 to 46.7 fF. The far sinks are late because of the wire to them, not because of
the extra stage. At global route after the stage's sizing: setup +0.5 ps (b1 -4.1 ps), hold -43.3 ps (b1 -10.7 ps),
2,244 hold buffers after the tree (b1 2,293). Dropped; ``flow/leaf_split.tcl`` is unchanged.

The tree builder's sink clustering (B)
--------------------------------------

``-sink_clustering_size 16 -sink_clustering_max_diameter 20`` in place of the builder's clustering by buffer load.
The builder answered ``[INFO CTS-0204] A clustering solution was found from clustering size of 4 and clustering
diameter of 72`` with ``CTS-0205`` (a better solution may be possible without the options), and the register tree
stood as before (``clk_root_regs``: 182 sinks, no leaf buffers, path depth 4; the latency balance's four passes
gave the same means, 425.2 to 453.6 ps). Stopped after the tree stage.

Partial placement blockages over the router's spots (C)
-------------------------------------------------------

Blockages with a 70% density limit over the top of the lane 4 and 5 columns (x 62 to 98 um, y 114 um to the north
edge) and the training queue's spot (x 138 to 167 um, y 43 to 67 um), present during global placement only, with
A's leaf split. Local cell use and signal pins in 10 um windows (``5_place.odb``) and the global route::

   measure                                  b1              C
   lane 4 and 5 tops, use max / p99         56.3% / 54.6%   50.2% / 46.6%
   lane 4 and 5 tops, pins per um2 max/p99  16.1 / 15.7     16.4 / 15.4
   queue spot, use max / p99                59.4% / 57.1%   51.1% / 46.4%
   global route use, overflow               46.92%, 0       47.22%, 0
   setup / hold at global route             -4.1 / -10.7 ps -28.0 / -17.7 ps

The placer honoured the limit, but the spots kept their pin density, and timing at global route lost 24 ps.
Dropped without a detailed route. The spots are not denser in cells than the rest of the core (the die's 10 um
windows reach 69%); what sets them apart is their pins under the column straps' via stacks (r24).

The shift mode's clock gates
----------------------------

Sign-off's worst hold miss of r26 is ``scan_in[2]`` to ``u_train.g_entry[1].odd_entry[36]/SI`` (shift, SS,
-11.8 ps), with 84 endpoints under zero at FF in the shift mode. The ECO's shift session had read +8.9 ps. On r26's
database with the SS extraction, an openroad session with the kit's libraries finds no path into that pin
(``No paths found.``). The kit's clock gates carry their CLK to GCLK arcs with ``when : "(ENA) + (!ENA * SE)"``;
with ``scan_en`` held at 1 the timer passes no edge through them, so every register behind a gate is untimed in
the shift mode, and sign-off reads the arcs without that condition. The ECO's shift sessions now read copies of the
sequential libraries without the 40 conditions (``flow/eco.tcl``, ffc2c7f)::

   session on r26's database, shift, SS extraction   worst hold   path into g_entry[1].odd_entry[36]/SI
   kit's libraries                                   +31.5 ps     none
   copies without the condition                      -11.8217 ps  scan_in[2], -11.8217 ps (sign-off: -0.011822 ns)

A copy in which the conditions are already gone stops the stage::

   [ERROR STA-0901] asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib: 0 clock gate arc conditions found, expected 40

The tree stage's shift repair (``flow/cts_repair.tcl``) read the kit's views too, so its shift hold repair was
blind to the same registers (the global route stage repairs setup in the functional mode only). The library copies
are now made in ``flow/corners.tcl`` for every session of the shift mode (e528873). On the rebuilt database of this
pass (b2, below), the tree stage's shift session reads::

   tree stage                            hold buffers after the   of them added in the   shift worst hold
                                         functional repair        shift session          after (legalized)
   b1 (kit's views, r25)                 3,391                    0                      not measured
   b2 (copies without the condition)     3,391                    439                    +4.9 ps (-3.2 before)

Slew after the ECO's route
--------------------------

The 626 pins over 320 ps in r26 lie on 121 nets, long nets of weak drivers (SDFHx1 QN to SI and a functional load,
INVx1, OR4x1, with half-perimeters up to 125 um). On the extraction that the ECO's repair read (b1's route) every one
of them was under the limit::

   slew before the ECO (b1's extraction)   191 to 320 ps, median 295 ps; 86 pins under 256 ps
   after / before, per pin                  median 1.18, 90th percentile 1.50, largest 1.85

The repair worked to the limit itself, and the new route then lengthened the wires. ``repair_design`` now works to
20% inside the slew and capacitance limits (ffc2c7f).

The ECO with the margins on b1 (e6a, e6b)
-----------------------------------------

Both on b1's routed database with its extraction, 7 threads each, side by side; e6b also repairs setup to 60 ps,
the loss of r26's worst path between the repair's estimate (+10.0 ps) and its route (-56.7 ps), against 10 ps. The
machine was shut down while both were in their route step, and b1's databases went with it, so neither was routed.
What their logs had shown before the route::

   run    setup margin   func setup / hold after repair   cells changed   repair_design found          hold buffers
   e6a    10 ps          +10.0 / +5.0 ps                   3,365           1,359 slew, 17 capacitance   3,751
   e6b    60 ps          +55.1 ps / not read               3,653           not read                     not read

e6a's repair_design inserted 2,760 buffers on 1,339 nets at the 20% margins; r26's repair at the limits had found
no slew violation on the same extraction.

The rebuilt database (b2)
-------------------------

The pass was rebuilt from the committed files of e528873 in an empty build folder: ``make route THREADS=8
DROUTE_END_ITER=14`` (platform to global route in 33 min, the route in 1 h 18 min), then the ECO twice, side by side at 7 threads: e7a is
``make eco THREADS=7 DROUTE_END_ITER=14`` with the committed setup margin of 10 ps, e7b the same stage from a copy
of the flow with a margin of 60 ps. b2 differs from b1 by the tree stage's shift repair on the clock gates without
the SE condition::

   measure                               b1 (r25)        b2
   hold buffers after the tree           3,391           3,830
   global route use, overflow            46.92%, 0       47.27%, 0
   setup / hold after the stage's sizing -4.05 / -10.7 ps  +0.02 / -12.0 ps
   router violations after iteration 14  183             131 (118 at the top of the lane 4 and 5 columns)
   func setup / hold at the ECO's start  -106.3 / -9.6 ps  -115.3 / -22.5 ps
   (the route's extraction, the leaf split
   done; b1 from e5 in r26)

The route's counts by iteration (``DRT-0199``) were 66,951, 30,148, 27,770, 4,415, 1,718, 1,096, 640, 465, 352, 277,
220, 193, 153, 135 and 131 (b1: 67,056 to 183, r25).

The ECO on b2 (e7a, e7b)
------------------------

``eco.rpt`` of each, with the resizer's lines (``RSZ-0038``, ``RSZ-0094``, ``RSZ-0040``, ``RSZ-0051``,
``RSZ-0046``, ``RSZ-0032``)::

   measure                                       e7a (margin 10 ps)      e7b (margin 60 ps)
   func at the start of the repair               -115.3 / -22.5 ps       -115.3 / -22.5 ps
   repair_design                                 2,789 buffers, 1,356 nets, 47 resized (both)
   setup endpoints found                         248                     540
   setup repair                                  117 buffers, 341 resized 258 buffers, 1,735 resized
                                                 (249 Vt only)           (1,513 Vt only)
   func repaired, setup / hold                   +10.0 / +5.0 ps         +11.5 / +5.1 ps
   hold buffers after the func repair            4,285                   4,153
   shift at the start, hold                      -0.9 ps                 -52.9 ps
   hold buffers after the shift repair           4,297                   4,808
   cells added or changed (func, shift)          3,541, 12               3,671, 655
   router violations after iteration 14          146                     32
   func after the route, setup / hold            -66.0 / -1.8 ps         -58.5 / +0.1 ps
   func setup tns after the route                -2,422.5 ps             -2,300.1 ps
   shift after the route, hold                   -1.8 ps                 -0.7 ps

With the larger margin the repair did not reach it (+11.5 ps): the worst paths are the alias select's logic
depth, not its sizing. It did swap six times as many cells to a faster flavour, so the route began from more slack
on more paths, and the router left 32 violations instead of 146. Shift hold at the start of the shift session was
-52.9 ps against -0.9 ps in e7a; the func repair's 1,513 flavour swaps are the likely cause (not traced path by
path), and the shift session, which now sees the registers behind the clock gates, repaired it with 655 hold
buffers. e7b is
the better database on every count, and the flow's margin is now 60 ps (87645b6). Its database, extraction and
reports were copied into the main build folder, whose ECO stamp was written for the committed flow (the stage's
inputs are those of e7b), and ``make finish`` and sign-off ran from there. Both ECO runs used 7 threads, so
``make eco THREADS=7 DROUTE_END_ITER=14`` on b2 repeats e7b.

Sign-off
--------

``signoff run signoff/rep.toml -j 8 --record`` on e7b's final database (flow of 87645b6; summary in
``r27_signoff.txt``): ``SIGNOFF FAIL``, since the pending rows of hold, capacitance and drc had nothing left under
them (removed after the run). Against r26::

   item                           r26                           r27 (e7b)
   setup, func, SS                -56.7 ps, 111 endpoints       -58.5 ps, 109 endpoints (2.99 ns in all)
   hold, every mode and corner    -11.8 ps (shift, SS)          passes
   slew at SS                     626 pins, up to 473 ps        77 pins, up to 523 ps
   capacitance                    3 drivers                     passes
   router violations / shorts     161 / 30                      32 / 7
   lvs shorts                     15                            3
   drc (default sample)           1 marker                      passes

``make checks`` passed 7 of 7; ``make views-check`` passed 6 of 7: the fast corner's timing model differs from the
netlist by 5.23 ps at ``ali_meta[7]`` (register to port, setup), over the 5 ps bound (``r27_checks.txt``). That is
a listed miss of this database; it was not traced.
