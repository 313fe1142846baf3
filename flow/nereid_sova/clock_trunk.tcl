# Clock trunk and row taps of nereid_sova, ahead of the tree builder

source $::env(FLOW_COMMON)/clock_wires.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set spine_x [expr { double([$die xCenter]) / $dbu }]

proc um { value } {
  return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

# Tile rows from the tiles' places, south first
set row_tiles [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "sova_tile" } {
    continue
  }
  set box [$inst getBBox]
  dict lappend row_tiles [expr { round([um [$box yMin]]) }] $inst
}
set rows {}
foreach bottom [lsort -integer [dict keys $row_tiles]] {
  set tiles [dict get $row_tiles $bottom]
  set box [[lindex $tiles 0] getBBox]
  lappend rows [list [um [$box yCenter]] $tiles]
}
if { [llength $rows] != 4 } {
  utl::error FLW 970 "clock trunk: expected 4 tile rows, found [llength $rows]"
}

# A clock buffer at a place on the spine, driving a net named after it.
# The net takes a suffix, because Verilog readers refuse a cell and a wire
# of one name.
proc clock_buffer { name master x y input } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr { round($x * $dbu) - $width / 2 }] [expr { round($y * $dbu) }]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  [$inst findITerm Y] connect $output
  $output setSigType CLOCK
  lappend ::clock_trunk_cells $name
  return $output
}

set trunk_cell BUFx16f_ASAP7_75t_L
set ::clock_trunk_cells {}

# Loads of clk before the trunk takes them over
set clk_net [[$block findBTerm clk] getNet]
set loads {}
foreach iterm [$clk_net getITerms] {
  if { [$iterm isInputSignal] } {
    lappend loads $iterm
  }
}
foreach iterm $loads {
  $iterm disconnect
}

# Trunk from the pin down the spine to the middle of the rows, one buffer
# below the pin and the rest spaced evenly
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_y [um [$pin_box yMin]]
set root_y [expr { ([lindex $rows 1 0] + [lindex $rows 2 0]) / 2 }]
set spacing $::env(TOP_TRUNK_SPACING)
set steps [expr { int(ceil(($pin_y - $root_y) / $spacing)) }]
set net $clk_net
set y [expr { $pin_y - 2.0 }]
for {set step 0} {$step < $steps} {incr step} {
  set net [clock_buffer clk_trunk_$step $trunk_cell $spine_x $y $net]
  set y [expr { $y - ($y - $root_y) / ($steps - $step) }]
}

# The rows stand in one column, so the H-tree folds into a binary tree
# along the spine: each buffer sits midway between the two halves below
# it, and every tap is the same length of wire from the root.
proc branch { name rows input } {
  set x $::clock_spine_x
  set centres [lmap row $rows { lindex $row 0 }]
  set y [expr { ([tcl::mathfunc::min {*}$centres] + [tcl::mathfunc::max {*}$centres]) / 2 }]
  if { [llength $rows] == 1 } {
    set number [lsearch -exact $::clock_rows [lindex $rows 0]]
    dict set ::clock_taps $number [clock_buffer clk_tap_$number $::clock_trunk_cell $x $y $input]
    return
  }
  set net [clock_buffer $name $::clock_trunk_cell $x $y $input]
  set half [expr { [llength $rows] / 2 }]
  branch ${name}0 [lrange $rows 0 [expr { $half - 1 }]] $net
  branch ${name}1 [lrange $rows $half end] $net
}
set ::clock_spine_x $spine_x
set ::clock_rows $rows
set ::clock_trunk_cell $trunk_cell
set ::clock_taps [dict create]
branch clk_htree $rows $net

# Clock gates of each row hang on a feed of their own from the root of the
# H-tree, a stage ahead of the taps. Behind a gate, its own tree takes 90
# to 150 ps, so the feed brings every gate in early and the balance after
# the tree delays each one to the mean of the ungated flops.
set root_net [$block findNet clk_htree_net]
set feeds [dict create]
dict for {number tap} $::clock_taps {
  set y [lindex $rows $number 0]
  dict set feeds $number [clock_buffer clk_gates_$number $trunk_cell [expr { $spine_x + 2.0 }] $y $root_net]
}

# Each load goes to the tap or gate feed of the row band that holds it.
# Bands end midway between row centres, and the north strip belongs to the
# top row. SRAM clock pins stay open for now, because the tree builder
# would put them on a macro tree of their own. They join the register tree
# after it.
set open_srams 0
foreach iterm $loads {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if { [string match fakeram7_* $master] } {
    incr open_srams
    continue
  }
  set y [um [[$inst getBBox] yCenter]]
  set number 0
  for {set row 1} {$row < [llength $rows]} {incr row} {
    if { $y > ([lindex $rows [expr { $row - 1 }] 0] + [lindex $rows $row 0]) / 2 } {
      set number $row
    }
  }
  if { [string match ICG* $master] } {
    $iterm connect [dict get $feeds $number]
  } else {
    $iterm connect [dict get $::clock_taps $number]
  }
}

# The trunk cells keep their sizes
foreach name $::clock_trunk_cells {
  if { [regexp {^clk_(trunk_|htree)} $name] } {
    set_dont_touch [get_cells $name]
  }
}
global_connect

# Nets the tree builder works on: the four taps, the four gate feeds,
# every gated clock and pclk. Left out of the list, a gated net gets no
# tree at all.
set tree_nets {}
foreach number [lsort -integer [dict keys $::clock_taps]] {
  lappend tree_nets [[dict get $::clock_taps $number] getName] [[dict get $feeds $number] getName]
}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
lappend tree_nets [[[$block findBTerm pclk] getNet] getName]

set ::env(CTS_ARGS) [list -clk_nets $tree_nets -buf_list $::env(TOP_CLOCK_CELLS) \
  -max_skew $::env(TOP_CLOCK_SKEW) -sink_clustering_size $::env(CTS_CLUSTER_SIZE)]
puts "Clock trunk: $steps trunk buffers, [dict size $::clock_taps] taps and gate feeds, [llength $tree_nets] nets for the tree, $open_srams SRAM clock pins open"
