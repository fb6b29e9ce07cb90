// Carries line descriptors from clk_adc to clk_pix and the release count back.
module line_handoff
  import bonham_llr_pkg::*;
(
  input  logic                  clk_adc,
  input  logic                  rst_adc_n,
  input  logic                  clk_pix,
  input  logic                  rst_pix_n,
  input  logic                  descriptor_push,
  input  line_descriptor_t      descriptor_in,
  input  logic                  descriptor_pop,
  input  logic [COUNT_BITS-1:0] release_count_pix,
  output logic                  adc_clear,
  output logic [COUNT_BITS-1:0] release_count_adc,
  output logic                  fifo_full,
  output logic                  pix_clear,
  output logic                  descriptor_valid,
  output line_descriptor_t      descriptor_out
);

  localparam int DEPTH = 4;
  localparam int POINTER_BITS = 3;

  function automatic logic [POINTER_BITS-1:0] to_gray(input logic [POINTER_BITS-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  // HAND-OFF CLEARS

  logic pix_running_adc;
  logic adc_running_pix;

  // Each side is also cleared while the other domain is in reset, as a synchronous clear in its own clock.
  sync_cell u_sync_pix_reset (
    .clk   (clk_adc),
    .rst_n (rst_adc_n),
    .d     (rst_pix_n),
    .q     (pix_running_adc)
  );

  sync_cell u_sync_adc_reset (
    .clk   (clk_pix),
    .rst_n (rst_pix_n),
    .d     (rst_adc_n),
    .q     (adc_running_pix)
  );

  assign adc_clear = !pix_running_adc;
  assign pix_clear = !adc_running_pix;

  // DESCRIPTOR FIFO, WRITE SIDE

  // Gray pointers as in "Asynchronous FIFO design: Gray-code almost_full/empty generation and verification",
  // section 2 "Gray-code pointer synchronization", but registered before they cross.
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] read_gray_adc;
  logic [POINTER_BITS-1:0] write_gray_pix;
  logic [POINTER_BITS-1:0] write_pointer_next;
  logic write_accept;
  line_descriptor_t entry [DEPTH];

  assign fifo_full = write_gray == {~read_gray_adc[POINTER_BITS-1:POINTER_BITS-2], read_gray_adc[POINTER_BITS-3:0]};
  assign write_accept = descriptor_push && !fifo_full;
  assign write_pointer_next = write_pointer + POINTER_BITS'(1);

  always_ff @(posedge clk_adc or negedge rst_adc_n) begin
    if (!rst_adc_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (adc_clear) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_accept) begin
      write_pointer <= write_pointer_next;
      write_gray <= to_gray(write_pointer_next);
    end
  end

  always_ff @(posedge clk_adc) begin
    if (write_accept) begin
      entry[write_pointer[POINTER_BITS-2:0]] <= descriptor_in;
    end
  end

  for (genvar bit_index = 0; bit_index < POINTER_BITS; bit_index++) begin : g_read_gray_sync
    sync_cell u_sync (
      .clk   (clk_adc),
      .rst_n (rst_adc_n),
      .d     (read_gray[bit_index]),
      .q     (read_gray_adc[bit_index])
    );
  end

  // DESCRIPTOR FIFO, READ SIDE

  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_pointer_next;
  logic [POINTER_BITS-1:0] read_gray_next;
  logic entry_available;

  for (genvar bit_index = 0; bit_index < POINTER_BITS; bit_index++) begin : g_write_gray_sync
    sync_cell u_sync (
      .clk   (clk_pix),
      .rst_n (rst_pix_n),
      .d     (write_gray[bit_index]),
      .q     (write_gray_pix[bit_index])
    );
  end

  assign read_pointer_next = read_pointer + POINTER_BITS'(descriptor_pop && descriptor_valid);
  assign read_gray_next = to_gray(read_pointer_next);
  assign entry_available = read_gray_next != write_gray_pix;

  // Valid and data follow the next read pointer, so a pop shows the following entry one cycle later.
  always_ff @(posedge clk_pix or negedge rst_pix_n) begin
    if (!rst_pix_n) begin
      read_pointer <= '0;
      read_gray <= '0;
      descriptor_valid <= 1'b0;
    end else if (pix_clear) begin
      read_pointer <= '0;
      read_gray <= '0;
      descriptor_valid <= 1'b0;
    end else begin
      read_pointer <= read_pointer_next;
      read_gray <= read_gray_next;
      descriptor_valid <= entry_available;
    end
  end

  // The entry register loads only when the synchronized write pointer covers the entry, so it never samples a word in change.
  always_ff @(posedge clk_pix) begin
    if (entry_available) begin
      descriptor_out <= entry[read_pointer_next[POINTER_BITS-2:0]];
    end
  end

  // RELEASE COUNT

  logic [COUNT_BITS-1:0] release_gray;
  logic [COUNT_BITS-1:0] release_gray_adc;
  logic [COUNT_BITS-1:0] release_binary_adc;

  always_ff @(posedge clk_pix or negedge rst_pix_n) begin
    if (!rst_pix_n) begin
      release_gray <= '0;
    end else if (pix_clear) begin
      release_gray <= '0;
    end else begin
      release_gray <= release_count_pix ^ (release_count_pix >> 1);
    end
  end

  for (genvar bit_index = 0; bit_index < COUNT_BITS; bit_index++) begin : g_release_sync
    sync_cell u_sync (
      .clk   (clk_adc),
      .rst_n (rst_adc_n),
      .d     (release_gray[bit_index]),
      .q     (release_gray_adc[bit_index])
    );
  end

  always_comb begin
    release_binary_adc[COUNT_BITS-1] = release_gray_adc[COUNT_BITS-1];
    for (int bit_index = COUNT_BITS - 2; bit_index >= 0; bit_index--) begin
      release_binary_adc[bit_index] = release_binary_adc[bit_index+1] ^ release_gray_adc[bit_index];
    end
  end

  always_ff @(posedge clk_adc or negedge rst_adc_n) begin
    if (!rst_adc_n) begin
      release_count_adc <= '0;
    end else if (adc_clear) begin
      release_count_adc <= '0;
    end else begin
      release_count_adc <= release_binary_adc;
    end
  end

endmodule
