set flow_dir [file dirname [file normalize [info script]]]
set build_dir $::env(BUILD_DIR)
read_db $build_dir/4_gpl.odb
source $flow_dir/platform.tcl
source $flow_dir/settings.tcl
source $flow_dir/checks.tcl
set_thread_count $::env(THREADS)
file mkdir $build_dir/reports

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the first stage of a synchronizer must feed its second stage alone, so it never ends a chain
set synchronizer_first_stage {*.meta_q*}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc loads {net} {
  set result [list]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend result $iterm
    }
  }
  return $result
}

proc driver {net} {
  set result [list]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend result $iterm
    }
  }
  if {[llength $result] != 1} {
    error "scan stitch: net [$net getName] has [llength $result] drivers"
  }
  return [lindex $result 0]
}

# clock port and count of inversions on the way, through buffers, inverters and clock gates
set clock_roots [dict create]
proc clock_root {net} {
  if {[dict exists $::clock_roots $net]} {
    return [dict get $::clock_roots $net]
  }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [list [$bterm getName] 0]
    }
  }
  if {$root eq ""} {
    set inst [[driver $net] getInst]
    set master [[$inst getMaster] getName]
    if {[$inst findITerm GCLK] ne "NULL"} {
      set root [clock_root [[$inst findITerm CLK] getNet]]
    } elseif {[string match sg13g2_buf_* $master]} {
      set root [clock_root [[$inst findITerm A] getNet]]
    } elseif {[string match sg13g2_inv_* $master]} {
      lassign [clock_root [[$inst findITerm A] getNet]] port inversions
      set root [list $port [expr {$inversions + 1}]]
    } else {
      error "scan stitch: clock net [$net getName] is driven by [$inst getName] ($master)"
    }
  }
  dict set ::clock_roots $net $root
  return $root
}

# flops by clock domain
set domain_flops [dict create]
set falling [list]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm CLK] eq "NULL" || [$master findMTerm GCLK] ne "NULL"} {
    continue
  }
  if {[$master findMTerm SCD] eq "NULL"} {
    error "scan stitch: [$inst getName] ([$master getName]) has no scan input"
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    error "scan stitch: [$inst getName] has no clock"
  }
  lassign [clock_root $clock_net] port inversions
  if {$inversions % 2} {
    lappend falling [$inst getName]
  }
  dict lappend domain_flops $port $inst
}
if {[llength $falling]} {
  error "scan stitch: [llength $falling] flops clock on the falling edge, which the chains do not allow: [lrange $falling 0 9]"
}
foreach port [dict keys $domain_flops] {
  if {![dict exists $scan_chains $port]} {
    error "scan stitch: [llength [dict get $domain_flops $port]] flops are clocked from $port, which has no chain"
  }
}

