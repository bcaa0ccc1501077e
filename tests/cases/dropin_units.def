VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kgeo ;
UNITS DISTANCE MICRONS 2000 ;
DIEAREA ( 0 0 ) ( 240000 120000 ) ;
ROW ROW_1 unithd 10120 13600 FS DO 478 BY 1 STEP 460 0 ;
ROW ROW_2 unithd 10120 16320 N DO 478 BY 1 STEP 460 0 ;
ROW ROW_3 unithd 10120 19040 FS DO 478 BY 1 STEP 460 0 ;
TRACKS X 230 DO 521 STEP 460 LAYER met1 ;
TRACKS Y 170 DO 352 STEP 340 LAYER met1 ;
GCELLGRID X 0 DO 18 STEP 13800 ;
VIAS 5 ;
    - via5_6_1600_3200_2_1_1600_1600 + VIARULE M4M5_PR + CUTSIZE 800 800  + LAYERS met4 via4 met5  + CUTSPACING 800 800  + ENCLOSURE 400 190 310 400  + ROWCOL 2 1  ;
    - via4_5_1600_480_1_4_400_400 + VIARULE M3M4_PR + CUTSIZE 200 200  + LAYERS met3 via3 met4  + CUTSPACING 200 200  + ENCLOSURE 90 60 100 65  + ROWCOL 1 4  ;
    - via3_4_1600_480_1_4_400_400 + VIARULE M2M3_PR + CUTSIZE 200 200  + LAYERS met2 via2 met3  + CUTSPACING 200 200  + ENCLOSURE 40 85 65 65  + ROWCOL 1 4  ;
    - via2_3_1600_480_1_5_320_320 + VIARULE M1M2_PR + CUTSIZE 150 150  + LAYERS met1 via met2  + CUTSPACING 170 170  + ENCLOSURE 85 165 55 85  + ROWCOL 1 5  ;
    - via2_3_1600_480_1_4_320_320 + VIARULE M1M2_PR + CUTSIZE 150 150  + LAYERS met1 via met2  + CUTSPACING 170 170  + ENCLOSURE 85 165 55 85  + ROWCOL 1 4  ;
END VIAS
NONDEFAULTRULES 1 ;
    - CTS_NDR_0
      + LAYER met1 WIDTH 140 SPACING 400
      + LAYER met2 WIDTH 140 SPACING 640
    ;
END NONDEFAULTRULES
COMPONENTS 9 ;
    - TAP_1 sky130_fd_sc_hd__tapvpwrvgnd_1 + SOURCE DIST + FIXED ( 10120 13600 ) FS ;
    - u_line_of_sight.u_knot_ee.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 150420 64600 ) N ;
    - TAP_2 sky130_fd_sc_hd__tapvpwrvgnd_1 + SOURCE DIST + FIXED ( 10120 16320 ) N ;
    - u_attitude.u_att_odd.u_macro sky130_sram_2kbyte_1rw1r_32x512_8
      + FIXED ( 20240 24480 ) FS ;
    - u_attitude.u_att_even.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 20240 64600 ) N ;
    - _0398_ sky130_fd_sc_hd__nand2_2 + PLACED ( 96140 16320 ) N ;
    - _0399_ sky130_fd_sc_hd__a21oi_1 + PLACED ( 98900 13600 ) FS ;
    - _0400_ sky130_fd_sc_hd__dfrtp_1 + SOURCE TIMING + PLACED ( 104880 19040 ) FS ;
    - clkbuf_0_clk_core sky130_fd_sc_hd__clkbuf_16 + SOURCE TIMING + PLACED ( 112240 16320 ) N ;
END COMPONENTS
PINS 12 ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
      + ANTENNADIFFAREA 0.4455 LAYER met2
      + PORT
        + LAYER met2 ( -140 -500 ) ( 140 500 )
        + FIXED ( 100050 119500 ) N ;
    - res_ready + NET res_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -500 ) ( 140 500 )
        + FIXED ( 120290 119500 ) N ;
    - res_data[0] + NET res_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -500 ) ( 140 500 )
        + FIXED ( 60030 119500 ) N ;
    - res_data[1] + NET res_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -500 ) ( 140 500 )
        + FIXED ( 80270 119500 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -500 ) ( 140 500 )
        + FIXED ( 140070 119500 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER met5 ( -110000 58400 ) ( 110000 61600 )
        + LAYER met5 ( -110000 -1600 ) ( 110000 1600 )
        + FIXED ( 120000 30000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER met5 ( -110000 -1600 ) ( 110000 1600 )
        + LAYER met5 ( -110000 58400 ) ( 110000 61600 )
        + FIXED ( 120000 50000 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -500 -150 ) ( 500 150 )
        + FIXED ( 500 60010 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -500 -150 ) ( 500 150 )
        + FIXED ( 500 70210 ) N ;
    - ev_data[0] + NET ev_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -500 -150 ) ( 500 150 )
        + FIXED ( 500 40810 ) N ;
    - ev_data[1] + NET ev_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -500 -150 ) ( 500 150 )
        + FIXED ( 500 30610 ) N ;
    - ev_valid + NET ev_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -500 -150 ) ( 500 150 )
        + FIXED ( 500 20410 ) N ;
