diff --git a/rtl/pms.sv b/rtl/pms.sv
index 9b42587..38f9cc4 100644
--- a/rtl/pms.sv
+++ b/rtl/pms.sv
@@ -158,6 +158,7 @@ module pms #(
   logic [NUM_CHANNELS-1:0][15:0] shadow_ka;
   logic [NUM_CHANNELS-1:0][15:0] shadow_kb;
   logic [NUM_CHANNELS-1:0][3:0] shadow_shift;
+  logic [NUM_CHANNELS-1:0] pulsing;
 
   registers #(
     .NUM_CHANNELS(NUM_CHANNELS)
@@ -174,6 +175,7 @@ module pms #(
     .read_data(register_data),
     .errors_count(errors_count),
     .errors_clear(errors_clear),
+    .channel_pulsing(pulsing),
     .shadow_ftw(shadow_ftw),
     .shadow_bias(shadow_bias),
     .shadow_ka(shadow_ka),
@@ -214,7 +216,6 @@ module pms #(
   logic [NUM_CHANNELS-1:0] table_done;
   logic [NUM_CHANNELS-1:0] table_busy;
   logic [NUM_CHANNELS-1:0][63:0] table_rdata;
-  logic [NUM_CHANNELS-1:0] pulsing;
 
   ring_bridge #(
     .NUM_CHANNELS(NUM_CHANNELS)
diff --git a/rtl/pms_pkg.sv b/rtl/pms_pkg.sv
index 932cb81..4e90f1e 100644
--- a/rtl/pms_pkg.sv
+++ b/rtl/pms_pkg.sv
@@ -41,6 +41,7 @@ package pms_pkg;
 
   localparam logic [15:0] ADDR_ID = 16'h0000;
   localparam logic [15:0] ADDR_ERRORS = 16'h0001;
+  localparam logic [15:0] ADDR_STATUS = 16'h0002;
   localparam logic [31:0] ID_BASE = 32'h504d_5300;
 
   // ring packet
diff --git a/rtl/registers.sv b/rtl/registers.sv
index 77855c0..2784253 100644
--- a/rtl/registers.sv
+++ b/rtl/registers.sv
@@ -1,4 +1,4 @@
-// Ring-visible registers: ID, ERRORS and the shadow settings of every channel.
+// Ring-visible registers: ID, ERRORS, STATUS and the shadow settings of every channel.
 // The bridge holds the access in its copy registers, and the address decode here tells it whether the
 // access is a register, a table or an address error. Writes land on the clock edge that ends the
 // bridge's one-cycle strobe. ERRORS itself is counted in clk_seq and only read or cleared from here.
@@ -20,6 +20,7 @@ module registers #(
 
   input  logic [15:0]                   errors_count,
   output logic                          errors_clear,
+  input  logic [NUM_CHANNELS-1:0]       channel_pulsing,
 
   output logic [NUM_CHANNELS-1:0][31:0] shadow_ftw,
   output logic [NUM_CHANNELS-1:0][15:0] shadow_bias,
@@ -54,7 +55,7 @@ module registers #(
     end
   end
 
-  assign block_hit = (access_address == ADDR_ID && !access_write) || access_address == ADDR_ERRORS;
+  assign block_hit = ((access_address == ADDR_ID || access_address == ADDR_STATUS) && !access_write) || access_address == ADDR_ERRORS;
   assign settings_hit = space == SPACE_SETTINGS && index <= REG_SHIFT && target_ok;
   assign decode_table = space == SPACE_SINE || space == SPACE_ENVELOPE || space == SPACE_COEF;
   assign table_hit = decode_table && target_ok && !(space == SPACE_COEF && index[7]);
@@ -83,6 +84,8 @@ module registers #(
       read_data = 64'(ID_BASE + 32'(NUM_CHANNELS));
     end else if (access_address == ADDR_ERRORS) begin
       read_data = 64'(errors_count);
+    end else if (access_address == ADDR_STATUS) begin
+      read_data = 64'(channel_pulsing);
     end else begin
       read_data = settings_data;
     end
