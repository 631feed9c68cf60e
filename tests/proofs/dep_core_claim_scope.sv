// every unit of the core clock behind the block's reset synchronizer, with the slot claim check
// on the store's claims and the frame end check on the relink's frame ports; the settings banks,
// settings_loaded and ret_ready are free inputs
module dep_core_claim_scope
  import dep_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic          hist_valid,
  output logic          hist_ready,
  input  logic          hist_sof,
  input  logic [63:0]   hist_data,
  output logic          ret_valid,
  input  logic          ret_ready,
  output logic          ret_last,
  output logic [63:0]   ret_data,

  input  dep_settings_t settings_bank0,
  input  dep_settings_t settings_bank1,
  output logic          settings_request,
  output logic          settings_request_bank,
  input  logic          settings_loaded,
  output logic          event_frame,
  output logic          event_pixel,
  output logic          event_cut,
  output logic          event_return,
  output logic          event_relink_wait
);

  // core reset as the block releases it
  logic core_rst_n;

  dep_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (core_rst_n)
  );

  // input stage
  logic        frame_start;
  logic        frame_start_bit;
  logic [2:0]  frame_start_slot;
  logic        frame_end;
  logic        frame_end_bit;
  logic [12:0] frame_end_pixels;
  logic        frame_done;
  logic        frame_done_bit;

  logic        stream_valid;
  logic        stream_ready;
  logic [63:0] stream_data;
  logic [4:0]  stream_word;
  dep_tag_t    stream_tag;
  logic        stream_cut;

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

  // dispatcher and lanes
  logic [LANES-1:0]       fill_valid;
  logic [LANES-1:0]       fill_close;
  logic [LANES-1:0]       fill_half;
  logic [LANES-1:0][4:0]  fill_word;
  dep_tag_t [LANES-1:0]   fill_tag;
  logic [LANES-1:0][63:0] fill_data;
  logic [LANES-1:0]       fill_release;
  dep_link_t              link [LANES];
  logic [LANES-1:0]       link_credit;

  dep_dispatch #(
    .LANES (LANES)
  ) u_dispatch (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .stream_valid (stream_valid),
    .stream_ready (stream_ready),
    .stream_data  (stream_data),
    .stream_word  (stream_word),
    .stream_tag   (stream_tag),
    .stream_cut   (stream_cut),
    .fill_valid   (fill_valid),
    .fill_close   (fill_close),
    .fill_half    (fill_half),
    .fill_word    (fill_word),
    .fill_tag     (fill_tag),
    .fill_data    (fill_data),
    .fill_release (fill_release)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    dep_lane u_lane (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .scan_en        (scan_en),
      .settings_bank0 (settings_bank0),
      .settings_bank1 (settings_bank1),
      .fill_valid     (fill_valid[lane]),
      .fill_close     (fill_close[lane]),
      .fill_half      (fill_half[lane]),
      .fill_word      (fill_word[lane]),
      .fill_tag       (fill_tag[lane]),
      .fill_data      (fill_data[lane]),
      .fill_release   (fill_release[lane]),
      .link           (link[lane]),
      .link_credit    (link_credit[lane])
    );
  end

  // candidate store and relink
  logic           load_valid;
  logic [2:0]     load_slot;
  logic [4:0]     load_column;
  logic [2:0]     load_tag;
  logic           load_data_valid;
  logic [2:0]     load_data_tag;
  dep_candidate_t load_data [4];
  logic           writeback_valid;
  logic [2:0]     writeback_slot;
  logic [4:0]     writeback_column;
  logic [3:0]     writeback_survivor;
  logic           release_valid;
  logic [2:0]     release_slot;
  logic [7:0]     slot_owned;
  logic [7:0]     slot_owner_frame;
  logic [6:0]     slot_owner_row [8];
  logic [31:0]    pixel_written [8];

  dep_store #(
    .LANES (LANES)
  ) u_store (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .link               (link),
    .link_credit        (link_credit),
    .load_valid         (load_valid),
    .load_slot          (load_slot),
    .load_column        (load_column),
    .load_tag           (load_tag),
    .load_data_valid    (load_data_valid),
    .load_data_tag      (load_data_tag),
    .load_data          (load_data),
    .writeback_valid    (writeback_valid),
    .writeback_slot     (writeback_slot),
    .writeback_column   (writeback_column),
    .writeback_survivor (writeback_survivor),
    .release_valid      (release_valid),
    .release_slot       (release_slot),
    .slot_owned         (slot_owned),
    .slot_owner_frame   (slot_owner_frame),
    .slot_owner_row     (slot_owner_row),
    .pixel_written      (pixel_written)
  );

  logic        word_valid;
  logic        word_ready;
  logic        word_last;
  logic [63:0] word_data;

  dep_relink u_relink (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .frame_start        (frame_start),
    .frame_start_bit    (frame_start_bit),
    .frame_start_slot   (frame_start_slot),
    .frame_end          (frame_end),
    .frame_end_bit      (frame_end_bit),
    .frame_end_pixels   (frame_end_pixels),
    .frame_done         (frame_done),
    .frame_done_bit     (frame_done_bit),
    .settings_bank0     (settings_bank0),
    .settings_bank1     (settings_bank1),
    .load_valid         (load_valid),
    .load_slot          (load_slot),
    .load_column        (load_column),
    .load_tag           (load_tag),
    .load_data_valid    (load_data_valid),
    .load_data_tag      (load_data_tag),
    .load_data          (load_data),
    .writeback_valid    (writeback_valid),
    .writeback_slot     (writeback_slot),
    .writeback_column   (writeback_column),
    .writeback_survivor (writeback_survivor),
    .release_valid      (release_valid),
    .release_slot       (release_slot),
    .slot_owned         (slot_owned),
    .slot_owner_frame   (slot_owner_frame),
    .slot_owner_row     (slot_owner_row),
    .pixel_written      (pixel_written),
    .word_valid         (word_valid),
    .word_ready         (word_ready),
    .word_last          (word_last),
    .word_data          (word_data),
    .event_relink_wait  (event_relink_wait)
  );

  // output stage
  dep_ret_out u_ret_out (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .word_valid   (word_valid),
    .word_ready   (word_ready),
    .word_last    (word_last),
    .word_data    (word_data),
    .ret_valid    (ret_valid),
    .ret_ready    (ret_ready),
    .ret_last     (ret_last),
    .ret_data     (ret_data),
    .event_return (event_return)
  );

  dep_slot_claim_check u_slot_claim (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .frame_start      (frame_start),
    .frame_start_bit  (frame_start_bit),
    .frame_done       (frame_done),
    .frame_done_bit   (frame_done_bit),
    .slot_owned       (slot_owned),
    .slot_owner_frame (slot_owner_frame)
  );

  dep_frame_end_check u_frame_end (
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
