# Port budgets, counted from the mean clock arrival at the registers

source /opt/signoff/sdc.tcl

# board side, on the inputs that the caller lists in driven_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $driven_inputs
set_load 10 [all_outputs]

set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival apb_pclk]
set core_share [expr {0.4 * $clk_period}]

set draw_in [get_ports {draw_valid draw_data[*]}]
set draw_out [get_ports draw_ready]
set prepass_in [get_ports {pp_surv_valid pp_surv_data[*] pp_surv_tag[*] pp_surv_offset[*] pp_surv_epoch[*] pp_seg_valid pp_seg_tag[*] pp_seg_prim[*] pp_seg_index[*] pp_seg_last}]
set prepass_out [get_ports {pp_surv_ready pp_seg_ready pp_credit_*}]
set fetch_in [get_ports af_ready]
set fetch_out [get_ports {af_valid af_data[*]}]
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set core_other_in [get_ports {rst_n test_mode test_scan_en test_scan_in[*]}]
set core_other_out [get_ports {test_scan_out[*]}]

if {$scan_clocks} {
  # test clocks: every port at 40% of its clock
  set draw_budget $core_share
  set prepass_budget $core_share
  set fetch_budget $core_share
  set apb_budget 4000
} else {
  set draw_budget 555
  set prepass_budget 445
  set fetch_budget 500
  set apb_budget 4000
}

# front-end draw port
set_input_delay {*}$core_clock -max $draw_budget $draw_in
set_input_delay {*}$core_clock -min 0 $draw_in
set_output_delay {*}$core_clock -max $draw_budget $draw_out
set_output_delay {*}$core_clock -min 0 $draw_out

# prepass survivors, segments and credits
set_input_delay {*}$core_clock -max $prepass_budget $prepass_in
set_input_delay {*}$core_clock -min 0 $prepass_in
set_output_delay {*}$core_clock -max $prepass_budget $prepass_out
set_output_delay {*}$core_clock -min 0 $prepass_out

# attribute fetch
set_input_delay {*}$core_clock -max $fetch_budget $fetch_in
set_input_delay {*}$core_clock -min 0 $fetch_in
set_output_delay {*}$core_clock -max $fetch_budget $fetch_out
set_output_delay {*}$core_clock -min 0 $fetch_out

# APB
set_input_delay {*}$apb_clock -max $apb_budget $apb_in
set_input_delay {*}$apb_clock -min 0 $apb_in
set_output_delay {*}$apb_clock -max $apb_budget $apb_out
set_output_delay {*}$apb_clock -min 0 $apb_out
set_input_delay {*}$apb_clock -max 4000 [get_ports apb_presetn]
set_input_delay {*}$apb_clock -min 0 [get_ports apb_presetn]

# core reset and test ports
set_input_delay {*}$core_clock -max $core_share $core_other_in
set_input_delay {*}$core_clock -min 0 $core_other_in
set_output_delay {*}$core_clock -max $core_share $core_other_out
set_output_delay {*}$core_clock -min 0 $core_other_out
