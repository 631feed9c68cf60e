module dep_store
  import dep_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  // lane links
  input  dep_link_t      link [LANES],
  output logic [LANES-1:0] link_credit,

  // column loads of the relink
  input  logic           load_valid,
  input  logic [2:0]     load_slot,
  input  logic [4:0]     load_column,
  input  logic [2:0]     load_tag,
  output logic           load_data_valid,
  output logic [2:0]     load_data_tag,
  output dep_candidate_t load_data [4],

  // survivor write-back
  input  logic           writeback_valid,
  input  logic [2:0]     writeback_slot,
  input  logic [4:0]     writeback_column,
  input  logic [3:0]     writeback_survivor,

  // slot release
  input  logic           release_valid,
  input  logic [2:0]     release_slot,

  // ring state
  output logic [7:0]     slot_owned,
  output logic [7:0]     slot_owner_frame,
  output logic [6:0]     slot_owner_row [8],
  output logic [31:0]    pixel_written [8]
);

  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;

  dep_link_t              link_entry [LANES];
  dep_candidate_t         receive_candidate [LANES][4];
  dep_tag_t               receive_tag [LANES];
  logic [LANES-1:0]       receive_full;
  logic [LANES-1:0]       lane_admitted;
  logic [LANES-1:0]       lane_grant;
  logic [LANE_BITS-1:0]   lane_winner;
  dep_tag_t               winner_tag;
  logic                   lane_any;
  logic [LANE_BITS-1:0]   round_robin;
  logic                   pick_valid;
  logic [LANE_BITS-1:0]   pick_lane;
  dep_tag_t               pick_tag;
  dep_candidate_t         pick_candidate [4];

  logic                   writeback_pending;
  logic [2:0]             writeback_pending_slot;
  logic [4:0]             writeback_pending_column;
  logic [3:0]             writeback_pending_survivor;

  logic                   grant_load;
  logic                   grant_writeback;
  logic                   grant_write;

  logic [1:0]             command_enable;
  logic [1:0]             command_write;
  logic [1:0]             command_full;
  logic [7:0]             command_address [2];
  logic [63:0]            command_data [2];
  logic [63:0]            command_mask [2];
  logic [63:0]            write_data_next [2];
  logic                   data_clk;

  logic [63:0]            read_data [2];
  logic [61:0]            captured [2];
  logic                   read_stage1;
  logic                   read_stage2;
  logic [2:0]             read_tag1;
  logic [2:0]             read_tag2;
  logic                   capture_clk;

  // link entry registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int l = 0; l < LANES; l++) begin
        link_entry[l] <= '0;
      end
    end else begin
      for (int l = 0; l < LANES; l++) begin
        link_entry[l] <= link[l];
      end
    end
  end

  // receive buffers, one pixel a lane
  for (genvar l = 0; l < LANES; l++) begin : g_receive
    for (genvar b = 0; b < 4; b++) begin : g_beat
      logic beat_clk;

      dep_clock_gate u_beat_gate (
        .clk       (clk),
        .enable    (link_entry[l].valid && (link_entry[l].beat == 2'(b))),
        .scan_en   (scan_en),
        .gated_clk (beat_clk)
      );

      dep_candidate_t beat_candidate;
      logic [3:0]     beat_tag;

      always_ff @(posedge beat_clk or negedge rst_n) begin
        if (!rst_n) begin
          beat_candidate <= '0;
          beat_tag <= '0;
        end else begin
          beat_candidate <= link_entry[l].candidate;
          beat_tag <= link_entry[l].tag_part;
        end
      end

      assign receive_candidate[l][b] = beat_candidate;
      assign receive_tag[l][4*b +: 4] = beat_tag;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        receive_full[l] <= 1'b0;
      end else if (link_entry[l].valid && (link_entry[l].beat == 2'd3)) begin
        receive_full[l] <= 1'b1;
      end else if (lane_grant[l]) begin
        receive_full[l] <= 1'b0;
      end
    end

    // A free slot goes to the first row that writes into it. Rows eight apart share a
    // slot, and no pixel in flight runs eight rows ahead of the oldest row still unwritten.
    always_comb begin
      lane_admitted[l] = receive_full[l];
      if (slot_owned[receive_tag[l].slot]) begin
        if (slot_owner_frame[receive_tag[l].slot] != receive_tag[l].frame) begin
          lane_admitted[l] = 1'b0;
        end
        if (slot_owner_row[receive_tag[l].slot] != receive_tag[l].row) begin
          lane_admitted[l] = 1'b0;
        end
      end
      if (release_valid && (release_slot == receive_tag[l].slot)) begin
        lane_admitted[l] = 1'b0;
      end
    end
  end

  // access arbiter: column loads, then write-back, then lanes in turn
  assign grant_load = load_valid;
  assign grant_writeback = !load_valid && writeback_pending;

  // first admitted lane from the pointer on, else the lowest admitted lane
  always_comb begin
    lane_winner = '0;
    lane_any = 1'b0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (lane_admitted[l]) begin
        lane_winner = LANE_BITS'(l);
        lane_any = 1'b1;
      end
    end
    for (int l = LANES - 1; l >= 0; l--) begin
      if (lane_admitted[l] && (l >= int'(round_robin))) begin
        lane_winner = LANE_BITS'(l);
      end
    end
  end

  // lane index muxes with constant indices, so no read falls past the last lane
  always_comb begin
    winner_tag = '0;
    for (int l = 0; l < LANES; l++) begin
      if (lane_winner == LANE_BITS'(l)) begin
        winner_tag = receive_tag[l];
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      pick_candidate[b] = '0;
      for (int l = 0; l < LANES; l++) begin
        if (pick_lane == LANE_BITS'(l)) begin
          pick_candidate[b] = receive_candidate[l][b];
        end
      end
    end
  end

  // a lane is picked one cycle ahead of its write to keep the ring lookup off the port
  assign grant_write = pick_valid && !load_valid && !writeback_pending;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_grant[l] = grant_write && (pick_lane == LANE_BITS'(l));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      pick_lane <= '0;
      pick_tag <= '0;
      round_robin <= '0;
      link_credit <= '0;
    end else begin
      link_credit <= lane_grant;
      if (!pick_valid && lane_any) begin
        pick_valid <= 1'b1;
        pick_lane <= lane_winner;
        pick_tag <= winner_tag;
        if (int'(lane_winner) == LANES - 1) begin
          round_robin <= '0;
        end else begin
          round_robin <= lane_winner + 1'b1;
        end
      end else if (grant_write) begin
        pick_valid <= 1'b0;
      end
    end
  end

  // write-back waits here while a column load takes the port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writeback_pending <= 1'b0;
      writeback_pending_slot <= '0;
      writeback_pending_column <= '0;
      writeback_pending_survivor <= '0;
    end else if (writeback_valid) begin
      writeback_pending <= 1'b1;
      writeback_pending_slot <= writeback_slot;
      writeback_pending_column <= writeback_column;
      writeback_pending_survivor <= writeback_survivor;
    end else if (grant_writeback) begin
      writeback_pending <= 1'b0;
    end
  end

  // memory commands, one register set beside each macro
  always_comb begin
    write_data_next[0] = {pick_candidate[1], pick_candidate[0]};
    write_data_next[1] = {pick_candidate[3], pick_candidate[2]};
    if (grant_writeback) begin
      write_data_next[0] = '0;
      write_data_next[1] = '0;
      write_data_next[0][30] = writeback_pending_survivor[0];
      write_data_next[0][62] = writeback_pending_survivor[1];
      write_data_next[1][30] = writeback_pending_survivor[2];
      write_data_next[1][62] = writeback_pending_survivor[3];
    end
  end

  dep_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (grant_writeback || grant_write),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  for (genvar m = 0; m < 2; m++) begin : g_memory
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        command_enable[m] <= 1'b0;
        command_write[m] <= 1'b0;
        command_full[m] <= 1'b0;
        command_address[m] <= '0;
      end else begin
        command_enable[m] <= grant_load || grant_writeback || grant_write;
        command_write[m] <= grant_writeback || grant_write;
        if (grant_load) begin
          command_address[m] <= {load_slot, load_column};
        end else if (grant_writeback) begin
          command_address[m] <= {writeback_pending_slot, writeback_pending_column};
          command_full[m] <= 1'b0;
        end else if (grant_write) begin
          command_address[m] <= {pick_tag.slot, pick_tag.column};
          command_full[m] <= 1'b1;
        end
      end
    end

    always_ff @(posedge data_clk or negedge rst_n) begin
      if (!rst_n) begin
        command_data[m] <= '0;
      end else begin
        command_data[m] <= write_data_next[m];
      end
    end

    // survivor bits are written in both kinds of write
    always_comb begin
      command_mask[m] = {64{command_full[m]}};
      command_mask[m][30] = 1'b1;
      command_mask[m][62] = 1'b1;
    end

    dep_sram_256x64 u_sram (
      .clk        (clk),
      .enable     (command_enable[m]),
      .write      (command_write[m]),
      .address    (command_address[m]),
      .write_data (command_data[m]),
      .write_mask (command_mask[m]),
      .read_data  (read_data[m])
    );

    // read data goes straight into the capture register
    always_ff @(posedge capture_clk or negedge rst_n) begin
      if (!rst_n) begin
        captured[m] <= '0;
      end else begin
        captured[m] <= {read_data[m][63:33], read_data[m][31:1]};
      end
    end
  end

  dep_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (read_stage2),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
      read_tag1 <= '0;
      read_tag2 <= '0;
      load_data_valid <= 1'b0;
      load_data_tag <= '0;
    end else begin
      read_stage1 <= grant_load;
      read_stage2 <= read_stage1;
      load_data_valid <= read_stage2;
      if (grant_load) begin
        read_tag1 <= load_tag;
      end
      read_tag2 <= read_tag1;
      load_data_tag <= read_tag2;
    end
  end

  always_comb begin
    load_data[0] = {captured[0][30:0], 1'b0};
    load_data[1] = {captured[0][61:31], 1'b0};
    load_data[2] = {captured[1][30:0], 1'b0};
    load_data[3] = {captured[1][61:31], 1'b0};
  end

  // slot owners and written flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_owned <= '0;
      slot_owner_frame <= '0;
      for (int s = 0; s < 8; s++) begin
        slot_owner_row[s] <= '0;
        pixel_written[s] <= '0;
      end
    end else begin
      if (release_valid) begin
        slot_owned[release_slot] <= 1'b0;
        pixel_written[release_slot] <= '0;
      end
      if (grant_write) begin
        slot_owned[pick_tag.slot] <= 1'b1;
        slot_owner_frame[pick_tag.slot] <= pick_tag.frame;
        slot_owner_row[pick_tag.slot] <= pick_tag.row;
        pixel_written[pick_tag.slot][pick_tag.column] <= 1'b1;
      end
    end
  end

  // a write lands only in a slot that is free or held by its own row
  logic write_admitted;

  assign write_admitted = !slot_owned[pick_tag.slot]
                          || ((slot_owner_frame[pick_tag.slot] == pick_tag.frame)
                              && (slot_owner_row[pick_tag.slot] == pick_tag.row));

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!grant_write || write_admitted);
      assert (!grant_write || !release_valid || (release_slot != pick_tag.slot));
      assert (!grant_write || !pixel_written[pick_tag.slot][pick_tag.column]);
      assert (!grant_load || pixel_written[load_slot][load_column]);
      assert (!writeback_valid || pixel_written[writeback_slot][writeback_column]);
      assert (!writeback_valid || !writeback_pending || grant_writeback);
      assert (!grant_load || !writeback_pending
              || ({load_slot, load_column} != {writeback_pending_slot, writeback_pending_column}));
      for (int l = 0; l < LANES; l++) begin
        assert (!link_entry[l].valid || !receive_full[l]);
      end
    end
  end

endmodule
