// Frame table and step machine of the relink under the frame order, the slot claim check and
// the frame end check.
// Port u_relink__oldest reads net u_relink.oldest of the scope.
module dep_relink_table_invariant (
  input  logic [1:0] u_relink__frame_active,
  input  logic [1:0] u_relink__frame_ended,
  input  logic       u_relink__oldest,
  input  logic       u_relink__first_in_newer,
  input  logic       u_relink__first_frame,
  input  logic       u_relink__first_ready_held,
  input  logic       u_relink__first_gone_held,
  input  logic       u_relink__second_ready_held,
  input  logic       u_relink__step_settle,
  input  logic       u_relink__retire,
  input  logic       u_relink__frame_done,
  input  logic       u_relink__frame_done_bit,
  input  logic       u_relink__sweep_busy,
  input  logic       u_relink__column_active,
  input  logic       u_relink__sweep_second,
  input  logic       u_relink__sweep_last,
  input  logic [4:0] u_relink__sweep_column,
  input  logic [7:0] u_relink__second_row,
  input  logic [7:0] u_relink__first_row,
  input  logic [7:0] u_relink__oldest_rows,
  input  logic       u_relink__empty_end_sent,
  input  logic       u_relink__empty_end_request,
  input  logic [19:0] u_relink__load_buffer_tag,
  input  logic [99:0] u_relink__column_tag,
  input  logic       u_relink__center_pending,
  input  logic [2:0] u_relink__group,
  input  logic       u_relink__end_now,
  input  logic [65:0] u_relink__info_select,
  input  logic [65:0] u_relink__info_result,
  input  logic       u_relink__operand_valid,
  input  logic       u_relink__operand_last,
  input  logic       u_relink__compare_valid,
  input  logic       u_relink__compare_last,
  input  logic       u_relink__best1_valid,
  input  logic       u_relink__best1_last,
  input  logic       u_relink__best2_valid,
  input  logic       u_relink__best2_last,
  input  logic       u_relink__best_done,
  input  logic       u_relink__result_valid,
  input  logic       u_relink__result_end,
  input  logic [3:0] u_relink__queue_last,
  input  logic [1:0] u_relink__queue_read,
  input  logic [1:0] u_relink__queue_write,
  input  logic [2:0] u_relink__queue_count,
  input  logic [2:0] u_relink__words_in_flight,
  input  logic [1:0] u_frame_order__in_flight,
  input  logic [1:0] u_frame_end__in_flight,
  input  logic [1:0] u_slot_claim__in_flight
);

  logic [1:0] active;
  logic [1:0] in_flight;

  assign active = u_relink__frame_active;
  assign in_flight = u_slot_claim__in_flight;

  // The last word of the oldest frame, from the pick of its last sweep 2 until it leaves the
  // queue. A column tag has its live bit on top and its last bit at the bottom, and the net
  // of the five tags holds tag 0 in its top bits. A candidate's information has its index in
  // bits 34:33, its sweep in bit 32 and its last bit in bit 16.
  logic [3:0]  queue_held;
  logic [7:0]  last_word;
  logic        last_anywhere;
  logic        select_last;
  logic        result_last;
  logic [10:0] token;
  logic [2:0]  words_issued;
  logic        sweep2_work;
  logic [19:0] column_tag [5];

  for (genvar x = 0; x < 5; x++) begin : g_tag
    assign column_tag[x] = u_relink__column_tag[20*(4-x) +: 20];
  end

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      logic [1:0] place;
      place = 2'(e) - u_relink__queue_read;
      queue_held[e] = ({1'b0, place} < u_relink__queue_count) && u_relink__queue_last[e];
    end
    last_word[0] = u_relink__sweep_busy && u_relink__sweep_second && u_relink__sweep_last;
    last_word[1] = u_relink__load_buffer_tag[19] && u_relink__load_buffer_tag[0];
    last_word[2] = column_tag[4][19] && column_tag[4][0];
    last_word[3] = column_tag[3][19] && column_tag[3][0];
    last_word[4] = u_relink__center_pending && column_tag[2][0];
    last_word[5] = u_relink__result_valid && u_relink__result_end;
    last_word[6] = u_relink__end_now;
    last_word[7] = |queue_held;
    last_anywhere = |last_word;

    // one place of the word in each stage from the center to the framing
    select_last = u_relink__info_select[16] && u_relink__info_select[32] && (u_relink__info_select[34:33] == 2'd3);
    result_last = u_relink__info_result[16] && u_relink__info_result[32] && (u_relink__info_result[34:33] == 2'd3);
    token[0] = last_word[0] || last_word[1];
    token[1] = last_word[2];
    token[2] = last_word[3];
    token[3] = last_word[4];
    token[4] = u_relink__operand_valid && u_relink__operand_last && select_last;
    token[5] = u_relink__compare_valid && u_relink__compare_last && result_last;
    token[6] = u_relink__best1_valid && u_relink__best1_last && result_last;
    token[7] = u_relink__best2_valid && u_relink__best2_last && result_last;
    token[8] = (u_relink__best_done && result_last) || last_word[5];
    token[9] = u_relink__end_now;
    token[10] = |queue_held;

    // words of sweep 2 from their issue to the framing
    words_issued = 3'(u_relink__center_pending && (u_relink__group != 3'd0) && column_tag[2][17])
                   + 3'(u_relink__operand_valid && u_relink__operand_last && u_relink__info_select[32])
                   + 3'(u_relink__compare_valid && u_relink__compare_last && u_relink__info_result[32])
                   + 3'(u_relink__best1_valid && u_relink__best1_last && u_relink__info_result[32])
                   + 3'(u_relink__best2_valid && u_relink__best2_last && u_relink__info_result[32])
                   + 3'(u_relink__best_done && u_relink__info_result[32])
                   + 3'(u_relink__result_valid) + 3'(u_relink__end_now);
    sweep2_work = (u_relink__sweep_busy && u_relink__sweep_second)
                  || (u_relink__load_buffer_tag[19] && u_relink__load_buffer_tag[17])
                  || (column_tag[4][19] && column_tag[4][17]) || (column_tag[3][19] && column_tag[3][17])
                  || (u_relink__center_pending && column_tag[2][17])
                  || (words_issued != 3'(u_relink__result_valid && u_relink__result_end) + 3'(u_relink__end_now))
                  || (u_relink__result_valid && !u_relink__result_end);
  end

  always_comb begin
    // frames in flight against the frame table
    assert (u_frame_order__in_flight == in_flight);
    assert (u_frame_end__in_flight == in_flight);
    for (int b = 0; b < 2; b++) begin
      assert (!active[b] || in_flight[b]);
      assert (!active[b] || !u_relink__frame_done || (u_relink__frame_done_bit != 1'(b)));
      assert (active[b] || !in_flight[b] || (u_relink__frame_done && (u_relink__frame_done_bit == 1'(b))));
    end
    assert (!u_relink__frame_done || in_flight[u_relink__frame_done_bit]);
    assert ((u_relink__frame_ended & ~active) == 2'b00);

    // a retired frame is the oldest active one
    assert (!u_relink__retire || active[u_relink__oldest]);
    assert (active != 2'b10 || u_relink__oldest);
    assert (active != 2'b01 || !u_relink__oldest);
    assert (active != 2'b00 || !u_relink__first_in_newer);
    assert (!u_relink__column_active || u_relink__sweep_busy);

    // one last word at most, and only while the oldest frame waits for it
    assert (!u_relink__sweep_last || u_relink__sweep_second);
    assert ((u_relink__group == 3'd0) || u_relink__center_pending);
    assert ($countones(queue_held) <= 1);
    assert ({1'b0, u_relink__queue_count} + {1'b0, u_relink__words_in_flight} <= 4'd4);
    assert (u_relink__words_in_flight == words_issued);

    // sweep 2 stays two rows behind sweep 1
    assert (!sweep2_work || (u_relink__second_row != 8'd0));
    assert (u_relink__first_in_newer || (u_relink__second_row == 8'd0)
            || ({1'b0, u_relink__second_row} + 9'd2 <= {1'b0, u_relink__first_row}));
    assert (!u_relink__first_in_newer || (u_relink__second_row <= u_relink__oldest_rows));

    assert (!(u_relink__sweep_busy && u_relink__sweep_second && !u_relink__sweep_last && u_relink__first_in_newer)
            || (u_relink__second_row < u_relink__oldest_rows));

    // nothing of sweep 2 follows the last word
    assert (!(|token[10:1]) || !((u_relink__sweep_busy && u_relink__sweep_second)
                                 || (u_relink__load_buffer_tag[19] && u_relink__load_buffer_tag[17])));
    assert (!(|token[10:2]) || !(column_tag[4][19] && column_tag[4][17]));
    assert (!(|token[10:3]) || !(column_tag[3][19] && column_tag[3][17]));
    assert (!(|token[10:4]) || !(u_relink__center_pending && column_tag[2][17]));

    // work of sweep 2 belongs to the oldest frame, ahead of its last word, and a frame without
    // rows has none
    assert (!sweep2_work || (active[u_relink__oldest] && !token[9] && !token[10] && !u_relink__empty_end_sent
                             && !(u_relink__first_in_newer && (u_relink__oldest_rows == 8'd0))));
    assert (u_relink__queue_write == u_relink__queue_read + u_relink__queue_count[1:0]);
    assert (!last_anywhere || (u_relink__first_in_newer && active[u_relink__oldest]));
    assert (!last_anywhere || u_relink__empty_end_sent
            || ((u_relink__second_row == u_relink__oldest_rows) && (u_relink__oldest_rows != 8'd0)));
    assert (!(|last_word[5:0]) || !u_relink__empty_end_sent);
    assert (!u_relink__empty_end_sent || (u_relink__first_in_newer && (u_relink__oldest_rows == 8'd0)));
    assert ($countones(token) <= 1);
    assert (!u_relink__load_buffer_tag[0]
            || ((u_relink__load_buffer_tag[5:1] == 5'd31) && u_relink__load_buffer_tag[17]));
    for (int x = 2; x < 5; x++) begin
      assert (!column_tag[x][0] || ((column_tag[x][5:1] == 5'd31) && column_tag[x][17]));
    end
    assert (!last_word[1] || !u_relink__sweep_busy
            || ((u_relink__sweep_column == 5'd31) && u_relink__column_active && u_relink__sweep_last)
            || (!u_relink__column_active && !u_relink__sweep_last));
    assert (!(|token[8:4]) || (u_relink__first_in_newer && active[u_relink__oldest]
                               && (u_relink__second_row == u_relink__oldest_rows) && (u_relink__oldest_rows != 8'd0)
                               && !u_relink__empty_end_sent));
    assert (!u_relink__empty_end_request || !last_anywhere);

    // held decisions name an active frame unless the step machine settles
    assert (!u_relink__first_ready_held || u_relink__step_settle || active[u_relink__first_frame]);
    assert (!u_relink__first_gone_held || u_relink__step_settle || active[u_relink__first_frame]);
    assert (!u_relink__second_ready_held || u_relink__step_settle || active[u_relink__oldest]);
  end

endmodule
