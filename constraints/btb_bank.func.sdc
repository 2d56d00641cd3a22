# btb_bank functional mode

# Core clock
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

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

# Derate the memories further
# The memory models have a typical view only, so their delays get twice the library derate at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Budget the spine ports
# The top's registers that talk to all four banks sit in the crossing, within about 60 um of each port
# window. Of the 1,081 ps left after the setup uncertainty, an input gives the top 140 ps of clock to
# output and 325 ps of wire and repeaters, and the clock terms that the bank cannot see: 60 ps of OCV on
# the two unshared branches of about 600 ps and 75 ps of skew between the levels. Inputs therefore
# reach the bank's pins by 600 ps and leave the bank 481 ps. Outputs leave the bank by 470 ps (611 ps
# outside), which gives the top 476 ps after the same clock terms.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

set spine_inputs [get_ports {lookup_* demote_* invalidate_* rst_n}]
set_input_delay {*}$core -max 600 $spine_inputs
set_input_delay {*}$core -min 0 $spine_inputs

set spine_outputs [get_ports {result_* event_*}]
set_output_delay {*}$core -max 611 $spine_outputs
set_output_delay {*}$core -min 0 $spine_outputs

# Budget the scan ports
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -max 444 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs

set_output_delay {*}$core -max 444 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
