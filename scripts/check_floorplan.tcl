# Floorplan targets of a level, held against its placed or routed DEF

set failures 0
set items 0

proc verdict {item ok detail} {
  global failures items
  incr items
  if {$ok} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

# An item whose own code stops is a failure too, never a silent pass
proc item {name body} {
  if {[catch {uplevel 1 $body} message]} {
    verdict $name 0 "could not be judged: $message"
  }
}

proc um {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc env_or_fail {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "variable $name is not set"
  }
  return $::env($name)
}

# Design
set level [env_or_fail DESIGN_NAME]
set stage [env_or_fail CHECK_STAGE]
if {[lsearch -exact {place cts route} $stage] < 0} {
  puts "FAIL setup: unknown stage $stage"
  exit 1
}
set lefs [concat [env_or_fail TECH_LEF] [env_or_fail SC_LEF]]
if {[info exists ::env(ADDITIONAL_LEFS)]} {
  lappend lefs {*}$::env(ADDITIONAL_LEFS)
}
foreach lef $lefs {
  read_lef $lef
}
read_def [env_or_fail CHECK_DEF]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]
set stdcell_pattern {^(TAPCELL|FILLER|DECAP)}

# Levels
# Tile: pins on the east edge on M4 (M2 where M4 runs out), no macros, route to
# M5 with the supply on M5. Top: bus pins west and east at equal offsets on
# M4 and M6, all others north, tiles R0 in the west column and MY in the east,
# SRAM pins toward the centre, route to M7 with the supply to M9.
switch $level {
  sova_tile {
    set signal_top M5
    set supply_top M5
  }
  nereid_sova {
    set signal_top M7
    set supply_top M9
  }
  default {
    puts "FAIL setup: no floorplan targets for $level"
    exit 1
  }
}

# Outline
# The die and core were fixed at RTL freeze and stand in the level's
# settings; a layout whose outline differs from them fails.
item "outline" {
  set ok 1
  set found {}
  set wanted {}
  foreach {name box} [list DIE_AREA $die CORE_AREA $core] {
    set actual [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    set target [env_or_fail $name]
    if {[llength $target] != 4} {
      error "$name is '$target', not four numbers"
    }
    foreach value $actual goal $target {
      if {abs($value - $goal) > 0.0005} {
        set ok 0
      }
    }
    lappend found [format "%.3f %.3f %.3f %.3f" {*}$actual]
    lappend wanted $target
  }
  verdict "outline" $ok [format "die %s and core %s um, fixed at %s and %s" \
    [lindex $found 0] [lindex $found 1] [lindex $wanted 0] [lindex $wanted 1]]
}

# Routing layers
item "routing layers" {
  set low [env_or_fail MIN_ROUTING_LAYER]
  set high [env_or_fail MAX_ROUTING_LAYER]
  set limit [[$tech findLayer $signal_top] getRoutingLevel]
  set ok [expr {[[$tech findLayer $high] getRoutingLevel] == $limit}]
  set supply_limit [[$tech findLayer $supply_top] getRoutingLevel]
  set above {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set layer [$box getTechLayer]
        if {[$layer getRoutingLevel] > $supply_limit} {
          lappend above "[$net getName] on [$layer getName]"
        }
      }
    }
  }

  # Signal wires as the DEF gives them, since odb exposes no wire layers to Tcl
  set def [open $::env(CHECK_DEF)]
  set in_nets 0
  set wire_layers {}
  while {[gets $def line] >= 0} {
    if {[regexp {^NETS \d+} $line]} {
      set in_nets 1
    } elseif {[regexp {^END NETS} $line]} {
      set in_nets 0
    } elseif {$in_nets} {
      foreach {-> layer_name} [regexp -all -inline {(?:ROUTED|NEW)\s+(\S+)} $line] {
        dict set wire_layers $layer_name 1
      }
    }
  }
  close $def
  foreach layer_name [dict keys $wire_layers] {
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL" || [$layer getRoutingLevel] > $limit} {
      lappend above "signal wires on $layer_name"
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set layer_limit [expr {[$bterm getSigType] in {POWER GROUND} ? $supply_limit : $limit}]
        if {[$layer getRoutingLevel] > $layer_limit} {
          lappend above "pin [$bterm getName] on [$layer getName]"
        }
      }
    }
  }
  set detail "flow $low-$high, signals to $signal_top, supply to $supply_top"
  if {[llength $above] > 0} {
    set ok 0
    append detail ", [llength $above] above, such as [lindex $above 0]"
  }
  verdict "routing layers" $ok $detail
}

