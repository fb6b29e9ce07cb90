// Two-flop synchronizer whose first stage may resolve one edge late, for the skew runs.
module sync_cell (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  real late_probability = 0.5;
  logic meta;
  logic late;                                     // the first stage kept its old value at the last edge

  initial void'($value$plusargs("skew_probability=%f", late_probability));

  // A first stage that meets a change keeps its old value for that edge with the given probability, as a metastable
  // flop that resolves to the old level would. It takes d at the next edge in any case. The draws come from the
  // bench's $urandom, which the run's seed starts.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b0;
      late <= 1'b0;
      q <= 1'b0;
    end else begin
      q <= meta;
      if (d !== meta && !late && real'($urandom) / 4294967296.0 < late_probability) begin
        late <= 1'b1;
      end else begin
        meta <= d;
        late <= 1'b0;
      end
    end
  end

endmodule
