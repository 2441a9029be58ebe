# Kanawha-LDC functional mode

# Clocks
# The core period in ps: design.json's first clock times 1000 (make check-period compares them).
# The crossings and the reset ports below are bounded to one core period.
set clk_core_period 1010
create_clock -name clk_core -period $clk_core_period [get_ports clk_core]
create_clock -name clk_pix -period 1683 [get_ports clk_pix]
create_clock -name clk_apb -period 10000 [get_ports clk_apb]

set_clock_uncertainty -setup 34 [get_clocks clk_core]
set_clock_uncertainty -setup 50 [get_clocks clk_pix]
set_clock_uncertainty -setup 300 [get_clocks clk_apb]
set_clock_uncertainty -hold 10 [get_clocks {clk_core clk_pix clk_apb}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have only a typical view, so they take 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# Test controls are held off in functional use.
set_case_analysis 0 [get_ports {scan_mode scan_en}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# Statistics stream
set outside [at_mean_arrival clk_pix]
set_input_delay {*}$outside -max 760 [get_ports {stats_valid stats_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {stats_valid stats_data[*]}]
set_output_delay {*}$outside -max 760 [get_ports stats_ready]
set_output_delay {*}$outside -min 0 [get_ports stats_ready]

# Predicted-luminance stream
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 560 [get_ports pred_ready]
set_input_delay {*}$outside -min 0 [get_ports pred_ready]
set_output_delay {*}$outside -max 560 [get_ports {pred_valid pred_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {pred_valid pred_data[*]}]

# Drive-code stream
set_input_delay {*}$outside -max 450 [get_ports drive_ready]
set_input_delay {*}$outside -min 0 [get_ports drive_ready]
set_output_delay {*}$outside -max 450 [get_ports {drive_valid drive_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {drive_valid drive_data[*]}]

# APB and interrupt
set outside [at_mean_arrival clk_apb]
set_input_delay {*}$outside -max 5000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$outside -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$outside -max 5000 [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
set_output_delay {*}$outside -min 0 [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]

# APB scan chains 0 and 1, timed like the other ports of their clock
set outside [at_mean_arrival clk_apb]
set_input_delay {*}$outside -max 5000 [get_ports {scan_in[0] scan_in[1]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[0] scan_in[1]}]
set_output_delay {*}$outside -max 5000 [get_ports {scan_out[0] scan_out[1]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[0] scan_out[1]}]

# Core scan chains 2 to 14
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 560 [get_ports {scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_output_delay {*}$outside -max 560 [get_ports {scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]

# Pixel scan chain 15
set outside [at_mean_arrival clk_pix]
set_input_delay {*}$outside -max 760 [get_ports {scan_in[15]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$outside -max 760 [get_ports {scan_out[15]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[15]}]

# Resets
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_input_delay -clock clk_pix 0 [get_ports rst_pix_n]
set_input_delay -clock clk_apb 0 [get_ports rst_apb_n]

# The resets are asserted asynchronously and released through synchronizers, so their ports are bounded to one core period and carry no hold check.
# Out of scan mode they reach only the synchronizers and, through the synchronizers' gate stages, the handshake outputs
# stats_ready, pred_valid, drive_valid and apb_pready, which they lower at once; make reset-reach checks the synthesized netlist for that.
set_max_delay -ignore_clock_latency $clk_core_period -from [get_ports {rst_core_n rst_pix_n rst_apb_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_pix_n rst_apb_n}]

# Crossings
# Pixel to core through the statistics FIFO, whose pointers are Gray-coded and synchronized, so the crossing is bounded to one core period with no hold check.
set_max_delay -ignore_clock_latency $clk_core_period -from [get_clocks clk_pix] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_pix] -to [get_clocks clk_core]

# Core to pixel for the FIFO read pointer and the core reset copy, both synchronized, so bounded to one core period with no hold check.
set_max_delay -ignore_clock_latency $clk_core_period -from [get_clocks clk_core] -to [get_clocks clk_pix]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_pix]

# APB to core through request and acknowledge handshakes, whose data is held while the request crosses, so bounded to one core period with no hold check.
set_max_delay -ignore_clock_latency $clk_core_period -from [get_clocks clk_apb] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks clk_core]

# Core to APB for acknowledges and status, synchronized or held stable, so bounded to one core period with no hold check.
set_max_delay -ignore_clock_latency $clk_core_period -from [get_clocks clk_core] -to [get_clocks clk_apb]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_apb]
