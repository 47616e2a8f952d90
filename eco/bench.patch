--- a/tb/carmel_lmm_tb.sv
+++ b/tb/carmel_lmm_tb.sv
@@ -306,7 +306,8 @@
   logic [31:0] reg_rdata_d = '0;
   logic reg_served = 1'b0;
   logic reg_after_reset = 1'b1;
-  logic [31:0] stall_offset = '0;     // counter 10 minus the stall cycles seen since the core reset
+  logic [31:0] stall_base = '0;       // counter 10 as last loaded or reset
+  longint stall_mark = 0;             // stall cycles seen at that load
 
   logic reg_reset_seen = 1'b0;         // a reset overlapped the access in progress
   longint reg_started = 0;             // host time at which the last request was raised
@@ -675,7 +676,8 @@
       arrival.delete();
       core_epoch++;
       stall_cycles = 0;
-      stall_offset = '0;
+      stall_base = '0;
+      stall_mark = 0;
       tx_stale_window = 1'b1;
       core_reset_link_cycle = link_cycle;
       if (tx_in_frame) begin
@@ -1161,7 +1163,7 @@
       model.reg_since = host_time;
       old_value = model.reg_read(address, host_time, known, accepted);
       if (address[15:2] == REG_COUNTER[15:2] + 16'(EV_STALL))
-        old_value = stall_offset + 32'(stall_cycles);
+        old_value = stall_count();
       refi_events = model.refi_events;
       reg_access(1'b1, address, data, rdata, ok);
 
@@ -1174,8 +1176,10 @@
         fail($sformatf("no acknowledge for a register write to 0x%04h", address));
       else if (known && rdata !== old_value)
         fail($sformatf("register write to 0x%04h returned 0x%08h, the old value is 0x%08h", address, rdata, old_value));
-      if (address[15:2] == REG_COUNTER[15:2] + 16'(EV_STALL))
-        stall_offset = data - 32'(stall_cycles);
+      if (address[15:2] == REG_COUNTER[15:2] + 16'(EV_STALL)) begin
+        stall_base = data;
+        stall_mark = stall_cycles;
+      end
       model.reg_write(address, data, host_time);
       plan_sync();
     endtask
@@ -1213,8 +1217,13 @@
       reg_write_checked(REG_VIOL_FIRST, 32'h0);
     endtask
 
+    // Counter 10 from the stall cycles seen since it was last loaded
+    function logic [31:0] stall_count();
+      return saturated_sum(stall_base, stall_cycles - stall_mark);
+    endfunction
+
     task check_counters(string where);
-      model.counter[EV_STALL] = stall_offset + 32'(stall_cycles);
+      model.counter[EV_STALL] = stall_count();
       for (int n = 0; n < EVENT_COUNT; n++)
         reg_check(REG_COUNTER + 16'(4 * n), $sformatf("COUNT %0d %s", n, where));
     endtask
@@ -3580,6 +3589,205 @@
       check_counters("after random traffic");
     endtask
 
+    // SATURATION
+    // Every counter is loaded just below the top and taken past it, first by the seed's random
+    // traffic and then by events of its own kind from an empty directory
+    int home_row;
+
+    task test_saturation();
+      logic [63:0] traffic_state;
+      string top;
+
+      // the traffic draws the same commands as the plain random run of this seed
+      traffic_state = random_state[STREAM_TEST];
+      reg_check(REG_ID, "ID");
+      reg_check(REG_ID + 16'd2, "ID, byte address 2");
+      for (int n = 0; n < EVENT_COUNT; n++)
+        reg_write_checked(REG_COUNTER + 16'(4 * n), 32'hFFFF_FFFF - 32'(n % 4));
+
+      // the rest of the counters' page reads 0 while they hold values
+      for (int n = 0; n < EVENT_COUNT; n++)
+        reg_check(REG_COUNTER + 16'h0040 + 16'(4 * n), "unmapped, beside the counters");
+      random_state[STREAM_TEST] = traffic_state;
+      test_random(seed % 3 == 0);
+      model.counter[EV_STALL] = stall_count();
+      top = "";
+      for (int n = 0; n < EVENT_COUNT; n++)
+        if (model.counter_known[n] && model.counter[n] == 32'hFFFF_FFFF)
+          top = {top, $sformatf(" %0d", n)};
+      note({"counters at the top after the random traffic:", top});
+
+      core_reset_first_cycle(100.0);
+      home_row = random_row();
+      act(0, home_row);
+      wait_quiet();
+      for (int n = 0; n < EVENT_COUNT; n++)
+        saturate_counter(n);
+      stall_loads();
+      saturation_bits();
+      check_counters("after the saturation run");
+    endtask
+
+    task saturate_counter(int index);
+      logic [15:0] address;
+      address = REG_COUNTER + 16'(4 * index);
+
+      // three below the top, then six events
+      reg_write_checked(address, 32'hFFFF_FFFC);
+      make_events(index, 6);
+      expect_top(index, "past the top");
+
+      // a load while saturated
+      reg_write_checked(address, 32'h5A5A_0000 + 32'(index));
+      reg_check(address, $sformatf("COUNT %0d loaded while saturated", index));
+
+      // one below the top, then two events
+      reg_write_checked(address, 32'hFFFF_FFFE);
+      make_events(index, 2);
+      expect_top(index, "after two events from one below the top");
+    endtask
+
+    // The model must hold the counter at the top, else the scenario itself is wrong
+    task expect_top(int index, string where);
+      logic [31:0] value;
+      value = (index == EV_STALL) ? stall_count() : model.counter[index];
+      if (!model.counter_known[index] || value != 32'hFFFF_FFFF)
+        fail($sformatf("bench scenario COUNT %0d %s: the model holds 0x%08h, known %b", index, where, value, model.counter_known[index]));
+      check_counters($sformatf("with COUNT %0d %s", index, where));
+    endtask
+
+    // Events of one counter. Bank 0 holds the resident home row, bank 1 takes clean misses,
+    // bank 2 misses whose fills are held and bank 13 dirty misses.
+    task make_events(int index, int count);
+      case (index)
+        EV_RD, EV_WR, EV_MWR: begin
+          if (!plan.bank_open[0])
+            act(0, home_row);
+        end
+        EV_REF: prea();
+        EV_EVICT: begin
+          if (dirty_rows.size() == 0)
+            fill_dirty_bank(13);
+        end
+        default: begin
+        end
+      endcase
+      for (int i = 0; i < count; i++) begin
+        case (index)
+          EV_ACT, EV_HIT: activate(0, home_row);
+          EV_RD: rd(0, i);
+          EV_WR: wr(0, i, random_burst(), '0);
+          EV_MWR: wr_random(0, i, 1'b1);
+          EV_PRE: prea();
+          EV_REF: refresh(4 + i);
+          EV_MISS, EV_FILL: activate(1, random_row());
+          EV_EVICT: dirty_miss(13);
+          EV_VIOL: pre(3);
+          EV_UNSUP: unsupported(4 + i % 12);
+          default: begin
+          end
+        endcase
+
+        // each miss waits for the last fill, so that the model knows which ways are pinned
+        if (index inside {EV_MISS, EV_FILL, EV_EVICT})
+          wait_quiet();
+      end
+      if (index == EV_STALL)
+        held_stall(count);
+      if (index == EV_DROP)
+        drop_headers(count);
+      wait_quiet();
+    endtask
+
+    // A read that waits on a held fill for at least the given number of cycles
+    task held_stall(int cycles);
+      fill_hold = 1'b1;
+      activate(2, random_row());
+      wait_host();
+      wait_requests(1);
+      rd(2, 0);
+      wait_stall(1'b1);
+      wait_core(cycles);
+      fill_hold = 1'b0;
+      wait_quiet();
+    endtask
+
+    // Headers that are not FILL_DATA are dropped and counted
+    task drop_headers(int count);
+      rx_frame_t junk;
+      junk = '0;
+      junk.opcode = OP_ABORT;
+      repeat (count) begin
+        rx_inject.push_back(junk);
+        model.add_events(EV_DROP, 1);
+      end
+      while (rx_inject.size() > 0 || rx_in_frame)
+        link_tick();
+      wait_link(20);
+    endtask
+
+    // Counter 10 counts every cycle of a stall, so each load below meets an event in its cycle
+    task stall_loads();
+      logic [15:0] address;
+      logic [31:0] value;
+      longint at_request;
+      longint at_end;
+      longint low;
+      longint high;
+      address = REG_COUNTER + 16'(4 * EV_STALL);
+      reg_write_checked(address, 32'hFFFF_FFF0);
+      fill_hold = 1'b1;
+      activate(2, random_row());
+      wait_host();
+      wait_requests(1);
+      rd(2, 0);
+      wait_stall(1'b1);
+      wait_core(40);
+
+      // at the top the load wins over the event
+      reg_write_checked(address, 32'hFFFF_FFFF);
+      stall_top("loaded with 0xFFFFFFFF in a stall");
+      reg_write_checked(address, 32'hFFFF_FFFE);
+      stall_top("loaded with 0xFFFFFFFE in a stall");
+
+      // a low load counts on from the cycle after it, which lies somewhere inside the access
+      at_request = stall_cycles;
+      reg_write_checked(address, 32'h0000_1000);
+      at_end = stall_cycles;
+      wait_core(40);
+      fill_hold = 1'b0;
+      wait_quiet();
+      reg_read_value(address, value);
+      low = 64'h1000 + stall_cycles - at_end - 2;
+      high = 64'h1000 + stall_cycles - at_request + 2;
+      if (longint'(value) < low || longint'(value) > high)
+        fail($sformatf("COUNT 10 loaded with 0x1000 at the top in a stall reads 0x%08h, expected 0x%0h to 0x%0h", value, low, high));
+      stall_base = value;
+      stall_mark = stall_cycles;
+      model.reg_write(address, value, host_time);
+      check_counters("after loads in a stall");
+    endtask
+
+    task stall_top(string where);
+      logic [31:0] value;
+      if (stall_d1 !== 1'b1)
+        fail({"bench scenario: stall_req low before COUNT 10 ", where, " was read"});
+      reg_read_value(REG_COUNTER + 16'(4 * EV_STALL), value);
+      if (value !== 32'hFFFF_FFFF)
+        fail($sformatf("COUNT 10 %s reads 0x%08h, expected 0xffffffff", where, value));
+    endtask
+
+    // Counter 12 is taken across every count that is all ones but one bit
+    task saturation_bits();
+      logic [15:0] address;
+      address = REG_COUNTER + 16'(4 * EV_UNSUP);
+      for (int b = 0; b < 32; b++) begin
+        reg_write_checked(address, ~(32'd1 << b) - 32'd1);
+        make_events(EV_UNSUP, 3);
+        reg_check(address, $sformatf("COUNT 12 across all ones but bit %0d", b));
+      end
+    endtask
+
     function void host_engine_step();
       logic stall_now;
       cycle = cycle + 1;
@@ -3761,6 +3969,7 @@
         "resets": test_resets();
         "modelcases": test_modelcases();
         "random": test_random(seed % 3 == 0);
+        "saturation": test_saturation();
         default: fail({"unknown test ", test_name});
       endcase
       wait_quiet();
--- a/tb/lmm_ref_model.sv
+++ b/tb/lmm_ref_model.sv
@@ -9,7 +9,7 @@
   localparam logic [15:0] REG_VIOL_COUNT  = 16'h0104;
   localparam logic [15:0] REG_VIOL_FIRST  = 16'h0108;
   localparam logic [15:0] REG_COUNTER     = 16'h0200;
-  localparam logic [31:0] ID_VALUE        = 32'h4C4D_4D01;
+  localparam logic [31:0] ID_VALUE        = 32'h4C4D_4D02;
   localparam logic [7:0]  DEVICE_CODE     = 8'h5C;
 
   // TIMING PARAMETERS, in register order, which is also the log bit order
@@ -215,6 +215,13 @@
     return {written, data};
   endfunction
 
+  // Event counters stop at 0xFFFFFFFF
+  function automatic logic [31:0] saturated_sum(logic [31:0] value, longint count);
+    longint sum;
+    sum = longint'(value) + count;
+    return (sum > longint'(32'hFFFF_FFFF)) ? 32'hFFFF_FFFF : sum[31:0];
+  endfunction
+
   function automatic logic [255:0] merge_bytes(logic [255:0] base, logic [255:0] over, logic [31:0] mask);
     logic [255:0] result;
     for (int i = 0; i < 32; i++)
@@ -426,7 +433,7 @@
         viol_first_rules = rules;
         viol_first_bank = bank[3:0];
       end
-      counter[EV_VIOL]++;
+      add_events(EV_VIOL, 1);
     endfunction
 
     // A bank is checked from its first REF. Its count restarts at every REF and at every overdue
@@ -740,7 +747,7 @@
           counter_known[EV_MISS] = 1'b0;
           return -1;
         end
-        counter[EV_HIT]++;
+        add_events(EV_HIT, 1);
         return 1;
       end
       victim = choose_victim(bank, now, sure);
@@ -750,7 +757,7 @@
         counter_known[EV_HIT] = 1'b0;
         counter_known[EV_MISS] = 1'b0;
       end else begin
-        counter[EV_MISS]++;
+        add_events(EV_MISS, 1);
       end
       if (victim >= 0 && sure) begin
         allocate(bank, row, victim, 1'b1, 1'b0);
@@ -777,7 +784,7 @@
           t2 = t + 2;
           result.rules = act_rules(t2, bank);
           log_rules(result.rules, bank);
-          counter[EV_ACT]++;
+          add_events(EV_ACT, 1);
           open_way[bank] = -1;
           bank_open[bank] = 1'b1;
           bank_row[bank] = cmd.row;
@@ -791,7 +798,7 @@
           longint data_end;
           result.rules = column_rules(t, bank, cmd.kind);
           log_rules(result.rules, bank);
-          counter[EV_RD + (cmd.kind - HOST_RD)]++;
+          add_events(EV_RD + (cmd.kind - HOST_RD), 1);
           group_col[group] = t;
           data_end = t + write_latency() + 4;
           if (cmd.kind != HOST_RD)
@@ -850,7 +857,7 @@
           all_banks = (cmd.kind == HOST_PREA);
           result.rules = pre_rules(t, bank, all_banks);
           log_rules(result.rules, (lowest_bank < 0) ? bank : lowest_bank);
-          counter[EV_PRE]++;
+          add_events(EV_PRE, 1);
           if (!all_banks && !bank_open[bank])
             counter_known[EV_PRE] = 1'b0;
           for (int b = 0; b < BANKS; b++)
@@ -865,7 +872,7 @@
           all_banks = (cmd.kind == HOST_REFA);
           result.rules = ref_rules(t, bank, all_banks);
           log_rules(result.rules, (lowest_bank < 0) ? bank : lowest_bank);
-          counter[EV_REF]++;
+          add_events(EV_REF, 1);
           for (int b = 0; b < BANKS; b++)
             if (all_banks || b == bank) begin
               last_ref[b] = t;
@@ -876,14 +883,14 @@
           if (cmd.ma >= 1 && cmd.ma <= 3)
             mode_reg[cmd.ma] = cmd.op;
           else if (cmd.ma != 0)
-            counter[EV_UNSUP]++;
+            add_events(EV_UNSUP, 1);
         end
         HOST_MRR: begin
           result.mrr = 1'b1;
           result.mrr_value = (cmd.ma <= 3) ? mode_reg[cmd.ma] : 8'h00;
         end
         HOST_UNSUP: begin
-          counter[EV_UNSUP]++;
+          add_events(EV_UNSUP, 1);
         end
         default: begin
         end
@@ -915,7 +922,7 @@
 
     // An EVICT counts as delivered once the FILL_REQ behind it is accepted
     function void evict_delivered();
-      counter[EV_EVICT]++;
+      add_events(EV_EVICT, 1);
     endfunction
 
     // FILL_REQ seen on the link
@@ -1006,7 +1013,7 @@
           allocs.delete(i);
           break;
         end
-      counter[EV_FILL]++;
+      add_events(EV_FILL, 1);
     endfunction
 
     function logic expects_fill(int bank, int row);
@@ -1027,7 +1034,7 @@
     endfunction
 
     function void add_events(int index, int count);
-      counter[index] += count;
+      counter[index] = saturated_sum(counter[index], longint'(count));
     endfunction
 
     function void forget_count(int index);
