diff -ruN a/rtl/xpic_apb_regs.sv b/rtl/xpic_apb_regs.sv
--- a/rtl/xpic_apb_regs.sv
+++ b/rtl/xpic_apb_regs.sv
@@ -14,6 +14,7 @@
   output logic        apb_ready,
   output logic        apb_slverr,
   output logic        cfg_enable,
+  output logic        cfg_freeze,
   output logic [12:0] cfg_forget,
   output logic [7:0]  cfg_decim,
   output logic [14:0] cfg_init_scale,
@@ -29,7 +30,7 @@
 );
 
   localparam logic [15:0] ID_PREFIX  = 16'h5850;
-  localparam logic [15:0] ID_RELEASE = 16'h0101;
+  localparam logic [15:0] ID_RELEASE = 16'h0104;
 
   // ==========================================================================
   // Address decode
@@ -88,8 +89,10 @@
     config_value = '0;
     if (is_id)
       config_value = {ID_PREFIX, id_release};
-    if (is_ctrl)
+    if (is_ctrl) begin
       config_value[0] = cfg_enable;
+      config_value[4] = cfg_freeze;
+    end
     if (is_forget)
       config_value[12:0] = cfg_forget;
     if (is_decim)
@@ -140,6 +143,7 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       cfg_enable      <= 1'b1;
+      cfg_freeze      <= 1'b0;
       cfg_forget      <= 13'h0294;
       cfg_decim       <= 8'h00;
       cfg_init_scale  <= 15'h2000;
@@ -152,8 +156,10 @@
       cmd_init        <= config_write & is_ctrl & apb_wdata[1];
       cmd_clear       <= config_write & is_ctrl & apb_wdata[2];
       cmd_send        <= config_write & is_ctrl & apb_wdata[3];
-      if (config_write && is_ctrl)
+      if (config_write && is_ctrl) begin
         cfg_enable <= apb_wdata[0];
+        cfg_freeze <= apb_wdata[4];
+      end
       if (config_write && is_forget)
         cfg_forget <= apb_wdata[12:0];
       if (config_write && is_decim)
diff -ruN a/rtl/xpic_cdc.sv b/rtl/xpic_cdc.sv
--- a/rtl/xpic_cdc.sv
+++ b/rtl/xpic_cdc.sv
@@ -8,6 +8,7 @@
   input  logic        clk_core,
   input  logic        rst_core_n,
   input  logic        cfg_enable,
+  input  logic        cfg_freeze,
   input  logic [12:0] cfg_forget,
   input  logic [7:0]  cfg_decim,
   input  logic [14:0] cfg_init_scale,
@@ -22,6 +23,7 @@
   output logic [31:0] read_value,
   output logic        core_cfg_valid,
   output logic        core_cfg_enable,
+  output logic        core_cfg_freeze,
   output logic [12:0] core_cfg_forget,
   output logic [7:0]  core_cfg_decim,
   output logic [14:0] core_cfg_init_scale,
@@ -79,6 +81,7 @@
   logic        send_pending;
   logic        cfg_launch;
   logic        hold_enable;
+  logic        hold_freeze;
   logic [12:0] hold_forget;
   logic [7:0]  hold_decim;
   logic [14:0] hold_init_scale;
@@ -111,6 +114,7 @@
   always_ff @(posedge clk_apb) begin
     if (cfg_launch) begin
       hold_enable     <= cfg_enable;
+      hold_freeze     <= cfg_freeze;
       hold_forget     <= cfg_forget;
       hold_decim      <= cfg_decim;
       hold_init_scale <= cfg_init_scale;
@@ -135,6 +139,7 @@
       cfg_acknowledge     <= 1'b0;
       core_cfg_valid      <= 1'b0;
       core_cfg_enable     <= 1'b0;
+      core_cfg_freeze     <= 1'b0;
       core_cfg_forget     <= '0;
       core_cfg_decim      <= '0;
       core_cfg_init_scale <= '0;
@@ -149,6 +154,7 @@
         cfg_acknowledge     <= 1'b1;
         core_cfg_valid      <= 1'b1;
         core_cfg_enable     <= hold_enable;
+        core_cfg_freeze     <= hold_freeze;
         core_cfg_forget     <= hold_forget;
         core_cfg_decim      <= hold_decim;
         core_cfg_init_scale <= hold_init_scale;
diff -ruN a/rtl/xpic_rls.sv b/rtl/xpic_rls.sv
--- a/rtl/xpic_rls.sv
+++ b/rtl/xpic_rls.sv
@@ -61,6 +61,7 @@
   // ==========================================================================
 
   logic        apb_cfg_enable;
