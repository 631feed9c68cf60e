// input stage behind the block's reset synchronizer, with the frame order check on the frame
// bounds that it sends the relink
module dep_hist_in_order_scope
  import dep_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           test_mode,

  input  logic           hist_valid,
  output logic           hist_ready,
  input  logic           hist_sof,
  input  logic [63:0]    hist_data,
  output logic           settings_request,
  output logic           settings_request_bank,
  input  logic           settings_loaded,
  output logic           event_frame,
  output logic           event_pixel,
  output logic           event_cut,
  output logic           stream_valid,
  input  logic           stream_ready,
  output logic [63:0]    stream_data,
  output logic [4:0]     stream_word,
  output dep_tag_t       stream_tag,
  output logic           stream_cut,

  output logic           frame_start,
  output logic           frame_start_bit,
  output logic [2:0]     frame_start_slot,
  output logic           frame_end,
  output logic           frame_end_bit,
  output logic [12:0]    frame_end_pixels,
  input  logic           frame_done,
  input  logic           frame_done_bit
);

  // core reset as the block releases it
  logic core_rst_n;

  dep_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (core_rst_n)
  );

  dep_hist_in u_hist_in (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .hist_valid            (hist_valid),
    .hist_ready            (hist_ready),
    .hist_sof              (hist_sof),
    .hist_data             (hist_data),
    .settings_request      (settings_request),
    .settings_request_bank (settings_request_bank),
    .settings_loaded       (settings_loaded),
    .frame_start           (frame_start),
    .frame_start_bit       (frame_start_bit),
    .frame_start_slot      (frame_start_slot),
    .frame_end             (frame_end),
    .frame_end_bit         (frame_end_bit),
    .frame_end_pixels      (frame_end_pixels),
    .frame_done            (frame_done),
    .frame_done_bit        (frame_done_bit),
    .event_frame           (event_frame),
    .event_pixel           (event_pixel),
    .event_cut             (event_cut),
    .stream_valid          (stream_valid),
    .stream_ready          (stream_ready),
    .stream_data           (stream_data),
    .stream_word           (stream_word),
    .stream_tag            (stream_tag),
    .stream_cut            (stream_cut)
  );

  dep_frame_order_check u_frame_order (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .frame_start     (frame_start),
    .frame_start_bit (frame_start_bit),
    .frame_end       (frame_end),
    .frame_end_bit   (frame_end_bit),
    .frame_done      (frame_done),
    .frame_done_bit  (frame_done_bit)
  );

endmodule