# a synchronizer's two stages travel as one unit, so the first stage shifts straight into the second
set partner [dict create]
set second_stages [dict create]
dict for {port flops} $domain_flops {
  foreach inst $flops {
    if {![string match $synchronizer_first_stage [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Q] getNet]
    set next [expr {$net eq "NULL" ? {} : [loads $net]}]
    if {[llength $next] != 1 || [[[lindex $next 0] getMTerm] getName] ne "D"} {
      error "scan stitch: synchronizer stage [$inst getName] does not feed exactly one flop"
    }
    dict set partner $inst [[lindex $next 0] getInst]
    dict set second_stages [[lindex $next 0] getInst] 1
  }
}

proc unit_size {unit} {
  return [expr {[llength $unit] - 2}]
}

proc ordinary_end {unit} {
  if {[unit_size $unit] != 1} {
    return 0
  }
  set inst [lindex $unit 2]
  if {[dict exists $::second_stages $inst] || [string match $::synchronizer_first_stage [$inst getName]]} {
    return 0
  }
  set net [[$inst findITerm Q] getNet]
  return [expr {$net eq "NULL" || [llength [$net getBTerms]] == 0}]
}

proc pin_location {name} {
  return [centre [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]]
}

# wire estimate of one ordering of units, pins included
proc chain_length {units in_pin out_pin} {
  set length 0
  set last $in_pin
  foreach unit $units {
    set here [lrange $unit 0 1]
    set length [expr {$length + [distance $last $here]}]
    set last $here
  }
  return [expr {$length + [distance $last $out_pin]}]
}

# serpentine over rows of near equal count, trying each row count and both vertical directions
proc serpentine {units in_pin out_pin} {
  set by_y [lsort -integer -index 1 [lsort -integer -index 0 $units]]
  set count [llength $by_y]
  set best ""
  set best_length 0
  for {set rows 1} {$rows <= min(48, $count)} {incr rows} {
    foreach upward {1 0} {
      set ordered [list]
      set source [expr {$upward ? $by_y : [lreverse $by_y]}]
      for {set row 0} {$row < $rows} {incr row} {
        set first [expr {$row * $count / $rows}]
        set last [expr {($row + 1) * $count / $rows - 1}]
        set members [lsort -integer -index 0 [lrange $source $first $last]]
        if {$row % 2} {
          set members [lreverse $members]
        }
        lappend ordered {*}$members
      }
      set length [chain_length $ordered $in_pin $out_pin]
      if {$best eq "" || $length < $best_length} {
        set best $ordered
        set best_length $length
      }
    }
  }
  return $best
}

# reversals of short stretches that shorten the chain, the pins held at both ends
proc untangle {units in_pin out_pin window} {
  set path [concat [list $in_pin] $units [list $out_pin]]
  set xs [list]
  set ys [list]
  foreach point $path {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  set count [llength $path]
  for {set pass 0} {$pass < 20} {incr pass} {
    set changed 0
    for {set i 1} {$i < $count - 2} {incr i} {
      set ax [lindex $xs $i-1]
      set ay [lindex $ys $i-1]
      set bx [lindex $xs $i]
      set by [lindex $ys $i]
      set stop [expr {min($count - 1, $i + $window)}]
      for {set j [expr {$i + 1}]} {$j < $stop} {incr j} {
        set cx [lindex $xs $j]
        set cy [lindex $ys $j]
        set ex [lindex $xs $j+1]
        set ey [lindex $ys $j+1]
        if {abs($ax - $cx) + abs($ay - $cy) + abs($bx - $ex) + abs($by - $ey) < \
            abs($ax - $bx) + abs($ay - $by) + abs($cx - $ex) + abs($cy - $ey)} {
          set path [lreplace $path $i $j {*}[lreverse [lrange $path $i $j]]]
          set xs [lreplace $xs $i $j {*}[lreverse [lrange $xs $i $j]]]
          set ys [lreplace $ys $i $j {*}[lreverse [lrange $ys $i $j]]]
          set bx [lindex $xs $i]
          set by [lindex $ys $i]
          set changed 1
        }
      }
    }
    if {!$changed} {
      break
    }
  }
  return [lrange $path 1 end-1]
}

# chains of each clock in bands from south to north, of balanced length
set chains [list]
set chain_clock [list]
set chain_index 0
dict for {port count} $scan_chains {
  set units [list]
  set flop_count 0
  foreach inst [dict get $domain_flops $port] {
    if {[dict exists $second_stages $inst]} {
      continue
    }
    set unit [centre [$inst getBBox]]
    lappend unit $inst
    if {[dict exists $partner $inst]} {
      lappend unit [dict get $partner $inst]
    }
    lappend units $unit
    incr flop_count [unit_size $unit]
  }
  if {$flop_count < $count} {
    error "scan stitch: $flop_count flops on $port for $count chains"
  }
  set pending [lsort -integer -index 1 [lsort -integer -index 0 $units]]
  set cursor 0
  for {set band 0} {$band < $count} {incr band} {
    set target [expr {$flop_count / $count + ($band < $flop_count % $count ? 1 : 0)}]
    set members [list]
    set size 0
    while {$size < $target} {
      set unit [lindex $pending $cursor]
      if {[unit_size $unit] > $target - $size} {
        set index [expr {$cursor + 1}]
        while {$index < [llength $pending] && [unit_size [lindex $pending $index]] != 1} {
          incr index
        }
        if {$index >= [llength $pending]} {
          error "scan stitch: chains on $port cannot be balanced around the synchronizers"
        }
        set unit [lindex $pending $index]
        set pending [linsert [lreplace $pending $index $index] $cursor $unit]
      }
      lappend members $unit
      incr size [unit_size $unit]
      incr cursor
    }
    set in_pin [pin_location "scan_in\[$chain_index\]"]
    set out_pin [pin_location "scan_out\[$chain_index\]"]
    set ordered [untangle [serpentine $members $in_pin $out_pin] $in_pin $out_pin 40]

    # the chain ends on an ordinary register that drives no port
    set end [expr {[llength $ordered] - 1}]
    while {$end >= 0 && ![ordinary_end [lindex $ordered $end]]} {
      incr end -1
    }
    if {$end < 0} {
      error "scan stitch: chain $chain_index has no ordinary register to end on"
    }
    set ordered [concat [lreplace $ordered $end $end] [list [lindex $ordered $end]]]

    set flops [list]
    foreach unit $ordered {
      lappend flops {*}[lrange $unit 2 end]
    }
    lappend chains $flops
    lappend chain_clock $port
    incr chain_index
  }
}

# each scan output keeps its port buffer, whose input moves from the constant to the chain
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: the netlist has no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

# ties, buffers and inverters left driving nothing, back to the first shared net
set removed [dict create]
proc sweep {net} {
  while {$net ne "NULL" && [llength [loads $net]] == 0 && [llength [$net getBTerms]] == 0} {
    set drivers [list]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      }
    }
    if {[llength $drivers] == 0} {
      odb::dbNet_destroy $net
      return
    }
    if {[llength $drivers] > 1} {
      return
    }
    set inst [lindex $drivers 0]
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(tiehi|tielo|buf_\d+|inv_\d+)$} $master]} {
      return
    }
    set input [$inst findITerm A]
    set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    dict incr ::removed $master
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

