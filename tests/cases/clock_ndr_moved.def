VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kgeo ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
VIAS 2 ;
    - via2_3_test + VIARULE M2M3_PR + CUTSIZE 200 200  + LAYERS met2 via2 met3  + CUTSPACING 200 200  + ENCLOSURE 40 85 65 65  + ROWCOL 1 2  ;
    - via3_4_test + VIARULE M3M4_PR + CUTSIZE 200 200  + LAYERS met3 via3 met4  + CUTSPACING 200 200  + ENCLOSURE 90 60 100 65  + ROWCOL 1 2  ;
END VIAS
NONDEFAULTRULES 1 ;
    - CTS_NDR_0
      + LAYER met1 WIDTH 140 SPACING 400
      + LAYER met2 WIDTH 140 SPACING 640
      + LAYER met3 WIDTH 300 SPACING 705
      + LAYER met4 WIDTH 300 SPACING 1240
    ;
END NONDEFAULTRULES
COMPONENTS 4 ;
    - clkbuf_0_clk_core sky130_fd_sc_hd__clkbuf_16 + PLACED ( 29440 54400 ) N ;
    - clkbuf_1_0_0_clk_core sky130_fd_sc_hd__clkbuf_16 + PLACED ( 138000 157760 ) FS ;
    - u_rotation.step_q sky130_fd_sc_hd__dfxtp_1 + PLACED ( 60000 54400 ) N ;
    - u_rotation.step_d sky130_fd_sc_hd__inv_1 + PLACED ( 70000 54400 ) N ;
END COMPONENTS
PINS 1 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER met3 ( -350 -300 350 300 )
        + PLACED ( 350 50000 ) N ;
END PINS
NETS 4 ;
    - clk_core ( PIN clk_core ) ( clkbuf_0_clk_core A ) + USE CLOCK + NONDEFAULTRULE CTS_NDR_0
      + ROUTED met3 TAPER ( 700 50000 ) RECT ( -100 -150 100 150 )
      NEW met3 TAPER ( 700 50000 ) ( 2000 * )
      NEW met3 ( 2000 50000 ) ( 30000 * ) via2_3_test
      NEW met2 ( 30000 50000 ) ( * 56000 )
      NEW met2 TAPER ( 30000 56000 ) ( * 56500 )
      NEW met1 TAPER ( 30000 56500 ) M1M2_PR
      NEW li1 TAPER ( 30000 56500 ) L1M1_PR ;
    - clknet_0_clk_core ( clkbuf_0_clk_core X ) ( clkbuf_1_0_0_clk_core A ) + USE CLOCK
      + NONDEFAULTRULE CTS_NDR_0
      + ROUTED met2 ( 31000 58005 ) ( 40000 * ) via2_3_test ( * 60000 ) via3_4_test
      NEW met4 ( 40000 60000 ) MASK 1 ( * 160000 ) ( 139000 * 0 )
      NEW met4 ( 139000 160000 ) via3_4_test N
      NEW met3 ( 139000 160000 ) via2_3_test
      NEW met2 ( 139000 160000 ) ( * 159000 )
      NEW met2 TAPER ( 139000 159000 ) ( * 158500 )
      NEW met1 TAPER ( 139000 158500 ) M1M2_PR
      NEW li1 TAPER ( 139000 158500 ) L1M1_PR
      NEW met1 TAPER ( 31000 58000 ) M1M2_PR
      NEW li1 TAPER ( 31000 58000 ) L1M1_PR ;
    - clknet_1_0_0_clk_core ( clkbuf_1_0_0_clk_core X ) + USE CLOCK + NONDEFAULTRULE CTS_NDR_0 ;
    - u_rotation.step_n ( u_rotation.step_d Y ) ( u_rotation.step_q D ) + USE SIGNAL
      + ROUTED met1 ( 70500 55000 ) ( 60500 * ) M1M2_PR
      NEW li1 ( 70500 55000 ) L1M1_PR ;
END NETS
END DESIGN
