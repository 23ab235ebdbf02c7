set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
  error "scan swap: the netlist has no scan_en port"
}
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable
}

# odb cannot swap masters whose terminals differ, so each flop is rebuilt under its own name
set swapped [dict create]
set flops [list]
foreach inst [$block getInsts] {
  if {[dict exists $scan_equivalent [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
foreach inst $flops {
  set name [$inst getName]
  set plain [[$inst getMaster] getName]
  set scan_master [$db findMaster [dict get $scan_equivalent $plain]]
  set connections [list]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable

  # the scan input stays open until the chains are stitched after global placement
  dict incr swapped $plain
}

set plain_left 0
foreach inst [$block getInsts] {
  if {[dict exists $scan_equivalent [[$inst getMaster] getName]]} {
    incr plain_left
  }
}
if {$plain_left > 0} {
  error "scan swap: $plain_left flops are left without scan"
}
dict for {plain count} $swapped {
  puts "scan swap: $count $plain -> [dict get $scan_equivalent $plain]"
}
