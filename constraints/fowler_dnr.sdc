# MODE
set mode func
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "unknown mode $mode"
}

# CLOCKS
# Times are in ps and loads in fF, the units of the ASAP7 cell Liberty.
if {$mode eq "func"} {
    set clk_period 941.18
    set ctrl_divide 2
} else {
    set clk_period 10000.0
    set ctrl_divide 1
}
create_clock -name clk -period $clk_period [get_ports clk]

# ctrl_clk comes from the chip's divider on clk, so it is a generated clock of clk and every crossing is timed as
# synchronous. The tester runs both clocks from one source at the shift rate, hence divide by 1 there.
create_generated_clock -name ctrl_clk -source [get_ports clk] -divide_by $ctrl_divide [get_ports ctrl_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they take twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# SCAN ENABLE
# The flow times one netlist for both modes with scan_en free, because OpenSTA passes no clock edge through an ICG
# whose test enable is held at 1, and the shift paths would then get no hold repair.
if {![info exists ::leave_scan_en_free] || !$::leave_scan_en_free} {
    # Functional mode holds scan_en low and shift mode holds it high, as the tester drives it.
    set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]
} else {
    # scan_en is static in functional mode and switches only at the shift rate, so the flow times its setup against
    # the shift budget (10 ns less 4 ns outside the block) and not against the functional clocks. Hold is kept.
    set_max_delay 6000 -from [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set at_clk [at_mean_arrival clk]
set at_ctrl_clk [at_mean_arrival ctrl_clk]

set stream_in [get_ports {s_axis_tdata[*] s_axis_tuser s_axis_tlast s_axis_tvalid}]
set stream_in_ready [get_ports s_axis_tready]
set stream_out [get_ports {m_axis_tdata[*] m_axis_tuser m_axis_tlast m_axis_tvalid}]
set stream_out_ready [get_ports m_axis_tready]
set core_inputs [get_ports {rst_n scan_en scan_in[*]}]
set core_outputs [get_ports {scan_out[*]}]
set control_inputs [get_ports {axil_awaddr[*] axil_awvalid axil_wdata[*] axil_wstrb[*] axil_wvalid axil_bready
                               axil_araddr[*] axil_arvalid axil_rready}]
set control_outputs [get_ports {axil_awready axil_wready axil_bresp[*] axil_bvalid axil_arready axil_rdata[*]
                                axil_rresp[*] axil_rvalid irq}]
set control_reset [get_ports ctrl_rst_n]

if {$mode eq "func"} {
    # Input stream, west edge
    set_input_delay {*}$at_clk -max 425 $stream_in
    set_input_delay {*}$at_clk -min 0 $stream_in
    set_output_delay {*}$at_clk -max 425 $stream_in_ready
    set_output_delay {*}$at_clk -min 0 $stream_in_ready

    # Output stream, east edge
    set_input_delay {*}$at_clk -max 470 $stream_out_ready
    set_input_delay {*}$at_clk -min 0 $stream_out_ready
    set_output_delay {*}$at_clk -max 470 $stream_out
    set_output_delay {*}$at_clk -min 0 $stream_out

    # Core reset and scan
    set_input_delay {*}$at_clk -max 470 $core_inputs
    set_input_delay {*}$at_clk -min 0 $core_inputs
    set_output_delay {*}$at_clk -max 470 $core_outputs
    set_output_delay {*}$at_clk -min 0 $core_outputs

    # AXI4-Lite and interrupt, north edge
    set_input_delay {*}$at_ctrl_clk -max 1000 $control_inputs
    set_input_delay {*}$at_ctrl_clk -min 0 $control_inputs
    set_output_delay {*}$at_ctrl_clk -max 1000 $control_outputs
    set_output_delay {*}$at_ctrl_clk -min 0 $control_outputs

    # Control reset
    set_input_delay {*}$at_ctrl_clk -max 470 $control_reset
    set_input_delay {*}$at_ctrl_clk -min 0 $control_reset
} else {
    # Scan shift, every port
    set_input_delay {*}$at_clk -max 4000 [concat $stream_in $stream_out_ready $core_inputs]
    set_input_delay {*}$at_clk -min 0 [concat $stream_in $stream_out_ready $core_inputs]
    set_output_delay {*}$at_clk -max 4000 [concat $stream_in_ready $stream_out $core_outputs]
    set_output_delay {*}$at_clk -min 0 [concat $stream_in_ready $stream_out $core_outputs]
    set_input_delay {*}$at_ctrl_clk -max 4000 [concat $control_inputs $control_reset]
    set_input_delay {*}$at_ctrl_clk -min 0 [concat $control_inputs $control_reset]
    set_output_delay {*}$at_ctrl_clk -max 4000 $control_outputs
    set_output_delay {*}$at_ctrl_clk -min 0 $control_outputs
}