END PINS
BLOCKAGES 1 ;
    - LAYER met1 + COMPONENT u_attitude.u_att_even.u_macro RECT ( 19240 63600 ) ( 70000 110000 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VSS ( PIN VSS ) ( * VNB ) ( * VGND ) + USE GROUND
      + ROUTED met5 3200 + SHAPE STRIPE ( 230000 110000 ) ( 10000 110000 )
      NEW met4 0 + SHAPE STRIPE ( 220000 110000 ) via5_6_1600_3200_2_1_1600_1600
      NEW met1 480 + SHAPE FOLLOWPIN ( 10120 13600 ) ( 229880 13600 )
      NEW met1 480 + SHAPE FOLLOWPIN ( 10120 19040 ) ( 229880 19040 )
      NEW met4 1600 + SHAPE STRIPE ( 220000 10000 ) ( 220000 110000 )
      NEW met4 1600 + SHAPE STRIPE ( 120000 10000 ) ( 120000 110000 )
      NEW met5 3200 + SHAPE STRIPE ( 10000 50000 ) ( 230000 50000 )
      NEW met4 0 + SHAPE STRIPE ( 120000 50000 ) via5_6_1600_3200_2_1_1600_1600
      NEW met4 0 + SHAPE STRIPE ( 120000 110000 ) via5_6_1600_3200_2_1_1600_1600
      NEW met4 0 + SHAPE STRIPE ( 220000 50000 ) via5_6_1600_3200_2_1_1600_1600
      NEW met3 0 + SHAPE STRIPE ( 120000 13600 ) via4_5_1600_480_1_4_400_400
      NEW met3 0 + SHAPE STRIPE ( 120000 19040 ) via4_5_1600_480_1_4_400_400
      NEW met3 0 + SHAPE STRIPE ( 220000 13600 ) via4_5_1600_480_1_4_400_400
      NEW met2 0 + SHAPE STRIPE ( 220000 13600 ) via3_4_1600_480_1_4_400_400
    ;
    - VDD ( PIN VDD ) ( * VPB ) ( * VPWR ) + USE POWER
      + RECT met4 ( 99200 108000 ) ( 100800 112000 )
      + ROUTED met5 3200 + SHAPE STRIPE ( 10000 90000 ) ( 230000 90000 )
      NEW met5 3200 + SHAPE STRIPE ( 10000 30000 ) ( 230000 30000 )
      NEW met4 1600 + SHAPE STRIPE ( 200000 10000 ) ( 200000 110000 )
      NEW met4 1600 + SHAPE STRIPE ( 100000 10000 ) ( 100000 110000 )
      NEW met4 0 + SHAPE STRIPE ( 200000 90000 ) via5_6_1600_3200_2_1_1600_1600
      NEW met4 0 + SHAPE STRIPE ( 200000 30000 ) via5_6_1600_3200_2_1_1600_1600
      NEW met4 0 + SHAPE STRIPE ( 100000 90000 ) via5_6_1600_3200_2_1_1600_1600
      NEW met4 0 + SHAPE STRIPE ( 100000 30000 ) via5_6_1600_3200_2_1_1600_1600
      NEW met1 480 + SHAPE FOLLOWPIN ( 10120 16320 ) ( 229880 16320 )
      NEW met1 0 + SHAPE STRIPE ( 200000 16320 ) via2_3_1600_480_1_4_320_320
      NEW met3 0 + SHAPE STRIPE ( 200000 16320 ) via4_5_1600_480_1_4_400_400
      NEW met3 0 + SHAPE STRIPE ( 100000 16320 ) via4_5_1600_480_1_4_400_400
    ;
END SPECIALNETS
NETS 3 ;
    - clk_core ( PIN clk_core ) ( clkbuf_0_clk_core A ) + USE CLOCK
      + ROUTED met3 ( 500 60010 ) ( 112700 * ) via3_4_1600_480_1_4_400_400
      NEW met2 ( 112700 60010 ) ( * 16320 )
    ;
    - res_valid ( PIN res_valid ) ( _0400_ Q ) + USE SIGNAL
      + ROUTED met2 ( 100050 119500 ) ( * 19040 ) ( 105340 * )
    ;
    - ev_valid ( PIN ev_valid ) ( _0399_ A1 ) + USE SIGNAL
      + ROUTED met3 ( 500 20410 ) ( 99130 * ) via3_4_1600_480_1_4_400_400
      NEW met2 ( 99130 20410 ) ( * 13600 )
    ;
END NETS
END DESIGN
