// slots that the store shows as claimed belong to frames in flight at the relink
module dep_slot_claim_check (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       frame_start,
  input  logic       frame_start_bit,
  input  logic       frame_done,
  input  logic       frame_done_bit,
  input  logic [7:0] slot_owned,
  input  logic [7:0] slot_owner_frame
);

  logic [1:0] in_flight;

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

  // a slot is claimed only by a frame that started in an earlier cycle and is not done
  always_comb begin
    if (rst_n) begin
      for (int s = 0; s < 8; s++) begin
        assert (!slot_owned[s] || in_flight[slot_owner_frame[s]]);
      end
    end
  end

endmodule
