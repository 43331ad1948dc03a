Counts of redirected lanes, reads after a refusal and collided table lookups
============================================================================

Four faults of the RTL of 3d2516a were shown with legal input, on both window depths. Two let a register be released
while aliases on it are live, one stops aliasing in a loop of equal values after a refusal, and one costs every
prediction of two keys that share a table word.

Faults and mends
----------------

=====================================  ==========================================  ==================================
fault                                  cause                                       mend
=====================================  ==========================================  ==================================
increments of lanes redirected to      the result merged lanes by their S4         lane pairs compared on the
different registers merged into one    targets (``s5_same``), so one lane          registers that they carry after
                                       carried 4, which two bits hold as 0         redirection (83a8c44)
a redirected lane kept on a reused     a redirected lane was kept by the number    the count test on the new
squashed destination with counts       of lanes redirected through its entry       register, through the lane's own
left, so its count wrapped             alone                                       S5 lookup (83a8c44, 9938545)
a lane resolved in S4 in the cycle     ``s4_via`` marked only entries of the       the entry's fill bypass is
after a refusal took the refused       group in S5, and the fill bypass gave       registered into S4 and corrected
target, so a loop stayed refused       the S4 target                               from the result (83a8c44)
two keys in one table 1 word, trained  a collided lookup reported useful bits 0,   a collided lookup reports useful
in turn, never predicted               so training allocated there again           bits 1 (b73608b)
=====================================  ==========================================  ==================================

The rules are in *REP interface*, sections Count check and Tables, and in *REP design*. The model follows them, and
its cases are generated from it.

The first form of the redirected lane's count read (83a8c44, synthesized with b73608b as fad3b10) added six reads of the counts of the result's
registers, and took synthesis from 74,697 to 81,060 cells; the placed design reached 62.5% of the core at the place
stage. Selecting the decoded number of the new register ahead of the lane's own lookup (dc8f0c6) cost about as much
as a decoder, 77,666 cells, and the floorplan read 55.0% of the core, over the 50 +/- 5% target. At placement of
dc8f0c6 the worst count-check path (-10.3 ps) began at ``ali_valid``, whose fanout put four buffers and an inverter
(230 ps) ahead of the refusal gates, so 8457d81 registers the result's kept, refused and cleared lanes whole. The
lookup now takes the lane's register selected before the decoder (9938545), at the same depth, and leaves out the
comparisons of pairs that cannot be equal: a redirected lane's new register was allocated by rename to a lane of
the result, so no S4 target and no kept lane of the result names it.

==========  =================  ================  ==============  =======================================
commit      cells after        floorplan         placed (check)  worst alias path at placement (SS)
            synthesis          utilization
==========  =================  ================  ==============  =======================================
3d2516a     74,697             53.2%             --              S5 -2.9 ps, S4 +43.0 ps (r30)
fad3b10     81,060             --                56.2%           --
dc8f0c6     77,666             54.9%             --              ``ali_valid`` to ``ali_preg`` -10.3 ps
8457d81     78,179             55.0% (fails)     --              ``ali_preg`` to a release register
                                                                 -19.5 ps, S5 -6.8 ps
9938545     74,247             53.7%             54.4%           S5 -1.0 ps, result flags -1.6 ps,
                                                                 release -4.2 ps, S4 +85.2 ps
==========  =================  ================  ==============  =======================================

