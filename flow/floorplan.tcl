set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/platform.tcl
source $flow_dir/settings.tcl
source $flow_dir/checks.tcl

set_thread_count $::env(THREADS)
set build_dir $::env(BUILD_DIR)
file mkdir $build_dir/reports
set report [open $build_dir/reports/2_floorplan.rpt w]

read_verilog $::env(NETLIST)
link_design sado_gmp
read_constraints $::env(SDC_FUNC)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# synthesis may join levels with a dot or a slash
proc hier_pattern {path} {
  return [string map {/ {[./]}} $path]
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc snap_down {value origin step} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

proc snap_up {value origin step} {
  return [expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}]
}

proc to_dbu {value} {
  return [expr {round($value * $::dbu)}]
}

# scan netlist area
set cell_area 0.0
set sram_area 0.0
set flop_count 0
set sram_insts [list]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    set sram_area [expr {$sram_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    lappend sram_insts $inst
    continue
  }
  if {[dict exists $scan_equivalent [$master getName]]} {
    set master [$db findMaster [dict get $scan_equivalent [$master getName]]]
    incr flop_count
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
if {[llength $sram_insts] != 8} {
  error "floorplan: expected 8 SRAMs, found [llength $sram_insts]"
}

# outline
foreach lib [$db getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
lassign $die_size die_width die_height
lassign $core_origin core_llx core_lly
set core_width [expr {$site_count * $site_width}]
set core_height [expr {$row_count * $row_height}]
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
if {$core_urx > $die_width - $core_llx + 1e-6 || $core_ury > $die_height - $core_lly + 1e-6} {
  error "floorplan: a core of $site_count sites by $row_count rows from ($core_origin) leaves the die"
}

# the outline is fixed, so a netlist that has outgrown it stops here rather than moving the pins and grid
set utilization_now [expr {$cell_area / ($core_width * $core_height - $sram_area)}]
if {$utilization_now > $utilization_limit} {
  error [format "floorplan: the scan netlist fills %.3f of the core less the srams, over the limit of %.2f" \
    $utilization_now $utilization_limit]
}

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]

foreach {layer pitches} $track_pitches {
  lassign $pitches x_pitch y_pitch offset
  if {$offset eq ""} {
    set offset 0.0
  }
  make_tracks $layer -x_pitch $x_pitch -y_pitch $y_pitch -x_offset $offset -y_offset $offset
}

puts $report "scan netlist"
puts $report [format "  standard cells %.0f um2 with %d flops at their scan area" $cell_area $flop_count]
puts $report [format "  srams %d, %.0f um2" [llength $sram_insts] $sram_area]
puts $report "outline"
puts $report [format "  die %.3f x %.3f um, fixed" $die_width $die_height]
puts $report [format "  core %.3f %.3f %.3f %.3f, %.3f x %.3f um, %d rows of %d sites" \
  $core_llx $core_lly $core_urx $core_ury $core_width $core_height $row_count $site_count]
puts $report [format "  core area %.0f um2, utilization %.3f of the core less the srams, limit %.2f" \
  [expr {$core_width * $core_height}] $utilization_now $utilization_limit]

# scan flops before the grid
source $flow_dir/scan_swap.tcl

# srams
set sram_master_cell [$db findMaster $sram_master]
set sram_width [microns [$sram_master_cell getWidth]]
set sram_height [microns [$sram_master_cell getHeight]]

set north_upper_y [snap_down [expr {$core_ury - $sram_height}] $core_lly $row_height]
set north_lower_y [snap_down [expr {$north_upper_y - $channel_height - $sram_height}] $core_lly $row_height]
set south_lower_y $core_lly
set south_upper_y [snap_up [expr {$core_lly + $sram_height + $channel_height}] $core_lly $row_height]
set gap_low [expr {$south_upper_y + $sram_height}]
set gap_high $north_lower_y
if {$gap_high - $gap_low < 2.0 * $channel_height} {
  error "floorplan: the core is too low for two sram pairs and a gap ([format %.1f [expr {$gap_high - $gap_low}]] um)"
}
set pair_y [dict create \
  north [list $north_upper_y R0 $north_lower_y MX] \
  south [list $south_upper_y R0 $south_lower_y MX]]
set channel_y [dict create \
  north [list [expr {$north_lower_y + $sram_height}] $north_upper_y] \
  south [list [expr {$south_lower_y + $sram_height}] $south_upper_y]]

set east_x [snap_down [expr {$core_urx - $sram_width}] $core_llx $site_width]
set column_x [dict create \
  west [list $core_llx [expr {$core_llx + $sram_width}]] \
  east [list $east_x [expr {$east_x + $sram_width}]]]

set sram_pair [dict create]
puts $report "srams"
foreach {store side} $stores {
  set x [lindex [dict get $column_x $side] 0]
  foreach {pair lanes} $pair_lanes {
    lassign [dict get $pair_y $pair] upper_y upper_orient lower_y lower_orient
    foreach lane $lanes y [list $upper_y $lower_y] orient [list $upper_orient $lower_orient] {
      set pattern [hier_pattern $store/$lane]
      set found [list]
      foreach inst $sram_insts {
        if {[string match $pattern [$inst getName]]} {
          lappend found $inst
        }
      }
      if {[llength $found] != 1} {
        error "floorplan: $store/$lane matches [llength $found] srams"
      }
      set inst [lindex $found 0]
      $inst setOrient $orient
      $inst setLocation [to_dbu $x] [to_dbu $y]
      $inst setPlacementStatus FIRM
      dict set sram_pair [$inst getName] [list $store $side $pair]
      puts $report [format "  %-28s %-5s %-5s %s %10.3f %10.3f" [$inst getName] $side $pair $orient $x $y]
    }
  }
}

# keep-outs: no rows beside the srams, and deeper above and below them for pin access
cut_rows -halo_width_x $macro_halo -halo_width_y $pin_edge_keepout

set column_x0 [snap_up [expr {[lindex [dict get $column_x west] 1] + $macro_halo}] $core_llx $site_width]
set column_x1 [snap_down [expr {[lindex [dict get $column_x east] 0] - $macro_halo}] $core_llx $site_width]
set gap_y0 [snap_up [expr {$gap_low + $pin_edge_keepout}] $core_lly $row_height]
set gap_y1 [snap_down [expr {$gap_high - $pin_edge_keepout}] $core_lly $row_height]

proc cell_area {inst} {
  set master [$inst getMaster]
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# region members by name
set member_of [dict create]
set members [dict create]
proc assign {inst region} {
  dict set ::member_of [$inst getName] $region
  dict lappend ::members $region $inst
}

foreach {region paths} $regions {
  foreach path $paths {
    set pattern "[hier_pattern $path]\[./\]*"
    set count 0
    foreach inst [$block getInsts] {
      if {![dict exists $member_of [$inst getName]] && [string match $pattern [$inst getName]]} {
        assign $inst $region
        incr count
      }
    }
    if {$count == 0} {
      error "floorplan: no cell matches $path for $region"
    }
  }
}

# store registers go to the channel of the srams they touch, shared ones to the gap
# clock and reset nets touch every sram, so only small nets count
set store_net_pins 12
foreach {store side} $stores {
  set pattern "[hier_pattern $store]\[./\]*"
  foreach inst [$block getInsts] {
    if {[dict exists $member_of [$inst getName]] || ![string match $pattern [$inst getName]]} {
      continue
    }
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      continue
    }
    set touches [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > $store_net_pins} {
        continue
      }
      foreach other [$net getITerms] {
        set name [[$other getInst] getName]
        if {[dict exists $sram_pair $name]} {
          dict set touches [lindex [dict get $sram_pair $name] 2] 1
        }
      }
    }
    if {[dict size $touches] == 1} {
      assign $inst ${store}_[lindex [dict keys $touches] 0]
    } else {
      assign $inst ${side}_gap
    }
  }
}

set named_area [dict create]
dict for {region insts} $members {
  set area 0.0
  foreach inst $insts {
    set area [expr {$area + [cell_area $inst]}]
  }
  dict set named_area $region $area
}

# gates that synthesis named afresh follow the registers around them
# labels spread one net at a time from the named cells and the srams, and a gate reached
# by two regions at once, or by the middle, stays in the middle
set cone_net_pins 16
set label [dict create]
set unnamed [list]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $sram_pair $name]} {
    lassign [dict get $sram_pair $name] store side pair
    dict set label $name ${store}_$pair
  } elseif {[dict exists $member_of $name]} {
    dict set label $name [dict get $member_of $name]
  } elseif {[regexp {[./]} $name]} {
    dict set label $name middle
  } else {
    lappend unnamed $inst
  }
}
set neighbours [dict create]
foreach inst $unnamed {
  set near [list]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > $cone_net_pins} {
      continue
    }
    foreach other [$net getITerms] {
      set other_name [[$other getInst] getName]
      if {$other_name ne [$inst getName]} {
        lappend near $other_name
      }
    }
  }
  dict set neighbours [$inst getName] [lsort -unique $near]
}
set waiting $unnamed
while {[llength $waiting] > 0} {
  set reached [dict create]
  set still [list]
  foreach inst $waiting {
    set found [list]
    foreach other [dict get $neighbours [$inst getName]] {
      if {[dict exists $label $other]} {
        lappend found [dict get $label $other]
      }
    }
    set found [lsort -unique $found]
    if {[llength $found] == 0} {
      lappend still $inst
    } elseif {[llength $found] == 1} {
      dict set reached [$inst getName] [list $inst [lindex $found 0]]
    } else {
      dict set reached [$inst getName] [list $inst middle]
    }
  }
  if {[dict size $reached] == 0} {
    break
  }
  dict for {name entry} $reached {
    lassign $entry inst region
    dict set label $name $region
    if {$region ne "middle"} {
      assign $inst $region
    }
  }
  set waiting $still
}

