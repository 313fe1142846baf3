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
