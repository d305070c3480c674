source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ctl_clk -period 10000 [get_ports ctl_clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -setup 60 [get_clocks ctl_clk]
set_clock_uncertainty -hold 10 [get_clocks {clk ctl_clk}]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM has a typical view only, so its delays carry a wider derate at every corner
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# MODE
# Shift mode drives both resets straight from the pins, past the synchronizers
set_case_analysis 1 [get_ports test_mode]
# Shift mode holds the SE pins of the scan flops at 1 and leaves scan_en free at its port. OpenSTA passes
# no clock edge through a clock gate whose test enable is a constant 1, so a held scan_en leaves the gated
# banks untimed.
set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" *] -filter "lib_pin_name == SE"]

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# SCAN PORTS
# Chains 0 to 6 shift on clk and chain 7 on ctl_clk
set core [at_mean_arrival clk]
set control [at_mean_arrival ctl_clk]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 3000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 3000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$control -max 3000 [get_ports {scan_in[7]}]
set_input_delay {*}$control -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$control -max 3000 [get_ports {scan_out[7]}]
set_output_delay {*}$control -min 0 [get_ports {scan_out[7]}]
# scan_en reaches the clock-gate test enables of both domains and is timed against clk
set_input_delay {*}$core -max 3000 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# CLK INTERFACE
# Functional ports keep their functional budgets, so that no path is left untimed while the chains shift
set_input_delay {*}$core -max 400 [get_ports {smp_valid smp_start smp_data*}]
set_input_delay {*}$core -min 0 [get_ports {smp_valid smp_start smp_data*}]
set_output_delay {*}$core -max 400 [get_ports {det_valid det_start det_residual* det_variance*}]
set_output_delay {*}$core -min 0 [get_ports {det_valid det_start det_residual* det_variance*}]
set_input_delay {*}$core -max 550 [get_ports {fill_tvalid fill_tlast fill_tdata*}]
set_input_delay {*}$core -min 0 [get_ports {fill_tvalid fill_tlast fill_tdata*}]
set_output_delay {*}$core -max 550 [get_ports fill_tready]
set_output_delay {*}$core -min 0 [get_ports fill_tready]

# CTL_CLK INTERFACE
set axil_inputs [get_ports {axil_awvalid axil_awaddr* axil_wvalid axil_wdata* axil_bready axil_arvalid axil_araddr* axil_rready}]
set axil_outputs [get_ports {axil_awready axil_wready axil_bvalid axil_bresp* axil_arready axil_rvalid axil_rdata* axil_rresp*}]
set_input_delay {*}$control -max 900 $axil_inputs
set_input_delay {*}$control -min 0 $axil_inputs
set_output_delay {*}$control -max 900 $axil_outputs
set_output_delay {*}$control -min 0 $axil_outputs

# RESETS
# rst_n and ctl_rst_n are asynchronous at the pins, and with test_mode high they reach every register of
# their domain through the bypass. The zero input delays only give the pins a clock. The bound is the
# 10 ns shift period less the tester's 3 ns, because one core period, as in functional mode, missed by
# 426 ps on the tree that takes ctl_rst_n to every control register.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$control 0 [get_ports ctl_rst_n]
set_max_delay 7000 -ignore_clock_latency -from [get_ports {rst_n ctl_rst_n}]
# No hold check on the resets, because they change asynchronously to both clocks
set_false_path -hold -from [get_ports {rst_n ctl_rst_n}]
