// lane 3 of four and the dispatcher behind the block's reset synchronizer, every other input free
module dep_lane3_scope
  import dep_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic                scan_en,

  input  logic                stream_valid,
  output logic                stream_ready,
  input  logic [63:0]         stream_data,
  input  logic [4:0]          stream_word,
  input  dep_tag_t            stream_tag,
  input  logic                stream_cut,

  output logic [3:0]          fill_valid,
  output logic [3:0]          fill_close,
  output logic [3:0]          fill_half,
  output logic [3:0][4:0]     fill_word,
  output dep_tag_t [3:0]      fill_tag,
  output logic [3:0][63:0]    fill_data,
  input  logic [2:0]          fill_release_other,

  input  dep_settings_t       settings_bank0,
  input  dep_settings_t       settings_bank1,
  output dep_link_t           link,
  input  logic                link_credit,
  output logic                event_fifth_peak,
  output logic [6:0]          event_fifth_row
);

  // core reset as the block releases it
  logic core_rst_n;
  logic fill_release;

  dep_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (core_rst_n)
  );

  dep_dispatch #(
    .LANES (4)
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
    .fill_release ({fill_release, fill_release_other})
  );

  dep_lane u_lane (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .settings_bank0   (settings_bank0),
    .settings_bank1   (settings_bank1),
    .fill_valid       (fill_valid[3]),
    .fill_close       (fill_close[3]),
    .fill_half        (fill_half[3]),
    .fill_word        (fill_word[3]),
    .fill_tag         (fill_tag[3]),
    .fill_data        (fill_data[3]),
    .fill_release     (fill_release),
    .link             (link),
    .link_credit      (link_credit),
    .event_fifth_peak (event_fifth_peak),
    .event_fifth_row  (event_fifth_row)
  );

endmodule
