set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(THREADS)

# slow corner, cells first for the units
read_liberty $::env(LIB_SLOW)
read_liberty $::env(SRAM_LIB_SLOW)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)

# scan flops come from the swap after the floorplan, clock gates from the RTL, and delay cells are left for hold repair
set_dont_use {
  sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_dfrbp_2
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
  sg13g2_dlygate4sd* sg13g2_dlhq_* sg13g2_dlhr_* sg13g2_dlhrq_* sg13g2_dllr_* sg13g2_dllrq_*
  sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp
}

# registers pair by name with the text, for the equivalence and sign-off checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $::env(DESIGN) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FUNC)

# instantiated clock gates stay even where their enable is constant
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

synthesize -stages $build/synth_stages

report_results > $reports/synth_results.rpt
report_cell_usage > $reports/synth_cells.rpt
report_checks -path_count 20 > $reports/synth_paths.rpt
report_checks -unconstrained -path_count 5 > $reports/synth_unconstrained.rpt
write_register_record $reports/synth_registers.tsv
write_netlist $::env(NETLIST)
