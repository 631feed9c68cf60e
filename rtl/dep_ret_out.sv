module dep_ret_out (
  input  logic        clk,
  input  logic        rst_n,

  // words from the relink
  input  logic        word_valid,
  output logic        word_ready,
  input  logic        word_last,
  input  logic [63:0] word_data,

  // return stream
  output logic        ret_valid,
  input  logic        ret_ready,
  output logic        ret_last,
  output logic [63:0] ret_data,

  output logic        event_return
);

  logic        skid_valid;
  logic        skid_last;
  logic [63:0] skid_data;
  logic        accept;
  logic        output_free;

  // the skid register copies every accepted word, so ret_ready steers only the output register
  assign word_ready = !skid_valid;
  assign accept = word_valid && !skid_valid;
  assign output_free = !ret_valid || ret_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_last <= 1'b0;
      skid_data <= '0;
    end else if (accept) begin
      skid_last <= word_last;
      skid_data <= word_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ret_valid <= 1'b0;
      ret_last <= 1'b0;
      ret_data <= '0;
      skid_valid <= 1'b0;
      event_return <= 1'b0;
    end else begin
      event_return <= ret_valid && ret_ready && ret_data[63];
      if (output_free) begin
        ret_valid <= skid_valid || accept;
        skid_valid <= 1'b0;
        if (skid_valid) begin
          ret_last <= skid_last;
          ret_data <= skid_data;
        end else if (accept) begin
          ret_last <= word_last;
          ret_data <= word_data;
        end
      end else if (accept) begin
        skid_valid <= 1'b1;
      end
    end
  end

endmodule
