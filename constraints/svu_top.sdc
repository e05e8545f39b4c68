# Vector unit constraints

source /opt/signoff/sdc.tcl

# Select the mode
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
set core_period [dict get {func 1000 scan_shift 10000} $mode]
set lite_period [dict get {func 2000 scan_shift 10000} $mode]

# Core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# AXI4-Lite clock
# lite_clk comes from a divider outside the unit, and each of its edges
# follows a core_clk edge by 0 to 100 ps. Model that offset as source
# latency, so that the crossing paths are timed over the whole range in
# both directions. The clocks are synchronous and every crossing is timed.
create_clock -name lite_clk -period $lite_period [get_ports lite_clk]
set_clock_latency -source -early 0 [get_clocks lite_clk]
set_clock_latency -source -late 100 [get_clocks lite_clk]
set_clock_uncertainty -setup 30 [get_clocks lite_clk]
set_clock_uncertainty -hold 8 [get_clocks lite_clk]

# Hold scan enable by mode
# The flow sets no mode and leaves scan_en free, so that its tree is built
# and the shift paths get hold repair in the same session.
if {[info exists ::env(SIGNOFF_MODE)]} {
    # Shift with scan_en high, run with it low
    set_case_analysis [expr {$mode eq "scan_shift"}] [get_ports scan_en]

    # Hold the north tiles' scan enable alike
    # It reaches them through the south tiles' feedthrough, whose timing
    # model has no function, so the constant does not pass that macro.
    set_case_analysis [expr {$mode eq "scan_shift"}] [get_pins -hierarchical {*u_north/scan_en}]
}

# Derate cells and nets for variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the SRAMs further
# The kit gives the fakeram a typical view only, so its delays carry 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# Limit slew and fanout
set_max_transition 250 [current_design]
set_max_fanout 32 [current_design]

# Drive inputs and load outputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Fill port
set core_edge [at_mean_arrival core_clk]
set_input_delay {*}$core_edge -max 400 [get_ports {fill_tvalid fill_tdata[*] fill_tlast}]
set_input_delay {*}$core_edge -min 0 [get_ports {fill_tvalid fill_tdata[*] fill_tlast}]
set_output_delay {*}$core_edge -max 400 [get_ports fill_tready]
set_output_delay {*}$core_edge -min 0 [get_ports fill_tready]

# Result port
set_input_delay {*}$core_edge -max 450 [get_ports result_tready]
set_input_delay {*}$core_edge -min 0 [get_ports result_tready]
set_output_delay {*}$core_edge -max 450 [get_ports {result_tvalid result_tdata[*] result_tlast}]
set_output_delay {*}$core_edge -min 0 [get_ports {result_tvalid result_tdata[*] result_tlast}]

# Core reset
set_input_delay {*}$core_edge -max 500 [get_ports core_rst_n]
set_input_delay {*}$core_edge -min 0 [get_ports core_rst_n]

# AXI4-Lite port, interrupt and reset
set lite_edge [at_mean_arrival lite_clk]
set lite_inputs [get_ports {axil_* lite_rst_n} -filter "direction == input"]
set lite_outputs [get_ports {axil_* irq} -filter "direction == output"]
set_input_delay {*}$lite_edge -max 1000 $lite_inputs
set_input_delay {*}$lite_edge -min 0 $lite_inputs
set_output_delay {*}$lite_edge -max 1000 $lite_outputs
set_output_delay {*}$lite_edge -min 0 $lite_outputs

# Scan ports
# Chain 34 runs on lite_clk, so its ports count from that clock. Against
# core_clk they made a crossing into the lite chain that nothing bounds
# (run R11).
set core_scan_names {}
for {set chain 0} {$chain < 34} {incr chain} {
    lappend core_scan_names "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set core_scan_inputs [get_ports [lsearch -all -inline $core_scan_names scan_in*]]
set core_scan_outputs [get_ports [lsearch -all -inline $core_scan_names scan_out*]]
set lite_scan_inputs [get_ports {scan_in[34]}]
set lite_scan_outputs [get_ports {scan_out[34]}]

# Budget scan data at the shift period in the flow
# Scan data moves only at the shift period, where sign-off times it. The
# flow sets no mode, and at the functional period the wires to the far
# tiles failed setup, so repair took their buffers out (run R11). Outside
# sign-off the maximum budgets move back by the difference of the
# periods, as for scan_en.
set shift_period 10000
set scan_max [expr {0.3 * $core_period}]
set lite_scan_max [expr {0.3 * $lite_period}]
if {![info exists ::env(SIGNOFF_MODE)]} {
    set scan_max [expr {0.3 * $shift_period - ($shift_period - $core_period)}]
    set lite_scan_max [expr {0.3 * $shift_period - ($shift_period - $lite_period)}]
}
set_input_delay {*}$core_edge -max $scan_max $core_scan_inputs
set_input_delay {*}$core_edge -min 0 $core_scan_inputs
set_output_delay {*}$core_edge -max $scan_max $core_scan_outputs
set_output_delay {*}$core_edge -min 0 $core_scan_outputs
set_input_delay {*}$lite_edge -max $lite_scan_max $lite_scan_inputs
set_input_delay {*}$lite_edge -min 0 $lite_scan_inputs
set_output_delay {*}$lite_edge -max $lite_scan_max $lite_scan_outputs
set_output_delay {*}$lite_edge -min 0 $lite_scan_outputs

# Scan enable
# scan_en changes only while the clocks run at the shift period, so the
# flow, which leaves it free, gives its paths that period: it may arrive
# 9 ns before the edge. Sign-off holds it constant in both modes.
set_input_delay {*}$core_edge -max -9000 [get_ports scan_en]
set_input_delay {*}$core_edge -min 0 [get_ports scan_en]
