# nereid_sova constraints, in ps and fF

# Mode
# The sign-off mode files set macro_clk_period and macro_scan_en and then source this file. The
# flow reads it alone, so clk runs at the functional period and scan_en stays free, which lets
# repair see the shift paths and fix their hold.
if {![info exists macro_clk_period]} {
    set macro_clk_period 705
}

# clk
create_clock -name clk -period $macro_clk_period [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# pclk
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 21 [get_clocks pclk]
set_clock_uncertainty -hold 10 [get_clocks pclk]

# Scan enable
if {[info exists macro_scan_en]} {
    # Each sign-off mode holds scan_en at its own value, 0 in func and 1 in shift.
    set_case_analysis $macro_scan_en [get_ports scan_en]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so they take 10% each way.
set srams [get_lib_cells {*/fakeram7_64x256 */fakeram7_128x64}]
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late -cell_delay 1.10 $srams

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 20 [get_ports {smp_out_* rel_out_*}]
set_load 10 [get_ports {apb_rdata* apb_ready apb_slverr scan_out*}]

source /opt/signoff/sdc.tcl

# clk, sample and reliability buses
# The neighbours are abutted copies, so each side of a bus port path gets 250 ps.
set core_clock [at_mean_arrival clk]
set bus_budget 250

set bus_inputs [get_ports {smp_in_* rel_in_*}]
set_input_delay {*}$core_clock -max $bus_budget $bus_inputs
set_input_delay {*}$core_clock -min 0 $bus_inputs

set bus_outputs [get_ports {smp_out_* rel_out_*}]
set_output_delay {*}$core_clock -max $bus_budget $bus_outputs
set_output_delay {*}$core_clock -min 0 $bus_outputs

# clk, scan ports at 40% of the mode's clk period
set scan_budget [expr {0.4 * $macro_clk_period}]

set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$core_clock -max $scan_budget $scan_inputs
set_input_delay {*}$core_clock -min 0 $scan_inputs

set_output_delay {*}$core_clock -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]

# pclk, APB
set apb_clock [at_mean_arrival pclk]
set apb_budget 4000

set apb_inputs [get_ports {apb_sel apb_enable apb_write apb_addr* apb_wdata*}]
set_input_delay {*}$apb_clock -max $apb_budget $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs

set apb_outputs [get_ports {apb_rdata* apb_ready apb_slverr}]
set_output_delay {*}$apb_clock -max $apb_budget $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# Crossings and asynchronous inputs
# Each reset input and each signal of the two handshakes gets a maximum delay of one clk period,
# counted without clock latency, so that data held under a handshake settles before the
# synchronized request samples it. Its hold check is cut, because the two sides have no fixed
# phase and the synchronizer or the handshake absorbs any arrival.
set crossing_bound $macro_clk_period

# Reset inputs
# rst_n may fall at any time and enters the core's reset synchronizer alone.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n] -to [get_pins u_reset.u_core_sync.first_stage*/D]
# rst_n has no fixed phase to clk, so its hold check is cut.
set_false_path -hold -from [get_ports rst_n] -to [get_pins u_reset.u_core_sync.first_stage*/D]

# presetn may fall at any time and enters the APB reset synchronizer alone.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports presetn] -to [get_pins u_reset.u_apb_sync.first_stage*/D]
# presetn has no fixed phase to pclk, so its hold check is cut.
set_false_path -hold -from [get_ports presetn] -to [get_pins u_reset.u_apb_sync.first_stage*/D]

# presetn also enters a clk synchronizer, which keeps the core from taking snapshots during the
# APB reset.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports presetn] -to [get_pins u_reset.u_apb_core_sync.first_stage*/D]
# presetn has no fixed phase to clk, so its hold check is cut.
set_false_path -hold -from [get_ports presetn] -to [get_pins u_reset.u_apb_core_sync.first_stage*/D]

# Configuration handshake
# The APB side's request enters a clk synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells u_cfgsync.cfg_req*] -to [get_pins u_cfgsync.u_cfg_req_sync.first_stage*/D]
# The request has no fixed phase to clk, so its hold check is cut.
set_false_path -hold -from [get_cells u_cfgsync.cfg_req*] -to [get_pins u_cfgsync.u_cfg_req_sync.first_stage*/D]

# The core's acknowledge enters a pclk synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells u_cfgsync.cfg_ack*] -to [get_pins u_cfgsync.u_cfg_ack_sync.first_stage*/D]
# The acknowledge has no fixed phase to pclk, so its hold check is cut.
set_false_path -hold -from [get_cells u_cfgsync.cfg_ack*] -to [get_pins u_cfgsync.u_cfg_ack_sync.first_stage*/D]

# The snapshot is held from before the request rises until the acknowledge has risen, and
# the core takes it only on the synchronized request, at least two clk cycles later.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells u_cfgsync.cfg_hold*] -to [get_pins {u_cfgsync.snap_enable*/D u_cfgsync.snap_fields*/D}]
# The snapshot is stable whenever the core samples it, so its hold check is cut.
set_false_path -hold -from [get_cells u_cfgsync.cfg_hold*] -to [get_pins {u_cfgsync.snap_enable*/D u_cfgsync.snap_fields*/D}]

# Status handshake
# The core's request enters a pclk synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells u_cfgsync.sts_req*] -to [get_pins u_cfgsync.u_sts_req_sync.first_stage*/D]
# The request has no fixed phase to pclk, so its hold check is cut.
set_false_path -hold -from [get_cells u_cfgsync.sts_req*] -to [get_pins u_cfgsync.u_sts_req_sync.first_stage*/D]

# The APB side's acknowledge enters a clk synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells u_cfgsync.sts_ack*] -to [get_pins u_cfgsync.u_sts_ack_sync.first_stage*/D]
# The acknowledge has no fixed phase to clk, so its hold check is cut.
set_false_path -hold -from [get_cells u_cfgsync.sts_ack*] -to [get_pins u_cfgsync.u_sts_ack_sync.first_stage*/D]

# Status and counters are held while the request is up, and the APB side takes them, and
# the core's wish for a snapshot, only on the synchronized request.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells u_cfgsync.sts_hold*] -to [get_pins {u_cfgsync.status_*/D u_cfgsync.cfg_pending*/D}]
# The status word is stable whenever the APB side samples it, so its hold check is cut.
set_false_path -hold -from [get_cells u_cfgsync.sts_hold*] -to [get_pins {u_cfgsync.status_*/D u_cfgsync.cfg_pending*/D}]

# Scan paths in func
# In func scan_en is 0, so no flop takes its SI pin and the scan paths carry nothing. In shift both
# clocks are the tester's one clock and every scan path is timed. The lockup latches exist only
# once the layout flow has stitched the chains.
if {![info exists macro_scan_en] || !$macro_scan_en} {
    # Each scan_in port reaches only a tile's chain input, which with scan_en at 0 reaches no
    # register of the tile: its equivalence proof holds scan_en at 0 against RTL that never reads
    # scan_in. The setup check is cut, and the hold check stays.
    set_false_path -setup -from [get_ports scan_in*]

    # The pclk segment ends in scan_lockup, on pclk, which feeds a clk flop, and it is led by
    # scan_lockup_clk, on clk. The two functional periods have no common edge, so each latch
    # output is bounded like the other crossings.
    set scan_lockup [get_cells -quiet scan_lockup]
    if {[llength $scan_lockup]} {
        set_max_delay $crossing_bound -ignore_clock_latency -from $scan_lockup -to [get_clocks clk]
        # The latch has no fixed phase to clk, so its hold check is cut.
        set_false_path -hold -from $scan_lockup -to [get_clocks clk]
    }
    set scan_lockup_clk [get_cells -quiet scan_lockup_clk]
    if {[llength $scan_lockup_clk]} {
        set_max_delay $crossing_bound -ignore_clock_latency -from $scan_lockup_clk -to [get_clocks pclk]
        # The latch has no fixed phase to pclk, so its hold check is cut.
        set_false_path -hold -from $scan_lockup_clk -to [get_clocks pclk]
    }
}
