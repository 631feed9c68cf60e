// relink behind the block's reset synchronizer, with the frame bounds in the order that the
// frame order check states, slots claimed only by frames in flight and each frame ending while
// it is in flight (all taken as assumptions), every other input free
module dep_relink_settled_scope
  import dep_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           test_mode,
  input  logic           scan_en,

  input  logic           frame_start,
  input  logic           frame_start_bit,
  input  logic [2:0]     frame_start_slot,
  input  logic           frame_end,
  input  logic           frame_end_bit,
  input  logic [12:0]    frame_end_pixels,
  output logic           frame_done,
  output logic           frame_done_bit,

  input  dep_settings_t  settings_bank0,
  input  dep_settings_t  settings_bank1,
  output logic           load_valid,
  output logic [2:0]     load_slot,
  output logic [4:0]     load_column,
  output logic [2:0]     load_tag,
  input  logic           load_data_valid,
  input  logic [2:0]     load_data_tag,
  input  dep_candidate_t load_data [4],
  output logic           writeback_valid,
  output logic [2:0]     writeback_slot,
  output logic [4:0]     writeback_column,
  output logic [3:0]     writeback_survivor,
  output logic           release_valid,
  output logic [2:0]     release_slot,
  input  logic [7:0]     slot_owned,
  input  logic [7:0]     slot_owner_frame,
  input  logic [6:0]     slot_owner_row [8],
  input  logic [31:0]    pixel_written [8],
  output logic           word_valid,
  input  logic           word_ready,
  output logic           word_last,
  output logic [63:0]    word_data,
  output logic           event_relink_wait
);

  // core reset as the block releases it
  logic core_rst_n;

  dep_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (core_rst_n)
  );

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
