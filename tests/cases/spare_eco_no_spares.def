VERSION 5.8 ;
DESIGN bsync ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 2 ;
    - u_inv sky130_fd_sc_hd__inv_2 + PLACED ( 1000 2720 ) N ;
    - u_regs.restart$_SDFF_PP0_ sky130_fd_sc_hd__dfxtp_1 + PLACED ( 5000 2720 ) N ;
END COMPONENTS
END DESIGN
