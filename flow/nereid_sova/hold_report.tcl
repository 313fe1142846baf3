# Hold buffers and pads of the routed top, by whether they end on a scan input or sit on a bus input line
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A buffer ends on a scan input when its output reaches an SI pin, directly
# or through other inserted buffers
proc ends_on_scan_input { inst depth } {
  set net [[$inst findITerm Y] getNet]
  if { $net == "NULL" } {
    return 0
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    if { [[$iterm getMTerm] getName] == "SI" } {
      return 1
    }
    set load [$iterm getInst]
    if { $depth < 40 && [regexp {^(hold|rebuffer|load_slew)} [$load getName]] && [$load findITerm Y] != "NULL" } {
      if { [ends_on_scan_input $load [expr { $depth + 1 }]] } {
        return 1
      }
    }
  }
  return 0
}

# A buffer sits on a bus input line when only buffers and inverters lie
# between a bus input port and its input
proc on_bus_input { inst } {
  for {set depth 0} {$depth < 40} {incr depth} {
    set net [[$inst findITerm A] getNet]
    if { $net == "NULL" } {
      return 0
    }
    foreach bterm [$net getBTerms] {
      return [regexp {^(smp|rel)_in_} [$bterm getName]]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "NULL" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]] } {
      return 0
    }
    set inst $driver
  }
  return 0
}

set counts [dict create]
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![regexp {TAPCELL|FILLER|DECAP} [$master getName]] } {
    incr cells
  }
  set name [$inst getName]
  if { [regexp {^hold_pad} $name] } {
    set kind pads
  } elseif { [regexp {^hold\d+} $name] } {
    set kind buffers
  } else {
    continue
  }
  if { [ends_on_scan_input $inst 0] } {
    set where scan
  } elseif { [on_bus_input $inst] } {
    set where bus
  } else {
    set where other
  }
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  dict incr counts "$kind $where"
  set key "$kind $where area"
  dict set counts $key [expr { ([dict exists $counts $key] ? [dict get $counts $key] : 0.0) + $area }]
}

set report [open $::env(REPORT_DIR)/hold_report.rpt w]
puts $report [format "%-10s %-6s %7s %10s" kind ends count area_um2]
foreach kind {buffers pads} {
  foreach where {bus scan other} {
    set count [expr { [dict exists $counts "$kind $where"] ? [dict get $counts "$kind $where"] : 0 }]
    set area [expr { [dict exists $counts "$kind $where area"] ? [dict get $counts "$kind $where area"] : 0.0 }]
    puts $report [format "%-10s %-6s %7d %10.1f" $kind $where $count $area]
  }
}
puts $report [format "%-17s %7d" cells $cells]
close $report
