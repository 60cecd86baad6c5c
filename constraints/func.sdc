# Abeam-DUE functional mode
# Times in ps, capacitances in fF.

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 943 [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan enable is held low in functional operation, so the clock gates' test
# enables stay off.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads, clocks included
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAMs have a typical view only
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_256x32 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Feature input, west edge
set core_outside [at_mean_arrival core_clk]
set feature_inputs [get_ports {feat_valid feat_data[*]}]
set_input_delay {*}$core_outside -max 613 $feature_inputs
set_input_delay {*}$core_outside -min 0 $feature_inputs
set_output_delay {*}$core_outside -max 613 [get_ports feat_ready]
set_output_delay {*}$core_outside -min 0 [get_ports feat_ready]

# Disparity output, east edge
set_input_delay {*}$core_outside -max 424 [get_ports disp_ready]
set_input_delay {*}$core_outside -min 0 [get_ports disp_ready]
set disparity_outputs [get_ports {disp_valid disp_data[*]}]
set_output_delay {*}$core_outside -max 424 $disparity_outputs
set_output_delay {*}$core_outside -min 0 $disparity_outputs

# APB, north edge
set apb_outside [at_mean_arrival apb_clk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 4500 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4500 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Scan ports, south edge, half the period each way: chain 7 on apb_clk, the others on core_clk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 470 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 470 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$apb_outside -max 5000 [get_ports {scan_in[7]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_outside -max 5000 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[7]}]

# Clock crossings
# The bridge synchronizes its request and acknowledge with two flops and holds
# address, write data and read data stable while the other side samples them.
# Bound every crossing to one core period, so that the held data has settled
# before the synchronized strobe is seen, and drop the hold check, which has
# no meaning between asynchronous clocks.
set_max_delay -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk] 943
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk] 943
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

# Reset pins
# Each reset pin is asynchronous and reaches only the first two stages of its
# domain's reset synchronizer, which release it on clock edges. A zero input
# delay starts the path, the bound holds the pin's wire to one core period,
# and the removal check is dropped because the pin has no relation to the clock.
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$apb_outside 0 [get_ports apb_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n}] 943
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]
