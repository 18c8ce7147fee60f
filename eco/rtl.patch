--- a/rtl/pkg/hge_pkg.sv
+++ b/rtl/pkg/hge_pkg.sv
@@ -57,7 +57,7 @@
   localparam logic [IR_W-1:0] IR_MBIST = 4'b1000;
   localparam logic [IR_W-1:0] IR_SCAN_CFG = 4'b1001;
   localparam logic [IR_W-1:0] IR_BYPASS = 4'b1111;
-  localparam logic [31:0] IDCODE_VALUE = 32'h1484_7001;
+  localparam logic [31:0] IDCODE_VALUE = 32'h2484_7001;
   localparam int MBIST_DR_W = 2 + MBIST_MACROS;
 
   // AHB register map
@@ -67,6 +67,6 @@
   localparam logic [11:0] REG_MBIST_FAIL0 = 12'h014;
   localparam logic [11:0] REG_MBIST_FAIL1 = 12'h018;
   localparam logic [11:0] REG_LEVEL_CFG = 12'h100;
-  localparam logic [31:0] ID_VALUE = 32'h4847_0001;
+  localparam logic [31:0] ID_VALUE = 32'h4847_0002;
 
 endpackage
--- a/rtl/top/hge_ahb_slave.sv
+++ b/rtl/top/hge_ahb_slave.sv
@@ -46,6 +46,7 @@
   logic core_ready_sync;
 
   logic address_phase;
+  logic narrow_read;
   logic size_ok;
   logic hit_id;
   logic hit_status;
@@ -80,9 +81,12 @@
     .q  (core_ready_sync)
   );
 
+  // Take byte and aligned halfword reads as word reads
+  assign narrow_read = !ahb_hwrite && ((ahb_hsize == 3'd0) || ((ahb_hsize == 3'd1) && !ahb_haddr[0]));
+
   // Decode the address phase
   assign address_phase = ahb_hsel && ahb_htrans[1] && ahb_hready;
-  assign size_ok = (ahb_hsize == 3'd2) && (ahb_haddr[1:0] == 2'b00);
+  assign size_ok = ((ahb_hsize == 3'd2) && (ahb_haddr[1:0] == 2'b00)) || narrow_read;
   assign hit_id = (ahb_haddr[11:2] == REG_ID[11:2]);
   assign hit_status = (ahb_haddr[11:2] == REG_STATUS[11:2]);
   assign hit_mbist = (ahb_haddr[11:2] == REG_MBIST_STATUS[11:2])
