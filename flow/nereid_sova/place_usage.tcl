# Room and congestion of the placed top

read_db $::env(RESULTS_DIR)/3_place.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc area_um2 { box } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr { double([$box dx]) * [$box dy] / ($dbu * $dbu) }]
}

# Rows left after the macros and keep-outs took theirs
set row_area 0.0
foreach row [$block getRows] {
  set row_area [expr { $row_area + [area_um2 [$row getBBox]] }]
}

# Cells by kind
set logic_area 0.0
set logic_cells 0
set tap_area 0.0
set macro_area 0.0
set macros [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [area_um2 [$inst getBBox]]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    dict incr macros [$master getName]
  } elseif { [regexp {^TAPCELL} [$master getName]] } {
    set tap_area [expr { $tap_area + $area }]
  } else {
    set logic_area [expr { $logic_area + $area }]
    incr logic_cells
  }
}

# Cells that overlap a keep-out of macros.tcl, which are the hard blockages
set in_keep_outs 0
foreach blockage [$block getBlockages] {
  if { [$blockage isSoft] } {
    continue
  }
  set keep [$blockage getBBox]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    if { [$box xMax] > [$keep xMin] && [$box xMin] < [$keep xMax] &&
         [$box yMax] > [$keep yMin] && [$box yMin] < [$keep yMax] } {
      incr in_keep_outs
    }
  }
}

set core_area [area_um2 [$block getCoreArea]]
set report [open $::env(REPORT_DIR)/place_usage.rpt w]
puts $report "Placed $::env(DESIGN_NAME), room and congestion"
puts $report ""
puts $report [format "%-30s %.1f" core_area_um2 $core_area]
dict for {name count} $macros {
  puts $report [format "%-30s %d" "macros $name" $count]
}
puts $report [format "%-30s %.1f" macro_area_um2 $macro_area]
puts $report [format "%-30s %.1f" row_area_um2 $row_area]
puts $report [format "%-30s %d" cells $logic_cells]
puts $report [format "%-30s %.1f" cell_area_um2 $logic_area]
puts $report [format "%-30s %.1f" tap_area_um2 $tap_area]
puts $report [format "%-30s %.1f" row_utilization_pct [expr { 100.0 * ($logic_area + $tap_area) / $row_area }]]
puts $report [format "%-30s %.1f" core_utilization_pct \
  [expr { 100.0 * ($logic_area + $tap_area + $macro_area) / $core_area }]]
puts $report [format "%-30s %d" cells_in_keep_outs $in_keep_outs]

# A global route of the placement, not saved, tells where it will crowd
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(FASTROUTE_TCL)
set congestion_file $::env(REPORT_DIR)/place_congestion.rpt
file delete $congestion_file
global_route -allow_congestion -congestion_report_file $congestion_file
set markers 0
if { [file exists $congestion_file] } {
  set congestion [open $congestion_file]
  set markers [llength [regexp -all -inline -line {^\s*violation type} [read $congestion]]]
  close $congestion
}
puts $report [format "%-30s %d" congested_gcells $markers]
close $report
