# Deliberately wrong copy of a placed tile for the floorplan check: one pin
# moves from the east edge to the north edge
set lefs [concat $::env(TECH_LEF) $::env(SC_LEF)]
if {[info exists ::env(ADDITIONAL_LEFS)]} {
  lappend lefs {*}$::env(ADDITIONAL_LEFS)
}
foreach lef $lefs {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set die [$block getDieArea]
set bterm [$block findBTerm $::env(BAD_PIN)]
if {$bterm eq "NULL"} {
  error "no port $::env(BAD_PIN)"
}
foreach bpin [$bterm getBPins] {
  odb::dbBPin_destroy $bpin
}

# M5 runs north to south, so a pin there sits on the north edge
set layer [[ord::get_db_tech] findLayer M5]
set width [$layer getWidth]
set x [expr {([$die xMin] + [$die xMax]) / 2 / 48 * 48 + 12}]
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer [expr {$x - $width / 2}] [expr {[$die yMax] - 10 * $width}] \
  [expr {$x + $width / 2}] [$die yMax]
$bpin setPlacementStatus FIRM

write_def $::env(BAD_DEF)
