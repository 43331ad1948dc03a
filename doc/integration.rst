REP integration
===============

REP is delivered as one hard block, ``rep``, to be placed beside rename in every core. It is a rectangle of
216.000 x 136.080 um on the ASAP7 PDK with the seven-layer stack (M1 to M7). Signal pins are on M4 and M5 on all four
edges, and the supply enters only at the ends of its M7 straps on the north and south edges. The block runs on one
functional clock, ``clk`` at 850 MHz, and has a scan shift clock, ``scan_clk`` at 100 MHz. What is seen at the ports
is specified in *REP interface*, and the design in *REP design*.

The block is not signed off. Every figure below names the run that made it, and the run records give its commit. The
views are those of run r26, made by the flow at commit 3459d86 from the timing ECO's database. Its detailed route
stopped after 14 iterations with 161 violations, most of them at the top of the lane 4 and lane 5 memory columns, so
its GDS fails DRC (one M3 spacing marker in the windows that sign-off sampled) and LVS (15 shorts). Sign-off of r26
reads -56.7 ps of setup at SS. A figure that r26 did not measure keeps the label of the run that did.

Views
-----

``make views`` writes the views from the final database into ``build/views``, and ``make views-check`` reads each
one back with the tool that consumes it. None of them is committed.

=================================================  =========================================================
file                                               contents
=================================================  =========================================================
``rep.gds``                                        layout of the seven-layer stack
``rep.lef``                                        abstract with outline, pins and obstructions
``rep.v``                                          netlist without taps and fill
``rep_slow.lib``, ``rep_typical.lib``,             timing models at SS, TT and FF, one corner a session
``rep_fast.lib``
``rep_slow.spef``, ``rep_typical.spef``,           extracted parasitics
``rep_fast.spef``
``rep_func.sdc``, ``rep_shift.sdc``                constraints of the two modes
=================================================  =========================================================

The GDS holds the 18 table memories as instances of an empty cell, ``fakeregfile_128x64``, placed and oriented as
in the floorplan. The PDK gives this memory only as a LEF abstract and a typical Liberty, so the cell has no
shapes, pins or labels, while the block's wiring to the memory pins is in the top cell. The memory layout must be
merged into that cell by name before chip DRC or LVS, which otherwise see every memory pin open. The read-back of r26
found 195 cells, the 18 empty memory placements and a label on each of the 1,720 pins (1,718 signal pins, VDD and VSS).

The abstract blocks M7 only between the reserved tracks, so every reserved track is free for the core's buses,
and each pin end stays reachable. Supply pins are the M7 strap ends on the north and south edges.

The timing models cover mode ``func``. They carry no derate, were characterized with a 40 ps input transition, no
driving cell and the clock ideal at the ``clk`` pin, and their setup and hold checks are scalar. The model holds
one clock-to-output table, from the latest path, so output hold must be taken from the netlist with its
parasitics. In r26 the models agree with the netlist on its extracted parasitics within 3.8 ps for setup at every
port and corner, while the model's output hold is optimistic by up to 333 ps (``fl_valid[4]`` at SS). The kit's
extraction rules have one RC corner, so the three SPEF files are the same extraction (175.4 pF of wire capacitance
at every corner in r26). The SDC files are written by ``write_sdc`` with each port budget's reference resolved to a
register clock pin, so they do not depend on the procedure that the project's own SDC uses to find the mean clock
arrival.

Outline
-------

The outline was fixed at RTL freeze (commit 22337b6) from the synthesized area at 50% starting utilization and
1.6:1, and is the same in r26.

=================================  ==============================================================  ======
item                               value                                                           run
=================================  ==============================================================  ======
die                                216.000 x 136.080 um, 29,393 um2, aspect 1.587                  r26
core                               211.680 x 131.760 um, 27,891 um2, inset 2.16 um on every side   r26
memory block                       18 memories in six columns, x 2.16 to 92.82 um, y 15.12 to      r26
                                   117.84 um
standard cells at synthesis        67,581                                                          r26
standard cells at the floorplan    9,163 um2, 51.0% of the core with the memories (5,056 um2)      r26
standard cells placed and routed   76,073 (11,168 um2, 3,564 of them hold buffers), 58.6% of the    r26
                                   core with the memories
