VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lgu_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 300 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - chain_0 SDFHx1_ASAP7_75t_R ;
    - chain_1 SDFHx1_ASAP7_75t_R ;
    - chain_2 SDFHx1_ASAP7_75t_R ;
    - chain_3 SDFHx1_ASAP7_75t_R ;
    - spare_0_sdfh SDFHx1_ASAP7_75t_R ;
    - spare_0_tielo TIELOx1_ASAP7_75t_R ;
    - spare_1_sdfh SDFHx1_ASAP7_75t_R ;
    - spare_2_sdfh SDFHx1_ASAP7_75t_R ;
END COMPONENTS
PINS 10 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 10008 200 ) N ;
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
NETS 12 ;
    - clk ( PIN clk ) ( chain_0 CLK ) ( chain_1 CLK ) ( chain_2 CLK ) ( chain_3 CLK ) ( spare_0_sdfh CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( chain_0 SE ) ( chain_1 SE ) ( chain_2 SE ) ( chain_3 SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain_0 SI ) ( chain_0 D ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( chain_0 QN ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain_1 SI ) ( chain_1 D ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( chain_1 QN ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( chain_2 SI ) ( chain_2 D ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( chain_2 QN ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( chain_3 SI ) ( chain_3 D ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( chain_3 QN ) + USE SIGNAL ;
    - spare_0_tie_low ( spare_0_tielo L ) ( spare_0_sdfh D ) ( spare_0_sdfh SE ) ( spare_0_sdfh SI )
      ( spare_1_sdfh CLK ) ( spare_1_sdfh D ) ( spare_1_sdfh SE ) ( spare_1_sdfh SI ) + USE SIGNAL ;
    - spare_0_q ( spare_0_sdfh QN ) + USE SIGNAL ;
END NETS
END DESIGN
