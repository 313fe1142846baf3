# Delay chains that bring clock gates and SRAM clocks to the ungated flops

# Each clock gate and each SRAM clock buffer may have a chain of delay
# buffers (clk_delay_*) in front of its clock input. The chains are found
# in the netlist, so a later stage can measure and change them again.

# Rising clk arrival at a pin, midway between early and late
proc arrival { pin_name } {
  with_output_to_variable text [list report_arrival -scene [lindex $::env(CORNERS) 0] -digits 3 \
    [get_pins $pin_name]]
  if { ![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
    utl::error FLW 971 "clock chains: no clk arrival at $pin_name"
  }
  return [expr { ($early + $late) / 2 }]
}

proc pin_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc centre { box } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { double([$box xCenter]) / $dbu }] [expr { double([$box yCenter]) / $dbu }]]
}

proc mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# Flop clock pins below a net, through buffers
proc flops_below { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if { [string match BUF* $master] } {
      lappend pins {*}[flops_below [[[$iterm getInst] findITerm Y] getNet]]
    } elseif { [string match SDF* $master] } {
      lappend pins [pin_name $iterm]
    }
  }
  return $pins
}

# Nets of a tree, through buffers
proc tree_nets { net } {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
      lappend nets {*}[tree_nets [[[$iterm getInst] findITerm Y] getNet]]
    }
  }
  return $nets
}

# The chain in front of a pin, nearest the pin first
proc chain_of { iterm } {
  set buffers {}
  set net [$iterm getNet]
  while { 1 } {
    set driver [driver_of $net]
    if { $driver == "" || ![string match clk_delay_* [[$driver getInst] getName]] } {
      return [list $net $buffers]
    }
    lappend buffers [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc chain_length { iterm } {
  return [llength [lindex [chain_of $iterm] 1]]
}

# A chain of the given length in front of a pin, built anew
proc set_delay_chain { iterm count } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(TOP_CLOCK_DELAY_CELL)]
  lassign [chain_of $iterm] source buffers
  $iterm disconnect
  foreach buffer $buffers {
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
  set box [[$iterm getInst] getBBox]
  set net $source
  for {set index 0} {$index < $count} {incr index} {
    set name "clk_delay_[incr ::clock_delay_cells]"
    while { [$block findInst $name] != "NULL" } {
      set name "clk_delay_[incr ::clock_delay_cells]"
    }
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
  }
  $iterm connect $net
}
set ::clock_delay_cells 0

# The clock's parts: row taps, clock gates and SRAM clock buffers
proc clock_taps {} {
  set taps {}
  foreach net [[ord::get_db_block] getNets] {
    if { [string match clk_tap_* [$net getName]] } {
      lappend taps $net
    }
  }
  return $taps
}

proc clock_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match ICG* [[$inst getMaster] getName]] } {
      lappend gates $inst
    }
  }
  return $gates
}

proc sram_buffers {} {
  set pairs {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match fakeram7_* [[$inst getMaster] getName]] } {
      set net [[$inst findITerm clk] getNet]
      if { $net == "NULL" } {
        continue
      }
      lappend pairs [list $inst [[driver_of $net] getInst]]
    }
  }
  return $pairs
}

proc ungated_mean { taps } {
  set times {}
  foreach tap $taps {
    foreach pin [flops_below $tap] {
      lappend times [arrival $pin]
    }
  }
  return [mean $times]
}

proc gated_mean { gate } {
  mean [lmap pin [flops_below [[$gate findITerm GCLK] getNet]] { arrival $pin }]
}

