--- a/rtl/dalyan_dep.sv
+++ b/rtl/dalyan_dep.sv
@@ -57,7 +57,7 @@
   logic          settings_loaded;
 
   logic          snapshot_start;
-  logic [4:0]    snapshot_clear_mask;
+  logic [5:0]    snapshot_clear_mask;
   logic          snapshot_busy;
   logic          snapshot_done;
   logic [31:0]   snapshot_frames;
@@ -71,6 +71,8 @@
   logic          event_cut;
   logic          event_return;
   logic          event_relink_wait;
+  logic [LANES-1:0]      event_fifth_peak;
+  logic [LANES-1:0][6:0] event_fifth_row;
 
   dep_regs u_regs (
     .hclk                 (hclk),
@@ -112,7 +114,9 @@
     .settings              (settings)
   );
 
-  dep_cdc_status u_cdc_status (
+  dep_cdc_status #(
+    .LANES (LANES)
+  ) u_cdc_status (
     .clk                  (clk),
     .rst_n                (core_rst_n),
     .scan_en              (scan_en),
@@ -121,6 +125,8 @@
     .event_return         (event_return),
     .event_relink_wait    (event_relink_wait),
     .event_cut            (event_cut),
+    .event_fifth_peak     (event_fifth_peak),
+    .event_fifth_row      (event_fifth_row),
     .hclk                 (hclk),
     .hresetn              (hresetn),
     .snapshot_start       (snapshot_start),
@@ -227,7 +233,9 @@
       .fill_data      (fill_data[lane]),
       .fill_release   (fill_release[lane]),
       .link           (link[lane]),
-      .link_credit    (link_credit[lane])
+      .link_credit    (link_credit[lane]),
+      .event_fifth_peak (event_fifth_peak[lane]),
+      .event_fifth_row  (event_fifth_row[lane])
     );
   end
 
