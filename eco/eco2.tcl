# Release 1.2: the planned hold buffers come off the bus input lines of release 1.1's routed top
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_ODB)
source [file join [file dirname [info script]] eco2_common.tcl]

set block [ord::get_db_block]

# The plan
# Each line names a port and a buffer of its line, which must still be there
# with its planned cell.
set file [open $::env(ECO_PLAN)]
set planned [dict create]
set order {}
foreach line [split [read $file] \n] {
  if { $line eq "" || [string match #* $line] || [string match port\t* $line] } {
    continue
  }
  set fields [split $line \t]
  if { [llength $fields] != 6 } {
    utl::error FLW 967 "eco2: plan line '$line' has [llength $fields] fields, 6 expected"
  }
  lassign $fields port hold name master delay left
  dict lappend planned $port [list $name $master]
  lappend order $name
}
close $file
if { [llength $order] == 0 } {
  utl::error FLW 968 "eco2: the plan [file tail $::env(ECO_PLAN)] lists no buffer"
}
dict for {port entries} $planned {
  set line_names [lmap inst [eco2_line_buffers $block $port] {$inst getName}]
  foreach entry $entries {
    lassign $entry name master
    set inst [$block findInst $name]
    if { $inst eq "NULL" || [[$inst getMaster] getName] ne $master } {
      utl::error FLW 969 "eco2: planned buffer $name ($master) of $port is not in the layout"
    }
    if { $name ni $line_names } {
      utl::error FLW 970 "eco2: planned buffer $name is not on the line of $port"
    }
  }
}

# Removal
# The buffer's input net takes its loads, and only that net is routed again.
# A net that a port drives stays the port's net.
set changed_nets [dict create]
set nets_removed 0
foreach name $order {
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if { $input eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]] > 0 } {
    utl::error FLW 972 "eco2: $name does not sit between two signal nets inside the top"
  }
  set loads {}
  foreach iterm [$output getITerms] {
    if { [$iterm getInst] ne $inst } {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  dict unset changed_nets [$output getName]
  odb::dbNet_destroy $output
  incr nets_removed
  dict set changed_nets [$input getName] 1
}

# Sizing in place
# Each listed cell takes its new cell at the same origin and orientation.
# The extra width must be covered by fill cells, which make way.
set resized {}
set file [open $::env(ECO_RESIZE)]
foreach line [split [read $file] \n] {
  if { [regexp {^\s*(#|$)} $line] } {
    continue
  }
  if { ![regexp {^(\S+)\s+(\S+)\s+\S} $line -> name master_name] } {
    utl::error FLW 950 "eco2: '$line' in [file tail $::env(ECO_RESIZE)] is not a cell, a master and a reason"
  }
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if { $inst eq "NULL" || $master eq "NULL" } {
    utl::error FLW 951 "eco2: cell $name or master $master_name of the resize list is not there"
  }
  set box [$inst getBBox]
  set x_max [expr { [$box xMin] + [$master getWidth] }]
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if { $other eq $inst || [$other_box yMin] != [$box yMin] || [$other_box xMin] >= $x_max || [$other_box xMax] <= [$box xMin] } {
      continue
    }
    if { [[$other getMaster] getType] ne "CORE_SPACER" && ![string match FILLER_* [$other getName]] } {
      utl::error FLW 952 "eco2: $name as $master_name would overlap [$other getName]"
    }
    odb::dbInst_destroy $other
  }
  $inst swapMaster $master
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" } {
      dict set changed_nets [$net getName] 1
    }
  }
  lappend resized $name
}
close $file
utl::info FLW 953 "eco2: [llength $resized] cells sized up in place"

# Held wires
# The detailed router moves sound wires to make way for new ones, so while
# the changed nets route, the wires of every other signal net are held as
# special wires, which it leaves where they are. A net near a violation that
# the held wires leave is freed for the next attempt.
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

proc route_changed_nets { block changed_nets report } {
  global freed_nets free_boxes
  set units [$block getDbUnitsPerMicron]
  for {set attempt 1} {$attempt <= 10} {incr attempt} {
    set held [hold_nets $block [dict merge $changed_nets $freed_nets]]
    utl::redirectStringBegin
    set failed [catch {detailed_route -output_drc $report -verbose 1} message]
    set text [utl::redirectStringEnd]
    puts $text
    release_nets $held
    if { $failed } {
      utl::error FLW 973 "eco2: detailed route stopped: $message"
    }
    drt::check_drc -output_file $report.check
    set boxes {}
    foreach path [list $report $report.check] {
      set file [open $path]
      foreach line [split [read $file] \n] {
        if { [regexp {srcs:} $line] } {
          puts "eco2: violation between [string trim $line]"
        }
        if { [regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2] } {
          lappend boxes [list [expr { round(($x1 - 0.5) * $units) }] [expr { round(($y1 - 0.5) * $units) }] \
            [expr { round(($x2 + 0.5) * $units) }] [expr { round(($y2 + 0.5) * $units) }]]
        }
      }
      close $file
    }
    if { [llength $boxes] == 0 } {
      utl::info FLW 974 "eco2: changed nets routed with the wires of [llength $held] nets held, attempt $attempt"
      return $attempt
    }
    utl::warn FLW 975 "eco2: attempt $attempt left [llength $boxes] violations; held nets near them are freed"
    lappend free_boxes {*}$boxes
    global_route -start_incremental
    foreach name [dict keys [dict merge $changed_nets $freed_nets]] {
      set net [$block findNet $name]
      if { $net ne "NULL" && [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
  }
  utl::error FLW 976 "eco2: the changed nets did not route clean in [incr attempt -1] attempts"
}

# Routing
global_route -start_incremental
set rerouted 0
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
global_route -end_incremental
set freed_nets [dict create]
set free_boxes {}
set attempts [route_changed_nets $block $changed_nets $::env(REPORTS_DIR)/eco2_drc.rpt]

# Fill cells take the freed sites
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

set summary [open $::env(REPORTS_DIR)/eco2_summary.txt w]
puts $summary [format "%-22s %d" ports_trimmed [dict size $planned]]
puts $summary [format "%-22s %d" cells_removed [llength $order]]
puts $summary [format "%-22s %d" cells_added 0]
puts $summary [format "%-22s %d" cells_resized [llength $resized]]
puts $summary [format "%-22s %d" nets_removed $nets_removed]
puts $summary [format "%-22s %d" nets_rerouted $rerouted]
puts $summary [format "%-22s %d" route_attempts $attempts]
puts $summary [format "%-22s %d" held_nets_freed [dict size $freed_nets]]
puts $summary [format "%-22s %s" freed_nets [lsort [dict keys $freed_nets]]]
close $summary
utl::info FLW 978 "eco2: [llength $order] hold buffers removed, $rerouted nets rerouted"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
