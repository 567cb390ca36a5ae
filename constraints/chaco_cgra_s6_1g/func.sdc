# clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# functional operation holds the test inputs low
set_case_analysis 0 [get_ports {scan_mode scan_en}]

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

# axi slave
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$clk_edge -max 470 $axi_inputs
set_input_delay {*}$clk_edge -min 0 $axi_inputs
set_output_delay {*}$clk_edge -max 470 $axi_outputs
set_output_delay {*}$clk_edge -min 0 $axi_outputs

# status
set_output_delay {*}$clk_edge -max 530 [get_ports {done irq}]
set_output_delay {*}$clk_edge -min 0 [get_ports {done irq}]

# apb slave
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$pclk_edge -max 5000 $apb_inputs
set_input_delay {*}$pclk_edge -min 0 $apb_inputs
set_output_delay {*}$pclk_edge -max 5000 $apb_outputs
set_output_delay {*}$pclk_edge -min 0 $apb_outputs

# test ports
# the chains carry no data in functional operation. the scan ports take the axi budget so that
# the chain ends stay near the pins
set test_inputs [get_ports {scan_mode scan_en scan_in*}]
set_input_delay {*}$clk_edge -max 470 $test_inputs
set_input_delay {*}$clk_edge -min 0 $test_inputs
set_output_delay {*}$clk_edge -max 470 [get_ports scan_out*]
set_output_delay {*}$clk_edge -min 0 [get_ports scan_out*]

# clk domain reset
# rst_n is asynchronous. it clears the reset synchronizers of both domains and gates the axi handshake
# outputs, so every path from it is held to one clk period, the outputs' 470 ps included
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
# the synchronizers and the output gates need no hold check on rst_n
set_false_path -hold -from [get_ports rst_n]

# pclk domain reset
# presetn gates apb_pready, whose 5 ns budget leaves no room for an unclocked bound of one clk period.
# it is timed as a pclk input instead, launched by a register beside the block, and its paths into the
# clk domain take the crossing bound below
set_input_delay {*}$pclk_edge -max 500 [get_ports presetn]
set_input_delay {*}$pclk_edge -min 0 [get_ports presetn]

# clock domain crossings
# pclk and clk are asynchronous. every crossing passes a two-flop synchronizer or is held stable by the
# register bridge's handshake until it is acknowledged, so each path is held to one clk period
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# the same paths in the other direction
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# a synchronizer or a held word needs no hold check
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# the same in the other direction
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
