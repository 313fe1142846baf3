# Release 1.1 counters, patched into the routed top of release 1.0
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_ODB)
read_sdc $::env(ECO_START_SDC)
if { [file exists $::env(PLATFORM_DIR)/derate.tcl] } {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(ECO_PATCH)

set db [ord::get_db]
set block [ord::get_db_block]

define_process_corner -ext_model_index 0 X
proc extract {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/eco1.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/eco1.spef
  }
}

proc function_slacks {} {
  set_case_analysis 0 [get_ports scan_en]
  set slacks {}
  foreach corner $::env(CORNERS) {
    lappend slacks [format %.1f [worst_slack -max -scene $corner]] [format %.1f [worst_slack -min -scene $corner]]
  }
  unset_case_analysis [get_ports scan_en]
  return $slacks
}

proc eco_net { block name } {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    utl::error FLW 990 "eco: net $name of the patch is not in the layout"
  }
  return $net
}

proc dead_cells { block } {
  set names {}
  foreach inst [$block getInsts] {
    set outputs 0
    set loaded 0
    foreach iterm [$inst getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      incr outputs
      set net [$iterm getNet]
      if { $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0) } {
        incr loaded
      }
    }
    if { $outputs > 0 && $loaded == 0 } {
      lappend names [$inst getName]
    }
  }
  return $names
}

# Only new cells move: every cell of the start is locked around the
# detailed placer and gets its own status back after it.
proc place_new_cells { block start_places } {
  foreach inst [$block getInsts] {
    if { [dict exists $start_places [$inst getName]] && [$inst getPlacementStatus] ne "NONE" } {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $start_places $name] } {
      set status [lindex [dict get $start_places $name] 3]
      if { $status ne "NONE" } {
        $inst setPlacementStatus $status
      }
    }
  }
}

