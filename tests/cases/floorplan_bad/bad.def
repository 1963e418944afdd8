# Deliberate bad input for the floorplan check: a row runs into the notch, one SRAM sits 30 um from the west edge in the wrong orientation, the tone pin is on the west edge, hsel has a pin and a wire on met5, and only one scan chain is stitched, on hclk where eng_clk belongs.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN foreshore_pbr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3200000 2560000 ) ;
ROW ROW_0 unithd 5060 5440 N DO 6945 BY 1 STEP 460 0 ;
ROW ROW_600 unithd 5060 1637440 N DO 6945 BY 1 STEP 460 0 ;
COMPONENTS 4 ;
    - u_tone_bank[0].u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 30000 2000000 ) FS ;
    - u_sync.sync_stage1 sky130_fd_sc_hd__dfrtp_1 + PLACED ( 900000 900000 ) N ;
    - u_intake.chain_flop sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1000000 1000960 ) N ;
    - u_intake.clock_buffer sky130_fd_sc_hd__clkbuf_4 + PLACED ( 1000000 1003680 ) FS ;
END COMPONENTS
PINS 5 ;
    - tone_valid + NET tone_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER met3 ( -500 -150 ) ( 500 150 ) + PLACED ( 500 1200000 ) N ;
    - hsel + NET hsel + DIRECTION INPUT + USE SIGNAL
      + LAYER met5 ( -500 -150 ) ( 500 150 ) + PLACED ( 500 900000 ) N ;
    - hclk + NET hclk + DIRECTION INPUT + USE CLOCK
      + LAYER met3 ( -500 -150 ) ( 500 150 ) + PLACED ( 500 1100000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER met3 ( -500 -150 ) ( 500 150 ) + PLACED ( 500 1300000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER met3 ( -500 -150 ) ( 500 150 ) + PLACED ( 500 1400000 ) N ;
END PINS
NETS 6 ;
    - tone_valid ( PIN tone_valid ) + USE SIGNAL ;
    - hsel ( PIN hsel ) + USE SIGNAL
      + ROUTED met5 ( 500 900000 ) ( 20000 * ) ;
    - hclk ( PIN hclk ) ( u_intake.clock_buffer A ) + USE CLOCK ;
    - hclk_leaf ( u_intake.clock_buffer X ) ( u_intake.chain_flop CLK ) + USE CLOCK ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_intake.chain_flop SCD ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_intake.chain_flop Q ) + USE SIGNAL ;
END NETS
END DESIGN
