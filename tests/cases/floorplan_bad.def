VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bsync ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3000120 1903960 ) ;
ROW ROW_0 unithd 18860 19040 FS DO 6440 BY 1 STEP 460 0 ;
ROW ROW_685 unithd 18860 1882240 FS DO 6440 BY 1 STEP 460 0 ;

COMPONENTS 8 ;
    - u_curv_a.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 781960 19040 ) N ;
    - u_run_rate.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1480000 19040 ) FS ;
    - u_run_phase.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 781960 1487460 ) N ;
    - u_curv_b.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 1738380 1487460 ) N ;
    - u_start_phase_a.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 38860 1468420 ) N ;
    - u_start_phase_b.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 2278160 1468420 ) N ;
    - u_start_rate_a.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 38860 19040 ) FS ;
    - u_start_rate_b.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 2278160 19040 ) FS ;
END COMPONENTS

PINS 2 ;
    - west_valid + NET west_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + PLACED ( 1200000 1884500 ) N ;
    - east_clk + NET east_clk + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met5 ( -400 -150 ) ( 400 150 )
        + FIXED ( 2999720 952340 ) N ;
END PINS

SPECIALNETS 0 ;
END SPECIALNETS

NETS 0 ;
END NETS

END DESIGN
