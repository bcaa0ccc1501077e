VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kgeo ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 4 ;
    - u_dispatch.g_lane\[0\].u_lane._101_ sky130_fd_sc_hd__xor3_1 + PLACED ( 1380 2720 ) N ;
    - u_line_of_sight._202_ sky130_fd_sc_hd__a22oi_1 + PLACED ( 9200 2720 ) N ;
    - u_dispatch.g_lane\[0\].u_lane._102_ sky130_fd_sc_hd__xor2_1 + PLACED ( 1380 5440 ) FS ;
    - u_line_of_sight.carry_q_reg sky130_fd_sc_hd__dfxtp_1 + PLACED ( 9200 5440 ) FS ;
END COMPONENTS
END DESIGN
