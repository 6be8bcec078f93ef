diff -ru a/rtl/vlsu_apb.sv b/rtl/vlsu_apb.sv
--- a/rtl/vlsu_apb.sv
+++ b/rtl/vlsu_apb.sv
@@ -55,6 +55,7 @@
   logic        cfg_pending;
 
   logic        err_take;
+  logic        record_real;
   logic        record_store;
   logic        record_overrun;
   logic        record_drop;
@@ -193,6 +194,9 @@
 
   assign {record_store, record_overrun, record_drop, record_code, record_tag, record_slot, record_addr} = err_data;
 
+  // A record with drop 0 and code 0 carries only an overrun, so it is not stored and leaves ERR_VALID alone.
+  assign record_real = record_drop | (|record_code);
+
   // error record
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -202,7 +206,7 @@
       err_tag  <= 7'd0;
       err_slot <= 6'd0;
       err_addr <= 48'd0;
-    end else if (err_take && !err_valid) begin
+    end else if (err_take && record_real && !err_valid) begin
       err_store <= record_store;
       err_drop <= record_drop;
       err_code <= record_code;
@@ -215,7 +219,7 @@
   always_ff @(posedge clk) begin
     if (reset)
       err_valid <= 1'b0;
-    else if (err_take)
+    else if (err_take && record_real)
       err_valid <= 1'b1;
     else if (status_write && pwdata[8])
       err_valid <= 1'b0;
diff -ru a/rtl/vlsu_err_tx.sv b/rtl/vlsu_err_tx.sv
--- a/rtl/vlsu_err_tx.sv
+++ b/rtl/vlsu_err_tx.sv
@@ -15,13 +15,17 @@
   input  logic        err_ack
 );
 
+  logic        event_valid;
   logic        send;
   logic        idle;
   logic        record_overrun;
   logic        overrun;
   logic [65:0] record;
 
-  assign send = err_valid | drop_valid;
+  // An overrun flagged while the handshake was busy is sent on its own once it is idle, so that it reaches
+  // ERR_OVERRUN without waiting for a later error. Such a record has drop 0 and code 0, which no error has.
+  assign event_valid = err_valid | drop_valid;
+  assign send = event_valid | overrun;
 
   // A drop in the same cycle as a retire error is lost, so the record sent now reports it.
   assign record_overrun = overrun | (err_valid & drop_valid);
@@ -31,7 +35,7 @@
     if (err_valid)
       record = {err_store, record_overrun, 1'b0, err_code, err_tag, 6'd0, err_addr};
     else
-      record = {1'b0, record_overrun, 1'b1, 2'd0, 7'd0, drop_id, 48'd0};
+      record = {1'b0, record_overrun, drop_valid, 2'd0, 7'd0, drop_id, 48'd0};
   end
 
   vlsu_hs_tx #(
@@ -53,7 +57,7 @@
       overrun <= 1'b0;
     else if (send && idle)
       overrun <= 1'b0;
-    else if (send)
+    else if (event_valid)
       overrun <= 1'b1;
   end
 