--- a/rtl/dep_cdc_status.sv
+++ b/rtl/dep_cdc_status.sv
@@ -1,4 +1,6 @@
-module dep_cdc_status (
+module dep_cdc_status #(
+  parameter int LANES = 3
+) (
   input  logic        clk,
   input  logic        rst_n,
   input  logic        scan_en,
@@ -9,12 +11,14 @@
   input  logic        event_return,
   input  logic        event_relink_wait,
   input  logic        event_cut,
+  input  logic [LANES-1:0]      event_fifth_peak,
+  input  logic [LANES-1:0][6:0] event_fifth_row,
 
   // register bank side
   input  logic        hclk,
   input  logic        hresetn,
   input  logic        snapshot_start,
-  input  logic [4:0]  snapshot_clear_mask,
+  input  logic [5:0]  snapshot_clear_mask,
   output logic        snapshot_busy,
   output logic        snapshot_done,
   output logic [31:0] snapshot_frames,
@@ -26,7 +30,7 @@
 
   logic        request;
   logic        acknowledge_sync;
-  logic [4:0]  clear_hold;
+  logic [5:0]  clear_hold;
 
   logic        request_sync;
   logic        request_seen;
@@ -38,6 +42,11 @@
   logic [31:0] count_snapshot [4];
   logic        cut_flag;
   logic        cut_hold;
+  logic        fifth_flag;
+  logic [6:0]  fifth_row;
+  logic [6:0]  fifth_row_next;
+  logic        fifth_hold;
+  logic [6:0]  fifth_row_hold;
 
   // register bank side. busy stays set until the acknowledge has fallen, so
   // that a new request never meets the acknowledge of the last one
@@ -144,13 +153,37 @@
     cut_hold <= cut_flag;
   end
 
+  // fifth peak, the lowest lane's row when lanes meet in one cycle
+  always_comb begin
+    fifth_row_next = fifth_row;
+    for (int l = LANES - 1; l >= 0; l--) begin
+      if (event_fifth_peak[l]) begin
+        fifth_row_next = event_fifth_row[l];
+      end
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      fifth_flag <= 1'b0;
+      fifth_row <= '0;
+    end else begin
+      fifth_flag <= (event_fifth_peak != '0) | (fifth_flag & !(take & clear_hold[5]));
+      fifth_row <= fifth_row_next;
+    end
+  end
+
+  always_ff @(posedge hold_clk) begin
+    fifth_hold <= fifth_flag;
+    fifth_row_hold <= fifth_row;
+  end
+
   assign snapshot_frames = count_snapshot[0];
   assign snapshot_pixels = count_snapshot[1];
   assign snapshot_returns = count_snapshot[2];
   assign snapshot_relink_wait = count_snapshot[3];
 
-  // fifth-peak flag (bit 1) and its row (14:8) are reserved
-  assign snapshot_status = {31'd0, cut_hold};
+  assign snapshot_status = {17'd0, fifth_row_hold, 6'd0, fifth_hold, cut_hold};
 
   // a start only when idle
   snapshot_start_idle : assert property (
@@ -168,6 +201,7 @@
   snapshot_hold_stable : assert property (
     @(posedge clk) disable iff (!rst_n)
     request_seen |=> $stable(count_snapshot[0]) && $stable(count_snapshot[1]) && $stable(count_snapshot[2]) && $stable(count_snapshot[3]) && $stable(cut_hold)
+    && $stable(fifth_hold) && $stable(fifth_row_hold)
   );
 
 endmodule
--- a/rtl/dep_lane.sv
+++ b/rtl/dep_lane.sv
@@ -20,11 +20,15 @@
 
   // link to the candidate store
   output dep_link_t     link,
-  input  logic          link_credit
+  input  logic          link_credit,
+
+  // fifth peak of a pixel with four returns
+  output logic          event_fifth_peak,
+  output logic [6:0]    event_fifth_row
 );
 
-  // passes of a pixel, the counter has room for a fifth
-  localparam int PASSES = 4;
+  // four returns and a fifth pass that records none
+  localparam int PASSES = 5;
 
   // bank constants, each bank refreshed every other cycle
   logic [1:0][15:0] bank_template;
@@ -724,7 +728,7 @@
       logic slot_clk;
       logic slot_write;
 
-      assign slot_write = decide3_valid & decide3_found & (decide3_pixel == 1'(p)) & (return_slot == 2'(i));
+      assign slot_write = decide3_valid & decide3_found & !last_pass & (decide3_pixel == 1'(p)) & (return_slot == 2'(i));
 
       dep_clock_gate u_slot_gate (
         .clk       (clk),
@@ -749,6 +753,9 @@
     end
   end
 
+  assign event_fifth_peak = decide3_valid & decide3_found & last_pass;
+  assign event_fifth_row = read_tag[decide3_pixel].row;
+
   // noise sum reduced by the return
   logic        decide4_valid;
   logic        decide4_pixel;
--- a/rtl/dep_regs.sv
+++ b/rtl/dep_regs.sv
@@ -22,7 +22,7 @@
 
   // snapshot crossing
   output logic          snapshot_start,
-  output logic [4:0]    snapshot_clear_mask,
+  output logic [5:0]    snapshot_clear_mask,
   input  logic          snapshot_busy,
   input  logic          snapshot_done,
   input  logic [31:0]   snapshot_frames,
@@ -149,7 +149,7 @@
 
   // snapshot request, ignored while busy
   assign snapshot_start = (data_address == ADDRESS_SNAP_CTRL) & write_lanes[0] & ahb_hwdata[0] & !snapshot_busy;
-  assign snapshot_clear_mask = ahb_hwdata[20:16] & {5{write_lanes[2]}};
+  assign snapshot_clear_mask = ahb_hwdata[21:16] & {6{write_lanes[2]}};
 
   // snapshot registers
   dep_clock_gate u_snapshot_gate (
