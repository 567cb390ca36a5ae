# floorplan that breaks every target of the floorplan check: a wide core at low
# utilization, a turned and a misplaced SRAM, the last two stages swapped out of
# ring order, a cell in a halo, a pin on the north edge, a signal wire on M8,
# uneven chains, a chain that ends on a synchronizer's first stage, and a pclk
# flop without a lockup latch
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN chaco_cgra_s6_lp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 402160 201960 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 7407 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 200610 FS DO 7407 BY 1 STEP 54 0 ;
COMPONENTS 17 ;
    - u_core.u_array.g_stage\[0\].u_stage.u_memory.u_sram.u_macro fakeram_256x128 + FIXED ( 1080 28560 ) S ;
    - u_core.u_array.g_stage\[1\].u_stage.u_memory.u_sram.u_macro fakeram_256x128 + FIXED ( 1080 116880 ) E ;
    - u_core.u_array.g_stage\[2\].u_stage.u_memory.u_sram.u_macro fakeram_256x128 + FIXED ( 150000 60000 ) N ;
    - u_core.u_array.g_stage\[3\].u_stage.u_memory.u_sram.u_macro fakeram_256x128 + FIXED ( 201096 116880 ) FN ;
    - u_core.u_array.g_stage\[4\].u_stage.u_memory.u_sram.u_macro fakeram_256x128 + FIXED ( 384338 28560 ) FS ;
    - u_core.u_array.g_stage\[5\].u_stage.u_memory.u_sram.u_macro fakeram_256x128 + FIXED ( 384338 116880 ) N ;
    - stage0_flop_a SDFHx1_ASAP7_75t_L + PLACED ( 100000 10000 ) N ;
    - stage0_flop_b SDFHx1_ASAP7_75t_L + PLACED ( 102000 10000 ) N ;
    - u_core.u_apb_slave.prdata\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L + PLACED ( 104000 10000 ) N ;
    - stage1_flop SDFHx1_ASAP7_75t_L + PLACED ( 106000 10000 ) N ;
    - stage2_flop SDFHx1_ASAP7_75t_L + PLACED ( 108000 10000 ) N ;
    - stage3_flop SDFHx1_ASAP7_75t_L + PLACED ( 110000 10000 ) N ;
    - stage4_flop SDFHx1_ASAP7_75t_L + PLACED ( 112000 10000 ) N ;
    - stage5_flop SDFHx1_ASAP7_75t_L + PLACED ( 114000 10000 ) N ;
    - u_core.u_axi_slave.flop SDFHx1_ASAP7_75t_L + PLACED ( 116000 10000 ) N ;
    - u_core.u_reg_bridge_clk.u_line_sync.capture\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 118000 10000 ) N ;
    - halo_intruder BUFx2_ASAP7_75t_L + PLACED ( 18800 50000 ) N ;
END COMPONENTS
PINS 21 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -20 ) ( 800 20 )
        + FIXED ( 20000 201940 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 200000 42 ) N ;
    - pclk + NET pclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 199808 42 ) N ;
    - done + NET done + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 200000 201918 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 210000 42 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 210384 42 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 210768 42 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 211152 42 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 211536 42 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 211920 42 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 212304 42 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 212688 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 213072 42 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 213456 42 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 213840 42 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 214224 42 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 214608 42 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 214992 42 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 215376 42 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 215760 42 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 20000 0 ) ( 20000 201960 ) ;
END SPECIALNETS
NETS 20 ;
    - clk ( PIN clk ) ( stage0_flop_a CLK ) ( stage0_flop_b CLK ) ( stage1_flop CLK ) ( stage2_flop CLK ) ( stage3_flop CLK ) ( stage4_flop CLK ) ( stage5_flop CLK ) ( u_core.u_axi_slave.flop CLK ) ( u_core.u_reg_bridge_clk.u_line_sync.capture\[0\]$_DFF_P_ CLK ) + USE CLOCK ;
    - pclk ( PIN pclk ) ( u_core.u_apb_slave.prdata\[0\]$_DFFE_PP_ CLK ) + USE CLOCK ;
    - scan_in[0] ( PIN scan_in[0] ) ( stage0_flop_a SI ) + USE SIGNAL ;
    - chain0_a ( stage0_flop_a QN ) ( stage0_flop_b SI ) + USE SIGNAL ;
    - chain0_b ( stage0_flop_b QN ) ( u_core.u_apb_slave.prdata\[0\]$_DFFE_PP_ SI ) + USE SIGNAL
      + ROUTED M8 ( 102000 10000 ) ( 104000 * ) ;
    - scan_out[0] ( u_core.u_apb_slave.prdata\[0\]$_DFFE_PP_ QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( stage1_flop SI ) + USE SIGNAL ;
    - scan_out[1] ( stage1_flop QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( stage2_flop SI ) + USE SIGNAL ;
    - scan_out[2] ( stage2_flop QN ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( stage3_flop SI ) + USE SIGNAL ;
    - scan_out[3] ( stage3_flop QN ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( stage4_flop SI ) + USE SIGNAL ;
    - scan_out[4] ( stage4_flop QN ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( stage5_flop SI ) + USE SIGNAL ;
    - scan_out[5] ( stage5_flop QN ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( u_core.u_axi_slave.flop SI ) + USE SIGNAL ;
    - scan_out[6] ( u_core.u_axi_slave.flop QN ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( u_core.u_reg_bridge_clk.u_line_sync.capture\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[7] ( u_core.u_reg_bridge_clk.u_line_sync.capture\[0\]$_DFF_P_ QN ) ( PIN scan_out[7] ) + USE SIGNAL ;
END NETS
END DESIGN
