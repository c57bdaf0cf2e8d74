Release 1.1 scanner change: bitmap port turns and the scan jump rule.
Applied with patch -p1 from the repository root to a copy of rtl/.

--- a/rtl/rbe_scanner.sv
+++ b/rtl/rbe_scanner.sv
@@ -121,6 +121,8 @@
 
   logic        scan_want;
   logic        scan_map;
+  logic        scan_turn;
+  logic        command_turn;
   logic [7:0]  row_pointer [2];
 
   logic        s1_valid;
@@ -152,6 +154,9 @@
   logic       take_scan;
   logic       take_op;
   logic       admit_allowed;
+  logic       scan_ready;
+  logic       scan_first;
+  logic       command_first;
   logic       op_map;
   logic [7:0] op_row;
   logic [5:0] op_bit;
@@ -161,22 +166,39 @@
   assign port_free     = busy & ~clearing & ~w_valid;
   assign admit_allowed = cfg_run & ~halted & ~stopped & ~mismatch_valid;
 
-  assign take_clr  = port_free & clr_valid;
-  assign take_bu   = port_free & ~clr_valid & bu_pending;
-  assign take_bmc  = port_free & ~clr_valid & ~bu_pending & bmc_valid;
-  assign take_scan = port_free & ~clr_valid & ~bu_pending & ~bmc_valid & scan_want & admit_allowed;
+  // A scan read that waits goes ahead of the next operation, and a command
+  // that waits goes ahead of the next update, so a stream of updates can
+  // starve neither of them.
+  assign scan_ready    = scan_want & admit_allowed;
+  assign scan_first    = scan_turn & scan_ready;
+  assign command_first = command_turn & bmc_valid;
+
+  assign take_scan = port_free & scan_ready & (scan_turn | (~clr_valid & ~bu_pending & ~bmc_valid));
+  assign take_clr  = port_free & ~scan_first & clr_valid;
+  assign take_bu   = port_free & ~scan_first & ~clr_valid & bu_pending & ~command_first;
+  assign take_bmc  = port_free & ~scan_first & ~clr_valid & bmc_valid & (command_first | ~bu_pending);
   assign take_op   = take_clr | take_bu | take_bmc;
 
   assign bmc_ready = take_bmc;
   assign scan_row  = row_pointer[scan_map];
 
+  always_ff @(posedge gclk) begin
+    if (rst) begin
+      scan_turn    <= 1'b0;
+      command_turn <= 1'b0;
+    end else begin
+      scan_turn    <= take_op | (scan_turn & ~take_scan);
+      command_turn <= (take_bu & bmc_valid) | (command_turn & ~take_bmc);
+    end
+  end
+
   always_comb begin
     if (clr_valid) begin
       op_map = ~clr_double;
       op_row = clr_stripe[13:6];
       op_bit = clr_stripe[5:0];
       op_set = 1'b0;
-    end else if (bu_pending) begin
+    end else if (bu_pending & ~command_first) begin
       op_map = bu_word[14];
       op_row = bu_word[13:6];
       op_bit = bu_word[5:0];
@@ -481,13 +503,21 @@
   assign found     = |byte_any;
 
   // Each read moves on to the next row, and a row that yielded a stripe is
-  // read again at once. A set jumps the scan to its row, so a new double-loss
-  // stripe is found within a few cycles instead of a pass over the map.
+  // read again at once. A set of a stripe that no descriptor holds jumps the
+  // scan of its bitmap to its row, so the stripe is found within a few cycles
+  // instead of a pass over the map. In the double-loss bitmap only a set that
+  // makes the sole waiting stripe jumps, because sets in rows behind a waiting
+  // stripe would otherwise hold it back for as long as they came.
+  logic [1:0] jump;
+
+  assign jump[0] = set_new & ~w_map & ~double_waiting & ~recent_waiting;
+  assign jump[1] = set_new & w_map;
+
   always_ff @(posedge gclk) begin
     for (int m = 0; m < 2; m++) begin
       if (rst) begin
         row_pointer[m] <= 8'd0;
-      end else if (set_check & w_map == m[0]) begin
+      end else if (jump[m]) begin
         row_pointer[m] <= w_row;
       end else if (s1_valid & found & s1_map == m[0]) begin
         row_pointer[m] <= s1_row;
