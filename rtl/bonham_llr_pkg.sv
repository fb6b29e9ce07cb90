// Shared widths, constants and the line descriptor.
package bonham_llr_pkg;

  // SAMPLES AND WORDS
  localparam int SAMPLE_BITS = 10;
  localparam int WORD_BITS = 32;
  localparam int COUNT_BITS = 12;                 // monotonic word count
  localparam int SLOT_WORDS = 1024;
  localparam int MACRO_WORDS = 512;
  localparam int INDEX_BITS = 16;                 // decimated sample index

  // LINE TIMING
  localparam int PAL_BEATS = 1728;
  localparam int NTSC_BEATS = 1716;
  localparam int DELAY_SAMPLES = 32;
  localparam int GUARD_SAMPLES = 8;

  // REGISTER ADDRESSES
  localparam logic [7:0] ADDR_IDENT = 8'h00;
  localparam logic [7:0] ADDR_SCRATCH = 8'h01;
  localparam logic [7:0] ADDR_VIDEO_CONTROL = 8'h04;
  localparam logic [7:0] ADDR_SYNC_THRESHOLD = 8'h05;
  localparam logic [7:0] ADDR_READER_CONTROL = 8'h08;
  localparam logic [7:0] ADDR_ADC_STATUS = 8'h10;
  localparam logic [7:0] ADDR_LINE_LENGTH = 8'h11;
  localparam logic [7:0] ADDR_OVERRUN_COUNT = 8'h12;
  localparam logic [7:0] ADDR_BLANKING_DROP_COUNT = 8'h13;
  localparam logic [7:0] ADDR_BURST_PHASE = 8'h14;
  localparam logic [7:0] ADDR_PIX_STATUS = 8'h18;
  localparam logic [7:0] ADDR_LINES_OUT = 8'h19;
  localparam logic [7:0] ADDR_LAST_LINE_NUMBER = 8'h1A;
  localparam logic [15:0] IDENT_VALUE = 16'h4C52;
  localparam logic [9:0] SYNC_THRESHOLD_DEFAULT = 10'd160;

  // LINE DESCRIPTOR
  typedef struct packed {
    logic slot;
    logic [COUNT_BITS-1:0] start_count;
    logic [1:0] edge_word;
    logic [1:0] edge_lane;
    logic [15:0] edge_fraction;
    logic [23:0] step;                            // 2.22 samples per beat
    logic standard;                               // 0 PAL, 1 NTSC
    logic mode;                                   // 0 composite, 1 S-video
    logic [15:0] burst_phase;
    logic [9:0] line_number;
    logic field;
    logic locked;
    logic predicted;
  } line_descriptor_t;

  localparam int DESCRIPTOR_BITS = $bits(line_descriptor_t);

endpackage
