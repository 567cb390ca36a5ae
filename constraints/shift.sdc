# clocks
# the tester drives both clocks at 100 MHz in phase, so they are timed together
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# scan shift holds the test inputs high
set_case_analysis 1 [get_ports {scan_mode scan_en}]

# the tester holds both resets inactive while the chains shift
set_case_analysis 1 [get_ports {rst_n presetn}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk pclk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 5.0 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the sram macro has a typical view only, so it takes 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set pclk_edge [at_mean_arrival pclk]

# scan ports
set scan_inputs [get_ports {scan_mode scan_en scan_in*}]
set_input_delay {*}$clk_edge -max 5000 $scan_inputs
set_input_delay {*}$clk_edge -min 0 $scan_inputs
set_output_delay {*}$clk_edge -max 5000 [get_ports scan_out*]
set_output_delay {*}$clk_edge -min 0 [get_ports scan_out*]

# axi slave, at its share of the period in func
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$clk_edge -max 4000 $axi_inputs
set_input_delay {*}$clk_edge -min 0 $axi_inputs
set_output_delay {*}$clk_edge -max 4000 $axi_outputs
set_output_delay {*}$clk_edge -min 0 $axi_outputs

# status
set_output_delay {*}$clk_edge -max 4500 [get_ports {done irq}]
set_output_delay {*}$clk_edge -min 0 [get_ports {done irq}]

# apb slave
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$pclk_edge -max 5000 $apb_inputs
set_input_delay {*}$pclk_edge -min 0 $apb_inputs
set_output_delay {*}$pclk_edge -max 5000 $apb_outputs
set_output_delay {*}$pclk_edge -min 0 $apb_outputs
