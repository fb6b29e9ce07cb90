// Pairs luma with chroma and drives the output stream from flip-flops.
module output_formatter (
  input  logic clk,
  input  logic rst_n,
  input  logic clear,
  input  logic result_valid,
  input  logic result_chroma,
  input  logic result_line_start,
  input  logic [9:0] result_sample,
  input  logic line_field,
  input  logic line_locked,
  input  logic [15:0] line_burst_phase,
  input  logic [9:0] line_number,
  input  logic line_predicted,
  input  logic read_first,
  output logic vid_valid,
  output logic vid_line_start,
  output logic vid_field,
  output logic vid_locked,
  output logic [9:0] vid_luma,
  output logic [9:0] vid_chroma,
  output logic [15:0] vid_burst_phase,
  output logic [15:0] lines_out,
  output logic [9:0] last_line_number,
  output logic last_predicted
);

  localparam int LATENCY_LIMIT = 11;

  logic [9:0] luma_hold;
  logic beat_ready;
  logic line_ready;
  logic latency_pending;
  logic [4:0] latency_count;

  assign beat_ready = result_valid & result_chroma;
  assign line_ready = beat_ready & result_line_start;

  // LUMA HOLD
  always_ff @(posedge clk) begin
    if (result_valid & ~result_chroma) begin
      luma_hold <= result_sample;
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vid_valid <= 1'b0;
      vid_line_start <= 1'b0;
      vid_field <= 1'b0;
      vid_locked <= 1'b0;
      vid_luma <= '0;
      vid_chroma <= '0;
      vid_burst_phase <= '0;
    end else if (clear) begin
      vid_valid <= 1'b0;
      vid_line_start <= 1'b0;
    end else begin
      vid_valid <= beat_ready;
      vid_line_start <= line_ready;
      if (beat_ready) begin
        vid_luma <= luma_hold;
        vid_chroma <= result_sample;
      end
      if (line_ready) begin
        vid_field <= line_field;
        vid_locked <= line_locked;
        vid_burst_phase <= line_burst_phase;
      end
    end
  end

  // LINE STATUS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lines_out <= '0;
      last_line_number <= '0;
      last_predicted <= 1'b0;
    end else if (line_ready & ~clear) begin
      lines_out <= lines_out + 16'd1;
      last_line_number <= line_number;
      last_predicted <= line_predicted;
    end
  end

  // READ-TO-OUTPUT LATENCY
  // The macro registers a line's first read two edges after read_first, and no
  // later word of the line waits longer for its first beat. Counting from zero
  // one edge after read_first gives the latency of a beat that leaves at the
  // next edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latency_pending <= 1'b0;
      latency_count <= '0;
    end else if (clear) begin
      latency_pending <= 1'b0;
    end else if (read_first) begin
      latency_pending <= 1'b1;
      latency_count <= '0;
    end else begin
      if (line_ready) begin
        latency_pending <= 1'b0;
      end
      if (latency_count != 5'd31) begin
        latency_count <= latency_count + 5'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (line_ready & latency_pending) begin
      assert (latency_count <= 5'(LATENCY_LIMIT))
        else $error("output_formatter: read-to-output latency %0d cycles", latency_count);
    end
  end

endmodule