=================================  ==============================================================  ======

The origin is the lower left corner of the die. The edges face the units that they serve: decode and rename to the
north, execution and its result check to the south, commit and the free list to the east. The scan ports are on the
west edge.

Ports by edge
-------------

North and south pins are on M5, east and west pins on M4. Every pin shape is 0.024 um wide and reaches 0.192 um into
the die from its edge. The block has 1,718 signal pins. Positions are read from the r26 database, and the read-back of
the r26 abstract found the same 1,718 signal pins.

=====  ===============================================  =====  =====  ======================  ===============
edge   ports                                            pins   layer  span (um)               min pitch (um)
=====  ===============================================  =====  =====  ======================  ===============
north  ``dec_*``                                        168    M5     x 11.052 to 106.668     0.528
north  ``clk``, ``rst_n``                               2      M5     x 107.676, 108.348
north  ``ren_*``, ``ali_*``                             283    M5     x 109.164 to 161.916    0.144
south  ``val_*``, ``flush_*``                           584    M5     x 108.060 to 210.540    0.144
east   ``cm_dec_*``, ``cm_free_*``, ``fl_*``            216    M4     y 90.108 to 133.788     0.192
east   ``cm_valid``, ``cm_elig``, ``cm_pc``,            430    M4     y 2.268 to 89.868       0.192
       ``cm_hist``, ``cm_lane``, ``cm_dst``,
       ``cm_result``, ``cm_meta``
west   ``scan_in`` and ``scan_out`` 0 to 7              16     M4     y 2.508 to 13.692       0.720
west   ``scan_in`` and ``scan_out`` 8 to 15,            19     M4     y 119.340 to 133.500    0.768
       ``scan_en``, ``test_mode``, ``scan_clk``
=====  ===============================================  =====  =====  ======================  ===============

Within a group the pins follow the data. Decode pins run west to east from ``dec_valid``, ``dec_cfg``, ``dec_pc`` and
``dec_hist`` to the lane fields, lane 0 first. The rename and alias pins start with ``ren_valid``, ``ren_recover``,
``ren_recover_seq`` and ``ali_valid``, and then give each lane its ``ren_preg``, ``ali_lane_alias``, ``ali_preg`` and
``ali_meta`` side by side. On the south edge each validation port is one run, and the bits of ``val_result`` and
``val_alias`` alternate so that every compare bit lies between its two pins. On the east edge the release groups run
from group 0 at the top, each with its decrement port, release request port and ``fl_*`` output, and the two commit
slots follow below, slot 0 first. The west pins sit above and below the memory columns.

Clocks
------

=============  ===========  =========  ============  ========================================================
clock          pin          period     mode          insertion delay, clock pin to flip-flops (r26 sign-off)
=============  ===========  =========  ============  ========================================================
``clk``        north, M5    1.1765 ns  ``func``      421 to 547 ps at SS (mean 469), 314 to 409 ps at TT
                                                     (mean 346), 249 to 330 ps at FF (mean 276)
``scan_clk``   west, M4     10 ns      ``shift``     470 to 596 ps at SS (mean 518), 354 to 449 ps at TT
                                                     (mean 386), 283 to 364 ps at FF (mean 310)
=============  ===========  =========  ============  ========================================================

The insertion delays are sign-off's clock arrivals at the 8,396 flip-flops of r26, on extracted parasitics, and the
mean is the arrival to which the port budgets refer. The timing models hold the ``clk`` figures only, since they cover
mode ``func``.

Both clocks reach one root multiplexer, ``rep_clkmux``, which selects ``scan_clk`` when ``test_mode`` is high. The
multiplexer is built from named kit cells: a ``BUFx4_ASAP7_75t_L`` at each clock port, an ``INVx1_ASAP7_75t_L`` on
``test_mode`` and an ``AO22x2_ASAP7_75t_L`` that drives the tree. The flow keeps these cells as instantiated, so that
every clock port meets a buffer and the root is the same in every run. In r26 the root is made of these four cells.
The root is not glitch-free, so ``test_mode`` must not change while either clock runs.

