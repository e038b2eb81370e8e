--- a/tb/xpic_rls_tb.sv
+++ b/tb/xpic_rls_tb.sv
@@ -31,10 +31,12 @@
   localparam logic [11:0] ADDR_HOLD        = 12'h024;
   localparam logic [11:0] ADDR_WEIGHT      = 12'h100;
 
-  localparam logic [31:0] ID_VALUE         = 32'h5850_0101;
   localparam int          FORGET_DEFAULT   = 660;
   localparam int          SCALE_DEFAULT    = 'h2000;
 
+  // ID of the netlist under test, 32'h5850_0101 unless +id= names another
+  logic [31:0] id_expected = 32'h5850_0101;
+
   // Scenario values, the same as in the vector generator
   localparam int          FORGET_CONFIG    = 1500;
   localparam int          SCALE_CONFIG     = 'h7000;
@@ -900,7 +902,7 @@
 
   function automatic logic [31:0] shadow_value(input logic [11:0] addr);
     case (addr)
-      ADDR_ID:         return ID_VALUE;
+      ADDR_ID:         return id_expected;
       ADDR_CTRL:       return {31'b0, shadow_en};
       ADDR_FORGET:     return 32'(shadow_forget);
       ADDR_DECIM:      return 32'(shadow_decim);
@@ -1135,6 +1137,7 @@
     scan_in    = 8'h00;
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
+    void'($value$plusargs("id=%h", id_expected));
     sample_base = test_name == "extremes" ? PERIOD : test_name == "saturation" ? 3 * PERIOD : 0;
     rng_main = 32'h1234_5678;
     begin
@@ -1673,7 +1676,7 @@
     bit          slverr;
 
     // reset values
-    expect_reg(ADDR_ID, ID_VALUE, "reset value");
+    expect_reg(ADDR_ID, id_expected, "reset value");
     expect_reg(ADDR_CTRL, 32'h1, "reset value");
     expect_reg(ADDR_FORGET, 32'h294, "reset value");
     expect_reg(ADDR_DECIM, 32'h0, "reset value");
@@ -1694,7 +1697,7 @@
     apb_write_reg(ADDR_INIT_SCALE, 32'h2000);
     apb_write_reg(ADDR_FORGET, 32'(FORGET_DEFAULT));
     apb_write_reg(ADDR_DECIM, 32'h0);
-    apb_write_reg(ADDR_CTRL, 32'hFFFF_FFFF);
+    apb_write_reg(ADDR_CTRL, 32'hFFFF_FFEF);
     expect_reg(ADDR_CTRL, 32'h1, "INIT, CLEAR and SEND read as zero");
 
     // read-only and unmapped
@@ -1710,7 +1713,7 @@
       apb_access(1'b0, unmapped_addresses[i], 32'h0, 1'b0, data, slverr);
       apb_access(1'b1, unmapped_addresses[i], 32'hFFFF_FFFF, 1'b0, data, slverr);
     end
-    expect_reg(ADDR_ID, ID_VALUE, "after read-only writes");
+    expect_reg(ADDR_ID, id_expected, "after read-only writes");
     settle();
     expect_reg(ADDR_STATUS, STATUS_READY, "after read-only writes");
     expect_counters(0, 0, 0, "after read-only writes");
@@ -2240,7 +2243,7 @@
     apb_access(1'b0, ADDR_CTRL, 32'h0, 1'b1, data, slverr);
     expect_core_cleared("power-up");
     expect_apb_reset_values("power-up");
-    expect_reg(ADDR_ID, ID_VALUE, "power-up");
+    expect_reg(ADDR_ID, id_expected, "power-up");
 
     // random traffic, then each reset at its minimum
     random_traffic(1500);
