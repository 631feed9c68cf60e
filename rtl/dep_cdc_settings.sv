module dep_cdc_settings
  import dep_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // core side
  input  logic          settings_request,
  input  logic          settings_request_bank,
  output logic          settings_loaded,
  output dep_settings_t settings_bank0,
  output dep_settings_t settings_bank1,

  // register bank side
  input  logic          hclk,
  input  logic          hresetn,
  input  dep_settings_t settings
);

  localparam dep_settings_t SETTINGS_RESET = '{
    noise_k:    8'h40,
    template_w: 16'h06E4,
    norm_r:     13'd216,
    depth_gate: 8'h04,
    support_t1: 16'h0020,
    support_t2: 16'h0020
  };

  logic          pending;
  logic          pending_bank;
  logic          request;
  logic          acknowledge_sync;
  logic          load;
  logic          bank0_clk;
  logic          bank1_clk;

  logic          request_sync;
  logic          request_seen;
  logic          acknowledge;
  logic          hold_load;
  logic          hold_clk;
  dep_settings_t settings_hold;

  // core side request
  assign load = request & acknowledge_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      pending_bank <= 1'b0;
      request <= 1'b0;
      settings_loaded <= 1'b0;
    end else begin
      if (settings_request) begin
        pending <= 1'b1;
        pending_bank <= settings_request_bank;
      end else if (load) begin
        pending <= 1'b0;
      end
      request <= pending & !acknowledge_sync;
      settings_loaded <= load;
    end
  end

  dep_sync u_acknowledge_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  // settings banks
  dep_clock_gate u_bank0_gate (
    .clk       (clk),
    .enable    (load & !pending_bank),
    .scan_en   (scan_en),
    .gated_clk (bank0_clk)
  );

  dep_clock_gate u_bank1_gate (
    .clk       (clk),
    .enable    (load & pending_bank),
    .scan_en   (scan_en),
    .gated_clk (bank1_clk)
  );

  always_ff @(posedge bank0_clk or negedge rst_n) begin
    if (!rst_n) begin
      settings_bank0 <= SETTINGS_RESET;
    end else begin
      settings_bank0 <= settings_hold;
    end
  end

  always_ff @(posedge bank1_clk or negedge rst_n) begin
    if (!rst_n) begin
      settings_bank1 <= SETTINGS_RESET;
    end else begin
      settings_bank1 <= settings_hold;
    end
  end

  // register bank side
  dep_sync u_request_sync (
    .clk      (hclk),
    .rst_n    (hresetn),
    .async_in (request),
    .sync_out (request_sync)
  );

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      request_seen <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      request_seen <= request_sync;
      acknowledge <= request_sync & request_seen;
    end
  end

  // holding registers have no reset, so that hresetn in mid-transfer cannot
  // change what the core is capturing; they load a cycle before the acknowledge
  assign hold_load = request_sync & !request_seen;

  dep_clock_gate u_hold_gate (
    .clk       (hclk),
    .enable    (hold_load),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    settings_hold <= settings;
  end

  // a new request only once the previous one is loaded
  settings_request_alone : assert property (
    @(posedge clk) disable iff (!rst_n)
    settings_request |-> !pending || load
  );

  // holding registers stay put from load to the fall of the request
  settings_hold_stable : assert property (
    @(posedge hclk) disable iff (!hresetn)
    request_seen |=> $stable(settings_hold)
  );

endmodule
