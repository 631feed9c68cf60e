`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int CLK_CHAINS = 7;
  localparam int MARGIN = 128;
  localparam int MAX_CYCLES = 16384;
  localparam real PERIOD_NS = 40.0;

  // ports
  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        hresetn = 1'b1;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        hist_ready;
  logic        ret_valid;
  logic        ret_last;
  logic [63:0] ret_data;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;

  dalyan_dep u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hist_valid    (1'b0),
    .hist_ready    (hist_ready),
    .hist_sof      (1'b0),
    .hist_data     (64'd0),
    .ret_valid     (ret_valid),
    .ret_ready     (1'b0),
    .ret_last      (ret_last),
    .ret_data      (ret_data),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hready    (1'b1),
    .ahb_hwdata    (32'd0),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  int expected_length [CHAINS];
  int scan_flops;
  bit shifted [CHAINS][MAX_CYCLES];
  bit observed [CHAINS][MAX_CYCLES];
  int cycles [CHAINS];
  int failures = 0;

  // a flush of 0011, a lone one, a lone zero, then a pseudo-random tail seeded by chain
  function automatic void make_pattern(input int chain, input int length);
    logic [31:0] state;
    state = 32'h9E37_79B9 * (chain + 1);
    for (int t = 0; t < length; t++) begin
      if (t < 16) begin
        shifted[chain][t] = t[1];
      end else if (t < 32) begin
        shifted[chain][t] = (t == 16 + (chain % 16));
      end else if (t < 48) begin
        shifted[chain][t] = (t != 32 + (chain % 16));
      end else begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        shifted[chain][t] = state[0];
      end
    end
  endfunction

  // smallest delay at which every later output bit repeats the input
  function automatic int measured_length(input int chain);
    for (int delay = 0; delay <= cycles[chain] - MARGIN; delay++) begin
      bit match = 1'b1;
      for (int t = delay; t < cycles[chain]; t++) begin
        if (observed[chain][t] != shifted[chain][t - delay]) begin
          match = 1'b0;
          break;
        end
      end
      if (match) begin
        return delay;
      end
    end
    return -1;
  endfunction

  // one shift cycle: drive scan_in and sample scan_out, then pulse the clock
  task automatic shift_cycle(input bit on_hclk, input int t);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ((chain == CLK_CHAINS) == on_hclk && t < cycles[chain]) begin
        observed[chain][t] = scan_out[chain];
        scan_in[chain] = shifted[chain][t];
      end
    end
    #(PERIOD_NS / 2);
    if (on_hclk) begin
      hclk = 1'b1;
    end else begin
      clk = 1'b1;
    end
    #(PERIOD_NS / 4);
    hclk = 1'b0;
    clk = 1'b0;
    #(PERIOD_NS / 4);
  endtask

  initial begin
    int clk_cycles;
    int hclk_cycles;
    int total;

    // expected lengths come from the netlist, unknown ones as -1
    if (!$value$plusargs("scan_flops=%d", scan_flops)) begin
      $fatal(1, "no +scan_flops given");
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      name = $sformatf("chain%0d_length=%%d", chain);
      if (!$value$plusargs(name, expected_length[chain])) begin
        $fatal(1, "no +chain%0d_length given", chain);
      end
    end

    // each chain shifts its own length twice plus the margin, so that the whole pattern comes out
    clk_cycles = MARGIN;
    hclk_cycles = MARGIN;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int needed;
      needed = 2 * (expected_length[chain] < 0 ? scan_flops / CHAINS : expected_length[chain]) + MARGIN;
      if (chain == CLK_CHAINS) begin
        hclk_cycles = needed;
      end else if (needed > clk_cycles) begin
        clk_cycles = needed;
      end
    end
    if (clk_cycles > MAX_CYCLES || hclk_cycles > MAX_CYCLES) begin
      $fatal(1, "chains longer than %0d cycles", MAX_CYCLES / 2);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      cycles[chain] = chain == CLK_CHAINS ? hclk_cycles : clk_cycles;
      make_pattern(chain, cycles[chain]);
    end

    // shift mode: clk chains first, then the hclk chain, never both clocks at once
    #(PERIOD_NS);
    for (int t = 0; t < clk_cycles; t++) begin
      shift_cycle(1'b0, t);
    end
    for (int t = 0; t < hclk_cycles; t++) begin
      shift_cycle(1'b1, t);
    end

    // compare
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int wrong;
      int first_wrong;
      length = measured_length(chain);
      wrong = 0;
      first_wrong = -1;
      if (expected_length[chain] >= 0) begin
        for (int t = expected_length[chain]; t < cycles[chain]; t++) begin
          if (observed[chain][t] != shifted[chain][t - expected_length[chain]]) begin
            wrong++;
            if (first_wrong < 0) begin
              first_wrong = t - expected_length[chain];
            end
          end
        end
      end
      $display("chain %0d  %-4s  netlist %5d flops  shift %5d flops  %0d bits compared, %0d wrong",
               chain, chain == CLK_CHAINS ? "hclk" : "clk", expected_length[chain], length,
               expected_length[chain] >= 0 ? cycles[chain] - expected_length[chain] : 0, wrong);
      if (expected_length[chain] < 0) begin
        $display("FAIL chain %0d: the netlist trace found no chain from scan_in[%0d] to scan_out[%0d]",
                 chain, chain, chain);
        failures++;
      end else if (wrong > 0) begin
        $display("FAIL chain %0d: %0d wrong bits, the first at pattern bit %0d", chain, wrong, first_wrong);
        failures++;
      end
      if (length < 0) begin
        $display("FAIL chain %0d: scan_out never repeats the shifted pattern", chain);
        failures++;
      end else if (length != expected_length[chain]) begin
        $display("FAIL chain %0d: shifts through %0d flops, the netlist holds %0d", chain, length,
                 expected_length[chain]);
        failures++;
      end else begin
        total += length;
      end
    end

    // every scan flop lies on one chain
    if (total != scan_flops) begin
      $display("FAIL chains shift through %0d flops, the netlist has %0d scan flops", total, scan_flops);
      failures++;
    end

    if (failures > 0) begin
      $fatal(1, "scan shift: %0d failures", failures);
    end
    $display("PASS scan shift: %0d flops in %0d chains", total, CHAINS);
    $finish;
  end

endmodule