One tree is built from the root. The 1,610 registers on port paths must be clocked within 59 ps of the mean arrival
at every corner. In r26 the largest offset is 51.2 ps at SS, 39.2 ps at TT and 32.2 ps at FF, and none is over.
Clock slew at the registers is 55.4 ps at TT (r26), against a limit of 60 ps. The earliest and the latest flip-flop
differ by 125 ps at SS (r26). The ungated alias registers are clocked about 100 ps after the gated result registers that
they feed, and the worst setup paths of r26 lose that much of the period.

Port budgets
------------

The budgets are those of the specification, in ``constraints/func.sdc`` and ``constraints/shift.sdc``. Every input
and output delay counts from the mean arrival of the clock at the block's registers, not from the clock pin. The core
must therefore treat the ``clk`` pin as a sink with the mean insertion delay above and deliver the edge there early by
that amount, so that registers on both sides of a port see one edge. The timing models give the arcs from the pin,
with the insertion delay included.

=====================================  =========  ======================  ======================
ports                                  direction  max delay in ``func``   max delay in ``shift``
=====================================  =========  ======================  ======================
``dec_*``, ``cm_*``                    in         470 ps                  470 ps
``ren_*``                              in         530 ps                  470 ps
``val_*``                              in         640 ps                  470 ps
``rst_n``, ``test_mode``               in         470 ps                  470 ps
``scan_en``, ``scan_in``               in         470 ps                  4 ns
``ali_*``, ``flush_*``                 out        590 ps                  590 ps
``fl_*``                               out        530 ps                  590 ps
``scan_out``                           out        590 ps                  4 ns
=====================================  =========  ======================  ======================

Every minimum delay is 0. Inputs are driven by a ``BUFx2_ASAP7_75t_R`` and the clock ports by a
``BUFx4_ASAP7_75t_R``, and every output drives 6 fF. Setup uncertainty is 35 ps and hold uncertainty 8 ps on both
clocks, with 5% derates on cells and nets and 10% on the memories. In mode ``func``, ``test_mode`` and ``scan_en``
are held at 0, and in mode ``shift`` both are held at 1.

Sign-off of r26 timed the port paths as follows. A count is of endpoints whose worst path starts at a port.

=========================  ============  =========================================  ============================  ======
path                       mode, corner  worst slack                                endpoints that miss           run
=========================  ============  =========================================  ============================  ======
input to register, setup   func, SS      -14.3 ps, ``ren_recover`` to a reference   19, all from ``ren_recover``  r26
                                         count
register to output, setup  func, SS      +58.3 ps, ``fl_valid[7]``                  0                             r26
input to register, hold    func, FF      -5.2 ps from ``scan_in[2]``, -2.2 ps from  10, 8 of them from ``cm_*``   r26
                                         ``cm_meta``
input to register, hold    shift, FF     -8.6 ps from ``scan_in[2]``, -5.6 ps from  63, 60 of them from ``cm_*``  r26
                                         ``cm_meta``
register to output, hold   func, FF      +24.2 ps, ``ali_meta[100]``                0                             r26
=========================  ============  =========================================  ============================  ======

Every output meets its budget in r26. The input misses are among the open slack items of r26's sign-off.

Reset
-----

``rst_n`` is synchronous and active low, and it resets the whole block, since ``clk`` is its only functional clock
domain. It is registered once at the input and spread through two stages of replicated registers, one copy for each
unit. The ``*_valid`` outputs are driven low from the first of these registers, and input transfers are ignored until
the block leaves reset. The first cycle in which a transfer is accepted is the third after the one at whose end
``rst_n`` is first sampled high (cycle E + 3 in *REP interface*, section Reset, which gives the other cycle counts).

The tables have no reset. A clear sweep runs for 128 cycles from the first accepted cycle, and lookups miss until it
ends, so the block gives results in that time but aliases no lane. The core must rebuild its own free list on the
same reset, because the block starts with every register free. ``scan_clk`` has no reset, and after a scan load the
registers hold the shifted data, so the block must be reset before it is used in mode ``func``.

Protocol
--------

