# Talsi-RCU scan shift mode

# Times in ps, capacitance in fF.

# Both clocks run at 10 ns on one waveform and are timed together, so the
# lockup latch path from clk into the service-domain flops is timed as well.
create_clock -name clk -period 10000 -waveform {0 5000} [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name svc_clk -period 10000 -waveform {0 5000} [get_ports svc_clk]
set_clock_uncertainty -setup 150 [get_clocks svc_clk]
set_clock_uncertainty -hold 8 [get_clocks svc_clk]

# propagate once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold scan_en high, because every flop shifts through its scan input.
set_case_analysis 1 [get_ports scan_en]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has only a typical view, so it takes 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set service_arrival [at_mean_arrival svc_clk]
set port_budget [expr {0.40 * 10000}]

# core-domain ports
set core_inputs [get_ports {req_valid req_operand[*] req_dir req_rnd[*] req_tag[*] rsp_ready scan_en scan_in[*]}]
set core_outputs [get_ports {req_ready rsp_valid rsp_result[*] rsp_flags[*] rsp_table_err rsp_tag[*] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_arrival -max $port_budget $core_inputs
set_input_delay {*}$core_arrival -min 0 $core_inputs
set_output_delay {*}$core_arrival -max $port_budget $core_outputs
set_output_delay {*}$core_arrival -min 0 $core_outputs

# service-domain ports; chain 0 ends on the service-domain flops
set service_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set service_outputs [get_ports {reg_ack reg_rdata[*] scan_out[0]}]
set_input_delay {*}$service_arrival -max $port_budget $service_inputs
set_input_delay {*}$service_arrival -min 0 $service_inputs
set_output_delay {*}$service_arrival -max $port_budget $service_outputs
set_output_delay {*}$service_arrival -min 0 $service_outputs

# Drop the hold check from svc_clk to clk. The service-domain flops close
# chain 0 behind the lockup latch and feed no core-domain scan input, so
# every such path ends at a data input or a clock gate's enable, which
# scan_en at 1 leaves unused. The clk to svc_clk paths, the lockup latch's
# included, keep their hold check.
set_false_path -hold -from [get_clocks svc_clk] -to [get_clocks clk]

# Bound the asynchronous resets by one shift period and drop their hold
# check, as in the functional mode. Each reset reaches only the data input
# of its synchroniser's first stage (the sign-off crossing check holds the
# raw resets to such chains), and scan_en at 1 leaves that input unused, so
# the first stage shifts its scan input instead. The zero input delays give
# the first stages a clocked arrival; the maximum delay sets the bound.
set_input_delay {*}$core_arrival 0 [get_ports rst_n]
set_input_delay {*}$service_arrival 0 [get_ports svc_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n svc_rst_n}]
set_false_path -hold -from [get_ports {rst_n svc_rst_n}]
