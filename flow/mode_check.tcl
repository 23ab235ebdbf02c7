source flow/checks.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_liberty $::env(LIB_SLOW)
read_liberty $::env(SRAM_LIB_SLOW)
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

read_constraints $::env(SDC)
check_constrained
