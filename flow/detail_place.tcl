set flow_dir [file dirname [file normalize [info script]]]
set build_dir $::env(BUILD_DIR)
read_db $build_dir/4_scan.odb
source $flow_dir/platform.tcl
source $flow_dir/settings.tcl
source $flow_dir/checks.tcl
source $flow_dir/place_common.tcl
source $::env(LAYOUT_OPTIONS)
set_thread_count $::env(THREADS)
file mkdir $build_dir/reports

read_constraints $::env(SDC_FUNC)
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $routing_layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# a buffer at every port; inputs that a mode holds by case analysis are left out by buffer_ports -inputs -outputs
set start [clock seconds]
buffer_ports -inputs -outputs
set port_buffers [buffer_held_inputs]
keep_port_buffers $held_port_buffers
set port_seconds [expr {[clock seconds] - $start}]

# repair and legalization
estimate_parasitics -placement
set start [clock seconds]
repair_design {*}$::repair_design_options
set repair_seconds [expr {[clock seconds] - $start}]

# weak gates left on long wires by the placer; the clock tree stage repairs again with real latencies
set start [clock seconds]
repair_timing -setup -skip_buffer_removal
set timing_seconds [expr {[clock seconds] - $start}]
set adopted [adopt_cells]

set start [clock seconds]
detailed_placement
set detail_seconds [expr {[clock seconds] - $start}]
check_placement -verbose
global_connect

check_macros
check_supplies cells
check_constrained

write_db $build_dir/5_place.odb
write_def $build_dir/5_place.def

# slow corner timing from placement parasitics
estimate_parasitics -placement
set report [open $build_dir/reports/5_place.rpt w]
puts $report "port buffers took $port_seconds s, [llength $port_buffers] inputs under case analysis buffered: [join $port_buffers {, }]"
puts $report "repair_design took $repair_seconds s, repair_timing $timing_seconds s, $adopted cells joined the fence they stand in; detailed placement took $detail_seconds s"
report_utilization $report
puts $report [format "setup at slow: worst slack %.3f ns, total negative slack %.3f ns" \
  [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow]]
puts $report "ports with no buffer of their own: [join [unbuffered_ports] {, }]"
close $report
report_checks -path_delay max -corner slow -format end -group_path_count 20 -sort_by_slack -digits 3 \
  >> $build_dir/reports/5_place.rpt
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3 >> $build_dir/reports/5_place.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -corner slow >> $build_dir/reports/5_place.rpt
