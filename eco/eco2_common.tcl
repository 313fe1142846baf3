# Timing of the release 1.2 ECO steps: one corner, as sign-off times the layout

# Layout
# OpenROAD cannot read the router's databases, so the timing steps read the
# final DEF with the kit's and the macros' LEFs.
proc eco2_read_layout { def } {
  set lefs [concat $::env(TECH_LEF) $::env(SC_LEF)]
  if { [info exists ::env(ADDITIONAL_LEFS)] } {
    lappend lefs {*}$::env(ADDITIONAL_LEFS)
  }
  foreach lef $lefs {
    read_lef $lef
  }
  read_def $def
}

# Constraints
# The func constraints are read fresh with the built tree and after the
# parasitics, so that the bus ports' reference pin is chosen from this
# corner's extracted clock arrivals alone, as in each of sign-off's
# sessions. Read before the parasitics, the pin came out 6.98 ps earlier at
# FF on release 1.1.
proc eco2_constraints {} {
  set ::clock_tree_built 1
  source $::env(ECO_SDC)
  set_propagated_clock [all_clocks]
}

# Parasitics
# The layout is timed on the open extractor's SPEF (flow/common/extract.tcl),
# which equals sign-off's: on release 1.1 the hold slacks of the 1,283 bus
# inputs at FF read on it match sign-off's to 0.01 ps, where those on the
# router's own extraction were up to 12.8 ps higher.
proc eco2_parasitics { spef } {
  if { ![file isfile $spef] || [file size $spef] == 0 } {
    utl::error FLW 960 "eco2: parasitics $spef are missing or empty"
  }
  read_spef $spef
}

# Bus input lines
# From a bus input port the walk follows the single line of cells up to the
# stage A register, as long as each net on it has exactly one load. It
# returns the hold buffers on the line, port side first.
proc eco2_bus_inputs {} {
  return [lmap port [get_ports {smp_in_* rel_in_*}] {get_full_name $port}]
}

proc eco2_line_buffers { block port_name } {
  set bterm [$block findBTerm $port_name]
  if { $bterm eq "NULL" } {
    utl::error FLW 959 "eco2: port $port_name is not in the layout"
  }
  set net [$bterm getNet]
  set buffers {}
  while { 1 } {
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    if { [llength $loads] != 1 } {
      break
    }
    set inst [[lindex $loads 0] getInst]
    set master [[$inst getMaster] getName]
    if { ![regexp {^(BUF|INV|HB)} $master] } {
      break
    }
    if { [string match hold* [$inst getName]] && [string match BUF* $master] } {
      lappend buffers $inst
    }
    set net [[$inst findITerm Y] getNet]
    if { $net eq "NULL" } {
      break
    }
  }
  return $buffers
}

# The larger of the buffer's fastest rise and fall delays from A to Y
proc eco2_min_delay { inst } {
  set name [$inst getName]
  set delay 0.0
  foreach edge [get_timing_edges -from [get_pins $name/A] -to [get_pins $name/Y]] {
    foreach property {delay_min_rise delay_min_fall} {
      set value [get_property $edge $property]
      if { ![string is double -strict $value] || $value <= 0.0 || $value > 200.0 } {
        utl::error FLW 963 "eco2: $name $property reads '$value', not a delay in ps"
      }
      set delay [expr { max($delay, $value) }]
    }
  }
  if { $delay == 0.0 } {
    utl::error FLW 964 "eco2: $name has no timing arc from A to Y"
  }
  return $delay
}

proc eco2_hold { port_name } {
  set slack [get_property [get_ports $port_name] slack_min]
  if { ![string is double -strict $slack] || abs($slack) > 1e6 } {
    utl::error FLW 965 "eco2: $port_name has no hold check ($slack)"
  }
  return $slack
}
