# Flat setup and hold of the macro with every tile read from its own netlist, one mode and corner a run

set failures 0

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

proc ps {seconds} {
  format %.1f [sta::time_sta_ui $seconds]
}

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top_netlist [input_file FLAT_TOP_NETLIST]
set tile_netlist [input_file FLAT_TILE_NETLIST]
set top_spef [input_file FLAT_TOP_SPEF]
set tile_spef [input_file FLAT_TILE_SPEF]
set sdc [input_file FLAT_SDC]
set inputs "$::env(FLAT_PARASITICS), $::env(FLAT_CLOCKS) clocks"
puts "Flat timing of nereid_sova, $mode mode, $corner corner: $inputs"

# Libraries of the corner, without the tile's abstract views
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  if {![string match *sova_tile* [file tail $lib]]} {
    read_liberty $lib
  }
}

# Both levels, with each tile's parasitics under its instance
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

if {$::env(FLAT_CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc $sdc
if {$::env(FLAT_CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# Parasitics
# A driver without parasitics is timed as if its wire were free. Drivers
# whose nets have no load may stay unannotated, and so may tie cells, whose
# nets cross the tile edge and are constant.
proc has_loads {pin} {
  foreach net [get_nets -quiet -of_objects $pin] {
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0 ||
        [llength [get_ports -quiet -of_objects $net]] > 0} {
      return 1
    }
  }
  return 0
}

with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  verdict "parasitics $mode $corner" 0 "annotation report not understood"
} else {
  set section ""
  set wrong {}
  foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> partly]} {
      set section [expr {$partly eq "" ? "none" : "partial"}]
      continue
    }
    # Load pins of a partly annotated driver are indented twice
    if {[string trim $line] eq "" || [string match "  *" $line]} {
      continue
    }
    set name [string trim $line]
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      lappend wrong "$name (not found)"
    } elseif {$section eq "none" && [has_loads $pin]} {
      lappend wrong $name
    } elseif {$section eq "partial" && ![string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend wrong $name
    }
  }
  set detail "$unannotated drivers without parasitics and $partial partly annotated,\
    [llength $wrong] of them loaded and not tie cells"
  if {[llength $wrong] > 0} {
    append detail ", such as [lindex $wrong 0]"
  }
  verdict "parasitics $mode $corner" [expr {[llength $wrong] == 0}] $detail
}

# Whole macro, then the paths through the tile boundary
set report_file $::env(FLAT_REPORT)
set report [open $report_file w]
puts $report "Flat timing of nereid_sova, $mode mode, $corner corner: $inputs\n"
close $report
set boundary [get_pins -of_objects $tiles]

foreach {check delay} {setup max hold min} {
  set worst [sta::worst_slack_cmd $delay]
  set total [sta::total_negative_slack_cmd $delay]
  set detail "WNS [ps $worst] ps, TNS [ps $total] ps"
  if {$worst < 0} {
    set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
    append detail ", worst [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
  }
  verdict "$check $mode $corner" [expr {$worst >= 0}] $detail
  report_checks -path_delay $delay -group_path_count 20 -format end -digits 1 >> $report_file
}

foreach {check delay} {setup max hold min} {
  set paths [find_timing_paths -through $boundary -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    verdict "boundary $check $mode $corner" 0 "no constrained path crosses the [llength $boundary] tile pins"
    continue
  }
  # Path properties are in the library's time unit already
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  verdict "boundary $check $mode $corner" [expr {$slack >= 0}] "worst [format %.1f $slack] ps, $start to $end"
  report_checks -through $boundary -path_delay $delay -group_path_count 20 -format end -digits 1 >> $report_file
  report_checks -through $boundary -path_delay $delay -group_path_count 1 -fields {slew capacitance fanout} \
    -digits 1 >> $report_file
}

if {$failures > 0} {
  puts "flat timing $mode $corner: $failures items failed"
  exit 1
}
puts "flat timing $mode $corner: every item passed"
