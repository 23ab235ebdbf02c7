set flow_dir [file dirname [file normalize [info script]]]
set build_dir $::env(BUILD_DIR)
read_db $build_dir/3_pdn.odb
source $flow_dir/platform.tcl
source $flow_dir/settings.tcl
source $flow_dir/checks.tcl
source $flow_dir/place_common.tcl
set_thread_count $::env(THREADS)
file mkdir $build_dir/reports

read_constraints $::env(SDC_FUNC)
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $routing_layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# global placement
set start [clock seconds]
global_placement -timing_driven -density $place_density
set gpl_seconds [expr {[clock seconds] - $start}]
set gpl_adopted [adopt_cells]
set gpl_evicted [evict_intruders]
global_connect

check_macros
check_supplies
check_constrained

write_db $build_dir/4_gpl.odb
write_def $build_dir/4_gpl.def

set report [open $build_dir/reports/4_gpl.rpt w]
puts $report "global placement at a target density of $place_density took $gpl_seconds s, $gpl_adopted cells joined the fence they stand in, $gpl_evicted left a fence they do not belong to"
report_utilization $report
close $report
