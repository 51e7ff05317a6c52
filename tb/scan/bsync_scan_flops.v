// the kit's sequential primitives update with blocking assignments when verilated, so that a
// flop whose clock has fewer buffers than its successor's can pass its new value on in the same
// edge. These modules stand in for the four that the netlist's registers and latches use, with
// nonblocking updates. Each takes the include guard of the kit's primitive, so this file must be
// read before primitives.v.

`ifndef SKY130_FD_SC_HD__UDP_DFF_P_V
`define SKY130_FD_SC_HD__UDP_DFF_P_V
module sky130_fd_sc_hd__udp_dff$P (
  output reg Q,
  input      D,
  input      CLK
);
  always @(posedge CLK)
    Q <= D;
endmodule
`endif

`ifndef SKY130_FD_SC_HD__UDP_DFF_PR_V
`define SKY130_FD_SC_HD__UDP_DFF_PR_V
module sky130_fd_sc_hd__udp_dff$PR (
  output reg Q,
  input      D,
  input      CLK,
  input      RESET
);
  always @(posedge CLK or posedge RESET)
    if (RESET)
      Q <= 1'b0;
    else
      Q <= D;
endmodule
`endif

`ifndef SKY130_FD_SC_HD__UDP_DFF_PS_V
`define SKY130_FD_SC_HD__UDP_DFF_PS_V
module sky130_fd_sc_hd__udp_dff$PS (
  output reg Q,
  input      D,
  input      CLK,
  input      SET
);
  always @(posedge CLK or posedge SET)
    if (SET)
      Q <= 1'b1;
    else
      Q <= D;
endmodule
`endif

`ifndef SKY130_FD_SC_HD__UDP_DLATCH_P_V
`define SKY130_FD_SC_HD__UDP_DLATCH_P_V
module sky130_fd_sc_hd__udp_dlatch$P (
  output reg Q,
  input      D,
  input      GATE
);
  always_latch
    if (GATE)
      Q <= D;
endmodule
`endif
