module dep_relink
  import dep_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  // frames
  input  logic           frame_start,
  input  logic           frame_start_bit,
  input  logic [2:0]     frame_start_slot,
  input  logic           frame_end,
  input  logic           frame_end_bit,
  input  logic [12:0]    frame_end_pixels,
  output logic           frame_done,
  output logic           frame_done_bit,

  // settings banks
  input  dep_settings_t  settings_bank0,
  input  dep_settings_t  settings_bank1,

  // column loads
  output logic           load_valid,
  output logic [2:0]     load_slot,
  output logic [4:0]     load_column,
  output logic [2:0]     load_tag,
  input  logic           load_data_valid,
  input  logic [2:0]     load_data_tag,
  input  dep_candidate_t load_data [4],

  // survivor write-back and slot release
  output logic           writeback_valid,
  output logic [2:0]     writeback_slot,
  output logic [4:0]     writeback_column,
  output logic [3:0]     writeback_survivor,
  output logic           release_valid,
  output logic [2:0]     release_slot,

  // ring state
  input  logic [7:0]     slot_owned,
  input  logic [7:0]     slot_owner_frame,
  input  logic [6:0]     slot_owner_row [8],
  input  logic [31:0]    pixel_written [8],

  // return words
  output logic           word_valid,
  input  logic           word_ready,
  output logic           word_last,
  output logic [63:0]    word_data,

  output logic           event_relink_wait
);

  localparam int QUEUE_DEPTH = 4;

  typedef struct packed {
    logic       valid;
    logic       survivor;
    logic [7:0] depth;
    logic [7:0] amplitude;
  } window_candidate_t;

  typedef struct packed {
    logic       live;
    logic       parity;
    logic       second;
    logic       frame;
    logic [6:0] row;
    logic [2:0] slot;
    logic [4:0] column;
    logic       last;
  } column_tag_t;

  typedef struct packed {
    logic        valid;
    logic        survivor;
    logic [7:0]  depth;
    logic [7:0]  amplitude;
    logic [12:0] peak;
    logic [1:0]  index;
    logic        second;
    logic [6:0]  row;
    logic [2:0]  slot;
    logic [4:0]  column;
    logic        last;
    logic [15:0] threshold;
  } candidate_info_t;

  // frame table
  logic [1:0]  frame_active;
  logic [1:0]  frame_ended;
  logic [12:0] frame_pixels [2];
  logic [2:0]  frame_base [2];
  logic        oldest;
  logic        retire;

  // step machine
  logic        first_in_newer;
  logic [7:0]  first_row;
  logic [7:0]  second_row;
  logic [7:0]  second_loaded;
  logic [7:0]  oldest_rows;
  logic [7:0]  release_row;
  logic [7:0]  release_target;
  logic [1:0]  pending_rows;
  logic        step_phase;
  logic        empty_end_sent;
  logic        empty_end_request;

  logic        first_frame;
  logic [2:0]  first_slot;
  logic        first_claimed;
  logic        first_beyond;
  logic        first_exists;
  logic        first_gone;
  logic        first_ready;
  logic        first_move;
  logic        second_ready;
  logic        second_preferred;
  logic        pick_first;
  logic        pick_second;
  logic        first_ready_held;
  logic        first_gone_held;
  logic        second_ready_held;
  logic        step_settle;

  // loader
  logic        sweep_busy;
  logic        sweep_second;
  logic        sweep_frame;
  logic [6:0]  sweep_row;
  logic [2:0]  sweep_base;
  logic        sweep_parity;
  logic        sweep_last;
  logic [4:0]  sweep_column;
  logic        column_active;
  logic [2:0]  load_step;
  logic        column_start;

  logic signed [8:0] pixel_row;
  logic        pixel_outside;
  logic [2:0]  pixel_slot;
  logic        pixel_claimed;
  logic        pixel_ready;
  logic        pixel_beyond;
  logic        pixel_empty;
  logic        lookup_valid;
  logic        lookup_ready;
  logic        lookup_empty;
  logic        lookup_act;
  logic        pixel_advance;

  window_candidate_t load_buffer [5][4];
  logic [12:0]       load_peak [4];
  column_tag_t       load_buffer_tag;
  logic [4:0]        load_buffer_done;
  logic [4:0]        load_buffer_write;
  logic              load_buffer_full;
  logic              window_tail;
  logic              bubble_ready;

  // window
  window_candidate_t window [5][5][4];
  logic [12:0]       window_peak [3][4];
  column_tag_t       column_tag [5];
  logic [4:0]        column_match;
  logic              shift;

  // issue
  column_tag_t       center_tag;
  logic              center_pending;
  logic [1:0]        candidate_index;
  logic [2:0]        group;
  logic [5:0]        group_select;
  logic              room;
  logic              issue;
  logic              issue_first;
  logic              issue_last;
  dep_settings_t     center_bank;
  window_candidate_t center_candidate;
  logic [8:0]        depth_sum;
  logic [7:0]        depth_low;
  logic [7:0]        depth_high;
  window_candidate_t selected [16];
  logic [15:0]       selected_match;

  // select stage registers
  logic              operand_clk;
  logic              operand_valid;
  logic              operand_first;
  logic              operand_last;
  logic [2:0]        operand_group;
  logic [15:0]       operand_eligible;
  logic [7:0]        operand_depth [16];
  logic [7:0]        operand_amplitude [16];
  logic [7:0]        operand_low;
  logic [7:0]        operand_high;

  // compare stage registers
  logic              compare_clk;
  logic              compare_valid;
  logic              compare_first;
  logic              compare_last;
  logic [2:0]        compare_group;
  logic [15:0]       compare_counted;
  logic [7:0]        compare_term [16];
  logic [15:0]       counted;
  logic [7:0]        term [16];

  // sum stage
  logic              sum_valid;
  logic              sum_last;
  logic [11:0]       term_sum;
  logic [14:0]       support;
  logic [14:0]       support_final;
  logic              support_pass;

  // best-neighbor search
  logic [8:0]        quarter_key [4];
  logic [1:0]        quarter_index [4];
  logic              best1_valid;
  logic              best1_first;
  logic              best1_last;
  logic [2:0]        best1_group;
  logic [8:0]        best1_key [4];
  logic [1:0]        best1_index [4];
  logic [8:0]        group_key;
  logic [3:0]        group_column;
  logic              best2_valid;
  logic              best2_first;
  logic              best2_last;
  logic [2:0]        best2_group;
  logic [8:0]        best2_key;
  logic [3:0]        best2_column;
  logic [8:0]        best_key;
  logic [2:0]        best_group;
  logic [3:0]        best_column;
  logic              best_done;

  // results
  candidate_info_t   info_select;
  candidate_info_t   info_result;
  logic [2:0]        survivor_collect;
  logic [2:0]        valid_collect;
  logic [4:0]        link_neighbor;
  logic [2:0]        link_dy;
  logic [2:0]        link_dx;
  logic [11:0]       support_saturated;
  logic              result_valid;
  logic              result_kept;
  logic              result_end;
  logic [63:0]       result_word;

  // framing and queue
  logic              held_valid;
  logic [63:0]       held_word;
  logic              end_now;
  logic              push;
  logic [63:0]       push_word;
  logic              push_last;
  logic              pop;
  logic [63:0]       queue_word [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] queue_last;
  logic [1:0]        queue_read;
  logic [1:0]        queue_write;
  logic [2:0]        queue_count;
  logic [2:0]        words_in_flight;

  // neighbor n in scan order to its place in the 5 x 5 window
  function automatic int neighbor_x(int n);
    int place;
    place = (n < 12) ? n : n + 1;
    return place % 5;
  endfunction

  function automatic int neighbor_y(int n);
    int place;
    place = (n < 12) ? n : n + 1;
    return place / 5;
  endfunction

  // frame table

  assign retire = pop && word_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_active <= '0;
      frame_ended <= '0;
      frame_pixels[0] <= '0;
      frame_pixels[1] <= '0;
      frame_base[0] <= '0;
      frame_base[1] <= '0;
      oldest <= 1'b0;
      frame_done <= 1'b0;
      frame_done_bit <= 1'b0;
    end else begin
      frame_done <= retire;
      if (retire) begin
        frame_done_bit <= oldest;
        frame_active[oldest] <= 1'b0;
        frame_ended[oldest] <= 1'b0;
        oldest <= ~oldest;
      end
      if (frame_start) begin
        frame_active[frame_start_bit] <= 1'b1;
        frame_ended[frame_start_bit] <= 1'b0;
        frame_base[frame_start_bit] <= frame_start_slot;
        if (frame_active == 2'b00) begin
          oldest <= frame_start_bit;
        end
      end
      if (frame_end) begin
        frame_ended[frame_end_bit] <= 1'b1;
        frame_pixels[frame_end_bit] <= frame_end_pixels;
      end
    end
  end

  // step machine: sweep 1 over one row, then sweep 2 two rows behind

  assign first_frame = first_in_newer ? ~oldest : oldest;
  assign first_slot = frame_base[first_frame] + first_row[2:0];

  always_comb begin
    first_claimed = slot_owned[first_slot];
    if (slot_owner_frame[first_slot] != first_frame) begin
      first_claimed = 1'b0;
    end
    if (slot_owner_row[first_slot] != first_row[6:0]) begin
      first_claimed = 1'b0;
    end
  end

  assign first_beyond = first_row[7]
                        || (frame_ended[first_frame]
                            && (frame_pixels[first_frame] <= {1'b0, first_row[6:0], 5'd0}));
  assign first_exists = frame_active[first_frame] && !first_beyond
                        && (first_claimed || frame_ended[first_frame]);
  assign first_gone = frame_active[first_frame] && first_beyond;
  assign first_ready = first_exists && (pending_rows <= 2'd2);

  always_comb begin
    second_ready = 1'b0;
    if (frame_active[oldest]) begin
      if (first_in_newer) begin
        second_ready = second_row < oldest_rows;
      end else begin
        second_ready = {1'b0, first_row} >= ({1'b0, second_row} + 9'd3);
      end
    end
  end

  // decisions read the readiness of the cycle before and skip the cycle after a change
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_ready_held <= 1'b0;
      first_gone_held <= 1'b0;
      second_ready_held <= 1'b0;
      step_settle <= 1'b0;
    end else begin
      first_ready_held <= first_ready;
      first_gone_held <= first_gone;
      second_ready_held <= second_ready;
      step_settle <= pick_first || pick_second || first_move || retire;
    end
  end

  // Sweep 2 of the older frame goes ahead of every sweep 1 of the newer one. A sweep 1 may
  // wait for input that has not arrived, and it must not hold back a frame that is complete.
  assign second_preferred = second_ready_held && (step_phase || first_in_newer);
  assign pick_first = !sweep_busy && !step_settle && first_ready_held && !second_preferred;
  assign pick_second = !sweep_busy && !step_settle && second_ready_held && !pick_first;
  assign first_move = first_gone_held && !first_in_newer && !step_settle && !retire;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_in_newer <= 1'b0;
      first_row <= '0;
      second_row <= '0;
      oldest_rows <= '0;
      pending_rows <= '0;
      step_phase <= 1'b0;
      empty_end_sent <= 1'b0;
    end else begin
      if (pick_first) begin
        first_row <= first_row + 8'd1;
        step_phase <= 1'b1;
      end else if (first_move) begin
        first_in_newer <= 1'b1;
        oldest_rows <= first_row;
        first_row <= '0;
      end
      if (pick_second) begin
        second_row <= second_row + 8'd1;
        step_phase <= 1'b0;
      end
      if (pick_first && !pick_second) begin
        pending_rows <= pending_rows + 2'd1;
      end else if (pick_second && !pick_first) begin
        pending_rows <= pending_rows - 2'd1;
      end
      if (empty_end_request) begin
        empty_end_sent <= 1'b1;
      end
      if (retire) begin
        first_in_newer <= 1'b0;
        second_row <= '0;
        empty_end_sent <= 1'b0;
      end
    end
  end

  // a frame that received no pixel still ends with its own word
  assign empty_end_request = frame_active[oldest] && first_in_newer && (oldest_rows == 8'd0)
                             && !empty_end_sent && (words_in_flight == 3'd0)
                             && (queue_count < 3'(QUEUE_DEPTH));

  // slot release once sweep 2 has loaded every row that reads the slot
  always_comb begin
    if (first_in_newer && (second_loaded == oldest_rows)) begin
      release_target = oldest_rows;
    end else if (second_loaded >= 8'd2) begin
      release_target = second_loaded - 8'd2;
    end else begin
      release_target = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_row <= '0;
      release_valid <= 1'b0;
      release_slot <= '0;
    end else begin
      release_valid <= 1'b0;
      if (retire) begin
        release_row <= '0;
      end else if (frame_active[oldest] && (release_row < release_target)) begin
        release_valid <= 1'b1;
        release_slot <= frame_base[oldest] + release_row[2:0];
        release_row <= release_row + 8'd1;
      end
    end
  end

  // loader: one column of five pixels for each center

  assign column_start = sweep_busy && !column_active && !load_buffer_tag.live;

  assign pixel_outside = pixel_row[8] || pixel_row[7];

  always_comb begin
    pixel_claimed = slot_owned[pixel_slot];
    if (slot_owner_frame[pixel_slot] != sweep_frame) begin
      pixel_claimed = 1'b0;
    end
    if (slot_owner_row[pixel_slot] != pixel_row[6:0]) begin
      pixel_claimed = 1'b0;
    end
  end

  assign pixel_ready = !pixel_outside && pixel_claimed && pixel_written[pixel_slot][sweep_column];
  assign pixel_beyond = frame_ended[sweep_frame]
                        && (frame_pixels[sweep_frame] <= {1'b0, pixel_row[6:0], sweep_column});
  assign pixel_empty = pixel_outside || (!pixel_ready && pixel_beyond);

  // each pixel takes a lookup cycle and an action cycle, so the ring lookup ends in a register
  assign lookup_act = column_active && lookup_valid;
  assign pixel_advance = lookup_act && (lookup_ready || lookup_empty);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_busy <= 1'b0;
      sweep_second <= 1'b0;
      sweep_frame <= 1'b0;
      sweep_row <= '0;
      sweep_base <= '0;
      sweep_parity <= 1'b0;
      sweep_last <= 1'b0;
      sweep_column <= '0;
      column_active <= 1'b0;
      load_step <= '0;
      pixel_row <= '0;
      pixel_slot <= '0;
      second_loaded <= '0;
      load_valid <= 1'b0;
      load_slot <= '0;
      load_column <= '0;
      load_tag <= '0;
      lookup_valid <= 1'b0;
      lookup_ready <= 1'b0;
      lookup_empty <= 1'b0;
      event_relink_wait <= 1'b0;
    end else begin
      load_valid <= 1'b0;
      lookup_valid <= column_active && !lookup_valid && !column_start;
      if (column_active && !lookup_valid) begin
        lookup_ready <= pixel_ready;
        lookup_empty <= pixel_empty;
      end

      if (lookup_act && !lookup_ready && !lookup_empty) begin
        event_relink_wait <= 1'b1;
      end else if (pixel_advance || !column_active) begin
        event_relink_wait <= 1'b0;
      end

      if (pick_first || pick_second) begin
        sweep_busy <= 1'b1;
        sweep_second <= pick_second;
        sweep_frame <= pick_first ? first_frame : oldest;
        sweep_row <= pick_first ? first_row[6:0] : second_row[6:0];
        sweep_base <= pick_first ? frame_base[first_frame] : frame_base[oldest];
        sweep_parity <= ~sweep_parity;
        sweep_last <= pick_second && first_in_newer && ((second_row + 8'd1) == oldest_rows);
        sweep_column <= '0;
      end

      if (column_start) begin
        column_active <= 1'b1;
        load_step <= '0;
        pixel_row <= $signed({2'b00, sweep_row}) - 9'sd2;
        pixel_slot <= sweep_base + sweep_row[2:0] - 3'd2;
      end

      if (lookup_act && lookup_ready) begin
        load_valid <= 1'b1;
        load_slot <= pixel_slot;
        load_column <= sweep_column;
        load_tag <= load_step;
      end

      if (pixel_advance) begin
        load_step <= load_step + 3'd1;
        pixel_row <= pixel_row + 9'sd1;
        pixel_slot <= pixel_slot + 3'd1;
        if (load_step == 3'd4) begin
          column_active <= 1'b0;
          sweep_column <= sweep_column + 5'd1;
          if (sweep_column == 5'd31) begin
            sweep_busy <= 1'b0;
            if (sweep_second) begin
              second_loaded <= second_loaded + 8'd1;
            end
          end
        end
      end

      if (retire) begin
        second_loaded <= '0;
      end
    end
  end

  // load buffer
  always_comb begin
    for (int y = 0; y < 5; y++) begin
      load_buffer_write[y] = (load_data_valid && (load_data_tag == 3'(y)))
                             || (pixel_advance && !lookup_ready && (load_step == 3'(y)));
    end
  end

  for (genvar y = 0; y < 5; y++) begin : g_load_row
    logic row_clk;

    dep_clock_gate u_row_gate (
      .clk       (clk),
      .enable    (load_buffer_write[y]),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    window_candidate_t row_data [4];

    always_ff @(posedge row_clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int k = 0; k < 4; k++) begin
          row_data[k] <= '0;
        end
      end else begin
        for (int k = 0; k < 4; k++) begin
          if (load_data_valid && (load_data_tag == 3'(y))) begin
            row_data[k] <= load_data[k][31:14];
          end else begin
            row_data[k] <= '0;
          end
        end
      end
    end

    assign load_buffer[y] = row_data;

    if (y == 2) begin : g_peak
      always_ff @(posedge row_clk or negedge rst_n) begin
        if (!rst_n) begin
          for (int k = 0; k < 4; k++) begin
            load_peak[k] <= '0;
          end
        end else begin
          for (int k = 0; k < 4; k++) begin
            if (load_data_valid && (load_data_tag == 3'd2)) begin
              load_peak[k] <= load_data[k].peak;
            end else begin
              load_peak[k] <= '0;
            end
          end
        end
      end
    end
  end

  assign load_buffer_full = load_buffer_tag.live && (load_buffer_done == 5'h1f) && !column_active;

  // The last two centers of a sweep need no further column, so empty columns push them
  // through while the next sweep's first load waits. Otherwise the end of one frame would
  // wait for the input of the next.
  assign window_tail = column_tag[4].live ? (column_tag[4].column == 5'd31) : column_tag[3].live;
  assign bubble_ready = !load_buffer_full && window_tail;
  assign shift = (!center_pending || issue_last) && (load_buffer_full || bubble_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_buffer_tag <= '0;
      load_buffer_done <= '0;
    end else begin
      if (column_start) begin
        load_buffer_tag.live <= 1'b1;
        load_buffer_tag.parity <= sweep_parity;
        load_buffer_tag.second <= sweep_second;
        load_buffer_tag.frame <= sweep_frame;
        load_buffer_tag.row <= sweep_row;
        load_buffer_tag.slot <= sweep_base + sweep_row[2:0];
        load_buffer_tag.column <= sweep_column;
        load_buffer_tag.last <= sweep_last && (sweep_column == 5'd31);
        load_buffer_done <= '0;
      end else begin
        load_buffer_done <= load_buffer_done | load_buffer_write;
        if (shift && load_buffer_full) begin
          load_buffer_tag.live <= 1'b0;
        end
      end
    end
  end

  // window: shift register of five columns, a column a center
  for (genvar x = 0; x < 5; x++) begin : g_window_column
    logic column_clk;

    dep_clock_gate u_shift_gate (
      .clk       (clk),
      .enable    (shift),
      .scan_en   (scan_en),
      .gated_clk (column_clk)
    );

    window_candidate_t column_data [5][4];
    window_candidate_t column_next [5][4];

    if (x == 4) begin : g_from_load
      assign column_next = load_buffer;
    end else begin : g_from_right
      assign column_next = window[x+1];
    end

    always_ff @(posedge column_clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int y = 0; y < 5; y++) begin
          for (int k = 0; k < 4; k++) begin
            column_data[y][k] <= '0;
          end
        end
      end else begin
        column_data <= column_next;
      end
    end

    assign window[x] = column_data;

    // peaks are kept for the center row alone
    if (x >= 2) begin : g_peak
      logic [12:0] column_peak [4];
      logic [12:0] peak_next [4];

      if (x == 4) begin : g_from_load
        assign peak_next = load_peak;
      end else begin : g_from_right
        assign peak_next = window_peak[x-1];
      end

      always_ff @(posedge column_clk or negedge rst_n) begin
        if (!rst_n) begin
          for (int k = 0; k < 4; k++) begin
            column_peak[k] <= '0;
          end
        end else begin
          column_peak <= peak_next;
        end
      end

      assign window_peak[x-2] = column_peak;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int x = 0; x < 5; x++) begin
        column_tag[x] <= '0;
      end
      center_pending <= 1'b0;
    end else if (shift) begin
      for (int x = 0; x < 4; x++) begin
        column_tag[x] <= column_tag[x+1];
      end
      column_tag[4] <= load_buffer_full ? load_buffer_tag : '0;
      center_pending <= column_tag[3].live;
    end else if (issue_last) begin
      center_pending <= 1'b0;
    end
  end

  // columns of another sweep count as empty
  assign center_tag = column_tag[2];

  always_comb begin
    for (int x = 0; x < 5; x++) begin
      column_match[x] = column_tag[x].live && (column_tag[x].parity == center_tag.parity);
    end
  end

  // issue: four candidates of six groups each
  assign room = !center_tag.second
                || (({1'b0, queue_count} + {1'b0, words_in_flight}) <= 4'(QUEUE_DEPTH - 2));
  assign issue = center_pending && ((group != 3'd0) || room);
  assign issue_first = issue && (group == 3'd0);
  assign issue_last = issue && (group == 3'd5) && (candidate_index == 2'd3);

  // the group is also kept one-hot to drive the wide select muxes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group <= '0;
      group_select <= 6'b000001;
      candidate_index <= '0;
    end else if (issue) begin
      if (group == 3'd5) begin
        group <= '0;
        group_select <= 6'b000001;
        candidate_index <= candidate_index + 2'd1;
      end else begin
        group <= group + 3'd1;
        group_select <= {group_select[4:0], 1'b0};
      end
    end
  end

  assign center_bank = center_tag.frame ? settings_bank1 : settings_bank0;
  assign center_candidate = window[2][2][candidate_index];

  // the depth gate becomes one window of depths shared by all columns
  assign depth_sum = {1'b0, center_candidate.depth} + {1'b0, center_bank.depth_gate};
  assign depth_high = depth_sum[8] ? 8'd255 : depth_sum[7:0];
  assign depth_low = (center_candidate.depth < center_bank.depth_gate)
                     ? 8'd0 : center_candidate.depth - center_bank.depth_gate;

  // select: 6:1 group mux into each compare column
  for (genvar j = 0; j < 16; j++) begin : g_select
    window_candidate_t choice [6];
    logic [5:0]        choice_match;

    for (genvar g = 0; g < 6; g++) begin : g_group
      localparam int NEIGHBOR = 4 * g + j / 4;
      localparam int X = neighbor_x(NEIGHBOR);
      localparam int Y = neighbor_y(NEIGHBOR);

      assign choice[g] = window[X][Y][j % 4];
      assign choice_match[g] = column_match[X];
    end

    always_comb begin
      selected[j] = '0;
      selected_match[j] = 1'b0;
      for (int g = 0; g < 6; g++) begin
        if (group_select[g]) begin
          selected[j] = choice[g];
          selected_match[j] = choice_match[g];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_first <= 1'b0;
      operand_last <= 1'b0;
    end else begin
      operand_valid <= issue;
      operand_first <= issue_first;
      operand_last <= issue && (group == 3'd5);
    end
  end

  dep_clock_gate u_operand_gate (
    .clk       (clk),
    .enable    (issue),
    .scan_en   (scan_en),
    .gated_clk (operand_clk)
  );

  always_ff @(posedge operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_group <= '0;
      operand_eligible <= '0;
      for (int j = 0; j < 16; j++) begin
        operand_depth[j] <= '0;
        operand_amplitude[j] <= '0;
      end
      operand_low <= '0;
      operand_high <= '0;
    end else begin
      operand_group <= group;
      for (int j = 0; j < 16; j++) begin
        operand_eligible[j] <= selected[j].valid && selected_match[j]
                               && (!center_tag.second || selected[j].survivor);
        operand_depth[j] <= selected[j].depth;
        operand_amplitude[j] <= selected[j].amplitude;
      end
      operand_low <= depth_low;
      operand_high <= depth_high;
    end
  end

  // compare: depth gate per column
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      counted[j] = operand_eligible[j]
                   && (operand_depth[j] >= operand_low)
                   && (operand_depth[j] <= operand_high);
      term[j] = counted[j] ? operand_amplitude[j] : 8'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
      compare_first <= 1'b0;
      compare_last <= 1'b0;
    end else begin
      compare_valid <= operand_valid;
      compare_first <= operand_first;
      compare_last <= operand_last;
    end
  end

  dep_clock_gate u_compare_gate (
    .clk       (clk),
    .enable    (operand_valid),
    .scan_en   (scan_en),
    .gated_clk (compare_clk)
  );

  always_ff @(posedge compare_clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_group <= '0;
      compare_counted <= '0;
      for (int j = 0; j < 16; j++) begin
        compare_term[j] <= '0;
      end
    end else begin
      compare_group <= operand_group;
      compare_counted <= counted;
      for (int j = 0; j < 16; j++) begin
        compare_term[j] <= term[j];
      end
    end
  end

  // sum: sixteen terms into the support total
  always_comb begin
    term_sum = '0;
    for (int j = 0; j < 16; j++) begin
      term_sum = term_sum + 12'(compare_term[j]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_last <= 1'b0;
      support <= '0;
    end else begin
      sum_valid <= compare_valid;
      sum_last <= compare_last;
      if (compare_valid) begin
        support <= (compare_first ? 15'd0 : support) + 15'(term_sum);
      end
    end
  end

  // best neighbor, first stage: winner of each quarter
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      logic [8:0] key [4];
      logic [8:0] low_key;
      logic [8:0] high_key;
      logic [1:0] low_index;
      logic [1:0] high_index;
      for (int i = 0; i < 4; i++) begin
        key[i] = {compare_counted[4*q+i], compare_term[4*q+i]};
      end
      if (key[1] > key[0]) begin
        low_key = key[1];
        low_index = 2'd1;
      end else begin
        low_key = key[0];
        low_index = 2'd0;
      end
      if (key[3] > key[2]) begin
        high_key = key[3];
        high_index = 2'd3;
      end else begin
        high_key = key[2];
        high_index = 2'd2;
      end
      if (high_key > low_key) begin
        quarter_key[q] = high_key;
        quarter_index[q] = high_index;
      end else begin
        quarter_key[q] = low_key;
        quarter_index[q] = low_index;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best1_valid <= 1'b0;
      best1_first <= 1'b0;
      best1_last <= 1'b0;
      best1_group <= '0;
      for (int q = 0; q < 4; q++) begin
        best1_key[q] <= '0;
        best1_index[q] <= '0;
      end
    end else begin
      best1_valid <= compare_valid;
      best1_first <= compare_first;
      best1_last <= compare_last;
      if (compare_valid) begin
        best1_group <= compare_group;
        for (int q = 0; q < 4; q++) begin
          best1_key[q] <= quarter_key[q];
          best1_index[q] <= quarter_index[q];
        end
      end
    end
  end

  // second stage: winner of the group
  always_comb begin
    logic [8:0] low_key;
    logic [8:0] high_key;
    logic [3:0] low_column;
    logic [3:0] high_column;
    if (best1_key[1] > best1_key[0]) begin
      low_key = best1_key[1];
      low_column = {2'd1, best1_index[1]};
    end else begin
      low_key = best1_key[0];
      low_column = {2'd0, best1_index[0]};
    end
    if (best1_key[3] > best1_key[2]) begin
      high_key = best1_key[3];
      high_column = {2'd3, best1_index[3]};
    end else begin
      high_key = best1_key[2];
      high_column = {2'd2, best1_index[2]};
    end
    if (high_key > low_key) begin
      group_key = high_key;
      group_column = high_column;
    end else begin
      group_key = low_key;
      group_column = low_column;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best2_valid <= 1'b0;
      best2_first <= 1'b0;
      best2_last <= 1'b0;
      best2_group <= '0;
      best2_key <= '0;
      best2_column <= '0;
    end else begin
      best2_valid <= best1_valid;
      best2_first <= best1_first;
      best2_last <= best1_last;
      if (best1_valid) begin
        best2_group <= best1_group;
        best2_key <= group_key;
        best2_column <= group_column;
      end
    end
  end

  // third stage: running best, an earlier group wins a tie
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_key <= '0;
      best_group <= '0;
      best_column <= '0;
      best_done <= 1'b0;
    end else begin
      best_done <= best2_valid && best2_last;
      if (best2_valid && (best2_first || (best2_key > best_key))) begin
        best_key <= best2_key;
        best_group <= best2_group;
        best_column <= best2_column;
      end
    end
  end

  // candidate information beside the support path
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      info_select <= '0;
      info_result <= '0;
      support_final <= '0;
      support_pass <= 1'b0;
    end else begin
      if (issue_first) begin
        info_select.valid <= center_candidate.valid;
        info_select.survivor <= center_candidate.survivor;
        info_select.depth <= center_candidate.depth;
        info_select.amplitude <= center_candidate.amplitude;
        info_select.peak <= window_peak[0][candidate_index];
        info_select.index <= candidate_index;
        info_select.second <= center_tag.second;
        info_select.row <= center_tag.row;
        info_select.slot <= center_tag.slot;
        info_select.column <= center_tag.column;
        info_select.last <= center_tag.last;
        info_select.threshold <= center_tag.second ? center_bank.support_t2 : center_bank.support_t1;
      end
      if (operand_valid && operand_last) begin
        info_result <= info_select;
      end
      if (sum_valid && sum_last) begin
        support_final <= support;
        support_pass <= {1'b0, support} >= info_result.threshold;
      end
    end
  end

  // link position from the winning compare column
  assign link_neighbor = {best_group, best_column[3:2]};

  always_comb begin
    link_dy = '0;
    link_dx = '0;
    for (int n = 0; n < 24; n++) begin
      if (link_neighbor == 5'(n)) begin
        link_dy = 3'(neighbor_y(n) - 2);
        link_dx = 3'(neighbor_x(n) - 2);
      end
    end
    if (!best_key[8]) begin
      link_dy = '0;
      link_dx = '0;
    end
  end

  assign support_saturated = (support_final > 15'd4095) ? 12'd4095 : support_final[11:0];

  // sweep 1 write-back and sweep 2 words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      survivor_collect <= '0;
      valid_collect <= '0;
      writeback_valid <= 1'b0;
      writeback_slot <= '0;
      writeback_column <= '0;
      writeback_survivor <= '0;
      result_valid <= 1'b0;
      result_kept <= 1'b0;
      result_end <= 1'b0;
      result_word <= '0;
    end else begin
      writeback_valid <= 1'b0;
      result_valid <= 1'b0;
      if (best_done && !info_result.second) begin
        if (info_result.index == 2'd3) begin
          writeback_valid <= (valid_collect != 3'd0) || info_result.valid;
          writeback_slot <= info_result.slot;
          writeback_column <= info_result.column;
          writeback_survivor <= {info_result.valid && support_pass, survivor_collect};
        end else begin
          survivor_collect[info_result.index] <= info_result.valid && support_pass;
          valid_collect[info_result.index] <= info_result.valid;
        end
      end
      if (best_done && info_result.second) begin
        result_valid <= 1'b1;
        result_kept <= info_result.valid && info_result.survivor && support_pass;
        result_end <= info_result.last && (info_result.index == 2'd3);
        result_word <= {1'b1, info_result.row, info_result.column, info_result.index,
                        info_result.depth, info_result.amplitude, info_result.peak,
                        support_saturated, link_dy, link_dx,
                        best_key[8] ? best_column[1:0] : 2'd0};
      end
    end
  end

  // framing: the last word of a frame is held back until the frame ends
  always_comb begin
    push = 1'b0;
    push_word = held_word;
    push_last = 1'b0;
    if (result_valid && result_kept && held_valid) begin
      push = 1'b1;
    end
    if (end_now) begin
      push = 1'b1;
      push_last = 1'b1;
      if (!held_valid) begin
        push_word = '0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_word <= '0;
      end_now <= 1'b0;
      words_in_flight <= '0;
    end else begin
      end_now <= (result_valid && result_end) || empty_end_request;
      if (result_valid && result_kept) begin
        held_valid <= 1'b1;
        held_word <= result_word;
      end else if (end_now) begin
        held_valid <= 1'b0;
      end
      if (((issue_first && center_tag.second) || empty_end_request)
          && !((result_valid && !result_end) || end_now)) begin
        words_in_flight <= words_in_flight + 3'd1;
      end else if (!((issue_first && center_tag.second) || empty_end_request)
                   && ((result_valid && !result_end) || end_now)) begin
        words_in_flight <= words_in_flight - 3'd1;
      end
    end
  end

  // return queue
  assign pop = word_valid && word_ready;
  assign word_valid = queue_count != 3'd0;
  assign word_data = queue_word[queue_read];
  assign word_last = queue_last[queue_read];

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_queue
    logic entry_clk;

    dep_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (push && (queue_write == 2'(e))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [63:0] entry_word;
    logic        entry_last;

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_word <= '0;
        entry_last <= 1'b0;
      end else begin
        entry_word <= push_word;
        entry_last <= push_last;
      end
    end

    assign queue_word[e] = entry_word;
    assign queue_last[e] = entry_last;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_read <= '0;
      queue_write <= '0;
      queue_count <= '0;
    end else begin
      if (push) begin
        queue_write <= queue_write + 2'd1;
      end
      if (pop) begin
        queue_read <= queue_read + 2'd1;
      end
      if (push && !pop) begin
        queue_count <= queue_count + 3'd1;
      end else if (pop && !push) begin
        queue_count <= queue_count - 3'd1;
      end
    end
  end

  // every claimed slot matches the ring position of its row
  logic [2:0] ring_slot [8];

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      ring_slot[s] = frame_base[slot_owner_frame[s]] + slot_owner_row[s][2:0];
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!push || (queue_count < 3'(QUEUE_DEPTH)) || pop);
      assert (!retire || (first_in_newer && (second_row == oldest_rows) && (release_row == oldest_rows)));
      assert (!frame_start || !frame_active[frame_start_bit]);
      assert (!load_data_valid || !load_buffer_done[load_data_tag]);
      assert (!result_valid || !end_now);
      for (int s = 0; s < 8; s++) begin
        assert (!slot_owned[s] || (frame_active[slot_owner_frame[s]] && (ring_slot[s] == 3'(s))));
      end
    end
  end

endmodule
