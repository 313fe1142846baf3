# Placed timing in the function mode, and the placed DEF for open tools
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set out_dir $::env(REPORT_DIR)
write_def $out_dir/3_place.def

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set flops 0
set gates 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  incr cells
  if {[regexp {^(DFF|SDF)} $name]} { incr flops }
  if {[regexp {^ICG} $name]} { incr gates }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

set report [open $out_dir/place_timing.rpt w]
puts $report "Placed $::env(DESIGN_NAME), [file tail $::env(REPORT_SDC)], ideal clocks, placement parasitics"
puts $report ""
puts $report [format "%-26s %d" cells $cells]
puts $report [format "%-26s %d" flops $flops]
puts $report [format "%-26s %d" clock_gates $gates]
puts $report [format "%-26s %.1f" cell_area_um2 $cell_area]
puts $report [format "%-26s %.1f" core_area_um2 $core_area]
puts $report [format "%-26s %.1f" utilization_pct [expr {100.0 * $cell_area / $core_area}]]
foreach corner $::env(CORNERS) {
  puts $report [format "%-26s %.1f" "setup_wns_ps $corner" [worst_slack -max -corner $corner]]
  puts $report [format "%-26s %.1f" "setup_tns_ps $corner" [total_negative_slack -max -corner $corner]]
  puts $report [format "%-26s %.1f" "hold_wns_ps $corner" [worst_slack -min -corner $corner]]
}
close $report

report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew capacitance fanout} \
  -digits 1 >> $out_dir/place_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 50 -format end \
  -digits 1 >> $out_dir/place_timing.rpt
check_setup -verbose >> $out_dir/place_timing.rpt

# Where the register groups went: the middle 80% of each group's registers
if {[info exists ::env(REPORT_GROUP_REGEX)]} {
  set groups [dict create]
  foreach inst [$block getInsts] {
    # The database escapes the brackets of hierarchical names
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp {^SDF} [[$inst getMaster] getName]] ||
        ![regexp $::env(REPORT_GROUP_REGEX) $name group]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend groups $group [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
  }
  set report [open $out_dir/place_timing.rpt a]
  puts $report ""
  puts $report [format "%-16s %9s %17s %17s" group registers "x (um)" "y (um)"]
  foreach group [lsort -dictionary [dict keys $groups]] {
    set points [dict get $groups $group]
    set count [llength $points]
    set xs [lsort -real [lmap point $points {lindex $point 0}]]
    set ys [lsort -real [lmap point $points {lindex $point 1}]]
    set low [expr {int(0.1 * $count)}]
    set high [expr {int(0.9 * $count)}]
    puts $report [format "%-16s %9d %8.1f to %5.1f %8.1f to %5.1f" $group $count \
      [lindex $xs $low] [lindex $xs $high] [lindex $ys $low] [lindex $ys $high]]
  }
  close $report
}
