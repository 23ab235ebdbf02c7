set flow_dir [file dirname [file normalize [info script]]]
set build_dir $::env(BUILD_DIR)
read_db $build_dir/6_cts.odb
source $flow_dir/platform.tcl
source $flow_dir/settings.tcl
source $flow_dir/settings_back.tcl
source $flow_dir/checks.tcl
source $flow_dir/place_common.tcl
source $flow_dir/back_common.tcl
set_thread_count $::env(THREADS)
file mkdir $build_dir/reports

set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $trunk_layers -]
foreach {layer adjustment} $route_layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
source $::env(LAYOUT_OPTIONS)
layout_tool_setup

set seconds [dict create]
proc timed {step script} {
  set start [clock seconds]
  uplevel 1 $script
  dict set ::seconds $step [expr {[clock seconds] - $start}]
}

set report [open $build_dir/reports/7_route.rpt w]
puts $report "layer adjustments: $route_layer_adjustment"

# overflow of the last global route, in gcell edges and tracks over the adjusted capacity, from its congestion report
proc route_overflow {file} {
  if {![file exists $file]} {
    return [list 0 0]
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  set edges 0
  set tracks 0
  foreach {match count} [regexp -all -inline {congestion:(\d+)} $text] {
    incr edges
    incr tracks $count
  }
  return [list $edges $tracks]
}

# global route, which stops with an error where wires outnumber the tracks; then repair on its wires,
# and the routes of the repaired cells again
set congestion $build_dir/reports/7_congestion.rpt
file delete $congestion
timed global_route {
  global_route -congestion_report_file $congestion -verbose
}
set first_overflow [route_overflow $congestion]
estimate_parasitics -global_routing
puts $report "slack in ns on global routes"
report_slack_summary $report global

set cells_before [llength [$block getInsts]]
file delete $congestion
timed global_route_repair {
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $route_setup_margin {*}$::repair_place_options
  repair_timing -hold -hold_margin $route_hold_margin {*}$::repair_place_options
  set released [release_strays]
  set adopted [adopt_cells]
  set gathered [gather_sram_cells]
  detailed_placement
  global_route -end_incremental -congestion_report_file $congestion
}
check_placement -verbose
estimate_parasitics -global_routing
report_slack_summary $report repaired
set overflow [route_overflow $congestion]
puts $report [format "overflow in gcell edges and tracks: %d and %d before repair, %d and %d after" {*}$first_overflow {*}$overflow]
puts $report "cells: $cells_before before repair, [llength [$block getInsts]] after; $adopted joined a fence, $gathered more beside the srams, $released left one"
flush $report
report_wire_length -summary -global_route >> $build_dir/reports/7_route.rpt
if {[lindex $overflow 1] > $route_overflow_limit} {
  close $report
  utl::error FLW 211 "global routing overflows [lindex $overflow 1] tracks on [lindex $overflow 0] gcell edges; see $congestion"
}

# antennas on the global routes
timed antennas {
  set diodes [repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin]
}
check_placement -verbose
global_connect

# detailed route
set top_layer [lindex $signal_layers end]
timed detailed_route {
  detailed_route -output_drc $build_dir/reports/7_route_drc.rpt -droute_end_iter $route_end_iteration \
    -or_seed $route_seed -top_routing_layer $top_layer -verbose 1
}
set violations [detailed_route_num_drvs]
set antenna_faults [check_antennas -report_file $build_dir/reports/7_antennas.rpt]

check_macros
check_supplies cells
check_constrained_tree

# written before extraction, which drops the router's patches
write_db $build_dir/7_route.odb
write_def $build_dir/7_route.def

puts $report "\nrun time in seconds: [join [lmap {step time} $seconds {format "%s %d" $step $time}] {, }]"
puts $report "antenna diodes from repair on global routes: [llength $diodes]"
puts $report "router violations: $violations"
puts $report "antenna violations after detailed route: $antenna_faults"
close $report
report_wire_length -summary -detailed_route >> $build_dir/reports/7_route.rpt

# timing on the routed wires, estimated and extracted
estimate_parasitics -global_routing
set report [open $build_dir/reports/7_route.rpt a]
puts $report "\nslack in ns after detailed route"
report_slack_summary $report estimated
read_extracted $build_dir/7_route
report_slack_summary $report extracted
close $report
report_clock_skew -digits 3 >> $build_dir/reports/7_route.rpt
report_clock_latency -digits 3 >> $build_dir/reports/7_route.rpt
report_checks -path_delay max -corner slow -format end -group_path_count 10 -sort_by_slack -digits 3 >> $build_dir/reports/7_route.rpt
report_checks -path_delay min -corner fast -format end -group_path_count 10 -sort_by_slack -digits 3 >> $build_dir/reports/7_route.rpt
report_checks -path_delay min -corner slow -format end -group_path_count 10 -sort_by_slack -digits 3 >> $build_dir/reports/7_route.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build_dir/reports/7_route.rpt
