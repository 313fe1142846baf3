# sova_tile constraints, in ps and fF

# Mode
# The sign-off mode files set tile_clk_period and tile_scan_en and then source this file. The flow
# reads it alone, so clk runs at the functional period and scan_en stays free, which lets repair see
# the shift paths and fix their hold.
if {![info exists tile_clk_period]} {
    set tile_clk_period 705
}

# clk
create_clock -name clk -period $tile_clk_period [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Scan enable
if {[info exists tile_scan_en]} {
    # Each sign-off mode holds scan_en at its own value, 0 in func and 1 in shift.
    set_case_analysis $tile_scan_en [get_ports scan_en]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
# An output sees about 50 um of wire to the spine (9 fF) and one register pin.
set_load 10 [all_outputs]

# clk ports
# Each port runs about 50 um, over the gap and the SRAM beside the tile, to a top register in the
# spine, and that register's clock-to-output and the wire take about 150 ps at SS. We give the
# outside 40% of the 705 ps period (282 ps), which leaves room there for the port-register windows
# of both levels and leaves the tile about 400 ps from its pin to its own port register.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set port_budget 282

set tile_inputs [get_ports {rst_n cfg_* win_*}]
set_input_delay {*}$outside -max $port_budget $tile_inputs
set_input_delay {*}$outside -min 0 $tile_inputs

set tile_outputs [get_ports {wrq_* col_*}]
set_output_delay {*}$outside -max $port_budget $tile_outputs
set_output_delay {*}$outside -min 0 $tile_outputs

# Scan ports, 40% of the mode's clk period
set scan_budget [expr {0.4 * $tile_clk_period}]
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
