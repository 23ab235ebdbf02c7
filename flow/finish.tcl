set flow_dir [file dirname [file normalize [info script]]]
set build_dir $::env(BUILD_DIR)
read_db $build_dir/7_route.odb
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

set utilization [open $build_dir/reports/8_final.rpt w]
report_utilization $utilization
close $utilization

# fill
set start [clock seconds]
filler_placement $fill_cells
global_connect
set fill_seconds [expr {[clock seconds] - $start}]
check_placement -verbose

set fillers [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $fill_cells} {
    dict incr fillers $master
  } elseif {[string match *decap* $master]} {
    error "finish: decap cell [$inst getName] in the layout"
  }
}

# the router's checker on the filled layout
set start [clock seconds]
drt::check_drc -output_file $build_dir/reports/8_final_drc.rpt
set check_seconds [expr {[clock seconds] - $start}]
set markers 0
if {[file exists $build_dir/reports/8_final_drc.rpt]} {
  set drc_file [open $build_dir/reports/8_final_drc.rpt]
  set markers [regexp -all -line {^violation type:} [read $drc_file]]
  close $drc_file
}
set antenna_faults [check_antennas -report_file $build_dir/reports/8_final_antennas.rpt]

check_macros
check_supplies cells
check_constrained_tree

write_db $build_dir/8_final.odb
write_def $build_dir/8_final.def
write_verilog -remove_cells $fill_cells $build_dir/8_final.v

set report [open $build_dir/reports/8_final.rpt a]
puts $report "\nfill took $fill_seconds s and the rule check $check_seconds s"
puts $report "fill cells: [join [lmap {master count} $fillers {format "%s %d" $master $count}] {, }]"
puts $report "rule check markers: $markers"
puts $report "antenna violations: $antenna_faults"
read_extracted $build_dir/8_final
puts $report "\nslack in ns on extracted wires"
report_slack_summary $report final
close $report
report_wire_length -summary -detailed_route >> $build_dir/reports/8_final.rpt
