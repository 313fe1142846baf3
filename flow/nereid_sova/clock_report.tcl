# Clock arrivals of a stage after the tree, by kind of sink and corner
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CLOCK_STAGE).odb $::env(CLOCK_STAGE).sdc
set ::clock_tree_built 1
source $::env(RESULTS_DIR)/1_2_yosys.sdc
set_propagated_clock [all_clocks]
if { $::env(CLOCK_STAGE) == "5_1_grt" } {
  estimate_parasitics -global_routing
  set parasitics "global route"
} elseif { [string match 5_* $::env(CLOCK_STAGE)] || [string match 6_* $::env(CLOCK_STAGE)] } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/clock_report.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/clock_report.spef
  }
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics placement
}

set block [ord::get_db_block]

# Sinks by kind. The bus stages are the port registers, clock gates pass
# on the clock, so they are no sinks, and the pclk flops are left out.
proc pins_below { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [string match BUF* [[$inst getMaster] getName]] } {
      lappend pins {*}[pins_below [[$inst findITerm Y] getNet]]
    } else {
      lappend pins [$inst getName]
    }
  }
  return $pins
}
set pclk_flops [dict create]
foreach name [pins_below [[$block findBTerm pclk] getNet]] {
  dict set pclk_flops $name 1
}

set port_pattern {^u_capture\.(smp_a|smp_b|smp_out|rel_a|rel_out)_}
set kinds [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [string map {\\ ""} [$inst getName]]
  if { [string match SDF* $master] } {
    if { [dict exists $pclk_flops [$inst getName]] } {
      continue
    }
    if { [regexp $port_pattern $name] } {
      set kind port
    } else {
      set kind flop
    }
    dict lappend kinds $kind "[$inst getName]/CLK"
  } elseif { [string match fakeram7_* $master] } {
    dict lappend kinds sram "[$inst getName]/clk"
  } elseif { $master == "sova_tile" } {
    dict lappend kinds tile "[$inst getName]/clk"
  }
}

proc clk_arrival { pin corner } {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_pins $pin]]
  if { ![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
    return ""
  }
  return [list $early $late]
}

set report [open $::env(REPORTS_DIR)/clock_$::env(CLOCK_STAGE).rpt w]
puts $report "Clock clk of $::env(DESIGN_NAME) at $::env(CLOCK_STAGE), $parasitics parasitics, in ps"
puts $report "Arrivals are midway between early and late; the mean is that of all flops, as the port budgets take it."
puts $report ""
puts $report [format "%-8s %-6s %6s %8s %8s %8s %8s %8s" corner kind count min mean max early late]
set missing 0
foreach corner $::env(CORNERS) {
  set times [dict create]
  set extremes [dict create]
  dict for {kind pins} $kinds {
    foreach pin $pins {
      set arrival [clk_arrival $pin $corner]
      if { $arrival == "" } {
        incr missing
        continue
      }
      lassign $arrival early late
      dict lappend times $kind [expr { ($early + $late) / 2 }]
      dict lappend extremes $kind $early $late
    }
  }
  set all [concat [dict get $times port] [dict get $times flop]]
  set mean [expr { [tcl::mathop::+ {*}$all] / double([llength $all]) }]
  foreach kind {port flop sram tile} {
    set values [dict get $times $kind]
    set ends [dict get $extremes $kind]
    puts $report [format "%-8s %-6s %6d %8.1f %8.1f %8.1f %8.1f %8.1f" $corner $kind [llength $values] \
      [tcl::mathfunc::min {*}$values] [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }] \
      [tcl::mathfunc::max {*}$values] [tcl::mathfunc::min {*}$ends] [tcl::mathfunc::max {*}$ends]]
  }
  set ports [dict get $times port]
  set sinks [concat $all [dict get $times sram]]
  set sink_ends [concat [dict get $extremes port] [dict get $extremes flop] [dict get $extremes sram]]
  dict set summary $corner [list $mean \
    [expr { [tcl::mathfunc::min {*}$ports] - $mean }] [expr { [tcl::mathfunc::max {*}$ports] - $mean }] \
    [expr { [tcl::mathfunc::max {*}$sinks] - [tcl::mathfunc::min {*}$sinks] }] \
    [tcl::mathfunc::max {*}$sink_ends] [tcl::mathfunc::max {*}[dict get $extremes tile]] \
    [expr { [tcl::mathop::+ {*}[dict get $times sram]] / double([llength [dict get $times sram]]) - $mean }]]
}
puts $report ""
puts $report [format "%-8s %8s %18s %10s %10s %10s %10s" corner mean "port window" skew insertion "to tiles" "SRAM lead"]
dict for {corner values} $summary {
  lassign $values mean low high skew insertion tiles sram
  puts $report [format "%-8s %8.1f %8.1f to %6.1f %10.1f %10.1f %10.1f %10.1f" $corner $mean $low $high \
    $skew $insertion $tiles [expr { -$sram }]]
}
puts $report ""
puts $report "Skew is the spread of midway arrivals over flops and SRAM clock pins. Insertion is the latest"
puts $report "late arrival at them, and 'to tiles' the latest at the tile clock pins, inside delay not counted."
if { $missing > 0 } {
  puts $report "$missing sink pins had no rising clk arrival"
}
close $report

# The flow's own figures
foreach corner $::env(CORNERS) {
  report_clock_latency -clock clk -scene $corner >> $::env(REPORTS_DIR)/clock_$::env(CLOCK_STAGE).rpt
  report_clock_skew -clock clk -scene $corner >> $::env(REPORTS_DIR)/clock_$::env(CLOCK_STAGE).rpt
}
if { $missing > 0 } {
  utl::error FLW 973 "clock report: $missing sink pins had no rising clk arrival"
}
