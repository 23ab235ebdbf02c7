# inputs without a port budget; their paths are bounded by set_max_delay instead
set ::asynchronous_inputs {rst_n ring_rst_n}

# read_sdc that stops on a constraint whose object list matches nothing
proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set log [utl::teeStringEnd]
  set faults {}
  foreach line [split $log "\n"] {
    if {[regexp {\[WARNING STA-(\d+)\]} $line -> code] && $code ni {0441 0450}} {
      lappend faults [string trim $line]
    }
  }
  if {[llength $faults]} {
    utl::error FLW 101 "$sdc: [llength $faults] constraints name nothing or were refused:\n[join $faults \n]"
  }
}

# endpoints that check_setup lists and that are timed or idle all the same: inputs bounded by set_max_delay alone,
# and scan data pins that wait for the chains to be stitched
proc excused_endpoint {name} {
  set pins [get_pins -quiet $name]
  if {[llength $pins]} {
    set pin [lindex $pins 0]
    if {[$pin net] eq "NULL"} {
      return 1
    }
    set slack [get_property $pin slack_max]
  } else {
    set ports [get_ports -quiet $name]
    if {![llength $ports]} {
      return 0
    }
    set slack [get_property [lindex $ports 0] slack_max]
  }
  return [expr {$slack ne "" && abs($slack) < 1e20}]
}

# every endpoint and port timed, every register clocked, no loop
proc check_constrained {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks -no_output_delay
  check_setup -verbose -no_input_delay
  set log [utl::teeStringEnd]
  set faults {}
  set heading ""
  foreach line [split $log "\n"] {
    if {[regexp {^Warning: (.*)} $line -> heading]} continue
    set name [string trim $line]
    if {$heading eq "" || $name eq ""} continue
    if {[string match "*missing set_input_delay*" $heading] && $name in $::asynchronous_inputs} continue
    if {[string match "*unconstrained endpoint*" $heading] && [excused_endpoint $name]} continue
    lappend faults "$heading $name"
  }
  if {[llength $faults]} {
    utl::error FLW 102 "[llength $faults] timing gaps:\n[join [lrange $faults 0 49] \n]"
  }
  utl::info FLW 103 "constraints cover every endpoint and port"
}

# macros inside the core, on the manufacturing grid, apart from each other
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [expr {max(1, [[ord::get_db_tech] getManufacturingGrid])}]
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      lappend faults "$name is not placed"
      continue
    }
    set box [$inst getBBox]
    set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    foreach edge $edges {
      if {$edge % $grid} {
        lappend faults "$name is off the manufacturing grid ([ord::dbu_to_microns $edge] um)"
        break
      }
    }
    foreach {other other_edges} $boxes {
      lassign $other_edges x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name $edges
  }
  if {![llength $boxes]} {
    lappend faults "the design holds no macro"
  }
  if {[llength $faults]} {
    utl::error FLW 104 "[llength $faults] macro faults:\n[join $faults \n]"
  }
  utl::info FLW 105 "[expr {[llength $boxes] / 2}] macros legal"
}

# supply pins on supply nets, and each supply net in one piece; the cells' own pins count only once they are legal
# on the rows, so the grid alone is checked after the floorplan, the power grid and global placement
proc check_supplies {{reach grid}} {
  if {$reach ni {grid floorplan cells placed}} {
    utl::error FLW 109 "check_supplies takes grid (or floorplan) or cells (or placed), not $reach"
  }
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    utl::error FLW 106 "[llength $open] supply pins on no net:\n[join [lrange $open 0 49] \n]"
  }
  set nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    incr nets
    if {$reach in {grid floorplan}} {
      check_power_grid -net [$net getName] -floorplanning
    } else {
      check_power_grid -net [$net getName]
    }
  }
  if {$nets == 0} {
    utl::error FLW 107 "the design has no supply net"
  }
  utl::info FLW 108 "$nets supply nets connected"
}
