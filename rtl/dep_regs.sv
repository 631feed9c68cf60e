module dep_regs
  import dep_pkg::*;
(
  input  logic          hclk,
  input  logic          hresetn,
  input  logic          scan_en,

  // AHB-Lite slave
  input  logic          ahb_hsel,
  input  logic [11:0]   ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  input  logic          ahb_hready,
  input  logic [31:0]   ahb_hwdata,
  output logic [31:0]   ahb_hrdata,
  output logic          ahb_hreadyout,
  output logic          ahb_hresp,

  // settings crossing
  output dep_settings_t settings,

  // snapshot crossing
  output logic          snapshot_start,
  output logic [4:0]    snapshot_clear_mask,
  input  logic          snapshot_busy,
  input  logic          snapshot_done,
  input  logic [31:0]   snapshot_frames,
  input  logic [31:0]   snapshot_pixels,
  input  logic [31:0]   snapshot_returns,
  input  logic [31:0]   snapshot_relink_wait,
  input  logic [31:0]   snapshot_status
);

  // word addresses
  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_NOISE_K = 10'h001;
  localparam logic [9:0] ADDRESS_TEMPLATE = 10'h002;
  localparam logic [9:0] ADDRESS_DEPTH_GATE = 10'h003;
  localparam logic [9:0] ADDRESS_SUPPORT_T1 = 10'h004;
  localparam logic [9:0] ADDRESS_SUPPORT_T2 = 10'h005;
  localparam logic [9:0] ADDRESS_SNAP_CTRL = 10'h008;
  localparam logic [9:0] ADDRESS_FRAMES = 10'h009;
  localparam logic [9:0] ADDRESS_PIXELS = 10'h00A;
  localparam logic [9:0] ADDRESS_RETURNS = 10'h00B;
  localparam logic [9:0] ADDRESS_RELINK_WAIT = 10'h00C;
  localparam logic [9:0] ADDRESS_STATUS = 10'h00D;

  localparam logic [31:0] ID_VALUE = 32'h4445_5001;

  logic [3:0]  address_lanes;
  logic        write_pending;
  logic [9:0]  data_address;
  logic [3:0]  data_lanes;
  logic [3:0]  write_lanes;

  logic [7:0]  noise_k;
  logic [15:0] template_w;
  logic [12:0] norm_r;
  logic [7:0]  depth_gate;
  logic [15:0] support_t1;
  logic [15:0] support_t2;

  logic        snapshot_clk;
  logic [31:0] frames;
  logic [31:0] pixels;
  logic [31:0] returns;
  logic [31:0] relink_wait;
  logic [31:0] status;

  logic [31:0] read_data;

  // zero wait states, always OKAY
  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp = 1'b0;

  // byte lanes of the address phase
  always_comb begin
    case (ahb_hsize[1:0])
      2'b00: address_lanes = 4'b0001 << ahb_haddr[1:0];
      2'b01: address_lanes = ahb_haddr[1] ? 4'b1100 : 4'b0011;
      default: address_lanes = 4'b1111;
    endcase
  end

  // address phase
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      write_pending <= 1'b0;
      data_address <= '0;
      data_lanes <= '0;
    end else if (ahb_hready) begin
      write_pending <= ahb_hsel & ahb_htrans[1] & ahb_hwrite;
      if (ahb_hsel && ahb_htrans[1]) begin
        data_address <= ahb_haddr[11:2];
        data_lanes <= address_lanes;
      end
    end
  end

  // data phase
  assign write_lanes = data_lanes & {4{write_pending & ahb_hready}};

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      noise_k <= 8'h40;
      template_w <= 16'h06E4;
      norm_r <= 13'd216;
      depth_gate <= 8'h04;
      support_t1 <= 16'h0020;
      support_t2 <= 16'h0020;
    end else begin
      if (data_address == ADDRESS_NOISE_K) begin
        if (write_lanes[0]) noise_k <= ahb_hwdata[7:0];
      end
      if (data_address == ADDRESS_TEMPLATE) begin
        if (write_lanes[0]) template_w[7:0] <= ahb_hwdata[7:0];
        if (write_lanes[1]) template_w[15:8] <= ahb_hwdata[15:8];
        if (write_lanes[2]) norm_r[7:0] <= ahb_hwdata[23:16];
        if (write_lanes[3]) norm_r[12:8] <= ahb_hwdata[28:24];
      end
      if (data_address == ADDRESS_DEPTH_GATE) begin
        if (write_lanes[0]) depth_gate <= ahb_hwdata[7:0];
      end
      if (data_address == ADDRESS_SUPPORT_T1) begin
        if (write_lanes[0]) support_t1[7:0] <= ahb_hwdata[7:0];
        if (write_lanes[1]) support_t1[15:8] <= ahb_hwdata[15:8];
      end
      if (data_address == ADDRESS_SUPPORT_T2) begin
        if (write_lanes[0]) support_t2[7:0] <= ahb_hwdata[7:0];
        if (write_lanes[1]) support_t2[15:8] <= ahb_hwdata[15:8];
      end
    end
  end

  assign settings.noise_k = noise_k;
  assign settings.template_w = template_w;
  assign settings.norm_r = norm_r;
  assign settings.depth_gate = depth_gate;
  assign settings.support_t1 = support_t1;
  assign settings.support_t2 = support_t2;

  // snapshot request, ignored while busy
  assign snapshot_start = (data_address == ADDRESS_SNAP_CTRL) & write_lanes[0] & ahb_hwdata[0] & !snapshot_busy;
  assign snapshot_clear_mask = ahb_hwdata[20:16] & {5{write_lanes[2]}};

  // snapshot registers
  dep_clock_gate u_snapshot_gate (
    .clk       (hclk),
    .enable    (snapshot_done),
    .scan_en   (scan_en),
    .gated_clk (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk or negedge hresetn) begin
    if (!hresetn) begin
      frames <= '0;
      pixels <= '0;
      returns <= '0;
      relink_wait <= '0;
      status <= '0;
    end else begin
      frames <= snapshot_frames;
      pixels <= snapshot_pixels;
      returns <= snapshot_returns;
      relink_wait <= snapshot_relink_wait;
      status <= snapshot_status;
    end
  end

  // read data from the registered address
  always_comb begin
    case (data_address)
      ADDRESS_ID: read_data = ID_VALUE;
      ADDRESS_NOISE_K: read_data = {24'd0, noise_k};
      ADDRESS_TEMPLATE: read_data = {3'd0, norm_r, template_w};
      ADDRESS_DEPTH_GATE: read_data = {24'd0, depth_gate};
      ADDRESS_SUPPORT_T1: read_data = {16'd0, support_t1};
      ADDRESS_SUPPORT_T2: read_data = {16'd0, support_t2};
      ADDRESS_SNAP_CTRL: read_data = {snapshot_busy, 31'd0};
      ADDRESS_FRAMES: read_data = frames;
      ADDRESS_PIXELS: read_data = pixels;
      ADDRESS_RETURNS: read_data = returns;
      ADDRESS_RELINK_WAIT: read_data = relink_wait;
      ADDRESS_STATUS: read_data = status;
      default: read_data = '0;
    endcase
  end

  assign ahb_hrdata = read_data;

endmodule