# corridors: the buses between a gap and the channel of the pair beside it run along the inner macro's side, so no
# cells stand there. At 36 um the demap pairs' buses overflowed global routing at both mouths in the ΣCnD revision
# (run r26); 44 um leaves them room in both revisions
set corridor_width 44.0
foreach {store side} $stores {
  if {$side eq "west"} {
    set x0 $column_x0
    set x1 [expr {$column_x0 + $corridor_width}]
  } else {
    set x0 [expr {$column_x1 - $corridor_width}]
    set x1 $column_x1
  }
  lassign [dict get $channel_y north] north_y0 north_y1
  lassign [dict get $channel_y south] south_y0 south_y1
  foreach {y0 y1} [list $gap_y1 $north_y1 $south_y0 $gap_y0] {
    odb::dbBlockage_create $block [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]
    puts $report [format "  corridor %-5s %10.3f %10.3f %10.3f %10.3f" $side $x0 $y0 $x1 $y1]
  }
}

# the strip between the die edge and a pair's outer side is too narrow for those buses, so no signal takes it
set tech [$db getTech]
foreach {store side} $stores {
  if {$side eq "west"} {
    set x0 0.0
    set x1 $core_llx
  } else {
    set x0 $core_urx
    set x1 $die_width
  }
  foreach {y0 y1} [list $north_lower_y $die_height 0.0 [expr {$south_upper_y + $sram_height}]] {
    foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5} {
      odb::dbObstruction_create $block [$tech findLayer $layer_name] [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]
    }
    puts $report [format "  edge strip %-5s %10.3f %10.3f %10.3f %10.3f" $side $x0 $y0 $x1 $y1]
  }
}

