# settings and options that belong to the layout tool rather than to OpenROAD

# repairs buffer for timing and the limits alone, not against crosstalk that no limit asks about
proc layout_tool_setup {} {
  set_signoff_parts -noise_cures 0
}

# repairs after the clock tree keep cells where the last legalization put them
set repair_place_options {-skip_placing_again}

# the tree builder's slew bound, and its choice of sinks by location alone
proc tree_options {max_slew timing_driven} {
  set options [list -max_slew $max_slew]
  if {!$timing_driven} {
    lappend options -no_timing
  }
  return $options
}

# repair_design buffers the nets of ports under case analysis too (scan_en and test_mode in the functional mode)
set repair_design_options {-case_ports}
