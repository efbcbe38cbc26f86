--- a/rtl/rlp_core_regs.sv
+++ b/rtl/rlp_core_regs.sv
@@ -157,6 +157,7 @@
   logic [COUNTERS-1:0]    counter_carry;
   logic [31:0]            counter_value  [COUNTERS];
   logic                   batch_error;
+  logic                   row_error;
 
   // in address order from ROWS_CODE_ERROR
   assign counter_event     = {count_page_stall, count_page_word,
@@ -214,6 +215,16 @@
     end
   end
 
+  // Held by a spare scan flop since release 1.3, which has no reset pin, so
+  // the core reset acts at the clock edge like the clear.
+  always_ff @(posedge clk) begin
+    if (!rst_n || clear) begin
+      row_error <= 1'b0;
+    end else if (count_code_error || count_partition_error) begin
+      row_error <= 1'b1;
+    end
+  end
+
   // ==========================================================================
   // Read data
   // ==========================================================================
@@ -222,7 +233,7 @@
 
   always_comb begin
     case (command_address)
-      ADDRESS_STATUS:                read_value = {30'b0, batch_error, lookup_idle};
+      ADDRESS_STATUS:                read_value = {29'b0, row_error, batch_error, lookup_idle};
       ADDRESS_LUT_INDEX:             read_value = 32'(table_index);
       ADDRESS_LUT_WDATA:             read_value = lut_wdata[0];
       ADDRESS_LUT_WDATA + 8'd1:      read_value = lut_wdata[1];
--- a/rtl/rlp_reg_block.sv
+++ b/rtl/rlp_reg_block.sv
@@ -28,7 +28,7 @@
 
   localparam logic [7:0]  ADDRESS_ID      = 8'h00;
   localparam logic [7:0]  ADDRESS_SCRATCH = 8'h01;
-  localparam logic [31:0] ID_VALUE        = 32'h524C_5001;
+  localparam logic [31:0] ID_VALUE        = 32'h524C_5002;
 
   typedef enum logic [1:0] {
     IDLE,
