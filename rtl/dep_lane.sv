module dep_lane
  import dep_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // settings banks
  input  dep_settings_t settings_bank0,
  input  dep_settings_t settings_bank1,

  // fill buffer words from the dispatcher
  input  logic          fill_valid,
  input  logic          fill_close,
  input  logic          fill_half,
  input  logic [4:0]    fill_word,
  input  dep_tag_t      fill_tag,
  input  logic [63:0]   fill_data,
  output logic          fill_release,

  // link to the candidate store
  output dep_link_t     link,
  input  logic          link_credit
);

  // passes of a pixel, the counter has room for a fifth
  localparam int PASSES = 4;

  // bank constants, each bank refreshed every other cycle
  logic [1:0][15:0] bank_template;
  logic [1:0][12:0] bank_norm;
  logic [1:0][7:0]  bank_noise;
  logic [1:0][4:0]  bank_sum;
  logic [1:0][12:0] bank_noise_sum;
  logic             bank_turn;

  assign bank_template[0] = settings_bank0.template_w;
  assign bank_template[1] = settings_bank1.template_w;
  assign bank_norm[0] = settings_bank0.norm_r;
  assign bank_norm[1] = settings_bank1.norm_r;
  assign bank_noise[0] = settings_bank0.noise_k;
  assign bank_noise[1] = settings_bank1.noise_k;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_sum <= '0;
      bank_noise_sum <= '0;
      bank_turn <= 1'b0;
    end else begin
      bank_turn <= ~bank_turn;
      bank_noise_sum[bank_turn] <= 13'(bank_noise[bank_turn]) * 13'(bank_sum[bank_turn]);
      bank_sum[bank_turn] <= 5'(bank_template[bank_turn][1:0]) + 5'(bank_template[bank_turn][3:2])
                           + 5'(bank_template[bank_turn][5:4]) + 5'(bank_template[bank_turn][7:6])
                           + 5'(bank_template[bank_turn][9:8]) + 5'(bank_template[bank_turn][11:10])
                           + 5'(bank_template[bank_turn][13:12]) + 5'(bank_template[bank_turn][15:14]);
    end
  end

  // fill pair state
  logic           fill_select;
  logic [1:0]     fill_present;
  logic           fill_full;
  dep_tag_t [1:0] fill_pixel_tag;
  logic [1:0][15:0] fill_noise;

  // read pair state
  logic [1:0]       read_present;
  logic [1:0]       read_finished;
  logic [1:0]       read_busy;
  logic [1:0]       read_sent;
  logic [1:0]       read_last;
  dep_tag_t [1:0]   read_tag;
  logic [1:0][15:0] read_noise;
  logic [1:0][16:0] read_threshold;
  logic [1:0][2:0]  read_pass;
  logic [1:0][3:0]  found;
  logic [1:0][3:0][7:0]  found_depth;
  logic [1:0][3:0][7:0]  found_amplitude;
  logic [1:0][3:0][12:0] found_peak;

  logic       swap;
  logic       fill_moving;
  logic [1:0] load_pending;
  logic [1:0] load;
  logic       sending;

  // link sender and first read stage
  logic       credit;
  logic       send_pixel;
  logic [1:0] send_beat;
  logic [1:0] send_pending;
  logic       send_start;
  logic       stage1_valid;
  logic       stage1_pixel;
  logic [4:0] stage1_word;
  logic       stage1_buffer;
  logic       stage2_buffer;

  // noise sum while writing
  logic        sum_valid;
  logic        sum_close;
  logic        sum_half;
  logic [4:0]  sum_word;
  logic [9:0]  sum_low;
  logic [9:0]  sum_high;
  logic [15:0] noise_acc;
  logic [15:0] noise_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_close <= 1'b0;
    end else begin
      sum_valid <= fill_valid;
      sum_close <= fill_close;
    end
  end

  always_ff @(posedge clk) begin
    sum_half <= fill_half;
    sum_word <= fill_word;
    sum_low <= 10'(fill_data[7:0]) + 10'(fill_data[15:8]) + 10'(fill_data[23:16]) + 10'(fill_data[31:24]);
    sum_high <= 10'(fill_data[39:32]) + 10'(fill_data[47:40]) + 10'(fill_data[55:48]) + 10'(fill_data[63:56]);
  end

  assign noise_next = (sum_word == 5'd0 ? 16'd0 : noise_acc) + 16'(sum_low) + 16'(sum_high);

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      noise_acc <= noise_next;
    end
    if (fill_valid && fill_word == 5'd31) begin
      fill_pixel_tag[fill_half] <= fill_tag;
    end
    if (sum_valid && sum_word == 5'd31) begin
      fill_noise[sum_half] <= noise_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_present <= 2'b00;
      fill_full <= 1'b0;
      fill_select <= 1'b0;
      fill_moving <= 1'b0;
      fill_release <= 1'b0;
    end else begin
      fill_release <= 1'b0;
      if (swap) begin
        fill_select <= ~fill_select;
        fill_moving <= 1'b1;
      end else if (fill_moving && (load_pending & ~load) == 2'b00) begin
        fill_present <= 2'b00;
        fill_full <= 1'b0;
        fill_moving <= 1'b0;
        fill_release <= 1'b1;
      end else begin
        if (sum_valid && sum_word == 5'd31) begin
          fill_present[sum_half] <= 1'b1;
          if (sum_half) begin
            fill_full <= 1'b1;
          end
        end
        if (sum_close) begin
          fill_full <= 1'b1;
        end
      end
    end
  end

  // pass issue
  logic       issue_valid;
  logic       issue_pixel;
  logic [4:0] issue_word;
  logic       last_pixel;
  logic [1:0] pass_ready;
  logic       pass_end;

  assign pass_ready = read_present & ~read_finished & ~read_busy;
  assign pass_end = ~issue_valid | (issue_word == 5'd31);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_pixel <= 1'b0;
      issue_word <= 5'd0;
      last_pixel <= 1'b1;
    end else begin
      if (!pass_end) begin
        issue_word <= issue_word + 5'd1;
      end else if (pass_ready[~last_pixel]) begin
        issue_valid <= 1'b1;
        issue_pixel <= ~last_pixel;
        issue_word <= 5'd0;
        last_pixel <= ~last_pixel;
      end else if (pass_ready[last_pixel]) begin
        issue_valid <= 1'b1;
        issue_pixel <= last_pixel;
        issue_word <= 5'd0;
      end else begin
        issue_valid <= 1'b0;
      end
    end
  end

  logic [1:0] pass_start;

  always_comb begin
    pass_start = 2'b00;
    if (pass_end) begin
      if (pass_ready[~last_pixel]) begin
        pass_start[~last_pixel] = 1'b1;
      end else if (pass_ready[last_pixel]) begin
        pass_start[last_pixel] = 1'b1;
      end
    end
  end

  // buffer memories
  logic [1:0][63:0] read_data;
  logic [1:0][63:0] capture;

  for (genvar i = 0; i < 2; i++) begin : g_buffer
    logic fill_role;

    assign fill_role = (fill_select == 1'(i));

    dep_sram_64x64 u_sram (
      .clk        (clk),
      .enable     (fill_role ? fill_valid : issue_valid),
      .write      (fill_role),
      .address    (fill_role ? {fill_half, fill_word} : {issue_pixel, issue_word}),
      .write_data (fill_data),
      .read_data  (read_data[i])
    );

    // capture at the macro pins, no logic ahead of the flops
    logic        capture_clk;
    logic [63:0] capture_data;

    dep_clock_gate u_capture_gate (
      .clk       (clk),
      .enable    (stage1_valid & (stage1_buffer == 1'(i))),
      .scan_en   (scan_en),
      .gated_clk (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      capture_data <= read_data[i];
    end

    assign capture[i] = capture_data;
  end

  // where the found returns fall in the word being read
  logic [3:0]      stage1_low;
  logic [3:0]      stage1_high;
  logic [3:0][2:0] stage1_offset;
  logic [3:0]      issue_low;
  logic [3:0]      issue_high;
  logic [3:0][2:0] issue_offset;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [8:0] first_bin;
      first_bin = {1'b0, found_depth[issue_pixel][i]} - 9'd3;
      issue_offset[i] = first_bin[2:0];
      issue_low[i] = found[issue_pixel][i] & (first_bin[8:3] == {1'b0, issue_word});
      issue_high[i] = found[issue_pixel][i] & (first_bin[8:3] + 6'd1 == {1'b0, issue_word});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_pixel <= issue_pixel;
    stage1_word <= issue_word;
    stage1_buffer <= ~fill_select;
    stage1_low <= issue_low;
    stage1_high <= issue_high;
    stage1_offset <= issue_offset;
  end

  // subtrahend of each bin
  logic             stage2_valid;
  logic             stage2_pixel;
  logic [4:0]       stage2_word;
  logic [7:0][11:0] stage2_sub;
  logic [7:0][11:0] subtrahend;

  logic [7:0][3:0][9:0] slot_term;
  logic [3:0][7:0][1:0] slot_weight;
  logic [3:0][9:0]      slot_triple;
  logic [15:0]          slot_template;

  assign slot_template = bank_template[read_tag[stage1_pixel].frame];

  // template shifted onto the return's bins
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      slot_triple[i] = 10'(found_amplitude[stage1_pixel][i]) + {1'b0, found_amplitude[stage1_pixel][i], 1'b0};
      for (int m = 0; m < 8; m++) begin
        logic [2:0] tap;
        tap = 3'(m) - stage1_offset[i];
        if ((stage1_low[i] && 3'(m) >= stage1_offset[i]) || (stage1_high[i] && 3'(m) < stage1_offset[i])) begin
          slot_weight[i][m] = slot_template[2*tap +: 2];
        end else begin
          slot_weight[i][m] = 2'd0;
        end
      end
    end
  end

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      for (int i = 0; i < 4; i++) begin
        case (slot_weight[i][m])
          2'd0: slot_term[m][i] = 10'd0;
          2'd1: slot_term[m][i] = 10'(found_amplitude[stage1_pixel][i]);
          2'd2: slot_term[m][i] = {1'b0, found_amplitude[stage1_pixel][i], 1'b0};
          default: slot_term[m][i] = slot_triple[i];
        endcase
      end
      subtrahend[m] = (12'(slot_term[m][0]) + 12'(slot_term[m][1])) + (12'(slot_term[m][2]) + 12'(slot_term[m][3]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_pixel <= stage1_pixel;
    stage2_word <= stage1_word;
    stage2_buffer <= stage1_buffer;
    stage2_sub <= subtrahend;
  end

  // residual, saturated at zero
  logic            stage3_valid;
  logic            stage3_pixel;
  logic [4:0]      stage3_word;
  logic [7:0][7:0] stage3_residual;
  logic [7:0][7:0] residual;
  logic [63:0]     histogram;

  assign histogram = capture[stage2_buffer];

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      logic [12:0] difference;
      difference = {5'd0, histogram[8*m +: 8]} - {1'b0, stage2_sub[m]};
      residual[m] = difference[12] ? 8'd0 : difference[7:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage3_pixel <= stage2_pixel;
    stage3_word <= stage2_word;
    stage3_residual <= residual;
  end

  // filter window around the middle word, with stage 3 as the next word
  logic            middle_valid;
  logic            middle_pixel;
  logic [4:0]      middle_word;
  logic [7:0][7:0] middle_residual;
  logic [2:0][7:0] previous_residual;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      middle_valid <= 1'b0;
    end else begin
      middle_valid <= stage3_valid;
    end
  end

  always_ff @(posedge clk) begin
    middle_pixel <= stage3_pixel;
    middle_word <= stage3_word;
    middle_residual <= stage3_residual;
    previous_residual <= middle_residual[7:5];
  end

  logic [14:0][7:0] window;
  logic [15:0]      filter_template;
  logic [7:0][11:0] partial_low;
  logic [7:0][11:0] partial_high;
  logic [7:0]       exclude;

  assign filter_template = bank_template[read_tag[middle_pixel].frame];

  // the words of a pass follow without a gap, so only words 0 and 31 see another pass beside them
  always_comb begin
    for (int x = 0; x < 3; x++) begin
      window[x] = (middle_word == 5'd0) ? 8'd0 : previous_residual[x];
    end
    for (int x = 0; x < 8; x++) begin
      window[3 + x] = middle_residual[x];
    end
    for (int x = 0; x < 4; x++) begin
      window[11 + x] = (middle_word == 5'd31) ? 8'd0 : stage3_residual[x];
    end
  end

  // tap products, three times a bin made once for all eight outputs
  logic [14:0][9:0]    window_triple;
  logic [7:0][7:0][9:0] tap_term;

  always_comb begin
    for (int x = 0; x < 15; x++) begin
      window_triple[x] = 10'(window[x]) + {1'b0, window[x], 1'b0};
    end
    for (int m = 0; m < 8; m++) begin
      for (int j = 0; j < 8; j++) begin
        case (filter_template[2*j +: 2])
          2'd0: tap_term[m][j] = 10'd0;
          2'd1: tap_term[m][j] = 10'(window[m + j]);
          2'd2: tap_term[m][j] = {1'b0, window[m + j], 1'b0};
          default: tap_term[m][j] = window_triple[m + j];
        endcase
      end
      partial_low[m] = (12'(tap_term[m][0]) + 12'(tap_term[m][1])) + (12'(tap_term[m][2]) + 12'(tap_term[m][3]));
      partial_high[m] = (12'(tap_term[m][4]) + 12'(tap_term[m][5])) + (12'(tap_term[m][6]) + 12'(tap_term[m][7]));
    end
  end

  // bins already found are left out of the search
  always_comb begin
    for (int m = 0; m < 8; m++) begin
      exclude[m] = 1'b0;
      for (int i = 0; i < 4; i++) begin
        if (found[middle_pixel][i] && found_depth[middle_pixel][i] == {middle_word, 3'(m)}) begin
          exclude[m] = 1'b1;
        end
      end
    end
  end

  logic             filter_valid;
  logic             filter_pixel;
  logic [4:0]       filter_word;
  logic [7:0][11:0] filter_low;
  logic [7:0][11:0] filter_high;
  logic [7:0]       filter_exclude;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filter_valid <= 1'b0;
    end else begin
      filter_valid <= middle_valid;
    end
  end

  always_ff @(posedge clk) begin
    filter_pixel <= middle_pixel;
    filter_word <= middle_word;
    filter_low <= partial_low;
    filter_high <= partial_high;
    filter_exclude <= exclude;
  end

  // filter sum and first level of the peak search, lower bin on a tie
  logic [7:0][12:0] filtered;
  logic [3:0][12:0] pair_value;
  logic [3:0][2:0]  pair_bin;

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      filtered[m] = filter_exclude[m] ? 13'd0 : 13'(filter_low[m]) + 13'(filter_high[m]);
    end
    for (int k = 0; k < 4; k++) begin
      if (filtered[2*k + 1] > filtered[2*k]) begin
        pair_value[k] = filtered[2*k + 1];
        pair_bin[k] = 3'(2*k + 1);
      end else begin
        pair_value[k] = filtered[2*k];
        pair_bin[k] = 3'(2*k);
      end
    end
  end

  logic             search_valid;
  logic             search_pixel;
  logic [4:0]       search_word;
  logic [3:0][12:0] search_value;
  logic [3:0][2:0]  search_bin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_valid <= 1'b0;
    end else begin
      search_valid <= filter_valid;
    end
  end

  always_ff @(posedge clk) begin
    search_pixel <= filter_pixel;
    search_word <= filter_word;
    search_value <= pair_value;
    search_bin <= pair_bin;
  end

  // peak of the word
  logic [12:0] quad_value_low;
  logic [2:0]  quad_bin_low;
  logic [12:0] quad_value_high;
  logic [2:0]  quad_bin_high;
  logic [12:0] word_value;
  logic [2:0]  word_bin;

  always_comb begin
    if (search_value[1] > search_value[0]) begin
      quad_value_low = search_value[1];
      quad_bin_low = search_bin[1];
    end else begin
      quad_value_low = search_value[0];
      quad_bin_low = search_bin[0];
    end
    if (search_value[3] > search_value[2]) begin
      quad_value_high = search_value[3];
      quad_bin_high = search_bin[3];
    end else begin
      quad_value_high = search_value[2];
      quad_bin_high = search_bin[2];
    end
    if (quad_value_high > quad_value_low) begin
      word_value = quad_value_high;
      word_bin = quad_bin_high;
    end else begin
      word_value = quad_value_low;
      word_bin = quad_bin_low;
    end
  end

  logic        peak_valid;
  logic        peak_pixel;
  logic [4:0]  peak_word;
  logic [12:0] peak_word_value;
  logic [7:0]  peak_word_bin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_valid <= 1'b0;
    end else begin
      peak_valid <= search_valid;
    end
  end

  always_ff @(posedge clk) begin
    peak_pixel <= search_pixel;
    peak_word <= search_word;
    peak_word_value <= word_value;
    peak_word_bin <= {search_word, word_bin};
  end

  // running peak of the pass
  logic [12:0] best_value;
  logic [7:0]  best_bin;
  logic [12:0] best_next_value;
  logic [7:0]  best_next_bin;

  always_comb begin
    if (peak_word == 5'd0 || peak_word_value > best_value) begin
      best_next_value = peak_word_value;
      best_next_bin = peak_word_bin;
    end else begin
      best_next_value = best_value;
      best_next_bin = best_bin;
    end
  end

  logic        decide_valid;
  logic        decide_pixel;
  logic [12:0] decide_peak;
  logic [7:0]  decide_depth;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decide_valid <= 1'b0;
    end else begin
      decide_valid <= peak_valid & (peak_word == 5'd31);
    end
  end

  always_ff @(posedge clk) begin
    if (peak_valid) begin
      best_value <= best_next_value;
      best_bin <= best_next_bin;
    end
    decide_pixel <= peak_pixel;
    decide_peak <= best_next_value;
    decide_depth <= best_next_bin;
  end

  // threshold of the pass, shift and add from the noise sum at its start
  logic        threshold_busy;
  logic [3:0]  threshold_count;
  logic        threshold_pixel;
  logic [12:0] threshold_factor;
  logic [12:0] threshold_high;
  logic [15:0] threshold_low;
  logic [13:0] threshold_sum;
  logic        threshold_done;

  assign threshold_sum = {1'b0, threshold_high} + (threshold_low[0] ? {1'b0, threshold_factor} : 14'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold_busy <= 1'b0;
      threshold_count <= 4'd0;
      threshold_done <= 1'b0;
    end else begin
      threshold_done <= threshold_busy & (threshold_count == 4'd15);
      if (issue_valid && issue_word == 5'd0) begin
        threshold_busy <= 1'b1;
        threshold_count <= 4'd0;
      end else if (threshold_busy) begin
        threshold_count <= threshold_count + 4'd1;
        if (threshold_count == 4'd15) begin
          threshold_busy <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid && issue_word == 5'd0) begin
      threshold_pixel <= issue_pixel;
      threshold_factor <= bank_noise_sum[read_tag[issue_pixel].frame];
      threshold_high <= 13'd0;
      threshold_low <= read_noise[issue_pixel];
    end else if (threshold_busy) begin
      threshold_high <= threshold_sum[13:1];
      threshold_low <= {threshold_sum[0], threshold_low[15:1]};
    end
    if (threshold_done) begin
      read_threshold[threshold_pixel] <= {threshold_high, threshold_low[15:12]};
    end
  end

  // return test, then the amplitude product bit by bit
  logic        product_busy;
  logic [3:0]  product_count;
  logic        decide3_valid;
  logic        decide3_pixel;
  logic        decide3_found;
  logic [12:0] decide3_peak;
  logic [7:0]  decide3_depth;
  logic [12:0] product_high;
  logic [12:0] product_low;
  logic [13:0] product_sum;
  logic [13:0] rounded;
  logic [7:0]  amplitude;
  logic [12:0] decide_norm;

  assign decide_norm = bank_norm[read_tag[decide_pixel].frame];
  assign product_sum = {1'b0, product_high} + (product_low[0] ? {1'b0, decide3_peak} : 14'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_busy <= 1'b0;
      product_count <= 4'd0;
      decide3_valid <= 1'b0;
    end else begin
      decide3_valid <= product_busy & (product_count == 4'd12);
      if (decide_valid) begin
        product_busy <= 1'b1;
        product_count <= 4'd0;
      end else if (product_busy) begin
        product_count <= product_count + 4'd1;
        if (product_count == 4'd12) begin
          product_busy <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decide_valid) begin
      decide3_pixel <= decide_pixel;
      decide3_found <= (decide_peak != 13'd0) && ({4'd0, decide_peak} >= read_threshold[decide_pixel]);
      decide3_peak <= decide_peak;
      decide3_depth <= decide_depth;
      product_high <= 13'd0;
      product_low <= decide_norm;
    end else if (product_busy) begin
      product_high <= product_sum[13:1];
      product_low <= {product_sum[0], product_low[12:1]};
    end
  end

  // rounded to the nearest, saturated at 255
  assign rounded = {product_high, product_low[12]} + 14'(product_low[11]);
  assign amplitude = (rounded[13:8] != 6'd0) ? 8'd255 : rounded[7:0];

  // record the return
  logic [1:0] return_slot;
  logic       last_pass;

  assign return_slot = read_pass[decide3_pixel][1:0];
  assign last_pass = (read_pass[decide3_pixel] == 3'(PASSES - 1));

  for (genvar p = 0; p < 2; p++) begin : g_pixel
    for (genvar i = 0; i < 4; i++) begin : g_slot
      logic slot_clk;
      logic slot_write;

      assign slot_write = decide3_valid & decide3_found & (decide3_pixel == 1'(p)) & (return_slot == 2'(i));

      dep_clock_gate u_slot_gate (
        .clk       (clk),
        .enable    (slot_write),
        .scan_en   (scan_en),
        .gated_clk (slot_clk)
      );

      logic [7:0]  depth;
      logic [7:0]  return_amplitude;
      logic [12:0] peak;

      always_ff @(posedge slot_clk) begin
        depth <= decide3_depth;
        return_amplitude <= amplitude;
        peak <= decide3_peak;
      end

      assign found_depth[p][i] = depth;
      assign found_amplitude[p][i] = return_amplitude;
      assign found_peak[p][i] = peak;
    end
  end

  // noise sum reduced by the return
  logic        decide4_valid;
  logic        decide4_pixel;
  logic        decide4_found;
  logic [7:0]  decide4_amplitude;
  logic        decide5_valid;
  logic        decide5_pixel;
  logic        decide5_found;
  logic [12:0] decide5_removed;
  logic [4:0]  decide4_sum;

  assign decide4_sum = bank_sum[read_tag[decide4_pixel].frame];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decide4_valid <= 1'b0;
      decide5_valid <= 1'b0;
    end else begin
      decide4_valid <= decide3_valid;
      decide5_valid <= decide4_valid;
    end
  end

  always_ff @(posedge clk) begin
    decide4_pixel <= decide3_pixel;
    decide4_found <= decide3_found;
    decide4_amplitude <= amplitude;
    decide5_pixel <= decide4_pixel;
    decide5_found <= decide4_found;
    decide5_removed <= 13'(decide4_amplitude) * 13'(decide4_sum);
  end

  // per-pixel control of the read pair
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_present <= 2'b00;
      read_finished <= 2'b00;
      read_busy <= 2'b00;
      read_sent <= 2'b00;
      read_last <= 2'b00;
      read_pass <= '0;
      found <= '0;
      load_pending <= 2'b00;
    end else begin
      if (swap) begin
        load_pending <= fill_present;
      end else begin
        load_pending <= load_pending & ~load;
      end
      for (int p = 0; p < 2; p++) begin
        if (load[p]) begin
          read_present[p] <= 1'b1;
          read_finished[p] <= 1'b0;
          read_sent[p] <= 1'b0;
          read_last[p] <= 1'b0;
          read_pass[p] <= 3'd0;
          found[p] <= 4'd0;
        end
      end
      read_busy <= read_busy | pass_start;
      for (int p = 0; p < 2; p++) begin
        if (pass_start[p] && read_pass[p] == 3'(PASSES - 1)) begin
          read_last[p] <= 1'b1;
        end
      end
      if (decide3_valid) begin
        read_pass[decide3_pixel] <= read_pass[decide3_pixel] + 3'd1;
        if (decide3_found) begin
          found[decide3_pixel][return_slot] <= 1'b1;
        end
        if (!decide3_found || last_pass) begin
          read_finished[decide3_pixel] <= 1'b1;
        end
      end
      if (decide5_valid) begin
        read_busy[decide5_pixel] <= 1'b0;
      end
      if (sending && send_beat == 2'd3) begin
        read_sent[send_pixel] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (load[p]) begin
        read_tag[p] <= fill_pixel_tag[p];
        read_noise[p] <= fill_noise[p];
      end
    end
    if (decide5_valid && decide5_found) begin
      read_noise[decide5_pixel] <= (read_noise[decide5_pixel] > 16'(decide5_removed))
                                 ? read_noise[decide5_pixel] - 16'(decide5_removed) : 16'd0;
    end
  end

  // The buffers swap once the read pair has issued its last pass, and each new pixel takes over its
  // slot when the old one has been sent. The new pair then streams while the old decisions finish.
  logic [1:0] reads_over;
  logic [1:0] slot_free;

  assign reads_over = ~read_present | read_finished | read_last;
  assign slot_free = ~read_present | (read_sent & ~read_busy);
  assign swap = fill_full & ~fill_moving & ~issue_valid & (reads_over == 2'b11);
  assign load = load_pending & slot_free;

  // link to the store, one pixel a credit

  assign send_pending = read_present & read_finished & ~read_sent;
  assign send_start = ~sending & credit & (send_pending != 2'b00);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit <= 1'b1;
      sending <= 1'b0;
      send_pixel <= 1'b0;
      send_beat <= 2'd0;
      link <= '0;
    end else begin
      credit <= (credit & ~send_start) | link_credit;
      if (send_start) begin
        sending <= 1'b1;
        send_pixel <= ~send_pending[0];
        send_beat <= 2'd0;
      end else if (sending) begin
        send_beat <= send_beat + 2'd1;
        if (send_beat == 2'd3) begin
          sending <= 1'b0;
        end
      end
      link.valid <= sending;
      link.beat <= send_beat;
      link.spare <= 1'b0;
      link.tag_part <= read_tag[send_pixel][4*send_beat +: 4];
      link.candidate.valid <= sending & found[send_pixel][send_beat];
      link.candidate.survivor <= 1'b0;
      link.candidate.depth <= found[send_pixel][send_beat] ? found_depth[send_pixel][send_beat] : 8'd0;
      link.candidate.amplitude <= found[send_pixel][send_beat] ? found_amplitude[send_pixel][send_beat] : 8'd0;
      link.candidate.peak <= found[send_pixel][send_beat] ? found_peak[send_pixel][send_beat] : 13'd0;
      link.candidate.spare <= 1'b0;
    end
  end

  // invariants
  property credit_returned_once;
    @(posedge clk) disable iff (!rst_n) link_credit |-> !credit;
  endproperty
  assert property (credit_returned_once);

  property return_never_found_twice;
    @(posedge clk) disable iff (!rst_n)
      (decide3_valid && decide3_found) |->
        !((found[decide3_pixel][0] && found_depth[decide3_pixel][0] == decide3_depth)
       || (found[decide3_pixel][1] && found_depth[decide3_pixel][1] == decide3_depth)
       || (found[decide3_pixel][2] && found_depth[decide3_pixel][2] == decide3_depth)
       || (found[decide3_pixel][3] && found_depth[decide3_pixel][3] == decide3_depth));
  endproperty
  assert property (return_never_found_twice);

  property pass_only_on_present_pixel;
    @(posedge clk) disable iff (!rst_n) issue_valid |-> read_present[issue_pixel] && read_busy[issue_pixel];
  endproperty
  assert property (pass_only_on_present_pixel);

  property no_pass_on_a_slot_being_replaced;
    @(posedge clk) disable iff (!rst_n) (pass_start & (load_pending | {2{swap}})) == 2'b00;
  endproperty
  assert property (no_pass_on_a_slot_being_replaced);

  property fill_only_when_open;
    @(posedge clk) disable iff (!rst_n) fill_valid |-> !fill_full;
  endproperty
  assert property (fill_only_when_open);

  property link_beats_in_order;
    @(posedge clk) disable iff (!rst_n) (link.valid && link.beat != 2'd3) |=> link.valid && (link.beat == $past(link.beat) + 2'd1);
  endproperty
  assert property (link_beats_in_order);

endmodule
