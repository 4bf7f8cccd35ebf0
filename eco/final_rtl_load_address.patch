--- a/rtl/address_array.sv
+++ b/rtl/address_array.sv
@@ -69,7 +69,7 @@
   logic                    load_valid;
   logic                    load_valid_q;
   logic                    load_ready_shown;
-  logic [ADDRESS_BITS-1:0] load_address;
+  logic [ADDRESS_BITS-1:0] load_address [GROUPS];
 
   logic [PADDED-1:0]       match;
   logic [PADDED-1:0]       younger;
@@ -177,10 +177,18 @@
 
   assign load_valid = load_valid_q & load_ready_shown;
 
-  always_ff @(posedge clk) begin
-    if (core_load_valid) begin
-      load_address <= core_load_address;
+  // A copy of the load address for each group of entries, so that no register drives comparators
+  // across the whole array. The copies load in every cycle and stay on the free-running clock, since
+  // a match is used only for an accepted load, and one clock gate for all of them would clock them
+  // apart from the registers that they meet.
+  for (genvar group = 0; group < GROUPS; group++) begin : g_load
+    logic [ADDRESS_BITS-1:0] address;
+
+    always_ff @(posedge clk) begin
+      address <= core_load_address;
     end
+
+    assign load_address[group] = address;
   end
 
   // match against every held address
@@ -191,7 +199,7 @@
     younger = '0;
     match_open = '0;
     for (int entry = 0; entry < DEPTH; entry++) begin
-      match[entry] = valid[entry] && entry_address[entry] == load_address;
+      match[entry] = valid[entry] && entry_address[entry] == load_address[entry / GROUP_SIZE];
       younger[entry] = ENTRY_BITS'(entry) < tail;
       match_open[entry] = match[entry] && open_nonempty && entry_slot[entry] == open_slot;
     end
