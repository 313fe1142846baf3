# Hold padding on the reliability bus inputs, ahead of the hold repair

# Each rel_in_data bit meets one AND gate with rel_in_valid on its way to
# stage A. The valid net fans out to all 640 gates and comes late, and the
# hold repair pads the end of a path, so it would slow the valid path along
# with the short data path. A data bit that misses hold is padded on its own
# port net instead, next to its gate, and the valid at its port.
proc pad_bus_hold { {data_margin ""} } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell $::env(TOP_HOLD_PAD_CELL)
  set step $::env(TOP_HOLD_PAD_STEP)
  set margin $::env(HOLD_SLACK_MARGIN)
  if { $data_margin == "" } {
    set data_margin $margin
  }
  set_case_analysis 0 [get_ports scan_en]
  set ports 0
  set pads 0
  foreach port [get_ports rel_in_data*] {
    set slack [get_property $port slack_min]
    if { $slack >= $data_margin } {
      continue
    }
    set name [get_full_name $port]
    set loads {}
    foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    if { [llength $loads] != 1 } {
      utl::error FLW 985 "hold pads: $name has [llength $loads] loads, not one gate"
    }
    set load [lindex $loads 0]
    set pin "[[$load getInst] getName]/[[$load getMTerm] getName]"
    set box [[$load getInst] getBBox]
    set location [list [expr { double([$box xMin]) / $dbu }] [expr { double([$box yMin]) / $dbu }]]
    set count [expr { int(ceil(($data_margin - $slack) / $step)) }]
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -load_pins [get_pins $pin] -buffer_cell $cell -location $location \
        -buffer_name hold_pad -net_name hold_pad_net
    }
    incr ports
    incr pads $count
  }

  # The valid is padded once at its port, ahead of its tree, by its worst
  # hold slack over the 640 gates.
  set valid_slack [get_property [get_ports rel_in_valid] slack_min]
  set valid_pads 0
  if { $valid_slack < $margin } {
    set valid_pads [expr { int(ceil(($margin - $valid_slack) / $step)) }]
    set valid_port [$block findBTerm rel_in_valid]
    set box [[lindex [$valid_port getBPins] 0] getBBox]
    set location [list [expr { double([$box xMax]) / $dbu + 2.0 }] [expr { double([$box yMin]) / $dbu }]]
    for {set index 0} {$index < $valid_pads} {incr index} {
      insert_buffer -net [[$valid_port getNet] getName] -buffer_cell $cell -location $location \
        -buffer_name hold_pad -net_name hold_pad_net
    }
  }
  unset_case_analysis [get_ports scan_en]
  utl::info FLW 986 "hold pads: $pads cells on $ports rel_in_data ports, $valid_pads on rel_in_valid"

  # The repair pads the end of a path, which would slow the valid path too,
  # and it pads nets that are set dont_touch. The gated stage A flops are
  # kept from it by a hold exception until release_bus_nets, since their
  # hold rests on the pads above.
  set ::bus_hold_pins [get_pins -quiet {u_capture.rel_a_*/D}]
  if { [llength $::bus_hold_pins] == 0 } {
    utl::error FLW 988 "hold pads: no stage A flop of the reliability bus"
  }
  set_false_path -hold -to $::bus_hold_pins
}

proc release_bus_nets {} {
  unset_path_exceptions -hold -to $::bus_hold_pins
  utl::info FLW 987 "hold pads: [llength $::bus_hold_pins] stage A flops back in the hold repair"
}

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
    # that its hold path ends on. The setup repair's inverter pairs and, on
    # the reliability bus, the gate with rel_in_valid lie on it too and stay.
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
