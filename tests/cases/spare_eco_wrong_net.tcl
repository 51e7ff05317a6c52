eco_move {u_regs.restart$_SDFF_PP0_} D {u_regs.run} {u_regs.restart}