+  logic        apb_cfg_freeze;
   logic [12:0] apb_cfg_forget;
   logic [7:0]  apb_cfg_decim;
   logic [14:0] apb_cfg_init_scale;
@@ -76,6 +77,7 @@
 
   logic        cfg_valid;
   logic        cfg_enable;
+  logic        cfg_freeze;
   logic [12:0] cfg_forget;
   logic [7:0]  cfg_decim;
   logic [14:0] cfg_init_scale;
@@ -98,6 +100,7 @@
     .apb_ready       (apb_ready),
     .apb_slverr      (apb_slverr),
     .cfg_enable      (apb_cfg_enable),
+    .cfg_freeze      (apb_cfg_freeze),
     .cfg_forget      (apb_cfg_forget),
     .cfg_decim       (apb_cfg_decim),
     .cfg_init_scale  (apb_cfg_init_scale),
@@ -118,6 +121,7 @@
     .clk_core            (clk_core),
     .rst_core_n          (rst_n),
     .cfg_enable          (apb_cfg_enable),
+    .cfg_freeze          (apb_cfg_freeze),
     .cfg_forget          (apb_cfg_forget),
     .cfg_decim           (apb_cfg_decim),
     .cfg_init_scale      (apb_cfg_init_scale),
@@ -132,6 +136,7 @@
     .read_value          (apb_read_value),
     .core_cfg_valid      (cfg_valid),
     .core_cfg_enable     (cfg_enable),
+    .core_cfg_freeze     (cfg_freeze),
     .core_cfg_forget     (cfg_forget),
     .core_cfg_decim      (cfg_decim),
     .core_cfg_init_scale (cfg_init_scale),
@@ -212,6 +217,7 @@
     .rst_n              (rst_n),
     .cfg_valid          (cfg_valid),
     .cfg_enable         (cfg_enable),
+    .cfg_freeze         (cfg_freeze),
     .cfg_forget         (cfg_forget),
     .cfg_init_scale     (cfg_init_scale),
     .cfg_init           (cmd_init),
diff -ruN a/rtl/xpic_sequencer.sv b/rtl/xpic_sequencer.sv
--- a/rtl/xpic_sequencer.sv
+++ b/rtl/xpic_sequencer.sv
@@ -9,6 +9,7 @@
   input  logic                      rst_n,
   input  logic                      cfg_valid,
   input  logic                      cfg_enable,
+  input  logic                      cfg_freeze,
   input  logic [12:0]               cfg_forget,
   input  logic [14:0]               cfg_init_scale,
   input  logic                      cfg_init,
@@ -56,6 +57,7 @@
   logic                 error_seen;
   logic                 gain_seen;
   logic                 released;
+  logic                 update_freeze;
   logic [15:0]          hold_next;
 
   // ==========================================================================
@@ -85,7 +87,8 @@
   // The weight step can start only in an update and the other two only
   // between updates, where a pending initialization goes first. A send load
   // therefore never starts while the weights can change, and a send that is
-  // pending through an update is served by the update's own load.
+  // pending through an update is served by the update's own load. A frozen
+  // update has none, so the send load starts in the cycle after it ends.
   assign load_active       = load_busy || load_start;
   assign start_init        = (state == STATE_IDLE) && init_pending && cfg_valid && !load_active;
   assign start_send        = (state == STATE_IDLE) && !init_pending && send_pending && send_armed && !load_active;
@@ -210,21 +213,25 @@
       error_start       <= start_update;
       regressor_release <= release_now;
       weight_start      <= rotation_complete && !load_active;
-      load_start        <= own_load || start_send;
+      load_start        <= (own_load && !update_freeze) || start_send;
     end
   end
 
-  // Forgetting factor and initial scale
+  // Forgetting factor, initial scale and load hold
+  // The update keeps the FREEZE it started with, so a set taken during the
+  // update cannot suppress or restore that update's own load.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      init_scale  <= '0;
-      column_gain <= 18'h20000;
+      init_scale    <= '0;
+      column_gain   <= 18'h20000;
+      update_freeze <= 1'b0;
     end else begin
       if (start_init) begin
         init_scale <= {1'b0, cfg_init_scale};
       end
       if (start_update) begin
-        column_gain <= 18'h20000 + {5'b0, cfg_forget};
+        column_gain   <= 18'h20000 + {5'b0, cfg_forget};
+        update_freeze <= cfg_freeze;
       end
     end
   end
