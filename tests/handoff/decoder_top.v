// Decoder top with one bonham_llr and every block port on a top port.
module decoder_top (
  input        clk_adc,
  input        rst_adc_n,
  input  [9:0] afe_luma,
  input  [9:0] afe_chroma,

  input         clk_pix,
  input         rst_pix_n,
  output        vid_valid,
  output  [9:0] vid_luma,
  output  [9:0] vid_chroma,
  output        vid_line_start,
  output        vid_field,
  output        vid_locked,
  output [15:0] vid_burst_phase,

  input         clk_cfg,
  input         rst_cfg_n,
  input         cfg_req,
  input         cfg_write,
  input   [7:0] cfg_addr,
  input  [15:0] cfg_wdata,
  output        cfg_ack,
  output [15:0] cfg_rdata,

  input        scan_clk,
  input        scan_mode,
  input        scan_en,
  input        scan_trigger_adc,
  input        scan_trigger_pix,
  input  [7:0] scan_in,
  output [7:0] scan_out
);

  bonham_llr u_resampler (
    .clk_adc(clk_adc),
    .rst_adc_n(rst_adc_n),
    .afe_luma(afe_luma),
    .afe_chroma(afe_chroma),
    .clk_pix(clk_pix),
    .rst_pix_n(rst_pix_n),
    .vid_valid(vid_valid),
    .vid_luma(vid_luma),
    .vid_chroma(vid_chroma),
    .vid_line_start(vid_line_start),
    .vid_field(vid_field),
    .vid_locked(vid_locked),
    .vid_burst_phase(vid_burst_phase),
    .clk_cfg(clk_cfg),
    .rst_cfg_n(rst_cfg_n),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_trigger_adc(scan_trigger_adc),
    .scan_trigger_pix(scan_trigger_pix),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
