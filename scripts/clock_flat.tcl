# Flat insertion delay and skew of clk over every flop and SRAM clock pin of the macro, one corner a run

set failures 0
set insertion_limit 650.0
set skew_limit 120.0

proc verdict {item ok detail} {
  global failures
  if {$ok} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

proc input_file {name} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)] || [file size $::env($name)] == 0} {
    puts "FAIL inputs: $name is not set, or its file is missing or empty"
    exit 1
  }
  return $::env($name)
}

set corner $::env(CLOCK_CORNER)
set top_netlist [input_file CLOCK_TOP_NETLIST]
set tile_netlist [input_file CLOCK_TILE_NETLIST]
set top_spef [input_file CLOCK_TOP_SPEF]
set tile_spef [input_file CLOCK_TILE_SPEF]
set sdc [input_file CLOCK_SDC]
puts "Flat clock tree of nereid_sova, $corner corner: $::env(CLOCK_PARASITICS)"

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  if {![string match *sova_tile* [file tail $lib]]} {
    read_liberty $lib
  }
}
read_verilog $tile_netlist
read_verilog $top_netlist
link_design nereid_sova

set tiles [get_cells -filter "ref_name == sova_tile" *]
if {[llength $tiles] != 8} {
  puts "FAIL inputs: [llength $tiles] tile instances linked, 8 expected"
  exit 1
}
read_spef $top_spef
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $tile_spef
}

# The mode's constraints give the clock and the 5% derates (10% on the
# SRAMs, which have a typical view only).
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Sinks: every edge-triggered register and SRAM clock pin that clk reaches
set sinks [all_registers -clock [get_clocks clk] -clock_pins -edge_triggered]
foreach pin $sinks {
  set is_sink([get_full_name $pin]) 1
}
set srams [get_cells -filter "ref_name =~ fakeram7_*" *]
set sram_sinks 0
foreach pin [get_pins -of_objects $srams -filter "is_clock == 1"] {
  incr sram_sinks [info exists is_sink([get_full_name $pin])]
}
verdict "sinks $corner" [expr {[llength $sinks] > 0 && $sram_sinks == [llength $srams] && [llength $srams] == 16}] \
  "[llength $sinks] clock pins reached by clk, $sram_sinks of the [llength $srams] SRAMs among them"

# Tree
# Before clock tree synthesis the net of each level's clk port runs straight
# to its registers, SRAMs and clock gates, and the figures below are those
# of one net.
set nets [get_nets clk]
foreach tile $tiles {
  lappend nets [get_nets [string map {[ \\[ ] \\]} [get_full_name $tile]]/clk]
}
set direct 0
foreach net $nets {
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    if {[info exists is_sink([get_full_name $pin])] ||
        [string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      incr direct
    }
  }
}
if {$direct > 0} {
  verdict "clock tree $corner" 0 "no propagated clock tree: the clk ports of the top and the tiles drive $direct register, SRAM or clock-gate pins directly"
} else {
  verdict "clock tree $corner" 1 "the clk ports of the top and the tiles drive no register, SRAM or clock gate directly"
}

# Arrivals
# They count from the clock edge at the driving cell that the constraints
# put ahead of the clk pin, so insertion includes that cell's delay. Late
# arrivals carry the late derate and early ones the early derate.
set late {}
set early {}
foreach pin $sinks {
  set high [get_property $pin arrival_max_rise]
  set low [get_property $pin arrival_min_rise]
  if {![string is double -strict $high] || ![string is double -strict $low]} {
    verdict "arrivals $corner" 0 "no clock arrival at [get_full_name $pin]"
    exit 1
  }
  lappend late [list $high [get_full_name $pin]]
  lappend early [list $low [get_full_name $pin]]
}
set late [lsort -real -index 0 $late]
set early [lsort -real -index 0 $early]
lassign [lindex $late end] latest latest_pin
lassign [lindex $late 0] late_first late_first_pin
lassign [lindex $early end] early_last early_last_pin
lassign [lindex $early 0] earliest earliest_pin

verdict "insertion $corner" [expr {$latest <= $insertion_limit}] \
  [format "latest %.1f ps at %s, limit %.0f ps" $latest $latest_pin $insertion_limit]

# Skew is the spread of the arrivals under one derate. Between a late and an
# early arrival the trunk that both share carries both derates, which
# pairwise analysis takes back as common-path credit; that spread is shown
# without a verdict.
set late_spread [expr {$latest - $late_first}]
set early_spread [expr {$early_last - $earliest}]
set skew [expr {max($late_spread, $early_spread)}]
verdict "skew $corner" [expr {$skew <= $skew_limit}] \
  [format "%.1f ps late (%s to %s), %.1f ps early, limit %.0f ps" $late_spread $late_first_pin $latest_pin \
    $early_spread $skew_limit]
puts [format "note: latest late minus earliest early arrival %.1f ps, without common-path credit" \
  [expr {$latest - $earliest}]]

# Arrivals by kind of sink
set groups {}
foreach item $late {
  lassign $item time name
  if {[regexp {^g_tile\[\d+\]\.u_tile/} $name]} {
    set group "tile flops"
  } elseif {[regexp {u_ram/} $name]} {
    set group "SRAMs"
  } else {
    set group "top flops"
  }
  dict lappend groups $group $time
}
foreach group [lsort [dict keys $groups]] {
  set times [dict get $groups $group]
  puts [format "  %-12s %7d pins, late arrival %7.1f to %7.1f ps" $group [llength $times] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

if {$failures > 0} {
  puts "clock tree $corner: $failures items failed"
  exit 1
}
puts "clock tree $corner: every item passed"
