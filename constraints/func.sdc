# Talsi-RCU functional mode

# Times in ps, capacitance in fF.

# core clock
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# service clock
create_clock -name svc_clk -period 5000 [get_ports svc_clk]
set_clock_uncertainty -setup 150 [get_clocks svc_clk]
set_clock_uncertainty -hold 8 [get_clocks svc_clk]

# propagate once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold scan_en low in sign-off. The flow sets SCAN_EN_FREE and leaves it
# free, so the shift paths into the scan inputs get hold repair.
if {![info exists ::env(SCAN_EN_FREE)] || !$::env(SCAN_EN_FREE)} {
  set_case_analysis 0 [get_ports scan_en]
}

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

# request and result ports on clk
set request_inputs [get_ports {req_valid req_operand[*] req_dir req_rnd[*] req_tag[*] rsp_ready}]
set request_outputs [get_ports {req_ready rsp_valid rsp_result[*] rsp_flags[*] rsp_table_err rsp_tag[*]}]
set_input_delay {*}$core_arrival -max 470 $request_inputs
set_input_delay {*}$core_arrival -min 0 $request_inputs
set_output_delay {*}$core_arrival -max 530 $request_outputs
set_output_delay {*}$core_arrival -min 0 $request_outputs

# register port on svc_clk
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$service_arrival -max 2500 $register_inputs
set_input_delay {*}$service_arrival -min 0 $register_inputs
set_output_delay {*}$service_arrival -max 2500 $register_outputs
set_output_delay {*}$service_arrival -min 0 $register_outputs

# scan ports at 40% of their clock
set scan_core_inputs [get_ports {scan_en scan_in[*]}]
set scan_core_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_arrival -max [expr {0.40 * 1176}] $scan_core_inputs
set_input_delay {*}$core_arrival -min 0 $scan_core_inputs
set_output_delay {*}$core_arrival -max [expr {0.40 * 1176}] $scan_core_outputs
set_output_delay {*}$core_arrival -min 0 $scan_core_outputs

# Chain 0 ends on the service-domain flops, so scan_out[0] counts from svc_clk.
set_output_delay {*}$service_arrival -max [expr {0.40 * 5000}] [get_ports {scan_out[0]}]
set_output_delay {*}$service_arrival -min 0 [get_ports {scan_out[0]}]

# Bound the asynchronous resets to their rcu_reset_sync and drop their hold
# check, because each reset is resolved by a two-flop synchroniser. svc_rst_n
# also reaches a synchroniser on clk, so both take one core clock period. The
# zero input delays only give the first stages a clocked arrival, so that
# check_setup sees them constrained; the maximum delay sets the bound.
set_input_delay {*}$core_arrival 0 [get_ports rst_n]
set_input_delay {*}$service_arrival 0 [get_ports svc_rst_n]
set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_n svc_rst_n}]
set_false_path -hold -from [get_ports {rst_n svc_rst_n}]

# Bound every clk to svc_clk crossing by one core clock period and drop its
# hold check. The clocks are asynchronous, and each crossing is a two-flop
# synchroniser or held data qualified by a synchronised handshake.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks svc_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks svc_clk]

# Bound every svc_clk to clk crossing the same way, for the same reason.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks svc_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks svc_clk] -to [get_clocks clk]

# The lockup latch on clk feeds the scan input of the first service-domain
# flop of chain 0, and that check stays timed with scan_en at 0. Bound it by
# one core clock period and drop its hold check, because the path carries data
# only in shift mode, where both clocks run on one waveform.
set lockup_latches [get_cells -quiet scan_lockup_*]
if {[llength $lockup_latches]} {
  set_max_delay 1176 -ignore_clock_latency -from $lockup_latches
  set_false_path -hold -from $lockup_latches
}
