module dep_dispatch
  import dep_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // beats from the input stage
  input  logic                   stream_valid,
  output logic                   stream_ready,
  input  logic [63:0]            stream_data,
  input  logic [4:0]             stream_word,
  input  dep_tag_t               stream_tag,
  input  logic                   stream_cut,

  // spine to the lane fill buffers, registered at each lane band
  output logic [LANES-1:0]       fill_valid,
  output logic [LANES-1:0]       fill_close,
  output logic [LANES-1:0]       fill_half,
  output logic [LANES-1:0][4:0]  fill_word,
  output dep_tag_t [LANES-1:0]   fill_tag,
  output logic [LANES-1:0][63:0] fill_data,
  input  logic [LANES-1:0]       fill_release
);

  logic [LANES-1:0] lane_free;
  logic             assigned;
  logic [LANES-1:0] current;
  logic             half;
  logic [LANES-1:0] first_free;
  logic [LANES-1:0] target;
  logic             take;

  // lowest free lane
  always_comb begin
    first_free = '0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (lane_free[l]) begin
        first_free = '0;
        first_free[l] = 1'b1;
      end
    end
  end

  assign stream_ready = assigned | (|lane_free);
  assign take = stream_valid & stream_ready;
  assign target = assigned ? current : first_free;

  // pair assignment
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_free <= '1;
      assigned <= 1'b0;
      current <= '0;
      half <= 1'b0;
    end else begin
      lane_free <= (lane_free & ~(take && !assigned ? first_free : '0)) | fill_release;
      if (take) begin
        if (!assigned) begin
          assigned <= 1'b1;
          current <= first_free;
        end
        if (stream_word == 5'd31) begin
          half <= ~half;
          if (half) begin
            assigned <= 1'b0;
          end
        end
      end

      // a cut closes a pair holding one pixel, and a pair with none keeps its lane
      if (stream_cut && half) begin
        assigned <= 1'b0;
        half <= 1'b0;
      end
    end
  end

  // band entry registers
  for (genvar l = 0; l < LANES; l++) begin : g_band
    logic gated_clk;

    dep_clock_gate u_gate (
      .clk       (clk),
      .enable    (take & target[l]),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fill_valid[l] <= 1'b0;
        fill_close[l] <= 1'b0;
      end else begin
        fill_valid[l] <= take & target[l];
        fill_close[l] <= stream_cut & half & current[l];
      end
    end

    logic        band_half;
    logic [4:0]  band_word;
    dep_tag_t    band_tag;
    logic [63:0] band_data;

    always_ff @(posedge gated_clk) begin
      band_half <= half;
      band_word <= stream_word;
      band_tag <= stream_tag;
      band_data <= stream_data;
    end

    assign fill_half[l] = band_half;
    assign fill_word[l] = band_word;
    assign fill_tag[l] = band_tag;
    assign fill_data[l] = band_data;
  end

  property pair_starts_on_word_zero;
    @(posedge clk) disable iff (!rst_n) (take && !assigned) |-> (stream_word == 5'd0) && !half;
  endproperty
  assert property (pair_starts_on_word_zero);

  property release_only_when_taken;
    @(posedge clk) disable iff (!rst_n) (fill_release & lane_free) == '0;
  endproperty
  assert property (release_only_when_taken);

  property cut_without_word;
    @(posedge clk) disable iff (!rst_n) stream_cut |-> !stream_valid;
  endproperty
  assert property (cut_without_word);

endmodule