# The detailed router moves sound wires to make way for new ones, so while
# the changed nets route, the wires of every other signal net are held as
# special wires, which it leaves where they are. Each net's own wire is
# detached meanwhile and goes back unchanged.
# A net with a shape in one of the boxes of free_boxes is not held.
proc hold_nets { block changed_nets } {
  global free_boxes freed_nets
  set held {}
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  foreach net [$block getNets] {
    if { [$net isSpecial] || [dict exists $changed_nets [$net getName]] } {
      continue
    }
    set wire [$net getWire]
    if { $wire eq "NULL" } {
      continue
    }
    if { [llength $free_boxes] > 0 } {
      set near 0
      $iterator begin $wire
      while { !$near && [$iterator next $shape] } {
        foreach box $free_boxes {
          lassign $box x1 y1 x2 y2
          if { [$shape xMin] <= $x2 && [$shape xMax] >= $x1 && [$shape yMin] <= $y2 && [$shape yMax] >= $y1 } {
            set near 1
            break
          }
        }
      }
      if { $near } {
        dict set freed_nets [$net getName] 1
        continue
      }
    }
    set special [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while { [$iterator next $shape] } {
      if { [$shape isVia] } {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if { $via eq "NULL" } {
          set via [$shape getVia]
        }
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    $wire detach
    $net setSpecial
    lappend held [list $net $wire $special]
  }
  return $held
}

proc release_nets { held } {
  foreach entry $held {
    lassign $entry net wire special
    odb::dbSWire_destroy $special
    $net clearSpecial
    $wire attach $net
  }
}

# A new cell placed under held wires can have pins that no wire reaches.
# The router names them, and such a cell is placed again away from its spot,
# which a placement blockage keeps it out of. Where the held wires leave
# violations, the held nets among their sources are freed, and the router
# may move those alone in the next attempt. The freed nets are reported.
proc route_changed_nets { block changed_nets new_names start_places report } {
  global freed_nets free_boxes
  for {set attempt 1} {$attempt <= 20} {incr attempt} {
    set keep [dict merge $changed_nets $freed_nets]
    set held [hold_nets $block $keep]
    utl::redirectStringBegin
    set failed [catch {detailed_route -output_drc $report -verbose 1} message]
    set text [utl::redirectStringEnd]
    puts $text
    release_nets $held
    if { !$failed } {
      # With the held wires back, the whole design is checked as it stands
      drt::check_drc -output_file $report.check
      set boxes {}
      set units [$block getDbUnitsPerMicron]
      set file [open $report]
      set text [read $file]
      close $file
      set file [open $report.check]
      append text [read $file]
      close $file
      foreach line [split $text \n] {
        if { [regexp {srcs:} $line] } {
          puts "eco: violation between [string trim $line]"
        }
        if { [regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2] } {
          lappend boxes [list [expr {round(($x1 - $::eco_free_margin) * $units)}] \
            [expr {round(($y1 - $::eco_free_margin) * $units)}] [expr {round(($x2 + $::eco_free_margin) * $units)}] \
            [expr {round(($y2 + $::eco_free_margin) * $units)}]]
        }
      }
      if { [llength $boxes] == 0 } {
        utl::info FLW 983 "eco: changed nets routed with the wires of [llength $held] nets held, attempt $attempt"
        return $attempt
      }

      # New cells beside a violation go elsewhere first; held nets are
      # freed only where none is near.
      set shut [dict create]
      if { $attempt <= 12 } {
        foreach name [dict keys $new_names] {
          set box [[$block findInst $name] getBBox]
          foreach marker $boxes {
            lassign $marker x1 y1 x2 y2
            if { [$box xMin] <= $x2 && [$box xMax] >= $x1 && [$box yMin] <= $y2 && [$box yMax] >= $y1 } {
              dict set shut $name 1
              break
            }
          }
        }
      }
      if { [dict size $shut] == 0 } {
        lappend free_boxes {*}$boxes
        utl::warn FLW 977 "eco: attempt $attempt left [llength $boxes] violations with no new cell beside them; held nets near them are freed"
        continue
      }
      utl::warn FLW 976 "eco: attempt $attempt left [llength $boxes] violations beside [join [dict keys $shut] {, }]; placing them again"
    } else {
      set shut [dict create]
      foreach {match name} [regexp -all -inline {No access point for ([^/ ]+)/} $text] {
        if { ![dict exists $new_names $name] } {
          utl::error FLW 982 "eco: pins of $name, which is not a new cell, are shut in: $message"
        }
        dict set shut $name 1
      }
      if { [dict size $shut] == 0 } {
        utl::error FLW 981 "eco: detailed route stopped: $message"
      }
      utl::warn FLW 980 "eco: attempt $attempt left pins of [join [dict keys $shut] {, }] without access; placing them again"
    }
    global_route -start_incremental
    set blockages {}
    foreach name [dict keys $shut] {
      set box [[$block findInst $name] getBBox]
      lappend blockages [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set locked {}
    foreach name [dict keys $new_names] {
      set inst [$block findInst $name]
      if { ![dict exists $shut $name] } {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    place_new_cells $block $start_places
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    foreach blockage $blockages {
      odb::dbBlockage_destroy $blockage
    }
    foreach name [dict keys $changed_nets] {
      set net [$block findNet $name]
      if { $net ne "NULL" && [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
  }
  utl::error FLW 979 "eco: the changed nets did not route clean in [incr attempt -1] attempts"
}

# Fill cells come out so that the new cells find room, and those that no
# new cell overlaps go back later under their own names and places.
set fill_cells {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "CORE_SPACER" } {
    lappend fill_cells [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
}
remove_fillers
set dead_before [dict create]
foreach name [dead_cells $block] {
  dict set dead_before $name 1
}
utl::info FLW 989 "eco: [dict size $dead_before] cells drive nothing before the patch"
extract
utl::info FLW 991 "eco: slacks before the patch [function_slacks] (setup and hold by corner, scan_en at 0)"

# Places of the cells that stay, to lock them and to count moves
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

global_route -start_incremental

# New nets
set changed_nets [dict create]
foreach cell $eco_cells {
  foreach connection [lindex $cell 2] {
    set name [lindex $connection 1]
    if { [string match eco_net_* $name] && [$block findNet $name] eq "NULL" } {
      odb::dbNet_create $block $name
    }
  }
}

# A signal that buffering split into several nets is read from the branch
# that is chosen once the new cells are placed
set source_candidates [dict create]
set source_own [dict create]
foreach source $eco_sources {
  dict set source_candidates [lindex $source 0] [lindex $source 1]
  dict set source_own [lindex $source 0] [lindex $source 2]
}
set source_readers [dict create]

# Changed register inputs, taken off their old nets
set sink_count 0
foreach sink $eco_sinks {
  lassign $sink inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  if { $inst eq "NULL" } {
    utl::error FLW 992 "eco: register $inst_name of the patch is not in the layout"
  }
  set iterm [$inst findITerm $pin_name]
  set old_net [$iterm getNet]
  if { $old_net ne "NULL" } {
    dict set changed_nets [$old_net getName] 1
  }
  $iterm disconnect
  if { [dict exists $source_candidates $net_name] } {
    dict lappend source_readers $net_name $iterm
  } else {
    $iterm connect [eco_net $block $net_name]
    dict set changed_nets $net_name 1
  }
  incr sink_count
}

# Cells of the patch
set added {}
set new_names [dict create]
foreach cell $eco_cells {
  lassign $cell name master_name connections
  set master [$db findMaster $master_name]
  if { $master eq "NULL" } {
    utl::error FLW 993 "eco: cell $master_name is not in the libraries"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach connection $connections {
    lassign $connection pin_name net_name
    if { [dict exists $source_candidates $net_name] } {
      dict lappend source_readers $net_name [$inst findITerm $pin_name]
      continue
    }
    set net [eco_net $block $net_name]
    [$inst findITerm $pin_name] connect $net
    dict set changed_nets $net_name 1
  }
  lappend added $inst
  dict set new_names $name $master_name
}

# Each new cell starts at the middle of the cells that it connects to over
# nets of few pins, and is then moved to the middle of its neighbours a few
# times, new cells included, so that a cone stays together near its
# registers. Nets of many pins (resets, events) are left out, or they would
# pull the cells to the middle of the die.
set eco_net_pins 12
set neighbours [dict create]
foreach inst $added {
  set others {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $eco_net_pins } {
      continue
    }
    foreach other [$net getITerms] {
      if { [$other getInst] ne $inst } {
        lappend others [$other getInst]
      }
    }
  }
  dict set neighbours [$inst getName] $others
}
set placed_new [dict create]
for {set pass 0} {$pass < 30} {incr pass} {
  set moves {}
  foreach inst $added {
    set xs {}
    set ys {}
    foreach other [dict get $neighbours [$inst getName]] {
      set other_name [$other getName]
      if { [dict exists $start_places $other_name] || [dict exists $placed_new $other_name] } {
        lassign [$other getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if { [llength $xs] > 0 } {
      lappend moves [list $inst [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
  foreach move $moves {
    lassign $move inst x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set placed_new [$inst getName] 1
  }
}

# Each split signal comes from the branch whose driver lies nearest to the
# middle of the pins that read it. The branch that the old logic read is
# kept unless another one lies more than 10 um nearer, since it changes
# pins anyway.
proc driver_place { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [[$iterm getInst] getLocation]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  return {}
}
foreach source [dict keys $source_readers] {
  set readers [dict get $source_readers $source]
  set xs {}
  set ys {}
  foreach iterm $readers {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set best {}
  set best_distance {}
  foreach name [dict get $source_candidates $source] {
    set net [eco_net $block $name]
    set place [driver_place $net]
    if { $place eq {} } {
      continue
    }
    set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
    if { $best eq {} || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  if { $best eq {} } {
    utl::error FLW 987 "eco: no candidate of $source has a driver"
  }
  set own_name [dict get $source_own $source]
  if { $own_name ne "" && [$best getName] ne $own_name } {
    set own [eco_net $block $own_name]
    set place [driver_place $own]
    if { $place ne {} && abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y) <= $best_distance + 10 * [$block getDbUnitsPerMicron] } {
      set best $own
    }
  }
  foreach iterm $readers {
    $iterm connect $best
  }
  dict set changed_nets [$best getName] 1
}

set unplaced 0
foreach inst $added {
  if { [$inst getPlacementStatus] ne "PLACED" } {
    incr unplaced
  }
}
if { $unplaced > 0 } {
  utl::error FLW 994 "eco: $unplaced new cells connect to no placed cell"
}

# Cells that the patch leaves without a load. Each must really feed only
# removed cells by now, or the patch and the layout disagree.
set removed_names [dict create]
foreach name $eco_removed {
  dict set removed_names $name 1
}
foreach name $eco_removed {
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    utl::error FLW 995 "eco: cell $name to remove is not in the layout"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || ![$iterm isOutputSignal] } {
      continue
    }
    if { [llength [$net getBTerms]] > 0 } {
      utl::error FLW 996 "eco: cell $name to remove drives port net [$net getName]"
    }
    foreach other [$net getITerms] {
      if { $other ne $iterm && ![dict exists $removed_names [[$other getInst] getName]] } {
        utl::error FLW 996 "eco: cell $name to remove still drives [[$other getInst] getName]/[[$other getMTerm] getName]"
      }
    }
  }
}
set vacated {}
foreach name $eco_removed {
  set inst [$block findInst $name]
  lappend vacated [$inst getLocation]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" } {
      dict set changed_nets [$net getName] 1
    }
  }
  odb::dbInst_destroy $inst
}
set nets_removed 0
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if { $net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    odb::dbNet_destroy $net
    dict unset changed_nets $name
    incr nets_removed
  }
}

# No other cell may be left without a load
set dead_new {}
foreach name [dead_cells $block] {
  if { ![dict exists $dead_before $name] } {
    lappend dead_new $name
  }
}
if { [llength $dead_new] > 0 } {
  utl::error FLW 997 "eco: [llength $dead_new] more cells drive nothing after the patch, among them [lrange $dead_new 0 4]"
}

# A new cell takes the place of a removed one within 5 um, nearest first,
# since the removed cells' own wires left the tracks there free. The rest
# keep the places that their neighbours gave them.
set pairs {}
set index 0
foreach spot $vacated {
  lassign $spot spot_x spot_y
  foreach inst $added {
    lassign [$inst getLocation] x y
    lappend pairs [list [expr {abs($x - $spot_x) + abs($y - $spot_y)}] $index $inst]
  }
  incr index
}
set taken_spots [dict create]
set taken_cells [dict create]
foreach pair [lsort -integer -index 0 $pairs] {
  lassign $pair distance index inst
  if { $distance > 5 * [$block getDbUnitsPerMicron] } {
    break
  }
  if { [dict exists $taken_spots $index] || [dict exists $taken_cells [$inst getName]] } {
    continue
  }
  dict set taken_spots $index 1
  dict set taken_cells [$inst getName] 1
  $inst setLocation {*}[lindex $vacated $index]
}
utl::info FLW 975 "eco: [dict size $taken_cells] new cells take the places of removed ones"
place_new_cells $block $start_places

# Wires of every net whose pins changed are routed again
set rerouted 0
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_route -end_incremental
set freed_nets [dict create]
set free_boxes {}
set eco_free_margin 0.5
set attempts [route_changed_nets $block $changed_nets $new_names $start_places $::env(REPORTS_DIR)/eco1_drc.rpt]
extract
set slacks [function_slacks]
utl::info FLW 998 "eco: slacks after the patch $slacks (setup and hold by corner, scan_en at 0)"

# Setup repair, if the new logic needs it, only by sizing the new cells:
# every other cell is kept as it is, and no buffer is added.
set resized 0
if { [tcl::mathfunc::min {*}$slacks] < 0 } {
  set kept {}
  foreach inst [$block getInsts] {
    if { ![dict exists $new_names [$inst getName]] } {
      lappend kept [$inst getName]
    }
  }
  set_dont_touch [get_cells $kept]
  global_route -start_incremental
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffering -skip_gate_cloning -skip_buffer_removal
  unset_case_analysis [get_ports scan_en]
  unset_dont_touch [get_cells $kept]
  foreach inst $added {
    if { [[$inst getMaster] getName] ne [dict get $new_names [$inst getName]] } {
      incr resized
    }
  }
  place_new_cells $block $start_places
  foreach inst $added {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  incr attempts [route_changed_nets $block $changed_nets $new_names $start_places $::env(REPORTS_DIR)/eco1_resize_drc.rpt]
  extract
  set slacks [function_slacks]
  utl::info FLW 986 "eco: $resized new cells resized; slacks $slacks (setup and hold by corner, scan_en at 0)"
}

# Fill cells that no new cell overlaps go back, then the gaps are filled
set rows [dict create]
foreach inst $added {
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set fill_kept 0
foreach fill $fill_cells {
  lassign $fill name master_name x y orient status
  set master [$db findMaster $master_name]
  set x_max [expr {$x + [$master getWidth]}]
  set overlap 0
  if { [dict exists $rows $y] } {
    foreach span [dict get $rows $y] {
      if { [lindex $span 0] < $x_max && [lindex $span 1] > $x } {
        set overlap 1
        break
      }
    }
  }
  if { $overlap } {
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  incr fill_kept
}
utl::info FLW 988 "eco: $fill_kept of [llength $fill_cells] fill cells kept"
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $start_places $name] } {
    lassign [dict get $start_places $name] x y orient
    lassign [$inst getLocation] new_x new_y
    if { $new_x != $x || $new_y != $y || [$inst getOrient] ne $orient } {
      incr moved
    }
  }
}
set summary [open $::env(REPORTS_DIR)/eco1_summary.txt w]
puts $summary [format "%-22s %d" sinks_reconnected $sink_count]
puts $summary [format "%-22s %d" cells_added [llength $added]]
puts $summary [format "%-22s %d" cells_removed [llength $eco_removed]]
puts $summary [format "%-22s %d" cells_moved $moved]
puts $summary [format "%-22s %d" new_cells_resized $resized]
puts $summary [format "%-22s %d" nets_removed $nets_removed]
puts $summary [format "%-22s %d" nets_rerouted $rerouted]
puts $summary [format "%-22s %d" route_attempts $attempts]
puts $summary [format "%-22s %d" held_nets_freed [dict size $freed_nets]]
puts $summary [format "%-22s %s" freed_nets [lsort [dict keys $freed_nets]]]
puts $summary [format "%-22s %d" fill_cells_replaced [expr {[llength $fill_cells] - $fill_kept}]]
puts $summary [format "%-22s %s" slacks_ps $slacks]
close $summary
utl::info FLW 999 "eco: [llength $added] cells added, [llength $eco_removed] removed, $moved moved, $rerouted nets rerouted"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
