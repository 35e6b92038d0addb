diff -ruN a/rtl/mre_table_port.sv b/rtl/mre_table_port.sv
--- a/rtl/mre_table_port.sv
+++ b/rtl/mre_table_port.sv
@@ -69,7 +69,7 @@
 );
 
   localparam int          RING_DEPTH   = 512 / NUM_QUEUES;
-  localparam logic [31:0] ID_VALUE     = 32'h4D52_4501;
+  localparam logic [31:0] ID_VALUE     = 32'h4D52_4502;
   localparam logic [31:0] CONFIG_VALUE = {14'd0, 10'(RING_DEPTH), 8'(NUM_QUEUES)};
   localparam int          CTRL         = 2;
   localparam int          STATUS       = 3;
@@ -115,6 +115,7 @@
   logic        table_done;
   logic [31:0] register_value;
   logic [31:0] table_word;
+  logic        status_write;
 
   // held low word
   logic        held_valid;
@@ -132,6 +133,9 @@
   logic [31:0]         counter [COUNTERS];
   logic                status_link;
   logic                status_idle;
+  logic                drop_event;
+  logic                drop_clear;
+  logic                drop_seen;
 
   // HANDSHAKE WITH THE AXI SIDE
   // Busy covers the whole access, acknowledge phase included, so the AXI side never raises a
@@ -234,7 +238,7 @@
       register_value = register_value | {31'd0, enable};
     end
     if (register_select[STATUS]) begin
-      register_value = register_value | {30'd0, status_idle, status_link};
+      register_value = register_value | {29'd0, drop_seen, status_idle, status_link};
     end
     for (int i = 0; i < COUNTERS; i++) begin
       if (register_select[4 + i]) begin
@@ -243,11 +247,15 @@
     end
   end
 
+  // A write to STATUS with all strobes is accepted here, at execute, so that the decode stays as
+  // in revision 01.
+  assign status_write = write & full_strobe & register_select[STATUS];
+
   // A failed read returns zero. Errors reach EXECUTE only for unmapped reads, which select no
   // register, so the register value is zero there.
   always_ff @(posedge clk) begin
     if (state == EXECUTE) begin
-      access_error <= execute_error;
+      access_error <= execute_error & ~status_write;
       access_rdata <= register_value;
     end else if (state == TABLE) begin
       access_rdata <= table_word;
@@ -345,6 +353,26 @@
     end
   end
 
+  // DROP FLAG
+  // Set by the registered drop events that advance the drop counters. A drop on the edge of a
+  // clear wins, so software that clears first and reads the counters after misses none.
+  assign drop_event = event_pulse[2] | event_pulse[3] | event_pulse[4];
+  assign drop_clear = (state == EXECUTE) & status_write & wdata[2];
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      drop_seen <= 1'b0;
+    end else if (drop_event) begin
+      drop_seen <= 1'b1;
+    end else if (drop_clear) begin
+      drop_seen <= 1'b0;
+    end
+  end
+
+  // The ports show neither the edge of a drop nor that of a clear, so the order is held here.
+  drop_kept : assert property (@(posedge clk) disable iff (rst !== 1'b0) (|event_pulse[4:2]) |=> drop_seen)
+    else $error("mre_table_port: a counted drop left DROP_SEEN clear");
+
   // COUNTERS
   // Event pulses are registered first to keep the 32-bit increment in a cycle of its own.
   always_ff @(posedge clk) begin
diff -ruN a/tb/mre_ref_model.sv b/tb/mre_ref_model.sv
--- a/tb/mre_ref_model.sv
+++ b/tb/mre_ref_model.sv
@@ -1,5 +1,9 @@
 package mre_ref_model_pkg;
 
+  // REVISION
+  localparam int          REVISION = 2;
+  localparam logic [31:0] ID_VALUE = {24'h4D5245, 8'(REVISION)};
+
   // TABLE VERSIONS
   // A table write lands at one edge between issued and done, so an engine read made at some time
   // in a window may return every version whose landing window overlaps it.
@@ -32,6 +36,19 @@
 
   localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;
 
+  // DROPS
+  // A drop counter advances at some edge from the drop's own edge on, and a read of the counter
+  // that shows it bounds that edge from above.
+  localparam int DROP_PACKET = 0;
+  localparam int DROP_MEMBER = 1;
+  localparam int DROP_CREDIT = 2;
+
+  typedef struct {
+    int     kind;
+    longint from;
+    longint counted;         // NEVER until a counter read shows the drop
+  } drop_t;
+
   // HEADER
   function automatic logic [15:0] crc_x25_step(logic [15:0] crc, logic [7:0] data);
     logic [15:0] next;
@@ -141,6 +158,15 @@
     bit enable;
     bit enable_known;
 
+    // DROP_SEEN: the last clear or core reset landed at an edge from clear_from to clear_to
+    drop_t  drops[$];                    // drops since then
+    longint clear_from;
+    longint clear_to;
+    longint maybe_clear_to;              // end of a later clear that may not have landed, or -1
+    bit     clear_in_core;               // an AXI reset cut a clear that the core may still perform
+    int     flag_expected;               // for the last STATUS read: 0, 1, or -1 for either
+    string  flag_reason;
+
     // held low word: 0 none, 1 held, 2 not known
     int          held_state;
     int          held_table;
@@ -191,6 +217,12 @@
       credit_drop = 0;
       enable = 0;
       enable_known = 1;
+      clear_from = 0;
+      clear_to = 0;
+      maybe_clear_to = -1;
+      clear_in_core = 0;
+      flag_expected = -1;
+      flag_reason = "";
       held_state = 0;
       held_table = 0;
       held_index = 0;
@@ -651,6 +683,7 @@
         packets[p].chosen = walk_result;
         if (!walk_result.valid) begin
           pkt_drop++;
+          add_drop(DROP_PACKET, packets[p].accepted);
           continue;
         end
         foreach (walk_result.members[m]) begin
@@ -660,6 +693,7 @@
             entry = entry_now(TABLE_LIST, walk_result.members[m]);
             if (!queue_in_range(entry)) begin
               member_drop++;
+              add_drop(DROP_MEMBER, packets[p].accepted);
               continue;
             end
             seq_index = entry[28:20];
@@ -869,8 +903,88 @@
       held_state = 0;
       for (int q = 0; q < 64; q++)
         last_order[q] = -1;
+      drops.delete();
+      clear_from = now;
+      clear_to = now;
+      maybe_clear_to = -1;
+      clear_in_core = 0;
+    endfunction
+
+    // DROP FLAG
+    function void add_drop(int kind, longint from);
+      drop_t item;
+      item.kind = kind;
+      item.from = from;
+      item.counted = NEVER;
+      drops.push_back(item);
+    endfunction
+
+    // Called by the scheduler for a credit that the engine must ignore, at the edge it is offered.
+    function void count_credit_drop(longint edge_number);
+      credit_drop++;
+      add_drop(DROP_CREDIT, edge_number);
+    endfunction
+
+    function void drops_counted(int kind, longint now);
+      foreach (drops[k])
+        if (drops[k].kind == kind && drops[k].counted > now)
+          drops[k].counted = now;
+    endfunction
+
+    // A clear issued at from and answered at to. Drops counted before it was issued are gone.
+    function void flag_clear(longint from, longint to);
+      drop_t kept[$];
+      foreach (drops[k])
+        if (drops[k].counted >= from)
+          kept.push_back(drops[k]);
+      drops = kept;
+      clear_from = from;
+      clear_to = to;
+      maybe_clear_to = -1;
+      clear_in_core = 0;
+    endfunction
+
+    // The core performs one access at a time, so a clear cut by an AXI reset has landed, if at
+    // all, by the end of the next access that completes.
+    function void access_completed(longint now);
+      if (clear_in_core) begin
+        maybe_clear_to = now;
+        clear_in_core = 0;
+      end
+    endfunction
+
+    // DROP_SEEN for a read issued at from and answered at to. The model knows each drop's edge
+    // only within a window, so the flag must be set only for a drop that surely came after the
+    // clear's response and was surely counted before the read, and must be clear only when no
+    // drop can lie between the clear and the read.
+    function int flag_prediction(longint from, longint to);
+      longint after;
+      bit may;
+      if (REVISION < 2) begin
+        flag_reason = "revision 01 has no drop flag";
+        return 0;
+      end
+      after = clear_in_core ? NEVER : (maybe_clear_to > clear_to) ? maybe_clear_to : clear_to;
+      may = 0;
+      flag_reason = $sformatf("no drop since the clear or reset answered at %0d", clear_to);
+      if (packets.size() > 0 && packets[0].accepted <= to) begin
+        may = 1;
+        flag_reason = "packets in flight";
+      end
+      foreach (drops[k]) begin
+        if (drops[k].from >= after && drops[k].counted <= from) begin
+          flag_reason = $sformatf("a %s drop at %0d, after the clear or reset answered at %0d, was counted by %0d",
+                                  drops[k].kind == DROP_PACKET ? "packet" : drops[k].kind == DROP_MEMBER ? "member" : "credit",
+                                  drops[k].from, after, drops[k].counted);
+          return 1;
+        end
+        if (drops[k].from <= to)
+          may = 1;
+      end
+      return may ? -1 : 0;
     endfunction
 
+    // DROP_SEEN keeps its value.
     function void axi_reset();
       if (held_state == 1)
         held_state = 0;
@@ -884,7 +998,9 @@
       write_strobe = strobe;
       write_issued = now;
       write_expected = 0;
-      if (write_target == OUTSIDE || write_target inside {REG_ID, REG_CONFIG, REG_STATUS} || is_counter(write_target))
+      if (write_target == OUTSIDE || write_target inside {REG_ID, REG_CONFIG} || is_counter(write_target))
+        write_expected = 1;
+      else if (write_target == REG_STATUS && REVISION < 2)
         write_expected = 1;
       else if (strobe != 4'hF)
         write_expected = 1;
@@ -916,6 +1032,8 @@
       bit written;
       bit maybe;
       write_open = 0;
+      if (outcome == 0)
+        access_completed(now);
       is_high = write_target inside {TAB_LIST_HI, TAB_TMPL_HI};
       is_low = write_target inside {TAB_LIST_LO, TAB_TMPL_LO};
       table_id = (write_target == TAB_GROUP) ? TABLE_GROUP
@@ -989,6 +1107,16 @@
             enable_known = 0;
           end
         end
+        REG_STATUS: begin
+          // A clear that a reset cut, or that answered SLVERR where OKAY was due, may or may not
+          // have landed.
+          if (write_data[2] && written)
+            flag_clear(write_issued, now);
+          else if (write_data[2] && write_expected != 1 && outcome == 2)
+            clear_in_core = 1;
+          else if (write_data[2] && write_expected != 1)
+            maybe_clear_to = now;
+        end
         TAB_GROUP: begin
           if (written)
             history_push(TABLE_GROUP, write_index, {32'h0, write_data}, write_issued, now);
@@ -1077,6 +1205,8 @@
       int table_id;
       bit fits;
       logic [63:0] value;
+      if (!core_reset_seen)
+        access_completed(now);
       if (read_target == OUTSIDE) begin
         if (response !== SLVERR || data !== 32'h0)
           error($sformatf("read outside the map: response %b data %h, expected SLVERR and zero", response, data));
@@ -1093,8 +1223,8 @@
       end
       case (read_target)
         REG_ID:
-          if (data !== 32'h4D524501)
-            error($sformatf("ID reads %h, expected 4d524501", data));
+          if (data !== ID_VALUE)
+            error($sformatf("ID reads %h, expected %h", data, ID_VALUE));
         REG_CONFIG:
           if (data[7:0] !== num_queues[7:0] || data[17:8] !== ring_depth[9:0])
             error($sformatf("CONFIG reads %h, expected %0d queues and depth %0d", data, num_queues, ring_depth));
@@ -1108,9 +1238,24 @@
             enable_known = 1;
           end
         end
-        REG_STATUS:
+        REG_STATUS: begin
           if (status_expected >= 0 && data[1:0] !== status_expected[1:0])
             error($sformatf("STATUS reads %h, expected link %0d and idle %0d", data, status_expected[0], status_expected[1]));
+          if (data[31:3] !== 0)
+            error($sformatf("STATUS reads %h: bits 31:3 must read 0", data));
+          flag_expected = core_reset_seen ? -1 : flag_prediction(read_issued, now);
+          if (flag_expected >= 0 && data[2] !== flag_expected[0])
+            error($sformatf("STATUS reads %h: DROP_SEEN %b, expected %0d (%s)", data, data[2], flag_expected, flag_reason));
+        end
+        REG_PKT_DROP:
+          if (!core_reset_seen && packets.size() == 0 && data === 32'(pkt_drop))
+            drops_counted(DROP_PACKET, now);
+        REG_MEMBER_DROP:
+          if (!core_reset_seen && packets.size() == 0 && data === 32'(member_drop))
+            drops_counted(DROP_MEMBER, now);
+        REG_CREDIT_DROP:
+          if (!core_reset_seen && data === 32'(credit_drop))
+            drops_counted(DROP_CREDIT, now);
         TAB_GROUP, TAB_LIST_LO, TAB_LIST_HI, TAB_TMPL_LO, TAB_TMPL_HI: begin
           table_id = (read_target == TAB_GROUP) ? TABLE_GROUP
                    : (read_target inside {TAB_LIST_LO, TAB_LIST_HI}) ? TABLE_LIST : TABLE_TMPL;
diff -ruN a/tb/mre_tb.sv b/tb/mre_tb.sv
--- a/tb/mre_tb.sv
+++ b/tb/mre_tb.sv
@@ -438,9 +438,9 @@
       end
       if (sch_credit_valid && link_now) begin
         if (sch_credit_queue >= num_queues)
-          model.credit_drop++;
+          model.count_credit_drop(edge_number);
         else if (engine_credits[sch_credit_queue] >= 63)
-          model.credit_drop++;
+          model.count_credit_drop(edge_number);
         else
           engine_credits[sch_credit_queue]++;
       end
@@ -1233,7 +1233,7 @@
   endtask
 
   // CHECKPOINT
-  // Waits for every copy, then compares STATUS, the counters and the sequence entries used. It runs
+  // Waits for every copy, then compares the counters, STATUS and the sequence entries used. It runs
   // in a process of its own, so its code is compiled once.
   bit    checkpoint_go;
   string checkpoint_label;
@@ -1271,7 +1271,6 @@
         used.push_back(index);
     model.checkpoint(cycle);
     flush_model();
-    axi_read(16'h000C, data, 3);
     axi_read(16'h0010, data);
     if (data !== 32'(model.pkt_count))
       fail($sformatf("%s: PKT_COUNT %0d, expected %0d", label, data, model.pkt_count));
@@ -1287,6 +1286,7 @@
     axi_read(16'h0020, data);
     if (data !== 32'(model.credit_drop))
       fail($sformatf("%s: CREDIT_DROP %0d, expected %0d", label, data, model.credit_drop));
+    axi_read(16'h000C, data, 3);
     if (read_sequences) begin
       model.streams_checked = shuffled(model.streams_checked);
       for (int k = 0; k < model.streams_checked.size() && k < 6; k++)
@@ -1410,7 +1410,7 @@
     axi_check(16'h0006);
     axi_check(16'h100B);
 
-    // read-only registers refuse writes
+    // read-only registers refuse writes, and STATUS takes them from revision 02
     read_only = {16'h0000, 16'h0004, 16'h000C, 16'h0010, 16'h0014, 16'h0018, 16'h001C, 16'h0020, 16'h0002};
     foreach (read_only[k]) begin
       axi_write(read_only[k], rnd());
@@ -2215,6 +2215,19 @@
         send(pick_traffic_group(1));
       checkpoint($sformatf("core reset in traffic, round %0d", round));
     end
+
+    // the core reset clears DROP_SEEN
+    if (REVISION >= 2) begin
+      credit_drop_now();
+      read_drop_counters("drop ahead of a core reset");
+      expect_drop_seen("ahead of a core reset", 1);
+      core_reset_pulse(rnd_range(4, 8));
+      recover_core(0);
+      expect_drop_seen("after a core reset", 0);
+      send(drop_group);
+      checkpoint("DROP_SEEN after a core reset", 0);
+      expect_drop_seen("after a drop that followed a core reset", 1);
+    end
   endtask
 
   // kind: 0 group write, 1 template high word after its low word, 2 CTRL write, 3 read
@@ -2377,6 +2390,212 @@
       check_entry64(pass ? TABLE_TMPL : TABLE_LIST, index);
     end
     checkpoint("AXI reset between the halves");
+
+    if (REVISION >= 2)
+      axi_reset_drop_flag();
+  endtask
+
+  // The AXI reset leaves DROP_SEEN as it is. One that comes while a clear is on its way may lose
+  // the clear or only its response. After it software starts again with a clear and the counters.
+  task automatic axi_reset_drop_flag();
+    logic [1:0] response;
+    logic [1:0] answer;
+    int outcome;
+    bit answered;
+    int answered_count;
+    credit_drop_now();
+    read_drop_counters("drop ahead of an AXI reset");
+    expect_drop_seen("ahead of an AXI reset", 1);
+    axi_reset_pulse(rnd_range(4, 6));
+    expect_drop_seen("after an AXI reset", 1);
+
+    answered_count = 0;
+    for (int offset = 0; offset < 14; offset++) begin
+      axi_lock();
+      model.write_begin(16'h000C, 32'h4, 4'hF, cycle);
+      answered = 0;
+      fork
+        axi_write_raw(16'h000C, 32'h4, 4'hF, offset % 3 == 2, 0, 40, response, outcome, 0);
+        begin
+          repeat (offset) axi_step();
+          answered = (s_axi_bvalid === 1'b1);
+          answer = s_axi_bresp;
+          axi_reset_pulse(rnd_range(4, 6));
+        end
+      join
+      axi_unlock();
+      // A response already offered shows that the core performed the clear.
+      model.write_end(answered ? answer : response, cycle, answered ? 0 : 2);
+      flush_model();
+      answered_count += answered;
+      if (answered)
+        expect_drop_seen("after an AXI reset that discarded the clear's response", 0);
+      else
+        axi_check(16'h000C);
+
+      clear_drop_seen("cleared again after an AXI reset");
+      expect_drop_seen("cleared again after an AXI reset", 0);
+      credit_drop_now();
+      read_drop_counters("drop after the clear");
+      expect_drop_seen("after a drop that followed the clear", 1);
+    end
+    $display("cycle %0d: %0d of 14 AXI resets came with the clear's response waiting", cycle, answered_count);
+    if (answered_count == 0 || answered_count == 14)
+      fail($sformatf("bench: %0d of 14 AXI resets came with the clear's response waiting", answered_count));
+    checkpoint("DROP_SEEN and the AXI reset");
+  endtask
+
+  // DROP FLAG
+  // The model checks DROP_SEEN on every STATUS read. Here the bench also makes sure that the
+  // model's prediction is the value the case is about, so that no case passes on a prediction
+  // that allows either value.
+  task automatic expect_drop_seen(string label, int value);
+    logic [31:0] data;
+    axi_read(16'h000C, data);
+    if (model.flag_expected != value)
+      fail($sformatf("bench: %s: DROP_SEEN predicted %0d, the case needs %0d (%s)", label, model.flag_expected, value,
+                     model.flag_reason));
+  endtask
+
+  // Called with no packet in flight. A count read back also tells the model that its drops have
+  // been counted.
+  task automatic read_drop_counters(string label);
+    logic [31:0] data;
+    axi_read(16'h0018, data);
+    if (data !== 32'(model.pkt_drop))
+      fail($sformatf("%s: PKT_DROP %0d, expected %0d", label, data, model.pkt_drop));
+    axi_read(16'h001C, data);
+    if (data !== 32'(model.member_drop))
+      fail($sformatf("%s: MEMBER_DROP %0d, expected %0d", label, data, model.member_drop));
+    axi_read(16'h0020, data);
+    if (data !== 32'(model.credit_drop))
+      fail($sformatf("%s: CREDIT_DROP %0d, expected %0d", label, data, model.credit_drop));
+  endtask
+
+  // Steps 1 and 2 of the software sequence.
+  task automatic clear_drop_seen(string label);
+    axi_write(16'h000C, 32'h4);
+    read_drop_counters(label);
+  endtask
+
+  // A credit for a queue out of range, taken once the link is up.
+  task automatic credit_drop_now();
+    manual_credits.push_back(rnd_range(num_queues, 63));
+    while (manual_credits.size() > 0)
+      @(posedge clk);
+    wait_cycles(8);
+  endtask
+
+  // Each drop counter alone sets DROP_SEEN from clear. A write with bit 2 clear, a write with
+  // other strobes and every read leave it set.
+  task automatic drop_flag_cases();
+    string kinds[4];
+    logic [31:0] values[9];
+    logic [3:0] strobes[9];
+    logic [15:0] reads[$];
+    logic [15:0] others[$];
+    kinds = '{"an invalid group", "an empty group", "a member out of range", "a credit out of range"};
+    for (int kind = 0; kind < 4; kind++) begin
+      clear_drop_seen("DROP_SEEN cleared");
+      expect_drop_seen("after the clear", 0);
+      case (kind)
+        0: send(invalid_group);
+        1: send(empty_group);
+        2: send(drop_first_group);
+        default: credit_drop_now();
+      endcase
+      checkpoint({"DROP_SEEN set by ", kinds[kind]}, 0);
+      expect_drop_seen({"after a drop for ", kinds[kind]}, 1);
+    end
+
+    // writes that leave it set
+    values = '{32'h0, 32'hFFFF_FFFB, 32'h3, 32'h4, 32'h4, 32'hFFFF_FFFF, 32'h4, 32'h4, 32'hFFFF_FFFF};
+    strobes = '{4'hF, 4'hF, 4'hF, 4'h1, 4'h7, 4'hE, 4'hB, 4'h0, 4'h3};
+    for (int k = 0; k < 9; k++) begin
+      axi_write(16'h000C, values[k], strobes[k]);
+      expect_drop_seen($sformatf("after a STATUS write of %h with strobes %h", values[k], strobes[k]), 1);
+    end
+
+    // reads that leave it set
+    reads = {16'h000C, 16'h000E, 16'h0000, 16'h0004, 16'h0008, 16'h0010, 16'h0014, 16'h0018, 16'h001C, 16'h0020,
+             16'h1000 + invalid_group * 4, 16'h2000, 16'h4000 + target_seqs[0] * 4, 16'h6004, 16'h0024};
+    foreach (reads[k]) begin
+      axi_check(reads[k]);
+      expect_drop_seen($sformatf("after a read of %h", reads[k]), 1);
+    end
+
+    // writes elsewhere that leave it set
+    others = {16'h0008, 16'h0000, 16'h0004, 16'h0018, 16'h0020, 16'h1000 + target_groups[1] * 4,
+              16'h4000 + target_seqs[3] * 4, 16'h6000 + target_templates[1] * 8, 16'h0024};
+    foreach (others[k]) begin
+      axi_write(others[k], 32'h5);
+      expect_drop_seen($sformatf("after a write of 00000005 to %h", others[k]), 1);
+    end
+
+    // the clear ignores address bits 1:0 and the other data bits
+    axi_write(16'h000F, 32'hFFFF_FFFF);
+    read_drop_counters("DROP_SEEN cleared through address 000F");
+    expect_drop_seen("after a clear through address 000F", 0);
+    checkpoint("DROP_SEEN writes and reads");
+  endtask
+
+  // CLEAR AGAINST A DROP
+  // One trial per clk edge of a window: a credit for queue 63 at that edge, and a clear offered at
+  // a fixed edge, both counted from the same phase of the two clocks. Early drops are counted before
+  // the clear and leave DROP_SEEN clear, late ones set it, so the trials read clear, then set, with
+  // one step, and the model requires set wherever the drop followed the clear's response. Some trial
+  // puts the drop on the clear's own edge, where the drop must win. The ports show neither that edge
+  // nor the one at which CREDIT_DROP advances, so the bench cannot tell which trial it is, and a
+  // design in which the clear wins there only moves the step one trial later and passes.
+  localparam int CLEAR_LEAD = 16;
+  localparam int CLEAR_SWEEP = 40;
+
+  task automatic drop_flag_sweep();
+    logic [31:0] data;
+    logic [1:0] response;
+    int outcome;
+    bit seen[$];
+    string pattern;
+    int steps;
+    int required;
+    required = -1;
+    for (int trial = 0; trial < CLEAR_SWEEP; trial++) begin
+      wait_cycles(4);
+      axi_lock();
+      @(posedge axi_clk);
+      fork
+        begin
+          repeat (trial) @(posedge clk);
+          manual_credits.push_back(6'd63);
+        end
+        begin
+          repeat (CLEAR_LEAD) @(posedge clk);
+          axi_write_raw(16'h000C, 32'h4, 4'hF, 0, 0, 0, response, outcome);
+        end
+      join
+      axi_unlock();
+      wait_cycles(8);
+      read_drop_counters("clear against a drop");
+      axi_read(16'h000C, data);
+      seen.push_back(data[2]);
+      if (model.flag_expected == 1 && required < 0)
+        required = trial;
+    end
+    if (model.flag_expected != 1)
+      fail("bench: the last drop of the sweep does not surely follow the clear's response");
+
+    pattern = "";
+    steps = 0;
+    foreach (seen[k]) begin
+      pattern = {pattern, seen[k] ? "1" : "0"};
+      if (k > 0 && seen[k] != seen[k - 1])
+        steps++;
+    end
+    $display("cycle %0d: DROP_SEEN after a clear with a drop at each edge of the window: %s, required set from trial %0d",
+             cycle, pattern, required);
+    if (seen[0] != 1'b0 || seen[CLEAR_SWEEP - 1] != 1'b1 || steps != 1)
+      fail($sformatf("DROP_SEEN after a clear with a drop at each edge of the window reads %s, expected clear for early drops, then set", pattern));
+    checkpoint("clear against a drop");
   endtask
 
   // DROPS AND CREDIT RULES
@@ -2387,6 +2606,8 @@
     drain_percent = 100;
     ready_percent = 100;
     cls_percent = 100;
+    if (REVISION >= 2)
+      drop_flag_cases();
 
     // invalid and empty groups, members out of range, stop rules, long walks
     for (int k = 0; k < 4; k++) begin
@@ -2429,11 +2650,27 @@
       withhold[q] = 0;
     checkpoint("credits out of range");
 
-    // a counter holds 63 credits
+    // a counter holds 63 credits, and the first credit past it sets DROP_SEEN from clear
     wait_credits_home();
     invariant_off = 1;
     no_drain[q_single] = 1;
-    repeat (70) manual_credits.push_back(q_single);
+    repeat (63 - engine_credits[q_single]) manual_credits.push_back(q_single);
+    while (manual_credits.size() > 0)
+      @(posedge clk);
+    wait_cycles(2);
+    if (REVISION >= 2) begin
+      clear_drop_seen("full counter");
+      expect_drop_seen("with a full counter", 0);
+    end
+    manual_credits.push_back(q_single);
+    while (manual_credits.size() > 0)
+      @(posedge clk);
+    wait_cycles(2);
+    if (REVISION >= 2) begin
+      read_drop_counters("one credit past a full counter");
+      expect_drop_seen("after a credit past a full counter", 1);
+    end
+    repeat (6) manual_credits.push_back(q_single);
     while (manual_credits.size() > 0)
       @(posedge clk);
     wait_cycles(2);
@@ -2491,6 +2728,9 @@
       fail("descriptors accepted with ENABLE clear");
     axi_write(16'h0008, 32'h1);
     checkpoint("ENABLE");
+
+    if (REVISION >= 2)
+      drop_flag_sweep();
   endtask
 
   // RANDOM
