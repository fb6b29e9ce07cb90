// Two line slots per channel in eight macros, luma in the west column and chroma in the east.
module line_buffer
  import bonham_llr_pkg::*;
(
  input  logic                      clk_adc,
  input  logic                      clk_pix,
  input  logic [1:0]                slot_write_enable,
  input  logic [1:0][9:0]           slot_write_word,
  input  logic [1:0][WORD_BITS-1:0] slot_write_luma,
  input  logic [1:0][WORD_BITS-1:0] slot_write_chroma,
  input  logic                      read_enable,
  input  logic                      read_slot,
  input  logic [9:0]                read_word,
  output logic [7:0][WORD_BITS-1:0] read_data
);

  logic [3:0] row_write_enable;
  logic [3:0][8:0] row_write_address;
  logic [3:0] row_read_enable;

  // ROW DECODE

  // Slot s holds its even words in row 2s and its odd words in row 2s+1.
  always_comb begin
    for (int row = 0; row < 4; row++) begin
      row_write_enable[row] = slot_write_enable[row/2] && slot_write_word[row/2][0] == row[0];
      row_write_address[row] = slot_write_word[row/2][9:1];
      row_read_enable[row] = read_enable && read_slot == row[1] && read_word[0] == row[0];
    end
  end

  // MACROS

  sram_512x32 u_macro_r0_luma (
    .write_clock   (clk_adc),
    .write_enable  (row_write_enable[0]),
    .write_address (row_write_address[0]),
    .write_data    (slot_write_luma[0]),
    .read_clock    (clk_pix),
    .read_enable   (row_read_enable[0]),
    .read_address  (read_word[9:1]),
    .read_data     (read_data[0])
  );

  sram_512x32 u_macro_r0_chroma (
    .write_clock   (clk_adc),
    .write_enable  (row_write_enable[0]),
    .write_address (row_write_address[0]),
    .write_data    (slot_write_chroma[0]),
    .read_clock    (clk_pix),
    .read_enable   (row_read_enable[0]),
    .read_address  (read_word[9:1]),
    .read_data     (read_data[1])
  );

  sram_512x32 u_macro_r1_luma (
    .write_clock   (clk_adc),
    .write_enable  (row_write_enable[1]),
    .write_address (row_write_address[1]),
    .write_data    (slot_write_luma[0]),
    .read_clock    (clk_pix),
    .read_enable   (row_read_enable[1]),
    .read_address  (read_word[9:1]),
    .read_data     (read_data[2])
  );

  sram_512x32 u_macro_r1_chroma (
    .write_clock   (clk_adc),
    .write_enable  (row_write_enable[1]),
    .write_address (row_write_address[1]),
    .write_data    (slot_write_chroma[0]),
    .read_clock    (clk_pix),
    .read_enable   (row_read_enable[1]),
    .read_address  (read_word[9:1]),
    .read_data     (read_data[3])
  );

  sram_512x32 u_macro_r2_luma (
    .write_clock   (clk_adc),
    .write_enable  (row_write_enable[2]),
    .write_address (row_write_address[2]),
    .write_data    (slot_write_luma[1]),
    .read_clock    (clk_pix),
    .read_enable   (row_read_enable[2]),
    .read_address  (read_word[9:1]),
    .read_data     (read_data[4])
  );

  sram_512x32 u_macro_r2_chroma (
    .write_clock   (clk_adc),
    .write_enable  (row_write_enable[2]),
    .write_address (row_write_address[2]),
    .write_data    (slot_write_chroma[1]),
    .read_clock    (clk_pix),
    .read_enable   (row_read_enable[2]),
    .read_address  (read_word[9:1]),
    .read_data     (read_data[5])
  );

  sram_512x32 u_macro_r3_luma (
    .write_clock   (clk_adc),
    .write_enable  (row_write_enable[3]),
    .write_address (row_write_address[3]),
    .write_data    (slot_write_luma[1]),
    .read_clock    (clk_pix),
    .read_enable   (row_read_enable[3]),
    .read_address  (read_word[9:1]),
    .read_data     (read_data[6])
  );

  sram_512x32 u_macro_r3_chroma (
    .write_clock   (clk_adc),
    .write_enable  (row_write_enable[3]),
    .write_address (row_write_address[3]),
    .write_data    (slot_write_chroma[1]),
    .read_clock    (clk_pix),
    .read_enable   (row_read_enable[3]),
    .read_address  (read_word[9:1]),
    .read_data     (read_data[7])
  );

endmodule