# One round. The row taps come first: each tree is balanced in itself, but
# a row with fewer or closer flops ends earlier, so its tap is delayed to
# the latest row that has no chain. A chain in front of a tap drives the
# tap's large input and overshoots, so the reference is never a delayed
# row, and a row within one stage stays. Then every gate and SRAM is measured against the ungated mean and,
# unless only measuring, each chain that is off by more than half a stage
# is set. Returns the spread of errors, and writes each sink to the report
# channel if one is given.
proc chain_round { measure_only {report ""} } {
  set step $::env(TOP_CLOCK_DELAY_STEP)
  set lead $::env(TOP_SRAM_CLOCK_LEAD)
  set row_means [dict create]
  set latest ""
  foreach tap [clock_taps] {
    set row_mean [ungated_mean [list $tap]]
    dict set row_means $tap $row_mean
    set tap_input [[[driver_of $tap] getInst] findITerm A]
    if { [chain_length $tap_input] == 0 && ($latest == "" || $row_mean > $latest) } {
      set latest $row_mean
    }
  }
  if { $latest == "" } {
    set latest [tcl::mathfunc::max {*}[dict values $row_means]]
  }
  set rows_moved 0
  dict for {tap row_mean} $row_means {
    set tap_input [[[driver_of $tap] getInst] findITerm A]
    set error [expr { $row_mean - $latest }]
    if { $report != "" } {
      puts $report [format "%-52s %6d %9.1f" [$tap getName] [chain_length $tap_input] $error]
    }
    if { !$measure_only && abs($error) > $step } {
      set_delay_chain $tap_input [expr { max(0, [chain_length $tap_input] + int(round(-$error / $step))) }]
      incr rows_moved
    }
  }
  if { $rows_moved > 0 } {
    return [list $latest 0 0 0 0 "$rows_moved row taps delayed" $rows_moved]
  }

  set target [ungated_mean [clock_taps]]
  set moved 0
  set gate_errors {}
  foreach gate [clock_gates] {
    set clock_pin [$gate findITerm CLK]
    set error [expr { [gated_mean $gate] - $target }]
    lappend gate_errors $error
    if { $report != "" } {
      puts $report [format "%-52s %6d %9.1f" [$gate getName] [chain_length $clock_pin] $error]
    }
    if { !$measure_only && abs($error) > $step / 2.0 } {
      set count [expr { max(0, [chain_length $clock_pin] + int(round(-$error / $step))) }]
      if { $count != [chain_length $clock_pin] } {
        set_delay_chain $clock_pin $count
        incr moved
      }
    }
  }
  set sram_errors {}
  foreach pair [sram_buffers] {
    lassign $pair inst buffer
    set input [$buffer findITerm A]
    set error [expr { [arrival "[$inst getName]/clk"] - ($target - $lead) }]
    lappend sram_errors $error
    if { $report != "" } {
      puts $report [format "%-52s %6d %9.1f" [$inst getName] [chain_length $input] $error]
    }
    if { !$measure_only && abs($error) > $step / 2.0 } {
      set count [expr { max(0, [chain_length $input] + int(round(-$error / $step))) }]
      if { $count != [chain_length $input] } {
        set_delay_chain $input $count
        incr moved
      }
    }
  }
  set spread [expr { [tcl::mathfunc::max {*}[dict values $row_means]] - [tcl::mathfunc::min {*}[dict values $row_means]] }]
  return [list $target [tcl::mathfunc::min {*}$gate_errors] [tcl::mathfunc::max {*}$gate_errors] \
    [tcl::mathfunc::min {*}$sram_errors] [tcl::mathfunc::max {*}$sram_errors] \
    [format "rows within %.1f ps" $spread] $moved]
}

proc chain_cells {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match clk_delay_* [$inst getName]] } {
      incr count
    }
  }
  return $count
}

proc round_line { round result } {
  lassign $result target gate_low gate_high sram_low sram_high rows
  if { [string match "*delayed" $rows] } {
    return [format "  round %d: %s toward the latest row without a chain, at %.1f ps" $round $rows $target]
  }
  format "  round %d: %s, ungated mean %.1f ps, gated flops %.1f to %.1f off it, SRAM clocks %.1f to %.1f off %.0f ahead of it" \
    $round $rows $target $gate_low $gate_high $sram_low $sram_high $::env(TOP_SRAM_CLOCK_LEAD)
}
