// pointer registers of a netlist that lost u_rsp_fifo.write_pointer_gray[2]
module bsync ();
  sky130_fd_sc_hd__sdfxtp_1 \u_cmd_fifo.read_pointer_gray[0]$_SDFFE_PP0P_ ();
  sky130_fd_sc_hd__sdfxtp_2 \u_cmd_fifo.read_pointer_gray[1]$_SDFFE_PP0P_ ();
  sky130_fd_sc_hd__sdfxtp_1 \u_cmd_fifo.read_pointer_gray[2]$_SDFFE_PP0P_ ();
  sky130_fd_sc_hd__sdfrtp_1 \u_cmd_fifo.write_pointer_gray[0]$_DFFE_PN0P_ ();
  sky130_fd_sc_hd__sdfrtp_1 \u_cmd_fifo.write_pointer_gray[1]$_DFFE_PN0P_ ();
  sky130_fd_sc_hd__sdfrtp_1 \u_cmd_fifo.write_pointer_gray[2]$_DFFE_PN0P_ ();
  sky130_fd_sc_hd__sdfrtp_1 \u_rsp_fifo.read_pointer_gray[0]$_DFFE_PN0P_ ();
  sky130_fd_sc_hd__sdfrtp_1 \u_rsp_fifo.read_pointer_gray[1]$_DFFE_PN0P_ ();
  sky130_fd_sc_hd__sdfrtp_1 \u_rsp_fifo.read_pointer_gray[2]$_DFFE_PN0P_ ();
  sky130_fd_sc_hd__sdfxtp_2 \u_rsp_fifo.write_pointer_gray[0]$_SDFFE_PP0P_ ();
  sky130_fd_sc_hd__sdfxtp_1 \u_rsp_fifo.write_pointer_gray[1]$_SDFFE_PP0P_ ();
endmodule
