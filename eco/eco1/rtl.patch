--- a/rtl/dep_cdc_settings.sv
+++ b/rtl/dep_cdc_settings.sv
@@ -19,6 +19,7 @@
 );
 
   localparam dep_settings_t SETTINGS_RESET = '{
+    amp_floor:  4'd0,
     noise_k:    8'h40,
     template_w: 16'h06E4,
     norm_r:     13'd216,
--- a/rtl/dep_pkg.sv
+++ b/rtl/dep_pkg.sv
@@ -10,6 +10,7 @@
 
   // settings of one bank, as held in the core
   typedef struct packed {
+    logic [3:0]  amp_floor;
     logic [7:0]  noise_k;
     logic [15:0] template_w;
     logic [12:0] norm_r;
--- a/rtl/dep_regs.sv
+++ b/rtl/dep_regs.sv
@@ -39,6 +39,7 @@
   localparam logic [9:0] ADDRESS_DEPTH_GATE = 10'h003;
   localparam logic [9:0] ADDRESS_SUPPORT_T1 = 10'h004;
   localparam logic [9:0] ADDRESS_SUPPORT_T2 = 10'h005;
+  localparam logic [9:0] ADDRESS_AMP_FLOOR = 10'h006;
   localparam logic [9:0] ADDRESS_SNAP_CTRL = 10'h008;
   localparam logic [9:0] ADDRESS_FRAMES = 10'h009;
   localparam logic [9:0] ADDRESS_PIXELS = 10'h00A;
@@ -60,6 +61,7 @@
   logic [7:0]  depth_gate;
   logic [15:0] support_t1;
   logic [15:0] support_t2;
+  logic [3:0]  amp_floor;
 
   logic        snapshot_clk;
   logic [31:0] frames;
@@ -109,6 +111,7 @@
       depth_gate <= 8'h04;
       support_t1 <= 16'h0020;
       support_t2 <= 16'h0020;
+      amp_floor <= 4'd0;
     end else begin
       if (data_address == ADDRESS_NOISE_K) begin
         if (write_lanes[0]) noise_k <= ahb_hwdata[7:0];
@@ -130,6 +133,9 @@
         if (write_lanes[0]) support_t2[7:0] <= ahb_hwdata[7:0];
         if (write_lanes[1]) support_t2[15:8] <= ahb_hwdata[15:8];
       end
+      if (data_address == ADDRESS_AMP_FLOOR) begin
+        if (write_lanes[0]) amp_floor <= ahb_hwdata[3:0];
+      end
     end
   end
 
@@ -139,6 +145,7 @@
   assign settings.depth_gate = depth_gate;
   assign settings.support_t1 = support_t1;
   assign settings.support_t2 = support_t2;
+  assign settings.amp_floor = amp_floor;
 
   // snapshot request, ignored while busy
   assign snapshot_start = (data_address == ADDRESS_SNAP_CTRL) & write_lanes[0] & ahb_hwdata[0] & !snapshot_busy;
@@ -177,6 +184,7 @@
       ADDRESS_DEPTH_GATE: read_data = {24'd0, depth_gate};
       ADDRESS_SUPPORT_T1: read_data = {16'd0, support_t1};
       ADDRESS_SUPPORT_T2: read_data = {16'd0, support_t2};
+      ADDRESS_AMP_FLOOR: read_data = {28'd0, amp_floor};
       ADDRESS_SNAP_CTRL: read_data = {snapshot_busy, 31'd0};
       ADDRESS_FRAMES: read_data = frames;
       ADDRESS_PIXELS: read_data = pixels;
--- a/rtl/dep_relink.sv
+++ b/rtl/dep_relink.sv
@@ -195,6 +195,7 @@
   logic [7:0]        operand_amplitude [16];
   logic [7:0]        operand_low;
   logic [7:0]        operand_high;
+  logic [3:0]        operand_floor;
 
   // compare stage registers
   logic              compare_clk;
@@ -817,6 +818,7 @@
       end
       operand_low <= '0;
       operand_high <= '0;
+      operand_floor <= '0;
     end else begin
       operand_group <= group;
       for (int j = 0; j < 16; j++) begin
@@ -827,15 +829,17 @@
       end
       operand_low <= depth_low;
       operand_high <= depth_high;
+      operand_floor <= center_bank.amp_floor;
     end
   end
 
-  // compare: depth gate per column
+  // compare: depth gate and amplitude floor per column
   always_comb begin
     for (int j = 0; j < 16; j++) begin
       counted[j] = operand_eligible[j]
                    && (operand_depth[j] >= operand_low)
-                   && (operand_depth[j] <= operand_high);
+                   && (operand_depth[j] <= operand_high)
+                   && (operand_amplitude[j] >= {4'd0, operand_floor});
       term[j] = counted[j] ? operand_amplitude[j] : 8'd0;
     end
   end
