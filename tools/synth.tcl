# Synthesis of one level at the slow corner
# Words: LEVEL OUT_DIR SDC RTL_FILE..
lassign $argv level out_dir sdc_file
set rtl_files [lrange $argv 3 end]
file mkdir $out_dir

# Libraries
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set vt_list [expr {[info exists ::env(SYNTH_VT)] ? $::env(SYNTH_VT) : {RVT LVT}}]
foreach vt $vt_list {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    if {[llength $found] != 1} {
      error "expected one $group $vt library at SS, found [llength $found]"
    }
    read_liberty [lindex $found 0]
  }
}
set macro_names {}
if {$level ne "sova_tile"} {
  set macro_names {fakeram7_64x256 fakeram7_128x64}
  foreach macro $macro_names {
    read_liberty $lib_dir/$macro.lib
  }
}

# Cells
# Flops are held to DFFHQN and DFFLQN, whose scan twins SDFH and SDFL keep
# the pins and the QN polarity, so the flow can swap them in place.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*}

# Registers as written
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_thread_count 4

# Sources
if {$level eq "sova_tile"} {
  read_rtl -top $level {*}$rtl_files
} else {
  read_rtl -top $level -blackbox sova_tile {*}$rtl_files
}
read_sdc -read_dir /opt/signoff $sdc_file

# Instantiated clock gates stay, also those that the logic holds open
set gates {}
foreach lib_cell [get_lib_cells */ICG*] {
  lappend gates {*}[get_cells -hierarchical -filter "ref_name == [get_property $lib_cell name]"]
}
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

synthesize -stages $out_dir/stages
write_netlist $out_dir/synth.v

# Reports
report_results > $out_dir/synth_results.txt
report_cell_usage -flat > $out_dir/synth_cells.txt
report_design_area > $out_dir/synth_area.txt
report_checks -path_count 5 > $out_dir/synth_paths.txt

# Counts by kind and threshold voltage
set cells 0
set area 0.0
set flops 0
set gates 0
set macros 0
array set by_vt {R 0 L 0 SL 0}
set report [open $out_dir/synth_cells.txt]
foreach line [split [read $report] \n] {
  if {![regexp {^\s*(\d+)\s+([0-9.]+)\s+(\S+)$} $line -> count cell_area cell]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $cell -> vt]} {
    incr cells $count
    incr by_vt($vt) $count
    set area [expr {$area + $cell_area}]
    if {[regexp {^(DFF|SDF)} $cell]} { incr flops $count }
    if {[regexp {^ICG} $cell]} { incr gates $count }
  } elseif {[lsearch -exact [concat $macro_names sova_tile] $cell] >= 0} {
    incr macros $count
  } elseif {$cell ne "cells"} {
    error "counts: unknown cell $cell in synth_cells.txt"
  }
}
close $report
if {$cells == 0} {
  error "counts: no cells read from synth_cells.txt"
}
set summary [open $out_dir/synth_counts.txt w]
puts $summary [format "%-14s %s" level $level]
puts $summary [format "%-14s %d" cells $cells]
puts $summary [format "%-14s %d" flops $flops]
puts $summary [format "%-14s %d" clock_gates $gates]
puts $summary [format "%-14s %d" macros $macros]
puts $summary [format "%-14s %.1f" area_um2 $area]
foreach vt {R L SL} label {rvt_pct lvt_pct slvt_pct} {
  puts $summary [format "%-14s %.1f" $label [expr {100.0 * $by_vt($vt) / $cells}]]
}
close $summary
