# Tile pins on the east edge, in the order of the data flow

# North to south: the window port faces the window SRAM above, the collector
# port the collector SRAM below, and clock, reset, configuration and scan
# sit between them.
set groups {
  win_data* win_tag* win_slot* win_pair* win_align* win_absent win_start win_valid
  wrq_valid wrq_addr* wrq_tag*
  cfg_level* cfg_shift*
  clk rst_n scan_en scan_in* scan_out*
  col_rd_valid col_rd_slot* col_rd_align*
  col_valid col_addr* col_data*
}
set gap 4

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Pins of each group, highest bit first
set order {}
set placed {}
foreach pattern $groups {
  set group {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name] && [lsearch -exact $placed $name] < 0} {
      set index 0
      regexp {\[(\d+)\]$} $name -> index
      lappend group [list $name $index]
    }
  }
  if {[llength $group] == 0} {
    utl::error FLW 920 "pins: no port matches $pattern"
  }
  set group [lsort -integer -decreasing -index 1 $group]
  foreach item $group {
    lappend order [lindex $item 0]
    lappend placed [lindex $item 0]
  }
  lappend order ""
}
set order [lrange $order 0 end-1]

set missing [expr {[llength [$block getBTerms]] - [llength $placed]}]
if {$missing != 0} {
  utl::error FLW 921 "pins: $missing ports are in no group"
}

# Slots on M4 tracks over the core height, a gap of empty slots between groups
set layer [[ord::get_db_tech] findLayer M4]
set die [$block getDieArea]
set core [$block getCoreArea]
lassign [[$block findTrackGrid $layer] getGridPatternY 0] track_offset track_count track_pitch
set track_offset [expr {$track_offset / double($dbu)}]
set track_pitch [expr {$track_pitch / double($dbu)}]
set low [expr {[$core yMin] / double($dbu)}]
set high [expr {[$core yMax] / double($dbu)}]
set slots 0
foreach name $order {
  incr slots [expr {$name eq "" ? $gap : 1}]
}
set pitch [expr {($high - $low) / $slots}]
if {$pitch < 2 * $track_pitch} {
  utl::error FLW 922 "pins: [llength $placed] pins need [expr {2 * $track_pitch * $slots}] um of edge, the core has [expr {$high - $low}]"
}

set x [expr {[$die xMax] / double($dbu)}]
set width [expr {[$layer getWidth] / double($dbu)}]
set slot 0
foreach name $order {
  if {$name eq ""} {
    incr slot $gap
    continue
  }
  set y [expr {$high - ($slot + 0.5) * $pitch}]
  set y [expr {$track_offset + round(($y - $track_offset) / $track_pitch) * $track_pitch}]
  place_pin -pin_name $name -layer M4 -location [list $x $y] \
    -pin_size [list [expr {10 * $width}] $width] -force_to_die_boundary
  incr slot
}
utl::info FLW 923 "pins: [llength $placed] pins on the east edge, [format %.3f $pitch] um apart"
