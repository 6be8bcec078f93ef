diff -ru a/tb/vlsu_hold_check.sv b/tb/vlsu_hold_check.sv
--- a/tb/vlsu_hold_check.sv
+++ b/tb/vlsu_hold_check.sv
@@ -62,7 +62,7 @@
 );
 
 bind vlsu_apb vlsu_hold_check #(
-  .WIDTH (65),
+  .WIDTH (66),
   .NAME  ("error record")
 ) u_hold_check (
   .clk   (clk),
diff -ru a/tb/vlsu_ref_pkg.sv b/tb/vlsu_ref_pkg.sv
--- a/tb/vlsu_ref_pkg.sv
+++ b/tb/vlsu_ref_pkg.sv
@@ -161,6 +161,11 @@
     return d;
   endfunction
 
+  // ERR_INFO of a record
+  function automatic bit [31:0] err_info_word(bit [1:0] code, bit drop, bit store, bit [6:0] tag, bit [5:0] slot);
+    return {10'd0, slot, 1'b0, tag, 4'd0, store, drop, code};
+  endfunction
+
   // build an operation word with tag 0
   function automatic bit [95:0] make_op(bit store, int form, int n, int esize, bit q, int lane,
                                         bit [3:0][6:0] preg, bit [47:0] addr);
diff -ru a/tb/vlsu_tb.sv b/tb/vlsu_tb.sv
--- a/tb/vlsu_tb.sv
+++ b/tb/vlsu_tb.sv
@@ -235,6 +235,8 @@
   longint       last_progress_cycle = 0;
   completion_t  last_error;
   longint       error_completions = 0;
+  bit [1:0]     error_kinds [128];
+  int           records_checked = 0;
   bit [5:0]     last_read_id = '0;
   int           reset_edges = 0;
   longint       dispatch_stalls = 0;
@@ -666,6 +668,9 @@
         progress = 1'b1;
         d = model.accept(disp_op, presented_err);
         accepted_ops++;
+        // note which kind of operation may leave a record under this tag, bit 1 for a store
+        if (model.completions.size() != 0 && model.completions[model.completions.size() - 1].code != ERR_NONE)
+          error_kinds[d.tag][d.store] = 1'b1;
         if (!d.store)
           for (int r = 0; r < d.n; r++)
             dest_busy[d.preg[r]]++;
@@ -1068,8 +1073,8 @@
   endtask
 
   // poll for an error record and check it
-  task automatic expect_error(bit [1:0] code, bit drop, bit [6:0] tag, bit [5:0] slot, bit [47:0] addr, bit overrun,
-                              string what);
+  task automatic expect_error(bit [1:0] code, bit drop, bit store, bit [6:0] tag, bit [5:0] slot, bit [47:0] addr,
+                              bit overrun, string what);
     bit [31:0] status;
     bit [31:0] info;
     bit        done;
@@ -1087,7 +1092,9 @@
       fail($sformatf("%s: ERR_INFO tag %0d, expected %0d", what, info[14:8], tag));
     if (drop && info[21:16] != slot)
       fail($sformatf("%s: ERR_INFO slot %0d, expected %0d", what, info[21:16], slot));
-    if ((info & ~32'h003F_7F07) != 0)
+    if (info[3] != store)
+      fail($sformatf("%s: ERR_INFO %h, expected STORE %0d", what, info, store));
+    if ((info & ~32'h003F_7F0F) != 0)
       fail($sformatf("%s: ERR_INFO %h has reserved bits set", what, info));
     if (!drop) begin
       apb_expect(REG_ERR_LO, addr[31:0], 32'hFFFF_FFFF, {what, ": ERR_ADDR_LO"});
@@ -1095,6 +1102,29 @@
     end
   endtask
 
+  // check a held record against the errors that the reference model expected under its tag
+  task automatic check_record(string what);
+    bit [31:0] status;
+    bit [31:0] info;
+    bit        done;
+    apb_read(REG_STATUS, status, done);
+    if (!done || !status[8])
+      return;
+    apb_read(REG_ERR_INFO, info, done);
+    if (!done)
+      return;
+    records_checked++;
+    if ((info & ~32'h003F_7F0F) != 0)
+      fail($sformatf("%s: ERR_INFO %h has reserved bits set", what, info));
+    else if (info[2] && info != err_info_word(2'd0, 1'b1, 1'b0, 7'd0, info[21:16]))
+      fail($sformatf("%s: ERR_INFO %h, expected a dropped response with code 0, STORE 0 and tag 0", what, info));
+    else if (!info[2] && (info[1:0] == 2'd0 || info[21:16] != 6'd0))
+      fail($sformatf("%s: ERR_INFO %h, expected a nonzero code and slot 0", what, info));
+    else if (!info[2] && !error_kinds[info[14:8]][info[3]])
+      fail($sformatf("%s: ERR_INFO %h, but no operation of that kind with tag %0d was expected to end in an error",
+                     what, info, info[14:8]));
+  endtask
+
   task automatic reset_pulse(bit core, bit apb, real length_ns);
     if (core)
       rst_n = 1'b0;
@@ -1684,6 +1714,7 @@
   task automatic test_errors();
     bit [47:0] addr;
     bit [5:0]  id;
+    longint    count;
     cache_defaults();
     error_clear();
 
@@ -1736,7 +1767,7 @@
     addr = {pages[5][47:12], 12'h7A3};
     push(make_op(1'b0, 6, 2, 1, 1'b0, 0, pick_regs(2, 0, 127), addr));
     wait_idle();
-    expect_error(ERR_RESERVED, 1'b0, last_error.tag, 0, addr, 1'b0, "reserved load");
+    expect_error(ERR_RESERVED, 1'b0, 1'b0, last_error.tag, 0, addr, 1'b0, "reserved load");
     error_clear();
     apb_expect(REG_STATUS, 32'h0, 32'h0000_0300, "STATUS after clearing");
 
@@ -1761,8 +1792,26 @@
     addr = {pages[6][47:12], 12'hFE1};
     push(make_op(1'b1, FORM_INTERLEAVE, 4, 2, 1'b1, 0, pick_regs(4, 0, 127), addr));
     wait_idle();
-    expect_error(ERR_PAGE, 1'b0, last_error.tag, 0, addr, 1'b0, "page-crossing store");
+    expect_error(ERR_PAGE, 1'b0, 1'b1, last_error.tag, 0, addr, 1'b0, "page-crossing store");
     error_clear();
+    apb_expect(REG_ERR_INFO, err_info_word(ERR_PAGE, 1'b0, 1'b1, last_error.tag, 0), 32'hFFFF_FFFF,
+               "page-crossing store after ERR_VALID is cleared");
+
+    $display("PHASE errors: error record of the head operation, with the other kind behind it");
+    /*verilator unroll_disable*/
+    for (int store = 0; store < 2; store++) begin
+      // a slow load holds the head, so the error and the operation behind it wait in the queue
+      u_cache.latency = 30;
+      addr = {pages[6][47:12], 12'h400} + 48'(store * 'h100);
+      push(make_op(1'b0, FORM_MULTIPLE, 1, 0, 1'b1, 0, pick_regs(1, 0, 63), {pages[6][47:12], 12'h040}));
+      push(make_op(1'(store), 6, 2, 0, 1'b1, 0, pick_regs(2, 0, 127), addr));
+      push(make_op(1'(!store), FORM_MULTIPLE, 2, 0, 1'b1, 0, pick_regs(2, 64, 127), {pages[6][47:12], 12'h800}));
+      wait_idle();
+      u_cache.latency = 4;
+      expect_error(ERR_RESERVED, 1'b0, 1'(store), last_error.tag, 0, addr, 1'b0,
+                   store ? "reserved store before a load" : "reserved load before a store");
+      error_clear();
+    end
 
     $display("PHASE errors: cache error on each beat position");
     /*verilator unroll_disable*/
@@ -1790,7 +1839,7 @@
     addr = {pages[2][47:12], 12'h470};
     push(make_op(1'b0, FORM_MULTIPLE, 2, 0, 1'b1, 0, pick_regs(2, 0, 127), addr), 3'b010);
     wait_idle();
-    expect_error(ERR_CACHE, 1'b0, last_error.tag, 0, addr, 1'b0, "cache error");
+    expect_error(ERR_CACHE, 1'b0, 1'b0, last_error.tag, 0, addr, 1'b0, "cache error");
     error_clear();
 
     $display("PHASE errors: load into register 5 ends in a cache error, then a store of register 5");
@@ -1838,10 +1887,15 @@
     error_flush();
 
     $display("PHASE errors: responses that nobody awaits");
+    // fill every queue entry with a store first, so the idle head entry holds a store
+    /*verilator unroll_disable*/
+    for (int i = 0; i < 20; i++)
+      push(random_op(1'b1, pages[0], 10, 0, 127));
+    wait_idle();
     id = 6'($urandom);
     u_cache.inject(id);
     wait_idle();
-    expect_error(2'd0, 1'b1, 0, id, 0, 1'b0, "dropped response while idle");
+    expect_error(2'd0, 1'b1, 1'b0, 0, id, 0, 1'b0, "dropped response while idle");
     error_clear();
     u_cache.latency = 24;
     push(make_op(1'b0, FORM_INTERLEAVE, 4, 0, 1'b1, 0, pick_regs(4, 0, 127), {pages[5][47:12], 12'h200}));
@@ -1851,7 +1905,17 @@
     u_cache.inject(id);
     wait_idle();
     u_cache.latency = 4;
-    expect_error(2'd0, 1'b1, 0, id, 0, 1'b0, "dropped response beside a load");
+    expect_error(2'd0, 1'b1, 1'b0, 0, id, 0, 1'b0, "dropped response beside a load");
+    error_clear();
+    count = real_stores;
+    /*verilator unroll_disable*/
+    for (int i = 0; i < 30; i++)
+      push(random_op(1'b1, pages[0], 10, 0, 127));
+    wait (real_stores >= count + 12);
+    id = 6'($urandom);
+    u_cache.inject(id);
+    wait_idle();
+    expect_error(2'd0, 1'b1, 1'b0, 0, id, 0, 1'b0, "dropped response beside stores");
     error_clear();
     push(make_op(1'b0, FORM_INTERLEAVE, 4, 0, 1'b1, 0, pick_regs(4, 0, 127), {pages[5][47:12], 12'h200}));
     wait_idle();
@@ -1861,7 +1925,7 @@
     addr = {pages[5][47:12], 12'h3C0};
     push(make_op(1'b0, 7, 1, 0, 1'b0, 0, pick_regs(1, 0, 127), addr));
     wait_idle();
-    expect_error(ERR_RESERVED, 1'b0, last_error.tag, 0, addr, 1'b0, "first error");
+    expect_error(ERR_RESERVED, 1'b0, 1'b0, last_error.tag, 0, addr, 1'b0, "first error");
     begin
       bit [6:0] first_tag;
       first_tag = last_error.tag;
@@ -1869,11 +1933,49 @@
       wait_idle();
       repeat (200)
         @(posedge clk);
-      expect_error(ERR_RESERVED, 1'b0, first_tag, 0, addr, 1'b1, "second error while one is held");
+      expect_error(ERR_RESERVED, 1'b0, 1'b0, first_tag, 0, addr, 1'b1, "second error while one is held");
+      // store errors while the load's record is held
+      push(make_op(1'b1, FORM_REPLICATE, 1, 0, 1'b1, 0, pick_regs(1, 0, 127), addr + 48'h80));
+      wait_idle();
+      repeat (200)
+        @(posedge clk);
+      push(make_op(1'b1, FORM_MULTIPLE, 2, 0, 1'b1, 0, pick_regs(2, 0, 127), {pages[5][47:12], 12'hFF0}));
+      wait_idle();
+      repeat (200)
+        @(posedge clk);
+      expect_error(ERR_RESERVED, 1'b0, 1'b0, first_tag, 0, addr, 1'b1, "load record held over two store errors");
     end
     error_clear();
     apb_expect(REG_STATUS, 32'h0, 32'h0000_0300, "STATUS after clearing the overrun");
 
+    $display("PHASE errors: overrun in the APB domain, a store's record held");
+    addr = {pages[5][47:12], 12'h5E0};
+    push(make_op(1'b1, 4, 2, 1, 1'b1, 0, pick_regs(2, 0, 127), addr));
+    wait_idle();
+    expect_error(ERR_RESERVED, 1'b0, 1'b1, last_error.tag, 0, addr, 1'b0, "store error");
+    begin
+      bit [6:0] first_tag;
+      first_tag = last_error.tag;
+      // a reserved load, a load with a cache error and a dropped response, each after the previous has landed
+      push(make_op(1'b0, FORM_INTERLEAVE, 1, 0, 1'b1, 0, pick_regs(1, 0, 127), addr + 48'h40));
+      wait_idle();
+      repeat (200)
+        @(posedge clk);
+      push(make_op(1'b0, FORM_MULTIPLE, 2, 0, 1'b1, 0, pick_regs(2, 0, 127), {pages[5][47:12], 12'h600}), 3'b001);
+      wait_idle();
+      repeat (200)
+        @(posedge clk);
+      id = 6'($urandom);
+      u_cache.inject(id);
+      wait_idle();
+      repeat (200)
+        @(posedge clk);
+      expect_error(ERR_RESERVED, 1'b0, 1'b1, first_tag, 0, addr, 1'b1, "store record held over load errors and a drop");
+      error_clear();
+      apb_expect(REG_ERR_INFO, err_info_word(ERR_RESERVED, 1'b0, 1'b1, first_tag, 0), 32'hFFFF_FFFF,
+                 "store record after ERR_VALID is cleared");
+    end
+
     $display("PHASE errors: overrun in the core domain");
     begin
       bit [6:0] first_tag;
@@ -1881,16 +1983,76 @@
       push(make_op(1'b1, 6, 1, 0, 1'b0, 0, pick_regs(1, 0, 127), addr + 48'h20));
       first_tag = next_tag;
       wait_idle();
-      expect_error(ERR_RESERVED, 1'b0, first_tag, 0, addr, 1'b0, "first of two errors in a row");
+      expect_error(ERR_RESERVED, 1'b0, 1'b1, first_tag, 0, addr, 1'b0, "first of two errors in a row");
       error_clear();
       repeat (200)
         @(posedge clk);
       apb_expect(REG_STATUS, 32'h0, 32'h0000_0300, "STATUS after the second error of a row");
       push(make_op(1'b0, 4, 1, 0, 1'b0, 0, pick_regs(1, 0, 127), addr + 48'h60));
       wait_idle();
-      expect_error(ERR_RESERVED, 1'b0, last_error.tag, 0, addr + 48'h60, 1'b1, "error after a lost one");
+      expect_error(ERR_RESERVED, 1'b0, 1'b0, last_error.tag, 0, addr + 48'h60, 1'b1, "error after a lost one");
       error_clear();
     end
+
+    $display("PHASE errors: a dropped response in each cycle around the retire of an error");
+    begin
+      int outcomes [2][3];
+      outcomes = '{'{0, 0, 0}, '{0, 0, 0}};
+      /*verilator unroll_disable*/
+      for (int store = 0; store < 2; store++) begin
+        /*verilator unroll_disable*/
+        for (int delay = 0; delay < 6; delay++) begin
+          bit [31:0] status;
+          bit [31:0] info;
+          bit [31:0] expected;
+          bit [6:0]  tag;
+          bit        done;
+          int        outcome;
+          string     kind;
+          kind = "load";
+          if (store)
+            kind = "store";
+          addr = {pages[6][47:12], 12'h300} + 48'(delay * 32);
+          id = 6'($urandom);
+
+          // inject the drop a set number of cycles after the error is queued, away from the clk edges
+          @(posedge clk);
+          #(period_ns * 0.3);
+          push(make_op(1'(store), 5, 2, 0, 1'b1, 0, pick_regs(2, 0, 127), addr));
+          tag = next_tag;
+          repeat (delay)
+            @(posedge clk);
+          #(period_ns * 0.3);
+          u_cache.inject(id);
+          wait_idle();
+
+          // the drop first, the error first, or both in one cycle, which sets ERR_OVERRUN
+          wait_error_valid(status);
+          apb_read(REG_ERR_INFO, info, done);
+          if (info[2]) begin
+            outcome = 0;
+            expected = err_info_word(2'd0, 1'b1, 1'b0, 7'd0, id);
+            if (status[9])
+              fail($sformatf("drop %0d cycles after a %s error: the dropped response carries ERR_OVERRUN", delay,
+                             kind));
+          end else begin
+            outcome = status[9] ? 2 : 1;
+            expected = err_info_word(ERR_RESERVED, 1'b0, 1'(store), tag, 0);
+          end
+          outcomes[store][outcome]++;
+          $display("INFO drop %0d cycles after a %s error is queued: ERR_INFO %h, ERR_OVERRUN %0d", delay, kind, info,
+                   status[9]);
+          if (info != expected)
+            fail($sformatf("drop %0d cycles after a %s error: ERR_INFO %h, expected %h", delay, kind, info,
+                           expected));
+          error_flush();
+        end
+        $display("INFO %0d drops first, %0d errors first, %0d in one cycle", outcomes[store][0], outcomes[store][1],
+                 outcomes[store][2]);
+      end
+      if (outcomes[0][2] == 0 || outcomes[1][2] == 0)
+        fail("no retire error met a dropped response in one cycle, for loads or for stores");
+    end
   endtask
 
   // check the APB registers and the read limit
@@ -1905,7 +2067,7 @@
     apb_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
     apb_expect(REG_CONFIG, 32'd63, 32'hFFFF_FFFF, "CONFIG reset value");
     apb_expect(REG_STATUS, 32'h0, 32'hFFFF_FFFE, "STATUS after reset");
-    apb_expect(REG_ERR_INFO, 32'h0, 32'h0, "ERR_INFO");
+    apb_expect(REG_ERR_INFO, 32'h0, 32'hFFFF_FFFF, "ERR_INFO");
     apb_expect_slverr(1'b1, REG_ID);
     apb_expect_slverr(1'b1, REG_ERR_INFO);
     apb_expect_slverr(1'b1, REG_ERR_LO);
@@ -1948,7 +2110,7 @@
     $display("PHASE apb: error record with a high address");
     push(make_op(1'b0, FORM_LANE, 2, 0, 1'b1, 0, pick_regs(2, 0, 127), {16'hBEEF, pages[1][31:12], 12'hFFF}));
     wait_idle();
-    expect_error(ERR_PAGE, 1'b0, last_error.tag, 0, {16'hBEEF, pages[1][31:12], 12'hFFF}, 1'b0, "page crossing");
+    expect_error(ERR_PAGE, 1'b0, 1'b0, last_error.tag, 0, {16'hBEEF, pages[1][31:12], 12'hFFF}, 1'b0, "page crossing");
     error_clear();
 
     $display("PHASE apb: RD_LIMIT changed with loads in flight");
@@ -2022,7 +2184,9 @@
   endtask
 
   task automatic test_reset();
-    bit done;
+    bit        done;
+    bit [47:0] store_addr;
+    bit [31:0] store_info;
     cache_defaults();
     error_clear();
 
@@ -2056,6 +2220,13 @@
     wait_idle();
     u_cache.latency = 4;
 
+    $display("PHASE reset: a store's error record held over the next core reset");
+    store_addr = {pages[2][47:12], 12'h6A0};
+    push(make_op(1'b1, FORM_REPLICATE, 1, 0, 1'b1, 0, pick_regs(1, 0, 127), store_addr));
+    wait_idle();
+    expect_error(ERR_RESERVED, 1'b0, 1'b1, last_error.tag, 0, store_addr, 1'b0, "store record before the resets");
+    store_info = err_info_word(ERR_RESERVED, 1'b0, 1'b1, last_error.tag, 0);
+
     $display("PHASE reset: rst_n alone with the operation queue full");
     u_cache.read_hold = 1'b1;
     /*verilator unroll_disable*/
@@ -2068,6 +2239,9 @@
     reset_with_probe(1, RESET_MIN_NS);
     u_cache.read_hold = 1'b0;
     wait_idle();
+    apb_expect(REG_STATUS, 32'h100, 32'h0000_0100, "STATUS.ERR_VALID kept over a core reset");
+    apb_expect(REG_ERR_INFO, store_info, 32'hFFFF_FFFF, "ERR_INFO kept over a core reset");
+    apb_expect(REG_ERR_LO, store_addr[31:0], 32'hFFFF_FFFF, "ERR_ADDR_LO kept over a core reset");
 
     $display("PHASE reset: apb_rst_n alone in mid APB access, traffic running");
     config_write(30);
@@ -2089,6 +2263,7 @@
     join
     apb_expect(REG_CONFIG, 32'd63, 32'hFFFF_FFFF, "CONFIG after apb_rst_n");
     apb_expect(REG_STATUS, 32'h0, 32'h0000_0302, "STATUS after apb_rst_n");
+    apb_expect(REG_ERR_INFO, 32'h0, 32'hFFFF_FFFF, "ERR_INFO after apb_rst_n");
     apb_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after apb_rst_n");
     wait_idle();
 
@@ -2105,6 +2280,7 @@
     reset_with_probe(3, 50.0);
     wait_idle();
     apb_expect(REG_CONFIG, 32'd63, 32'hFFFF_FFFF, "CONFIG after both resets");
+    check_record("record after both resets");
     error_clear();
 
     $display("PHASE reset: random traffic, then a reset of each kind");
@@ -2120,9 +2296,11 @@
       reset_with_probe(kind, RESET_MIN_NS + $urandom_range(40));
       wait_idle();
       config_settle();
+      check_record($sformatf("record after a reset of %s", reset_name(kind)));
     end
     cache_defaults();
     error_clear();
+    $display("INFO %0d held records checked against the reference model", records_checked);
   endtask
 
   // reset at the minimum length in every cycle of a transfer
@@ -2243,11 +2421,14 @@
         bit [31:0] status;
         bit [31:0] info;
         bit [6:0]  tag;
+        bit        store;
         bit        done;
         longint    count;
         addr = place(pages[5], 16, 0, 100);
         count = error_completions;
-        push(make_op(1'b0, 5, 1, 0, 1'b1, 0, pick_regs(1, 0, 127), addr));
+        // alternate loads and stores so that a reset in the transfer meets either value of STORE
+        store = 1'(offset % 2);
+        push(make_op(store, 5, 1, 0, 1'b1, 0, pick_regs(1, 0, 127), addr));
         tag = next_tag;
         wait (error_completions > count);
         repeat (offset)
@@ -2261,20 +2442,76 @@
         apb_read(REG_STATUS, status, done);
         if (status[8]) begin
           apb_read(REG_ERR_INFO, info, done);
-          if (info[1:0] != ERR_RESERVED || info[2] || info[14:8] != tag)
-            fail($sformatf("record after a reset in its transfer: ERR_INFO %h, expected tag %0d", info, tag));
+          if (info[1:0] != ERR_RESERVED || info[2] || info[3] != store || info[14:8] != tag)
+            fail($sformatf("record after a reset in its transfer: ERR_INFO %h, expected tag %0d STORE %0d", info, tag,
+                           store));
           apb_expect(REG_ERR_LO, addr[31:0], 32'hFFFF_FFFF, "ERR_ADDR_LO after a reset in its transfer");
           apb_expect(REG_ERR_HI, {16'd0, addr[47:32]}, 32'hFFFF_FFFF, "ERR_ADDR_HI after a reset in its transfer");
         end
         apb_write(REG_STATUS, 32'h0000_0300, 4'b0010, done);
         // check that the next record passes
         addr = place(pages[5], 16, 0, 100);
-        push(make_op(1'b1, 7, 1, 0, 1'b1, 0, pick_regs(1, 0, 127), addr));
+        store = !store;
+        push(make_op(store, 7, 1, 0, 1'b1, 0, pick_regs(1, 0, 127), addr));
+        tag = next_tag;
+        wait_idle();
+        expect_error(ERR_RESERVED, 1'b0, store, tag, 0, addr, 1'b0, "record after a reset in the previous transfer");
+        apb_write(REG_STATUS, 32'h0000_0300, 4'b0010, done);
+      end
+    end
+
+    $display("PHASE record sweep: a clear of ERR_VALID in each cycle of an error-record transfer");
+    begin
+      int outcomes [2];
+      outcomes = '{0, 0};
+      /*verilator unroll_disable*/
+      for (int offset = 0; offset < 48; offset++) begin
+        bit [47:0] addr;
+        bit [31:0] status;
+        bit [31:0] info;
+        bit [31:0] held;
+        bit [31:0] arriving;
+        bit [6:0]  tag;
+        bit        store;
+        bit        done;
+        longint    count;
+
+        // hold a record of one kind
+        store = 1'(offset % 2);
+        addr = place(pages[5], 16, 0, 100);
+        push(make_op(store, 4, 1, 0, 1'b1, 0, pick_regs(1, 0, 127), addr));
         tag = next_tag;
         wait_idle();
-        expect_error(ERR_RESERVED, 1'b0, tag, 0, addr, 1'b0, "record after a reset in the previous transfer");
+        expect_error(ERR_RESERVED, 1'b0, store, tag, 0, addr, 1'b0, "record before a clear");
+        held = err_info_word(ERR_RESERVED, 1'b0, store, tag, 0);
+
+        // clear it while an error of the other kind crosses
+        count = error_completions;
+        push(make_op(!store, FORM_INTERLEAVE, 1, 0, 1'b1, 0, pick_regs(1, 0, 127), place(pages[5], 16, 0, 100)));
+        tag = next_tag;
+        arriving = err_info_word(ERR_RESERVED, 1'b0, !store, tag, 0);
+        wait (error_completions > count);
+        repeat (offset)
+          @(posedge clk);
+        #(period_ns * 0.3);
+        apb_write(REG_STATUS, 32'h0000_0300, 4'b0010, done);
+        repeat (100)
+          @(posedge clk);
+
+        // a record that landed before the clear only set ERR_OVERRUN, and the clear removed both flags
+        apb_read(REG_STATUS, status, done);
+        apb_read(REG_ERR_INFO, info, done);
+        outcomes[status[8]]++;
+        if (status[9])
+          fail($sformatf("clear %0d cycles after the error: ERR_OVERRUN set", offset));
+        if (info != (status[8] ? arriving : held))
+          fail($sformatf("clear %0d cycles after the error: ERR_VALID %0d, ERR_INFO %h, expected %h", offset,
+                         status[8], info, status[8] ? arriving : held));
         apb_write(REG_STATUS, 32'h0000_0300, 4'b0010, done);
       end
+      $display("INFO clear before the new record %0d times, after it %0d times", outcomes[1], outcomes[0]);
+      if (outcomes[0] == 0 || outcomes[1] == 0)
+        fail("the clears did not reach both sides of a record's arrival");
     end
   endtask
 
@@ -2319,8 +2556,10 @@
       join
       wait_idle();
       config_settle();
+      check_record($sformatf("record of random segment %0d", segment));
       error_clear();
     end
+    $display("INFO %0d held records checked against the reference model", records_checked);
   endtask
 
   initial begin
@@ -2348,6 +2587,9 @@
     /*verilator unroll_disable*/
     foreach (code_count[i])
       code_count[i] = 0;
+    /*verilator unroll_disable*/
+    foreach (error_kinds[i])
+      error_kinds[i] = 2'b00;
     last_error = '0;
 
     $display("RUN test %s, clk period %0.3f ns, apb_clk period 10 ns", test_name, period_ns);
