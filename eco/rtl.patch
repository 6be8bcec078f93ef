diff -ru a/rtl/vlsu.sv b/rtl/vlsu.sv
--- a/rtl/vlsu.sv
+++ b/rtl/vlsu.sv
@@ -118,6 +118,7 @@
   logic [1:0]          err_code;
   logic [6:0]          err_tag;
   logic [47:0]         err_addr;
+  logic                err_store;
   logic                drop_valid;
   logic [5:0]          drop_id;
   logic [5:0]          cfg_rd_limit;
@@ -131,7 +132,7 @@
   logic [5:0]          cfg_data;
   logic                cfg_ack;
   logic                err_req;
-  logic [64:0]         err_data;
+  logic [65:0]         err_data;
   logic                err_ack;
 
   logic                unused_inputs;
@@ -208,7 +209,8 @@
     .err_valid         (err_valid),
     .err_code          (err_code),
     .err_tag           (err_tag),
-    .err_addr          (err_addr)
+    .err_addr          (err_addr),
+    .err_store         (err_store)
   );
 
   // load path
@@ -309,6 +311,7 @@
     .err_code   (err_code),
     .err_tag    (err_tag),
     .err_addr   (err_addr),
+    .err_store  (err_store),
     .drop_valid (drop_valid),
     .drop_id    (drop_id),
     .err_req    (err_req),
diff -ru a/rtl/vlsu_apb.sv b/rtl/vlsu_apb.sv
--- a/rtl/vlsu_apb.sv
+++ b/rtl/vlsu_apb.sv
@@ -21,7 +21,7 @@
   output logic [5:0]  cfg_data,
   input  logic        cfg_ack,
   input  logic        err_req,
-  input  logic [64:0] err_data,
+  input  logic [65:0] err_data,
   output logic        err_ack
 );
 
@@ -55,6 +55,7 @@
   logic        cfg_pending;
 
   logic        err_take;
+  logic        record_store;
   logic        record_overrun;
   logic        record_drop;
   logic [1:0]  record_code;
@@ -63,6 +64,7 @@
   logic [47:0] record_addr;
   logic        err_valid;
   logic        err_overrun;
+  logic        err_store;
   logic        err_drop;
   logic [1:0]  err_code;
   logic [6:0]  err_tag;
@@ -109,7 +111,7 @@
       ADDR_ID:          read_value = ID_VALUE;
       ADDR_CONFIG:      read_value[5:0] = rd_limit;
       ADDR_STATUS:      read_value[9:0] = {err_overrun, err_valid, 6'd0, core_reset_sync, cfg_pending};
-      ADDR_ERR_INFO:    read_value[21:0] = {err_slot, 1'b0, err_tag, 5'd0, err_drop, err_code};
+      ADDR_ERR_INFO:    read_value[21:0] = {err_slot, 1'b0, err_tag, 4'd0, err_store, err_drop, err_code};
       ADDR_ERR_ADDR_LO: read_value = err_addr[31:0];
       ADDR_ERR_ADDR_HI: read_value[15:0] = err_addr[47:32];
       default:          read_value = 32'd0;
@@ -189,17 +191,19 @@
     .ack   (err_ack)
   );
 
-  assign {record_overrun, record_drop, record_code, record_tag, record_slot, record_addr} = err_data;
+  assign {record_store, record_overrun, record_drop, record_code, record_tag, record_slot, record_addr} = err_data;
 
   // error record
   always_ff @(posedge clk) begin
     if (reset) begin
+      err_store <= 1'b0;
       err_drop <= 1'b0;
       err_code <= 2'd0;
       err_tag  <= 7'd0;
       err_slot <= 6'd0;
       err_addr <= 48'd0;
     end else if (err_take && !err_valid) begin
+      err_store <= record_store;
       err_drop <= record_drop;
       err_code <= record_code;
       err_tag  <= record_tag;
diff -ru a/rtl/vlsu_ctrl.sv b/rtl/vlsu_ctrl.sv
--- a/rtl/vlsu_ctrl.sv
+++ b/rtl/vlsu_ctrl.sv
@@ -70,7 +70,8 @@
   output logic            err_valid,
   output logic [1:0]      err_code,
   output logic [6:0]      err_tag,
-  output logic [47:0]     err_addr
+  output logic [47:0]     err_addr,
+  output logic            err_store
 );
 
   import vlsu_pkg::*;
@@ -507,7 +508,8 @@
     .err_valid        (err_valid),
     .err_code         (err_code),
     .err_tag          (err_tag),
-    .err_addr         (err_addr)
+    .err_addr         (err_addr),
+    .err_store        (err_store)
   );
 
   // real stores not yet drained, counted from the input stage
diff -ru a/rtl/vlsu_ctrl_retire.sv b/rtl/vlsu_ctrl_retire.sv
--- a/rtl/vlsu_ctrl_retire.sv
+++ b/rtl/vlsu_ctrl_retire.sv
@@ -31,7 +31,8 @@
   output logic        err_valid,
   output logic [1:0]  err_code,
   output logic [6:0]  err_tag,
-  output logic [47:0] err_addr
+  output logic [47:0] err_addr,
+  output logic        err_store
 );
 
   import vlsu_pkg::*;
@@ -152,9 +153,10 @@
     end
   end
 
-  // address follows the head every cycle, as it is read only with err_valid
+  // address and kind follow the head every cycle, as they are read only with err_valid
   always_ff @(posedge clk) begin
     err_addr <= head_addr;
+    err_store <= head_store;
   end
 
   assign err_code = disp_cmp_err;
diff -ru a/rtl/vlsu_err_tx.sv b/rtl/vlsu_err_tx.sv
--- a/rtl/vlsu_err_tx.sv
+++ b/rtl/vlsu_err_tx.sv
@@ -7,10 +7,11 @@
   input  logic [1:0]  err_code,
   input  logic [6:0]  err_tag,
   input  logic [47:0] err_addr,
+  input  logic        err_store,
   input  logic        drop_valid,
   input  logic [5:0]  drop_id,
   output logic        err_req,
-  output logic [64:0] err_data,
+  output logic [65:0] err_data,
   input  logic        err_ack
 );
 
@@ -18,23 +19,23 @@
   logic        idle;
   logic        record_overrun;
   logic        overrun;
-  logic [64:0] record;
+  logic [65:0] record;
 
   assign send = err_valid | drop_valid;
 
   // A drop in the same cycle as a retire error is lost, so the record sent now reports it.
   assign record_overrun = overrun | (err_valid & drop_valid);
 
-  // record {overrun, drop, code, tag, slot, address}
+  // record {store, overrun, drop, code, tag, slot, address}
   always_comb begin
     if (err_valid)
-      record = {record_overrun, 1'b0, err_code, err_tag, 6'd0, err_addr};
+      record = {err_store, record_overrun, 1'b0, err_code, err_tag, 6'd0, err_addr};
     else
-      record = {record_overrun, 1'b1, 2'd0, 7'd0, drop_id, 48'd0};
+      record = {1'b0, record_overrun, 1'b1, 2'd0, 7'd0, drop_id, 48'd0};
   end
 
   vlsu_hs_tx #(
-    .WIDTH (65)
+    .WIDTH (66)
   ) u_hs_tx (
     .clk       (clk),
     .reset     (reset),
