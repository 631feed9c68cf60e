`timescale 1ns / 1ps

module reset_x_tb;

  localparam real CLK_PERIOD_NS = 7.14;
  localparam real HCLK_PERIOD_NS = 20.0;
  localparam int RESET_CLK_CYCLES = 8;
  localparam int RESET_HCLK_CYCLES = 4;
  localparam real RESET_NS = RESET_CLK_CYCLES * CLK_PERIOD_NS > RESET_HCLK_CYCLES * HCLK_PERIOD_NS ?
                             RESET_CLK_CYCLES * CLK_PERIOD_NS : RESET_HCLK_CYCLES * HCLK_PERIOD_NS;
  localparam int RUN_HCLK_CYCLES = 300;
  localparam real TIMEOUT_NS = 20000.0;
  localparam int REPORT_LIMIT = 10;
  // identifier of the level under test, defined by the file list from its register bank
  localparam logic [31:0] BLOCK_ID = `LEVEL_ID;

  // ports
  logic        clk = 1'b0;
  logic        rst_n;
  logic        hist_valid = 1'b0;
  logic        hist_ready;
  logic        hist_sof = 1'b0;
  logic [63:0] hist_data = '0;
  logic        ret_valid;
  logic        ret_ready = 1'b1;
  logic        ret_last;
  logic [63:0] ret_data;
  logic        hclk = 1'b0;
  logic        hresetn;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic        ahb_hready = 1'b1;
  logic [31:0] ahb_hwdata = '0;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  dalyan_dep u_dut (.*);

  always #(CLK_PERIOD_NS / 2) clk = !clk;

  // the last hclk edge inside the reset falls 1 ns before its release
  initial begin
    #(RESET_NS - (RESET_HCLK_CYCLES - 1) * HCLK_PERIOD_NS - 1.0);
    forever begin
      hclk = 1'b1;
      #(HCLK_PERIOD_NS / 2);
      hclk = 1'b0;
      #(HCLK_PERIOD_NS / 2);
    end
  end

  bit checking = 1'b0;
  int unknowns = 0;
  int clk_samples = 0;
  int hclk_samples = 0;
  int issued = 0;
  int reads = 0;
  int id_reads = 0;

  task automatic unknown(input string name, input string value);
    unknowns++;
    if (unknowns <= REPORT_LIMIT) begin
      $display("FAIL %t: %s is %s", $realtime, name, value);
    end
  endtask

  // core outputs at every clk edge
  always @(posedge clk) begin
    if (checking) begin
      clk_samples++;
      if ($isunknown(hist_ready)) unknown("hist_ready", $sformatf("%b", hist_ready));
      if ($isunknown(ret_valid)) unknown("ret_valid", $sformatf("%b", ret_valid));
      if ($isunknown(ret_last)) unknown("ret_last", $sformatf("%b", ret_last));
    end
  end

  // AHB outputs at every hclk edge, read data where a read data phase ends
  bit read_pending = 1'b0;
  logic [11:0] read_address;

  always @(posedge hclk) begin
    if (checking) begin
      hclk_samples++;
      if ($isunknown(ahb_hreadyout)) unknown("ahb_hreadyout", $sformatf("%b", ahb_hreadyout));
      if ($isunknown(ahb_hresp)) unknown("ahb_hresp", $sformatf("%b", ahb_hresp));
      if (read_pending && ahb_hreadyout === 1'b1) begin
        reads++;
        if ($isunknown(ahb_hrdata)) begin
          unknown($sformatf("ahb_hrdata of a read from 0x%03h", read_address), $sformatf("%h", ahb_hrdata));
        end
        if (read_address == 12'h000) begin
          id_reads++;
          if (ahb_hrdata !== BLOCK_ID) begin
            $display("FAIL %t: the block identifier reads 0x%08h, expected 0x%08h", $realtime, ahb_hrdata, BLOCK_ID);
            unknowns++;
          end
        end
        read_pending = 1'b0;
      end
    end
    if (ahb_hsel && ahb_htrans[1] && !ahb_hwrite && ahb_hready && ahb_hreadyout === 1'b1) begin
      read_pending = 1'b1;
      read_address = ahb_haddr;
    end
  end

  // one read, its address phase driven just after an hclk edge
  task automatic ahb_read(input logic [11:0] address);
    issued++;
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= 1'b0;
    ahb_haddr <= address;
    @(posedge hclk);
    while (ahb_hreadyout !== 1'b1) @(posedge hclk);
    #1;
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
  endtask

  initial begin
    #(TIMEOUT_NS);
    $fatal(1, "reset: no end after %0.0f ns", TIMEOUT_NS);
  end

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge hclk);
    #1;
  endtask

  initial begin
    $timeformat(-9, 2, " ns", 0);

    // both resets from the start, each at its minimum length
    rst_n = 1'b0;
    hresetn = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    hresetn = 1'b1;
    checking = 1'b1;
    $display("resets held for %t", $realtime);

    // a read in the first cycle after the reset, then idle time and reads of every register
    ahb_read(12'h000);
    idle(40);
    for (int address = 'h000; address <= 'h034; address += 4) begin
      if (address != 'h01C) begin
        ahb_read(address);
        idle(3);
      end
    end
    idle(80);

    // back to back
    ahb_read(12'h000);
    ahb_read(12'h020);
    ahb_read(12'h034);
    ahb_read(12'h100);
    idle(RUN_HCLK_CYCLES - 160);

    checking = 1'b0;
    $display("%0d clk samples, %0d hclk samples, %0d reads", clk_samples, hclk_samples, reads);
    if (reads != issued || id_reads != 3) begin
      $display("FAIL %0d of %0d reads completed", reads, issued);
      unknowns++;
    end
    if (unknowns > 0) begin
      $error("reset: %0d unknown or wrong values after the resets", unknowns);
    end else begin
      $display("PASS reset: no unknown control output after the resets");
    end
    $finish;
  end

endmodule
