--- a/rtl/part/osd_sorter.sv
+++ b/rtl/part/osd_sorter.sv
@@ -38,8 +38,9 @@
 
   capture_state_t capture_state;
 
-  // A later arrival ranks ahead only on strictly lower reliability, so ties keep arrival order.
-  function automatic logic ranks_ahead(input logic [7:0] later, input logic [7:0] earlier);
+  // Entries compare as {reliability, fault index}, so equal reliabilities rank the lower fault
+  // index first whatever the arrival order. Fault indices of one cluster are distinct.
+  function automatic logic ranks_ahead(input logic [19:0] later, input logic [19:0] earlier);
     return later < earlier;
   endfunction
 
@@ -133,12 +134,12 @@
 
   always_comb begin
     for (int p = 0; p < COLUMNS; p++) begin
-      a_ahead[p] = ranks_ahead(column_a_reliability, entry_reliability[p]);
-      b_ahead[p] = ranks_ahead(column_b_reliability, entry_reliability[p]);
+      a_ahead[p] = ranks_ahead({column_a_reliability, column_a_fault}, {entry_reliability[p], entry_fault[p]});
+      b_ahead[p] = ranks_ahead({column_b_reliability, column_b_fault}, {entry_reliability[p], entry_fault[p]});
     end
   end
 
-  assign b_ahead_of_a = ranks_ahead(column_b_reliability, column_a_reliability);
+  assign b_ahead_of_a = ranks_ahead({column_b_reliability, column_b_fault}, {column_a_reliability, column_a_fault});
 
   always_comb begin
     for (int p = 0; p < COLUMNS; p++) begin