# Utilization
# Standard-cell area (taps, fill and decap aside) over the core. The final
# target is the specification's 68%. The window of -4 to +2 points covers
# rounding of the outline to rows and sites and the spread of what the tree
# and repair add; above 70% the tile risks routing, below 64% the top lays out
# area that the tile does not use. Before the tree the cells have yet to grow
# by the factor that sized the outline, so the lower bound is divided by it.
# The routed tile has nothing left to grow and is held within one point.
if {$level eq "sova_tile"} {
  item "utilization" {
    set target [env_or_fail TILE_UTILIZATION]
    set growth [env_or_fail TILE_AREA_GROWTH]
    set cell_area 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [regexp $stdcell_pattern [$master getName]]} {
        continue
      }
      set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set utilization [expr {100.0 * $cell_area / $core_area}]
    set high [expr {$target + 2.0}]
    set low [expr {$target - 4.0}]
    if {$stage eq "place"} {
      set low [expr {$low / $growth}]
    } elseif {$stage eq "route"} {
      set low [expr {$target - 1.0}]
      set high [expr {$target + 1.0}]
    }
    set ok [expr {$target == 68 && $utilization >= $low && $utilization <= $high}]
    verdict "utilization" $ok [format "%.1f%% of the core at %s, window %.1f to %.1f, target %s%%" \
      $utilization $stage $low $high $target]
  }
}

# Keep-outs and channels
item "keep-outs" {
  set outside {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend outside [$inst getName]
    }
  }
  set detail "[llength $outside] cells outside the core"
  set ok [expr {[llength $outside] == 0}]
  if {$level eq "sova_tile"} {
    set margin [env_or_fail TILE_MARGIN]
    set margins [list [um [expr {[$core xMin] - [$die xMin]}]] [um [expr {[$core yMin] - [$die yMin]}]] \
      [um [expr {[$die xMax] - [$core xMax]}]] [um [expr {[$die yMax] - [$core yMax]}]]]
    foreach value $margins {
      # whole rows and sites within half a row of the setting
      if {abs($value - $margin) > 0.135} {
        set ok 0
      }
    }
    append detail ", core margins [join [lmap value $margins {format %.3f $value}] { }] um for $margin"
  } else {
    # Channels between tile rows are at most 10 um and hold no standard cells
    set tiles {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "sova_tile"} {
        lappend tiles [$inst getBBox]
      }
    }
    if {[llength $tiles] != 8} {
      error "expected 8 tiles, found [llength $tiles]"
    }
    # Each tile and the nearest one above it in its column
    set channels {}
    foreach lower $tiles {
      set upper ""
      foreach other $tiles {
        if {[$other xMin] == [$lower xMin] && [$other yMin] > [$lower yMin] &&
            ($upper eq "" || [$other yMin] < [$upper yMin])} {
          set upper $other
        }
      }
      if {$upper ne ""} {
        lappend channels [list [$lower xMin] [$lower yMax] [$lower xMax] [$upper yMin]]
      }
    }
    if {[llength $channels] != 6} {
      error "expected 6 channels between tile rows, found [llength $channels]"
    }
    set widths [lmap channel $channels {um [expr {[lindex $channel 3] - [lindex $channel 1]}]}]
    set widest [tcl::mathfunc::max {*}$widths]
    set narrowest [tcl::mathfunc::min {*}$widths]
    set crowded 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      foreach channel $channels {
        lassign $channel x0 y0 x1 y1
        if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
          incr crowded
          break
        }
      }
    }
    if {$widest > 10.0 || $narrowest < 0.0 || $crowded > 0} {
      set ok 0
    }
    append detail [format ", channels between tile rows %.2f to %.2f um, %d cells in them" $narrowest $widest $crowded]
  }
  verdict "keep-outs" $ok $detail
}

# Pin sides
proc pin_side {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set sides {}
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box xMax] == [$die xMax]} {
      lappend sides east
    } elseif {[$box xMin] == [$die xMin]} {
      lappend sides west
    } elseif {[$box yMax] == [$die yMax]} {
      lappend sides north
    } elseif {[$box yMin] == [$die yMin]} {
      lappend sides south
    } else {
      lappend sides inside
    }
  }
  lsort -unique $sides
}

proc pin_layers {bterm} {
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  lsort -unique $layers
}

proc pin_offset {bterm} {
  set bpin [lindex [$bterm getBPins] 0]
  um [[$bpin getBBox] yCenter]
}

