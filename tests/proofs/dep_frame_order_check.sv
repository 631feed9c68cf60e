// order of the frame bounds between the input stage and the relink, checked in every cycle
module dep_frame_order_check (
  input  logic clk,
  input  logic rst_n,
  input  logic frame_start,
  input  logic frame_start_bit,
  input  logic frame_end,
  input  logic frame_end_bit,
  input  logic frame_done,
  input  logic frame_done_bit
);

  logic       frame_open;
  logic       started;
  logic       last_bit;
  logic [1:0] in_flight;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
      started <= 1'b0;
      last_bit <= 1'b0;
    end else if (frame_start) begin
      frame_open <= 1'b1;
      started <= 1'b1;
      last_bit <= frame_start_bit;
    end else if (frame_end) begin
      frame_open <= 1'b0;
    end
  end

  // A frame is in flight from its start until frame_done names its bit. A done in the start
  // cycle ends it, as the input stage frees the bank in that case too.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (frame_done && (frame_done_bit == 1'(b))) begin
          in_flight[b] <= 1'b0;
        end else if (frame_start && (frame_start_bit == 1'(b))) begin
          in_flight[b] <= 1'b1;
        end
      end
    end
  end

  // Starts and ends alternate, one a cycle. The first start after reset has frame bit 0, each
  // later start the other bit than the start before, and an end has the bit of the open frame.
  // A start waits until the last frame with its bit is done.
  always_comb begin
    if (!rst_n) begin
      assert (!frame_start && !frame_end);
    end else begin
      assert (!(frame_start && frame_end));
      assert (!frame_start || !frame_open);
      assert (!frame_start || (frame_start_bit == (started && !last_bit)));
      assert (!frame_end || (frame_open && (frame_end_bit == last_bit)));
      assert (!frame_start || !in_flight[frame_start_bit]);
    end
  end

endmodule
