# Deliberate bad input for the floorplan check: a row runs into the notch, one SRAM sits 30 um from the west edge in the wrong orientation, the tone pin is on the west edge, and no chain is stitched.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN foreshore_pbr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3200000 2560000 ) ;
ROW ROW_0 unithd 5060 5440 N DO 6945 BY 1 STEP 460 0 ;
ROW ROW_600 unithd 5060 1637440 N DO 6945 BY 1 STEP 460 0 ;
COMPONENTS 2 ;
    - u_tone_bank[0].u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 30000 2000000 ) FS ;
    - u_sync.sync_stage1 sky130_fd_sc_hd__dfrtp_1 + PLACED ( 900000 900000 ) N ;
END COMPONENTS
PINS 2 ;
    - tone_valid + NET tone_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER met3 ( -500 -150 ) ( 500 150 ) + PLACED ( 500 1200000 ) N ;
    - hsel + NET hsel + DIRECTION INPUT + USE SIGNAL
      + LAYER met5 ( -500 -150 ) ( 500 150 ) + PLACED ( 500 900000 ) N ;
END PINS
NETS 2 ;
    - tone_valid ( PIN tone_valid ) + USE SIGNAL ;
    - hsel ( PIN hsel ) + USE SIGNAL ;
END NETS
END DESIGN
