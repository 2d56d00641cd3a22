# btb_top functional mode

# Core clock
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# APB clock
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks pclk]
set_clock_uncertainty -hold 10 [get_clocks pclk]

# Bound the clock crossings
# clk and pclk are asynchronous. Enables and the counter handshake cross through two-flop synchronizers,
# and the counter's holding register is read only after its acknowledge has crossed. One core period
# bounds every bit's flight, well inside the two synchronizer stages, and hold has no meaning across.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Hold scan_en low
# Functional mode never shifts, so the scan muxes pass D and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# Drive and load every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# Derate cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the register files further
# The register file model has a typical view only, so its delays get twice the library derate at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile*]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Fetch, north edge
set_input_delay {*}$core -max 444 [get_ports {fetch_lookup*}]
set_input_delay {*}$core -min 0 [get_ports {fetch_lookup*}]
set_output_delay {*}$core -max 444 [get_ports {fetch_result[*]}]
set_output_delay {*}$core -min 0 [get_ports {fetch_result[*]}]

# Retire, south edge
set_input_delay {*}$core -max 611 [get_ports {retire_valid[*] retire_record[*]}]
set_input_delay {*}$core -min 0 [get_ports {retire_valid[*] retire_record[*]}]
set_output_delay {*}$core -max 611 [get_ports retire_ready]
set_output_delay {*}$core -min 0 [get_ports retire_ready]

# Fill bus, west to east
set_input_delay {*}$core -max 556 [get_ports {fill_in_*}]
set_input_delay {*}$core -min 0 [get_ports {fill_in_*}]
set_output_delay {*}$core -max 500 [get_ports {fill_out_*}]
set_output_delay {*}$core -min 0 [get_ports {fill_out_*}]

# Core reset
set_input_delay {*}$core -max 444 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# APB and its reset, 40% of the APB period
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] presetn}]
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# Scan chains of the core clock, 40% of its period
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_input_delay {*}$core -max 444 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 444 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs

# Leave the scan inputs' setup untimed
# With scan_en held low every scan flop loads D, so a scan input reaches no register in this mode. The
# path from scan_in[0] to u_bank0 crosses 250 um of the column and would otherwise miss setup. Hold stays
# timed. make scan-inputs proves the exception on the final netlists.
set_false_path -setup -from $core_scan_inputs

# Scan chain of the APB clock
set_input_delay {*}$apb -max 4000 [get_ports {scan_in[10]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[10]}]
set_output_delay {*}$apb -max 4000 [get_ports {scan_out[10]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[10]}]

# Scan enable, on the core clock
# The APB clock's scan flops see it through the one-period bound between the clocks. A 4 ns delay on the
# APB clock as well would meet that bound at every core scan flop once the flow releases scan_en.
set_input_delay {*}$core -max 444 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
