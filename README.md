# REP

REP is the register-equality predictor and alias unit that sits beside rename in a server core. For each six-lane
rename group it predicts which destinations will equal a recent destination's value and hands those lanes the older
physical register instead of a new one. Four validation ports check every alias after execution and request a flush
on a mismatch, 256 reference counts hold a shared register until its last alias ends, and commits train the
predictor's 18 table memories. The block is one flat level, `rep`, on the ASAP7 PDK with seven metal layers (M1 to
M7), clocked at 850 MHz.

![REP layout](runs/layout.png)

*GDS of run r26 (flow at commit 3459d86): the timing ECO's database, whose detailed route stopped after iteration 14
with 161 violations, so it is not signed off. The 18 table memories stand in six lane columns in the west, logic to
the east, M7 straps over the whole block.*

The design is specified in [REP design](doc/plan.rst) and [REP interface](doc/interface.rst), and the review of the
plan with its fixes is in [REP design review](doc/design_review.rst). Chip integration reads
[REP integration](doc/integration.rst). Runs and their records are in [runs](runs/).

## Status

The block is **not signed off**, and release 1.0 has not been made. The last whole sign-off run is r27's, on the
timing ECO's database of the flow at commit 87645b6, rebuilt from committed files with a probe's route limit of 14
iterations: `SIGNOFF FAIL` ([runs/r27_signoff.txt](runs/r27_signoff.txt)). Hold, capacitance, drc and clocks pass.
What fails is listed in [signoff/pending](signoff/pending) with its figure and cause:

- routing and lvs: 32 router violations (7 shorts) and 3 shorts in the GDS, at the router's unfinished spot at the
  top of the lane 4 and lane 5 columns;
- slack: -58.5 ps of setup at SS (109 endpoints), u_alias.s5_valid to u_alias.ali_preg;
- electrical: 77 pins over the slew limit at SS.

