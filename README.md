# REP

REP is the register-equality predictor and alias unit that sits beside rename in a server core. For each six-lane
rename group it predicts which destinations will equal a recent destination's value and hands those lanes the older
physical register instead of a new one. Four validation ports check every alias after execution and request a flush
on a mismatch, 256 reference counts hold a shared register until its last alias ends, and commits train the
predictor's 18 table memories. The block is one flat level, `rep`, on the ASAP7 PDK with seven metal layers (M1 to
M7), clocked at 850 MHz.

![REP layout](runs/layout.png)

*GDS of run r29 (flow at commit 3905c3a), of the RTL before the mends of 2c5b9bd: the timing ECO's database, whose
detailed route stopped after iteration 14 with 25 violations, so it is not signed off. The 18 table memories stand in six lane columns in the west, logic to
the east, M7 straps over the whole block.*

The design is specified in [REP design](doc/plan.rst) and [REP interface](doc/interface.rst), and the review of the
plan with its fixes is in [REP design review](doc/design_review.rst). Chip integration reads
[REP integration](doc/integration.rst). Runs and their records are in [runs](runs/).

## Status

The block is **not signed off**, and release 1.0 has not been made. The RTL at 9938545 has not been laid out to the
end yet. Its layout (r34, with the flow of that commit and the block's own layer rates of r33) was built from an
empty build folder through the route stage. The global route has 0 overflow at 49.05% use and -17.98 ps of setup
after sizing. The route stage ended with 1,177 violations after iteration 14, and its extraction reads -68.7 ps of
setup and -27.9 ps of hold, 51 ps worse than the estimates of the same wires (r32: 133 ps). The timing ECO on it
started its functional repair at -45.2 ps of setup and -15.3 ps of hold after useful skew, and was repairing when
this was written ([runs/r34_count_and_table_mends.rst](runs/r34_count_and_table_mends.rst)).

The RTL of 9938545 mends four faults of the RTL of 3d2516a, each shown with legal input on both window depths:

- The result merged the increments of lanes that name one register by their S4 targets, so lanes redirected to
  different registers were counted as one and a count could wrap. Lane pairs are now compared on the registers that
  they carry after redirection.
- A redirected lane was kept by the number of lanes redirected through the same entry alone. Its new register can be
  a squashed destination that still holds counts, so the count wrapped and the register was released under live
  aliases. A redirected lane now passes the count test on its new register, read through its own S5 lookup.
- A lane resolved in S4 in the cycle after a refusal, from the refused lane's entry as it was being filled, still took
  the refused target, which stopped aliasing in a loop of equal values. It now takes the refused lane's own register.
- A lookup that met a training write to its word reported useful bits 0, so training allocated the record there again
  and two keys in one table word, trained in turn, never predicted. Such a lookup now reports useful bits 1.

The rules are stated in [REP interface](doc/interface.rst), sections Count check and Tables, and in
[REP design](doc/plan.rst). The directed cases `redirected_increments`, `reused_destination`,
`resolved_after_refusal` and `paired_keys` (in the counts, recover, tables and window-depth runs) each fail on the RTL
of 3d2516a and pass on 9938545, and the bench, coverage and mutants pass
([runs/r34_count_and_table_mends.rst](runs/r34_count_and_table_mends.rst)). The netlist has 74,247 cells after
synthesis (74,697 at 3d2516a).

The last layout that ran to sign-off is r32, of the RTL of 3d2516a (flow at cdcafd8 with the ECO script of 4c5c52c,
`make signoff THREADS=14 DROUTE_END_ITER=14`): `SIGNOFF FAIL`, with -77.6 ps of setup at SS (138 endpoints,
u_alias.s5_valid to u_alias.ali_preg), -1.9 ps of hold at FF, 113 slew misses at SS, 909 router violations after
iteration 14 and 112 LVS shorts ([runs/r32_route_and_eco.rst](runs/r32_route_and_eco.rst)). Its build folder was
lost with the machine that held it, so no report excerpt or layout picture of r32 is in the tree, and the figures
of the table below and of [signoff/pending](signoff/pending) are still those of r29, the last whole sign-off whose
reports are committed, of the RTL before 2c5b9bd.

The last whole sign-off run is r29's, on the
timing ECO's database of the flow at commit 3905c3a, built in a fresh checkout from an empty build folder with a
probe's route limit of 14 iterations (`make route THREADS=8 DROUTE_END_ITER=14` at f8c4f2d, then
`make signoff THREADS=14 DROUTE_END_ITER=14` at 3905c3a, which ran the ECO and everything after it again):
`SIGNOFF FAIL` ([runs/r29_signoff.txt](runs/r29_signoff.txt)). What fails is listed in
[signoff/pending](signoff/pending), one row for each failing item as sign-off names it, with its figure and cause:

