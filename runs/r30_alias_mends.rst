Mends to the refused lane's entry, the lookup of an entry being written and the emptied entry
=============================================================================================

Three faults of the alias and training logic, each of which the block did as *REP interface* then said:

* A lane refused in S5 kept its S4 target in the producer window. In a loop of equal values every later instance
  was then aliased in S4 to that target and refused, and the target, once held, stayed named in S4 and was not
  released while the loop ran.
* At threshold 0 a failing prediction at confidence 0 with no nearest match wrote nothing, so the entry kept
  distance 1 and every new instance was aliased, failed and was flushed.
* A lookup that met the training write of its own entry missed and read useful bits of 0, so in a loop of one group
  a cycle the commit allocated table 1 again on every instance and nothing was ever predicted.

What changed (2c5b9bd)
----------------------

The count check decides late in S5: on the placed database of the RTL before the change, ``s5_target`` to
``ali_preg`` is the worst register path of the alias unit. Filling the window and the S4 bypass with the final
register would put the count check ahead of the window write and of the whole S4 resolution in one cycle, so the
fill and the bypass still take the S4 target, and a refused lane is mended one cycle later from the result
registers. ``rep_window`` has a correction port that rewrites a refused lane's entry with its own register, and a
read of that entry in the cycle of the correction sees the new register. A lane of the next group aliased through
the entry in S4 (the bypass from the group in S5) is redirected in S5 to the refused lane's own register, skips the
two tests, and keeps its alias when at most two lanes below it are redirected through the same entry. The S4
invalidation of a filled entry and the kill of a window read are now taken from rep_alias's compare and from the
window's own invalidation, so that the redirection only selects between compares made in parallel.

``rep_bank`` registers, for each table, whether the training write of the cycle stores the whole entry that the
lookup reads (same word and half, not a useful-bit write, no sweep), compares that entry's tag in S1 and keeps its
distance, confidence and useful bits, 14 flip-flops a table. In S2 such a lookup takes those fields instead of the
memory's. ``rep_train`` writes the provider's entry in every failing case at confidence 0, with distance N, which
is 0 (empty) when nothing matches.

*REP interface* states the rules (Count check, Tables, the training table and the conflicts table), *REP design* the
reasons (Lookup, Memories), and the reference model follows the interface.

Checks
------

