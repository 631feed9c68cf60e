--- a/constraints/capture.sdc
+++ b/constraints/capture.sdc
@@ -76,5 +76,5 @@
 set_false_path -hold -from [get_cells u_cdc_status.acknowledge*] -to [get_cells u_cdc_status.u_acknowledge_sync.stage1*]
 
 # counters and status held behind the snapshot acknowledge
-set_max_delay 7.14 -ignore_clock_latency -from [get_cells {u_cdc_status.g_counter*.count_hold* u_cdc_status.cut_hold*}] -to [get_clocks hclk]
-set_false_path -hold -from [get_cells {u_cdc_status.g_counter*.count_hold* u_cdc_status.cut_hold*}] -to [get_clocks hclk]
+set_max_delay 7.14 -ignore_clock_latency -from [get_cells {u_cdc_status.g_counter*.count_hold* u_cdc_status.cut_hold* u_cdc_status.fifth_hold* u_cdc_status.fifth_row_hold*}] -to [get_clocks hclk]
+set_false_path -hold -from [get_cells {u_cdc_status.g_counter*.count_hold* u_cdc_status.cut_hold* u_cdc_status.fifth_hold* u_cdc_status.fifth_row_hold*}] -to [get_clocks hclk]
--- a/constraints/func.sdc
+++ b/constraints/func.sdc
@@ -99,5 +99,5 @@
 set_false_path -hold -from [get_cells u_cdc_status.acknowledge*] -to [get_cells u_cdc_status.u_acknowledge_sync.stage1*]
 
 # counters and status held behind the snapshot acknowledge
-set_max_delay 7.14 -ignore_clock_latency -from [get_cells {u_cdc_status.g_counter*.count_hold* u_cdc_status.cut_hold*}] -to [get_clocks hclk]
-set_false_path -hold -from [get_cells {u_cdc_status.g_counter*.count_hold* u_cdc_status.cut_hold*}] -to [get_clocks hclk]
+set_max_delay 7.14 -ignore_clock_latency -from [get_cells {u_cdc_status.g_counter*.count_hold* u_cdc_status.cut_hold* u_cdc_status.fifth_hold* u_cdc_status.fifth_row_hold*}] -to [get_clocks hclk]
+set_false_path -hold -from [get_cells {u_cdc_status.g_counter*.count_hold* u_cdc_status.cut_hold* u_cdc_status.fifth_hold* u_cdc_status.fifth_row_hold*}] -to [get_clocks hclk]
--- a/constraints/shift.sdc
+++ b/constraints/shift.sdc
@@ -72,5 +72,5 @@
 set_false_path -hold -from [get_cells u_cdc_status.acknowledge*] -to [get_cells u_cdc_status.u_acknowledge_sync.stage1*]
 
 # counters and status held behind the snapshot acknowledge
-set_max_delay 7.14 -ignore_clock_latency -from [get_cells {u_cdc_status.g_counter*.count_hold* u_cdc_status.cut_hold*}] -to [get_clocks hclk]
-set_false_path -hold -from [get_cells {u_cdc_status.g_counter*.count_hold* u_cdc_status.cut_hold*}] -to [get_clocks hclk]
+set_max_delay 7.14 -ignore_clock_latency -from [get_cells {u_cdc_status.g_counter*.count_hold* u_cdc_status.cut_hold* u_cdc_status.fifth_hold* u_cdc_status.fifth_row_hold*}] -to [get_clocks hclk]
+set_false_path -hold -from [get_cells {u_cdc_status.g_counter*.count_hold* u_cdc_status.cut_hold* u_cdc_status.fifth_hold* u_cdc_status.fifth_row_hold*}] -to [get_clocks hclk]
