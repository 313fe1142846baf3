# Behind the tree: balance, then setup and hold repair

source [file join [file dirname [info script]] clock_balance.tcl]
detailed_placement
source [file join [file dirname [info script]] scan_order.tcl]

# The port budgets follow the tree, so the constraints are read again
set ::clock_tree_built 1
source $::env(RESULTS_DIR)/1_2_yosys.sdc
source $::env(FLOW_COMMON)/clock_wires.tcl
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)

proc instance_names {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] $inst
  }
  return $names
}

# Setup and hold, both with scan_en at 0. Sign-off holds scan_en constant
# in both modes, and the shift paths are timed at SI whatever scan_en is.
# With scan_en free, the hold repair also takes on the setup of scan_en's
# own paths at the functional period, which no mode has. Each bus input
# needs about 70 ps of hold delay, because its budget starts at the mean
# arrival with the early derate and the port register takes the late one,
# so the hold repair may add up to half the cells again.
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
set before [instance_names]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 50
unset_case_analysis [get_ports scan_en]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Hold buffers, and those among them that stand in front of an SRAM input,
# following chains of new buffers
proc feeds_sram { net added } {
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [string match fakeram7_* $master] } {
      return 1
    }
    if { [dict exists $added [$inst getName]] && [string match BUF* $master] &&
         [feeds_sram [[$inst findITerm Y] getNet] $added] } {
      return 1
    }
  }
  return 0
}

set block [ord::get_db_block]
set added [dict create]
foreach inst [$block getInsts] {
  if { ![dict exists $before [$inst getName]] } {
    dict set added [$inst getName] $inst
  }
}
set sram_buffers 0
set sram_inputs [dict create]
dict for {name inst} $added {
  if { [string match BUF* [[$inst getMaster] getName]] && [feeds_sram [[$inst findITerm Y] getNet] $added] } {
    incr sram_buffers
  }
}
foreach inst [$block getInsts] {
  if { ![string match fakeram7_* [[$inst getMaster] getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || [[$iterm getMTerm] getName] == "clk" || [$iterm getNet] == "NULL" } {
      continue
    }
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if { [$other isOutputSignal] } {
        set driver [$other getInst]
      }
    }
    if { $driver != "" && [dict exists $added [$driver getName]] } {
      dict set sram_inputs [pin_name $iterm] 1
    }
  }
}
set report [open $::env(REPORTS_DIR)/cts_repair.rpt w]
puts $report [format "%-32s %d" hold_cells [dict size $added]]
puts $report [format "%-32s %d" sram_input_buffers $sram_buffers]
puts $report [format "%-32s %d" sram_inputs_buffered [dict size $sram_inputs]]
set_case_analysis 0 [get_ports scan_en]
foreach corner $::env(CORNERS) {
  puts $report [format "%-32s %.1f" "setup_wns_ps $corner" [worst_slack -max -scene $corner]]
  puts $report [format "%-32s %.1f" "hold_wns_ps $corner" [worst_slack -min -scene $corner]]
}
unset_case_analysis [get_ports scan_en]
close $report
puts "Hold repair behind the tree: [dict size $added] cells, $sram_buffers of them in front of [dict size $sram_inputs] SRAM inputs"
