// Functional models of the kit cells in the RTL, as their Liberty functions state them.
module sky130_fd_sc_hd__dfrtp_1 (
  input  wire CLK,
  input  wire D,
  input  wire RESET_B,
  output reg  Q
);

  always @(posedge CLK or negedge RESET_B) begin
    if (!RESET_B) Q <= 1'b0;
    else Q <= D;
  end

endmodule

module sky130_fd_sc_hd__dfxtp_1 (
  input  wire CLK,
  input  wire D,
  output reg  Q
);

  always @(posedge CLK) Q <= D;

endmodule

module sky130_fd_sc_hd__mux2_1 (
  input  wire A0,
  input  wire A1,
  input  wire S,
  output wire X
);

  assign X = S ? A1 : A0;

endmodule

module sky130_fd_sc_hd__mux2_4 (
  input  wire A0,
  input  wire A1,
  input  wire S,
  output wire X
);

  assign X = S ? A1 : A0;

endmodule

module sky130_fd_sc_hd__or2_4 (
  input  wire A,
  input  wire B,
  output wire X
);

  assign X = A | B;

endmodule

module sky130_fd_sc_hd__sdlclkp_4 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);

  logic open;

  always_latch begin
    if (!CLK) open = GATE | SCE;
  end

  assign GCLK = CLK & open;

endmodule
