# Scan chains by location, after the first global placement

# The ASAP7 scan flops have QN only, so every stage inverts: flop k of a
# chain, counted from 1 at scan_in, holds the bit shifted in when k is odd
# and its complement when k is even. Chains are therefore kept to an even
# length, and an odd one gets an inverter ahead of its output buffer, so
# scan_out repeats scan_in as many cycles later as the chain is long.

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set in_prefix scan_in
set out_prefix scan_out
set buffer_master [$db findMaster BUFx4_ASAP7_75t_R]
set inverter_master [$db findMaster INVx2_ASAP7_75t_R]
set strip_height 2.2

# Scan ports, pairs of scan_in[i] and scan_out[i]
set chains 0
while {[$block findBTerm "$in_prefix\[$chains\]"] ne "NULL"} {
  if {[$block findBTerm "$out_prefix\[$chains\]"] eq "NULL"} {
    utl::error FLW 940 "scan stitch: $in_prefix\[$chains\] has no $out_prefix\[$chains\]"
  }
  incr chains
}
if {$chains == 0} {
  utl::error FLW 941 "scan stitch: no $in_prefix ports"
}

# Scan flops and their centres
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} {
    continue
  }
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    utl::error FLW 942 "scan stitch: [$inst getName] is stitched already"
  }
  set box [$inst getBBox]
  lappend flops [list $inst [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
}
set total [llength $flops]
if {$total < 2 * $chains} {
  utl::error FLW 943 "scan stitch: $total scan flops for $chains chains"
}

# Chain lengths, even and within two of each other
set length [expr {2 * ($total / (2 * $chains))}]
set lengths [lrepeat $chains $length]
set left [expr {$total - $chains * $length}]
for {set chain 0} {$left > 0} {incr chain} {
  set step [expr {$left >= 2 ? 2 : 1}]
  lset lengths $chain [expr {[lindex $lengths $chain] + $step}]
  incr left -$step
}

# Bands from north to south, one a chain; the northmost pins take the
# northmost band
set flops [lsort -real -decreasing -index 2 $flops]
set bands {}
set first 0
foreach length $lengths {
  lappend bands [lrange $flops $first [expr {$first + $length - 1}]]
  incr first $length
}
set bands [lreverse $bands]

# Order inside a band
# Strips of equal count are walked east to west and back, and an even
# number of strips brings the chain back to the pins on the east edge.
proc strip_order {band strip_height} {
  set top [lindex $band 0 2]
  set bottom [lindex $band end 2]
  set strips [expr {max(2, 2 * int(round(($top - $bottom) / (2.0 * $strip_height))))}]
  set count [llength $band]
  set order {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set low [expr {$strip * $count / $strips}]
    set high [expr {($strip + 1) * $count / $strips - 1}]
    set direction [expr {$strip % 2 == 0 ? "-decreasing" : "-increasing"}]
    lappend order {*}[lsort -real $direction -index 1 [lrange $band $low $high]]
  }
  return $order
}

# Cell at a port, placed inside the core beside its pin; detailed placement
# makes it legal
proc port_cell {block master name pin_name} {
  set dbu [$block getDbUnitsPerMicron]
  set cell [odb::dbInst_create $block $master $name]
  set pin_box [[lindex [[$block findBTerm $pin_name] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$pin_box xCenter], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$pin_box yCenter], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  return $cell
}

proc new_net {block name} {
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  return $net
}

# Stitch
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [strip_order [lindex $bands $chain] $strip_height]
  set in_name "$in_prefix\[$chain\]"
  set out_name "$out_prefix\[$chain\]"

  # Input buffer
  set in_term [$block findBTerm $in_name]
  set in_net [$in_term getNet]
  if {$in_net eq "NULL"} {
    set in_net [new_net $block $in_name]
    $in_term connect $in_net
  }
  set buffer [port_cell $block $buffer_master "scan_in_buffer_$chain" $in_name]
  [$buffer findITerm A] connect $in_net
  set net [new_net $block "scan_in_buffered_$chain"]
  [$buffer findITerm Y] connect $net

  # Flops, each SI from the QN of the one before
  foreach item $order {
    set flop [lindex $item 0]
    [$flop findITerm SI] connect $net
    set qn [$flop findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [new_net $block "[$flop getName]_scan_q"]
      $qn connect $net
    }
  }

  # An odd chain gets its inverter
  if {[llength $order] % 2 == 1} {
    set inverter [port_cell $block $inverter_master "scan_out_inverter_$chain" $out_name]
    [$inverter findITerm A] connect $net
    set net [new_net $block "scan_out_inverted_$chain"]
    [$inverter findITerm Y] connect $net
  }

  # Output buffer
  # Synthesis ties the unstitched scan outputs low, several on one net,
  # which keeps its other loads and takes a name of its own.
  set out_term [$block findBTerm $out_name]
  set old_net [$out_term getNet]
  if {$old_net ne "NULL"} {
    $out_term disconnect
    if {[$old_net getName] eq $out_name} {
      $old_net rename "${out_prefix}_tie_$chain"
    }
    if {[llength [$old_net getBTerms]] == 0 && [llength [$old_net getITerms]] == 1} {
      set driver [[lindex [$old_net getITerms] 0] getInst]
      if {[regexp {^TIE} [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old_net
      }
    }
  }
  set out_net [new_net $block $out_name]
  $out_term connect $out_net
  set buffer [port_cell $block $buffer_master "scan_out_buffer_$chain" $out_name]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net

  set head [[lindex $order 0 0] getName]
  set tail [[lindex $order end 0] getName]
  utl::info FLW 944 "scan stitch: chain $chain, [llength $order] flops, $head to $tail"
}

# Supplies of the new cells
global_connect

# The timer dropped every exception that named a flop when the swap rebuilt
# it, so the constraints are read again on the stitched netlist.
read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