The block does not check the rules of *REP interface*, section Protocol, so the core's logic must keep them. A broken
rule loses a register or aliases a wrong one without any error at the ports. The rules that need most care are:

* ``ren_valid`` and ``ren_preg`` of a group come exactly three cycles after decode presented it, or ``ren_valid`` is
  held low then to drop the group.
* ``ren_recover`` is asserted on every squash of renamed instructions, including a validation flush and a partial
  squash. ``ren_recover_seq`` is the sequence number after the last surviving destination, as defined in *REP
  interface*, section Recovery.
* One decrement is sent on ``cm_dec_*`` for each kept alias, when its instruction is squashed or when the next
  instruction that writes the same architectural register commits.
* One release request is sent on ``cm_free_*`` for each conventional release of a mapping, and none for a register
  that is already held. The core's free list takes a register back from the cycle in which ``fl_*`` shows it, and
  itself takes back the ``ren_preg`` of an aliased lane and every squashed destination.
* After a validation flush, ``dec_lane_noalias`` is set on every refetch of the failed instruction until it commits.
* Commits are presented in program order with the ``cm_meta`` that ``ali_meta`` gave them. Commits may be skipped,
  but two presented in a row differ by less than 992 (1024 - ``WIN_DEPTH``) in sequence number.

Power
-----

Pins
~~~~

VDD and VSS are brought out only on M7. The block has 276 straps of each net, 0.032 um wide and the full die height,
VDD at x = 2.192 + 0.768 k um and VSS at x = 2.576 + 0.768 k um (k = 0 to 275). Each strap end on the north and south
edges carries a pin shape 1.08 um long and a 0.032 um square at the die edge, 1,104 pin shapes of each net (r26
database and abstract). The core's grid must meet these ends. There are no supply pins on the east or west edges.

M7 track n lies at x = 0.016 + 0.064 n um in the block's coordinates, and the tracks with n divisible by 3 (1,125 over
the die) are reserved for the core's buses. The straps sit on tracks with n mod 3 = 1, and no block shape comes within
0.048 um of a reserved track's centre line. Over the block the core can route on the reserved tracks and nowhere else,
since M1 to M6 and the other M7 tracks belong to the block. The block must therefore be placed so that these tracks fall
on the core's reserved tracks, which fixes its x position to a step of 0.192 um, and without a mirror about the vertical
axis. Such a mirror would move every M7 track by half a pitch, because the die width less twice the 0.016 um offset is
3,374.5 track pitches.

=====================================  ======================================  ======
figure                                 value                                   run
=====================================  ======================================  ======
M7 tracks with a strap                 552 of 3,375 (16.4%), limit 20%         r26
M6 tracks taken by straps and rings    232 of 2,126 (10.9%), limit 20%         r26
block shapes on reserved M7 tracks     0 of 92,538 in the database, 0 of       r26
                                       10,617 in the GDS, 0 obstructions in
                                       the abstract
shapes on M8, M9, V7, V8               none in the GDS                         r26
=====================================  ======================================  ======

Inside the block, M1 and M2 rails are joined by M5 straps to M6 straps and to a ring of M5 and M6 in the die margin
under the M7 pin ends. The widths and pitches are given in *REP design*, section Power grid.

Power and static IR drop
~~~~~~~~~~~~~~~~~~~~~~~~

The limit is 3% of 0.7 V (21 mV) per rail, measured from the block's M7 pins with the pins held at the ideal supply.
The drop in the core's grid up to the strap ends adds to it and must be budgeted at the chip level. Each memory is
charged the specified 1.5 mW, because the kit's memory Liberty is typical-only and its power is a placeholder (the
flow reads a copy without power groups). Every figure in this table rests on that assumption and is an estimate.

================================================  ================================================  ======
figure                                            value                                             run
================================================  ================================================  ======
power, TT, workload activity                      55.0 mW (about 79 mA): memories 27.0, clock       r26
                                                  7.2, sequential 7.6, combinational 13.2,
                                                  leakage 0.13
static drop, routed, same load                    VDD 16.6 mV (2.37%), VSS 15.7 mV (2.24%)          r26
static drop, placed, default activity             16.2 mV (2.31%, VSS) in the memory block and      r08
(``make ir``), 32.9 mW of logic                   11.6 mV (1.66%, VDD) over the logic
================================================  ================================================  ======