The figures of 9938545 are from the placement of r34 below (``5_place.odb``, a scratch report of the worst path to
each group of registers with the flow's placement estimates); the others are from the place stages that were
stopped when the RTL changed.

Tests
-----

Each directed case checks its outcome in the generator itself, apart from the model, and is in the counts,
recover or tables run and in both window depth runs:

* ``redirected_increments``: four lanes redirected to two refused lanes' registers, three to one and one to the
  other; the counts must reach 3 and 1, a later alias to the first must be refused, and the second must be released
  only after its one decrement.
* ``reused_destination``: a squashed destination with two squashed aliases still counted is given at once to a lane
  that is refused, and three lanes are redirected to it; at most three aliases may be live on it and it must be
  released only after the last decrement.
* ``resolved_after_refusal``: threshold 1, one lane every other cycle, the producer's register held after three
  aliases; after each refusal the next instance must alias the refused instance's own register, and 18 of 24
  instances are kept (at least 16 are required).
* ``paired_keys``: PCs that differ in bit 8 and histories in bit 20, so that both keys share one table 1 word,
  trained in turn at commit delays 0, 1 and 2; at least 90% of the groups after the first 60 must be predicted
  (234 of 234 are).
* ``refused_among_kept``: a result group with four kept lanes and a refused lane 3, and a lane of the next group
  redirected through lane 3's entry that must be kept on its new register. It was added for a surviving mutant of
  the comparison of two result registers, which 9938545 then left out.

On the RTL and model of 3d2516a, ``redirected_increments`` fails the bench (counts at cycle 5048, depth 32 at 3324,
depth 96 at 3331, where a count of 3 must refuse the probe), and the generator's own checks of the other three
stop on the old model, each with a message that names the fault. The regenerated cases fail on the old RTL in every
run but reset, release, reuse and distances. With only b73608b, the three count cases fail; with only 83a8c44,
``paired_keys`` fails.

``signoff run signoff/rep.toml --only lock,design,bench,coverage,mutants`` on 9938545 passed: 16 of 16 bench items,
617 of 617 lines and 174 of 174 branches, 29 of 30 mutants and 17 of 20 control mutants. The survivors (10, 91,
109 and 111) are at the sites explained in r21: the memory read gate's reset term, the drain without the sweep
condition, the count group's clock gate and a bank's S2 clock gate, always open.

Weaknesses
----------

* The bench replays the model's records into the RTL, so ``paired_keys`` shows the RTL's collided useful bits (the
  old RTL fails first at cycle 212), while its prediction rate is checked on the model alone.
* ``resolved_after_refusal`` covers the two-cycle spacing, and sends its commits and decrements after the loop.
  At three cycles or more the S3 read sees the corrected entry, which ``corrected_entry`` covers.
* ``paired_keys`` checks commit delays 0 to 2.
* Aging writes useful bits 0 to a collided entry, whatever its real useful bits, when no longer table is free.
* The comparisons that 9938545 leaves out rest on the argument above, not on a proof. The model computes the
  general rule, so the bench would show a case where the argument fails, but only in traffic that reaches it.

Layout of 9938545
-----------------

``make global_route THREADS=12`` from an empty build folder (flow of 9938545, the block's own layer rates of r33),
then ``make route THREADS=14 DROUTE_END_ITER=14``. Against r32 (3d2516a, the kit's rates) and the probe of the
layer rates on 3d2516a (r33), each on its own rates::

   stage                                     r32 (kit's rates)       r33 probe (block's)      r34 (block's)
   placement, worst setup / tns              -20.28 / -77.5 ps       -30.68 / -158.0 ps       -40.03 / -371.7 ps
   standard-cell area after placement        10,951.3 um2            11,115.5 um2             11,257.8 um2
   tree repair (func), setup at the start    -121.4 ps               -142.7 ps                -129.2 ps
   tree repair (func), legalized             +5.4 / +4.9 ps,         -6.8 / +4.9 ps,          -13.0 / +4.8 ps,
                                             3,323 hold buffers      3,141 hold buffers       2,148 hold buffers
   tree repair (shift), hold buffers         3,673 in all            3,494 in all             2,702 in all
   global route                              0 overflow at the 35th  0 overflow at the 42nd   0 overflow at the 9th
                                             extra iteration,        extra iteration,         extra iteration,
                                             53.09%                  53.34%, 1,213,742 um     49.05%, 1,117,478 um
   global route, before sizing               -88.55 ps               -172.90 ps               -82.81 ps
   global route, after sizing (setup / hold) -34.94 / -17.19 ps      -208.41 / -4.94 ps       -17.98 / -14.95 ps

The worst paths at placement are the training drain's writes into the table memories at ideal clocks (-40.0 ps),
which the tree's latencies take up. After the global route's sizing the worst setup path is the count check's read
into the release of a register (``u_alias.s5_via[4]`` to ``u_alias.u_refcnt.g_group[0].released[4]``, -17.98 ps,
tns -114.6 ps), and the worst hold path the alias record into ``s5_meta`` (-14.95 ps), which is left to the ECO
with the slews over the limit (up to 478.5 ps at ``u_clkmux.u_select_inverter/A`` on the estimate). Against the
probe on 3d2516a the global route needed a fifth of the router's extra iterations and 8% less wire; the RTL's
smaller count check and the 1,000 fewer hold buffers are the differences between the two inputs, and which of them
eased the router was not looked into.

The route stage (``DROUTE_END_ITER=14``) ended with 1,177 violations after iteration 14 and no antenna violation
(``route.rpt``), 953,361 um of detailed wire and 1,353,016 vias. Its counts after iterations 0 to 14::

   77,041  39,255  35,609  8,472  4,158  3,050  2,336  1,769  1,513  1,382  1,246  1,221  1,193  1,178  1,177

against 81,275 to 623 in r32, whose iterations 12 to 14 still fell by about 80 each; here they fell by 28, 15 and
1. Half of the violations stand over the north end of the memory columns, in the strip where every route since
r23 has stopped (C4 in the README), and the other half in a new spot of about 16 x 20 um in the logic at x 140 to 156 um,
y 90 to 110 um, among cells of ``u_alias`` and ``u_alias.u_refcnt`` (``r34_route_heat.png``, from the report of
iteration 13). Most are end-of-line keep-out and shorts on M2 and M3. Why the new spot formed was not looked into.
On global-route estimates of the routed database the worst setup path is still the count check's read into a
register's release (-17.56 ps, tns -108.4 ps) and the worst hold path the alias record into ``s5_meta``
(-15.19 ps).

The timing ECO (``make eco THREADS=14 DROUTE_END_ITER=14``) began on this database. Its extraction of the route
reads (``eco.rpt``)::

   func before: setup -68.7 ps, hold -27.9 ps, setup tns -3065.4 ps, hold buffers 2702

so the estimates of the same wires read 51 ps better than the extraction, against 133 ps in r32, where the kit's
rates gave -34.8 ps on the estimates and -168.2 ps on the extraction. The ECO put useful skew at eight clock gates
(the S4 gate and seven count groups among them), and its repair's global route has no overflow::

   func at the start of the repair: setup -45.2 ps, hold -15.3 ps, setup tns -1621.9 ps, hold buffers 2702

Its electrical repair then left -34.7 ps at 1,262 endpoints, the worst into ``u_alias.result_kept[0]``, one of the
result registers that 8457d81 added, and the setup repair was running when this record was written. The ECO's
shift repair, route, extraction, finish and sign-off had not run.
