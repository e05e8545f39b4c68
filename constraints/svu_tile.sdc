# Lane tile constraints

source /opt/signoff/sdc.tcl

# Select the mode
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
set core_period [dict get {func 1000 scan_shift 10000} $mode]

# Core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Hold scan enable by mode
# The flow sets no mode and leaves scan_en free, so that its tree is built
# and the shift paths get hold repair in the same session.
if {[info exists ::env(SIGNOFF_MODE)]} {
    # Shift with scan_en high, run with it low
    set_case_analysis [expr {$mode eq "scan_shift"}] [get_ports scan_en]
}

# Derate cells and nets for variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Limit slew and fanout
set_max_transition 250 [current_design]
set_max_fanout 32 [current_design]

# Drive inputs and load outputs
# The block's timing views are written without a driving cell, because
# the model would count the driver's delay into every arc.
if {![info exists ::env(ABSTRACT_VIEW)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Budget the tile-to-tile hop
# Every port below is registered at the pin, and the register at the far
# end sits in the next tile, the south tile's feedthrough or the top's
# feeders and collector. The hop gets 1000 - 30 = 970 ps. Each side keeps
# 1000 - 30 - 600 = 370 ps from its register to its pin, which leaves the
# channel wire and the receiving tile's clock up to 230 ps.
# Hold: the top's tree brings the eight tile clock pins within 30 ps of
# each other, and 5% early and late derate on its branches, at most 200 ps
# long, adds 20 ps. The sender holds its output 30 + 8 ps after its mean
# arrival and the receiver takes 20 ps more than its own hold check asks,
# 58 ps in all against those 50 (Specification, Timing budgets at the tile
# ports).
set core_edge [at_mean_arrival core_clk]
set hop_max 600
set hop_input_min -20
set hop_output_min -30

# Weight, control and result ports
set south_inputs [get_ports {core_rst_n weight_valid weight_data[*] control_*}]
set south_outputs [get_ports {weight_credit result_valid result_data[*]}]
set_input_delay {*}$core_edge -max $hop_max $south_inputs
set_input_delay {*}$core_edge -min $hop_input_min $south_inputs
set_output_delay {*}$core_edge -max $hop_max $south_outputs
set_output_delay {*}$core_edge -min $hop_output_min $south_outputs

# Activation chain ports
set chain_inputs [get_ports {chain_south_valid chain_south_data[*] chain_west_valid chain_west_data[*] chain_east_ready chain_north_ready}]
set chain_outputs [get_ports {chain_south_ready chain_west_ready chain_east_valid chain_east_data[*] chain_north_valid chain_north_data[*]}]
set_input_delay {*}$core_edge -max $hop_max $chain_inputs
set_input_delay {*}$core_edge -min $hop_input_min $chain_inputs
set_output_delay {*}$core_edge -max $hop_max $chain_outputs
set_output_delay {*}$core_edge -min $hop_output_min $chain_outputs

# Registered feedthrough ports
set through_inputs [get_ports {ft_south_weight_valid ft_south_weight_data[*] ft_north_weight_credit ft_north_result_valid ft_north_result_data[*]}]
set through_outputs [get_ports {ft_south_weight_credit ft_south_result_valid ft_south_result_data[*] ft_north_rst_n ft_north_weight_valid ft_north_weight_data[*] ft_north_control_*}]
set_input_delay {*}$core_edge -max $hop_max $through_inputs
set_input_delay {*}$core_edge -min $hop_input_min $through_inputs
set_output_delay {*}$core_edge -max $hop_max $through_outputs
set_output_delay {*}$core_edge -min $hop_output_min $through_outputs

# Scan ports
# A chain crosses between tiles like any other hop, so it keeps the hop's
# hold budget. Its scan feedthrough wires carry both ends' budgets and
# get 20 + 30 + 8 = 58 ps of delay inside the tile.
set scan_max [expr {0.3 * $core_period}]
set scan_inputs [get_ports {scan_in[*] ft_south_scan_in[*] ft_north_scan_out[*]}]
set scan_outputs [get_ports {scan_out[*] ft_south_scan_out[*] ft_north_scan_in[*] ft_north_scan_en}]
set_input_delay {*}$core_edge -max $scan_max $scan_inputs
set_input_delay {*}$core_edge -min $hop_input_min $scan_inputs
set_output_delay {*}$core_edge -max $scan_max $scan_outputs
set_output_delay {*}$core_edge -min $hop_output_min $scan_outputs

# Scan enable
# scan_en changes only while the clocks run at the shift period, so the
# flow, which leaves it free, gives its paths that period: it may arrive
# 9 ns before the edge. Sign-off holds it constant in both modes.
set_input_delay {*}$core_edge -max -9000 [get_ports scan_en]
set_input_delay {*}$core_edge -min 0 [get_ports scan_en]