# fences
# a gap fence spans the sram column and grows into the middle until its cells meet the density budget
set region_box [dict create]
set gap_height [expr {$gap_y1 - $gap_y0}]
foreach {store side} $stores {
  set area 0.0
  foreach inst [dict get $members ${side}_gap] {
    set area [expr {$area + [cell_area $inst]}]
  }
  set needed [expr {$area / ([dict get $density_budget ${side}_gap] * $gap_height)}]
  if {$side eq "west"} {
    set x1 [expr {max($column_x0, [snap_up [expr {$core_llx + $needed}] $core_llx $site_width])}]
    dict set region_box west_gap [list $core_llx $gap_y0 $x1 $gap_y1]
  } else {
    set x0 [expr {min($column_x1, [snap_down [expr {$core_urx - $needed}] $core_llx $site_width])}]
    dict set region_box east_gap [list $x0 $gap_y0 $core_urx $gap_y1]
  }
  lassign [dict get $column_x $side] x0 x1
  foreach pair [dict keys $pair_lanes] {
    lassign [dict get $channel_y $pair] y0 y1
    dict set region_box ${store}_$pair [list $x0 [snap_up [expr {$y0 + $pin_edge_keepout}] $core_lly $row_height] \
      $x1 [snap_down [expr {$y1 - $pin_edge_keepout}] $core_lly $row_height]]
  }
}
if {[lindex [dict get $region_box west_gap] 2] >= [lindex [dict get $region_box east_gap] 0]} {
  error "floorplan: the gap fences meet, and the middle has no room left"
}

