module dep_cdc_status (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // core events
  input  logic        event_frame,
  input  logic        event_pixel,
  input  logic        event_return,
  input  logic        event_relink_wait,
  input  logic        event_cut,

  // register bank side
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        snapshot_start,
  input  logic [4:0]  snapshot_clear_mask,
  output logic        snapshot_busy,
  output logic        snapshot_done,
  output logic [31:0] snapshot_frames,
  output logic [31:0] snapshot_pixels,
  output logic [31:0] snapshot_returns,
  output logic [31:0] snapshot_relink_wait,
  output logic [31:0] snapshot_status
);

  logic        request;
  logic        acknowledge_sync;
  logic [4:0]  clear_hold;

  logic        request_sync;
  logic        request_seen;
  logic        acknowledge;
  logic        take;
  logic [3:0]  count_event;
  logic [3:0]  count_clear;
  logic        hold_clk;
  logic [31:0] count_snapshot [4];
  logic        cut_flag;
  logic        cut_hold;

  // register bank side. busy stays set until the acknowledge has fallen, so
  // that a new request never meets the acknowledge of the last one
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      request <= 1'b0;
      snapshot_busy <= 1'b0;
    end else begin
      request <= snapshot_start | (request & !acknowledge_sync);
      snapshot_busy <= snapshot_start | (snapshot_busy & (request | acknowledge_sync));
    end
  end

  // clear mask for the core
  always_ff @(posedge hclk) begin
    if (snapshot_start) begin
      clear_hold <= snapshot_clear_mask;
    end
  end

  assign snapshot_done = request & acknowledge_sync;

  dep_sync u_acknowledge_sync (
    .clk      (hclk),
    .rst_n    (hresetn),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  // core side handshake
  dep_sync u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (request),
    .sync_out (request_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      request_seen <= request_sync;
      acknowledge <= request_sync & request_seen;
    end
  end

  assign take = request_sync & !request_seen;

  // holding registers have no reset, so that rst_n in mid-transfer cannot
  // change what the register bank is capturing
  dep_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  // counters
  assign count_event = {event_relink_wait, event_return, event_pixel, event_frame};
  assign count_clear = clear_hold[3:0] & {4{take}};

  // the clock runs only on an event or a clear, so an enabled cycle without
  // a clear is always a count
  for (genvar i = 0; i < 4; i++) begin : g_counter
    logic        count_clk;
    logic [31:0] count;
    logic [31:0] count_hold;

    dep_clock_gate u_gate (
      .clk       (clk),
      .enable    (count_event[i] | count_clear[i]),
      .scan_en   (scan_en),
      .gated_clk (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
      end else if (count_clear[i]) begin
        count <= {31'd0, count_event[i]};
      end else begin
        count <= count + 32'd1;
      end
    end

    always_ff @(posedge hold_clk) begin
      count_hold <= count;
    end

    assign count_snapshot[i] = count_hold;
  end

  // sticky flag, a set in the clear cycle wins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cut_flag <= 1'b0;
    end else begin
      cut_flag <= event_cut | (cut_flag & !(take & clear_hold[4]));
    end
  end

  always_ff @(posedge hold_clk) begin
    cut_hold <= cut_flag;
  end

  assign snapshot_frames = count_snapshot[0];
  assign snapshot_pixels = count_snapshot[1];
  assign snapshot_returns = count_snapshot[2];
  assign snapshot_relink_wait = count_snapshot[3];

  // fifth-peak flag (bit 1) and its row (14:8) are reserved
  assign snapshot_status = {31'd0, cut_hold};

  // a start only when idle
  snapshot_start_idle : assert property (
    @(posedge hclk) disable iff (!hresetn)
    snapshot_start |-> !snapshot_busy
  );

  // the clear mask stays put for the whole handshake
  snapshot_clear_stable : assert property (
    @(posedge hclk) disable iff (!hresetn)
    snapshot_busy |=> $stable(clear_hold)
  );

  // holding registers stay put from the snapshot to the next request
  snapshot_hold_stable : assert property (
    @(posedge clk) disable iff (!rst_n)
    request_seen |=> $stable(count_snapshot[0]) && $stable(count_snapshot[1]) && $stable(count_snapshot[2]) && $stable(count_snapshot[3]) && $stable(cut_hold)
  );

endmodule
