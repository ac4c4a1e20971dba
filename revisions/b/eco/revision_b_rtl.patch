diff --git a/rtl/reg_file.sv b/rtl/reg_file.sv
index f12dbcf..2d3e1a9 100644
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -105,7 +105,7 @@ module reg_file (
   localparam logic [6:0] ADDR_TBLADDR    = 7'h21;
   localparam logic [6:0] ADDR_TBLDATA    = 7'h22;
 
-  localparam logic [15:0] CHIP_ID = 16'hDD51;
+  localparam logic [15:0] CHIP_ID = 16'hDD52;
 
   // REQUEST CAPTURE
   // The SPI side holds address and data until the acknowledge, so they are
@@ -173,22 +173,28 @@ module reg_file (
   assign read_en = exec & ~cmd_write;
 
   // TRIGGER
+  // The edge detector keeps the raw synchronized level and applies the
+  // polarity to both samples, so a write of TRIGPOL is never seen as an edge.
+  logic trig_sync;
   logic trig_last;
+  logic cfg_trigpol;
 
   synchronizer u_trig_sync (
     .clk   (clk),
     .rst_n (rst_n),
     .d     (trig),
-    .q     (trig_level)
+    .q     (trig_sync)
   );
 
+  assign trig_level = trig_sync ^ cfg_trigpol;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       trig_last <= 1'b0;
       trig_rise <= 1'b0;
     end else begin
-      trig_last <= trig_level;
-      trig_rise <= trig_level & ~trig_last;
+      trig_last <= trig_sync;
+      trig_rise <= trig_level & ~(trig_last ^ cfg_trigpol);
     end
   end
 
@@ -243,6 +249,7 @@ module reg_file (
       cfg_fmsrc <= '0;
       cfg_pmsrc <= '0;
       cfg_amsrc <= '0;
+      cfg_trigpol <= 1'b0;
     end else if (ctrl_accept) begin
       cfg_fmode <= cmd_wdata[3:2];
       cfg_endmode <= cmd_wdata[5:4];
@@ -251,6 +258,7 @@ module reg_file (
       cfg_fmsrc <= cmd_wdata[9:8];
       cfg_pmsrc <= cmd_wdata[11:10];
       cfg_amsrc <= cmd_wdata[13:12];
+      cfg_trigpol <= cmd_wdata[14];
     end
   end
 
@@ -485,7 +493,7 @@ module reg_file (
   always_comb begin
     case (cmd_addr)
       ADDR_ID:       read_value = CHIP_ID;
-      ADDR_CTRL:     read_value = {2'b00, cfg_amsrc, cfg_pmsrc, cfg_fmsrc, cfg_listtrig, cfg_pwm,
+      ADDR_CTRL:     read_value = {1'b0, cfg_trigpol, cfg_amsrc, cfg_pmsrc, cfg_fmsrc, cfg_listtrig, cfg_pwm,
                                    cfg_endmode, cfg_fmode, armed, running};
       ADDR_STATUS:   read_value = {2'b00, sticky, 5'b00000, bist_busy, armed, running};
       ADDR_BIST:     read_value = {6'b000000, bist_busy, bist_done, 2'b00, bist_fail};