Directed cases, each generated from the mended model into a case file of its own (after reset and the sweep, by a
scratch script around the generator's functions, which is not kept) and run through the bench on the RTL before and
after the change::

   case              committed in                 RTL before        RTL after
   refused_entry     counts, depth32, depth96     BENCH FAIL        BENCH PASS
   corrected_entry   counts, depth32, depth96     BENCH FAIL        BENCH PASS
   emptied_entry     train, depth32, depth96      BENCH FAIL        BENCH PASS
   written_entry     tables, depth32, depth96     BENCH FAIL        BENCH PASS

The generator stops with an error when a case does not take place as described: refused_entry needs a refusal by the
count, more than 50 aliases kept after it and 20 full registers released within 3 cycles of their last decrement (21 and
60 in the counts run); emptied_entry needs more than 100 kept aliases and then 300 cycles without a flush (27 flushes in
the train run, the last at cycle 2752); written_entry needs 150 lookups that meet the write of their own entry, each
predicted (283 of 283). A fourth case, corrected_entry (counts; depth runs with 20 positions), runs loops of three, four
and five groups at a distance of three to five destinations, so that lanes alias a refused lane's own register through
its corrected entry at all 32 window positions. It was added after the first mutant run of this RTL left survivor 18
(``rep_window.sv``, bit 1 of the correction data of entry 3 inverted), which no run read back; the next mutant run on
the same RTL no longer lists it among the survivors.

``signoff run --only lock,design,bench,coverage,mutants`` on the committed RTL and cases: lock, design, bench (12
runs), coverage (100% of lines and branches) and mutants passed; 29 of 30 mutants killed (survivor 10, a memory
read gate's reset term) and 17 of 20 control mutants (survivors 91, 102 and 109, the queue and count-group gate
terms explained in r21). Model unit tests: 37 passed. The window-depth runs at 32 and 96 pass. On 3d2516a (below) the
same check passed again: coverage 100%, 29 of 30 and 17 of 20 (survivors 10, and 91, 109 and 111, the last the bank's
S2 clock gate enable held at 1, also explained in r21).

Placement
---------

``make place THREADS=4`` from an empty build folder on the RTL before the change (the flow of 3905c3a), and the
placement stage of ``make signoff THREADS=10`` from an empty build folder at 2c5b9bd (frozen outline). Worst setup
slack at SS on placement parasitics after the placement repair, by endpoint group::

   endpoints                        before           after
   ali_preg (S5)                    -4.2             -8.7
   s5_target (S4)                   +109.7           +92.0
   s4_read_preg (S3)                +78.3            +4.8
   window entries                   +433.8           +60.0
   window valid bits                +118.7           +32.9
   rep_refcnt                       -2.9             -2.3
   bank S2                          +10.9            +3.6
   bank S1                          +325.7           +127.9
   block WNS / TNS                  -6.73 / -81.0    -31.44 / -252.8
   utilization once placed          --               58.1%
   cells after synthesis            67,599           74,472
   flip-flops                       8,396            8,725

The same RTL placed in the larger outline that the old floorplan sized from its netlist read -0.6, +123.0, +0.4 and
+2.5 ps at ali_preg, s5_target, s4_read_preg and bank S2. A first version with the correction bypass on rep_alias's
S3 offsets, the redirection ahead of the S4 compares and the whole written entry registered in each bank (558
flip-flops) read +13.5 ps at s5_target, -3.1 ps at s4_read_preg and -0.8 ps at bank S2 in that outline, with 74,720
cells; the committed version compares both candidates in parallel and keeps 14 bits a table. The new S3 path runs
from the result registers through the correction select of every window entry, which the placement repair buffers
as a chain of ten buffers. The block's worst paths before and after are the memory write inputs, which the placement
repair buffers as chains of BUFx3 along the memory's pin edge (25 to 28 in a row); r29's later stages met them.

Global route of 2c5b9bd
-----------------------

The same build went on through the tree and its repair (setup +6.9 ps, hold +4.9 ps in func and +5.0 ps in shift
after the repair, 2,408 hold buffers in func) to the global route::

   [INFO GRT-0096] Final congestion report:
   Total          3246689       1729556           53.27%             0 /  0 /  0
   worst slack max -90.29          (before the sizing at global route)
   worst slack max -139.58         (after it and the incremental route of the nets it changed)
   worst slack min -31.50

Overflow is 0, at 53.3% use (r27: 47.3%). By endpoint group, in a session of its own on ``7_1_global_route.odb``
(``estimate_parasitics -global_routing`` without a global route loaded; on a placed database the same script gives the
placement estimate, so these are not the flow's global-route parasitics), the worst were ``u_alias.s4_read_killed`` at -91.5 ps,
``s4_read_preg`` -26.8, ``ali_preg`` -21.2, the window's valid bits -12.5 and ``ali_lane_alias`` -9.9 ps; the S4 targets
read +65.9 ps and the bank S2 registers +35.1 ps. The kill of a window read had moved into S3 as a read of each entry's
invalidation, which waits for rep_alias's compare of the filled registers (from ``fill_position`` through the fill
select, the compare and the 32-entry read, 1,210 ps of data path). The detailed route of that database was stopped half
an hour in, in its first iteration, since the path had to change first.

3d2516a restores the S4 compare of the read register with the ``ren_preg`` of the group in S5, and only a read of an
entry corrected in the same S3 cycle takes its kill from the window (the entry's compare with the register before the
correction, two flip-flops a lane). The bench and both depth runs pass on it. Its placement, by the same script on
``5_place.odb`` of the rebuilt folder::

   endpoints                        2c5b9bd          3d2516a
   ali_preg (S5)                    -8.7             -2.9
   s5_target (S4)                   +92.0            +43.0
   s4_read_preg (S3)                +4.8             -4.4
   window entries                   +60.0            +0.2
   window valid bits                +32.9            +4.2
   rep_refcnt                       -2.3             -1.4
   bank S2                          +3.6             +2.7
   block WNS / TNS                  -31.44 / -252.8  -20.28 / -77.5
   utilization once placed          58.1%            57.9%
   cells after synthesis            74,472           74,715
   flip-flops                       8,725            8,731
   starting utilization             53.1%            53.2%

The outline
-----------

The floorplan had sized the core from the netlist at 50% utilization. With 74,472 cells that gave a core of 218.160 x
136.080 um, against the outline fixed at RTL freeze (core 211.680 x 131.760 um, die 216.000 x 136.080 um), which the
limits hold. The floorplan now sets the frozen outline, and the new netlist fills it to 53.1% (9,760.6 um2 of
standard cells and 5,056.1 um2 of memories over 27,891 um2).

Global route of 3d2516a
-----------------------

``make signoff THREADS=10 DROUTE_END_ITER=14`` at 3d2516a on the same build folder redid every stage from synthesis.
After the tree's repair: setup +5.4 ps, hold +4.9 ps (func), hold +3.8 ps (shift), 3,673 hold buffers in all. The
global route then ended with overflow after its 30 extra iterations, and the stage failed::

   M4              645317        376180           58.29%             1 /  0 /  1
   M5              542413        308632           56.90%             0 /  6 / 191
   M6              623894        312310           50.06%             1 /  0 /  3
   M7              293169         94610           32.27%             0 /  1 /  2
   Total          3246432       1839263           56.65%             2 /  7 / 197
   [INFO GRT-0018] Total wirelength: 1285670 um
   [ERROR GRT-0116] Global routing finished with congestion.

Use rose from 53.3% (2c5b9bd) to 56.7% and wire length from 1,213,107 to 1,285,670 um (+6%) for 243 more cells, so
the two placements differ more than the netlists do. The congestion report of the last iteration names four spots,
all in the strip below the memories and the lane 3 and 4 channel (x 53 to 71 um, y 3 to 17 um); where the 191 M5
overflows lie was not read. No change was tried on it in this run.

Not done
--------

The layout of 3d2516a stops at its global route, which overflows (197, mostly M5). Its cause, a route of this RTL,
timing on the changed paths after routing, and sign-off are not known yet. The build folder holds every stage up to
``6_2_repair.odb`` of 3d2516a.
