module bonham_llr_tb;

  import bonham_llr_pkg::*;

  // DESIGN PERIODS AND LIMITS
  localparam real ADC_PERIOD = 11.574;
  localparam real PIX_PERIOD = 18.518;
  localparam real CFG_PERIOD = 37.037;
  localparam real SCAN_PERIOD = 40.0;
  localparam real RESET_MINIMUM = 296.3;          // 8 clk_cfg periods
  localparam real DRIVE_DELAY = 1.0;
  localparam real PAL_LINE_NS = 64000.0;
  localparam real NTSC_LINE_NS = 63555.6;

  localparam int CFG_ACK_CYCLES = 2;
  localparam int HANDSHAKE_LIMIT = 10;            // clk_cfg cycles for an adc or pix access
  localparam int RELOAD_LIMIT = 24;               // clk_cfg cycles from a reset's end to the ack
  localparam int ACCESS_TIMEOUT = 4000;
  localparam int RESET_REACH = 4;                 // clk_cfg cycles for a target reset to stop acknowledges
  localparam int CLEAR_EDGES = 4;                 // clk_pix edges for an adc reset to stop vid_valid
  localparam int RESUME_LIMIT = 120;              // clk_pix cycles from a hold release to the next line
  localparam int DROP_WINDOW = 6;
  localparam int ERROR_LIMIT = 8;
  localparam int PAL_LENGTH = 2764;
  localparam int NTSC_LENGTH = 2745;

  localparam int COMPARE_NONE = 0;
  localparam int COMPARE_VALUE = 1;
  localparam int COMPARE_MODEL = 2;

  localparam int DOMAIN_CFG = 0;
  localparam int DOMAIN_ADC = 1;
  localparam int DOMAIN_PIX = 2;

  // PORTS
  logic clk_adc;
  logic rst_adc_n;
  logic [9:0] afe_luma;
  logic [9:0] afe_chroma;
  logic clk_pix;
  logic rst_pix_n;
  logic vid_valid;
  logic vid_line_start;
  logic vid_field;
  logic vid_locked;
  logic [9:0] vid_luma;
  logic [9:0] vid_chroma;
  logic [15:0] vid_burst_phase;
  logic clk_cfg;
  logic rst_cfg_n;
  logic cfg_req;
  logic cfg_write;
  logic [7:0] cfg_addr;
  logic [15:0] cfg_wdata;
  logic cfg_ack;
  logic [15:0] cfg_rdata;
  logic scan_clk;
  logic scan_mode;
  logic scan_en;
  logic scan_trigger_adc;
  logic scan_trigger_pix;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  bonham_llr dut (.*);

  // RUN SETTINGS
  string test_name;
  string primary_case;
  int seed;
  int sweep_steps;
  bit verbose;

  // REPORTING
  int error_count = 0;
  string first_error = "";
  realtime deadline = 0;
  realtime progress_time = 0;
  realtime progress_limit = 400000.0;

  function automatic void error(string text);
    string line;
    line = $sformatf("ERROR at %0.3f ns: %s", $realtime, text);
    $display("%s", line);
    if (error_count == 0) first_error = line;
    error_count++;
    if (error_count >= ERROR_LIMIT) begin
      $display("BENCH FAIL: %0d errors, first: %s", error_count, first_error);
      $finish;
    end
  endfunction

  function automatic void abort(string text);
    error(text);
    $display("BENCH FAIL: %s", first_error);
    $finish;
  endfunction

  // A ?: between string literals pads the shorter one, so the choice goes through a string variable.
  function automatic string pick(bit condition, string chosen, string other);
    if (condition) return chosen;
    return other;
  endfunction

  function automatic void note(string text);
    $display("[%0.3f ns] %s", $realtime, text);
  endfunction

  function automatic void progress();
    progress_time = $realtime;
  endfunction

  initial begin : watchdog
    forever begin
      #(10000.0);
      if (deadline > 0 && $realtime > deadline) abort($sformatf("watchdog: test %s still running at its deadline", test_name));
      if (progress_time > 0 && $realtime - progress_time > progress_limit) abort($sformatf("watchdog: no line or access completed for %0.0f ns", $realtime - progress_time));
    end
  end

  // CLOCKS
  real adc_period = ADC_PERIOD;
  real pix_period = PIX_PERIOD;
  real cfg_period = CFG_PERIOD;
  realtime adc_last_rise = 0;
  real adc_phase = 0.0;                           // start offsets, drawn from one seed in the main process
  real pix_phase = 0.0;
  real cfg_phase = 0.0;
  real scan_phase = 0.0;
  realtime cfg_last_rise = 0;
  bit clocks_ready = 0;

  initial begin
    clk_adc = 1'b0;
    wait (clocks_ready);
    #(adc_phase);
    forever begin
      #(adc_period / 2.0);
      clk_adc = ~clk_adc;
    end
  end

  initial begin
    clk_pix = 1'b0;
    wait (clocks_ready);
    #(pix_phase);
    forever begin
      #(pix_period / 2.0);
      clk_pix = ~clk_pix;
    end
  end

  initial begin
    clk_cfg = 1'b0;
    wait (clocks_ready);
    #(cfg_phase);
    forever begin
      #(cfg_period / 2.0);
      clk_cfg = ~clk_cfg;
    end
  end

  initial begin
    scan_clk = 1'b0;
    wait (clocks_ready);
    #(scan_phase);
    forever begin
      #(SCAN_PERIOD / 2.0);
      scan_clk = ~scan_clk;
    end
  end

  // Positive parts per million make clk_adc faster than its design rate.
  function automatic void set_adc_offset(int parts_per_million);
    adc_period = ADC_PERIOD * (1.0 - parts_per_million * 1.0e-6);
    note($sformatf("clk_adc period %0.4f ns (%0d ppm against clk_pix)", adc_period, parts_per_million));
  endfunction

  // SCAN PORTS HELD INACTIVE
  initial begin
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_trigger_adc = 1'b0;
    scan_trigger_pix = 1'b0;
    scan_in = 8'h00;
  end

  // CASE STORAGE
  localparam int AFE_DEPTH = 1 << 19;
  localparam int BEAT_DEPTH = 1 << 18;
  localparam int LINE_DEPTH = 1024;
  localparam int CASE_SLOTS = 6;

  logic [23:0] afe_memory [AFE_DEPTH];
  logic [23:0] beat_memory [BEAT_DEPTH];
  logic [63:0] line_memory [LINE_DEPTH];
  logic [31:0] queued_memory [LINE_DEPTH];
  int line_beat_base [LINE_DEPTH];
  int line_case [LINE_DEPTH];

  string case_name [CASE_SLOTS];
  int case_afe_first [CASE_SLOTS];
  int case_afe_count [CASE_SLOTS];
  int case_line_first [CASE_SLOTS];
  int case_line_count [CASE_SLOTS];
  int case_beat_first [CASE_SLOTS];
  int case_beat_count [CASE_SLOTS];
  bit case_standard [CASE_SLOTS];
  bit case_mode [CASE_SLOTS];
  bit case_gaps [CASE_SLOTS];                     // the model drops lines, so edges follow from queued.hex only in part
  int case_total = 0;

  function automatic void clear_storage();
    foreach (afe_memory[i]) afe_memory[i] = '1;
    foreach (beat_memory[i]) beat_memory[i] = '1;
    foreach (line_memory[i]) line_memory[i] = '1;
    foreach (queued_memory[i]) queued_memory[i] = '1;
  endfunction

  function automatic string trimmed(string text);
    int first;
    int last;
    first = 0;
    last = text.len() - 1;
    while (first <= last && (text[first] == " " || text[first] == "\t")) first++;
    while (last >= first && (text[last] == " " || text[last] == "\t" || text[last] == "\n" || text[last] == "\r")) last--;
    return first > last ? "" : text.substr(first, last);
  endfunction

  function automatic void read_case_settings(int slot, string file);
    int handle;
    string text;
    string key;
    string value;
    int split;
    bit standard_found;
    bit mode_found;
    standard_found = 0;
    mode_found = 0;
    case_gaps[slot] = 0;
    handle = $fopen(file, "r");
    if (handle == 0) abort($sformatf("cannot open %s", file));
    while ($fgets(text, handle) > 0) begin
      split = -1;
      for (int i = 0; i < text.len(); i++) if (split < 0 && text[i] == "=") split = i;
      if (split > 0) begin
        key = trimmed(text.substr(0, split - 1));
        value = trimmed(text.substr(split + 1, text.len() - 1));
        if (key == "standard" && value.len() > 0) begin
          case_standard[slot] = value[0] == "1" || value[0] == "N" || value[0] == "n";
          standard_found = 1;
        end
        if (key == "dropped_lines" && value.len() > 0) case_gaps[slot] = value != "0";
        if (key == "mode" && value.len() > 0) begin
          case_mode[slot] = value[0] == "1" || value[0] == "S" || value[0] == "s";
          mode_found = 1;
        end
      end
    end
    $fclose(handle);
    if (!standard_found || !mode_found) abort($sformatf("%s gives no standard or mode", file));
  endfunction

  function automatic int load_case(string name);
    int slot;
    string folder;
    int afe_first;
    int line_first;
    int beat_first;
    int count;
    int offset;
    int beats;
    for (int i = 0; i < case_total; i++) if (case_name[i] == name) return i;
    if (case_total == CASE_SLOTS) abort("too many cases in one run");
    slot = case_total;
    folder = {"tests/cases/", name, "/"};
    afe_first = slot == 0 ? 0 : case_afe_first[slot - 1] + case_afe_count[slot - 1];
    line_first = slot == 0 ? 0 : case_line_first[slot - 1] + case_line_count[slot - 1];
    beat_first = slot == 0 ? 0 : case_beat_first[slot - 1] + case_beat_count[slot - 1];
    $readmemh({folder, "afe.hex"}, afe_memory, afe_first);
    $readmemh({folder, "beats.hex"}, beat_memory, beat_first);
    $readmemh({folder, "lines.hex"}, line_memory, line_first);
    $readmemh({folder, "queued.hex"}, queued_memory, line_first);
    read_case_settings(slot, {folder, "case.txt"});

    // Sizes and consistency
    count = 0;
    while (afe_first + count < AFE_DEPTH && afe_memory[afe_first + count] != '1) count++;
    case_afe_count[slot] = count;
    count = 0;
    while (beat_first + count < BEAT_DEPTH && beat_memory[beat_first + count] != '1) count++;
    case_beat_count[slot] = count;
    count = 0;
    while (line_first + count < LINE_DEPTH && line_memory[line_first + count] != '1) count++;
    case_line_count[slot] = count;
    count = 0;
    while (line_first + count < LINE_DEPTH && queued_memory[line_first + count] != '1) count++;

    if (case_afe_count[slot] == 0 || case_line_count[slot] == 0 || case_beat_count[slot] == 0)
      abort($sformatf("case %s is missing or empty", name));
    if (count != case_line_count[slot])
      abort($sformatf("case %s: %0d lines but %0d queued entries", name, case_line_count[slot], count));
    for (int line = line_first; line < line_first + case_line_count[slot]; line++) begin
      offset = int'(line_memory[line][63:44]);
      beats = int'(line_memory[line][43:33]);
      if (offset + beats > case_beat_count[slot])
        abort($sformatf("case %s: line %0d reaches past beats.hex", name, line - line_first));
      line_beat_base[line] = beat_first + offset;
      line_case[line] = slot;
    end

    case_name[slot] = name;
    case_afe_first[slot] = afe_first;
    case_line_first[slot] = line_first;
    case_beat_first[slot] = beat_first;
    case_total++;
    note($sformatf("case %s: %0d AFE samples, %0d lines, %0d beats, standard %0d, mode %0d", name,
                   case_afe_count[slot], case_line_count[slot], case_beat_count[slot], case_standard[slot], case_mode[slot]));
    return slot;
  endfunction

  // LINE FIELDS
  function automatic int line_beats(int line);
    return int'(line_memory[line][43:33]);
  endfunction

  function automatic bit line_field(int line);
    return line_memory[line][32];
  endfunction

  function automatic bit line_locked(int line);
    return line_memory[line][31];
  endfunction

  function automatic bit line_predicted(int line);
    return line_memory[line][30];
  endfunction

  function automatic int line_number(int line);
    return int'(line_memory[line][27:18]);
  endfunction

  function automatic logic [15:0] line_phase(int line);
    return line_memory[line][15:0];
  endfunction

  function automatic logic [19:0] line_sample(int line, int beat);
    return beat_memory[line_beat_base[line] + beat][19:0];
  endfunction

  function automatic int line_queued(int line);
    return int'(queued_memory[line]);
  endfunction

  // Twice the decimated index of a line's leading edge, from the push index of the line before it.
  function automatic int line_edge_afe(int line);
    if (line == case_line_first[line_case[line]]) return -1000000;
    return line_queued(line - 1) - 144;
  endfunction

  function automatic string line_text(int line);
    return $sformatf("line %0d of %s (number %0d, %0d beats, field %0d, locked %0d, phase %04h)",
                     line - case_line_first[line_case[line]], case_name[line_case[line]], line_number(line),
                     line_beats(line), line_field(line), line_locked(line), line_phase(line));
  endfunction

  // AFE STREAM
  int stream_case = -1;
  int adc_edges = 0;
  int afe_captured = -1;

  always @(posedge clk_adc) begin
    adc_last_rise = $realtime;
    if (rst_adc_n) begin
      adc_edges++;
      afe_captured = adc_edges - 3;
    end
    else begin
      adc_edges = 0;
      afe_captured = -1;
    end
  end

  always @(negedge rst_adc_n) begin
    adc_edges = 0;
    afe_captured = -1;
  end

  always @(negedge clk_adc) begin
    int index;
    index = adc_edges - 2;
    if (!rst_adc_n || index < 0 || stream_case < 0) begin
      afe_luma = 10'd0;
      afe_chroma = 10'd0;
    end
    else begin
      if (index >= case_afe_count[stream_case]) index = case_afe_count[stream_case] - 1;
      {afe_luma, afe_chroma} = afe_memory[case_afe_first[stream_case] + index][19:0];
    end
  end

  // REGISTER MODEL
  logic [15:0] expected_scratch = 16'h0000;
  logic [15:0] expected_video_control = 16'h0000;
  logic [15:0] expected_threshold = 16'd160;
  logic [15:0] expected_reader_control = 16'h0000;

  function automatic void registers_to_defaults();
    expected_scratch = 16'h0000;
    expected_video_control = 16'h0000;
    expected_threshold = 16'(SYNC_THRESHOLD_DEFAULT);
    expected_reader_control = 16'h0000;
  endfunction

  function automatic int register_domain(logic [7:0] address);
    case (address)
      ADDR_VIDEO_CONTROL, ADDR_SYNC_THRESHOLD, ADDR_ADC_STATUS, ADDR_LINE_LENGTH,
      ADDR_OVERRUN_COUNT, ADDR_BLANKING_DROP_COUNT, ADDR_BURST_PHASE: return DOMAIN_ADC;
      ADDR_READER_CONTROL, ADDR_PIX_STATUS, ADDR_LINES_OUT, ADDR_LAST_LINE_NUMBER: return DOMAIN_PIX;
      default: return DOMAIN_CFG;
    endcase
  endfunction

  function automatic bit register_mapped(logic [7:0] address);
    case (address)
      ADDR_IDENT, ADDR_SCRATCH, ADDR_VIDEO_CONTROL, ADDR_SYNC_THRESHOLD, ADDR_READER_CONTROL,
      ADDR_ADC_STATUS, ADDR_LINE_LENGTH, ADDR_OVERRUN_COUNT, ADDR_BLANKING_DROP_COUNT, ADDR_BURST_PHASE,
      ADDR_PIX_STATUS, ADDR_LINES_OUT, ADDR_LAST_LINE_NUMBER: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  function automatic void model_write(logic [7:0] address, logic [15:0] data);
    case (address)
      ADDR_SCRATCH: expected_scratch = data;
      ADDR_VIDEO_CONTROL: expected_video_control = data & 16'h0003;
      ADDR_SYNC_THRESHOLD: expected_threshold = data & 16'h03FF;
      ADDR_READER_CONTROL: expected_reader_control = data & 16'h0001;
      default: ;
    endcase
  endfunction

  // Known register contents, -1 for status
  function automatic int model_read(logic [7:0] address);
    case (address)
      ADDR_IDENT: return int'(IDENT_VALUE);
      ADDR_SCRATCH: return int'(expected_scratch);
      ADDR_VIDEO_CONTROL: return int'(expected_video_control);
      ADDR_SYNC_THRESHOLD: return int'(expected_threshold);
      ADDR_READER_CONTROL: return int'(expected_reader_control);
      default: return register_mapped(address) ? -1 : 0;
    endcase
  endfunction

  function automatic int nominal_length(logic [15:0] video_control);
    return video_control[0] ? NTSC_LENGTH : PAL_LENGTH;
  endfunction

  // RESETS
  realtime release_time [3];
  realtime assert_time [3];
  bit in_reset [3];
  int video_epoch = 0;
  int lines_at_pix_release = 0;                   // LINES_OUT counts from the last rise of rst_pix_n

  // REGISTER PORT
  bit access_open = 0;
  bit access_abort = 0;
  bit access_busy = 0;
  bit access_now = 0;                             // present the next request without waiting for an edge
  realtime cfg_aligned_at = -1;
  logic previous_ack = 1'b0;

  initial begin
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = 8'h00;
    cfg_wdata = 16'h0000;
  end

  int cfg_edges = 0;
  int cfg_release_edge = 0;

  always @(posedge clk_cfg) begin
    cfg_last_rise = $realtime;
    cfg_edges++;
  end

  // The master follows the clock that the cfg domain gets, which is scan_clk in the test modes.
  logic register_clock;

  assign register_clock = scan_mode ? scan_clk : clk_cfg;

  always begin
    @(posedge register_clock);
    #(DRIVE_DELAY);
    if (monitor_on && rst_cfg_n === 1'b0 && cfg_ack !== 1'b0) error("cfg_ack high during the cfg reset");
    else if (monitor_on && cfg_ack === 1'b1 && previous_ack === 1'b1) error("cfg_ack high for two cycles");
    else if (monitor_on && cfg_ack === 1'b1 && !access_open) error("cfg_ack without an open request");
    previous_ack = cfg_ack;
  end

  // Acknowledge bounds
  function automatic void check_latency(logic [7:0] address, bit write, int cycles, realtime started, realtime acknowledged);
    int domain;
    realtime reference;
    realtime limit;
    string text;
    domain = register_domain(address);
    if (!register_mapped(address)) domain = DOMAIN_CFG;
    text = $sformatf("%s %02h", pick(write, "write", "read"), address);
    if (domain == DOMAIN_CFG) begin
      reference = release_time[DOMAIN_CFG];
      if (started < reference + 3 * cfg_period) begin
        if (acknowledged > reference + (CFG_ACK_CYCLES + 4) * cfg_period)
          error($sformatf("%s acknowledged %0.1f ns after the cfg reset ended", text, acknowledged - reference));
      end
      else if (cycles != CFG_ACK_CYCLES) error($sformatf("%s acknowledged after %0d cycles, expected %0d", text, cycles, CFG_ACK_CYCLES));
      return;
    end
    reference = release_time[domain] > release_time[DOMAIN_CFG] ? release_time[domain] : release_time[DOMAIN_CFG];
    // The k + 10 bound goes by count. The generated clk_cfg period is 37.038 ns, so an acknowledge at k + 10 lies a few
    // ps past the same bound in time.
    if (started < reference + RELOAD_LIMIT * cfg_period) begin
      limit = reference + (RELOAD_LIMIT + 1) * cfg_period;
      if (acknowledged > limit && cycles > HANDSHAKE_LIMIT)
        error($sformatf("%s acknowledged %0.1f ns after a reset ended", text, acknowledged - reference));
    end
    else if (cycles > HANDSHAKE_LIMIT) error($sformatf("%s acknowledged after %0d cycles, limit %0d", text, cycles, HANDSHAKE_LIMIT));
  endfunction

  // One process drives every request. Tasks that wait are copied into each caller, so callers only post a command.
  bit command_valid = 0;
  bit command_write = 0;
  logic [7:0] command_address = 8'h00;
  logic [15:0] command_data = 16'h0000;
  bit command_now = 0;
  bit command_checked = 0;
  bit command_cancelled = 0;                      // a cfg reset fell before the request went out
  int command_compare = COMPARE_NONE;
  logic [15:0] command_mask = 16'h0000;
  logic [15:0] command_expected = 16'h0000;
  string command_what = "";
  logic [15:0] result_data = 16'h0000;
  int result_cycles = 0;
  bit result_completed = 0;
  realtime result_acknowledged = 0;               // clk_cfg edge that set cfg_ack
  realtime result_capture = 0;                    // earliest target edge that may take the request

  // Rule: a target takes a request no earlier than the second rise of its clock at or after clk_cfg edge k + 2.
  function automatic realtime earliest_capture(int domain, realtime toggle_edge);
    realtime last_rise;
    realtime period;
    last_rise = domain == DOMAIN_ADC ? adc_last_rise : pix_last_rise;
    period = domain == DOMAIN_ADC ? adc_period : pix_period;
    if (last_rise < toggle_edge) last_rise += period;
    return last_rise + period;
  endfunction

  function automatic bit reset_low_at(int domain, realtime moment);
    return assert_time[domain] <= moment && (in_reset[domain] || release_time[domain] > moment);
  endfunction

  // A request is held until its acknowledge, then released at the edge where a registered master sees it.
  initial begin : register_master
    realtime started;
    realtime acknowledged;
    int domain;
    forever begin
      wait (command_valid);
      if (!command_now && cfg_aligned_at != $realtime) begin
        @(posedge register_clock);
        #(DRIVE_DELAY);
      end
      domain = register_domain(command_address);
      result_completed = 0;
      result_data = 16'h0000;
      result_cycles = -1;
      access_abort = command_cancelled;
      command_cancelled = 0;
      if (!access_abort) begin
        cfg_write = command_write;
        cfg_addr = command_address;
        cfg_wdata = command_data;
        cfg_req = 1'b1;
        access_open = 1;
      end
      started = $realtime;
      acknowledged = 0;
      result_acknowledged = 0;
      result_capture = 1.0e12;
      while (!result_completed && !access_abort) begin
        @(posedge register_clock);
        #(DRIVE_DELAY);
        result_cycles++;
        if (result_cycles == 2 && domain != DOMAIN_CFG) result_capture = earliest_capture(domain, $realtime - DRIVE_DELAY);
        if (access_abort) ;
        else if (cfg_ack === 1'b1) begin
          result_completed = 1;
          result_data = cfg_rdata;
          acknowledged = $realtime;
          result_acknowledged = $realtime - DRIVE_DELAY;
          if (domain != DOMAIN_CFG && in_reset[domain] && $realtime - assert_time[domain] > RESET_REACH * cfg_period)
            error($sformatf("access to %02h acknowledged %0.0f ns into a reset of its domain", command_address, $realtime - assert_time[domain]));
          else if (domain != DOMAIN_CFG && reset_low_at(domain, result_acknowledged) && assert_time[domain] < result_capture)
            error($sformatf("%s %02h acknowledged %0.1f ns into a reset of its domain that fell %0.1f ns before the request could be taken",
                            pick(command_write, "write", "read"), command_address, result_acknowledged - assert_time[domain],
                            result_capture - assert_time[domain]));
        end
        else if (result_cycles > ACCESS_TIMEOUT)
          abort($sformatf("no cfg_ack for %s %02h after %0d cycles", pick(command_write, "write", "read"), command_address, result_cycles));
      end
      if (result_completed) begin
        @(posedge register_clock);
        #(DRIVE_DELAY);
        progress();
      end
      cfg_aligned_at = $realtime;
      cfg_req = 1'b0;
      access_open = 0;
      if (command_checked) begin
        if (!result_completed) error($sformatf("access to %02h was cut by a cfg reset", command_address));
        else begin
          check_latency(command_address, command_write, result_cycles, started, acknowledged);
          if (command_write) model_write(command_address, command_data);
          compare_read();
        end
      end
      command_valid = 0;
    end
  end

  // The model is read after the access, so that writes still queued ahead of it count.
  function automatic void compare_read();
    int value;
    if (command_compare == COMPARE_MODEL) begin
      value = model_read(command_address);
      if (value < 0) abort("a model comparison on a status register");
      command_mask = 16'hFFFF;
      command_expected = 16'(value);
    end
    if (command_compare != COMPARE_NONE && (result_data & command_mask) !== (command_expected & command_mask))
      error($sformatf("%s: register %02h reads %04h, expected %04h (mask %04h)", command_what, command_address,
                      result_data, command_expected, command_mask));
  endfunction

  task automatic post_access(input bit write, input logic [7:0] address, input logic [15:0] data, input bit checked,
                             input int compare, input logic [15:0] mask, input logic [15:0] expected, input string what,
                             output logic [15:0] read_data, output int cycles, output bit completed);
    wait (!access_busy);
    access_busy = 1;
    command_write = write;
    command_address = address;
    command_data = data;
    command_checked = checked;
    command_compare = compare;
    command_mask = mask;
    command_expected = expected;
    command_what = what;
    command_now = access_now;
    access_now = 0;
    command_valid = 1;
    wait (!command_valid);
    read_data = result_data;
    cycles = result_cycles;
    completed = result_completed;
    access_busy = 0;
  endtask

  task automatic cfg_access(input bit write, input logic [7:0] address, input logic [15:0] data, input bit checked,
                            output logic [15:0] read_data, output int cycles, output bit completed);
    post_access(write, address, data, checked, COMPARE_NONE, 16'h0000, 16'h0000, "", read_data, cycles, completed);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [15:0] data);
    logic [15:0] ignored;
    int cycles;
    bit completed;
    post_access(1'b1, address, data, 1'b1, COMPARE_NONE, 16'h0000, 16'h0000, "", ignored, cycles, completed);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [15:0] data);
    int cycles;
    bit completed;
    post_access(1'b0, address, 16'h0000, 1'b1, COMPARE_NONE, 16'h0000, 16'h0000, "", data, cycles, completed);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [15:0] mask, input logic [15:0] value, input string what);
    logic [15:0] data;
    int cycles;
    bit completed;
    post_access(1'b0, address, 16'h0000, 1'b1, COMPARE_VALUE, mask, value, what, data, cycles, completed);
  endtask

  task automatic expect_model(input logic [7:0] address, input string what);
    logic [15:0] data;
    int cycles;
    bit completed;
    post_access(1'b0, address, 16'h0000, 1'b1, COMPARE_MODEL, 16'hFFFF, 16'h0000, what, data, cycles, completed);
  endtask

  // OUTPUT CHECK
  bit monitor_on = 0;
  int pix_cycle = 0;
  int expected_next = 0;
  int expected_end = 0;
  bit case_done = 0;
  bit drops_allowed = 0;
  bit clear_pending = 0;
  int clear_grace_until = 0;
  bit window_open = 0;
  int window_low = 0;
  int window_high = 0;

  bit line_open = 0;
  bit line_ignored = 0;
  bit line_form = 0;
  bit line_windowed = 0;
  int line_beats_seen = 0;
  int line_first_cycle = 0;
  int line_first_afe = 0;
  realtime line_first_time = 0;
  int line_last_cycle = 0;
  int line_epoch = 0;
  bit line_field_seen = 0;
  bit line_locked_seen = 0;
  bit line_after_hold = 0;
  int candidates[$];

  bit phase_hold_valid = 0;
  logic [15:0] phase_hold = 16'h0000;
  bit capture_span = 0;                           // the capture test follows the beats itself

  bit previous_valid = 0;
  int previous_first_cycle = 0;
  int previous_beats = 0;
  int previous_last_afe = 0;
  int previous_epoch = 0;

  int lines_started = 0;
  int lines_matched = 0;
  int lines_dropped = 0;
  int drops_base = 0;                             // lines_dropped when the adc domain last left reset
  int lines_excused = 0;
  int beats_checked = 0;
  int quiet_cycles = 0;
  int last_line = -1;
  int started_afe [LINE_DEPTH];
  realtime started_time [LINE_DEPTH];
  int started_cycle [LINE_DEPTH];
  int finished_afe [LINE_DEPTH];
  int dropped_numbers[$];

  bit hold_span = 0;
  bit hold_touched = 0;

  int figure_cycles = 0;
  int figure_pairs = 0;

  // Beat counts across a standard change
  bit form_enabled = 0;
  int form_from = 0;
  int form_old_beats = 0;
  int form_new_beats = 0;
  int form_first_new = -1;
  int form_lines = 0;

  realtime pix_last_rise = 0;

  always @(posedge clk_pix) begin
    pix_last_rise = $realtime;
    pix_cycle++;
  end

  always @(negedge clk_pix) begin
    if (monitor_on) check_output();
  end

  function automatic void check_output();
    logic [19:0] data;
    if (capture_span) return;
    if (hold_span) hold_touched = 1;
    quiet_cycles = vid_valid === 1'b1 ? 0 : quiet_cycles + 1;

    // Resets and clears
    if (rst_pix_n !== 1'b1) begin
      if (vid_valid !== 1'b0 || vid_line_start !== 1'b0) error("vid_valid or vid_line_start high during the pix reset");
      return;
    end

    // The burst phase holds through an adc reset too, until the next line's first beat.
    if (phase_hold_valid && !(vid_valid === 1'b1 && vid_line_start === 1'b1) && vid_burst_phase !== phase_hold) begin
      error($sformatf("vid_burst_phase changed from %04h to %04h between line starts%s", phase_hold, vid_burst_phase,
                      pick(clear_pending, " during a hand-off clear", "")));
      phase_hold_valid = 0;
    end

    if (clear_pending) begin
      if (pix_cycle > clear_grace_until && vid_valid !== 1'b0) error("vid_valid high during a hand-off clear");
      if (vid_valid === 1'b1 && vid_line_start === 1'b1) begin
        phase_hold = vid_burst_phase;
        phase_hold_valid = 1;
      end
      return;
    end
    if ($isunknown({vid_valid, vid_line_start})) begin
      error($sformatf("vid_valid or vid_line_start unknown (%b%b)", vid_valid, vid_line_start));
      return;
    end

    // Gaps
    if (line_open && line_epoch != video_epoch) begin
      line_open = 0;
      lines_excused++;
    end
    if (line_open && !vid_valid && pix_cycle - line_last_cycle > 2) begin
      if (line_form && form_accepts(line_beats_seen)) finish_form_line();
      else begin
        error($sformatf("no beat for %0d cycles inside a line after %0d beats", pix_cycle - line_last_cycle, line_beats_seen));
        line_open = 0;
      end
    end
    if (!vid_valid) begin
      if (vid_line_start) error("vid_line_start high without vid_valid");
      return;
    end

    // Beats
    data = {vid_luma, vid_chroma};
    if (vid_line_start) begin
      if (line_open) end_line_early();
      start_line(data);
    end
    else if (!line_open) begin
      if (!line_ignored) error(pick(last_line < 0, "beat before any line start", $sformatf("beat after the last beat of %s", line_text(last_line))));
      line_ignored = 1;
    end
    else begin
      if (pix_cycle - line_last_cycle != 2) error($sformatf("beats %0d cycles apart inside a line", pix_cycle - line_last_cycle));
      if (vid_field !== line_field_seen || vid_locked !== line_locked_seen)
        error($sformatf("vid_field/vid_locked changed inside a line at beat %0d", line_beats_seen));
      next_beat(data);
    end
  endfunction

  // Line start before the last beat
  function automatic void end_line_early();
    if (line_form && form_accepts(line_beats_seen)) begin
      finish_form_line();
      return;
    end
    if (!line_ignored)
      error($sformatf("line cut after %0d beats by a new line start", line_beats_seen));
    line_open = 0;
  endfunction

  function automatic void start_line(logic [19:0] data);
    int low;
    int high;
    lines_started++;
    line_open = 1;
    line_ignored = 0;
    line_form = 0;
    line_windowed = 0;
    line_beats_seen = 1;
    line_first_cycle = pix_cycle;
    line_first_afe = afe_captured;
    line_first_time = pix_last_rise;
    line_last_cycle = pix_cycle;
    line_epoch = video_epoch;
    line_field_seen = vid_field;
    line_locked_seen = vid_locked;
    line_after_hold = hold_touched;
    hold_touched = hold_span;
    phase_hold = vid_burst_phase;
    phase_hold_valid = 1;
    candidates.delete();
    if ($isunknown({data, vid_field, vid_locked, vid_burst_phase})) error("unknown value on the first beat of a line");

    if (case_done || expected_next >= expected_end) begin
      line_ignored = 1;
      return;
    end
    if (form_enabled && expected_next >= form_from) begin
      line_form = 1;
      return;
    end

    // Candidates
    low = expected_next;
    high = drops_allowed ? expected_next + DROP_WINDOW : expected_next;
    if (window_open) begin
      low = window_low;
      high = window_high;
      window_open = 0;
      line_windowed = 1;
    end
    if (high >= expected_end) high = expected_end - 1;
    for (int line = low; line <= high; line++)
      if (line_field(line) == vid_field && line_locked(line) == vid_locked && line_phase(line) == vid_burst_phase && line_sample(line, 0) == data)
        candidates.push_back(line);
    if (candidates.size() == 0) begin
      error($sformatf("line start (field %0d, locked %0d, phase %04h, beat %05h) matches no expected line; next expected %s, first beat %05h",
                      vid_field, vid_locked, vid_burst_phase, data, line_text(low), line_sample(low, 0)));
      line_ignored = 1;
      line_open = 0;
      expected_next = low + 1;
    end
  endfunction

  function automatic void next_beat(logic [19:0] data);
    int kept[$];
    int first;
    line_last_cycle = pix_cycle;
    if (line_form) begin
      line_beats_seen++;
      if (line_beats_seen == (form_old_beats > form_new_beats ? form_old_beats : form_new_beats)) finish_form_line();
      return;
    end
    if (line_ignored) begin
      line_beats_seen++;
      return;
    end
    first = candidates[0];
    foreach (candidates[i])
      if (line_beats_seen < line_beats(candidates[i]) && line_sample(candidates[i], line_beats_seen) == data) kept.push_back(candidates[i]);
    if (kept.size() == 0) begin
      if (line_beats_seen >= line_beats(first))
        error($sformatf("%s continues past its last beat", line_text(first)));
      else
        error($sformatf("%s beat %0d: seen %05h, expected %05h", line_text(first), line_beats_seen, data, line_sample(first, line_beats_seen)));
      line_ignored = 1;
      line_open = 0;
      expected_next = first + 1;
      return;
    end
    candidates = kept;
    line_beats_seen++;
    beats_checked++;
    foreach (candidates[i])
      if (line_beats(candidates[i]) == line_beats_seen) begin
        finish_line(candidates[i]);
        return;
      end
  endfunction

  function automatic void finish_line(int line);
    int skipped;
    int gap;
    // Skipped lines
    skipped = line - expected_next;
    if (skipped > 0) begin
      if (line_windowed) lines_excused += skipped;
      else begin
        lines_dropped += skipped;
        for (int missing = expected_next; missing < line; missing++) begin
          dropped_numbers.push_back(line_number(missing));
          note($sformatf("dropped %s", line_text(missing)));
        end
      end
    end

    // Line pair figure
    if (previous_valid && previous_epoch == line_epoch && !line_after_hold && line_queued(line) <= previous_last_afe) begin
      gap = line_first_cycle - previous_first_cycle;
      figure_pairs++;
      if (gap > figure_cycles) figure_cycles = gap;
      if (gap != 2 * previous_beats) error($sformatf("%0d cycles between the first beats of queued lines, expected %0d", gap, 2 * previous_beats));
    end

    if (verbose) note($sformatf("%s out, first beat at clk_pix cycle %0d, AFE sample %0d", line_text(line), line_first_cycle, line_first_afe));
    previous_valid = 1;
    previous_first_cycle = line_first_cycle;
    previous_beats = line_beats(line);
    previous_last_afe = afe_captured;
    previous_epoch = line_epoch;
    started_afe[line] = line_first_afe;
    started_time[line] = line_first_time;
    started_cycle[line] = line_first_cycle;
    finished_afe[line] = afe_captured;
    last_line = line;
    expected_next = line + 1;
    lines_matched++;
    line_open = 0;
    progress();
    if (expected_next >= expected_end) case_done = 1;
  endfunction

  function automatic bit form_accepts(int beats);
    if (expected_next <= form_from) return beats == form_old_beats || beats == form_new_beats;
    return beats == form_new_beats;
  endfunction

  function automatic void finish_form_line();
    if (!form_accepts(line_beats_seen))
      error($sformatf("line %0d after the standard change has %0d beats", expected_next - case_line_first[stream_case], line_beats_seen));
    if (form_first_new < 0 && line_beats_seen == form_new_beats) form_first_new = expected_next;
    if (form_first_new >= 0 && line_beats_seen != form_new_beats)
      error($sformatf("line %0d has %0d beats after the new standard applied", expected_next - case_line_first[stream_case], line_beats_seen));
    form_lines++;
    previous_valid = 0;
    expected_next++;
    lines_matched++;
    line_open = 0;
    progress();
  endfunction

  // RESET SEQUENCES
  function automatic void begin_clear(input bit pix);
    video_epoch++;
    clear_pending = 1;
    clear_grace_until = pix_cycle + CLEAR_EDGES - 1;
    window_open = 0;
    if (pix) phase_hold_valid = 0;
    previous_valid = 0;
  endfunction

  // The first line after a pix reset alone is the first whose edge event follows the end of the clear.
  function automatic void open_window_after_pix_reset();
    int low;
    int high;
    int released;
    released = afe_captured;
    low = expected_next;
    while (low < expected_end - 1 && line_edge_afe(low) + 80 < released) low++;
    high = low;
    while (high < expected_end - 1 && line_edge_afe(high) + 10 < released) high++;
    if (high < low + 1 && high < expected_end - 1) high = low + 1;
    window_low = low;
    window_high = high;
    window_open = 1;
    clear_pending = 0;
  endfunction

  function automatic void open_window_after_adc_reset();
    drops_base = lines_dropped;
    expected_next = case_line_first[stream_case];
    expected_end = expected_next + case_line_count[stream_case];
    case_done = 0;
    window_low = expected_next;
    window_high = expected_next;
    window_open = 1;
    clear_pending = 0;
  endfunction

  // A reset rises at least 1 ns away from a rising edge of its clock, so that e3 is known (x[0] for clk_adc).
  task automatic release_adc_reset();
    realtime next_rise;
    next_rise = adc_last_rise + adc_period;
    while (next_rise < $realtime) next_rise += adc_period;
    if (next_rise - $realtime < 1.5 || next_rise - $realtime > adc_period - 0.5) @(negedge clk_adc);
    rst_adc_n = 1'b1;
  endtask

  task automatic release_cfg_reset();
    realtime next_rise;
    next_rise = cfg_last_rise + cfg_period;
    while (next_rise < $realtime) next_rise += cfg_period;
    if (next_rise - $realtime < 1.5 || next_rise - $realtime > cfg_period - 0.5) @(negedge clk_cfg);
    rst_cfg_n = 1'b1;
  endtask

  task automatic assert_resets(input bit adc, input bit pix, input bit cfg);
    if (cfg) begin
      rst_cfg_n = 1'b0;
      in_reset[DOMAIN_CFG] = 1;
      assert_time[DOMAIN_CFG] = $realtime;
      if (access_open) begin
        access_abort = 1;
        cfg_req = 1'b0;
      end
      else if (command_valid) command_cancelled = 1;
      registers_to_defaults();
    end
    if (adc) begin
      rst_adc_n = 1'b0;
      in_reset[DOMAIN_ADC] = 1;
      assert_time[DOMAIN_ADC] = $realtime;
    end
    if (pix) begin
      rst_pix_n = 1'b0;
      in_reset[DOMAIN_PIX] = 1;
      assert_time[DOMAIN_PIX] = $realtime;
    end
    if (adc || pix) begin_clear(pix);
  endtask

  task automatic release_resets(input bit adc, input bit pix, input bit cfg);
    if (cfg) begin
      release_cfg_reset();
      cfg_release_edge = cfg_edges;
      in_reset[DOMAIN_CFG] = 0;
      release_time[DOMAIN_CFG] = $realtime;
    end
    if (pix) begin
      rst_pix_n = 1'b1;
      in_reset[DOMAIN_PIX] = 0;
      release_time[DOMAIN_PIX] = $realtime;
      lines_at_pix_release = lines_started;
    end
    if (adc) begin
      release_adc_reset();
      in_reset[DOMAIN_ADC] = 0;
      release_time[DOMAIN_ADC] = $realtime;
    end
    if ((adc || pix) && stream_case < 0) clear_pending = 0;
    else if (adc) open_window_after_adc_reset();
    else if (pix) open_window_after_pix_reset();
  endtask

  task automatic pulse_resets(input bit adc, input bit pix, input bit cfg, input real length);
    note($sformatf("reset%s%s%s for %0.1f ns", pick(adc, " adc", ""), pick(pix, " pix", ""), pick(cfg, " cfg", ""), length));
    assert_resets(adc, pix, cfg);
    #(length);
    release_resets(adc, pix, cfg);
  endtask

  // STREAM CONTROL
  // Case start, with VIDEO_CONTROL written while the adc domain is in reset
  task automatic start_case(input int slot);
    logic [15:0] control;
    control = {14'd0, case_mode[slot], case_standard[slot]};
    stream_case = slot;
    if (!in_reset[DOMAIN_ADC]) assert_resets(1'b1, 1'b0, 1'b0);
    if (expected_video_control != control) begin
      fork
        write_register(ADDR_VIDEO_CONTROL, control);
      join_none
    end
    #(RESET_MINIMUM);
    release_resets(1'b1, 1'b0, 1'b0);
    note($sformatf("case %s started", case_name[slot]));
  endtask

  task automatic wait_lines(input int count);
    int target;
    realtime limit;
    target = lines_matched + count;
    limit = $realtime + (count + 3) * PAL_LINE_NS * 1.1;
    while (lines_matched < target && !case_done) begin
      #(1000.0);
      if ($realtime > limit) abort($sformatf("only %0d of %0d lines arrived", lines_matched - target + count, count));
    end
  endtask

  task automatic wait_case_end();
    realtime limit;
    limit = $realtime + (expected_end - expected_next + 4) * PAL_LINE_NS * 1.2;
    while (!case_done) begin
      #(1000.0);
      if ($realtime > limit)
        abort($sformatf("case %s ended without %s", case_name[stream_case], line_text(expected_next)));
    end
  endtask

  task automatic wait_afe(input int index);
    while (afe_captured < index) @(posedge clk_adc);
  endtask

  task automatic wait_quiet(input int cycles, input int limit_cycles);
    int started;
    started = pix_cycle;
    while (quiet_cycles < cycles) begin
      @(negedge clk_pix);
      if (pix_cycle - started > limit_cycles) abort($sformatf("vid_valid did not stop within %0d cycles", limit_cycles));
    end
  endtask

  // READER HOLD
  // A hold written during a line lets exactly one more line start only when the next line is queued before the last
  // beat of the line in progress, so the case data must show it queued by then.
  task automatic hold_reader(input real hold_ns);
    int starts;
    int matched;
    int held;
    int released;
    bit active;
    logic [15:0] status;
    hold_span = 1;
    active = line_open;
    starts = lines_started;
    write_register(ADDR_READER_CONTROL, 16'h0001);
    active = active && line_open && lines_started == starts;
    starts = lines_started;
    held = -1;
    if (active) begin
      matched = lines_matched;
      wait (lines_matched > matched || !line_open);
      if (lines_matched > matched) held = last_line;
    end
    if (held >= 0) begin
      if (held + 1 >= expected_end)
        abort($sformatf("hold written during %s, the last line of the case", line_text(held)));
      if (line_queued(held + 1) > finished_afe[held])
        abort($sformatf("hold written during %s needs the next line queued before its last beat (AFE %0d), but the case queues it by AFE %0d only",
                        line_text(held), finished_afe[held], line_queued(held + 1)));
    end
    wait_quiet(16, 4 * 1728 + 64);
    if (active ? lines_started - starts != 1 : lines_started - starts > 1)
      error($sformatf("%0d lines started after the hold was acknowledged during a line", lines_started - starts));
    read_register(ADDR_PIX_STATUS, status);
    if (status[1:0] !== 2'b10) error($sformatf("PIX_STATUS %04h while the reader is held, expected hold active and no line", status));
    note($sformatf("reader held, %0d line starts after the write", lines_started - starts));
    #(hold_ns);
    write_register(ADDR_READER_CONTROL, 16'h0000);
    starts = lines_started;
    released = pix_cycle;
    while (lines_started == starts) begin
      @(negedge clk_pix);
      if (pix_cycle - released > RESUME_LIMIT) begin
        error($sformatf("no line within %0d cycles of releasing the hold", RESUME_LIMIT));
        break;
      end
    end
    hold_span = 0;
  endtask

  // STATUS CHECKS WITH VIDEO
  // Pix status read mid-line, on a line with a predicted edge if asked
  task automatic check_pix_status(input bit on_predicted = 1'b0);
    logic [15:0] value;
    int line;
    int started;
    int last;
    last = -1;
    for (int candidate = expected_next; candidate < expected_end; candidate++)
      if (line_predicted(candidate)) last = candidate;
    if (on_predicted && last < 0) abort($sformatf("case %s has no predicted line left for a status check", case_name[stream_case]));
    while (!(line_open && !line_form && line_beats_seen > 20 && line_beats_seen < 1200 &&
             (!on_predicted || (candidates.size() > 0 && line_predicted(candidates[0]))))) begin
      @(negedge clk_pix);
      if (on_predicted && (expected_next > last || case_done)) abort("every predicted line ended before a status read could meet it");
    end
    line = candidates.size() > 0 ? candidates[0] : -1;
    started = lines_started;
    read_register(ADDR_LAST_LINE_NUMBER, value);
    if (line >= 0 && started == lines_started && value[9:0] != 10'(line_number(line)))
      error($sformatf("LAST_LINE_NUMBER %0d during %s", value[9:0], line_text(line)));
    read_register(ADDR_PIX_STATUS, value);
    if (line >= 0 && started == lines_started && value[2:0] != {line_predicted(line), 2'b01})
      error($sformatf("PIX_STATUS %04h during %s, expected line active and predicted %0d", value, line_text(line), line_predicted(line)));
  endtask

  // The adc status follows the last accepted edge, and its burst phase is measured within 700 AFE samples of it.
  // The reads are placed between 800 samples after one edge and 300 before the next.
  task automatic check_adc_status();
    logic [15:0] value;
    int line;
    int first;
    int nominal;
    if (case_gaps[stream_case]) abort($sformatf("case %s drops lines, so its edges are not known for a status check", case_name[stream_case]));
    first = case_line_first[stream_case];
    line = -1;
    for (int candidate = first + 1; candidate < expected_end - 1; candidate++)
      if (line_edge_afe(candidate) + 800 <= afe_captured) line = candidate;
    if (line < 0) line = first + 1;
    if (line_edge_afe(line + 1) - 300 < afe_captured) line++;
    if (line >= expected_end - 1) abort($sformatf("case %s too short for a status check", case_name[stream_case]));
    wait_afe(line_edge_afe(line) + 800);
    nominal = nominal_length(expected_video_control);
    read_register(ADDR_ADC_STATUS, value);
    if (value[2:0] !== {1'b0, line_field(line), line_locked(line)})
      error($sformatf("ADC_STATUS %04h after the edge of %s", value, line_text(line)));
    read_register(ADDR_LINE_LENGTH, value);
    if (int'(value[11:0]) < nominal - 8 || int'(value[11:0]) > nominal + 8)
      error($sformatf("LINE_LENGTH %0d, expected %0d within 8", value[11:0], nominal));
    read_register(ADDR_BURST_PHASE, value);
    if (value !== line_phase(line)) error($sformatf("BURST_PHASE %04h after the burst of %s", value, line_text(line)));
  endtask

  // Drop accounting
  task automatic check_drop_counts(output int overruns, output int blanking);
    logic [15:0] value;
    read_register(ADDR_OVERRUN_COUNT, value);
    overruns = int'(value);
    read_register(ADDR_BLANKING_DROP_COUNT, value);
    blanking = int'(value);
    if (overruns + blanking != lines_dropped - drops_base)
      error($sformatf("%0d lines lost, OVERRUN_COUNT %0d, BLANKING_DROP_COUNT %0d", lines_dropped - drops_base, overruns, blanking));
  endtask

  function automatic real line_time(int slot);
    return case_standard[slot] ? NTSC_LINE_NS : PAL_LINE_NS;
  endfunction

  // TESTS
  // The reader is held from the start until a third of a line after the first push, which leaves it behind, so that
  // later lines are queued before the line ahead of them ends. The backlog stays under the blanking-drop level of half
  // a line for the status checks. At these rates a hold written during a line meets the next push too closely for a
  // known outcome, so this one is written while the reader is idle.
  task automatic test_workload(input string figure, input int parts_per_million);
    int slot;
    int overruns;
    int blanking;
    slot = load_case(primary_case);
    set_adc_offset(parts_per_million);
    start_case(slot);
    hold_reader((line_queued(case_line_first[slot]) - afe_captured) * adc_period + 0.35 * line_time(slot));
    wait_lines(3);
    check_adc_status();
    wait_lines(4);
    check_pix_status();
    check_adc_status();
    hold_reader(0.3 * line_time(slot));
    wait_case_end();
    check_drop_counts(overruns, blanking);
    if (figure_pairs == 0) error("no line pair was queued before the first line's last beat");
    else $display("FIGURE %s %0d", figure, figure_cycles);
    note($sformatf("%0d pairs measured, largest %0d cycles", figure_pairs, figure_cycles));
  endtask

  task automatic test_nominal_clocks();
    int slot;
    logic [15:0] value;
    slot = load_case(primary_case);
    start_case(slot);
    expect_model(ADDR_IDENT, "identity");
    write_register(ADDR_SCRATCH, 16'h5AA5);
    wait_lines(2);
    check_pix_status();
    read_register(ADDR_LINES_OUT, value);
    if (int'(value) != lines_started) error($sformatf("LINES_OUT %0d after %0d line starts", value, lines_started));
    wait_lines(6);
    check_adc_status();
    check_pix_status();
    expect_model(ADDR_SCRATCH, "scratch kept through video");
    expect_model(ADDR_VIDEO_CONTROL, "mode kept through video");
    wait_lines(1);
    expect_register(ADDR_OVERRUN_COUNT, 16'hFFFF, 16'h0000, "no overrun at design rates");
    expect_register(ADDR_BLANKING_DROP_COUNT, 16'hFFFF, 16'h0000, "no blanking drop at design rates");
  endtask

  // Offsets of 0.3% and 2% either way, then random ones
  task automatic test_ratio_sweep();
    int slot;
    int offsets[$];
    int value;
    offsets = '{20000, -20000, 3000, -3000, 20000, 3000, -20000, -3000};
    for (int i = 0; i < 6; i++) begin
      value = $urandom_range(0, 40000) - 20000;
      offsets.push_back(value);
    end
    slot = load_case(primary_case);
    set_adc_offset(offsets[0]);
    start_case(slot);
    for (int i = 1; i < offsets.size() && !case_done; i++) begin
      wait_lines(1);
      #($urandom_range(0, 20000) * 1.0);
      set_adc_offset(offsets[i]);
    end
    wait_lines(2);
    expect_register(ADDR_OVERRUN_COUNT, 16'hFFFF, 16'h0000, "no overrun");
  endtask

  function automatic bit case_predicts(int slot);
    for (int line = case_line_first[slot]; line < case_line_first[slot] + case_line_count[slot]; line++)
      if (line_predicted(line)) return 1'b1;
    return 1'b0;
  endfunction

  task automatic test_sources();
    string names[$];
    int ppm[$];
    int slot;
    int overruns;
    int blanking;
    names = '{"missing_sync", "head_switch", "vertical_interval", "long_lines", "ntsc_svideo", "no_sync_gap"};
    ppm = '{20000, -20000, -3000, 3000, -3000, -3000};
    foreach (names[i]) begin
      slot = load_case(names[i]);
      set_adc_offset(ppm[i]);
      start_case(slot);
      if (!case_gaps[slot]) begin
        wait_lines(8);
        check_adc_status();
      end
      if (case_predicts(slot)) check_pix_status(1'b1);
      wait_case_end();
      check_drop_counts(overruns, blanking);
    end
  endtask

  // The reader is held from the start of the case until the backlog flag sets, and then drains the two lines ahead of
  // the gap inside it. Once drained it is not behind, so the first push after the gap clears the flag and the
  // vertical interval that follows costs no line.
  task automatic test_backlog_drain();
    int slot;
    int first;
    int overruns;
    int blanking;
    int edge_after_gap;
    logic [15:0] status;
    slot = load_case(primary_case);
    first = case_line_first[slot];
    if (!case_gaps[slot])
      abort($sformatf("case %s has no gap without sync for the reader to drain in", case_name[slot]));
    drops_allowed = 1;
    start_case(slot);
    write_register(ADDR_READER_CONTROL, 16'h0001);

    // Flag set with two lines queued
    wait_afe(line_queued(first + 1) + 300);
    read_register(ADDR_ADC_STATUS, status);
    if (status[2] !== 1'b1) error($sformatf("ADC_STATUS %04h with the reader held for two lines, expected the backlog flag", status));
    if (lines_started != 0) error($sformatf("%0d lines started while the reader was held", lines_started));
    write_register(ADDR_READER_CONTROL, 16'h0000);

    // Drain inside the gap. A stored line is at most 3,054 samples, so the edge after the gap lies at least that far
    // before the edge that ends the first line after it.
    wait_lines(2);
    edge_after_gap = line_edge_afe(first + 3) - 2 * 3054;
    if (last_line != first + 1 || finished_afe[first + 1] >= edge_after_gap)
      error($sformatf("the reader had not drained both lines by AFE %0d, the earliest edge after the gap", edge_after_gap));
    note($sformatf("reader drained at AFE %0d, gap ends after AFE %0d", afe_captured, edge_after_gap));

    // First push after the gap
    wait_afe(line_queued(first + 2) + 300);
    expect_register(ADDR_ADC_STATUS, 16'h0004, 16'h0000, "backlog flag after the reader drained in the gap");

    wait_case_end();
    check_drop_counts(overruns, blanking);
    if (lines_dropped != 0 || blanking != 0 || overruns != 0)
      error($sformatf("%0d lines lost, BLANKING_DROP_COUNT %0d and OVERRUN_COUNT %0d after a drained backlog, expected none",
                      lines_dropped, blanking, overruns));
  endtask

  // Holds long enough to make the writer catch the reader, with clk_adc 1% fast. The adc reset between the two
  // cases clears the counters, so each case is accounted for on its own.
  task automatic test_overrun();
    string names[$];
    int slot;
    int overruns;
    int blanking;
    int total;
    int dropped_before;
    int counted_before;
    names = '{primary_case, "tape_jitter"};
    drops_allowed = 1;
    set_adc_offset(10000);
    total = 0;
    foreach (names[segment]) begin
      slot = load_case(names[segment]);
      start_case(slot);
      wait_lines(2);
      counted_before = 0;
      for (int i = 0; i < 2 - segment; i++) begin
        dropped_before = lines_dropped;
        hold_reader(1.25 * line_time(slot));
        wait_lines(3);
        check_drop_counts(overruns, blanking);
        note($sformatf("%0d lines lost to a hold of 1.25 lines, OVERRUN_COUNT %0d", lines_dropped - dropped_before, overruns));
        if (lines_dropped - dropped_before != 1 || overruns - counted_before != 1)
          error($sformatf("a hold of 1.25 lines lost %0d lines and counted %0d overruns", lines_dropped - dropped_before, overruns - counted_before));
        counted_before = overruns;
      end
      total += overruns;
    end
    if (total < 3) error($sformatf("%0d overruns in all, expected three", total));
  endtask

  // A backlog above half a line must cost vertical-interval lines, never an active one. The hold starts with the
  // first line out, so that the backlog builds before the first vertical interval and every loss is seen.
  task automatic test_blanking_drop();
    int slot;
    int overruns;
    int blanking;
    slot = load_case(primary_case);
    drops_allowed = 1;
    set_adc_offset(5000);
    start_case(slot);
    wait (lines_started > 0);
    hold_reader(0.7 * line_time(slot));
    wait_afe(line_queued(case_line_first[slot] + 3) + 300);
    expect_register(ADDR_ADC_STATUS, 16'h0004, 16'h0004, "backlog flag with the reader 0.7 lines behind");
    wait_case_end();
    check_drop_counts(overruns, blanking);
    expect_register(ADDR_ADC_STATUS, 16'h0004, 16'h0000, "backlog flag after the drops");
    if (blanking != 1) error($sformatf("%0d blanking drops for one backlog of 0.7 lines, expected one", blanking));
    if (overruns != 0) error($sformatf("%0d overruns where the blanking drop should have made room", overruns));
    foreach (dropped_numbers[i])
      if (dropped_numbers[i] > 4) error($sformatf("active line %0d was dropped", dropped_numbers[i]));
  endtask

  // The write lands mid-line, so the first accepted edge after it is known. While locked, the load happens at that
  // edge after the line there has latched the old setting, so the next line is the first with the new standard.
  // While unlocked the load is at once, and the line at that edge takes it.
  task automatic change_standard_mid_stream(input logic [15:0] control, input int lines_before, input int lines_after);
    int target;
    wait_lines(lines_before);
    target = expected_next + 1;
    while (target < expected_end - 1 && line_edge_afe(target) - afe_captured < 2000) target++;
    if (target + lines_after > expected_end) abort($sformatf("case %s is too short for a standard change", case_name[stream_case]));
    wait_afe(line_edge_afe(target) - 2764);
    form_from = target;
    form_old_beats = line_beats(target - 1);
    form_new_beats = control[0] ? NTSC_BEATS : PAL_BEATS;
    form_first_new = -1;
    form_lines = 0;
    form_enabled = 1;
    write_register(ADDR_VIDEO_CONTROL, control);
    if (afe_captured > line_edge_afe(target)) error("the standard write was acknowledged after the edge it was aimed before");
    while (form_lines < lines_after) wait_lines(1);
    if (form_first_new != target + (line_locked(target - 1) ? 1 : 0))
      error($sformatf("the new standard applied from line %0d, expected %0d (PLL %s)", form_first_new - case_line_first[stream_case],
                      target + (line_locked(target - 1) ? 1 : 0) - case_line_first[stream_case], pick(line_locked(target - 1), "locked", "unlocked")));
    form_enabled = 0;
  endtask

  task automatic test_standard_change();
    int pal;
    int ntsc;
    int svideo;
    pal = load_case(primary_case);
    ntsc = load_case("ntsc_composite");
    svideo = load_case("pal_svideo");
    start_case(pal);
    change_standard_mid_stream(16'h0003, 7, 3);
    start_case(ntsc);
    change_standard_mid_stream(16'h0002, 7, 3);
    start_case(svideo);
    change_standard_mid_stream(16'h0001, 2, 2);
  endtask

  // Minimum-length resets, then accesses at once
  task automatic reset_then_access(input bit adc, input bit pix, input bit cfg);
    logic [15:0] value;
    int cycles;
    int expected;
    bit completed;
    note($sformatf("reset%s%s%s for %0.1f ns, then an access at once", pick(adc, " adc", ""), pick(pix, " pix", ""), pick(cfg, " cfg", ""), RESET_MINIMUM));
    assert_resets(adc, pix, cfg);
    #(RESET_MINIMUM);
    release_resets(adc, pix, cfg);
    access_now = 1;
    if (cfg) begin
      expected = CFG_ACK_CYCLES + 2 - (cfg_edges - cfg_release_edge);
      cfg_access(1'b0, ADDR_IDENT, 16'h0000, 1'b0, value, cycles, completed);
      if (value !== IDENT_VALUE || cycles != expected)
        error($sformatf("IDENT read in the first cycle after the cfg reset: %04h after %0d cycles, expected %04h after %0d",
                        value, cycles, IDENT_VALUE, expected));
      expect_model(ADDR_SCRATCH, "scratch after the cfg reset");
      write_register(ADDR_SCRATCH, 16'h3C3C);
      read_register(ADDR_ADC_STATUS, value);
      expect_model(ADDR_SCRATCH, "scratch written after the cfg reset");
    end
    if (adc) begin
      write_register(ADDR_SYNC_THRESHOLD, expected_threshold);
      read_register(ADDR_ADC_STATUS, value);
      if (value[2:0] !== 3'b000) error($sformatf("ADC_STATUS %04h just after the adc reset", value));
    end
    if (pix) begin
      write_register(ADDR_READER_CONTROL, 16'h0000);
      read_register(ADDR_LINES_OUT, value);
      if (value !== 16'h0000) error($sformatf("LINES_OUT %0d just after the pix reset", value));
    end
  endtask

  // Each reset alone, all together, then random sets
  task automatic test_resets();
    int slot;
    int choice;
    logic [7:0] address;
    logic [15:0] data;
    int cycles;
    bit completed;
    slot = load_case(primary_case);
    set_adc_offset(-3000);
    start_case(slot);
    write_register(ADDR_SCRATCH, 16'h1234);
    wait_lines(1);
    #($urandom_range(0, 30000) * 1.0);
    reset_then_access(1'b0, 1'b1, 1'b0);
    wait_lines(2);
    #($urandom_range(0, 30000) * 1.0);
    reset_then_access(1'b1, 1'b0, 1'b0);
    wait_lines(2);
    write_register(ADDR_SCRATCH, 16'hBEEF);
    #($urandom_range(0, 30000) * 1.0);
    reset_then_access(1'b0, 1'b0, 1'b1);
    wait_lines(1);
    #($urandom_range(0, 30000) * 1.0);
    reset_then_access(1'b1, 1'b1, 1'b1);
    wait_lines(2);
    for (int i = 0; i < 3; i++) begin
      choice = $urandom_range(1, 7);
      write_register(ADDR_SCRATCH, 16'($urandom));
      #($urandom_range(0, 60000) * 1.0);
      address = $urandom_range(0, 1) == 0 ? ADDR_ADC_STATUS : ADDR_LINES_OUT;
      fork
        cfg_access(1'b0, address, 16'h0000, 1'b0, data, cycles, completed);
      join_none
      #($urandom_range(0, 400) * 1.0);
      reset_then_access(choice[0], choice[1], choice[2]);
      if (choice[2] && !choice[0]) wait_lines(1);
      else wait_lines(2);
    end
    reset_at_queued_line_start();
    test_capture();
  endtask

  // A line queued before the last beat of the line ahead starts exactly two cycles per beat after it, so the cycle of
  // its first beat is known. clk_adc 2% fast keeps the lines queued. The adc reset falls three cycles before that
  // beat, which brings the hand-off clear to the output registers together with the beat. The line is cut before its
  // first beat, and vid_burst_phase keeps the phase of the line ahead until the next line starts.
  task automatic reset_at_queued_line_start();
    int line;
    int target;
    set_adc_offset(20000);
    if (case_done || expected_end - expected_next < 6) start_case(stream_case);
    wait_lines(2);
    while (!(line_open && !line_form && !line_ignored && candidates.size() == 1)) @(negedge clk_pix);
    line = candidates[0];
    if (line + 1 >= expected_end) abort($sformatf("case %s too short for a reset at a queued line start", case_name[stream_case]));
    target = line_first_cycle + 2 * line_beats(line);
    while (pix_cycle < target - 3) @(negedge clk_pix);
    if (afe_captured < line_queued(line + 1)) abort($sformatf("%s was not queued ahead of its start", line_text(line + 1)));
    note($sformatf("adc reset three cycles before the first beat of %s", line_text(line + 1)));
    pulse_resets(1'b1, 1'b0, 1'b0, RESET_MINIMUM);
    wait_lines(2);
    set_adc_offset(-3000);
  endtask

  // CAPTURE MODE
  // Each capture trigger lets exactly two pulses of its functional clock through. On clk_pix a pair moves the line
  // being output on by one beat. On clk_adc the pairs are what let an adc register access complete, since the
  // register port runs on scan_clk in the test modes. scan_en stays low throughout.
  localparam int CAPTURE_SETTLE = 8;              // clk_pix periods for a leg to close or a pair to end
  localparam int CAPTURE_TRIGGERS = 6;
  localparam int ADC_TRIGGER_LIMIT = 8;

  bit capture_previous_valid = 0;
  int capture_beats = 0;

  function automatic logic [39:0] video_outputs();
    return {vid_valid, vid_line_start, vid_field, vid_locked, vid_luma, vid_chroma, vid_burst_phase};
  endfunction

  // Outputs move only at rising edges, so each clk_pix cycle is judged at its falling edge.
  task automatic capture_cycle();
    @(negedge clk_pix);
    if (vid_valid === 1'b1 && !capture_previous_valid) begin
      capture_beats++;
      if (vid_line_start !== 1'b0) error("a line started while the capture test was inside a line");
      else if (vid_field !== line_field_seen || vid_locked !== line_locked_seen) error("vid_field/vid_locked changed inside a line in capture");
      else next_beat({vid_luma, vid_chroma});
    end
    capture_previous_valid = vid_valid === 1'b1;
  endtask

  task automatic pix_trigger_pairs(input bit bounce, input string what);
    int beats_before;
    beats_before = capture_beats;
    scan_trigger_pix = 1'b1;
    if (bounce) begin
      capture_cycle();
      scan_trigger_pix = 1'b0;
      capture_cycle();
      scan_trigger_pix = 1'b1;
    end
    repeat (CAPTURE_SETTLE) capture_cycle();
    scan_trigger_pix = 1'b0;
    repeat (CAPTURE_SETTLE) capture_cycle();
    if (capture_beats - beats_before != 1) error($sformatf("%s gave %0d beats, expected one from two clk_pix pulses", what, capture_beats - beats_before));
  endtask

  task automatic test_capture();
    int slot;
    int triggers;
    int cycles;
    bit completed;
    bit done;
    logic [15:0] value;
    logic [39:0] frozen;
    slot = stream_case;
    if (case_done || expected_end - expected_next < 4) begin
      start_case(slot);
      wait_lines(1);
    end
    wait (!access_busy);
    while (!(line_open && !line_form && !line_ignored && line_beats_seen > 100 && line_beats_seen < 1000)) @(negedge clk_pix);

    // Entry, with the register port in reset while scan_mode rises
    note($sformatf("capture mode from beat %0d of %s", line_beats_seen, line_text(candidates[0])));
    assert_resets(1'b0, 1'b0, 1'b1);
    repeat (CAPTURE_SETTLE) @(negedge clk_pix);
    capture_span = 1;
    capture_previous_valid = vid_valid === 1'b1;
    scan_mode = 1'b1;
    repeat (CAPTURE_SETTLE) capture_cycle();
    frozen = video_outputs();
    for (int i = 0; i < 2 * CAPTURE_SETTLE; i++) begin
      capture_cycle();
      if (video_outputs() !== frozen) begin
        error($sformatf("vid_* still moving %0d clk_pix periods after scan_mode rose", CAPTURE_SETTLE + i + 1));
        break;
      end
    end

    // clk_pix pairs
    for (int i = 0; i < CAPTURE_TRIGGERS; i++) pix_trigger_pairs(1'b0, $sformatf("clk_pix capture trigger %0d", i));

    // A trigger that falls and rises again one period later has its second synchronized rise inside the open pair.
    pix_trigger_pairs(1'b1, "a clk_pix trigger that fell and rose again during its pair");
    frozen = video_outputs();

    // clk_adc pairs, with the register port running on scan_clk
    @(negedge scan_clk);
    rst_cfg_n = 1'b1;
    in_reset[DOMAIN_CFG] = 0;
    release_time[DOMAIN_CFG] = $realtime;
    done = 0;
    fork
      begin
        cfg_access(1'b0, ADDR_LINE_LENGTH, 16'h0000, 1'b0, value, cycles, completed);
        done = completed;
      end
    join_none
    repeat (4 * RELOAD_LIMIT) @(posedge scan_clk);
    if (done) error("an adc register access completed in capture before any clk_adc trigger");
    triggers = 0;
    while (!done && triggers < ADC_TRIGGER_LIMIT) begin
      @(negedge clk_adc);
      scan_trigger_adc = 1'b1;
      repeat (2 * CAPTURE_SETTLE) @(negedge clk_adc);
      scan_trigger_adc = 1'b0;
      repeat (4 * CAPTURE_SETTLE) @(negedge clk_adc);
      triggers++;
    end
    repeat (RELOAD_LIMIT) @(posedge scan_clk);
    if (!done) error($sformatf("no acknowledge for LINE_LENGTH in capture after %0d clk_adc triggers", triggers));
    else if (int'(value) < PAL_LENGTH - 8 || int'(value) > PAL_LENGTH + 8) error($sformatf("LINE_LENGTH %0d read in capture", value));
    else note($sformatf("LINE_LENGTH read in capture after %0d clk_adc triggers", triggers));
    if (video_outputs() !== frozen) error("vid_* moved during clk_adc capture triggers");

    // Exit with the register port in reset, then the case again from an adc reset. The pix leg takes up to four and a
    // half periods to reopen, so the hand-off clear reaches vid_valid that much later.
    assert_resets(1'b1, 1'b0, 1'b1);
    #(CFG_PERIOD);
    scan_mode = 1'b0;
    clear_grace_until = pix_cycle + CLEAR_EDGES + 5;
    capture_span = 0;
    #(RESET_MINIMUM);
    release_resets(1'b0, 1'b0, 1'b1);
    start_case(slot);
    wait_lines(2);
  endtask

  // REGISTER PORT WITHOUT VIDEO
  task automatic check_idle_registers(input string what);
    logic [7:0] settings[$];
    logic [7:0] zeros[$];
    settings = '{ADDR_IDENT, ADDR_SCRATCH, ADDR_VIDEO_CONTROL, ADDR_SYNC_THRESHOLD, ADDR_READER_CONTROL};
    zeros = '{ADDR_ADC_STATUS, ADDR_OVERRUN_COUNT, ADDR_BLANKING_DROP_COUNT, ADDR_BURST_PHASE, ADDR_LINES_OUT, ADDR_LAST_LINE_NUMBER};
    foreach (settings[i]) expect_model(settings[i], what);
    foreach (zeros[i]) expect_register(zeros[i], 16'hFFFF, 16'h0000, what);
    expect_register(ADDR_LINE_LENGTH, 16'hFFFF, 16'(nominal_length(expected_video_control)), what);
    expect_register(ADDR_PIX_STATUS, 16'hFFFF, {14'd0, expected_reader_control[0], 1'b0}, what);
  endtask

  // A working copy that loads at once when its domain is idle shows in LINE_LENGTH and PIX_STATUS.
  task automatic check_working_copies(input string what);
    expect_register(ADDR_LINE_LENGTH, 16'hFFFF, 16'(nominal_length(expected_video_control)), {what, ": adc working standard"});
    expect_register(ADDR_PIX_STATUS, 16'h0002, {14'd0, expected_reader_control[0], 1'b0}, {what, ": pix working hold"});
  endtask

  task automatic test_read_write();
    logic [15:0] patterns[$];
    logic [7:0] writable[$];
    logic [7:0] readonly[$];
    patterns = '{16'hFFFF, 16'h0000, 16'hA5A5, 16'h5A5A, 16'h0001, 16'h8000};
    writable = '{ADDR_SCRATCH, ADDR_VIDEO_CONTROL, ADDR_SYNC_THRESHOLD, ADDR_READER_CONTROL};
    readonly = '{ADDR_IDENT, ADDR_ADC_STATUS, ADDR_LINE_LENGTH, ADDR_OVERRUN_COUNT, ADDR_BLANKING_DROP_COUNT,
                 ADDR_BURST_PHASE, ADDR_PIX_STATUS, ADDR_LINES_OUT, ADDR_LAST_LINE_NUMBER};
    check_idle_registers("defaults");

    foreach (writable[i]) begin
      foreach (patterns[j]) begin
        write_register(writable[i], patterns[j]);
        expect_model(writable[i], "read back");
        check_working_copies("after a write");
      end
    end

    // Repeated writes
    for (int i = 0; i < 5; i++) write_register(ADDR_VIDEO_CONTROL, 16'(i));
    expect_model(ADDR_VIDEO_CONTROL, "last of repeated writes");
    check_working_copies("repeated adc writes");
    for (int i = 0; i < 5; i++) write_register(ADDR_READER_CONTROL, 16'(i));
    expect_model(ADDR_READER_CONTROL, "last of repeated writes");
    check_working_copies("repeated pix writes");
    for (int i = 0; i < 4; i++) write_register(ADDR_SYNC_THRESHOLD, 16'(100 + i));
    expect_model(ADDR_SYNC_THRESHOLD, "last of repeated writes");

    write_register(ADDR_VIDEO_CONTROL, 16'h0000);
    write_register(ADDR_SYNC_THRESHOLD, 16'd160);
    write_register(ADDR_READER_CONTROL, 16'h0000);
    foreach (readonly[i]) begin
      write_register(readonly[i], 16'hFFFF);
      write_register(readonly[i], 16'h0000);
    end
    check_idle_registers("after writes to read-only registers");

    for (int address = 0; address < 256; address++) begin
      if (!register_mapped(8'(address))) begin
        write_register(8'(address), 16'hFFFF ^ 16'(address));
        expect_register(8'(address), 16'hFFFF, 16'h0000, "unmapped address");
      end
    end
    check_idle_registers("after writes to unmapped addresses");
  endtask

  // Requests follow each acknowledge at once, so the held request meets the edge after cfg_ack.
  task automatic test_back_to_back();
    logic [15:0] value;
    read_register(ADDR_ADC_STATUS, value);
    write_register(ADDR_SCRATCH, 16'hC0DE);
    expect_model(ADDR_SCRATCH, "read after write");
    read_register(ADDR_LINE_LENGTH, value);
    write_register(ADDR_VIDEO_CONTROL, 16'h0001);
    expect_model(ADDR_VIDEO_CONTROL, "read after write");
    expect_register(ADDR_LINE_LENGTH, 16'hFFFF, 16'(NTSC_LENGTH), "status read after a write");
    read_register(ADDR_PIX_STATUS, value);
    write_register(ADDR_READER_CONTROL, 16'h0001);
    expect_model(ADDR_READER_CONTROL, "read after write");
    expect_register(ADDR_PIX_STATUS, 16'h0002, 16'h0002, "status read after a write");
    read_register(ADDR_LAST_LINE_NUMBER, value);
    write_register(ADDR_VIDEO_CONTROL, 16'h0000);
    read_register(ADDR_BURST_PHASE, value);
    write_register(ADDR_READER_CONTROL, 16'h0000);
    write_register(ADDR_SCRATCH, 16'h0F0F);
    expect_model(ADDR_SCRATCH, "write after write");
    read_register(ADDR_OVERRUN_COUNT, value);
    read_register(ADDR_LINES_OUT, value);
    expect_model(ADDR_IDENT, "read after status reads");
    check_working_copies("after back-to-back requests");
    check_idle_registers("after back-to-back requests");
  endtask

  // Accesses while the target is in reset
  task automatic test_access_during_reset();
    assert_resets(1'b1, 1'b0, 1'b0);
    fork
      write_register(ADDR_VIDEO_CONTROL, 16'h0001);
    join_none
    #(2000.0);
    release_resets(1'b1, 1'b0, 1'b0);
    expect_model(ADDR_VIDEO_CONTROL, "write while the adc domain was in reset");
    check_working_copies("write while the adc domain was in reset");

    assert_resets(1'b0, 1'b1, 1'b0);
    fork
      write_register(ADDR_READER_CONTROL, 16'h0001);
    join_none
    #(2000.0);
    release_resets(1'b0, 1'b1, 1'b0);
    check_working_copies("write while the pix domain was in reset");

    assert_resets(1'b1, 1'b0, 1'b0);
    fork
      expect_register(ADDR_LINE_LENGTH, 16'hFFFF, 16'(NTSC_LENGTH), "status read while the adc domain was in reset");
    join_none
    #(1500.0);
    release_resets(1'b1, 1'b0, 1'b0);
    assert_resets(1'b0, 1'b1, 1'b0);
    fork
      expect_register(ADDR_PIX_STATUS, 16'h0007, 16'h0002, "status read while the pix domain was in reset");
    join_none
    #(1500.0);
    release_resets(1'b0, 1'b1, 1'b0);

    write_register(ADDR_VIDEO_CONTROL, 16'h0000);
    write_register(ADDR_READER_CONTROL, 16'h0000);
    check_working_copies("after accesses during resets");
  endtask

  // HANDSHAKE RESET SWEEP
  localparam int SWEEP_LIMIT = 64;                 // positions before the acknowledge must have come

  function automatic realtime edge_after(realtime last_rise, realtime period, realtime moment);
    return last_rise + ($floor((moment - last_rise) / period) + 1.0) * period;
  endfunction

  // The swept access starts at a clk_cfg edge. Its n-th reset falls in the middle of the n-th interval between
  // rising edges of clk_cfg and of the target's clock, so each step of the handshake is met once. The sweep ends
  // with the first reset that finds the access acknowledged.
  function automatic realtime sweep_position(int domain, realtime started, int step);
    realtime target_rise;
    realtime target_period;
    realtime moment;
    realtime cfg_next;
    realtime target_next;
    realtime interval_start;
    realtime interval_end;
    target_rise = domain == DOMAIN_ADC ? adc_last_rise : pix_last_rise;
    target_period = domain == DOMAIN_ADC ? adc_period : pix_period;
    moment = started + DRIVE_DELAY / 2.0;
    for (int interval = 0; interval <= step; interval++) begin
      cfg_next = edge_after(cfg_last_rise, cfg_period, moment);
      target_next = edge_after(target_rise, target_period, moment);
      interval_end = cfg_next < target_next ? cfg_next : target_next;
      if (interval == step) break;
      moment = interval_end + 0.001;
    end
    interval_start = cfg_next - cfg_period > target_next - target_period ? cfg_next - cfg_period : target_next - target_period;
    if (interval_start < started + DRIVE_DELAY / 2.0) interval_start = started + DRIVE_DELAY / 2.0;
    return (interval_start + interval_end) / 2.0;
  endfunction

  // A reset with no access in flight, placed clear of clk_pix falling edges where the output check samples
  task automatic reset_quietly(input int domain);
    @(posedge clk_pix);
    #(pix_period / 4.0);
    assert_resets(domain == DOMAIN_ADC, domain == DOMAIN_PIX, 1'b0);
    #(RESET_MINIMUM);
    release_resets(domain == DOMAIN_ADC, domain == DOMAIN_PIX, 1'b0);
  endtask

  // Both parities of the toggle come from one or two writes of the same value after a quiet reset. Without that reset
  // the parity would depend on the step before, whose access may have taken one more handshake after its reload.
  task automatic sweep_target_reset(input int domain, input bit status_read);
    logic [7:0] address;
    logic [15:0] value;
    logic [15:0] data;
    int waited;
    int positions;
    bit acknowledged;
    realtime started;
    realtime moment;
    address = domain == DOMAIN_ADC ? (status_read ? ADDR_LINE_LENGTH : ADDR_VIDEO_CONTROL)
                                   : (status_read ? ADDR_PIX_STATUS : ADDR_READER_CONTROL);
    waited = 0;
    positions = 0;
    for (int parity = 0; parity < 2; parity++) begin
      acknowledged = 0;
      for (int step = 0; !acknowledged; step++) begin
        if (step == SWEEP_LIMIT) abort($sformatf("%s sweep found no acknowledge after %0d positions", pick(domain == DOMAIN_ADC, "adc", "pix"), step));
        reset_quietly(domain);
        for (int i = 0; i <= parity; i++) begin
          if (domain == DOMAIN_ADC) write_register(ADDR_VIDEO_CONTROL, expected_video_control);
          else write_register(ADDR_READER_CONTROL, expected_reader_control);
        end
        started = $realtime;
        moment = sweep_position(domain, started, step);
        if (status_read) begin
          fork
            begin
              read_register(address, data);
              if (domain == DOMAIN_ADC && data !== 16'(nominal_length(expected_video_control)))
                error($sformatf("LINE_LENGTH %0d from a read met by an adc reset %0.1f ns in", data, moment - started));
              if (domain == DOMAIN_PIX && data[1] !== expected_reader_control[0])
                error($sformatf("PIX_STATUS %04h from a read met by a pix reset %0.1f ns in", data, moment - started));
            end
          join_none
        end
        else begin
          value = domain == DOMAIN_ADC ? expected_video_control ^ 16'h0001 : expected_reader_control ^ 16'h0001;
          fork
            write_register(address, value);
          join_none
        end
        #(moment - $realtime);
        acknowledged = !access_open;
        positions++;
        assert_resets(domain == DOMAIN_ADC, domain == DOMAIN_PIX, 1'b0);
        #(RESET_MINIMUM);
        release_resets(domain == DOMAIN_ADC, domain == DOMAIN_PIX, 1'b0);
        access_now = 1;
        if (access_busy) waited++;
        wait (!access_busy);

        // Swept value in the working copy
        if (!status_read && domain == DOMAIN_ADC)
          expect_register(ADDR_LINE_LENGTH, 16'hFFFF, 16'(nominal_length(expected_video_control)),
                          $sformatf("standard written across an adc reset %0.1f ns in", moment - started));
        if (!status_read && domain == DOMAIN_PIX)
          expect_register(ADDR_PIX_STATUS, 16'h0002, {14'd0, expected_reader_control[0], 1'b0},
                          $sformatf("hold written across a pix reset %0.1f ns in", moment - started));

        if (domain == DOMAIN_ADC) begin
          write_register(ADDR_VIDEO_CONTROL, expected_video_control ^ 16'h0001);
          read_register(ADDR_LINE_LENGTH, data);
          if (data !== 16'(nominal_length(expected_video_control)))
            error($sformatf("LINE_LENGTH %0d after an adc reset %0.1f ns into a %s, VIDEO_CONTROL %04h",
                            data, moment - started, pick(status_read, "status read", "write"), expected_video_control));
        end
        else begin
          write_register(ADDR_READER_CONTROL, expected_reader_control ^ 16'h0001);
          read_register(ADDR_PIX_STATUS, data);
          if (data[1] !== expected_reader_control[0])
            error($sformatf("PIX_STATUS %04h after a pix reset %0.1f ns into a %s, READER_CONTROL %04h",
                            data, moment - started, pick(status_read, "status read", "write"), expected_reader_control));
        end
        expect_model(address == ADDR_LINE_LENGTH ? ADDR_VIDEO_CONTROL : address == ADDR_PIX_STATUS ? ADDR_READER_CONTROL : address,
                     "register after a reset met its handshake");
      end
    end
    note($sformatf("%s reset swept across %0d %s handshakes, %0d still waiting when it ended", pick(domain == DOMAIN_ADC, "adc", "pix"),
                   positions, pick(status_read, "status", "write"), waited));
  endtask

  // A cfg reset cuts the swept write, and then the register and the working copy hold the default.
  task automatic sweep_cfg_reset(input int domain);
    logic [7:0] address;
    logic [15:0] data;
    int cycles;
    bit completed;
    bit acknowledged;
    realtime started;
    realtime moment;
    address = domain == DOMAIN_ADC ? ADDR_VIDEO_CONTROL : ADDR_READER_CONTROL;
    for (int parity = 0; parity < 2; parity++) begin
      acknowledged = 0;
      for (int step = 0; !acknowledged; step++) begin
        if (step == SWEEP_LIMIT) abort($sformatf("cfg sweep found no acknowledge after %0d positions", step));
        for (int i = 0; i <= parity; i++) write_register(address, 16'h0000);
        started = $realtime;
        moment = sweep_position(domain, started, step);
        fork
          cfg_access(1'b1, address, 16'h0001, 1'b0, data, cycles, completed);
        join_none
        #(moment - $realtime);
        acknowledged = !access_open;
        assert_resets(1'b0, 1'b0, 1'b1);
        #(RESET_MINIMUM);
        release_resets(1'b0, 1'b0, 1'b1);
        access_now = 1;
        if (domain == DOMAIN_ADC) begin
          read_register(ADDR_LINE_LENGTH, data);
          if (data !== 16'(PAL_LENGTH))
            error($sformatf("LINE_LENGTH %0d after a cfg reset %0.1f ns into a write of NTSC", data, moment - started));
        end
        else begin
          read_register(ADDR_PIX_STATUS, data);
          if (data[1] !== 1'b0)
            error($sformatf("PIX_STATUS %04h after a cfg reset %0.1f ns into a write of hold", data, moment - started));
        end
        expect_model(address, "default after a cfg reset");
        write_register(ADDR_SCRATCH, 16'h0000);
      end
    end
  endtask

  // STATUS READS MET BY A TARGET RESET
  // The n-th clk_cfg cycle of an access ends at edge k + n, so cycle 0 is the one in which the request is presented.
  function automatic int cfg_cycle_of(realtime started, realtime moment);
    realtime edge_k;
    edge_k = edge_after(cfg_last_rise, cfg_period, started);
    if (moment < edge_k) return 0;
    return $rtoi($floor((moment - edge_k) / cfg_period)) + 1;
  endfunction

  // One reset per clk_cfg cycle, in the middle of one of the intervals that the target clock makes in that cycle
  function automatic realtime cycle_position(int domain, realtime started, int cycle, int turn);
    int first;
    int count;
    int current;
    first = -1;
    count = 0;
    for (int step = 0; ; step++) begin
      current = cfg_cycle_of(started, sweep_position(domain, started, step));
      if (current > cycle) break;
      if (current == cycle) begin
        if (first < 0) first = step;
        count++;
      end
    end
    return sweep_position(domain, started, first + turn % count);
  endfunction

  // The output check samples at clk_pix falling edges, so a pix reset that would meet one falls 1 ns after it.
  function automatic realtime clear_of_pix_fall(realtime moment);
    realtime fall;
    fall = pix_last_rise + pix_period / 2.0;
    fall += $floor((moment - fall) / pix_period + 0.5) * pix_period;
    if (moment > fall - 1.0 && moment < fall + 1.0) return fall + 1.0;
    return moment;
  endfunction

  task automatic wait_lines_out(input int count);
    while (!(lines_started - lines_at_pix_release == count && line_open && line_beats_seen >= 100)) begin
      @(negedge clk_pix);
      if (lines_started - lines_at_pix_release > count) abort($sformatf("line %0d since the pix reset started before a status read", count + 1));
    end
  endtask

  // A read acknowledged before the reset fell returns the value at edge k, and one whose reset fell before the target
  // could take it returns the reset value. Between the two, either is right.
  task automatic swept_status_read(input int domain, input logic [7:0] address, input string field, input logic [15:0] current,
                                   input logic [15:0] previous, input int step, input int parity, output bit acknowledged);
    logic [15:0] data;
    bit done;
    realtime started;
    realtime moment;
    realtime fell;
    bit current_allowed;
    bit reset_allowed;
    @(posedge clk_cfg);
    #(DRIVE_DELAY);
    started = $realtime;
    moment = cycle_position(domain, started, step, step + parity);
    if (domain == DOMAIN_PIX) moment = clear_of_pix_fall(moment);
    done = 0;
    access_now = 1;
    fork
      begin
        read_register(address, data);
        done = 1;
      end
    join_none
    #(moment - $realtime);
    assert_resets(domain == DOMAIN_ADC, domain == DOMAIN_PIX, 1'b0);
    fell = $realtime;
    #(RESET_MINIMUM);
    release_resets(domain == DOMAIN_ADC, domain == DOMAIN_PIX, 1'b0);
    wait (done);
    acknowledged = result_acknowledged < fell;

    current_allowed = fell >= result_capture;
    reset_allowed = !acknowledged;
    if (!((current_allowed && data === current) || (reset_allowed && data === 16'h0000)))
      error($sformatf("%s reads %04h after %s reset %0.1f ns into the read (clk_cfg cycle %0d), expected %s%s", field, data,
                      pick(domain == DOMAIN_ADC, "an adc", "a pix"), fell - started, cfg_cycle_of(started, fell),
                      current_allowed && reset_allowed ? $sformatf("%04h or 0000", current) : $sformatf("%04h", current_allowed ? current : 16'h0000),
                      pick(data === previous, ", the snapshot before the field changed", "")));
  endtask

  // Each round ends with an adc reset that restarts the case, so its bursts and lines come at known AFE samples. The
  // first read and the writes of each domain come before its field moves on (a new burst, a new line), and the
  // swept read after it. The adc read follows the pix read, whose second line an adc reset would clear, so it meets
  // the third burst.
  task automatic status_round(input int step, input int parity, output bit adc_acknowledged, output bit pix_acknowledged);
    int first;
    logic [15:0] adc_before;
    logic [15:0] pix_before;
    first = case_line_first[stream_case];

    // Snapshots ahead of the change, then one or two writes of unchanged values for the toggle's parity
    wait_afe(line_edge_afe(first + 1) - 1500);
    read_register(ADDR_BURST_PHASE, adc_before);
    for (int i = 0; i <= parity; i++) write_register(ADDR_VIDEO_CONTROL, expected_video_control);
    if (afe_captured >= line_edge_afe(first + 1)) abort("the first adc accesses of a status round reached the second sync edge");
    if (adc_before !== line_phase(first)) error($sformatf("BURST_PHASE %04h after the burst of %s", adc_before, line_text(first)));
    wait_lines_out(1);
    read_register(ADDR_LINES_OUT, pix_before);
    for (int i = 0; i <= parity; i++) write_register(ADDR_READER_CONTROL, expected_reader_control);
    if (pix_before !== 16'd1) error($sformatf("LINES_OUT %0d during the first line after a pix reset", pix_before));

    // Swept reads after the change, each followed by a quiet reset for the next round's parity
    wait_lines_out(2);
    swept_status_read(DOMAIN_PIX, ADDR_LINES_OUT, "LINES_OUT", 16'd2, pix_before, step, parity, pix_acknowledged);
    reset_quietly(DOMAIN_PIX);
    wait_afe(line_edge_afe(first + 2) + 800);
    if (afe_captured > line_edge_afe(first + 3) - 300) abort("the swept adc read of a status round came too close to the fourth sync edge");
    swept_status_read(DOMAIN_ADC, ADDR_BURST_PHASE, "BURST_PHASE", line_phase(first + 2), adc_before, step, parity, adc_acknowledged);
    reset_quietly(DOMAIN_ADC);
  endtask

  task automatic sweep_status_with_video();
    int slot;
    int first;
    int rounds;
    bit adc_acknowledged;
    bit pix_acknowledged;
    bit adc_done;
    bit pix_done;
    slot = load_case(primary_case);
    first = case_line_first[slot];
    if (case_gaps[slot] || line_phase(first + 2) == line_phase(first) || line_phase(first + 2) == 16'h0000)
      abort($sformatf("case %s cannot tell its first and third burst phases from each other or from the reset value", case_name[slot]));

    // Case settings, and fresh handshakes on both sides
    write_register(ADDR_VIDEO_CONTROL, {14'd0, case_mode[slot], case_standard[slot]});
    write_register(ADDR_READER_CONTROL, 16'h0000);
    pulse_resets(1'b0, 1'b1, 1'b0, RESET_MINIMUM);
    start_case(slot);

    rounds = 0;
    for (int parity = 0; parity < 2; parity++) begin
      adc_done = 0;
      pix_done = 0;
      for (int step = 0; !(adc_done && pix_done); step++) begin
        if (step == HANDSHAKE_LIMIT + 4) abort($sformatf("status reads found no acknowledge before a reset in %0d rounds", step));
        status_round(step, parity, adc_acknowledged, pix_acknowledged);
        adc_done |= adc_acknowledged;
        pix_done |= pix_acknowledged;
        rounds++;
      end
    end
    note($sformatf("adc and pix resets swept across status reads with video in %0d rounds", rounds));
  endtask

  // REGISTER PORT WITH VIDEO
  // Unchanged values never disturb the video, and a hold written and withdrawn within one line never applies.
  task automatic test_writes_with_video();
    int slot;
    int starts;
    int quiet;
    slot = load_case(primary_case);
    set_adc_offset(3000);
    start_case(slot);
    wait_lines(1);
    for (int i = 0; i < 3; i++) begin
      write_register(ADDR_SYNC_THRESHOLD, 16'd160);
      write_register(ADDR_VIDEO_CONTROL, 16'h0000);
      write_register(ADDR_READER_CONTROL, 16'h0000);
      write_register(ADDR_SCRATCH, 16'(i));
    end
    check_adc_status();
    while (!(line_open && line_beats_seen > 100 && line_beats_seen < 1000)) @(negedge clk_pix);
    write_register(ADDR_READER_CONTROL, 16'h0001);
    write_register(ADDR_READER_CONTROL, 16'h0000);
    starts = lines_started;
    quiet = 0;
    while (lines_started < starts + 2) begin
      @(negedge clk_pix);
      if (quiet_cycles > quiet) quiet = quiet_cycles;
    end
    if (quiet > 4) error($sformatf("output stopped for %0d cycles after a hold written and withdrawn within one line", quiet));
    hold_reader(0.3 * line_time(slot));
    write_register(ADDR_READER_CONTROL, 16'h0000);
    wait_lines(1);
    check_pix_status();
    check_adc_status();
    while (!(line_open && line_beats_seen > 600 && line_beats_seen < 1000)) @(negedge clk_pix);
    write_register(ADDR_VIDEO_CONTROL, 16'h0001);
    write_register(ADDR_SYNC_THRESHOLD, 16'd100);
    write_register(ADDR_VIDEO_CONTROL, 16'h0000);
    write_register(ADDR_SYNC_THRESHOLD, 16'd160);
    wait_lines(2);
    expect_register(ADDR_OVERRUN_COUNT, 16'hFFFF, 16'h0000, "no overrun");
  endtask

  task automatic test_register_port();
    stream_case = -1;
    release_resets(1'b1, 1'b0, 1'b0);
    test_read_write();
    test_back_to_back();
    test_access_during_reset();
    sweep_target_reset(DOMAIN_ADC, 1'b0);
    sweep_target_reset(DOMAIN_PIX, 1'b0);
    sweep_target_reset(DOMAIN_ADC, 1'b1);
    sweep_target_reset(DOMAIN_PIX, 1'b1);
    sweep_cfg_reset(DOMAIN_ADC);
    sweep_cfg_reset(DOMAIN_PIX);
    check_idle_registers("after the handshake sweeps");
    sweep_status_with_video();
    test_writes_with_video();
  endtask

  // HAND-OFF RESET SWEEP
  // With clk_adc slow the reader waits for every descriptor. A line then starts a fixed delay after the clk_adc edge
  // that completes the word holding its last guard sample, taken up to the next clk_pix edge of the parity on which
  // the reader starts lines. The sweep learns that delay from the lines it sees, and puts one adc reset and one pix
  // reset in the middle of each clk_pix cycle from 19 to 8 cycles ahead of a line start. That window holds the
  // push, the crossing of the write pointer, the return of the read pointer and the first words of the release
  // count. Nearer the start the release count only repeats those steps one word later. Each reset is followed by
  // the first line that may come out, and its start is checked against its push.
  localparam int SWEEP_NEAREST = 8;

  realtime start_delay_low = -1.0e9;
  realtime start_delay_high = 1.0e9;
  int start_parity = 0;

  // AFE sample at which the word holding the last guard sample of a line is complete
  function automatic int line_word_end_afe(int line);
    int trailing;
    trailing = (line_queued(line) - 144) / 2;
    return 2 * (((trailing + GUARD_SAMPLES) / 3) * 3 + 2);
  endfunction

  function automatic realtime afe_time(int index);
    return adc_last_rise - (afe_captured - index) * adc_period;
  endfunction

  // First clk_pix edge of the start parity after a time
  function automatic realtime start_edge_after(realtime moment);
    int edges;
    edges = $rtoi($floor((moment - pix_last_rise) / pix_period)) + 1;
    if ((pix_cycle + edges) % 2 != start_parity) edges++;
    return pix_last_rise + edges * pix_period;
  endfunction

  // A start seen a delay d after the last word bounds the learnt delay to [d - 2 periods, d).
  function automatic void learn_start_delay(int line, realtime word_end);
    realtime delay;
    delay = started_time[line] - word_end;
    start_parity = started_cycle[line] % 2;
    if (delay - 2.0 * pix_period >= start_delay_high || delay <= start_delay_low) begin
      note($sformatf("%s started %0.1f ns after its last word, outside the delay learnt so far", line_text(line), delay));
      start_delay_low = -1.0e9;
      start_delay_high = 1.0e9;
    end
    if (delay - 2.0 * pix_period > start_delay_low) start_delay_low = delay - 2.0 * pix_period;
    if (delay < start_delay_high) start_delay_high = delay;
  endfunction

  // The line that comes out first after a reset, with the clk_adc edge of its last word
  task automatic follow_next_line(input int lead, output int line);
    int matched;
    int word_end;
    realtime word_end_time;
    matched = lines_matched;
    line = window_open ? window_low : expected_next;
    word_end = line_word_end_afe(line);
    wait_afe(word_end);
    word_end_time = afe_time(word_end);
    wait (lines_matched > matched);
    line = last_line;
    if (started_afe[line] - line_queued(line) > lead + 8)
      error($sformatf("%s started %0d samples after its push index, %0d before the resets", line_text(line),
                      started_afe[line] - line_queued(line), lead));
    if (line_word_end_afe(line) == word_end) learn_start_delay(line, word_end_time);
  endtask

  task automatic test_reset_sweep();
    int slot;
    int lead;
    int target;
    int line;
    int position;
    int skipped;
    int matched;
    bit adc;
    realtime word_end_time;
    realtime start_low;
    realtime start_high;
    realtime moment;
    realtime phase;
    slot = load_case(primary_case);
    set_adc_offset(-20000);
    start_case(slot);
    lead = 1000000;
    follow_next_line(lead, line);
    lead = started_afe[line] - line_queued(line);
    note($sformatf("line starts follow the push index by %0d AFE samples", lead));
    target = line + 1;
    skipped = 0;
    for (int step = 0; step < 2 * sweep_steps; step++) begin
      position = SWEEP_NEAREST + step / 2;
      adc = step % 2 == 0;

      // Start of the target line, known once its last word is complete
      forever begin
        if (target >= expected_end - 1) abort($sformatf("case %s ran out of lines in the reset sweep", case_name[slot]));
        wait_afe(line_word_end_afe(target));
        word_end_time = afe_time(line_word_end_afe(target));
        start_low = start_edge_after(word_end_time + start_delay_low);
        start_high = start_edge_after(word_end_time + start_delay_high - 0.001);
        if (start_low == start_high) break;

        // Too close to call, so the line goes out and narrows the delay
        matched = lines_matched;
        wait (lines_matched > matched);
        if (last_line == target) learn_start_delay(target, word_end_time);
        target = last_line + 1;
        skipped++;
      end

      // Middle of the clk_pix cycle, kept clear of clk_adc edges
      moment = start_low - (position + 0.5) * pix_period;
      if ($realtime > moment - 1.0) abort($sformatf("reset sweep position %0d already passed", position));
      phase = moment - adc_last_rise - $floor((moment - adc_last_rise) / adc_period) * adc_period;
      if (phase < 1.0 || adc_period - phase < 1.0) moment += 2.0;
      #(moment - $realtime);
      pulse_resets(adc, !adc, 1'b0, RESET_MINIMUM);
      follow_next_line(lead, line);
      target = line + 1;
    end
    note($sformatf("%0d resets swept over %0d clk_pix cycles, %0d lines passed over to learn the start delay",
                   2 * sweep_steps, sweep_steps, skipped));
  endtask

  // MAIN
  initial begin : main
    // Initial resets and settings
    rst_adc_n = 1'b1;
    rst_pix_n = 1'b1;
    rst_cfg_n = 1'b1;
    #(1.0);
    rst_adc_n = 1'b0;
    rst_pix_n = 1'b0;
    rst_cfg_n = 1'b0;
    in_reset = '{1, 1, 1};
    release_time = '{0.0, 0.0, 0.0};
    assert_time = '{0.0, 0.0, 0.0};
    if (!$value$plusargs("test=%s", test_name)) test_name = "pal_workload";
    if (!$value$plusargs("case=%s", primary_case)) primary_case = "pal_composite";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    if (!$value$plusargs("sweep_steps=%d", sweep_steps)) sweep_steps = 12;
    verbose = $test$plusargs("verbose");
    note($sformatf("test %s, case %s", test_name, primary_case));
    clear_storage();
    registers_to_defaults();
    adc_phase = $urandom_range(1, 999) * adc_period / 1000.0;
    pix_phase = $urandom_range(1, 999) * pix_period / 1000.0;
    cfg_phase = $urandom_range(1, 999) * cfg_period / 1000.0;
    scan_phase = $urandom_range(1, 999) * SCAN_PERIOD / 1000.0;
    note($sformatf("clock start offsets, clk_adc %0.3f, clk_pix %0.3f, clk_cfg %0.3f, scan_clk %0.3f ns", adc_phase, pix_phase, cfg_phase, scan_phase));
    clocks_ready = 1;

    // The adc domain stays in reset until a test starts its stream
    #(400.0);
    release_resets(1'b0, 1'b1, 1'b1);
    monitor_on = 1;
    progress();
    deadline = $realtime + 40.0e6;

    // Test
    case (test_name)
      "pal_workload": test_workload("pal_line_cycles", 0);
      "ntsc_workload": test_workload("ntsc_line_cycles", 3000);
      "nominal_clocks": test_nominal_clocks();
      "ratio_sweep": test_ratio_sweep();
      "sources": test_sources();
      "resets": test_resets();
      "reset_sweep": test_reset_sweep();
      "register_port": test_register_port();
      "overrun": test_overrun();
      "backlog_drain": test_backlog_drain();
      "standard_change": test_standard_change();
      "blanking_drop": test_blanking_drop();
      default: abort($sformatf("unknown test %s", test_name));
    endcase

    // Verdict
    note($sformatf("%0d lines checked (%0d beats), %0d lost to drops, %0d to resets", lines_matched, beats_checked, lines_dropped, lines_excused));
    if (error_count > 0) $display("BENCH FAIL: %0d errors, first: %s", error_count, first_error);
    else $display("BENCH PASS");
    $finish;
  end

endmodule
