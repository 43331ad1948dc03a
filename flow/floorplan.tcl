source $::env(PLATFORM_DIR)/platform.tcl
set build_dir $::env(BUILD_DIR)
file mkdir $build_dir/reports

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_verilog $build_dir/1_synth.v
link_design rep

# synthesized area
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# core and die
# The outline is the one fixed at RTL freeze (22337b6), sized then from the synthesized area at 50% starting
# utilization, so later RTL changes fill it a little more. Both core sides are whole multiples of 2.16 um, the common
# step of the 0.27 um rows and the 0.048 um M4 tracks, so that rows, macro pins and pin tracks line up from the core
# origin on.
set core_width 211.680
set core_height 131.760
set margin 2.16
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site $site
source $platform_dir/make_tracks.tcl

# routing layers
# Held in the database from here on, so that every stage and the placed-design checks read the same range.
source $platform_dir/layers.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

set report [open $build_dir/reports/floorplan.rpt w]
puts $report [format "standard cell area     %10.1f um2" $cell_area]
puts $report [format "macro area (%2d)        %10.1f um2" $macro_count $macro_area]
puts $report [format "core                   %10.3f x %.3f um (aspect %.3f)" \
  $core_width $core_height [expr {$core_width / $core_height}]]
puts $report [format "die                    %10.3f x %.3f um" $die_width $die_height]
puts $report [format "starting utilization   %10.3f" \
  [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $report

# macros, pins, blockages and taps on odb
write_db $build_dir/2_1_floorplan.odb
set ::env(TAP_CELL) $tap_cell
exec openroad -python -no_init -exit -threads $::env(THREADS) [file dirname [info script]]/floorplan.py \
  $build_dir/2_1_floorplan.odb $build_dir/2_floorplan.odb >@ stdout 2>@ stderr
