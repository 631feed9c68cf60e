module dalyan_dep #(
  parameter int LANES = 4
) (
  // core clock and histogram input
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hist_valid,
  output logic        hist_ready,
  input  logic        hist_sof,
  input  logic [63:0] hist_data,

  // returns
  output logic        ret_valid,
  input  logic        ret_ready,
  output logic        ret_last,
  output logic [63:0] ret_data,

  // AHB-Lite slave
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic        ahb_hready,
  input  logic [31:0] ahb_hwdata,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // units are connected here at integration

endmodule
