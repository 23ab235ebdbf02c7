set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master RM_IHPSG13_2P_256x32_c2_bm_bist

set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set sram_lef $sram_dir/lef/$sram_master.lef

set corner_libs [dict create \
  slow [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram_dir/lib/${sram_master}_slow_1p08V_125C.lib] \
  fast [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_dir/lib/${sram_master}_fast_1p32V_m55C.lib]]

set site_name CoreSite
# the platform's tracks miss the cells' grid: 0.48 um across, 0.42 um along the rows
set track_pitches {
  Metal1 {0.48 0.42}
  Metal2 {0.48 0.42}
  Metal3 {0.48 0.42}
  Metal4 {0.48 0.42}
  Metal5 {0.48 0.42}
  TopMetal1 {2.28 2.28 1.46}
  TopMetal2 {4.0 4.0 2.0}
}

set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

set scan_equivalent {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set supply_pins {
  VDD {^VDD$ ^VDD!$ ^VDDARRAY!$}
  VSS {^VSS$ ^VSS!$}
}

# a checkpoint already carries the views
if {[[ord::get_db] getTech] eq "NULL"} {
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $sram_lef
}

# pictures need the layout views alone
if {[info exists ::layout_views_only]} {
  return
}

define_corners {*}[dict keys $corner_libs]
dict for {corner files} $corner_libs {
  foreach file $files {
    read_liberty -corner $corner $file
  }
}

source $platform_dir/setRC.tcl
