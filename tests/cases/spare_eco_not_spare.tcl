eco_take {u_regs.run$_SDFFE_PP0P_} {D {u_regs.restart}} Q {eco_not_spare}
