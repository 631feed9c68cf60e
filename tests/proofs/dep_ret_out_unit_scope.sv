// the return stage at its own ports; scan_en reaches the unit only where it has the port, so a
// copy without clock gates and one with them take the same scope
module dep_ret_out_unit_scope (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        word_valid,
  output logic        word_ready,
  input  logic        word_last,
  input  logic [63:0] word_data,

  output logic        ret_valid,
  input  logic        ret_ready,
  output logic        ret_last,
  output logic [63:0] ret_data,

  output logic        event_return
);

  dep_ret_out u_ret_out (.*);

endmodule
