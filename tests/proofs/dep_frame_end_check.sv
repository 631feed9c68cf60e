// a frame ends at the relink while it is in flight and at least two cycles ahead of its done
module dep_frame_end_check (
  input  logic clk,
  input  logic rst_n,
  input  logic frame_start,
  input  logic frame_start_bit,
  input  logic frame_end,
  input  logic frame_end_bit,
  input  logic frame_done,
  input  logic frame_done_bit
);

  logic [1:0] in_flight;
  logic [1:0] ended_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= 2'b00;
      ended_last <= 2'b00;
    end else begin
      ended_last <= {frame_end && frame_end_bit, frame_end && !frame_end_bit};
      for (int b = 0; b < 2; b++) begin
        if (frame_done && (frame_done_bit == 1'(b))) begin
          in_flight[b] <= 1'b0;
        end else if (frame_start && (frame_start_bit == 1'(b))) begin
          in_flight[b] <= 1'b1;
        end
      end
    end
  end

  // The relink retires a frame a cycle ahead of its done, so an end in the cycle before the
  // done would reach the relink as it retires the frame.
  always_comb begin
    if (rst_n) begin
      assert (!frame_end || (in_flight[frame_end_bit] && !(frame_done && (frame_done_bit == frame_end_bit))));
      assert (!frame_done || !ended_last[frame_done_bit]);
    end
  end

endmodule