- routing, lvs and drc: 25 router violations (11 shorts), 3 shorts in the GDS and 2 corner-spacing markers in the
  drc sample, most at the router's unfinished spot at the top of the lane 4 and lane 5 columns;
- slack: -31.5 ps of setup at SS (20 endpoints), u_alias.s5_target to u_alias.ali_preg (r27: -58.5 ps, 109
  endpoints), and -4.6 ps of hold at FF (43 endpoints) on the training drain's writes into the lane 5 table memory
  (r27 passed hold);
- electrical: 95 pins over the slew limit at SS, up to 0.387 ns (r27: 77, up to 0.523 ns), and one pin over the
  capacitance limit (23.76 fF at SS against 23.04 fF).

r29's ECO kept the setup repair's margin through the hold repair (+60.2 ps before its route, against +13.0 ps in
r28), and its route, of every net again, ended at 25 violations, the fewest so far; the route then took 91.7 ps of
setup and moved the memory write-data nets enough to miss hold by 4.6 ps ([runs/r29_release_build.rst](runs/r29_release_build.rst)).

The project's own checks (`make checks`, which `make signoff` runs after sign-off) and the views' read-back
(`make views-check`) on that database are in [runs/r29_checks.txt](runs/r29_checks.txt). The read-back fails on one
item: the fast corner's timing model is 5.12 ps off the netlist at `ali_meta[8]` (register to port, setup), over
the 5 ps bound (r27: 5.23 ps). The model leaves out part of the wire from an output's last driver to its pin: the
difference follows the port net's capacitance (r28), and the mend is a buffer at each `ali_*` and `fl_*` output, as
the scan outputs have (r25), which has not been made. The block is one flat level, so the sign-off run's timing is
the flat timing of the design.

Release 1.0 needs `make signoff` from an empty build folder on the release commit, and then
`signoff run signoff/rep.toml --release`. r29's build is that build for the flow of 3905c3a, with the probe's route
limit of 14 iterations named on the command line, since no route of this design has yet run to its end (see C1
under Open). `runs/signoff.csv` was written from it by a `signoff run --record` of its own (sign-off refuses
`--release` together with `--record`), at 7cada40. `signoff run signoff/rep.toml --release` on a clean checkout of
7cada40 with that build gave `SIGNOFF FAIL` ([runs/r29_release.txt](runs/r29_release.txt)): 25 checks passed, the
record among them; routing, drc, lvs, slack and electrical failed, since the release bars allow no open item.
Release 1.0 is therefore not made: the block is not signed off, for the misses listed in
[signoff/pending](signoff/pending).

## Targets and measured results

Every figure names the run and the commit of the flow that made it. Sign-off figures of r29 are from the sign-off
report of that run ([runs/r29_signoff.txt](runs/r29_signoff.txt)).

