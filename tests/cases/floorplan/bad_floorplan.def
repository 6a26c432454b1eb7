VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sts_combiner ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3023120 2167840 ) ;
ROW ROW_0 unithd 10120 10880 N DO 6528 BY 1 STEP 460 0 ;
ROW ROW_788 unithd 10120 2154080 N DO 6528 BY 1 STEP 460 0 ;
COMPONENTS 16 ;
    - u_bank0.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 10120 874560 ) N ;
    - u_bank1.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 763220 874560 ) N ;
    - u_bank2.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1576800 874560 ) FS ;
    - u_bank3.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 2329900 874560 ) N ;
    - u_bank4.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 10120 101760 ) FS ;
    - u_bank5.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 763220 101760 ) FS ;
    - u_bank6.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1576800 101760 ) FS ;
    - u_bank7.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 2329900 101760 ) FS ;
    - u_feature_mem.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 10120 1404200 ) FN ;
    - u_state_mem.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 2533220 1404200 ) N ;
    - u_receiver.u_sequencer.phase_q\[0\] sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 1500000 700000 ) N ;
    - u_receiver.u_sequencer.phase_q\[1\] sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 1510000 700000 ) N ;
    - u_clock_reset.u_rst_cir.u_sync.stage1_q sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 1520000 700000 ) N ;
    - u_combiner.u_result_output.res_valid sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 1530000 700000 ) N ;
    - u_ahb.hready_q sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 1600000 2000000 ) N ;
    - TAP_0 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 20000 10880 ) N ;
END COMPONENTS
PINS 21 ;
    - cir_valid + NET cir_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -140 -140 ) ( 140 140 )
        + PLACED ( 1500000 2167840 ) N ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -140 -140 ) ( 140 140 )
        + PLACED ( 3023120 700000 ) N ;
    - clk_cir + NET clk_cir + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + PLACED ( 1527000 0 ) N ;
    - hclk + NET hclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + PLACED ( 1600000 2167840 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + PLACED ( 1400000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + PLACED ( 1300000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + PLACED ( 1700000 0 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + PLACED ( 1304000 0 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + PLACED ( 1704000 0 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + PLACED ( 1308000 0 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + PLACED ( 1708000 0 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + PLACED ( 1312000 0 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + PLACED ( 1712000 0 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + PLACED ( 1316000 0 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + PLACED ( 1716000 0 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + PLACED ( 1320000 0 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + PLACED ( 1720000 0 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + PLACED ( 1324000 0 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + PLACED ( 1724000 0 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + PLACED ( 1328000 0 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + PLACED ( 1728000 0 ) N ;
END PINS
BLOCKAGES 14 ;
    - PLACEMENT RECT ( 6120 870560 ) ( 697220 1295100 ) ;
    - PLACEMENT RECT ( 759220 870560 ) ( 1450320 1295100 ) ;
    - PLACEMENT RECT ( 1572800 870560 ) ( 2263900 1295100 ) ;
    - PLACEMENT RECT ( 2325900 870560 ) ( 3017000 1295100 ) ;
    - PLACEMENT RECT ( 6120 97760 ) ( 697220 522300 ) ;
    - PLACEMENT RECT ( 1572800 97760 ) ( 2263900 522300 ) ;
    - PLACEMENT RECT ( 2325900 97760 ) ( 3017000 522300 ) ;
    - PLACEMENT RECT ( 6120 1400200 ) ( 493900 1805700 ) ;
    - PLACEMENT RECT ( 2529220 1400200 ) ( 3017000 1805700 ) ;
    - PLACEMENT + SOFT RECT ( 1446320 874560 ) ( 1576800 1291100 ) ;
    - PLACEMENT + SOFT RECT ( 2259900 874560 ) ( 2329900 1291100 ) ;
    - PLACEMENT + SOFT RECT ( 693220 101760 ) ( 763220 518300 ) ;
    - PLACEMENT + SOFT RECT ( 1446320 101760 ) ( 1576800 518300 ) ;
    - PLACEMENT + SOFT RECT ( 2259900 101760 ) ( 2329900 518300 ) ;
END BLOCKAGES
NETS 17 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_receiver.u_sequencer.phase_q\[0\] SCD ) + USE SIGNAL ;
    - chain0_1 ( u_receiver.u_sequencer.phase_q\[0\] Q ) ( u_receiver.u_sequencer.phase_q\[1\] SCD ) + USE SIGNAL ;
    - chain0_2 ( u_receiver.u_sequencer.phase_q\[1\] Q ) ( u_clock_reset.u_rst_cir.u_sync.stage1_q SCD ) + USE SIGNAL ;
    - scan_out[0] ( u_clock_reset.u_rst_cir.u_sync.stage1_q Q ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_combiner.u_result_output.res_valid SCD ) + USE SIGNAL ;
    - res_valid ( u_combiner.u_result_output.res_valid Q ) ( PIN res_valid ) ( PIN scan_out[1] ) + USE SIGNAL
      + ROUTED met5 ( 1530000 700000 ) ( 3023120 * ) ;
    - scan_in[2] ( PIN scan_in[2] ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( u_ahb.hready_q SCD ) + USE SIGNAL ;
    - scan_out[7] ( u_ahb.hready_q Q ) ( PIN scan_out[7] ) + USE SIGNAL ;
    - clk_cir ( PIN clk_cir ) ( u_receiver.u_sequencer.phase_q\[0\] CLK ) ( u_receiver.u_sequencer.phase_q\[1\] CLK ) ( u_clock_reset.u_rst_cir.u_sync.stage1_q CLK ) ( u_combiner.u_result_output.res_valid CLK ) + USE SIGNAL ;
    - hclk ( PIN hclk ) ( u_ahb.hready_q CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_receiver.u_sequencer.phase_q\[0\] SCE ) ( u_receiver.u_sequencer.phase_q\[1\] SCE ) ( u_clock_reset.u_rst_cir.u_sync.stage1_q SCE ) ( u_combiner.u_result_output.res_valid SCE ) ( u_ahb.hready_q SCE ) + USE SIGNAL ;
    - cir_valid ( PIN cir_valid ) ( u_receiver.u_sequencer.phase_q\[0\] D ) + USE SIGNAL ;
END NETS
END DESIGN
