set platform $::env(PLATFORM_DIR)
set design [expr {[info exists ::env(LAYOUT_DESIGN)] ? $::env(LAYOUT_DESIGN) : "chaco_cgra"}]
set layout_dir [expr {[info exists ::env(LAYOUT_DIR)] ? $::env(LAYOUT_DIR) : "build/$design/layout"}]
set thread_count [expr {[info exists ::env(LAYOUT_THREADS)] ? $::env(LAYOUT_THREADS) : 4}]

# kit
set site asap7sc7p5t
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set vt_flavors {L SL}
set sram_master fakeram_256x128
set sram_lef $platform/lef/$sram_master.lef
set sram_lib $platform/lib/NLDM/$sram_master.lib
set tap_cell TAPCELL_ASAP7_75t_L
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICG*}
set delay_cells {HB*_ASAP7_75t_*}

# corners the flow repairs, and the typical one for views
set corners {slow fast}
set corner_tag {slow SS fast FF typical TT}

# floorplan
set start_utilization 0.46
set max_aspect 1.2
set core_margin 1.08
# core width and height by level, once fixed
set core_sizes {
  chaco_cgra {184.410 184.680}
  chaco_cgra_s6 {200.718 200.880}
  chaco_cgra_s6_1g {201.852 201.420}
  chaco_cgra_s6_lp {200.718 200.880}
}
set macro_halo 2.16
set sram_pattern {stage\D*(\d+)}
set network_registers {*u_array.u_network.operand*}

# macros by stage count and stage: side of the core, row, and the orientation
# that turns the pins toward the channel where the stage's logic lies
set sram_places {
  5 {
    0 {west  lower  R180}
    1 {west  upper  MY}
    2 {north middle R0}
    3 {east  upper  R0}
    4 {east  lower  MX}
  }
  6 {
    0 {west  lower R180}
    1 {west  upper MY}
    2 {north left  R0}
    3 {north right MY}
    4 {east  upper R0}
    5 {east  lower MX}
  }
}

# pins on the south edge, west to east, with clk in the middle
set pin_groups {
  apb     {pclk presetn apb_*}
  axi_w   {axi_aw* axi_w* axi_b*}
  clock   {clk rst_n}
  axi_r   {axi_ar* axi_r*}
  status  {done irq}
  test    {scan_mode scan_en scan_in* scan_out*}
}
set pin_layers {M5 M3}
set pin_pitch 0.192

# power grid
set supply_layers {M8 M9}
set rail_width 0.018
set row_pitch 0.54
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set strap_m7 {width 0.544 spacing 0.256 pitch 10.8 offset 2.0}
set strap_m8 {width 1.6 spacing 1.0 pitch 21.6 offset 4.0}
set strap_m9 {width 1.6 spacing 1.0 pitch 21.6 offset 4.0}
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114
set layer_resistance {M8 8.4e-3 M9 8.9e-3}

# scan
set chain_count 8
set scan_flops {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set lockup_latch DLLx1_ASAP7_75t_L
set test_clock_domain pclk
set synchronizer_first_stage {*_sync.capture*}

# placement
set stitch_density 0.40
set place_density 0.45
set setup_margin 0.0
# hold inside the block reads a few ps worse in flat timing at the top
set hold_margin 8

# clock tree
# the hold repair across clocks leaves out the inputs that shift holds constant. presetn's only
# path into clk is the reset capture, bounded at one clk period, which at 1.0 GHz has no room for
# the delay cells that this repair put on it. the released macros keep their layouts as signed off
set shift_constant_inputs {
  chaco_cgra_s6_1g {presetn}
}
set clock_layer M5
set clock_buffers {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
# the power revision lets the builder size the root of every tree for its load, the gated nets'
# included, where the released macros root each of them in the trunk's own cell
set clock_root_sizes {
  chaco_cgra_s6_lp {BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
}
# the delay that the smaller roots take off goes back in at the clock ports, up to chaco_cgra_s6's
# mean register arrivals at this stage (clk 287.0 ps, pclk 282.7 ps at SS), because the soc
# balances against them. the clk target stands 11.5 ps under that mean, since moving the tree's
# buffers off the rail ends, after the port delay, made the routed early mean at SS 11.5 ps later
# than chaco_cgra_s6's (run record 'Spare cells and a metal-only ECO of the power revision')
set clock_arrival_targets {
  chaco_cgra_s6_lp {clk {slow 275.5 fast 171.9} pclk {slow 282.7 fast 162.5}}
}
# the levels whose clock buffers keep off the rail ends beside the SRAMs (flow/cts.tcl)
set rail_end_levels {chaco_cgra_s6_lp}
set clock_delay_cell BUFx4f_ASAP7_75t_L
set port_buffer_cell BUFx2_ASAP7_75t_L
set clock_delay_limit 8
set sram_clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set sram_tap_radius 80
# branch nets get the tree's wider rule and upper layers, so the estimate read one
# 60 ps late against its routed arrival: SRAMs tap leaves alone
set sram_tap_nets clknet_leaf_*
set max_skew 60
set pclk_delay_cell BUFx4f_ASAP7_75t_L
set pclk_delay_limit 24
set sink_cluster_size 24
set sink_cluster_diameter 40

# routing
# the tree's repair leaves the hold margin, and global routing moves thousands of
# endpoints by a few ps; chasing the whole margin again would pad every one
set routed_hold_margin 4
set signal_layers M2-M7
set clock_layers M4-M7
set layer_adjustment 0.25
set fill_cells {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10}

# eco
# routing takes a few ps of hold back from ends that the earlier repairs left at
# the margin, and sign-off's extraction reads up to 4 ps less hold at FF than the
# router's, so the last repair, on extracted wires, pads to the margin and 4 ps more
set eco_hold_margin [expr {$hold_margin + 4}]

# spare cells, on the levels named here, after global placement (flow/spares.tcl). the grid puts a
# cluster every spare_grid_pitch um outside the SRAMs, so that every register lies within about
# 15 um of one; each execution unit gets a denser group at the middle of its x1 and x2 registers.
# the kit has no two-input multiplexer cell: AO22 with an inverter on the select stands in for one
set spare_levels {chaco_cgra_s6_lp}
set spare_grid_pitch 20.0
set spare_macro_clearance 2.0
set spare_group_width 4.0
set spare_cluster {
  INVx1_ASAP7_75t_L 3 BUFx2_ASAP7_75t_L 2 HB1xp67_ASAP7_75t_L 3 NAND2x1_ASAP7_75t_L 3 NOR2x1_ASAP7_75t_L 3
  AO21x1_ASAP7_75t_L 2 OA21x2_ASAP7_75t_L 2 XOR2x1_ASAP7_75t_L 1 AO22x1_ASAP7_75t_L 1
}
set spare_unit_group {
  INVx1_ASAP7_75t_L 6 BUFx2_ASAP7_75t_L 6 HB1xp67_ASAP7_75t_L 6 NAND2x1_ASAP7_75t_L 6 NOR2x1_ASAP7_75t_L 6
  AO21x1_ASAP7_75t_L 6 OA21x2_ASAP7_75t_L 6 XOR2x1_ASAP7_75t_L 6 AO22x1_ASAP7_75t_L 6
}
set spare_unit_registers {g_stage\\?\[(\d+)\\?\]\.u_stage\.u_exec\.(?:x1_a|x1_op|x2_int)\\?\[}
set spare_tie_cell TIELOx1_ASAP7_75t_L
set spare_tie_fanout 12
