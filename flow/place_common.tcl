set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc cell_area {inst} {
  set master [$inst getMaster]
  return [expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
}

proc row_area {box} {
  lassign $box x0 y0 x1 y1
  set area 0.0
  foreach row [$::block getRows] {
    set row_box [$row getBBox]
    set dx [expr {min($x1, [$row_box xMax]) - max($x0, [$row_box xMin])}]
    set dy [expr {min($y1, [$row_box yMax]) - max($y0, [$row_box yMin])}]
    if {$dx > 0 && $dy > 0} {
      set area [expr {$area + double($dx) * $dy}]
    }
  }
  return [expr {$area / ($::dbu * $::dbu)}]
}

# utilization both ways and the density of each region over its rows
proc report_utilization {channel} {
  set core [$::block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / double($::dbu * $::dbu)}]
  set sram_area 0.0
  set cell_area 0.0
  set cells 0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      set sram_area [expr {$sram_area + [cell_area $inst]}]
    } else {
      set cell_area [expr {$cell_area + [cell_area $inst]}]
      incr cells
    }
  }
  puts $channel [format "cells %d, %.0f um2; srams %.0f um2; core %.0f um2" $cells $cell_area $sram_area $core_area]
  puts $channel [format "utilization %.3f (cells over the core less the srams)" [expr {$cell_area / ($core_area - $sram_area)}]]
  puts $channel [format "utilisation_pct %.1f (cells and srams over the core)" [expr {100.0 * ($cell_area + $sram_area) / $core_area}]]

  set used [dict create]
  foreach region [$::block getRegions] {
    dict set used [$region getName] 0.0
  }
  set outside 0
  set free_area 0.0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      continue
    }
    set group [$inst getGroup]
    if {$group eq "NULL"} {
      set free_area [expr {$free_area + [cell_area $inst]}]
      continue
    }
    set name [[$group getRegion] getName]
    dict set used $name [expr {[dict get $used $name] + [cell_area $inst]}]
    set box [lindex [[$group getRegion] getBoundaries] 0]
    set cell [$inst getBBox]
    set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
    set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
    if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
      incr outside
    }
  }
  puts $channel "region                   cells um2    rows um2  density  budget"
  set middle_area [row_area [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]
  foreach region [$::block getRegions] {
    set name [$region getName]
    set box [lindex [$region getBoundaries] 0]
    set area [row_area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    set middle_area [expr {$middle_area - $area}]
    set budget [expr {[dict exists $::density_budget $name] ? [dict get $::density_budget $name] : "-"}]
    puts $channel [format "%-20s %12.0f %12.0f %8.3f  %s" $name [dict get $used $name] $area [expr {[dict get $used $name] / $area}] $budget]
  }
  puts $channel [format "%-20s %12.0f %12.0f %8.3f  %s" middle $free_area $middle_area \
    [expr {$free_area / $middle_area}] [dict get $::density_budget middle]]
  puts $channel "cells whose centre is outside their region: $outside"
}

# the placer lets cells of no region into the fences, and repair adds cells of no region;
# those with made-up names join the fence that they stand in, so that legalization keeps them beside their nets
proc adopt_cells {} {
  set adopted 0
  foreach inst [$::block getInsts] {
    if {[$inst getGroup] ne "NULL" || [regexp {[./]} [$inst getName]] || [[$inst getMaster] getType] eq "BLOCK"} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach region [$::block getRegions] {
      set fence [lindex [$region getBoundaries] 0]
      if {$x >= [$fence xMin] && $x < [$fence xMax] && $y >= [$fence yMin] && $y < [$fence yMax]} {
        [lindex [$region getGroups] 0] addInst $inst
        incr adopted
        break
      }
    }
  }
  return $adopted
}

# a cell of no region whose centre global placement left inside an exclusive fence moves out across the fence's
# nearest edge, so that the placement keeps every fence to its own cells
proc evict_intruders {} {
  set evicted 0
  set fences [list]
  foreach region [$::block getRegions] {
    if {[$region getRegionType] eq "EXCLUSIVE"} {
      lappend fences [lindex [$region getBoundaries] 0]
    }
  }
  foreach inst [$::block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] eq "BLOCK"} {
      continue
    }
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach fence $fences {
      if {$x < [$fence xMin] || $x >= [$fence xMax] || $y < [$fence yMin] || $y >= [$fence yMax]} {
        continue
      }
      set moves [list \
        [list [expr {$x - [$fence xMin]}] [expr {[$fence xMin] - $width}] [$box yMin]] \
        [list [expr {[$fence xMax] - $x}] [$fence xMax] [$box yMin]] \
        [list [expr {$y - [$fence yMin]}] [$box xMin] [expr {[$fence yMin] - $height}]] \
        [list [expr {[$fence yMax] - $y}] [$box xMin] [$fence yMax]]]
      set core [$::block getCoreArea]
      foreach move [lsort -integer -index 0 $moves] {
        lassign $move distance new_x new_y
        if {$new_x >= [$core xMin] && $new_x + $width <= [$core xMax] && $new_y >= [$core yMin] && $new_y + $height <= [$core yMax]} {
          $inst setLocation $new_x $new_y
          incr evicted
          break
        }
      }
      break
    }
  }
  return $evicted
}

proc is_buffer_cell {inst} {
  set master [[$inst getMaster] getName]
  foreach pattern $::port_buffer_pattern {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

# the buffers of the given input ports, which repair must leave in place
proc keep_port_buffers {ports} {
  set kept [list]
  foreach name $ports {
    set iterms [[[$::block findBTerm $name] getNet] getITerms]
    if {[llength $iterms] != 1 || ![is_buffer_cell [[lindex $iterms 0] getInst]]} {
      error "port $name has no buffer of its own to keep"
    }
    set inst [[lindex $iterms 0] getInst]
    set_dont_touch [get_cells [$inst getName]]
    lappend kept [$inst getName]
  }
  return $kept
}

# inputs under case analysis (the test controls in the functional mode) that buffer_ports leaves out get a buffer
# of their own; clock inputs get theirs from the clock tree stage, and unread inputs need none
proc buffer_held_inputs {} {
  set clock_ports [list]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set buffered [list]
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
      continue
    }
    set bterm [$::block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads [$net getITerms]
    if {![llength $loads]} {
      continue
    }
    if {[llength $loads] == 1 && [is_buffer_cell [[lindex $loads 0] getInst]]} {
      continue
    }
    insert_buffer -buffer_cell $::port_buffer_cell -net [$net getName] -buffer_name port_buffer_$name \
      -net_name port_buffer_$name
    lappend buffered $name
  }
  return $buffered
}

# ports whose net meets anything other than one buffer, antenna diodes aside
proc unbuffered_ports {} {
  set missing [list]
  foreach bterm [$::block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set iterms [lmap iterm [$net getITerms] {
      expr {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL" ? [continue] : $iterm}
    }]
    if {![llength $iterms]} {
      continue
    }
    if {[llength $iterms] != 1 || ![is_buffer_cell [[lindex $iterms 0] getInst]]} {
      lappend missing [$bterm getName]
    }
  }
  return $missing
}
