# Mindanao-SCHED, functional mode (ps, fF)

set core_period 1219.5
set fabric_period 4000.0

# Wires between the clocks, and from the asynchronous reset, are bounded by
# one core period at 820 MHz.
set crossing_bound 1219.5

# core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# fabric clock
create_clock -name hclk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Scan is off in functional operation, so shift enable and test mode are held low.
set_case_analysis 0 [get_ports scan_en]
# test_mode low keeps the reset synchronizers and the clock gates' enables in use.
set_case_analysis 0 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# neighbours' drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_inputs]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival hclk]

# descriptor in, from the match stage
set_input_delay {*}$core_outside -max [expr {0.40 * $core_period}] [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {desc_valid desc_data[*]}]
set_output_delay {*}$core_outside -max [expr {0.40 * $core_period}] [get_ports desc_ready]
set_output_delay {*}$core_outside -min 0 [get_ports desc_ready]

# issue out, to the stateful ALU array
set_output_delay {*}$core_outside -max [expr {0.40 * $core_period}] [get_ports {issue_valid issue_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {issue_valid issue_data[*]}]
set_input_delay {*}$core_outside -max [expr {0.40 * $core_period}] [get_ports issue_credit]
set_input_delay {*}$core_outside -min 0 [get_ports issue_credit]

# write-back in
set_input_delay {*}$core_outside -max [expr {0.45 * $core_period}] [get_ports {wb_valid wb_tag[*] wb_result[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {wb_valid wb_tag[*] wb_result[*]}]

# retire out, to the next stage
set_output_delay {*}$core_outside -max [expr {0.50 * $core_period}] [get_ports {retire_valid retire_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {retire_valid retire_data[*]}]
set_input_delay {*}$core_outside -max [expr {0.50 * $core_period}] [get_ports retire_ready]
set_input_delay {*}$core_outside -min 0 [get_ports retire_ready]

# AHB-Lite slave. The release of hresetn is synchronous to hclk and timed
# with it, and its assertion passes a synchronizer.
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready hresetn}]
set_input_delay {*}$fabric_outside -max 2000 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 2000 [get_ports {hrdata[*] hreadyout hresp}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {hrdata[*] hreadyout hresp}]

# Scan ports have no budget in this mode. scan_in is tied low in functional
# operation, and scan_out only follows the last flop of its chain, which nobody
# samples here, so we bound it by one core period.
set_case_analysis 0 [get_ports {scan_in[*]}]
set_max_delay -to [get_ports {scan_out[*]}] $core_period

# Asynchronous core reset. core_rst_n reaches only the first stage of the
# reset synchronizer while test_mode is low, so we bound its wire there.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] $crossing_bound
set_false_path -hold -from [get_ports core_rst_n]

# CSR bridge, fabric to core. The request and the fabric reset copy enter
# two-flop synchronizers, so only the hclk paths into the first stage are
# bounded. The synchronizers' own resets stay timed on the core clock.
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_pins {u_csr/u_request_sync/stage1*/D u_csr/u_fabric_reset_sync/stage1*/D}] $crossing_bound
set_false_path -hold -from [get_clocks hclk] -to [get_pins {u_csr/u_request_sync/stage1*/D u_csr/u_fabric_reset_sync/stage1*/D}]
# The held address, write flag and data are loaded before the request rises and
# stay still until the acknowledge, and the core copies them only after its
# synchronizer has seen the request. One core period bounds their wires.
set_max_delay -ignore_clock_latency -from [get_cells {u_csr/held_select* u_csr/held_write* u_csr/held_data*}] -to [get_clocks core_clk] $crossing_bound
set_false_path -hold -from [get_cells {u_csr/held_select* u_csr/held_write* u_csr/held_data*}] -to [get_clocks core_clk]

# CSR bridge, core to fabric. The acknowledge and the core reset copy enter
# two-flop synchronizers, whose own resets stay timed on hclk.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins {u_csr/u_acknowledge_sync/stage1*/D u_csr/u_core_reset_sync/stage1*/D}] $crossing_bound
set_false_path -hold -from [get_clocks core_clk] -to [get_pins {u_csr/u_acknowledge_sync/stage1*/D u_csr/u_core_reset_sync/stage1*/D}]
# The read data is held from the core's access until the next request, and the
# fabric takes it only after its synchronizer has seen the acknowledge.
set_max_delay -ignore_clock_latency -from [get_cells u_csr/read_data_core*] -to [get_clocks hclk] $crossing_bound
set_false_path -hold -from [get_cells u_csr/read_data_core*] -to [get_clocks hclk]