item "pin sides" {
  set wrong {}
  set signals 0
  if {$level eq "sova_tile"} {
    set north_of_col {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      incr signals
      set name [$bterm getName]
      set sides [pin_side $bterm]
      set layers [pin_layers $bterm]
      if {$sides ne "east" || [llength [lsearch -all -inline -not -regexp $layers {^M[24]$}]] > 0} {
        lappend wrong "$name ($sides, $layers)"
      }
    }
    # Data flow: every window pin lies north of every collector pin
    set win_low [tcl::mathfunc::min {*}[lmap bterm [$block getBTerms] {
      if {![string match win_* [$bterm getName]]} { continue }
      pin_offset $bterm
    }]]
    set col_high [tcl::mathfunc::max {*}[lmap bterm [$block getBTerms] {
      if {![string match col_* [$bterm getName]]} { continue }
      pin_offset $bterm
    }]]
    if {$win_low <= $col_high} {
      lappend wrong "win_* reach down to [format %.3f $win_low] um, below col_* at [format %.3f $col_high] um"
    }
    set detail "$signals signal pins, [llength $wrong] off the east edge or its layers"
  } else {
    # Buses: each input bit on the west edge faces its output bit on the east
    # edge at the same offset and layer
    set pairs {smp_in_valid smp_out_valid smp_in_sync smp_out_sync rel_in_valid rel_out_valid}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[regexp {^(smp|rel)_in_data\[(\d+)\]$} $name -> bus bit]} {
        lappend pairs $name ${bus}_out_data\[$bit\]
      }
    }
    set buses 0
    foreach {west east} $pairs {
      set west_term [$block findBTerm $west]
      set east_term [$block findBTerm $east]
      if {$west_term eq "NULL" || $east_term eq "NULL"} {
        lappend wrong "$west or $east missing"
        continue
      }
      incr buses
      if {[pin_side $west_term] ne "west" || [pin_side $east_term] ne "east" ||
          abs([pin_offset $west_term] - [pin_offset $east_term]) > 0.0005 ||
          [pin_layers $west_term] ne [pin_layers $east_term] ||
          [lsearch -exact {M4 M6} [pin_layers $west_term]] < 0} {
        lappend wrong "$west/$east ([pin_side $west_term] [pin_layers $west_term] [format %.3f [pin_offset $west_term]], [pin_side $east_term] [pin_layers $east_term] [format %.3f [pin_offset $east_term]])"
      }
    }
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[$bterm getSigType] in {POWER GROUND} || [regexp {^(smp|rel)_} $name]} {
        continue
      }
      incr signals
      if {[pin_side $bterm] ne "north"} {
        lappend wrong "$name ([pin_side $bterm])"
      }
    }
    set detail "$buses bus pin pairs, $signals other pins, [llength $wrong] wrong"
  }
  if {[llength $wrong] > 0} {
    append detail ", such as [lindex $wrong 0]"
  }
  verdict "pin sides" [expr {[llength $wrong] == 0 && ($signals > 0)}] $detail
}

# Macro orientation
item "macro orientation" {
  set macros [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set inst
  }]
  if {$level eq "sova_tile"} {
    verdict "macro orientation" [expr {[llength $macros] == 0}] "[llength $macros] macros, the tile holds none"
  } else {
    set centre [expr {([$die xMin] + [$die xMax]) / 2.0}]
    set wrong {}
    set count 0
    foreach inst $macros {
      incr count
      set master [$inst getMaster]
      set box [$inst getBBox]
      set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set orient [$inst getOrient]
      if {[$master getName] eq "sova_tile"} {
        set want [expr {$middle < $centre ? "R0" : "MY"}]
        if {$orient ne $want} {
          lappend wrong "[$inst getName] $orient for $want"
        }
        continue
      }
      # Signal pins of an SRAM face the centre line
      set pin_x {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        set found [$iterm getAvgXY]
        if {[lindex $found 0]} {
          lappend pin_x [lindex $found 1]
        }
      }
      if {[llength $pin_x] == 0} {
        lappend wrong "[$inst getName] has no signal pin shapes"
        continue
      }
      set pins [expr {[tcl::mathop::+ {*}$pin_x] / double([llength $pin_x])}]
      if {($pins - $middle) * ($centre - $middle) <= 0} {
        lappend wrong "[$inst getName] ($orient) faces away from the centre"
      }
    }
    set detail "$count macros, [llength $wrong] wrong"
    if {[llength $wrong] > 0} {
      append detail ", such as [lindex $wrong 0]"
    }
    verdict "macro orientation" [expr {[llength $wrong] == 0 && $count == 24}] $detail
  }
}

# Scan flops
# Every flop is a scan flop with its enable on scan_en; the chains are
# stitched after the first placement and held by their own check.
item "scan flops" {
  set plain {}
  set scan 0
  set loose {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^DFF} $name]} {
      lappend plain [$inst getName]
    } elseif {[regexp {^SDF} $name]} {
      incr scan
      set net [[$inst findITerm SE] getNet]
      if {$net eq "NULL"} {
        lappend loose [$inst getName]
      }
    }
  }
  set detail "$scan scan flops, [llength $plain] plain flops, [llength $loose] with SE open"
  verdict "scan flops" [expr {$scan > 0 && [llength $plain] == 0 && [llength $loose] == 0}] $detail
}

puts "$items items, $failures failed"
if {$failures > 0 || $items == 0} {
  exit 1
}
