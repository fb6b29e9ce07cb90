// One 512 x 32 line-buffer macro with its own write and read pin registers.
module sram_512x32 (
  input  logic        write_clock,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_clock,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data
);

  logic write_select_n;
  logic [8:0] write_address_pin;
  logic [31:0] write_data_pin;
  logic read_select_n;
  logic [8:0] read_address_pin;
  logic [31:0] unused_port0_data;

  // PIN REGISTERS

  // The pin registers are kit flip-flops so that every macro keeps its own copy beside its pins.
  // Inferred registers holding the same signal would be merged by synthesis.
  sky130_fd_sc_hd__dfxtp_1 u_write_select (
    .CLK (write_clock),
    .D   (!write_enable),
    .Q   (write_select_n)
  );

  for (genvar bit_index = 0; bit_index < 9; bit_index++) begin : g_write_address
    sky130_fd_sc_hd__dfxtp_1 u_register (
      .CLK (write_clock),
      .D   (write_address[bit_index]),
      .Q   (write_address_pin[bit_index])
    );
  end

  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_write_data
    sky130_fd_sc_hd__dfxtp_1 u_register (
      .CLK (write_clock),
      .D   (write_data[bit_index]),
      .Q   (write_data_pin[bit_index])
    );
  end

  sky130_fd_sc_hd__dfxtp_1 u_read_select (
    .CLK (read_clock),
    .D   (!read_enable),
    .Q   (read_select_n)
  );

  for (genvar bit_index = 0; bit_index < 9; bit_index++) begin : g_read_address
    sky130_fd_sc_hd__dfxtp_1 u_register (
      .CLK (read_clock),
      .D   (read_address[bit_index]),
      .Q   (read_address_pin[bit_index])
    );
  end

  // MACRO

  // Port 0 only writes and port 1 only reads, so the mask is tied on and dout0 is not used.
  sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
    .clk0   (write_clock),
    .csb0   (write_select_n),
    .web0   (1'b0),
    .wmask0 (4'b1111),
    .addr0  (write_address_pin),
    .din0   (write_data_pin),
    .dout0  (unused_port0_data),
    .clk1   (read_clock),
    .csb1   (read_select_n),
    .addr1  (read_address_pin),
    .dout1  (read_data)
  );

endmodule