# stitching
set created 0
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set net [port_net "scan_in\[$chain\]"]
  set position 0
  foreach inst [lindex $chains $chain] {
    set scan_data [$inst findITerm SCD]
    if {[$scan_data getNet] ne "NULL"} {
      error "scan stitch: [$inst getName] has its scan input connected already"
    }
    $scan_data connect $net
    set output [$inst findITerm Q]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain${chain}_$position"]
      $output connect $net
      incr created
    }
    incr position
  }

  set name "scan_out\[$chain\]"
  set bterm [$block findBTerm $name]
  set old [port_net $name]
  set buffer ""
  if {[llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 1} {
    set inst [[lindex [$old getITerms] 0] getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [[lindex [$old getITerms] 0] isOutputSignal]} {
      set buffer $inst
    }
  }
  if {$buffer ne ""} {
    set input [$buffer findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    $bterm disconnect
    $bterm connect $net
  }
  sweep $old
}

# every flop on a chain, every scan input driven
set open 0
set flop_total 0
foreach inst [$block getInsts] {
  set scan_data [$inst findITerm SCD]
  if {$scan_data ne "NULL"} {
    incr flop_total
    if {[$scan_data getNet] eq "NULL"} {
      incr open
    }
  }
}
if {$open > 0} {
  error "scan stitch: $open flops are on no chain"
}

read_constraints $::env(SDC_FUNC)
check_constrained

write_db $build_dir/4_scan.odb
write_def $build_dir/4_scan.def

# reports
set report [open $build_dir/reports/scan_chains.rpt w]
set table [open $build_dir/reports/scan_chains.tsv w]
puts $table "chain\tposition\tinstance\tclock"
puts $report [format "%-5s  %-8s  %6s  %10s  %-50s  %s" chain clock length "wire um" first last]
set total_length 0.0
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set flops [lindex $chains $chain]
  set last [pin_location "scan_in\[$chain\]"]
  set length 0
  set position 0
  foreach inst $flops {
    set here [centre [$inst getBBox]]
    set length [expr {$length + [distance $last $here]}]
    set last $here
    puts $table "$chain\t$position\t[string map {\\ {}} [$inst getName]]\t[lindex $chain_clock $chain]"
    incr position
  }
  set length [microns [expr {$length + [distance $last [pin_location "scan_out\[$chain\]"]]}]]
  set total_length [expr {$total_length + $length}]
  puts $report [format "%-5d  %-8s  %6d  %10.0f  %-50s  %s" $chain [lindex $chain_clock $chain] [llength $flops] $length \
    [string map {\\ {}} [[lindex $flops 0] getName]] [string map {\\ {}} [[lindex $flops end] getName]]]
}
puts $report [format "%d flops on %d chains, wire estimate %.0f um by cell centres, %d scan nets created" \
  $flop_total [llength $chains] $total_length $created]
puts $report "synchronizers kept as first and second stage in a row: [dict size $partner]"
puts $report "cells removed with the constant on scan_out: [expr {[dict size $removed] ? $removed : "none"}]"
close $report
close $table
