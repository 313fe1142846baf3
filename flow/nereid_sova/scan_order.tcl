# Top scan segments ordered along the built clock tree

# The stitch orders each segment by location before the tree exists, so
# neighbours often sit behind different clock gates, whose clock paths part
# at the gate feed or the H-tree root. Every such hop then needs hold buffers
# for the skew and the derates on the unshared paths. Each segment keeps its
# flops here but takes them in the order of a depth-first walk of the tree.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc scan_location { inst } {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { double([$box xCenter]) / $dbu }] [expr { double([$box yCenter]) / $dbu }]]
}

# Scan input that a net reaches, through buffers and inverter pairs: the
# flop or lockup latch, or the scan_out port, and the cells passed on the way
proc scan_successor { start } {
  set net $start
  set found {}
  set buffers {}
  set nets [list [list $net 0]]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets item]
    lassign $item net inversions
    foreach bterm [$net getBTerms] {
      if { [string match scan_out* [$bterm getName]] } {
        lappend found [list port $bterm $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if { $pin == "SI" && [string match SDFH* $master] } {
        lappend found [list flop $inst $inversions]
      } elseif { $pin == "D" && [string match scan_lockup* [$inst getName]] } {
        lappend found [list latch $inst $inversions]
      } elseif { [string match BUF* $master] } {
        lappend buffers $inst
        lappend nets [list [[$inst findITerm Y] getNet] $inversions]
      } elseif { [regexp {^(CK)?INV} $master] } {
        lappend buffers $inst
        lappend nets [list [[$inst findITerm Y] getNet] [expr { $inversions + 1 }]]
      }
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 990 "scan order: [$start getName] reaches [llength $found] scan inputs"
  }
  lassign [lindex $found 0] kind object inversions
  if { $inversions % 2 != 0 } {
    utl::error FLW 994 "scan order: [$start getName] reaches its scan input through an odd number of inverters"
  }
  return [list $kind $object $buffers]
}

proc scan_output { inst } {
  if { [string match scan_lockup* [$inst getName]] } {
    return [$inst findITerm Q]
  }
  return [$inst findITerm QN]
}

proc scan_input { inst } {
  if { [string match scan_lockup* [$inst getName]] } {
    return [$inst findITerm D]
  }
  return [$inst findITerm SI]
}

# Driver of a net: an output pin, or the clock port at the root
proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# Rank of a cell among the loads of its clock net, south to north and then
# west to east, so that a walk of the tree sweeps each subtree in turn
proc sibling_rank { net inst } {
  set name [$net getName]
  if { ![dict exists $::scan_ranks $name] } {
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lassign [scan_location [$iterm getInst]] x y
        lappend loads [list [[$iterm getInst] getName] $y $x]
      }
    }
    set ranks [dict create]
    set rank 0
    foreach load [lsort -real -index 1 [lsort -real -index 2 $loads]] {
      dict set ranks [lindex $load 0] $rank
      incr rank
    }
    dict set ::scan_ranks $name $ranks
  }
  return [dict get $::scan_ranks $name [$inst getName]]
}
set ::scan_ranks [dict create]

# Place of a flop in the tree: the ranks along its clock path from the
# port, through buffers and clock gates, and the leaf net it hangs on
proc tree_key { inst } {
  set iterm [$inst findITerm CLK]
  set leaf [$iterm getNet]
  set key {}
  while { 1 } {
    set net [$iterm getNet]
    set key [linsert $key 0 [sibling_rank $net [$iterm getInst]]]
    set driver [net_driver $net]
    if { $driver == "" } {
      break
    }
    set parent [$driver getInst]
    set master [[$parent getMaster] getName]
    if { [string match ICG* $master] } {
      set iterm [$parent findITerm CLK]
    } elseif { [regexp {^(BUF|CKINV|INV)} $master] } {
      set iterm [$parent findITerm A]
    } else {
      utl::error FLW 991 "scan order: clock of [$inst getName] passes $master [$parent getName]"
    }
  }
  return [list $key [$leaf getName]]
}

# Units of a run: a synchronizer's two stages stay together and in order
proc scan_units { run } {
  set units {}
  for {set index 0} {$index < [llength $run]} {incr index} {
    set inst [lindex $run $index]
    set next [lindex $run [expr { $index + 1 }]]
    if { [regexp {first_stage} [$inst getName]] && $next != "" &&
         [$next getName] == [regsub {first_stage} [$inst getName] sync_out] } {
      lappend units [list $inst $next]
      incr index
    } else {
      lappend units [list $inst]
    }
  }
  return $units
}

# Hops whose two flops hang on different leaf nets
proc leaf_changes { units } {
  set changes 0
  set previous ""
  foreach unit $units {
    set leaf [[[[lindex $unit 0] findITerm CLK] getNet] getName]
    if { $previous != "" && $leaf != $previous } {
      incr changes
    }
    set previous [[[[lindex $unit end] findITerm CLK] getNet] getName]
  }
  return $changes
}