The project's own checks (`make checks`) passed 7 of 7 and the views' read-back (`make views-check`) 6 of 7 on
that database: the fast corner's timing model is 5.23 ps off the netlist at `ali_meta[7]`, over the 5 ps bound
([runs/r27_checks.txt](runs/r27_checks.txt)). The model leaves out part of the wire from an output's last driver to
its pin: the difference follows the port net's capacitance (r28), and the mend is a buffer at each `ali_*` and
`fl_*` output, as the scan outputs have (r25), which has not been made. The table below gives r27's figures where
its records hold them (`runs/signoff.csv`, the sign-off summary, `make checks` and the ECO's report); the port
register offsets, the clock slew and the IR drop were passed by r27's sign-off run, but their figures were not kept,
so those rows still give r26's. The block is one flat level, so the sign-off run's timing is the flat timing of the
design.

r28 builds the flow of 5fc70ad, whose ECO adds useful skew at the clock gates, from an empty build folder in a fresh
checkout (`make route THREADS=8 DROUTE_END_ITER=14`, then `make signoff THREADS=14 DROUTE_END_ITER=14`). Its route
repeated b2's exactly (131 violations after iteration 14), and its ECO started the repair at -92.2 ps of setup
against r27's -115.3 ps. Its setup repair then reached the 60 ps margin (+60.2 ps), and the hold repair after it
spent the margin down to +13.0 ps, since the flow gave the hold repair no setup margin of its own; it now gives it
the setup repair's margin, which no run has yet measured. The ECO was stopped in its route step, since it could not
end within the session, so r28 has no routed ECO database and no sign-off figure
([runs/r28_useful_skew.rst](runs/r28_useful_skew.rst)). On the machine of r28 the route stage took 2 h 42 min
(1 h 18 min for b2).

Release 1.0 needs `make signoff` from an empty build folder on the release commit, and then
`signoff run signoff/rep.toml --release`. r28's build was begun as that build, with the probe's route limit of 14
iterations named on the command line, since no route of this design has yet run to its end (see C1 under Open); it
was stopped with the ECO, the flow has changed since (166cce9), and release 1.0 has not been made.

## Targets and measured results

Every figure names the run and the commit of the flow that made it. Sign-off figures of r26 are from
`runs/signoff.csv` and the sign-off report of that run.

| item | target | measured | run | commit |
|---|---|---|---|---|
| clock | 850 MHz (1.1765 ns), setup and hold slack not negative at every corner | sign-off: -58.5 ps setup (SS, 109 endpoints); hold passes in both modes at every corner | r27 | 87645b6 |
| placed setup slack (SS, ideal clock, scan flops, gates, derates) | no worse than -59 ps | -10.7 ps | r18 | 55873e0 |
| standard cells | 50,000 planned, at most 100,000 | 67,581 after synthesis, 79,298 in the final database (4,808 hold buffers) | r27 (`make checks`, ECO report) | 87645b6 |
| window depth | nearest 50,000 cells in 32 to 96 | 32 (68,286 cells; 83,916 at 64) | r01, r03 | 46b9535 |
| groups per 100 cycles | at least 100 | 100 | r27 (bench) | 87645b6 |
| alias latency | at most 6 cycles | 6 | r27 (bench) | 87645b6 |
| line and branch coverage | at least 90% | 100% of 561 lines, 100% of 159 branches | r26 (coverage) | 3459d86 |
| mutants | 85% of 30, 70% of 20 control | 29 of 30, 17 of 20; the survivors are explained in r21 | r26 (mutants) | 3459d86 |
| port register offset from mean clock arrival | at most 59 ps at every corner | 51.2 / 39.2 / 32.2 ps (SS / TT / FF), 0 of 1,610 port registers over | r26 | 3459d86 |
| clock slew at TT | at most 60 ps | 55.4 ps, 0 of 8,396 pins over (r24: 76.5 ps at 9 pins) | r26 | 3459d86 |
| IR drop per rail (static, supplies at the 1,104 M7 pin shapes of each rail) | at most 3% (21 mV), about 16 mV of it in the memory block | VDD 2.37% (16.6 mV at x 43.1, y 73.2 um), VSS 2.24% (15.7 mV at x 51.9, y 79.9 um), both in the memory block | r26 | 3459d86 |
| power (TT, workload activity) | 27 mW for the memories (1.5 mW each) and about 20 mW of logic | 55.5 mW (r26: memories 27.0, clock 7.2, sequential 7.6, combinational 13.2, leakage 0.13 of 55.0 mW) | r27 | 87645b6 |
| SLVT share | at most 35% | 3.1% of 79,298 cells | r27 (`make checks`) | 87645b6 |
| M6 / M7 strap share | at most 20% | 10.9% / 16.4%; no shape on a reserved M7 track, none on M8, M9, V7 or V8 in the GDS | r27 (`make checks`) | 87645b6 |
| starting utilization | 50% | 51.0% of the core at the floorplan | r27 (`make checks`) | 87645b6 |
| global route overflow | none | 0 at 47.27% use (the route stage's global route, b2) | r27 | 87645b6 |
| setup and hold on global-route parasitics | not negative | +0.02 ps setup after sizing, -12.0 ps hold, left to the ECO (b2) | r27 | 87645b6 |
| detailed route violations | none | 32 after iteration 14 of the ECO's route (probe limit); the route stage on the same placement 131 | r27 | 87645b6 |
| timing models against the netlist | within 5 ps at every port | 5.23 ps at `ali_meta[7]` at FF (register to port, setup), over the bound; 4.07 ps at SS, 4.45 ps at TT (see Status) | r27 (`make views-check`) | 87645b6 |
| hold buffers | as few as the constraints allow | 3,830 after the tree (439 of them for the shift mode), 4,808 after the ECO, with 5 ps of margin | r27 | 87645b6 |
| scan chains | 16 chains from the west edge, every flop on a chain | 16 chains of 524 to 525, 8,396 flops; shift simulation of the final netlist: 0 out of order, 0 of 8,420 bits wrong | r27 (`make checks`) | 87645b6 |
| control outputs after reset | none unknown (four-state simulation) | 0 of 310 cycles on the synthesized and on the final netlist | r27 (`make checks`) | 87645b6 |
| sign-off verdict | SIGNOFF PASS | SIGNOFF FAIL: routing, lvs, setup and slew open (see Status) | r27 | 87645b6 |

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
  window depth runs at 32 and 96. Coverage 100% of lines and branches; the surviving mutants are explained in
  [r21](runs/r21_verification.rst).
- Constraints for `func` and `shift` ([constraints](constraints/)).
- Seven-layer set-up, floorplan, power grid, scan replacement and stitching, placement, clock tree with its repair
  in both modes, global route, detailed route, timing ECO and finish as make stages, each with its database.
- Hand-off views (`make views`) and their read-back by the consuming tools (`make views-check`), 7 of 7 on r26.
- The project's own checks of what `signoff` does not measure (`make checks`), each shown to fail on a damaged input,
  in CI and as sign-off faults (14 of 14 planted faults caught in r26).
- Clock slew at TT (the ECO splits leaf nets on extracted slews, r25, r26) and the timing models' register-to-port
  figure (scan output buffers at their ports, r25, r26).

RTL freeze is declared at commit 22337b6 with the outline: a core of 211.680 x 131.760 um (27,891 um2) inside a die of
216.000 x 136.080 um (29,393 um2). Later RTL changes, each with its reason from a report: the training queue's read
select (f19a3a7, sign-off's worst setup path of r16) and the clock root cells (f19a3a7, the review of the clock
root).

Open:

- Routing (C4): every route since r23 stops in the same spots at the top of the lane 5 column, now also the lane 4
  column, among the alias window's many-pin select cells in the strip over the memory columns (r23, r24, r25, r26).
  Three different changes were routed and dropped: a region for the alias window (r23), fewer rail stacks under the
  column straps, and padding of many-pin cells (r24). Best figure: 129 violations (r24); r26 stands at 161.
- C1: no route has run to its end. The flow's route and the ECO's route have no iteration limit; the routes of the
  records were stopped by a probe's limit of 14 iterations. Without a limit, the route of b1's global route took
  27 to 28 minutes an iteration on one thread from iteration 18 on, at 649 to 1,001 violations, and was stopped in
  iteration 20 after 3 hours 8 minutes; the 44 iterations left would take about 20 hours (r26).
- Timing (C2): the ECO repairs on extracted parasitics with global-route estimates for the nets it changes (r26), but
  then routes every net again, which moves the parasitics of the nets it left alone: +10.0 ps of setup before its
  route, -56.7 ps after it. Touch-up rounds that repair on the extraction and reroute only what they change took the
  router from 161 violations to 48 and then 3, but lengthened other nets of the alias select cone through the
  congested spots, and setup fell to -210.6, -408.8 and -451.5 ps; with guides without capacities one round
  reached 7 violations at -175.7 ps (r26). The rounds are off by default (`ECO_TOUCHUP_ROUNDS`). The clock tree
  reaches the ungated alias registers about 100 ps after the gated result registers that they feed (r26). The ECO
  now delays the clock gates whose registers capture setup misses (useful skew, 5fc70ad; on b2's global route with
  the ECO's starting miss, 20 gates, +10 to +45 ps on their groups); its routed result is r28's, not yet measured.
- Electrical: 626 slew and 3 capacitance misses at SS, the same cause as the timing misses (r26).
- drc: one marker in the default sample, at the lane 4 spot; two other draws (`--seed 2` and `3`) found 15 and 4,
  all at the router's spots (r26, [runs/r26_drc_seeds.txt](runs/r26_drc_seeds.txt)).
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

It runs the model's unit tests, the bench and its mutants through `signoff`, the flow through global placement with
scan stitching, `signoff run --early` on the placed database, the floorplan, scan, threshold-voltage and strap
checks, the four-state reset simulation (each check also run on a damaged copy, where it must fail) and the
window-depth runs at 32 and 96. It runs with an empty `HOME`. From an empty `build/` in a fresh checkout with `THREADS=4` it
passed all 18 steps in 17 minutes at commit 3dccbc0, again at 353d140, 55873e0, ea4fd07, 0c04fc1, 33ae756, d7dc9db,
e3f7831, f625771, 9e8c37f, 55d820f, e528873 and 5fc70ad (11 minutes at 55d820f, 14 at e528873, 28 at 5fc70ad on a
slower machine).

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
