Runs
====

Each run that decided something has a record of its own. Slack is at the slow corner for setup and the fast corner
for hold, in ps. Area is the standard-cell area in um2 at the stage reached. A dash means that the stage reached does
not give the figure.

===  =======  =======================  =======  =======  ========  =========  =======  =======
run  commit   stage reached            WNS      TNS      hold WNS  overflow   DRC      area
===  =======  =======================  =======  =======  ========  =========  =======  =======
r01  e9be240  synthesis, W 64          --       --       --        --         --       12,846
r02  e9be240  placement, W 64          -115.7   -81,965  --        --         --       14,264
r03  46b9535  placement, W 32          -16.0    -50.3    --        --         --       9,433.5
r04  bd20846  placement                -3.4     -17.1    --        --         --       9,770.5
r05  8062ac8  placement                -9.0     -26.1    --        --         --       9,757.7
r06  8062ac8  clock tree               +0.2     0        --        --         --       --
r07  (probe)  clock tree, balanced     --       --       --        --         --       --
r08  22337b6  placement                -3.7     -23.6    --        --         --       9,905.5
r09  b3614ac  clock tree               +0.04    0        +0.03     --         --       --
r10  a0e05f8  global route             -130.7   -17,651  -198.6    0          --       --
r11  1e0a204  detailed route, stopped  --       --       --        0          84,932   --
r12  caec79f  clock tree               -0.52    --       -0.22     --         --       --
r13  073f931  placement                -3.10    -25.35   --        0 (probe)  --       9,985.3
r14  97f2abb  global route             -170.77  -15,786  -24.51    0          --       --
r15  cabf1ec  detailed route, stopped  --       --       --        0          127,532  --
r16  6de511d  GDS, sign-off            -114     -14,990  -47.0     0          31,274   --
r17  6de511d  detailed route, running  --       --       --        0          1,291    --
r18  55873e0  detailed route, stopped  +0.2     0        -8.9      0          12,642   --
r19  (probe)  global route, r16 copy   -93.3    --       --        0          --       --
r20  97186ab  detailed route, stopped  +0.2     0        -20.2     0          4,263    --
r22  97186ab  detailed route, stopped  --       --       --        0          3,839    --
r23  995f659  detailed route, stopped  -20.1    --       -7.7      0          124      --
r24  995f659  GDS, sign-off (no ECO)   -97.3    -7,150   -10.3     0          129      10,992
r25  b04231a  ECO route, stopped       -78.4    -2,648   -21.2     0          196      --
r26  3459d86  ECO, GDS, sign-off       -56.7    -2,415   -11.8     0          161      11,168
r27  87645b6  ECO, GDS, sign-off       -58.5    -2,994   +0.1      0          32       11,496
r28  5fc70ad  ECO repair, stopped      +13.0    0        +5.0      0          --       --
r29  3905c3a  ECO, GDS, sign-off       -31.5    -341     -4.6      0          25       11,466
r30  2c5b9bd  global route (RTL mends) -139.6   -3,815   -31.5     0          --       --
r30  3d2516a  global route, overflow    --       --       --        197        --       --
r31  3d2516a  global route, clock M3     -34.9    -131     -17.2     0          --       --
r32  3d2516a  ECO, GDS, sign-off       -77.6    -4,580   -1.9      0          909      12,226
r33  3641212  global route, own rates  -208.4   -2,992   -4.9      0          --       --
===  =======  =======================  =======  =======  ========  =========  =======  =======

* `r01 <r01_first_synthesis.rst>`_ first synthesis and the choice of window depth
* `r02 <r02_place_w64.rst>`_ placement at depth 64, and the first IR estimate
* `r03 <r03_place_w32.rst>`_ placement at depth 32
* `r04 <r04_place_ties.rst>`_ placement after the alias restructure, with the shared tie cell found
* `r05 <r05_place_seq8.rst>`_ placement with a tie cell for each load
* `r06 <r06_cts_builder.rst>`_ clock tree from the builder alone, 326 ps of skew and 7,805 hold buffers
* `r07 <r07_cts_balance.rst>`_ clock tree with the flow's latency balancing
* `r08 <r08_place_seq10.rst>`_ placement with 10-bit sequence numbers and the new grid, IR estimate 2.31%
* `r09 <r09_cts.rst>`_ clock tree with balancing, port registers within 34 ps, 7,739 hold buffers
* `r10 <r10_global_route.rst>`_ global route: congestion over the memory block, no overflow at 15%, clock detours
* `r11 <r11_detailed_route.rst>`_ detailed route stopped in its second iteration, violations on M2 and M3
* `r12 <r12_scan_groups.rst>`_ scan chains by clock group, 3,155 hold buffers
* `r13 <r13_synthesis_buffers.rst>`_ congestion at the lane 5 column traced to the synthesis buffers
* `r14 <r14_global_route.rst>`_ global route without overflow, and resistance-aware routing for the long wires
* `r15 <r15_detailed_route_ndr.rst>`_ detailed route with a double-width clock rule: "Rect Only" on M4 and M5
* `r16 <r16_first_full_pass.rst>`_ first full pass: detailed route stopped after two iterations, GDS, whole sign-off
* `r17 <r17_route_convergence.rst>`_ the router without the limit (1,291 violations after thirteen iterations), port buffers
* `r18 <r18_closure_pass.rst>`_ closure pass to global route: one-hot queue select, clock root cells, repair after the
  tree in both modes, sizing at global route
