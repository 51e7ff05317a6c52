VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bsync ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3012080 1890360 ) ;
COMPONENTS 8 ;
    - u_clk_mux_half.u_cell sky130_fd_sc_hd__mux2_8 + PLACED ( 1506000 24000 ) N ;
    - u_clk_div.u_buf sky130_fd_sc_hd__clkbuf_2 + PLACED ( 1508800 27200 ) S ;
    - u_clk_div.divided$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1500980 29920 ) FN ;
    - u_near.count\[0\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 900000 840000 ) N ;
    - u_far.count\[0\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 2500000 1240000 ) N ;
    - spare_s1_tie_0 sky130_fd_sc_hd__conb_1 + PLACED ( 880000 832000 ) N ;
    - spare_s1_or2_0 sky130_fd_sc_hd__or2_2 + PLACED ( 882760 832000 ) N ;
    - spare_s1_inv_0 sky130_fd_sc_hd__inv_4 + PLACED ( 885520 832000 ) N ;
END COMPONENTS
NETS 3 ;
    - clk_half_source ( u_clk_mux_half.u_cell A0 ) ( u_clk_div.u_buf X ) + USE SIGNAL ;
    - divided ( u_clk_div.u_buf A ) ( u_clk_div.divided$_DFF_P_ Q ) + USE SIGNAL ;
    - spare_s1_low_0 ( spare_s1_tie_0 LO ) ( spare_s1_or2_0 A ) ( spare_s1_or2_0 B ) ( spare_s1_inv_0 A ) + USE SIGNAL ;
END NETS
END DESIGN
