VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lgu_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100116 100170 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1814 BY 1 STEP 54 0 ;
ROW ROW_362 asap7sc7p5t 1080 98820 N DO 1814 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - store.store_bank\[0\].sram.memory fakeram7_64x256 + FIXED ( 1080 52272 ) FN ;
    - store.store_bank\[1\].sram.memory fakeram7_64x256 + FIXED ( 65772 52272 ) FN ;
    - store.read_buffer BUFx2_ASAP7_75t_R + PLACED ( 34398 52380 ) N ;
    - chain_0 SDFHx1_ASAP7_75t_R + PLACED ( 10800 1080 ) N ;
    - chain_1 SDFHx1_ASAP7_75t_R + PLACED ( 30780 1080 ) N ;
    - chain_2 SDFHx1_ASAP7_75t_R + PLACED ( 60480 1080 ) N ;
    - chain_3 SDFHx1_ASAP7_75t_R + PLACED ( 80460 1080 ) N ;
END COMPONENTS
PINS 10 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 49788 200 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 10 ;
    - clk ( PIN clk ) ( chain_0 CLK ) ( chain_1 CLK ) ( chain_2 CLK ) ( chain_3 CLK )
      ( store.store_bank\[0\].sram.memory clk ) ( store.store_bank\[1\].sram.memory clk ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( chain_0 SE ) ( chain_1 SE ) ( chain_2 SE ) ( chain_3 SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain_0 SI ) ( chain_0 D ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( chain_0 QN ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain_1 SI ) ( chain_1 D ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( chain_1 QN ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( chain_2 SI ) ( chain_2 D ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( chain_2 QN ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( chain_3 SI ) ( chain_3 D ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( chain_3 QN ) + USE SIGNAL ;
END NETS
END DESIGN
