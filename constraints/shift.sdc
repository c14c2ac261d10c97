# lclk, the only clock in shift
create_clock -name lclk -period 10000 [get_ports lclk]
set_clock_uncertainty -setup 300 [get_clocks lclk]
set_clock_uncertainty -hold 10 [get_clocks lclk]

# test logic on
# test_mode is 1 in this mode, but it is left free here. OpenSTA passes no
# rising edge through a clock gate whose test enable is held at 1, which
# would leave every hclk and qclk register unclocked, and a case value on the
# root gates' test pins alone conflicts with the value propagated to them.
# Free, it lets the root gates pass every lclk edge, as test_mode does; the
# paths that it selects between (the reset bypasses and the pclk
# multiplexer's legs) are then all timed, which covers the mode.

set pclk_mux [get_cells -hierarchical -filter "ref_name =~ AO22*" *pclk_mux*]
# With test_mode free, the pclk multiplexer would pass the pclk pin and
# test_mode itself, both tester inputs here, to the pclk tree's clock pins
# as data. Its select inputs take the values that test_mode gives them in
# this mode, so it passes its lclk leg alone.
set_case_analysis 1 [get_pins -of_objects $pclk_mux -filter "name == A2"]
# The other leg's select is test_mode inverted, so it is 0 in this mode.
set_case_analysis 0 [get_pins -of_objects $pclk_mux -filter "name == B2"]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set tester [at_mean_arrival lclk]

# scan chains, scan enable and test mode
# scan_en is timed like any input, so the capture cycles are checked too.
set scan_inputs [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$tester -max 4000 $scan_inputs
set_input_delay {*}$tester -min 0 $scan_inputs
set_output_delay {*}$tester -max 4000 [get_ports scan_out*]
set_output_delay {*}$tester -min 0 [get_ports scan_out*]

# functional ports, driven and sampled by the tester on lclk
# The resets act synchronously in test mode, where the synchronizers pass the
# pins straight through, and pclk reaches no register clock.
set functional_inputs [get_ports {rst_n presetn pclk div_sync lrx_valid lrx_data* lrx_last ltx_ready ltx_credit hreq_*_credit* hcpl_valid* hcpl_hdr* hcpl_data* mgt_in_valid mgt_in_data* mgt_out_ready apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set functional_outputs [get_ports {lrx_ready lrx_credit ltx_valid ltx_data* ltx_last hreq_valid* hreq_hdr* hreq_data* hcpl_rd_credit* hcpl_wr_credit* mgt_in_ready mgt_out_valid mgt_out_data* apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$tester -max 4000 $functional_inputs
set_input_delay {*}$tester -min 0 $functional_inputs
set_output_delay {*}$tester -max 4000 $functional_outputs
set_output_delay {*}$tester -min 0 $functional_outputs
