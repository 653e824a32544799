# RTL change of the grade's metal revision A1: STORE_PEAK at 0x058 and ID 0x4349_4402.
# Applied with patch -p1 to a copy of rtl/; the released RTL is unchanged.
diff -ru a/rtl/cidm_ahb.sv b/rtl/cidm_ahb.sv
--- a/rtl/cidm_ahb.sv	2026-12-22 10:05:35.856316624 +0000
+++ b/rtl/cidm_ahb.sv	2026-12-22 10:05:36.066272170 +0000
@@ -24,7 +24,7 @@
     input  logic        core_down
 );
 
-    localparam logic [31:0] BLOCK_ID = 32'h4349_4401;
+    localparam logic [31:0] BLOCK_ID = 32'h4349_4402;
 
     typedef enum logic [1:0] {
         IDLE,
@@ -74,7 +74,7 @@
     assign word = ahb_haddr[11:2];
     assign transfer = ahb_hsel & ahb_htrans[1] & ahb_hready;
     assign word_fabric = word < 10'd2;
-    assign word_core = (word == 10'd2) | (word >= 10'd4 & word < 10'(4 + CLASSES)) | (word >= 10'd16 & word <= 10'd21);
+    assign word_core = (word == 10'd2) | (word >= 10'd4 & word < 10'(4 + CLASSES)) | (word >= 10'd16 & word <= 10'd22);
     assign bad_access = (ahb_hsize != 3'b010) | (ahb_haddr[1:0] != 2'b00) | ~(word_fabric | word_core);
     assign fabric_rdata = word[0] ? {31'd0, core_down_seen} : BLOCK_ID;
 
diff -ru a/rtl/cidm_csr.sv b/rtl/cidm_csr.sv
--- a/rtl/cidm_csr.sv	2026-12-22 10:05:35.856113591 +0000
+++ b/rtl/cidm_csr.sv	2026-12-22 10:05:36.066582692 +0000
@@ -29,6 +29,7 @@
     localparam logic [4:0] WORD_CLASS = 5'd4;
     localparam logic [4:0] WORD_COUNTER = 5'd16;
     localparam logic [4:0] WORD_STORE_USED = 5'd21;
+    localparam logic [4:0] WORD_STORE_PEAK = 5'd22;
 
     logic request_seen;
 
@@ -145,6 +146,18 @@
         end
     end
 
+    // high-water mark of the store's occupancy: it loads from the same registered occupancy as
+    // used, so it is never below used, and COUNT_CLEAR zeroes it with the counters
+    logic [4:0] peak;
+
+    always_ff @(posedge clk) begin
+        if (rst || count_clear) begin
+            peak <= '0;
+        end else if (store_used > peak) begin
+            peak <= store_used;
+        end
+    end
+
     // read snapshot, one register per access
     logic [31:0] read_data;
 
@@ -167,6 +180,9 @@
         if (address == WORD_STORE_USED) begin
             read_data[4:0] = used;
         end
+        if (address == WORD_STORE_PEAK) begin
+            read_data[4:0] = peak;
+        end
     end
 
     always_ff @(posedge clk) begin
