// Asserts a domain reset at once and releases it two clock edges later.
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic bypass,
  output logic rst_sync_n
);

  logic meta;
  logic released;

  sky130_fd_sc_hd__dfrtp_1 u_stage1 (
    .CLK     (clk),
    .D       (1'b1),
    .RESET_B (rst_n),
    .Q       (meta)
  );

  sky130_fd_sc_hd__dfrtp_1 u_stage2 (
    .CLK     (clk),
    .D       (meta),
    .RESET_B (rst_n),
    .Q       (released)
  );

  // In scan mode the port reset drives the domain directly, so the tester controls it.
  sky130_fd_sc_hd__mux2_1 u_bypass (
    .A0 (released),
    .A1 (rst_n),
    .S  (bypass),
    .X  (rst_sync_n)
  );

endmodule
