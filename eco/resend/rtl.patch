diff -ruN a/rtl/xpic_apb_regs.sv b/rtl/xpic_apb_regs.sv
--- a/rtl/xpic_apb_regs.sv
+++ b/rtl/xpic_apb_regs.sv
@@ -20,6 +20,7 @@
   output logic        cfg_dirty_pulse,
   output logic        cmd_init,
   output logic        cmd_clear,
+  output logic        cmd_send,
   output logic        read_request,
   output logic [5:0]  read_word,
   input  logic        read_done,
@@ -27,7 +28,7 @@
   input  logic [31:0] read_value
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5850_0100;
+  localparam logic [31:0] ID_VALUE = 32'h5850_0101;
 
   // ==========================================================================
   // Address decode
@@ -136,10 +137,12 @@
       cfg_dirty_pulse <= 1'b0;
       cmd_init        <= 1'b0;
       cmd_clear       <= 1'b0;
+      cmd_send        <= 1'b0;
     end else begin
       cfg_dirty_pulse <= config_write;
       cmd_init        <= config_write & is_ctrl & apb_wdata[1];
       cmd_clear       <= config_write & is_ctrl & apb_wdata[2];
+      cmd_send        <= config_write & is_ctrl & apb_wdata[3];
       if (config_write && is_ctrl)
         cfg_enable <= apb_wdata[0];
       if (config_write && is_forget)
diff -ruN a/rtl/xpic_cdc.sv b/rtl/xpic_cdc.sv
--- a/rtl/xpic_cdc.sv
+++ b/rtl/xpic_cdc.sv
@@ -14,6 +14,7 @@
   input  logic        cfg_dirty_pulse,
   input  logic        cmd_init,
   input  logic        cmd_clear,
+  input  logic        cmd_send,
   input  logic        read_request,
   input  logic [5:0]  read_word,
   output logic        read_done,
@@ -26,6 +27,7 @@
   output logic [14:0] core_cfg_init_scale,
   output logic        core_cmd_init,
   output logic        core_cmd_clear,
+  output logic        core_cmd_send,
   output logic        core_read_strobe,
   output logic [5:0]  core_read_word,
   input  logic [31:0] core_read_value
@@ -74,6 +76,7 @@
   logic        cfg_pending;
   logic        init_pending;
   logic        clear_pending;
+  logic        send_pending;
   logic        cfg_launch;
   logic        hold_enable;
   logic [12:0] hold_forget;
@@ -81,6 +84,7 @@
   logic [14:0] hold_init_scale;
   logic        hold_init;
   logic        hold_clear;
+  logic        hold_send;
 
   assign cfg_launch = (cfg_pending | cfg_dirty_pulse | ~cfg_held_apb) &
                       ~cfg_request & ~cfg_acknowledge_apb;
@@ -90,11 +94,13 @@
       cfg_pending   <= 1'b1;
       init_pending  <= 1'b0;
       clear_pending <= 1'b0;
+      send_pending  <= 1'b0;
       cfg_request   <= 1'b0;
     end else begin
       cfg_pending   <= ~cfg_launch & (cfg_pending | cfg_dirty_pulse);
       init_pending  <= ~cfg_launch & (init_pending | cmd_init);
       clear_pending <= ~cfg_launch & (clear_pending | cmd_clear);
+      send_pending  <= ~cfg_launch & (send_pending | cmd_send);
       if (cfg_launch)
         cfg_request <= 1'b1;
       else if (cfg_acknowledge_apb)
@@ -110,6 +116,7 @@
       hold_init_scale <= cfg_init_scale;
       hold_init       <= init_pending | cmd_init;
       hold_clear      <= clear_pending | cmd_clear;
+      hold_send       <= send_pending | cmd_send;
     end
   end
 
@@ -133,9 +140,11 @@
       core_cfg_init_scale <= '0;
       core_cmd_init       <= 1'b0;
       core_cmd_clear      <= 1'b0;
+      core_cmd_send       <= 1'b0;
     end else begin
       core_cmd_init  <= cfg_capture & hold_init;
       core_cmd_clear <= cfg_capture & hold_clear;
+      core_cmd_send  <= cfg_capture & hold_send;
       if (cfg_capture) begin
         cfg_acknowledge     <= 1'b1;
         core_cfg_valid      <= 1'b1;
diff -ruN a/rtl/xpic_rls.sv b/rtl/xpic_rls.sv
--- a/rtl/xpic_rls.sv
+++ b/rtl/xpic_rls.sv
@@ -67,6 +67,7 @@
   logic        apb_cfg_dirty;
   logic        apb_cmd_init;
   logic        apb_cmd_clear;
+  logic        apb_cmd_send;
   logic        apb_read_request;
   logic [5:0]  apb_read_word;
   logic        apb_read_done;
@@ -80,6 +81,7 @@
   logic [14:0] cfg_init_scale;
   logic        cmd_init;
   logic        cmd_clear;