# Units in tree order. Within a leaf net the walk goes to the nearest unit
# each time, starting from where the run stands.
proc tree_order { units start } {
  set keyed {}
  foreach unit $units {
    lassign [tree_key [lindex $unit 0]] key leaf
    lappend keyed [list [lrange $key 0 end-1] $leaf $unit]
  }
  set sorted [lsort -command compare_keys $keyed]
  set order {}
  set here $start
  set group {}
  set group_leaf ""
  foreach item [concat $sorted [list [list {} "" {}]]] {
    lassign $item key leaf unit
    if { $leaf != $group_leaf && [llength $group] > 0 } {
      while { [llength $group] > 0 } {
        set best 0
        set best_distance 1e9
        set index 0
        foreach candidate $group {
          lassign [scan_location [lindex $candidate 0]] x y
          set distance [expr { abs($x - [lindex $here 0]) + abs($y - [lindex $here 1]) }]
          if { $distance < $best_distance } {
            set best $index
            set best_distance $distance
          }
          incr index
        }
        set unit_next [lindex $group $best]
        set group [lreplace $group $best $best]
        lappend order $unit_next
        set here [scan_location [lindex $unit_next end]]
      }
    }
    set group_leaf $leaf
    if { $unit != {} } {
      lappend group $unit
    }
  }
  return $order
}

proc compare_keys { a b } {
  set left [lindex $a 0]
  set right [lindex $b 0]
  set count [expr { min([llength $left], [llength $right]) }]
  for {set index 0} {$index < $count} {incr index} {
    set difference [expr { [lindex $left $index] - [lindex $right $index] }]
    if { $difference != 0 } {
      return $difference
    }
  }
  return [expr { [llength $left] - [llength $right] }]
}

# Links a run's units from a net and hangs the successor on the last
proc link_run { units net successor } {
  foreach unit $units {
    foreach inst $unit {
      [scan_input $inst] disconnect
    }
  }
  $successor disconnect
  foreach unit $units {
    foreach inst $unit {
      [scan_input $inst] connect $net
      set net [[scan_output $inst] getNet]
    }
  }
  $successor connect $net
}

# Tiles by number
set tiles [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "sova_tile" && [regexp {(\d+)} [$inst getName] -> number] } {
    dict set tiles [scan $number %d] $inst
  }
}

# Walk each chain from its tile's scan_out pin and order its runs: the clk
# segment, and on one chain the pclk segment between the lockup latches.
# The port flop stays last.
set chains 16
set passed {}
set before 0
set after 0
set report [open $::env(REPORTS_DIR)/scan_order.rpt w]
puts $report [format "%-6s %-5s %6s %14s %13s" chain run units "leaf_changes" "after_order"]
for {set chain 0} {$chain < $chains} {incr chain} {
  set tile [dict get $tiles [expr { $chain / 2 }]]
  set tile_out [$tile findITerm [format {scan_out[%d]} [expr { 2 * ($chain % 2) + 1 }]]]
  set sequence {}
  set net [$tile_out getNet]
  while { 1 } {
    lassign [scan_successor $net] kind object buffers
    lappend passed {*}$buffers
    if { $kind == "port" } {
      break
    }
    lappend sequence $object
    set net [[scan_output $object] getNet]
    if { [llength $sequence] > 100000 } {
      utl::error FLW 992 "scan order: chain $chain does not reach its scan_out port"
    }
  }

  set runs {}
  set latches [lsearch -all -regexp [lmap inst $sequence { $inst getName }] {^scan_lockup}]
  if { [llength $latches] == 2 } {
    lassign $latches first second
    lappend runs [list clk [$tile_out getNet] [lrange $sequence 0 [expr { $first - 1 }]] [lindex $sequence $first]]
    lappend runs [list pclk [[scan_output [lindex $sequence $first]] getNet] \
      [lrange $sequence [expr { $first + 1 }] [expr { $second - 1 }]] [lindex $sequence $second]]
  } elseif { [llength $latches] == 0 } {
    lappend runs [list clk [$tile_out getNet] [lrange $sequence 0 end-1] [lindex $sequence end]]
  } else {
    utl::error FLW 993 "scan order: chain $chain passes [llength $latches] lockup latches"
  }

  foreach run $runs {
    lassign $run clock net members next
    set units [scan_units $members]
    set start [scan_location [lindex $members 0]]
    set order [tree_order $units $start]
    set changes [leaf_changes $units]
    set changes_after [leaf_changes $order]
    incr before $changes
    incr after $changes_after
    puts $report [format "%-6d %-5s %6d %14d %13d" $chain $clock [llength $units] $changes $changes_after]
    link_run $order $net [scan_input $next]
  }
}
close $report

# Buffers that served only the old hops now drive nothing
set removed 0
set pending $passed
while { [llength $pending] > 0 } {
  set next_round {}
  foreach inst $pending {
    if { [$block findInst [$inst getName]] == "NULL" } {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if { $output != "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0) } {
      continue
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    if { $output != "NULL" } {
      odb::dbNet_destroy $output
    }
    incr removed
    if { $input != "NULL" && [net_driver $input] != "" } {
      set driver [[net_driver $input] getInst]
      if { [regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]] } {
        lappend next_round $driver
      }
    }
  }
  set pending $next_round
}
puts "Scan order: hops across leaf nets $before before, $after after, $removed scan buffers removed"
