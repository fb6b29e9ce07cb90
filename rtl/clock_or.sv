// Merges two gated clock legs on a kit OR cell.
module clock_or (
  input  logic clock0,
  input  logic clock1,
  output logic clock_out
);

  sky130_fd_sc_hd__or2_4 u_cell (
    .A (clock0),
    .B (clock1),
    .X (clock_out)
  );

endmodule
