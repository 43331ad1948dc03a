# global-route settings of the route stage (flow/global_route.tcl) and the ECO's route (flow/eco.tcl)

# capacity
# The detailed router could not realise a global route that had 85% of M2 and M3 (110,542 violations after its
# first iteration, nine tenths of them on M2 and M3), so the lower layers keep more back and the upper layers, which
# carry few pins, less.
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4 0.20
# After the training queue's select was recoded and the shift mode's hold repaired, the route left 15 overflows at
# 51.8% use, 10 of them on M5, so the upper layers, which carry few pins, keep less back than the lower ones.
set_global_routing_layer_adjustment M5-M6 0.10
set_global_routing_layer_adjustment M7 0.05

# clock layers
# The platform lets clock nets use M4 to M7, so their vertical runs have only M5 and M7. In the build of 3d2516a
# 58 clock buffers, 44 of them in the trees of the training queue's gated clocks, stood at x 73.6 um on the east
# edge of the lane 4 memories' halo, driving registers in the strip below the memories and east of the memory block.
# Their nets ran up to 16 deep on M5 in the one gcell column beside the halo, where an M5 edge holds about 10 (the
# guides' use above 10 there sums to 161, of the router's 197 overflows), while M3 in the same column, over the
# halo, carried 2 to 4 wires. Clock nets may also use M3, so that a vertical run has the three layers that a
# signal's has.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M3-$max_routing_layer

# clock nets
# The clock nets have the default rule (flow/cts.tcl). A rule of double width on all 1,787 nets of the clock
# network left 27,191 "Rect Only" violations on M4 and M5 after the detailed router's first iteration (r15), since
# a wide wire with a jog or a via is no longer one rectangle.

# global route
# Without -allow_congestion the router stops with an error on any overflow, after writing the report.
# With the layers left to the router's choice, the long wires of high-fanout select nets stayed on M2 and M3
# (36 to 46 ohm/um), and the estimate read -249 ps of setup against -3 ps at placement. The router takes the
# resistance of each layer into account, and gives a tenth of the nets, the most critical ones, precedence; a
# probe so read -41.7 ps (r14).
# The router stops negotiating after -congestion_iterations extra iterations. At 30, the route of 3d2516a with clock
# nets on M3 left 6 horizontal overflows of 1; the same route went on to 0 at its 35th extra iteration (r31). The
# router ends the extra iterations as soon as nothing overflows, so the limit costs only a route that needs them.
set route_args {-verbose -congestion_iterations 100 -resistance_aware -critical_nets_percentage 10}
