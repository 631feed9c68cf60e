module dep_hist_in
  import dep_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // histogram stream
  input  logic        hist_valid,
  output logic        hist_ready,
  input  logic        hist_sof,
  input  logic [63:0] hist_data,

  // settings of a new frame
  output logic        settings_request,
  output logic        settings_request_bank,
  input  logic        settings_loaded,

  // frame bounds to the relink
  output logic        frame_start,
  output logic        frame_start_bit,
  output logic [2:0]  frame_start_slot,
  output logic        frame_end,
  output logic        frame_end_bit,
  output logic [12:0] frame_end_pixels,
  input  logic        frame_done,
  input  logic        frame_done_bit,

  // events
  output logic        event_frame,
  output logic        event_pixel,
  output logic        event_cut,

  // beats to the dispatcher
  output logic        stream_valid,
  input  logic        stream_ready,
  output logic [63:0] stream_data,
  output logic [4:0]  stream_word,
  output dep_tag_t    stream_tag,
  output logic        stream_cut
);

  logic        head_valid;
  logic        head_sof;
  logic [63:0] head_data;
  logic        skid_valid;
  logic        skid_sof;
  logic [63:0] skid_data;
  logic        head_pop;
  logic        accept;

  logic        frame_open;
  logic        frame_bit;
  logic [1:0]  bank_busy;
  logic        request_sent;
  logic        bank_loaded;
  logic [4:0]  beat;
  logic [4:0]  column;
  logic [6:0]  row;
  logic [2:0]  slot;

  logic        start_now;
  logic        cut_now;
  logic        pass_beat;
  logic        pixel_done;
  logic        frame_full;

  // skid buffer
  assign accept = hist_valid & hist_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      hist_ready <= 1'b0;
    end else begin
      if (head_pop || !head_valid) begin
        head_valid <= skid_valid | accept;
        skid_valid <= 1'b0;
        hist_ready <= 1'b1;
      end else if (accept) begin
        skid_valid <= 1'b1;
        hist_ready <= 1'b0;
      end else begin
        hist_ready <= ~skid_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_pop || !head_valid) begin
      head_sof <= skid_valid ? skid_sof : hist_sof;
      head_data <= skid_valid ? skid_data : hist_data;
    end
    if (accept && head_valid && !head_pop) begin
      skid_sof <= hist_sof;
      skid_data <= hist_data;
    end
  end

  // frame control at the head beat
  assign cut_now = head_valid & frame_open & head_sof;
  assign start_now = head_valid & ~frame_open & bank_loaded & stream_ready;
  assign pass_beat = head_valid & frame_open & ~head_sof;
  assign stream_valid = start_now | pass_beat;
  assign head_pop = stream_valid & stream_ready;
  assign pixel_done = head_pop & (beat == 5'd31);
  assign frame_full = pixel_done & (column == 5'd31) & (row == 7'd127);

  assign stream_data = head_data;
  assign stream_word = beat;
  assign stream_tag.frame = frame_bit;
  assign stream_tag.slot = slot;
  assign stream_tag.row = row;
  assign stream_tag.column = column;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
      frame_bit <= 1'b0;
      bank_busy <= 2'b00;
      request_sent <= 1'b0;
      bank_loaded <= 1'b0;
      beat <= 5'd0;
      column <= 5'd0;
      row <= 7'd0;
      slot <= 3'd0;
      settings_request <= 1'b0;
      settings_request_bank <= 1'b0;
      frame_start <= 1'b0;
      frame_start_bit <= 1'b0;
      frame_start_slot <= 3'd0;
      frame_end <= 1'b0;
      frame_end_bit <= 1'b0;
      frame_end_pixels <= 13'd0;
      event_frame <= 1'b0;
      event_pixel <= 1'b0;
      event_cut <= 1'b0;
      stream_cut <= 1'b0;
    end else begin
      settings_request <= 1'b0;
      frame_start <= 1'b0;
      frame_end <= 1'b0;
      event_frame <= 1'b0;
      event_pixel <= 1'b0;
      event_cut <= 1'b0;
      stream_cut <= 1'b0;

      // settings request once the bank of the waiting frame is idle
      if (head_valid && !frame_open && !request_sent && !bank_busy[frame_bit]) begin
        settings_request <= 1'b1;
        settings_request_bank <= frame_bit;
        request_sent <= 1'b1;
      end
      if (settings_loaded && request_sent) begin
        bank_loaded <= 1'b1;
      end

      // bank in flight until the relink sends the frame's last word
      if (frame_done) begin
        bank_busy[frame_done_bit] <= 1'b0;
      end

      if (start_now) begin
        frame_open <= 1'b1;
        request_sent <= 1'b0;
        bank_loaded <= 1'b0;
        bank_busy[frame_bit] <= 1'b1;
        frame_start <= 1'b1;
        frame_start_bit <= frame_bit;
        frame_start_slot <= slot;
        event_frame <= 1'b1;
      end

      // beat, column and row counts
      if (head_pop) begin
        beat <= beat + 5'd1;
      end
      if (pixel_done) begin
        column <= column + 5'd1;
        event_pixel <= 1'b1;
        if (column == 5'd31) begin
          row <= row + 7'd1;
          slot <= slot + 3'd1;
        end
      end

      // frame end after the last pixel, slot already wrapped back to the base
      if (frame_full) begin
        frame_open <= 1'b0;
        frame_bit <= ~frame_bit;
        frame_end <= 1'b1;
        frame_end_bit <= frame_bit;
        frame_end_pixels <= 13'd4096;
      end

      // an early frame start drops the partial pixel
      if (cut_now) begin
        frame_open <= 1'b0;
        frame_bit <= ~frame_bit;
        frame_end <= 1'b1;
        frame_end_bit <= frame_bit;
        frame_end_pixels <= {1'b0, row, column};
        event_cut <= 1'b1;
        stream_cut <= 1'b1;
        beat <= 5'd0;
        column <= 5'd0;
        row <= 7'd0;
        slot <= slot + {2'b00, column != 5'd0};
      end
    end
  end

  // a word and a cut never share a cycle, and a frame never starts on a busy bank
  property no_word_with_cut;
    @(posedge clk) disable iff (!rst_n) !(stream_valid && stream_cut);
  endproperty
  assert property (no_word_with_cut);

  property start_on_idle_bank;
    @(posedge clk) disable iff (!rst_n) start_now |-> !bank_busy[frame_bit];
  endproperty
  assert property (start_on_idle_bank);

  property frame_starts_on_beat_zero;
    @(posedge clk) disable iff (!rst_n) start_now |-> (beat == 5'd0) && (row == 7'd0) && (column == 5'd0);
  endproperty
  assert property (frame_starts_on_beat_zero);

endmodule
