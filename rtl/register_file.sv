// Register port on clk_cfg with staging, working copies and status snapshots in the adc and pix domains.
module register_file
  import bonham_llr_pkg::*;
(
  input  logic clk_cfg,
  input  logic rst_cfg_n,
  input  logic clk_adc,
  input  logic rst_adc_n,
  input  logic clk_pix,
  input  logic rst_pix_n,

  input  logic cfg_req,
  input  logic cfg_write,
  input  logic [7:0] cfg_addr,
  input  logic [15:0] cfg_wdata,
  output logic cfg_ack,
  output logic [15:0] cfg_rdata,

  input  logic adc_line_boundary,
  input  logic adc_idle,
  input  logic adc_locked,
  input  logic adc_field,
  input  logic adc_backlog,
  input  logic [11:0] adc_line_length,
  input  logic [15:0] adc_overrun_count,
  input  logic [15:0] adc_blanking_drop_count,
  input  logic [15:0] adc_burst_phase,
  output logic adc_standard,
  output logic adc_mode,
  output logic [9:0] adc_threshold,

  input  logic pix_line_boundary,
  input  logic pix_idle,
  input  logic pix_line_active,
  input  logic pix_hold_active,
  input  logic [15:0] pix_lines_out,
  input  logic [9:0] pix_last_line_number,
  input  logic pix_last_predicted,
  output logic pix_hold
);

  localparam int ADC = 0;
  localparam int PIX = 1;

  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_DECODE,
    ACCESS_LOCAL,
    ACCESS_WAIT,
    ACCESS_FLIGHT
  } access_state_t;

  access_state_t access_state;
  logic access_target;
  logic copy_written;

  logic address_adc;
  logic address_pix;
  logic address_copy;
  logic [15:0] read_value;

  logic [15:0] scratch;
  logic video_standard;
  logic video_mode;
  logic [9:0] sync_threshold;
  logic reader_hold;
  logic sent_standard;
  logic sent_mode;
  logic [9:0] sent_threshold;
  logic sent_hold;

  logic [1:0] domain_running;
  logic [1:0] domain_request;
  logic [1:0] domain_return;
  logic [1:0] domain_return_sync;
  logic [1:0] domain_return_seen;
  logic [1:0] domain_busy;
  logic [1:0] domain_ready;
  logic [1:0] domain_quiet;
  logic [1:0] domain_done;
  logic [1:0] reload_start;
  logic [1:0] access_start;
  logic [1:0] request_start;
  logic copy_write;

  logic adc_request_sync;
  logic adc_request_seen;
  logic adc_return;
  logic adc_cfg_running;
  logic adc_capture;
  logic adc_standard_staged;
  logic adc_mode_staged;
  logic [9:0] adc_threshold_staged;
  logic adc_locked_snapshot;
  logic adc_field_snapshot;
  logic adc_backlog_snapshot;
  logic [11:0] adc_line_length_snapshot;
  logic [15:0] adc_overrun_count_snapshot;
  logic [15:0] adc_blanking_drop_count_snapshot;
  logic [15:0] adc_burst_phase_snapshot;

  logic pix_request_sync;
  logic pix_request_seen;
  logic pix_return;
  logic pix_cfg_running;
  logic pix_capture;
  logic pix_hold_staged;
  logic pix_line_active_snapshot;
  logic pix_hold_active_snapshot;
  logic [15:0] pix_lines_out_snapshot;
  logic [9:0] pix_last_line_number_snapshot;
  logic pix_last_predicted_snapshot;

  // ADDRESS DECODE
  assign address_adc = (cfg_addr == ADDR_VIDEO_CONTROL)
                     | (cfg_addr == ADDR_SYNC_THRESHOLD)
                     | (cfg_addr == ADDR_ADC_STATUS)
                     | (cfg_addr == ADDR_LINE_LENGTH)
                     | (cfg_addr == ADDR_OVERRUN_COUNT)
                     | (cfg_addr == ADDR_BLANKING_DROP_COUNT)
                     | (cfg_addr == ADDR_BURST_PHASE);

  assign address_pix = (cfg_addr == ADDR_READER_CONTROL)
                     | (cfg_addr == ADDR_PIX_STATUS)
                     | (cfg_addr == ADDR_LINES_OUT)
                     | (cfg_addr == ADDR_LAST_LINE_NUMBER);

  assign address_copy = (cfg_addr == ADDR_VIDEO_CONTROL)
                      | (cfg_addr == ADDR_SYNC_THRESHOLD)
                      | (cfg_addr == ADDR_READER_CONTROL);

  // READ DATA
  // Snapshot fields are read only after the return toggle of their own capture has been synchronized.
  always_comb begin
    read_value = 16'h0000;
    case (cfg_addr)
      ADDR_IDENT: read_value = IDENT_VALUE;
      ADDR_SCRATCH: read_value = scratch;
      ADDR_VIDEO_CONTROL: read_value = {14'h0000, video_mode, video_standard};
      ADDR_SYNC_THRESHOLD: read_value = {6'h00, sync_threshold};
      ADDR_READER_CONTROL: read_value = {15'h0000, reader_hold};
      ADDR_ADC_STATUS: read_value = {13'h0000, adc_backlog_snapshot, adc_field_snapshot, adc_locked_snapshot};
      ADDR_LINE_LENGTH: read_value = {4'h0, adc_line_length_snapshot};
      ADDR_OVERRUN_COUNT: read_value = adc_overrun_count_snapshot;
      ADDR_BLANKING_DROP_COUNT: read_value = adc_blanking_drop_count_snapshot;
      ADDR_BURST_PHASE: read_value = adc_burst_phase_snapshot;
      ADDR_PIX_STATUS: read_value = {13'h0000, pix_last_predicted_snapshot, pix_hold_active_snapshot, pix_line_active_snapshot};
      ADDR_LINES_OUT: read_value = pix_lines_out_snapshot;
      ADDR_LAST_LINE_NUMBER: read_value = {6'h00, pix_last_line_number_snapshot};
      default: read_value = 16'h0000;
    endcase
  end

  // TARGET RESETS SEEN IN CFG
  sync_cell u_sync_adc_running (
    .clk   (clk_cfg),
    .rst_n (rst_cfg_n),
    .d     (rst_adc_n),
    .q     (domain_running[ADC])
  );

  sync_cell u_sync_pix_running (
    .clk   (clk_cfg),
    .rst_n (rst_cfg_n),
    .d     (rst_pix_n),
    .q     (domain_running[PIX])
  );

  // RETURN TOGGLES SEEN IN CFG
  sync_cell u_sync_adc_return (
    .clk   (clk_cfg),
    .rst_n (rst_cfg_n),
    .d     (domain_return[ADC]),
    .q     (domain_return_sync[ADC])
  );

  sync_cell u_sync_pix_return (
    .clk   (clk_cfg),
    .rst_n (rst_cfg_n),
    .d     (domain_return[PIX]),
    .q     (domain_return_sync[PIX])
  );

  assign domain_return = {pix_return, adc_return};

  // A target's reset clears its return toggle, and that edge must never complete an access. The return therefore
  // passes one flop more than the reset, so a cleared return arrives with or after domain_running falling, even when
  // the two first stages resolve one edge apart.
  always_ff @(posedge clk_cfg or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      domain_return_seen <= 2'b00;
    end else begin
      domain_return_seen <= domain_return_sync;
    end
  end

  // HANDSHAKE CONTROL IN CFG
  // A reload is sent whenever a target is running but has not received the cfg copies since its own or the cfg reset.
  assign domain_quiet = ~domain_busy & ~(domain_request ^ domain_return_seen);
  assign domain_done = domain_running & domain_busy & ~(domain_request ^ domain_return_seen);
  assign reload_start = domain_running & domain_quiet & ~domain_ready;

  always_comb begin
    access_start = 2'b00;
    if (access_state == ACCESS_WAIT && copy_written && domain_ready[access_target] && domain_quiet[access_target]) begin
      access_start[access_target] = 1'b1;
    end
  end

  // The cfg copy moves only while no transfer is in flight and none starts on the same edge.
  assign copy_write = (access_state == ACCESS_WAIT) & ~copy_written & domain_quiet[access_target] & ~reload_start[access_target];

  always_ff @(posedge clk_cfg or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      domain_request <= 2'b00;
      domain_busy <= 2'b00;
      domain_ready <= 2'b00;
    end else begin
      for (int target = 0; target < 2; target++) begin
        if (!domain_running[target]) begin
          domain_request[target] <= 1'b0;
          domain_busy[target] <= 1'b0;
          domain_ready[target] <= 1'b0;
        end else if (request_start[target]) begin
          domain_request[target] <= ~domain_request[target];
          domain_busy[target] <= 1'b1;
        end else if (domain_done[target]) begin
          domain_busy[target] <= 1'b0;
          domain_ready[target] <= 1'b1;
        end
      end
    end
  end

  // ACCESS SEQUENCE
  // A request is not sampled on the edge that sees cfg_ack, because the master only drops it after that edge.
  always_ff @(posedge clk_cfg or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      access_state <= ACCESS_IDLE;
      access_target <= 1'b0;
      copy_written <= 1'b0;
      cfg_ack <= 1'b0;
      cfg_rdata <= 16'h0000;
    end else begin
      cfg_ack <= 1'b0;
      case (access_state)
        ACCESS_IDLE: begin
          if (cfg_req && !cfg_ack) begin
            access_state <= ACCESS_DECODE;
          end
        end
        ACCESS_DECODE: begin
          access_target <= address_pix;
          copy_written <= ~(cfg_write & address_copy);
          if (address_adc || address_pix) begin
            access_state <= ACCESS_WAIT;
          end else begin
            access_state <= ACCESS_LOCAL;
          end
        end
        ACCESS_LOCAL: begin
          cfg_ack <= 1'b1;
          cfg_rdata <= read_value;
          access_state <= ACCESS_IDLE;
        end
        ACCESS_WAIT: begin
          if (copy_write) begin
            copy_written <= 1'b1;
          end
          if (access_start[access_target]) begin
            access_state <= ACCESS_FLIGHT;
          end
        end
        ACCESS_FLIGHT: begin
          if (!domain_ready[access_target]) begin
            access_state <= ACCESS_WAIT;
          end else if (domain_done[access_target]) begin
            cfg_ack <= 1'b1;
            cfg_rdata <= read_value;
            access_state <= ACCESS_IDLE;
          end
        end
        default: begin
          access_state <= ACCESS_IDLE;
        end
      endcase
    end
  end

  // BUNDLES SENT WITH EACH REQUEST
  // A target samples the bundle some cycles after the request toggles. These registers load only on that toggle and
  // have no reset, so a cfg reset never changes a bundle that a target may be sampling.
  assign request_start = domain_running & (reload_start | access_start);

  always_ff @(posedge clk_cfg) begin
    if (request_start[ADC]) begin
      sent_standard <= video_standard;
      sent_mode <= video_mode;
      sent_threshold <= sync_threshold;
    end
    if (request_start[PIX]) begin
      sent_hold <= reader_hold;
    end
  end

  // CFG COPIES
  always_ff @(posedge clk_cfg or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      scratch <= 16'h0000;
      video_standard <= 1'b0;
      video_mode <= 1'b0;
      sync_threshold <= SYNC_THRESHOLD_DEFAULT;
      reader_hold <= 1'b0;
    end else begin
      if (access_state == ACCESS_LOCAL && cfg_write && cfg_addr == ADDR_SCRATCH) begin
        scratch <= cfg_wdata;
      end
      if (copy_write && cfg_addr == ADDR_VIDEO_CONTROL) begin
        video_standard <= cfg_wdata[0];
        video_mode <= cfg_wdata[1];
      end
      if (copy_write && cfg_addr == ADDR_SYNC_THRESHOLD) begin
        sync_threshold <= cfg_wdata[9:0];
      end
      if (copy_write && cfg_addr == ADDR_READER_CONTROL) begin
        reader_hold <= cfg_wdata[0];
      end
    end
  end

  // ADC HANDSHAKE HALF
  sync_cell u_sync_adc_request (
    .clk   (clk_adc),
    .rst_n (rst_adc_n),
    .d     (domain_request[ADC]),
    .q     (adc_request_sync)
  );

  sync_cell u_sync_adc_cfg_running (
    .clk   (clk_adc),
    .rst_n (rst_adc_n),
    .d     (rst_cfg_n),
    .q     (adc_cfg_running)
  );

  // A cfg reset clears the request toggle. The request passes one flop more than adc_cfg_running, so that edge
  // never starts a capture.
  always_ff @(posedge clk_adc or negedge rst_adc_n) begin
    if (!rst_adc_n) begin
      adc_request_seen <= 1'b0;
    end else begin
      adc_request_seen <= adc_request_sync;
    end
  end

  assign adc_capture = adc_cfg_running & (adc_request_seen ^ adc_return);

  always_ff @(posedge clk_adc or negedge rst_adc_n) begin
    if (!rst_adc_n) begin
      adc_return <= 1'b0;
    end else if (!adc_cfg_running) begin
      adc_return <= 1'b0;
    end else if (adc_capture) begin
      adc_return <= adc_request_seen;
    end
  end

  // ADC STAGING AND WORKING COPIES
  always_ff @(posedge clk_adc or negedge rst_adc_n) begin
    if (!rst_adc_n) begin
      adc_standard_staged <= 1'b0;
      adc_mode_staged <= 1'b0;
      adc_threshold_staged <= SYNC_THRESHOLD_DEFAULT;
    end else if (adc_capture) begin
      adc_standard_staged <= sent_standard;
      adc_mode_staged <= sent_mode;
      adc_threshold_staged <= sent_threshold;
    end
  end

  always_ff @(posedge clk_adc or negedge rst_adc_n) begin
    if (!rst_adc_n) begin
      adc_standard <= 1'b0;
      adc_mode <= 1'b0;
      adc_threshold <= SYNC_THRESHOLD_DEFAULT;
    end else if (adc_line_boundary || adc_idle) begin
      adc_standard <= adc_standard_staged;
      adc_mode <= adc_mode_staged;
      adc_threshold <= adc_threshold_staged;
    end
  end

  // ADC STATUS SNAPSHOT
  always_ff @(posedge clk_adc) begin
    if (adc_capture) begin
      adc_locked_snapshot <= adc_locked;
      adc_field_snapshot <= adc_field;
      adc_backlog_snapshot <= adc_backlog;
      adc_line_length_snapshot <= adc_line_length;
      adc_overrun_count_snapshot <= adc_overrun_count;
      adc_blanking_drop_count_snapshot <= adc_blanking_drop_count;
      adc_burst_phase_snapshot <= adc_burst_phase;
    end
  end

  // PIX HANDSHAKE HALF
  sync_cell u_sync_pix_request (
    .clk   (clk_pix),
    .rst_n (rst_pix_n),
    .d     (domain_request[PIX]),
    .q     (pix_request_sync)
  );

  sync_cell u_sync_pix_cfg_running (
    .clk   (clk_pix),
    .rst_n (rst_pix_n),
    .d     (rst_cfg_n),
    .q     (pix_cfg_running)
  );

  always_ff @(posedge clk_pix or negedge rst_pix_n) begin
    if (!rst_pix_n) begin
      pix_request_seen <= 1'b0;
    end else begin
      pix_request_seen <= pix_request_sync;
    end
  end

  assign pix_capture = pix_cfg_running & (pix_request_seen ^ pix_return);

  always_ff @(posedge clk_pix or negedge rst_pix_n) begin
    if (!rst_pix_n) begin
      pix_return <= 1'b0;
    end else if (!pix_cfg_running) begin
      pix_return <= 1'b0;
    end else if (pix_capture) begin
      pix_return <= pix_request_seen;
    end
  end

  // PIX STAGING AND WORKING COPY
  always_ff @(posedge clk_pix or negedge rst_pix_n) begin
    if (!rst_pix_n) begin
      pix_hold_staged <= 1'b0;
    end else if (pix_capture) begin
      pix_hold_staged <= sent_hold;
    end
  end

  always_ff @(posedge clk_pix or negedge rst_pix_n) begin
    if (!rst_pix_n) begin
      pix_hold <= 1'b0;
    end else if (pix_line_boundary || pix_idle) begin
      pix_hold <= pix_hold_staged;
    end
  end

  // PIX STATUS SNAPSHOT
  always_ff @(posedge clk_pix) begin
    if (pix_capture) begin
      pix_line_active_snapshot <= pix_line_active;
      pix_hold_active_snapshot <= pix_hold_active;
      pix_lines_out_snapshot <= pix_lines_out;
      pix_last_line_number_snapshot <= pix_last_line_number;
      pix_last_predicted_snapshot <= pix_last_predicted;
    end
  end

endmodule
