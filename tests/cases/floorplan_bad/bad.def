VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wge ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 237384 183600 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 4316 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 4316 BY 1 STEP 54 0 ;
COMPONENTS 13 ;
    - u_bank_0.u_sram fakeram7_64x256 + FIXED ( 154926 133920 ) FN ;
    - u_bank_1.u_sram fakeram7_64x256 + FIXED ( 201960 133920 ) FN ;
    - u_bank_2.u_sram fakeram7_64x256 + FIXED ( 154926 2160 ) FN ;
    - u_bank_3.u_sram fakeram7_64x256 + FIXED ( 201960 2160 ) N ;
    - u_feature_0.u_sram fakeram_256x64 + FIXED ( 2160 138240 ) FN ;
    - u_feature_1.u_sram fakeram_256x64 + FIXED ( 26514 138240 ) N ;
    - u_gradient_0.u_sram fakeram_256x64 + FIXED ( 2160 2160 ) FN ;
    - u_gradient_1.u_sram fakeram_256x64 + FIXED ( 26514 2160 ) N ;
    - u_pairlist_0.u_sram fakeram7_256x34 + FIXED ( 2160 69120 ) FN ;
    - u_pairlist_1.u_sram fakeram7_256x34 + FIXED ( 34290 69200 ) N ;
    - u_array.sum\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 60000 60000 ) N ;
    - u_array.sum\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 61080 60000 ) N ;
    - u_fill.beat_buffer BUFx2_ASAP7_75t_L + PLACED ( 43500 150000 ) N ;
END COMPONENTS
PINS 5 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -89649 ) ( 800 89649 )
        + FIXED ( 40892 91800 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -800 -89649 ) ( 800 89649 )
        + FIXED ( 46492 91800 ) N ;
    - fill_tvalid + NET fill_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 120000 183600 ) S ;
    - grad_tvalid + NET grad_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -12 -12 ) ( 12 12 )
        + PLACED ( 237384 90000 ) W ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 118000 0 ) N ;
END PINS
NETS 2 ;
    - scan_en ( PIN scan_en ) ( u_fill.beat_buffer A ) + USE SIGNAL ;
    - fill_tvalid ( PIN fill_tvalid ) ( u_array.sum\[1\]$_DFF_P_ SE ) + USE SIGNAL ;
END NETS
END DESIGN
