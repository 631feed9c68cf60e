// Invariant of the relink compared with base mutant 14 under the frame order, the slot claim
// check and the frame end check. Port gold__u_relink__oldest reads net u_relink.oldest of the original, and
// gate__ the mutant's. Every other register is asserted equal in the two copies beside it, so
// only the mutant's frame-active bit 0 may differ. The frame table invariant of the original
// is proved on its own and assumed here.
module dep_mutant14_invariant (
  input  logic [1:0] gold__u_relink__frame_active,
  input  logic [1:0] gate__u_relink__frame_active,
  input  logic [1:0] gold__u_relink__frame_ended,
  input  logic       gold__u_relink__oldest,
  input  logic       gold__u_relink__first_in_newer,
  input  logic [7:0] gold__u_relink__first_row,
  input  logic       gold__u_relink__first_ready_held,
  input  logic       gold__u_relink__step_settle,
  input  logic       gold__u_relink__first_gone_held,
  input  logic       gold__u_relink__second_ready_held,
  input  logic       gold__u_relink__sweep_busy,
  input  logic       gold__u_relink__sweep_second,
  input  logic [7:0] gold__u_relink__second_loaded,
  input  logic       gold__u_relink__frame_done,
  input  logic       gold__u_relink__frame_done_bit,
  input  logic       gold__u_frame_order__started,
  input  logic       gold__u_frame_order__last_bit,
  input  logic [1:0] gold__u_slot_claim__in_flight
);

  logic [1:0] active;
  logic       spare;
  logic       oldest;
  logic       first_frame;
  logic [1:0] in_flight;

  assign active = gold__u_relink__frame_active;
  assign oldest = gold__u_relink__oldest;
  assign first_frame = gold__u_relink__first_in_newer ? !oldest : oldest;
  assign in_flight = gold__u_slot_claim__in_flight;

  // the mutant holds frame 0 active while the original does not
  assign spare = gate__u_relink__frame_active[0] && !active[0];

  always_comb begin
    // the copies differ in that bit alone
    assert (gate__u_relink__frame_active[1] == active[1]);
    assert (!active[0] || gate__u_relink__frame_active[0]);

    // The spare frame 0 has not ended, frame 1 started last, and its own frame 0 is done or
    // its done is on the way while sweep 1 works on frame 1.
    if (spare) begin
      assert (!gold__u_relink__frame_ended[0]);
      assert (gold__u_frame_order__started && gold__u_frame_order__last_bit);
      assert (active[1] || !oldest);
      assert (!in_flight[0]
              || (gold__u_relink__frame_done && !gold__u_relink__frame_done_bit
                  && oldest && !gold__u_relink__first_in_newer));
    end

    // sweep 1 on the spare frame has not moved and cannot pick a row
    if (spare && !first_frame) begin
      assert (gold__u_relink__first_row == 8'd0);
      assert (!gold__u_relink__first_ready_held || gold__u_relink__step_settle);
      assert (!gold__u_relink__first_gone_held || gold__u_relink__step_settle);
    end

    // with frame 1 retired, sweep 2 and the release have nothing of the spare frame
    if (spare && !oldest) begin
      assert (!gold__u_relink__first_in_newer);
      assert ((gold__u_relink__second_loaded == 8'd0)
              || ((gold__u_relink__second_loaded == 8'd1)
                  && !(gold__u_relink__sweep_busy && gold__u_relink__sweep_second)));
      assert (!gold__u_relink__second_ready_held || gold__u_relink__step_settle);
    end
  end

endmodule
