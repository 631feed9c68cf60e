// the input stage at its own ports; scan_en reaches the unit only where it has the port, so a
// copy without clock gates and one with them take the same scope
module dep_hist_in_unit_scope
  import dep_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        hist_valid,
  output logic        hist_ready,
  input  logic        hist_sof,
  input  logic [63:0] hist_data,

  output logic        settings_request,
  output logic        settings_request_bank,
  input  logic        settings_loaded,

  output logic        frame_start,
  output logic        frame_start_bit,
  output logic [2:0]  frame_start_slot,
  output logic        frame_end,
  output logic        frame_end_bit,
  output logic [12:0] frame_end_pixels,
  input  logic        frame_done,
  input  logic        frame_done_bit,

  output logic        event_frame,
  output logic        event_pixel,
  output logic        event_cut,

  output logic        stream_valid,
  input  logic        stream_ready,
  output logic [63:0] stream_data,
  output logic [4:0]  stream_word,
  output dep_tag_t    stream_tag,
  output logic        stream_cut
);

  dep_hist_in u_hist_in (.*);

endmodule
