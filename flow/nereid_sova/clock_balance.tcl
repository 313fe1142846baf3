# Clock gates and SRAM clocks brought to the mean of the ungated flops

# The tree builder balances each tap's tree, each gate feed and each gated
# tree on its own, so nothing ties a gated flop to an ungated one. The gate
# feeds bring every gate in early, and each gate then gets a chain of
# buffers in front of its clock pin that leaves its flops at the mean
# arrival of the ungated flops. Each SRAM clock pin gets a buffer of its own,
# hung on its row's register tree and delayed the same way, to a fixed
# lead ahead of that mean, which covers most of the SRAM's input hold. The
# routed stage measures the chains again on extracted wires.
source [file join [file dirname [info script]] clock_chains.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lead $::env(TOP_SRAM_CLOCK_LEAD)
set step $::env(TOP_CLOCK_DELAY_STEP)
set taps [clock_taps]

# SRAM clock buffers, each on the net of its row's register tree that is
# near the pin and latest short of the target. The clock pins were left
# open before the tree. A second pass hangs each buffer again by the delay
# that it showed behind its net in the first.
proc hang { input taps latest } {
  lassign [centre [[$input getInst] getBBox]] x y
  set best ""
  set best_cost 1e9
  foreach tap $taps {
    foreach net [tree_nets $tap] {
      set driver [driver_of $net]
      lassign [centre [[$driver getInst] getBBox]] net_x net_y
      set distance [expr { abs($net_x - $x) + abs($net_y - $y) }]
      set late [expr { [arrival [pin_name $driver]] - $latest }]
      set cost [expr { $distance + ($late > 0 ? 1000.0 + $late : -2.0 * $late) }]
      if { $cost < $best_cost } {
        set best $net
        set best_cost $cost
      }
    }
  }
  if { [$input getNet] != "NULL" } {
    $input disconnect
  }
  $input connect $best
}

estimate_parasitics -placement
set target [ungated_mean $taps]
set sram_cell [[ord::get_db] findMaster $::env(TOP_SRAM_CLOCK_CELL)]
set srams {}
foreach inst [$block getInsts] {
  if { ![string match fakeram7_* [[$inst getMaster] getName]] } {
    continue
  }
  set clock_pin [$inst findITerm clk]
  if { [$clock_pin getNet] != "NULL" } {
    utl::error FLW 972 "clock balance: clock pin of [$inst getName] is connected already"
  }
  lassign [centre [$clock_pin getBBox]] pin_x pin_y
  set side [expr { $pin_x < double([[$block getDieArea] xCenter]) / $dbu ? 1.0 : -1.0 }]
  set name "clk_sram_[llength $srams]"
  set buffer [odb::dbInst_create $block $sram_cell $name]
  $buffer setLocation [expr { round(($pin_x + 2.0 * $side) * $dbu) }] [expr { round($pin_y * $dbu) }]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  $clock_pin connect $output
  hang [$buffer findITerm A] $taps [expr { $target - $lead - 2.0 * $step }]
  lappend srams [list $inst $buffer]
}
global_connect

estimate_parasitics -placement
set target [ungated_mean $taps]
foreach sram $srams {
  lassign $sram inst buffer
  set input [$buffer findITerm A]
  set depth [expr { [arrival "[$inst getName]/clk"] - [arrival [pin_name [driver_of [$input getNet]]]] }]
  hang $input $taps [expr { $target - $lead - $depth }]
}

# Gates later than the mean by more than half a stage even with no chain
# delay the taps as a whole
estimate_parasitics -placement
set target [ungated_mean $taps]
set latest [tcl::mathfunc::max {*}[lmap gate [clock_gates] { expr { [gated_mean $gate] - $target } }]]
if { $latest > $step / 2.0 } {
  set count [expr { int(ceil($latest / $step)) }]
  foreach tap $taps {
    set_delay_chain [[[driver_of $tap] getInst] findITerm A] $count
  }
  puts [format "Clock balance: a gate comes %.1f ps after the mean, so each tap gets %d delay cells" $latest $count]
}

# Rounds of chains, each from the error of the last, until nothing
# changes, then one that only measures
set rounds 12
for {set round 1} {$round <= $rounds} {incr round} {
  estimate_parasitics -placement
  set result [chain_round 0]
  puts [round_line $round $result]
  if { [lindex $result end] == 0 } {
    break
  }
}
estimate_parasitics -placement
set report [open $::env(REPORTS_DIR)/clock_balance.rpt w]
puts $report [format "%-52s %6s %9s" sink chain "error_ps"]
puts [round_line [incr round] [chain_round 1 $report]]
close $report
global_connect
puts "Clock balance: [chain_cells] delay cells"
