# Hold on the bus inputs

# Surplus hold buffers on the bus inputs
# The hold repairs pad the bus input paths against the stage A clock
# arrivals of their moment, and the clock chains move those arrivals later.
# On the layout of top-signoff-6 the sample bus inputs kept 50 to 70 ps of
# hold slack at FF with 0.4 to 30 ps of setup slack at SS. Hold buffers
# between a bus port and its first gate are taken out again, from the
# port's side, while the port keeps `keep` ps of hold slack by the timer's
# fastest delay of each buffer. Returns the ports trimmed.
proc hold_buffer_delay { name } {
  set edges [get_timing_edges -from [get_pins $name/A] -to [get_pins $name/Y]]
  set delay 0.0
  foreach edge $edges {
    foreach property {delay_min_rise delay_min_fall} {
      set value [get_property $edge $property]
      if { ![string is double -strict $value] || $value <= 0.0 || $value > 200.0 } {
        utl::error FLW 990 "hold trim: $name $property reads '$value', not a delay in ps"
      }
      set delay [expr { max($delay, $value) }]
    }
  }
  if { $delay == 0.0 } {
    utl::error FLW 991 "hold trim: $name has no timing arc from A to Y"
  }
  return $delay
}

proc trim_bus_hold { keep } {
  set block [ord::get_db_block]
  set ::hold_trim_report [open $::env(REPORTS_DIR)/5_4_eco_hold_trim.rpt w]
  puts $::hold_trim_report [format "%-20s %8s %8s %3s %8s" port setup_ps hold_ps out hold_left]
  set_case_analysis 0 [get_ports scan_en]
  set names {}
  set trimmed {}
  foreach port [get_ports {smp_in_data* rel_in_data*}] {
    set hold [get_property $port slack_min]
    if { $hold <= $keep } {
      continue
    }
    # The walk follows the port's single line of cells up to the register
    # that its hold path ends on. The setup repair's inverter pairs lie on it
    # too and stay.
    set ends [find_timing_paths -from $port -path_delay min]
    if { [llength $ends] != 1 } {
      utl::error FLW 993 "hold trim: [get_full_name $port] has no hold path"
    }
    regsub {/[^/]+$} [get_full_name [[lindex $ends 0] pin]] {} register
    set net [[$block findBTerm [get_full_name $port]] getNet]
    set count 0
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
      if { [$inst getName] eq $register } {
        break
      }
      set outputs {}
      foreach iterm [$inst getITerms] {
        if { [$iterm isOutputSignal] } {
          lappend outputs $iterm
        }
      }
      if { [llength $outputs] != 1 } {
        break
      }
      set name [$inst getName]
      if { [string match hold* $name] && [string match BUF* [[$inst getMaster] getName]] } {
        set delay [hold_buffer_delay $name]
        if { $hold - $delay >= $keep } {
          set hold [expr { $hold - $delay }]
          lappend names $name
          incr count
        }
      }
      set net [[lindex $outputs 0] getNet]
    }
    if { $count > 0 } {
      lappend trimmed [get_full_name $port]
      puts $::hold_trim_report [format "%-20s %8.1f %8.1f %3d %8.1f" [get_full_name $port] \
        [get_property $port slack_max] [get_property $port slack_min] $count $hold]
    }
  }
  unset_case_analysis [get_ports scan_en]
  close $::hold_trim_report
  if { [llength $names] > 0 } {
    remove_buffers {*}$names
    set left 0
    foreach name $names {
      if { [$block findInst $name] ne "NULL" } {
        incr left
      }
    }
    if { $left > 0 } {
      utl::error FLW 992 "hold trim: $left of [llength $names] buffers were not removed"
    }
  }
  utl::info FLW 989 "hold trim: [llength $names] hold buffers out of [llength $trimmed] bus input paths, $keep ps of hold kept"
  return $trimmed
}