| item | target | measured | run | commit |
|---|---|---|---|---|
| clock | 850 MHz (1.1765 ns), setup and hold slack not negative at every corner | sign-off: -31.5 ps setup (SS, 20 endpoints), -4.6 ps hold (FF, 43 endpoints, both modes) | r29 | 3905c3a |
| placed setup slack (SS, ideal clock, scan flops, gates, derates) | no worse than -59 ps | -10.7 ps | r18 | 55873e0 |
| standard cells | 50,000 planned, at most 100,000 | 74,247 after synthesis of 9938545 (r34); r29: 67,581 after synthesis, 78,903 in the final database (4,391 hold buffers) | r34, r29 (`make checks`, ECO report) | 9938545, 3905c3a |
| window depth | nearest 50,000 cells in 32 to 96 | 32 (68,286 cells; 83,916 at 64) | r01, r03 | 46b9535 |
| groups per 100 cycles | at least 100 | 100 | r34 (bench) | 9938545 |
| alias latency | at most 6 cycles | 6 | r34 (bench) | 9938545 |
| line and branch coverage | at least 90% | 100% of lines (617) and of branches (174) | r34 (coverage) | 9938545 |
| mutants | 85% of 30, 70% of 20 control | 29 of 30, 17 of 20; the four survivors are at the sites explained in r21 | r34 (mutants) | 9938545 |
| port register offset from mean clock arrival | at most 59 ps at every corner (sign-off's bar 58.8 ps) | 52.8 / 34.8 / 24.5 ps (SS / TT / FF), 0 of 1,610 port registers over | r29 | 3905c3a |
| clock slew at TT | at most 60 ps | 59.3 ps, 0 of 8,396 pins over | r29 | 3905c3a |
| IR drop per rail (static, supplies at the 1,104 M7 pin shapes of each rail) | at most 3% (21 mV), about 16 mV of it in the memory block | VDD 2.39% (16.7 mV at x 74.0, y 61.8 um), VSS 2.28% (16.0 mV at x 52.0, y 79.9 um), both among the memory columns | r29 | 3905c3a |
| power (TT, workload activity) | 27 mW for the memories (1.5 mW each) and about 20 mW of logic | 55.4 mW: memories 27.0, clock 7.2, sequential 7.3, combinational 13.9, leakage 0.15 | r29 | 3905c3a |
| SLVT share | at most 35% | 2.3% of 78,903 cells | r29 (`make checks`) | 3905c3a |
| M6 / M7 strap share | at most 20% | 10.9% / 16.4%; no shape on a reserved M7 track, none on M8, M9, V7 or V8 in the GDS | r29 (`make checks`) | 3905c3a |
| starting utilization | 50% | 50.1% at sizing at RTL freeze; 53.7% of the same core at the floorplan of 9938545 (r29: 51.0%), see Open | r34 (floorplan check), r29 (`make checks`) | 9938545, 3905c3a |
| global route overflow | none | 0 at 47.27% use (the route stage's global route, b2) | r27 | 87645b6 |
| setup and hold on global-route parasitics | not negative | +0.02 ps setup after sizing, -12.0 ps hold, left to the ECO (b2) | r27 | 87645b6 |
| detailed route violations | none | 25 after iteration 14 of the ECO's route (probe limit); the route stage on the same placement 131 | r29 | 3905c3a |
| timing models against the netlist | within 5 ps at every port | 5.12 ps at `ali_meta[8]` at FF (register to port, setup), over the bound; 3.66 ps at SS, 4.06 ps at TT (see Status) | r29 (`make views-check`) | 3905c3a |
| hold buffers | as few as the constraints allow | 3,830 after the tree (439 of them for the shift mode), 4,391 after the ECO, with 5 ps of margin | r29 | 3905c3a |
| scan chains | 16 chains from the west edge, every flop on a chain | 16 chains of 524 to 525, 8,396 flops; shift simulation of the final netlist: 0 out of order, 0 of 8,420 bits wrong | r29 (`make checks`) | 3905c3a |
| control outputs after reset | none unknown (four-state simulation) | 0 of 310 cycles on the synthesized and on the final netlist | r29 (`make checks`) | 3905c3a |
| sign-off verdict | SIGNOFF PASS | SIGNOFF FAIL: routing, lvs, drc, setup, hold, slew and capacitance open (see Status) | r29 | 3905c3a |

## Closed and open

Closed:

- Specification ([REP design](doc/plan.rst), [REP interface](doc/interface.rst)) and the design review table, R1 to
  R17, each with its covering test or run. The interface gives the outcome of every pair of requests that can meet
  on one resource, each with the test that drives it. The planned size is corrected to the measured one, with a
  breakdown by unit.
- Reference model ([model](model/)) with unit tests, and the generated cases in [tests/cases](tests/cases) with their
  generator.
- RTL of every unit at full size ([rtl](rtl/)), WIN_DEPTH 32, with 10-bit sequence numbers and the no-alias mark.
- Self-checking testbench, 12 runs, among them a reset run (reset alone, in mid-traffic and during a sweep, with an
  access of every kind in the first cycle after it) and a run of seven directed conflicting requests, and the
  window depth runs at 32 and 96. Directed cases for a refused lane's entry (its redirection and its correction),
  the emptied entry and the lookup of an entry being written, each seen to fail on the RTL before 2c5b9bd (r30).
  Directed cases for the increments of redirected lanes, a squashed destination reused under redirected aliases, a
  lane resolved after a refusal and two keys in one table word, each seen to fail on the RTL of 3d2516a.
  Coverage 100% of lines and branches; the surviving mutants are explained in [r21](runs/r21_verification.rst).
- CI runs the coverage check with the bench and the mutants.
- signoff/pending has one row for each failing item of r29, the last whole sign-off whose report is in the tree, keyed
  as sign-off names it.
- Constraints for `func` and `shift` ([constraints](constraints/)).
- Seven-layer set-up, floorplan, power grid, scan replacement and stitching, placement, clock tree with its repair
  in both modes, global route, detailed route, timing ECO and finish as make stages, each with its database.
- Hand-off views (`make views`) and their read-back by the consuming tools (`make views-check`): 7 of 7 on r26,
  6 of 7 on r27 and r29 (the fast model's register-to-port figure, under Open).
- The project's own checks of what `signoff` does not measure (`make checks`), each shown to fail on a damaged input,
  in CI and as sign-off faults (14 of 14 planted faults caught in r26, r27 and r29).
- Clock slew at TT (the ECO splits leaf nets on extracted slews, r25, r26; 59.3 ps in r29) and the scan outputs'
  register-to-port figure in the timing models (scan output buffers at their ports, r25, r26).

RTL freeze is declared at commit 22337b6 with the outline: a core of 211.680 x 131.760 um (27,891 um2) inside a die of
216.000 x 136.080 um (29,393 um2). Later RTL changes, each with its reason from a report: the training queue's read
select (f19a3a7, sign-off's worst setup path of r16) and the clock root cells (f19a3a7, the review of the clock
root); the refused lane's entry, the lookup of an entry being written and the emptied entry at confidence 0 (2c5b9bd,
three faults shown with legal input, r30) and the kill of a window read that it moved (3d2516a, the worst path of
r30's first global route); the counts of redirected lanes, the read of a refused lane's entry in the next cycle and
the useful bits of a collided lookup (83a8c44 to 9938545, four faults shown with legal input, r34). The floorplan
keeps the frozen outline since 2c5b9bd instead of sizing it from the netlist.

Open:

- Layout and sign-off of the RTL of 9938545: r34 (flow of 9938545) was routed to iteration 14, with 1,177
  violations, half of them in a new spot among the count logic's cells. Its timing ECO, finish and sign-off had not
  run when this was written. The worst setup path on its estimates, -17.6 ps, is a changed path: the count check's
  lookup into the release of a register. The last layout to reach sign-off, r32 of the RTL of 3d2516a, failed it
  (see Status). Its global route needed clock nets on M3 (r31), its route stage ended at 623 violations after
  iteration 14, and the ECO's repair reached -38.1 ps before its route and -77.6 ps after it, with 909 violations (r32). The layout figures
  in the table and those of signoff/pending are r29's, of the RTL before 2c5b9bd.
- Starting utilization: the RTL changes after freeze fill the frozen outline to 53.7% at the floorplan, over the
  50% at which it was sized; the outline is a locked limit, so the core was not enlarged.

- Routing (C4): every route since r23 stops in the same spots at the top of the lane 4 and lane 5 columns, among
  the alias window's many-pin select cells in the strip over the memory columns (r23 to r29). Three different
  changes were routed and dropped: a region for the alias window (r23), fewer rail stacks under the column straps,
  and padding of many-pin cells (r24); placement blockages were dropped at global route (r27). Best figure: 25
  violations after iteration 14 of the ECO's route (r29), 22 of them at those spots.
- C1: no route has run to its end. The flow's route and the ECO's route have no iteration limit; the routes of the
  records were stopped by a probe's limit of 14 iterations. Without a limit, the route of b1's global route took
  27 to 28 minutes an iteration on one thread from iteration 18 on, at 649 to 1,001 violations, and was stopped in
  iteration 20 after 3 hours 8 minutes; the 44 iterations left would take about 20 hours (r26).
- Timing (C2): the ECO repairs on extracted parasitics with global-route estimates for the nets it changes (r26), but
  then routes every net again, which moves the parasitics of the nets it left alone. The estimates themselves read
  setup 133 ps better than the extraction of the same route (r32), mostly from the kit's layer capacitance on M2,
  M4, M6 and M7 against this block's extraction; with the block's own rates (r33) the global route of r31 reads
  -114.7 ps instead of -34.9 ps. r34, the first route of a flow with those rates, reads 51 ps worse on its
  extraction than on its estimates. With useful skew at the clock gates (5fc70ad) and the hold repair's setup margin
  (166cce9), r29's ECO reached +60.2 ps of setup and +5.0 ps of hold
  before its route and -31.5 ps and -4.6 ps after it (r29; r27: +11.5 ps before, -58.5 ps after). Touch-up rounds
  that repair on the extraction and reroute only what they change took the router from 161 violations to 48 and
  then 3, but lengthened other nets of the alias select cone through the congested spots, and setup fell to -210.6,
  -408.8 and -451.5 ps; with guides without capacities one round reached 7 violations at -175.7 ps (r26). The rounds
  are off by default (`ECO_TOUCHUP_ROUNDS`). No hold-only round on the routed database has been tried for r29's
  4.6 ps.
- Electrical: 95 slew misses at SS up to 0.387 ns and one capacitance miss (23.76 fF), the same cause as the timing
  misses (r29).
- drc: two corner-spacing markers in the default sample, at the lane 4 spot (r29); r26's two other draws
  (`--seed 2` and `3`) found 15 and 4, all at the router's spots ([runs/r26_drc_seeds.txt](runs/r26_drc_seeds.txt));
  two other draws on r29 found 2 markers at the same spot (`--seed 2`) and none (`--seed 3`)
  ([runs/r29_drc_seeds.txt](runs/r29_drc_seeds.txt)).
- Timing models: the fast model's register-to-port figure is 5.12 ps off, over the 5 ps bound (r29; see Status).
- Release 1.0 (see Status).

How the closure went, run by run, is in [runs/index.rst](runs/index.rst).

## Tools

The project needs these tools on `PATH`, as installed on the build machine:

- `signoff`, the sign-off command. It is the project's sign-off, and only its `SIGNOFF PASS` counts as signed off.
- OpenROAD (`openroad`, with `-python`), Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout's Python
  module (`$PYTHON_EXE`).
- The ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.
- Python 3 with pytest (the CI script installs pytest).

## Running

The test command is

    bash .ci/run

It runs the model's unit tests, the bench with its line and branch coverage and its mutants through `signoff`, the
flow through global placement with scan stitching, `signoff run --early` on the placed database, the floorplan, scan,
threshold-voltage and strap checks, the four-state reset simulation (each check also run on a damaged copy, where it
must fail) and the window-depth runs at 32 and 96. It runs with an empty `HOME`. From an empty `build/` in a fresh checkout with `THREADS=4` it
passed all 18 steps in 17 minutes at commit 3dccbc0, again at 353d140, 55873e0, ea4fd07, 0c04fc1, 33ae756, d7dc9db,
e3f7831, f625771, 9e8c37f, 55d820f, e528873, 5fc70ad, a83c9e9, 2c5b9bd, 86daddb, cdcafd8 and 9c16a44 (11 minutes at
55d820f, 14 at e528873, 28 at 5fc70ad, 34 at a83c9e9, 22 at 2c5b9bd, 18 at 86daddb, whose bench step also runs
coverage, 21 at cdcafd8 and 14 at 9c16a44). Where the system's Python refuses pip, the script takes pytest from
Debian's package.

The whole flow, from RTL to GDS, and the sign-off:

    make finish        # synthesis to 8_final.odb and 8_final.gds through the timing ECO, then the views
    make signoff       # the flow, then signoff run and the project's own checks
    make views-check   # reads every view back with the tool that consumes it

The timing ECO runs no touch-up round unless `ECO_TOUCHUP_ROUNDS` asks for some (for example
`make finish ECO_TOUCHUP_ROUNDS=2`); see record r26 for what they trade. The route and the ECO's route run to the
router's own end unless `DROUTE_END_ITER` sets a probe's limit: the records' routes use 14
(`make finish THREADS=8 DROUTE_END_ITER=14`), and a database so made is not routed to its end.

The views (GDS, abstract LEF, netlist, SPEF and Liberty at SS, TT and FF, SDC for `func` and `shift`) are written to
`build/views` by `make views`, which `make finish` reaches; [REP integration](doc/integration.rst) describes them.

Every stage writes a database under `build/rep` and is redone only when the content of its inputs changes. `build/`
is never committed. `THREADS` (default 8) fixes the thread count, so runs repeat exactly.

## Seven-layer set-up

`scripts/make_platform.py` derives the seven-layer set-up from the installed kit at build time into
`build/platform`: the technology LEF without M8, M9, V7 and V8 and the vias and via rules that use them, the layer
lists, the RC settings, the GDS layer map and the table memory's Liberty copy with only its power groups removed.
The router's copy also leaves out V9 and the pad layer, because they join nothing once M9 is gone, and detailed
routing stopped in track assignment with them in place. This goes beyond removing only M8, M9, V7 and V8, and is
recorded as a deviation.