Both worst points of r26 lie in the memory block (x 43.1, y 73.2 um for VDD and x 51.9, y 79.9 um for VSS). The
memories put 27 mW into the west 93 um of the die, which is why the drop is largest there. The placed figures of r08
were not measured again.

Scan
----

Every flip-flop is a scan flop on one of 16 chains. ``scan_in[k]`` and ``scan_out[k]`` are not ends of one chain,
because the chains are stitched after global placement and each end takes the nearest free port. The pairing and the
order of the flops therefore change with every placement. ``build/rep/reports/scan_chains.txt`` gives each chain's
ports and length, and ``build/rep/reports/scan_order.txt`` lists every flop, one a line, with its chain number, from
``scan_in`` to ``scan_out``. The test patterns must be made from the files of the database that is delivered.

The kit's scan flops have only an inverting output, so a bit passes through one inversion per flop and leaves a chain
of odd length inverted. In r26 the chains hold 8,396 flops, twelve chains of 525 and four of 524.

================  =================  ======  =======
input             output             flops   inverts
================  =================  ======  =======
``scan_in[0]``    ``scan_out[1]``    525     yes
``scan_in[1]``    ``scan_out[6]``    525     yes
``scan_in[2]``    ``scan_out[14]``   525     yes
``scan_in[3]``    ``scan_out[0]``    525     yes
``scan_in[4]``    ``scan_out[13]``   525     yes
``scan_in[5]``    ``scan_out[5]``    525     yes
``scan_in[6]``    ``scan_out[2]``    525     yes
``scan_in[7]``    ``scan_out[12]``   525     yes
``scan_in[8]``    ``scan_out[9]``    524     no
``scan_in[9]``    ``scan_out[8]``    524     no
``scan_in[10]``   ``scan_out[10]``   524     no
``scan_in[11]``   ``scan_out[11]``   524     no
``scan_in[12]``   ``scan_out[15]``   525     yes
``scan_in[13]``   ``scan_out[4]``    525     yes
``scan_in[14]``   ``scan_out[7]``    525     yes
``scan_in[15]``   ``scan_out[3]``    525     yes
================  =================  ======  =======

Shift runs in mode ``shift`` (``test_mode`` and ``scan_en`` at 1) on ``scan_clk`` at 100 MHz. ``scan_en`` also opens
every clock gate, so the memories' clocks run during shift as well. ``scan_in`` and ``scan_en`` may arrive up to
4 ns after the mean clock arrival at the registers, and ``scan_out`` is valid 4 ns before the next edge. A full load
of r26 takes 525 shift cycles (5.25 us). Every chain starts in a buffer behind its ``scan_in`` pin and ends in a
buffer ahead of its ``scan_out`` pin.

No capture mode is constrained. The modes are ``func`` and ``shift``, so capture cycles are not timed by these views.

==================================================  =============================================  ======
check                                               result                                         run
==================================================  =============================================  ======
shift simulation of the final netlist, every chain  0 flops out of order, 0 of 8,420 bits wrong    r26
setup in mode ``shift`` at SS (sign-off)            +5.62 ns, to ``scan_out[10]``                  r26
hold in mode ``shift`` at SS (sign-off)             -11.8 ps, ``scan_in[2]`` to the first flop,    r26
                                                    3 endpoints
hold in mode ``shift`` at FF (sign-off)             -8.6 ps, ``scan_in[2]`` to the first flop      r26
==================================================  =============================================  ======

The miss at ``scan_in[2]`` comes from the clock. The input buffer and a hold buffer stand between the pin and the
first flop of that chain, but the flop is clocked 84 ps after the register to which the input delay refers (SS, r26).
The shift simulation is functional, without the netlist's delays, so it shows the order of the chains and not their
hold.

Estimates
---------

These figures rest on the memories' typical-only model or on the specified memory power, and are estimates:

* every timing figure through a memory at SS or FF, where the typical timing is derated by 10%, and so the timing
  models' arcs that include such paths
* the memory power of 27 mW and everything derived from it, that is the total power and the static IR drop