+  logic        cmd_send;
   logic        read_strobe;
   logic [5:0]  read_word;
   logic [31:0] read_value;
@@ -102,6 +104,7 @@
     .cfg_dirty_pulse (apb_cfg_dirty),
     .cmd_init        (apb_cmd_init),
     .cmd_clear       (apb_cmd_clear),
+    .cmd_send        (apb_cmd_send),
     .read_request    (apb_read_request),
     .read_word       (apb_read_word),
     .read_done       (apb_read_done),
@@ -121,6 +124,7 @@
     .cfg_dirty_pulse     (apb_cfg_dirty),
     .cmd_init            (apb_cmd_init),
     .cmd_clear           (apb_cmd_clear),
+    .cmd_send            (apb_cmd_send),
     .read_request        (apb_read_request),
     .read_word           (apb_read_word),
     .read_done           (apb_read_done),
@@ -133,6 +137,7 @@
     .core_cfg_init_scale (cfg_init_scale),
     .core_cmd_init       (cmd_init),
     .core_cmd_clear      (cmd_clear),
+    .core_cmd_send       (cmd_send),
     .core_read_strobe    (read_strobe),
     .core_read_word      (read_word),
     .core_read_value     (read_value)
@@ -209,6 +214,7 @@
     .cfg_forget         (cfg_forget),
     .cfg_init_scale     (cfg_init_scale),
     .cfg_init           (cmd_init),
+    .cfg_send           (cmd_send),
     .regressor_valid    (regressor_valid),
     .regressor_release  (regressor_release),
     .init_start         (init_start),
diff -ruN a/rtl/xpic_sequencer.sv b/rtl/xpic_sequencer.sv
--- a/rtl/xpic_sequencer.sv
+++ b/rtl/xpic_sequencer.sv
@@ -12,6 +12,7 @@
   input  logic [12:0]               cfg_forget,
   input  logic [14:0]               cfg_init_scale,
   input  logic                      cfg_init,
+  input  logic                      cfg_send,
   input  logic                      regressor_valid,
   output logic                      regressor_release,
   output logic                      init_start,
@@ -47,6 +48,8 @@
 
   state_t               state;
   logic                 init_pending;
+  logic                 send_pending;
+  logic                 send_armed;
   logic [ROT_CELLS-1:0] init_seen;
   logic [ROT_CELLS-1:0] rotation_seen;
   logic                 taken_seen;
@@ -65,15 +68,27 @@
   logic release_now;
   logic rotation_complete;
   logic load_active;
+  logic own_load;
+  logic start_send;
 
-  // load_busy rises one cycle after load_start, so the pulse itself counts
-  // as busy.
-  assign load_active       = load_busy || load_start;
-  assign start_init        = (state == STATE_IDLE) && init_pending && cfg_valid && !load_active;
   assign start_update      = (state == STATE_IDLE) && !init_pending && cfg_valid && cfg_enable && regressor_valid;
   assign init_complete     = (state == STATE_INIT) && (&(init_seen | init_done));
   assign release_now       = (state == STATE_RUN) && !released && taken_seen && error_seen;
   assign rotation_complete = (state == STATE_RUN) && released && gain_seen && (&rotation_seen);
+  assign own_load          = (state == STATE_WEIGHT) && weight_done;
+
+  // ==========================================================================
+  // Arbiter
+  // ==========================================================================
+  // The weight step, the initialization and a send load each wait for a busy
+  // or starting load, because load_busy rises one cycle after load_start.
+  // The weight step can start only in an update and the other two only
+  // between updates, where a pending initialization goes first. A send load
+  // therefore never starts while the weights can change, and a send that is
+  // pending through an update is served by the update's own load.
+  assign load_active       = load_busy || load_start;
+  assign start_init        = (state == STATE_IDLE) && init_pending && cfg_valid && !load_active;
+  assign start_send        = (state == STATE_IDLE) && !init_pending && send_pending && send_armed && !load_active;
 
   // Hold flags of all cells
   always_comb begin
@@ -160,6 +175,21 @@
     end
   end
 
+  // Pending send
+  // Any load that starts serves the request. After a reset no send load
+  // starts before the first update has completed, so the first set sent is
+  // still that update's own.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      send_pending <= 1'b0;
+      send_armed   <= 1'b0;
+    end else begin
+      send_pending <= (send_pending || cfg_send) && !load_start;
+      if (own_load)
+        send_armed <= 1'b1;
+    end
+  end
+
   // ==========================================================================
   // Phase pulses and update settings
   // ==========================================================================
@@ -180,7 +210,7 @@
       error_start       <= start_update;
       regressor_release <= release_now;
       weight_start      <= rotation_complete && !load_active;
-      load_start        <= (state == STATE_WEIGHT) && weight_done;
+      load_start        <= own_load || start_send;
     end
   end
 