set groups [dict create]
dict for {name box} $region_box {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]
  set group [odb::dbGroup_create $region $name]
  dict set groups $name $group
  if {[dict exists $members $name]} {
    foreach inst [dict get $members $name] {
      $group addInst $inst
    }
  }
}

# fec corridor stages
set middle_y [expr {($core_lly + $core_ury) / 2.0}]
puts $report "pass-through stages"
foreach {path fraction} $pass_stages {
  set pattern "[hier_pattern $path]*"
  set stage [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match $pattern $name] && [regexp {(\d+)} [string range $name [string length $path] end] -> bit]} {
      dict set stage $bit $inst
    }
  }
  if {[dict size $stage] != $pass_width} {
    error "floorplan: $path has [dict size $stage] registers, not $pass_width"
  }
  set columns [expr {int(ceil($pass_width / double($pass_block_rows)))}]
  set flop_width 0.0
  dict for {bit inst} $stage {
    set flop_width [expr {max($flop_width, [microns [[$inst getMaster] getWidth]])}]
  }
  set column_pitch [snap_up [expr {$flop_width + $pass_column_gap}] 0.0 $site_width]
  set block_width [expr {$columns * $column_pitch}]
  set x0 [snap_down [expr {$core_llx + $fraction * $core_width - $block_width / 2.0}] $core_llx $site_width]
  set y0 [snap_down [expr {$middle_y - $pass_block_rows * $row_height / 2.0}] $core_lly $row_height]
  dict for {bit inst} $stage {
    set x [expr {$x0 + ($bit % $columns) * $column_pitch}]
    set y [expr {$y0 + ($bit / $columns) * $row_height}]
    set orient ""
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box yMin] == [to_dbu $y] && [$box xMin] <= [to_dbu $x] && [$box xMax] >= [to_dbu [expr {$x + $flop_width}]]} {
        set orient [$row getOrient]
        break
      }
    }
    if {$orient eq ""} {
      error "floorplan: no row under [$inst getName]"
    }
    $inst setOrient $orient
    $inst setLocation [to_dbu $x] [to_dbu $y]
    $inst setPlacementStatus FIRM
    dict for {name box} $region_box {
      lassign $box box_x0 box_y0 box_x1 box_y1
      if {$x >= $box_x0 && $x < $box_x1 && $y >= $box_y0 && $y < $box_y1} {
        [dict get $groups $name] addInst $inst
      }
    }
  }
  puts $report [format "  %-16s %d registers, %d x %d block at %.3f %.3f, %.3f x %.3f um" \
    $path $pass_width $pass_block_rows $columns $x0 $y0 $block_width [expr {$pass_block_rows * $row_height}]]
}

# pins
set pin_span [dict create \
  west_half [list [expr {$column_x0 + $macro_halo}] [expr {$die_width / 2.0 - $macro_halo}]] \
  east_half [list [expr {$die_width / 2.0 + $macro_halo}] [expr {$column_x1 - $macro_halo}]] \
  store_gap [list $gap_y0 $gap_y1]]