* `r19 <r19_route_hot_spot.rst>`_ the routing hot spot and the via stacks' M3 pads off the track grid
* `r20 <r20_closure_route.rst>`_ the unlimited route of r18 stopped, the route with the stacks on the tracks, padding probe
* `r21 <r21_verification.rst>`_ reset and conflict runs, surviving mutants, own checks as sign-off faults
* `r22 <r22_eco_routing.rst>`_ the route on the new grid stopped unconverged, a route with a limit, and the ECO's
  routing on a routed database
* `r23 <r23_strip_and_queue.rst>`_ placement density and shared balancing delays for the strip and the training
  queue, a region for the alias window tried and dropped, the route to 388 violations, clock trunks without the
  double-spacing rule
* `r24 <r24_rail_stacks_and_padding.rst>`_ rail stacks under the column straps and padding of many-pin cells, both
  routed worse and dropped; the route of r23's database to a limit, and the first sign-off of the closure pass
* `r25 <r25_eco_route.rst>`_ the timing ECO's route: DRT-1231 on a routed database, every net routed again; clock
  leaves split on extracted slews; scan output buffers at their ports
* `r26 <r26_eco_parasitics.rst>`_ the ECO's repair with global-route estimates on the nets it changes, its sign-off
  (setup -56.7 ps, clock slew and timing models mended), touch-up rounds on the routed wires (161 violations to 3,
  setup to -451.5 ps), and the route stage without a limit (stopped after 3 h 8 min)
* `r27 <r27_clock_leaves_and_eco_margins.rst>`_ clock arrivals behind the leaf split buffers, two tree changes
  and placement blockages dropped, the shift mode's clock gates seen in every shift session, the ECO's electrical
  and setup margins, and the flow rebuilt from committed files (b2, e7b)
* `r28 <r28_useful_skew.rst>`_ useful skew at the clock gates in the ECO, and the build from an empty folder in a
  fresh checkout
* `r29 <r29_release_build.rst>`_ the hold repair's setup margin on the routed design (25 router violations, setup
  -31.5 ps, hold -4.6 ps), and the sign-off of the release build
* `r30 <r30_alias_mends.rst>`_ mends to the refused lane's entry, the lookup of an entry being written and the emptied
  entry, with their directed cases, placement before and after, and the frozen outline
* `r31 <r31_global_route_clock_layers.rst>`_ the global route of 3d2516a: clock nets on M5 beside the lane 4 halo,
  clock nets on M3 to M7, and twin clock gates for the training queue tried and dropped
* `r32 <r32_route_and_eco.rst>`_ the route stage of 3d2516a run to its limit of 14 iterations (623 violations), and
  its timing ECO: the functional repair at -38.1 ps before its route, short of the 60 ps margin, the shift
  repair's global route stopped by an overflow of 4 and the ECO resumed with congestion allowed, and its route
* `r33 <r33_layer_rates.rst>`_ global-route estimates against the extraction of the same route: the kit's layer
  capacitance reads the long alias nets low, and the flow's estimates take the block's own fitted rates
* `r34 <r34_count_and_table_mends.rst>`_ counts of redirected lanes, reads after a refusal and collided table
  lookups: mends, their directed cases, and the area and placement of each form of the count read

``signoff.csv`` holds the sign-off figures of r29's ``--record`` run on the release build (3905c3a). It is written by ``signoff run signoff/rep.toml --record`` and
is not edited by hand. ``r16_checks.txt``, ``r24_checks.txt`` and ``r26_checks.txt`` are the output of ``make checks`` (and, for r26, of
``make views-check``) on those designs; ``r26_signoff.txt`` and ``r27_signoff.txt`` are the summaries of those sign-off runs (``r27_checks.txt`` holds r27's ``make checks`` and ``make views-check``), and ``r26_t4_layout.txt`` that of the routing, lvs and drc
checks on the touch-up database T4; ``r26_drc_seeds.txt`` holds two other drc draws on r26. ``r29_signoff.txt`` and ``r29_checks.txt`` are r29's sign-off summary and its ``make checks`` and ``make views-check``, ``r29_drc_seeds.txt`` its two other drc draws, and ``r29_release.txt`` the summary of its ``--release`` run.
