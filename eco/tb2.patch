diff -ru a/tb/vlsu_ref_pkg.sv b/tb/vlsu_ref_pkg.sv
--- a/tb/vlsu_ref_pkg.sv
+++ b/tb/vlsu_ref_pkg.sv
@@ -166,6 +166,177 @@
     return {10'd0, slot, 1'b0, tag, 4'd0, store, drop, code};
   endfunction
 
+  // error record as the register block stores it
+  typedef struct packed {
+    bit [31:0] info;
+    bit [47:0] addr;
+  } error_record_t;
+
+  // A record's four-phase handshake takes about 60 ns, more when a synchronizer needs its third edge or a STATUS
+  // write holds the record off. An event lost behind a record is sent on its own after it, so the registers settle
+  // within two handshakes of the last event, STATUS write or reset edge. The bound is three times the latest record
+  // seen to land after such an activity in the bench's runs (98 ns).
+  localparam realtime ERROR_SETTLE_NS = 300.0;
+
+  // A drop and a retire error this close at the ports may meet in one cycle inside the unit.
+  localparam int ERROR_PAIR_CYCLES = 3;
+
+  // ERR_* registers as they stand once the error crossing has settled
+  class vlsu_error_model;
+    bit            valid = 1'b0;
+    bit            overrun = 1'b0;
+    error_record_t record = '0;
+    bit            valid_known = 1'b1;
+    bit            overrun_known = 1'b1;
+    bit            record_known = 1'b1;
+    bit            apb_reset_open = 1'b0;
+    realtime       last_activity = -1.0e6;
+    bit            stored_last = 1'b0;
+    bit            stored_drop = 1'b0;
+    longint        stored_cycle = 0;
+    int            events = 0;
+    int            compared = 0;
+    int            skipped = 0;
+
+    function bit settled(realtime at);
+      return at - last_activity >= ERROR_SETTLE_NS;
+    endfunction
+
+    function void lose_track();
+      valid_known = 1'b0;
+      overrun_known = 1'b0;
+      record_known = 1'b0;
+    endfunction
+
+    // take a retire error or a dropped response as seen at the ports
+    function void error_event(error_record_t r, bit drop, longint cycle, realtime now);
+      bit quiet;
+      check_pair(drop, cycle);
+      events++;
+      quiet = settled(now);
+      last_activity = now;
+
+      // An APB reset that met a record in transfer clears ERR_VALID, and an event before the crossing settles may then
+      // be lost behind an overrun-only record, which leaves ERR_VALID clear. Such an event leaves both flags and the
+      // record unknown.
+      if (apb_reset_open && !quiet) begin
+        lose_track();
+        stored_last = 1'b0;
+        return;
+      end
+      apb_reset_open = 1'b0;
+
+      // The first event after ERR_VALID was clear is stored. Every later one sets ERR_OVERRUN, whether its own record
+      // finds ERR_VALID set or it is lost behind a record and sent on its own.
+      if (valid_known && !valid) begin
+        valid = 1'b1;
+        record = r;
+        record_known = 1'b1;
+        stored_last = 1'b1;
+        stored_drop = drop;
+        stored_cycle = cycle;
+      end else if (valid_known) begin
+        overrun = 1'b1;
+        overrun_known = 1'b1;
+        stored_last = 1'b0;
+      end else begin
+        valid = 1'b1;
+        valid_known = 1'b1;
+        record_known = 1'b0;
+        stored_last = 1'b0;
+      end
+    endfunction
+
+    // a drop and a retire error in one cycle send the retire error's record, so the stored record is uncertain
+    function void check_pair(bit drop, longint cycle);
+      if (stored_last && stored_drop != drop && cycle - stored_cycle <= ERROR_PAIR_CYCLES)
+        record_known = 1'b0;
+    endfunction
+
+    // apply a STATUS write from its setup phase at start to its end at now
+    function void status_write(bit [31:0] data, bit [3:0] strb, realtime start, realtime now);
+      bit clear_valid;
+      bit clear_overrun;
+      clear_valid = strb[1] && data[8];
+      clear_overrun = strb[1] && data[9];
+      if (settled(start)) begin
+        if (clear_valid && clear_overrun)
+          apb_reset_open = 1'b0;
+        if (clear_valid) begin
+          valid = 1'b0;
+          valid_known = 1'b1;
+          stored_last = 1'b0;
+        end
+        if (clear_overrun) begin
+          overrun = 1'b0;
+          overrun_known = 1'b1;
+        end
+        return;
+      end
+
+      // a write while a record may cross holds it off, and a clear then meets it in an order the bench cannot see
+      if (clear_valid) begin
+        valid_known = 1'b0;
+        record_known = 1'b0;
+        overrun_known = 1'b0;
+      end
+      if (clear_overrun)
+        overrun_known = 1'b0;
+      last_activity = now;
+    endfunction
+
+    // Take a reset port's edge, with errors_pending set when a retire error may be cut off by a core reset. A reset
+    // of a settled crossing starts no transfer, so only one that meets a transfer restarts the settling time.
+    function void reset_edge(bit core, bit asserted, bit errors_pending, realtime now);
+      stored_last = 1'b0;
+      if (!settled(now) || (asserted && core && errors_pending)) begin
+        if (asserted)
+          lose_track();
+        if (asserted && !core)
+          apb_reset_open = 1'b1;
+        last_activity = now;
+      end else if (asserted && !core) begin
+        apb_reset_open = 1'b0;
+        valid = 1'b0;
+        overrun = 1'b0;
+        record = '0;
+        valid_known = 1'b1;
+        overrun_known = 1'b1;
+        record_known = 1'b1;
+      end
+    endfunction
+
+    // compare a register read that started at start, an empty string when it matches or cannot be judged
+    function string compare(bit [11:0] addr, bit [31:0] value, realtime start);
+      string message;
+      message = "";
+      if (addr != 12'h008 && addr != 12'h00C && addr != 12'h010 && addr != 12'h014)
+        return "";
+      if (!settled(start) || (addr == 12'h008 ? !(valid_known || overrun_known) : !record_known)) begin
+        skipped++;
+        return "";
+      end
+      compared++;
+      case (addr)
+        12'h008:
+          if ((valid_known && value[8] != valid) || (overrun_known && value[9] != overrun))
+            message = $sformatf("STATUS %h, the reference model expects ERR_VALID %s and ERR_OVERRUN %s", value,
+                                valid_known ? $sformatf("%0d", valid) : "either",
+                                overrun_known ? $sformatf("%0d", overrun) : "either");
+        12'h00C:
+          if (value != record.info)
+            message = $sformatf("ERR_INFO %h, the reference model expects %h", value, record.info);
+        12'h010:
+          if (value != record.addr[31:0])
+            message = $sformatf("ERR_ADDR_LO %h, the reference model expects %h", value, record.addr[31:0]);
+        default:
+          if (value != {16'd0, record.addr[47:32]})
+            message = $sformatf("ERR_ADDR_HI %h, the reference model expects %h", value, record.addr[47:32]);
+      endcase
+      return message;
+    endfunction
+  endclass
+
   // build an operation word with tag 0
   function automatic bit [95:0] make_op(bit store, int form, int n, int esize, bit q, int lane,
                                         bit [3:0][6:0] preg, bit [47:0] addr);
diff -ru a/tb/vlsu_tb.sv b/tb/vlsu_tb.sv
--- a/tb/vlsu_tb.sv
+++ b/tb/vlsu_tb.sv
@@ -195,6 +195,7 @@
   } item_t;
 
   vlsu_ref_model model = new();
+  vlsu_error_model error_model = new();
 
   longint   cycle = 0;
   longint   max_cycles = 400000;
@@ -236,6 +237,7 @@
   completion_t  last_error;
   longint       error_completions = 0;
   bit [1:0]     error_kinds [128];
+  longint       error_cycle [128];
   int           records_checked = 0;
   bit [5:0]     last_read_id = '0;
   int           reset_edges = 0;
@@ -285,6 +287,7 @@
   bit [31:0]    apb_result_data;
   bit           apb_result_slverr;
   bit           apb_result_done;
+  realtime      apb_start_ns;
 
   // test pages, each 4 KB
   bit [47:0] pages [8];
@@ -325,6 +328,10 @@
       $display("SUMMARY held data: no check bound");
     foreach (held_transfers[name])
       $display("SUMMARY held data: %0d %s transfers checked", held_transfers[name], name);
+    $display("SUMMARY error registers: %0d events, %0d reads compared with the reference model, %0d not judged",
+             error_model.events, error_model.compared, error_model.skipped);
+    if (error_model.events != 0 && error_model.compared == 0)
+      fail("error events came, but no read of the error registers was compared with the reference model");
     if (errors == 0)
       $display("BENCH PASS");
     else
@@ -385,8 +392,17 @@
     end
   endfunction
 
+  // report whether a retire error may still come, which a core reset can cut off unseen
+  function automatic bit errors_owed();
+    foreach (model.completions[i])
+      if (model.completions[i].code != ERR_NONE)
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
   // drop every expectation at a core reset
   always @(negedge rst_n) begin
+    error_model.reset_edge(1'b1, 1'b1, errors_owed(), $realtime);
     model.clear();
     foreach (dest_busy[i])
       dest_busy[i] = 0;
@@ -415,12 +431,17 @@
 
   // resynchronize the reference from the models
   always @(posedge rst_n) begin
+    error_model.reset_edge(1'b1, 1'b0, 1'b0, $realtime);
     foreach (u_rf.regs[i])
       model.regs[i] = u_rf.regs[i];
     model.mem = u_cache.mem;
   end
 
+  always @(posedge apb_rst_n)
+    error_model.reset_edge(1'b0, 1'b0, 1'b0, $realtime);
+
   always @(negedge apb_rst_n) begin
+    error_model.reset_edge(1'b0, 1'b1, 1'b0, $realtime);
     config_shadow = 63;
     limit_known = 1'b1;
     limit_value = 63;
@@ -469,8 +490,10 @@
       presenting = 1'b0;
       last_progress_cycle = cycle;
     end else begin
+      bit response_awaited;
       reset_edges = 0;
       core_since_reset++;
+      response_awaited = id_busy[dc_rresp_id];
 
       // check the read request
       if (dc_rreq_valid) begin
@@ -512,6 +535,16 @@
         read_waiting = 1'b0;
       end
 
+      // The core domain leaves its reset on the third edge after rst_n rises, so a response there may or may not
+      // be logged.
+      if (dc_rresp_valid && !response_awaited) begin
+        if (core_since_reset > 3)
+          error_model.error_event('{err_info_word(2'd0, 1'b1, 1'b0, 7'd0, dc_rresp_id), 48'd0}, 1'b1, cycle,
+                                  $realtime);
+        else if (core_since_reset == 3)
+          error_model.lose_track();
+      end
+
       // retire answered read ids
       if (dc_rresp_valid && id_busy[dc_rresp_id]) begin
         int seq;
@@ -646,6 +679,9 @@
           if (expected.code != ERR_NONE) begin
             last_error = expected;
             error_completions++;
+            error_cycle[expected.tag] = cycle;
+            error_model.error_event('{err_info_word(expected.code, 1'b0, !expected.load, expected.tag, 6'd0),
+                                      expected.addr}, 1'b0, cycle, $realtime);
           end
         end
         completed_ops++;
@@ -936,6 +972,7 @@
     apb_result_done = 1'b0;
     @(posedge apb_clk);
     if (apb_rst_n) begin
+      apb_start_ns = $realtime;
       apb_psel <= 1'b1;
       apb_penable <= 1'b0;
       apb_pwrite <= apb_request.write;
@@ -952,9 +989,19 @@
           if (!apb_rst_n)
             break;
           if (apb_pready) begin
+            string mismatch;
             apb_result_data = apb_prdata;
             apb_result_slverr = apb_pslverr;
             apb_result_done = 1'b1;
+
+            // hold the error registers to the reference model
+            if (!apb_pslverr && apb_request.write && apb_request.addr == REG_STATUS)
+              error_model.status_write(apb_request.data, apb_request.strb, apb_start_ns, $realtime);
+            if (!apb_pslverr && !apb_request.write) begin
+              mismatch = error_model.compare(apb_request.addr, apb_prdata, apb_start_ns);
+              if (mismatch != "")
+                fail(mismatch);
+            end
             break;
           end
           waits++;
@@ -1041,20 +1088,27 @@
     fail("STATUS.CFG_PENDING never cleared");
   endtask
 
-  // let records in flight land, then clear them
-  task automatic error_clear();
-    bit done;
-    repeat (12)
+  // wait until every record and overrun of the events so far has landed
+  task automatic wait_settled();
+    repeat (2)
+      @(posedge apb_clk);
+    while (!error_model.settled($realtime))
       @(posedge apb_clk);
+  endtask
+
+  // let records in flight land, compare them with the reference model, then clear them
+  task automatic error_clear();
+    bit [31:0] rdata;
+    bit        done;
+    wait_settled();
+    apb_read(REG_STATUS, rdata, done);
+    apb_read(REG_ERR_INFO, rdata, done);
     apb_write(REG_STATUS, 32'h0000_0300, 4'b0010, done);
     apb_expect(REG_STATUS, 32'h0, 32'h0000_0300, "STATUS after clearing the error record");
   endtask
 
-  // a burst of errors leaves the core side's overrun flag set, which the next record carries
+  // a lost error of a burst is sent on its own once the crossing is free, so settling is enough
   task automatic error_flush();
-    repeat (12)
-      @(posedge apb_clk);
-    push(make_op(1'b0, 7, 1, 0, 1'b0, 0, pick_regs(1, 0, 127), pages[7]));
     wait_idle();
     error_clear();
   endtask
@@ -1107,6 +1161,7 @@
     bit [31:0] status;
     bit [31:0] info;
     bit        done;
+    wait_settled();
     apb_read(REG_STATUS, status, done);
     if (!done || !status[8])
       return;
@@ -1125,6 +1180,15 @@
                      what, info, info[14:8]));
   endtask
 
+  // check STATUS and the held record once every record and overrun has landed
+  task automatic expect_settled(bit [31:0] status, bit [31:0] info, bit [47:0] addr, string what);
+    wait_settled();
+    apb_expect(REG_STATUS, status, 32'hFFFF_FFFF, {what, ": STATUS"});
+    apb_expect(REG_ERR_INFO, info, 32'hFFFF_FFFF, {what, ": ERR_INFO"});
+    apb_expect(REG_ERR_LO, addr[31:0], 32'hFFFF_FFFF, {what, ": ERR_ADDR_LO"});
+    apb_expect(REG_ERR_HI, {16'd0, addr[47:32]}, 32'hFFFF_FFFF, {what, ": ERR_ADDR_HI"});
+  endtask
+
   task automatic reset_pulse(bit core, bit apb, real length_ns);
     if (core)
       rst_n = 1'b0;
@@ -1710,6 +1774,179 @@
     wait_idle();
   endtask
 
+  // Two reserved loads handed over in consecutive cycles complete in consecutive cycles. The second finds the
+  // first one's record in transfer, and its overrun must reach STATUS without a later error to carry it.
+  task automatic overrun_without_later_error();
+    bit [47:0] addr;
+    bit [31:0] info;
+    bit        done;
+    $display("PHASE errors: two reserved loads in a row with no later error, tags 10 and 11");
+    apb_expect(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS before two errors in a row");
+    addr = {pages[5][47:12], 12'h140};
+    next_tag = 7'd10;
+    push(make_op(1'b0, 4, 1, 0, 1'b0, 0, pick_regs(1, 0, 127), addr));
+    push(make_op(1'b0, 4, 1, 0, 1'b0, 0, pick_regs(1, 0, 127), addr + 48'h40));
+    wait_idle();
+    if (error_cycle[10] < 0 || error_cycle[11] != error_cycle[10] + 1)
+      fail($sformatf("tags 10 and 11 completed in cycles %0d and %0d, expected consecutive cycles", error_cycle[10],
+                     error_cycle[11]));
+
+    // read the registers 4,000 cycles after the second error
+    while (cycle < error_cycle[11] + 4000)
+      @(posedge clk);
+    info = err_info_word(ERR_RESERVED, 1'b0, 1'b0, 7'd10, 6'd0);
+    expect_settled(32'h0000_0300, info, addr, "overrun without a later error");
+
+    $display("PHASE errors: ERR_OVERRUN cleared after it landed, no further error");
+    apb_write(REG_STATUS, 32'h0000_0200, 4'b0010, done);
+    repeat (4000)
+      @(posedge clk);
+    expect_settled(32'h0000_0100, info, addr, "ERR_OVERRUN cleared with no further error");
+    apb_write(REG_STATUS, 32'h0000_0100, 4'b0010, done);
+    repeat (4000)
+      @(posedge clk);
+    expect_settled(32'h0, info, addr, "ERR_VALID cleared after the overrun");
+  endtask
+
+  // A reported overrun has left the core side, so a later error must come without it.
+  task automatic error_after_overrun(bit [47:0] addr, string what);
+    bit [6:0] tag;
+    error_clear();
+    tag = next_tag;
+    push(make_op(1'b1, 7, 1, 0, 1'b1, 0, pick_regs(1, 0, 127), addr));
+    wait_idle();
+    expect_settled(32'h0000_0100, err_info_word(ERR_RESERVED, 1'b0, 1'b1, tag, 6'd0), addr, what);
+  endtask
+
+  // a dropped response that finds a record in transfer, behind a store's record and behind another drop
+  task automatic drop_without_later_error();
+    bit [47:0] addr;
+    bit [6:0]  tag;
+    bit [5:0]  first;
+    longint    count;
+    $display("PHASE errors: a dropped response behind a store's record, no later event");
+    error_clear();
+    addr = {pages[5][47:12], 12'h180};
+    count = error_completions;
+    tag = next_tag;
+    push(make_op(1'b1, 6, 2, 0, 1'b1, 0, pick_regs(2, 0, 127), addr));
+    wait (error_completions > count);
+    repeat (6)
+      @(posedge clk);
+    #(period_ns * 0.3);
+    u_cache.inject(6'($urandom));
+    wait_idle();
+    expect_settled(32'h0000_0300, err_info_word(ERR_RESERVED, 1'b0, 1'b1, tag, 6'd0), addr,
+                   "drop behind a store's record");
+    error_after_overrun(addr + 48'h40, "error after a drop lost behind a store's record");
+
+    $display("PHASE errors: a dropped response behind another, no later event");
+    error_clear();
+    first = 6'($urandom);
+    @(posedge clk);
+    #(period_ns * 0.3);
+    u_cache.inject(first);
+    repeat (4)
+      @(posedge clk);
+    #(period_ns * 0.3);
+    u_cache.inject(first + 6'd17);
+    wait_idle();
+    expect_settled(32'h0000_0300, err_info_word(2'd0, 1'b1, 1'b0, 7'd0, first), 48'd0, "drop behind a drop's record");
+    error_after_overrun(addr + 48'h80, "error after a drop lost behind a drop's record");
+    error_clear();
+  endtask
+
+  // Clear both flags at a later apb_clk edge in each round after two errors in a row. The clear lands before the
+  // first record, between it and the overrun, or after both, in that order as the edge moves.
+  task automatic overrun_after_clear();
+    int outcomes [3];
+    int previous;
+    outcomes = '{0, 0, 0};
+    previous = 0;
+    $display("PHASE errors: both flags cleared at each apb_clk edge after two errors in a row");
+    /*verilator unroll_disable*/
+    for (int offset = 0; offset < 14; offset++) begin
+      bit [47:0] addr;
+      bit [31:0] status;
+      bit [31:0] info;
+      bit [31:0] expected;
+      bit [6:0]  tag;
+      bit        done;
+      longint    count;
+      int        outcome;
+      error_clear();
+      addr = {pages[6][47:12], 12'h500} + 48'(offset * 64);
+      count = error_completions;
+      tag = next_tag;
+      push(make_op(1'b1, 5, 1, 0, 1'b1, 0, pick_regs(1, 0, 127), addr));
+      push(make_op(1'b0, 7, 1, 0, 1'b1, 0, pick_regs(1, 0, 127), addr + 48'h20));
+      wait (error_completions >= count + 2);
+      repeat (offset)
+        @(posedge apb_clk);
+      apb_write(REG_STATUS, 32'h0000_0300, 4'b0010, done);
+      wait_idle();
+      wait_settled();
+      apb_read(REG_STATUS, status, done);
+      apb_read(REG_ERR_INFO, info, done);
+      expected = err_info_word(ERR_RESERVED, 1'b0, 1'b1, tag, 6'd0);
+      case (status[9:8])
+        2'b11: outcome = 0;
+        2'b10: outcome = 1;
+        2'b00: outcome = 2;
+        default: outcome = -1;
+      endcase
+      $display("INFO clear %0d apb_clk edges after two errors: STATUS %h, ERR_INFO %h", offset, status, info);
+      if (outcome < 0) begin
+        fail($sformatf("clear %0d edges after two errors: STATUS %h, expected 300, 200 or 0", offset, status));
+      end else begin
+        outcomes[outcome]++;
+        if (outcome < previous)
+          fail($sformatf("clear %0d edges after two errors: STATUS %h after a later outcome at an earlier edge",
+                         offset, status));
+        previous = outcome;
+      end
+      if (info != expected)
+        fail($sformatf("clear %0d edges after two errors: ERR_INFO %h, expected the first record %h", offset, info,
+                       expected));
+      apb_expect(REG_ERR_LO, addr[31:0], 32'hFFFF_FFFF, "ERR_ADDR_LO after a clear between two errors");
+    end
+    $display("INFO clear before the first record %0d times, between it and the overrun %0d times, after both %0d times",
+             outcomes[0], outcomes[1], outcomes[2]);
+    if (outcomes[1] == 0)
+      fail("no clear landed between the first record and the overrun, so ERR_OVERRUN never arrived alone");
+    error_clear();
+  endtask
+
+  // STATUS writes that clear nothing hold off the records while the second of two errors is lost
+  task automatic overrun_behind_status_writes();
+    $display("PHASE errors: STATUS writes of 0 while two errors in a row cross");
+    /*verilator unroll_disable*/
+    for (int offset = 0; offset < 6; offset++) begin
+      bit [47:0] addr;
+      bit [6:0]  tag;
+      bit        done;
+      longint    count;
+      error_clear();
+      addr = {pages[6][47:12], 12'hA00} + 48'(offset * 64);
+      count = error_completions;
+      tag = next_tag;
+      push(make_op(1'b0, 6, 1, 0, 1'b1, 0, pick_regs(1, 0, 127), addr));
+      push(make_op(1'b1, 4, 1, 0, 1'b1, 0, pick_regs(1, 0, 127), addr + 48'h20));
+      wait (error_completions > count);
+      repeat (offset)
+        @(posedge clk);
+      /*verilator unroll_disable*/
+      for (int i = 0; i < 8; i++)
+        apb_write(REG_STATUS, 32'h0, 4'b0010, done);
+      wait_idle();
+      expect_settled(32'h0000_0300, err_info_word(ERR_RESERVED, 1'b0, 1'b0, tag, 6'd0), addr,
+                     $sformatf("two errors behind STATUS writes from %0d cycles after the first", offset));
+
+      error_after_overrun(addr + 48'h40, $sformatf("error after two behind STATUS writes from %0d cycles", offset));
+    end
+    error_clear();
+  endtask
+
   // check every error
   task automatic test_errors();
     bit [47:0] addr;
@@ -1717,6 +1954,10 @@
     longint    count;
     cache_defaults();
     error_clear();
+    overrun_without_later_error();
+    drop_without_later_error();
+    overrun_after_clear();
+    overrun_behind_status_writes();
 
     $display("PHASE errors: every reserved encoding");
     /*verilator unroll_disable*/
@@ -1976,21 +2217,26 @@
                  "store record after ERR_VALID is cleared");
     end
 
-    $display("PHASE errors: overrun in the core domain");
+    $display("PHASE errors: overrun in the core domain, then a later error");
     begin
       bit [6:0] first_tag;
+      first_tag = next_tag;
       push(make_op(1'b1, 5, 1, 0, 1'b0, 0, pick_regs(1, 0, 127), addr));
       push(make_op(1'b1, 6, 1, 0, 1'b0, 0, pick_regs(1, 0, 127), addr + 48'h20));
-      first_tag = next_tag;
       wait_idle();
-      expect_error(ERR_RESERVED, 1'b0, 1'b1, first_tag, 0, addr, 1'b0, "first of two errors in a row");
+      expect_settled(32'h0000_0300, err_info_word(ERR_RESERVED, 1'b0, 1'b1, first_tag, 6'd0), addr,
+                     "two store errors in a row");
       error_clear();
       repeat (200)
         @(posedge clk);
-      apb_expect(REG_STATUS, 32'h0, 32'h0000_0300, "STATUS after the second error of a row");
+      apb_expect(REG_STATUS, 32'h0, 32'h0000_0300, "STATUS after the overrun of a row is cleared");
+
+      // the lost error was reported once, so the next record comes without ERR_OVERRUN
       push(make_op(1'b0, 4, 1, 0, 1'b0, 0, pick_regs(1, 0, 127), addr + 48'h60));
       wait_idle();
-      expect_error(ERR_RESERVED, 1'b0, 1'b0, last_error.tag, 0, addr + 48'h60, 1'b1, "error after a lost one");
+      expect_error(ERR_RESERVED, 1'b0, 1'b0, last_error.tag, 0, addr + 48'h60, 1'b0, "error after a lost one");
+      expect_settled(32'h0000_0100, err_info_word(ERR_RESERVED, 1'b0, 1'b0, last_error.tag, 6'd0), addr + 48'h60,
+                     "error after a lost one, settled");
       error_clear();
     end
 
@@ -2045,6 +2291,13 @@
           if (info != expected)
             fail($sformatf("drop %0d cycles after a %s error: ERR_INFO %h, expected %h", delay, kind, info,
                            expected));
+
+          // whichever came first, the other sets ERR_OVERRUN in the end
+          wait_settled();
+          apb_expect(REG_STATUS, 32'h0000_0300, 32'h0000_0300,
+                     $sformatf("drop %0d cycles after a %s error, settled", delay, kind));
+          apb_expect(REG_ERR_INFO, expected, 32'hFFFF_FFFF,
+                     $sformatf("drop %0d cycles after a %s error, settled", delay, kind));
           error_flush();
         end
         $display("INFO %0d drops first, %0d errors first, %0d in one cycle", outcomes[store][0], outcomes[store][1],
@@ -2300,9 +2553,54 @@
     end
     cache_defaults();
     error_clear();
+    overrun_lost_to_core_reset();
     $display("INFO %0d held records checked against the reference model", records_checked);
   endtask
 
+  // A core reset soon after two errors in a row clears the overrun that waits behind the first record, so
+  // ERR_OVERRUN stays clear. The first record lands whole or not at all.
+  task automatic overrun_lost_to_core_reset();
+    int landed;
+    landed = 0;
+    $display("PHASE reset: rst_n while a lost error's overrun waits to be sent");
+    /*verilator unroll_disable*/
+    for (int offset = 0; offset <= 32; offset += 4) begin
+      bit [47:0] addr;
+      bit [31:0] status;
+      bit [31:0] info;
+      bit [6:0]  tag;
+      bit        done;
+      longint    count;
+      error_clear();
+      addr = {pages[6][47:12], 12'hC00} + 48'(offset * 16);
+      count = error_completions;
+      tag = next_tag;
+      push(make_op(1'b0, 5, 1, 0, 1'b1, 0, pick_regs(1, 0, 127), addr));
+      push(make_op(1'b1, 6, 1, 0, 1'b1, 0, pick_regs(1, 0, 127), addr + 48'h20));
+      wait (error_completions >= count + 2);
+      repeat (offset)
+        @(posedge clk);
+      #(period_ns * 0.3);
+      reset_pulse(1'b1, 1'b0, RESET_MIN_NS);
+      wait_idle();
+      config_settle();
+      wait_settled();
+      apb_read(REG_STATUS, status, done);
+      apb_read(REG_ERR_INFO, info, done);
+      $display("INFO rst_n %0d cycles after two errors: STATUS %h, ERR_INFO %h", offset, status, info);
+      if (status[9])
+        fail($sformatf("rst_n %0d cycles after two errors: ERR_OVERRUN set by an error lost to the reset", offset));
+      if (status[8] && info != err_info_word(ERR_RESERVED, 1'b0, 1'b0, tag, 6'd0))
+        fail($sformatf("rst_n %0d cycles after two errors: ERR_INFO %h, expected the first record or none", offset,
+                       info));
+      landed += status[8];
+    end
+    $display("INFO the first record landed before %0d of 9 resets", landed);
+    if (landed == 0)
+      fail("no core reset came after the first record landed, so none met a waiting overrun");
+    error_clear();
+  endtask
+
   // reset at the minimum length in every cycle of a transfer
 
   // send 10 reads at once with a long latency, which shows a read limit below 9 exactly
@@ -2448,7 +2746,7 @@
           apb_expect(REG_ERR_LO, addr[31:0], 32'hFFFF_FFFF, "ERR_ADDR_LO after a reset in its transfer");
           apb_expect(REG_ERR_HI, {16'd0, addr[47:32]}, 32'hFFFF_FFFF, "ERR_ADDR_HI after a reset in its transfer");
         end
-        apb_write(REG_STATUS, 32'h0000_0300, 4'b0010, done);
+        error_clear();
         // check that the next record passes
         addr = place(pages[5], 16, 0, 100);
         store = !store;
@@ -2590,6 +2888,9 @@
     /*verilator unroll_disable*/
     foreach (error_kinds[i])
       error_kinds[i] = 2'b00;
+    /*verilator unroll_disable*/
+    foreach (error_cycle[i])
+      error_cycle[i] = -1;
     last_error = '0;
 
     $display("RUN test %s, clk period %0.3f ns, apb_clk period 10 ns", test_name, period_ns);
@@ -2620,6 +2921,17 @@
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     wait_idle();
+
+    // compare the error registers with the reference model once the last records have landed
+    begin
+      bit [31:0] rdata;
+      bit        done;
+      wait_settled();
+      apb_read(REG_STATUS, rdata, done);
+      apb_read(REG_ERR_INFO, rdata, done);
+      apb_read(REG_ERR_LO, rdata, done);
+      apb_read(REG_ERR_HI, rdata, done);
+    end
     finish_run();
   end
 