proc port_key {name} {
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
    return [list $base $bit]
  }
  return [list $name -1]
}

set placed_ports [dict create]
set pin_order [list]
foreach {edge span layers patterns} $pin_groups {
  set ports [list]
  foreach pattern $patterns {
    set matched [list]
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && ![dict exists $placed_ports $name]} {
        lappend matched $name
        dict set placed_ports $name $edge
      }
    }
    if {[llength $matched] == 0} {
      error "floorplan: no port matches $pattern"
    }
    lappend ports {*}[lsort -command {apply {{a b} {
      lassign [port_key $a] base_a bit_a
      lassign [port_key $b] base_b bit_b
      if {$base_a ne $base_b} {
        return [string compare $base_a $base_b]
      }
      return [expr {$bit_a - $bit_b}]
    }}} $matched]
  }
  lassign [dict get $pin_span $span] low high
  set pitch [expr {($high - $low) / [llength $ports]}]
  foreach layer_name $layers {
    set layer [[$db getTech] findLayer $layer_name]
    set track [microns [$layer getPitch]]
    if {$pitch * [llength $layers] < 2.0 * $track} {
      error "floorplan: $edge $span is too short for [llength $ports] pins"
    }
  }
  set index 0
  foreach name $ports {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set position [expr {$low + ($index + 0.5) * $pitch}]
    switch $edge {
      north {set location [list $position $die_height]}
      south {set location [list $position 0.0]}
      west {set location [list 0.0 $position]}
      east {set location [list $die_width $position]}
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    lappend pin_order [list $edge $index $name $layer]
    incr index
  }
}
set unplaced [list]
foreach bterm [$block getBTerms] {
  if {![dict exists $placed_ports [$bterm getName]]} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "floorplan: ports in no pin group: [lrange $unplaced 0 9]"
}

set order_file [open $build_dir/reports/pin_order.txt w]
foreach entry $pin_order {
  lassign $entry edge index name layer
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  puts $order_file [format "%-5s %4d %-22s %-7s %10.3f %10.3f" $edge $index $name $layer \
    [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
close $order_file

# region budget over the rows that each region holds
proc row_area {box} {
  lassign $box x0 y0 x1 y1
  set area 0.0
  foreach row [$::block getRows] {
    set row_box [$row getBBox]
    set dx [expr {min($x1, [microns [$row_box xMax]]) - max($x0, [microns [$row_box xMin]])}]
    set dy [expr {min($y1, [microns [$row_box yMax]]) - max($y0, [microns [$row_box yMin]])}]
    if {$dx > 0 && $dy > 0} {
      set area [expr {$area + $dx * $dy}]
    }
  }
  return $area
}

puts $report "regions"
set middle_area [row_area [list $core_llx $core_lly $core_urx $core_ury]]
dict for {name box} $region_box {
  set area [row_area $box]
  set middle_area [expr {$middle_area - $area}]
  set used 0.0
  foreach inst [[dict get $groups $name] getInsts] {
    set used [expr {$used + [cell_area $inst]}]
  }
  set named [expr {[dict exists $named_area $name] ? [dict get $named_area $name] : 0.0}]
  puts $report [format "  %-20s %8.1f %8.1f %8.1f %8.1f  %8.0f um2 of cells (%8.0f by name) on %8.0f um2 of rows, %.3f" \
    $name {*}$box $used $named $area [expr {$used / $area}]]
}
set middle_used 0.0
foreach inst [$block getInsts] {
  if {[$inst getGroup] eq "NULL" && [[$inst getMaster] getType] ne "BLOCK"} {
    set middle_used [expr {$middle_used + [cell_area $inst]}]
  }
}
puts $report [format "  %-20s %44s  %8.0f um2 of cells on %8.0f um2 of rows, %.3f" \
  middle "" $middle_used $middle_area [expr {$middle_used / $middle_area}]]
puts $report "pins"
foreach edge {north south west east} {
  puts $report [format "  %-5s %d" $edge [llength [lsearch -all -index 0 $pin_order $edge]]]
}
close $report

check_constrained
check_macros

write_db $build_dir/2_floorplan.odb
