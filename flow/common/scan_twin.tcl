# Scan flop for each plain flop of the ASAP7 library

# DFFHQNxN and DFFLQNxN become SDFHxN and SDFLxN of the same size and Vt.
# Both drive QN from the captured value, so the swap keeps the polarity.
# An empty answer means the cell is no flop that can be swapped.
proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> edge size vt]} {
    return SDF${edge}x${size}_ASAP7_75t_$vt
  }
  return ""
}

# Flops that need a scan twin and have none in the library
proc lacks_scan_twin {master_name} {
  expr {[regexp {^DFF} $master_name] && [scan_twin $master_name] eq ""}
}
