# Swap every plain flop for its scan twin, after the floorplan
source [file join [file dirname [info script]] scan_twin.tcl]

set db [ord::get_db]
set block [ord::get_db_block]

set enable_port scan_en
if {[info exists ::env(SCAN_ENABLE_PORT)]} {
  set enable_port $::env(SCAN_ENABLE_PORT)
}
set enable_term [$block findBTerm $enable_port]
if {$enable_term eq "NULL"} {
  utl::error FLW 900 "scan swap: no port $enable_port"
}
set enable_net [$enable_term getNet]

# Flops to swap
set flops {}
set missing {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[scan_twin $name] ne ""} {
    lappend flops $inst
  } elseif {[lacks_scan_twin $name]} {
    lappend missing "[$inst getName] ($name)"
  }
}
if {[llength $missing] > 0} {
  utl::error FLW 901 "scan swap: [llength $missing] flops without a scan twin, such as [lindex $missing 0]"
}

# Swap
# dbInst swapMaster refuses masters with more pins, so each flop is rebuilt
# under its own name with the nets of its old pins, and SE joins scan_en.
# SI stays open until the chains are stitched by location.
set count 0
foreach inst $flops {
  set name [$inst getName]
  set twin [$db findMaster [scan_twin [[$inst getMaster] getName]]]
  if {$twin eq "NULL"} {
    utl::error FLW 902 "scan swap: [scan_twin [[$inst getMaster] getName]] is not loaded"
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} $pins {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $enable_net
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $scan setOrient $orient
    $scan setLocation {*}$location
    $scan setPlacementStatus $status
  }
  incr count
}
utl::info FLW 903 "scan swap: $count flops swapped for their scan twins"

# An exception that names a flop went with the old instance, and the
# floorplan writes the constraints that every later stage reads, so they
# are read again here.
read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
