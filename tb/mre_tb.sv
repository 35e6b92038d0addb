`timescale 1ns/1ps

module mre_tb;
  import mre_ref_model_pkg::*;

  // CLOCKS
  real period_ns;
  real axi_delay_ns;
  logic clk;
  logic axi_clk;

  // axi_clk toggles on every clk rising edge, so it rises on every other one, late by axi_delay_ns.
  initial begin
    period_ns = 12.20703125;
    axi_delay_ns = 0.3;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("axi_delay_ns=%f", axi_delay_ns));
    if (axi_delay_ns < 0.0)
      axi_delay_ns = 0.0;
    if (axi_delay_ns > 0.8)
      axi_delay_ns = 0.8;
    clk = 0;
    axi_clk = 0;
    forever begin
      #(period_ns / 2.0);
      clk = 1;
      if (axi_delay_ns > 0.0) begin
        #(axi_delay_ns);
        axi_clk = ~axi_clk;
        #(period_ns / 2.0 - axi_delay_ns);
      end else begin
        axi_clk = ~axi_clk;
        #(period_ns / 2.0);
      end
      clk = 0;
    end
  end

  // DUT
  logic        rst_n;
  logic        axi_rst_n;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;
  logic        cls_valid;
  wire         cls_ready;
  logic [63:0] cls_data;
  wire         sch_valid;
  logic        sch_ready;
  wire  [63:0] sch_data;
  wire  [5:0]  sch_queue;
  wire  [1:0]  sch_beat;
  logic        sch_credit_valid;
  logic [5:0]  sch_credit_queue;
  wire         sch_link_up;
  logic [15:0] s_axi_awaddr;
  logic        s_axi_awvalid;
  wire         s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  wire         s_axi_wready;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_bvalid;
  logic        s_axi_bready;
  logic [15:0] s_axi_araddr;
  logic        s_axi_arvalid;
  wire         s_axi_arready;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire         s_axi_rvalid;
  logic        s_axi_rready;

  mre_top dut (
    .clk              (clk),
    .axi_clk          (axi_clk),
    .rst_n            (rst_n),
    .axi_rst_n        (axi_rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .cls_valid        (cls_valid),
    .cls_ready        (cls_ready),
    .cls_data         (cls_data),
    .sch_valid        (sch_valid),
    .sch_ready        (sch_ready),
    .sch_data         (sch_data),
    .sch_queue        (sch_queue),
    .sch_beat         (sch_beat),
    .sch_credit_valid (sch_credit_valid),
    .sch_credit_queue (sch_credit_queue),
    .sch_link_up      (sch_link_up),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready)
  );

  // BENCH STATE
  string         test_name;
  int unsigned   seed;
  int unsigned   rng_state;
  longint        cycle;              // clk edges so far
  longint        axi_cycle;          // axi_clk edges so far
  longint        watchdog_cycles;
  int            errors;
  int            max_errors;
  bit            bench_ready;        // model built, scheduler and classifier active
  bit            finished;
  bit            trace_axi;
  int            num_queues;
  int            queue_capacity;     // whole copies a queue holds
  mre_ref_model  model;

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge axi_clk)
    axi_cycle <= axi_cycle + 1;

  function automatic int unsigned rnd();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int rnd_range(int low, int high);
    return low + int'(rnd() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return (rnd() % 100) < percent;
  endfunction

  // ERRORS
  function automatic void finish_bench();
    if (finished)
      return;
    finished = 1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors, test %s, seed %0d)", errors, test_name, seed);
      $error("mre_tb: %0d checks failed", errors);
    end
    $finish;
  endfunction

  function automatic void fail(string text);
    if (finished)
      return;
    errors++;
    $display("ERROR cycle %0d (%0t): %s", cycle, $time, text);
    if (errors >= max_errors)
      finish_bench();
  endfunction

  function automatic void flush_model();
    if (model == null)
      return;
    while (model.messages.size() > 0)
      fail(model.messages.pop_front());
  endfunction

  initial begin
    #1;
    wait (cycle >= watchdog_cycles && watchdog_cycles > 0);
    fail($sformatf("watchdog: the run did not end within %0d cycles", watchdog_cycles));
    finish_bench();
  end

  // RESET PINS
  bit     core_pin_low;
  bit     axi_pin_low;
  longint core_fall_edge;            // clk edges seen when rst_n fell
  longint core_rise_edge;
  longint axi_fall_edge;             // axi_clk edges seen when axi_rst_n fell
  longint axi_rise_edge;
  int     core_reset_count;
  int     axi_reset_count;
  bit     axi_abort;                 // the AXI master drops what it does
  longint ctrl_zero_edge;

  // A point inside the cycle away from both edges, for an asynchronous pin change.
  function automatic real inside_cycle(real length);
    return length * (0.1 + 0.8 * real'(rnd() % 1000) / 1000.0);
  endfunction

  task automatic core_reset_pulse(int hold_cycles);
    @(posedge clk);
    #(inside_cycle(period_ns));
    rst_n = 0;
    core_fall_edge = cycle;
    core_pin_low = 1;
    core_reset_count++;
    repeat (hold_cycles) @(posedge clk);
    #(inside_cycle(period_ns));
    rst_n = 1;
    core_rise_edge = cycle;
    core_pin_low = 0;
    model.core_reset(cycle);
    flush_model();
    ctrl_zero_edge = cycle + 1;
  endtask

  task automatic axi_reset_pulse(int hold_cycles);
    @(posedge axi_clk);
    #(inside_cycle(2.0 * period_ns));
    axi_rst_n = 0;
    axi_fall_edge = axi_cycle;
    axi_pin_low = 1;
    axi_abort = 1;
    axi_reset_count++;
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_arvalid = 0;
    s_axi_bready = 0;
    s_axi_rready = 0;
    repeat (hold_cycles) @(posedge axi_clk);
    #(inside_cycle(2.0 * period_ns));
    axi_rst_n = 1;
    axi_rise_edge = axi_cycle;
    axi_pin_low = 0;
    axi_abort = 0;
    monitor_clear();
    model.axi_reset();
  endtask

  // Edges at which the logic behind a pin is surely in reset: from four edges after the fall to
  // three edges after the rise (two synchronizer flops and the register behind them).
  function automatic bit core_held(longint edge_number, int entry);
    return edge_number >= core_fall_edge + entry && (core_pin_low || edge_number <= core_rise_edge + 3);
  endfunction

  // The AXI handshake outputs are gated by the synchronized reset, so they are low already in the
  // cycle at whose end the AXI logic enters reset.
  function automatic bit axi_held(longint edge_number);
    return edge_number >= axi_fall_edge + 3 && (axi_pin_low || edge_number <= axi_rise_edge + 3);
  endfunction

  // SAMPLING
  // The bench drives and samples in the middle of each cycle, away from every edge, so gated and
  // delayed clocks inside the design see no race. What is seen at a negative edge is what the next
  // rising edge takes.
  task automatic clk_step();
    @(negedge clk);
  endtask

  task automatic axi_step();
    @(negedge axi_clk);
    #(period_ns / 4.0);
  endtask

  // PORT MONITOR (clk)
  always begin : port_monitor
    longint edge_number;
    @(negedge clk);
    #(period_ns / 8.0);
    edge_number = cycle + 1;
    if (core_held(edge_number, 4)) begin
      if (cls_ready !== 1'b0)
        fail($sformatf("cls_ready is %b during the core reset", cls_ready));
      if (sch_valid !== 1'b0)
        fail($sformatf("sch_valid is %b during the core reset", sch_valid));
      if (sch_link_up !== 1'b0)
        fail($sformatf("sch_link_up is %b during the core reset", sch_link_up));
    end
    if (core_held(edge_number, 8) && {s_axi_awready, s_axi_wready, s_axi_arready} !== 3'b000)
      fail($sformatf("AXI ready outputs %b during the core reset", {s_axi_awready, s_axi_wready, s_axi_arready}));
    if (!core_pin_low && edge_number > core_rise_edge + 3) begin
      if ($isunknown({cls_ready, sch_valid, sch_link_up}))
        fail($sformatf("unknown control output: cls_ready %b sch_valid %b sch_link_up %b", cls_ready, sch_valid, sch_link_up));
      // sch_link_up rises in the cycle after the core leaves reset
      if (edge_number == core_rise_edge + 5 && sch_link_up !== 1'b1)
        fail("sch_link_up not high in the second cycle after the core left reset");
    end
  end

  // SCHEDULER MODEL
  int          sched_depth;
  int          drain_percent;
  int          ready_percent;
  int          held_copies[64];
  int          owed_credits[64];
  int          engine_credits[64];
  bit          withhold[64];
  bit          no_drain[64];
  int          credit_spacing;
  int          credit_quiet;
  bit          link_before;
  bit          copy_open;
  int          copy_queue;
  int          copy_beat;
  logic [63:0] copy_words[3];
  int          round_robin;
  logic [5:0]  manual_credits[$];
  int          down_credit_queue;    // offered every cycle while the link is down, -1 for none
  bit          invariant_off;
  longint      copies_seen;
  longint      copies_per_queue[64];
  bit          record_beat0;
  longint      beat0_edges[$];
  int          beat0_queues[$];
  longint      copy_first_edge;      // edge that took the open copy's descriptor beat
  longint      copy_spans[$];        // edges from descriptor beat to last beat, while recording
  logic [31:0] probe_address;
  bit          probe_armed;
  bit          probe_hit;
  longint      probe_edge;
  longint      probe_accept_edge;

  always @(negedge clk) begin : scheduler
    longint edge_number;
    int q;
    int pick;
    bit link_now;
    bit ready;
    edge_number = cycle + 1;
    link_now = (sch_link_up === 1'b1);
    if (bench_ready) begin
      // link-up rule: drop a partial copy and give one credit for each free place
      if (link_now && !link_before) begin
        copy_open = 0;
        for (int k = 0; k < num_queues; k++)
          owed_credits[k] = (sched_depth > held_copies[k]) ? sched_depth - held_copies[k] : 0;
      end
      if (!link_now)
        for (int k = 0; k < 64; k++) begin
          engine_credits[k] = 0;
          owed_credits[k] = 0;
        end
      link_before = link_now;

      // beat taken at the coming edge
      ready = chance(ready_percent);
      sch_ready = ready;
      if (sch_valid === 1'bx)
        fail("sch_valid unknown");
      if (sch_valid === 1'b1 && ready) begin
        if ($isunknown({sch_data, sch_queue, sch_beat}))
          fail($sformatf("unknown beat: queue %b beat %b data %h", sch_queue, sch_beat, sch_data));
        q = sch_queue;
        if (!link_now)
          fail("beat accepted while sch_link_up is low");
        if (sch_beat == 2'd0) begin
          if (copy_open)
            fail($sformatf("descriptor beat on queue %0d inside a copy to queue %0d", q, copy_queue));
          if (q >= num_queues) begin
            fail($sformatf("copy to queue %0d, out of range", q));
          end else if (engine_credits[q] <= 0) begin
            fail($sformatf("copy to queue %0d sent with no credit", q));
          end else begin
            engine_credits[q]--;
          end
          copy_open = 1;
          copy_queue = q;
          copy_beat = 0;
          copy_words[0] = sch_data;
          copy_first_edge = edge_number;
          if (record_beat0) begin
            beat0_edges.push_back(edge_number);
            beat0_queues.push_back(q);
          end
          if (probe_armed && !probe_hit && sch_data[63:32] == probe_address) begin
            probe_hit = 1;
            probe_edge = edge_number;
          end
        end else if (!copy_open || q != copy_queue || int'(sch_beat) != copy_beat + 1) begin
          fail($sformatf("beat %0d on queue %0d out of place (open %0d, queue %0d, last beat %0d)",
                         sch_beat, q, copy_open, copy_queue, copy_beat));
          copy_open = 0;
        end else begin
          copy_words[sch_beat] = sch_data;
          copy_beat = sch_beat;
          if (sch_beat == 2'd2) begin
            copy_open = 0;
            held_copies[q]++;
            copies_seen++;
            copies_per_queue[q]++;
            if (record_beat0)
              copy_spans.push_back(edge_number - copy_first_edge);
            model.check_copy(q, copy_words[0], copy_words[1], copy_words[2], edge_number);
            flush_model();
          end
        end
      end

      // drain
      for (int k = 0; k < num_queues; k++)
        if (held_copies[k] > 0 && !no_drain[k] && chance(drain_percent)) begin
          held_copies[k]--;
          if (link_now)
            owed_credits[k]++;
        end

      // one credit a cycle, counted at the coming edge while the link is up
      sch_credit_valid = 1'b0;
      if (credit_quiet > 0)
        credit_quiet--;
      if (!link_now && down_credit_queue >= 0) begin
        sch_credit_valid = 1'b1;
        sch_credit_queue = down_credit_queue[5:0];
      end else if (manual_credits.size() > 0 && link_now) begin
        sch_credit_valid = 1'b1;
        sch_credit_queue = manual_credits.pop_front();
      end else if (link_now && credit_quiet == 0) begin
        pick = -1;
        for (int k = 0; k < num_queues; k++) begin
          q = (round_robin + k) % num_queues;
          if (owed_credits[q] > 0 && !withhold[q]) begin
            pick = q;
            break;
          end
        end
        if (pick >= 0) begin
          owed_credits[pick]--;
          round_robin = (pick + 1) % num_queues;
          sch_credit_valid = 1'b1;
          sch_credit_queue = pick[5:0];
          credit_quiet = credit_spacing;
        end
      end
      if (sch_credit_valid && link_now) begin
        if (sch_credit_queue >= num_queues)
          model.credit_drop++;
        else if (engine_credits[sch_credit_queue] >= 63)
          model.credit_drop++;
        else
          engine_credits[sch_credit_queue]++;
      end

      // the engine's credits, those on their way and the copies held fit the depth
      if (!invariant_off)
        for (int k = 0; k < num_queues; k++)
          if (engine_credits[k] + owed_credits[k] + held_copies[k] + (copy_open && copy_queue == k) > sched_depth)
            fail($sformatf("queue %0d: %0d credits at the engine, %0d owed and %0d copies held exceed the depth %0d",
                           k, engine_credits[k], owed_credits[k], held_copies[k], sched_depth));
    end
  end

  // CLASSIFIER
  logic [63:0] cls_queue[$];
  int          cls_percent;
  bit          cls_taken;            // the descriptor offered was taken at the last edge

  always @(negedge clk) begin : classifier
    longint edge_number;
    edge_number = cycle + 1;
    if (bench_ready) begin
      if (cls_ready === 1'bx && !core_pin_low && edge_number > core_rise_edge + 3)
        fail("cls_ready unknown");
      if (cls_ready === 1'b1 && model.enable_known && !model.enable && edge_number >= ctrl_zero_edge + 2
          && !core_held(edge_number, 1))
        fail("cls_ready high while CTRL.ENABLE is 0");
      if (cls_taken) begin
        cls_valid = 1'b0;
        cls_taken = 0;
      end
      if (!cls_valid) begin
        if (cls_queue.size() > 0 && chance(cls_percent)) begin
          cls_valid = 1'b1;
          cls_data = cls_queue[0];
        end
      end
      if (cls_valid && cls_ready === 1'b1) begin
        model.accept(cls_data, edge_number);
        model.note_accepted(edge_number);
        flush_model();
        if (probe_armed && cls_data[63:32] == probe_address)
          probe_accept_edge = edge_number;
        void'(cls_queue.pop_front());
        cls_taken = 1;
      end
    end
  end

  // AXI MONITOR
  bit          mon_aw;
  bit          mon_w;
  bit          mon_ar;
  bit          mon_b_waiting;
  logic [1:0]  mon_bresp;
  bit          mon_r_waiting;
  logic [1:0]  mon_rresp;
  logic [31:0] mon_rdata;
  longint      mon_write_offer;
  longint      mon_read_offer;
  longint      axi_idle_since;

  function automatic void monitor_clear();
    mon_aw = 0;
    mon_w = 0;
    mon_ar = 0;
    mon_b_waiting = 0;
    mon_r_waiting = 0;
    mon_write_offer = -1;
    mon_read_offer = -1;
    axi_idle_since = axi_cycle + 1;
  endfunction

  always begin : axi_monitor
    longint edge_number;
    longint clk_edge;
    bit aw_hs;
    bit w_hs;
    bit b_hs;
    bit ar_hs;
    bit r_hs;
    @(negedge axi_clk);
    #(period_ns * 0.375);
    edge_number = axi_cycle + 1;
    clk_edge = cycle + 1;
    if (axi_held(edge_number)) begin
      if ({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'b0)
        fail($sformatf("AXI outputs awready %b wready %b arready %b bvalid %b rvalid %b during the AXI reset",
                       s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
    end else if (!axi_pin_low && edge_number > axi_rise_edge + 3 && !(core_pin_low && core_reset_count == 0)) begin
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}))
        fail("unknown AXI handshake output");
      aw_hs = s_axi_awvalid && s_axi_awready;
      w_hs = s_axi_wvalid && s_axi_wready;
      b_hs = s_axi_bvalid && s_axi_bready;
      ar_hs = s_axi_arvalid && s_axi_arready;
      r_hs = s_axi_rvalid && s_axi_rready;

      if (trace_axi)
        $display("axi edge %0d (clk %0d): aw %b%b w %b%b b %b%b %b ar %b%b r %b%b %b %h", edge_number, clk_edge,
                 s_axi_awvalid, s_axi_awready, s_axi_wvalid, s_axi_wready, s_axi_bvalid, s_axi_bready, s_axi_bresp,
                 s_axi_arvalid, s_axi_arready, s_axi_rvalid, s_axi_rready, s_axi_rresp, s_axi_rdata);
      if ((s_axi_awvalid || s_axi_wvalid) && mon_write_offer < 0)
        mon_write_offer = edge_number;
      if (s_axi_arvalid && mon_read_offer < 0)
        mon_read_offer = edge_number;

      if (mon_b_waiting && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== mon_bresp))
        fail("bvalid or bresp changed before bready");
      if (mon_r_waiting && (s_axi_rvalid !== 1'b1 || s_axi_rresp !== mon_rresp || s_axi_rdata !== mon_rdata))
        fail("rvalid, rresp or rdata changed before rready");
      if (s_axi_bvalid && !(mon_aw && mon_w))
        fail("bvalid without a write address and data accepted");
      if (s_axi_rvalid && !mon_ar)
        fail("rvalid without a read address accepted");
      if (ar_hs && (mon_aw || mon_w))
        fail("read address accepted while a write is in progress");
      if (ar_hs && mon_write_offer >= 0 && mon_write_offer <= mon_read_offer)
        fail("read address accepted ahead of a write offered no later");
      if ((aw_hs || w_hs) && mon_ar)
        fail("write accepted while a read is in progress");
      if (aw_hs && mon_aw)
        fail("second write address accepted before the response");
      if (w_hs && mon_w)
        fail("second write data accepted before the response");
      if (ar_hs && mon_ar)
        fail("second read address accepted before the data");

      mon_b_waiting = s_axi_bvalid && !s_axi_bready;
      mon_bresp = s_axi_bresp;
      mon_r_waiting = s_axi_rvalid && !s_axi_rready;
      mon_rresp = s_axi_rresp;
      mon_rdata = s_axi_rdata;
      if (aw_hs)
        mon_aw = 1;
      if (w_hs)
        mon_w = 1;
      if (ar_hs) begin
        mon_ar = 1;
        mon_read_offer = -1;
      end
      if (b_hs) begin
        mon_aw = 0;
        mon_w = 0;
        mon_write_offer = -1;
        axi_idle_since = edge_number;
      end
      if (r_hs) begin
        mon_ar = 0;
        axi_idle_since = edge_number;
      end
    end
  end

  // AXI MASTER
  bit axi_busy;
  int write_active;

  task automatic axi_lock();
    while (axi_busy)
      axi_step();
    axi_busy = 1;
  endtask

  task automatic axi_unlock();
    axi_busy = 0;
  endtask

  // The slave takes a write address or data at once when it has been idle for a cycle and no reset
  // is near. A read address has no such rule.
  function automatic bit slave_should_take(longint edge_number);
    return edge_number >= axi_idle_since + 2 && !axi_pin_low && edge_number > axi_rise_edge + 8
           && !core_pin_low && cycle > core_rise_edge + 16 && !mon_aw && !mon_w && !mon_ar;
  endfunction

  // The master runs as one write process and one read process, each serving a request slot, so
  // that the many accesses of the tests share one copy of this code in the compiled bench.
  bit          write_go;
  logic [15:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  int          write_delays[3];
  bit          write_checked;
  logic [1:0]  write_response;
  int          write_outcome;

  initial begin : write_master
    logic [15:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    int aw_delay;
    int w_delay;
    int b_delay;
    logic [1:0] response;
    int outcome;
    bit checked;
    int resets_at_start;
    int waited;
    bit aw_done;
    bit w_done;
    bit b_done;
    bit aw_first;
    bit w_first;
    write_go = 0;
    forever begin
      wait (write_go === 1'b1);
      address = write_address;
      data = write_data;
      strobe = write_strobe;
      aw_delay = write_delays[0];
      w_delay = write_delays[1];
      b_delay = write_delays[2];
      checked = write_checked;
      resets_at_start = core_reset_count;
      write_active++;
      if (checked) begin
        model.write_begin(address, data, strobe, cycle);
        flush_model();
      end
      response = 2'bxx;
      aw_done = 0;
      w_done = 0;
      b_done = 0;
      aw_first = 1;
      w_first = 1;
      waited = 0;
      while (1) begin
        axi_step();
        if (axi_abort || b_done)
          break;
        s_axi_awaddr = address;
        s_axi_wdata = data;
        s_axi_wstrb = strobe;
        s_axi_awvalid = !aw_done && aw_delay <= 0;
        s_axi_wvalid = !w_done && w_delay <= 0;
        s_axi_bready = aw_done && w_done && b_delay <= 0;
        if (s_axi_awvalid && aw_first) begin
          aw_first = 0;
          if (s_axi_awready !== 1'b1 && slave_should_take(axi_cycle + 1))
            fail($sformatf("write address %h offered to an idle slave was not taken at once", address));
        end
        if (s_axi_wvalid && w_first) begin
          w_first = 0;
          if (s_axi_wready !== 1'b1 && slave_should_take(axi_cycle + 1))
            fail($sformatf("write data for %h offered to an idle slave was not taken at once", address));
        end
        if (s_axi_bready && s_axi_bvalid === 1'b1) begin
          response = s_axi_bresp;
          b_done = 1;
        end
        if (s_axi_awvalid && s_axi_awready === 1'b1)
          aw_done = 1;
        if (s_axi_wvalid && s_axi_wready === 1'b1)
          w_done = 1;
        aw_delay--;
        w_delay--;
        if (aw_done && w_done)
          b_delay--;
        waited++;
        if (waited > 4000) begin
          fail($sformatf("AXI write to %h got no response", address));
          break;
        end
      end
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_bready = 1'b0;
      write_active--;
      outcome = axi_abort ? 2 : (core_reset_count != resets_at_start || core_pin_low) ? 1 : 0;
      if (checked) begin
        model.write_end(response, cycle, outcome);
        flush_model();
        if (outcome == 0 && response === 2'b00 && {address[15:2], 2'b00} == 16'h0008 && data[0] == 1'b0)
          ctrl_zero_edge = cycle + 1;
      end
      write_response = response;
      write_outcome = outcome;
      write_go = 0;
    end
  end

  task automatic axi_write_raw(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                               input int aw_delay, input int w_delay, input int b_delay,
                               output logic [1:0] response, output int outcome, input bit checked = 1);
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_delays = '{aw_delay, w_delay, b_delay};
    write_checked = checked;
    write_go = 1;
    wait (write_go === 1'b0);
    response = write_response;
    outcome = write_outcome;
  endtask

  bit          read_go;
  logic [15:0] read_address;
  int          read_delays[2];
  int          read_status;
  bit          read_checked;
  logic [31:0] read_data;
  logic [1:0]  read_response;
  int          read_outcome;

  initial begin : read_master
    logic [15:0] address;
    int ar_delay;
    int r_delay;
    logic [31:0] data;
    logic [1:0] response;
    int outcome;
    int status_expected;
    bit checked;
    int resets_at_start;
    int waited;
    bit ar_done;
    bit r_done;
    int ar_offered;
    bit read_should_take;
    read_go = 0;
    forever begin
      wait (read_go === 1'b1);
      address = read_address;
      ar_delay = read_delays[0];
      r_delay = read_delays[1];
      status_expected = read_status;
      checked = read_checked;
      resets_at_start = core_reset_count;
      ar_offered = 0;
      read_should_take = 0;
      if (checked)
        model.read_begin(address, cycle);
      response = 2'bxx;
      data = 'x;
      ar_done = 0;
      r_done = 0;
      waited = 0;
      while (1) begin
        axi_step();
        if (axi_abort || r_done)
          break;
        s_axi_araddr = address;
        s_axi_arvalid = !ar_done && ar_delay <= 0;
        s_axi_rready = ar_done && r_delay <= 0;
        if (s_axi_arvalid && ar_offered == 1 && s_axi_arready !== 1'b1 && read_should_take)
          fail($sformatf("read address %h offered to an idle slave was not taken one cycle later", address));
        if (s_axi_arvalid && ar_offered == 0) begin
          read_should_take = slave_should_take(axi_cycle + 1) && !write_active;
          if (s_axi_arready === 1'b1 && read_should_take)
            fail($sformatf("read address %h taken in the cycle it was offered", address));
        end
        if (s_axi_arvalid)
          ar_offered++;
        if (s_axi_rready && s_axi_rvalid === 1'b1) begin
          response = s_axi_rresp;
          data = s_axi_rdata;
          r_done = 1;
        end
        if (s_axi_arvalid && s_axi_arready === 1'b1)
          ar_done = 1;
        ar_delay--;
        if (ar_done)
          r_delay--;
        waited++;
        if (waited > 4000) begin
          fail($sformatf("AXI read of %h got no data", address));
          break;
        end
      end
      s_axi_arvalid = 1'b0;
      s_axi_rready = 1'b0;
      outcome = axi_abort ? 2 : (core_reset_count != resets_at_start || core_pin_low) ? 1 : 0;
      if (checked && outcome != 2) begin
        model.read_end(response, data, cycle, status_expected, outcome == 1);
        flush_model();
      end
      read_data = data;
      read_response = response;
      read_outcome = outcome;
      read_go = 0;
    end
  end

  task automatic axi_read_raw(input logic [15:0] address, input int ar_delay, input int r_delay,
                              output logic [31:0] data, output logic [1:0] response, output int outcome,
                              input int status_expected = -1, input bit checked = 1);
    read_address = address;
    read_delays = '{ar_delay, r_delay};
    read_status = status_expected;
    read_checked = checked;
    read_go = 1;
    wait (read_go === 1'b0);
    data = read_data;
    response = read_response;
    outcome = read_outcome;
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    int outcome;
    axi_lock();
    axi_write_raw(address, data, strobe, 0, 0, rnd() % 4 == 0 ? 1 : 0, response, outcome);
    axi_unlock();
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, input int status_expected = -1);
    logic [1:0] response;
    int outcome;
    axi_lock();
    axi_read_raw(address, 0, rnd() % 4 == 0 ? 1 : 0, data, response, outcome, status_expected);
    axi_unlock();
  endtask

  task automatic axi_check(input logic [15:0] address);
    logic [31:0] data;
    axi_read(address, data);
  endtask

  // TABLE PLAN
  int          list_pool[$];
  int          seq_pool[$];
  bit          dsid_taken[int];
  logic [31:0] group_plan[256];
  bit          group_planned[256];
  logic [63:0] list_plan[512];
  bit          list_planned[512];
  logic [63:0] tmpl_plan[256];
  bit          tmpl_planned[256];
  logic [31:0] seq_plan[512];
  bit          seq_planned[512];

  int q_single;
  int q_single2;
  int q_same;
  int single_groups[8];
  int single2_groups[4];
  int multi_groups[$];
  int all_queue_group;
  int same_dsid_group;
  int bond_group;
  int invalid_group;
  int empty_group;
  int drop_group;
  int drop_first_group;
  int long_group;
  int hot_group;
  logic [31:0] hot_group_words[2];
  int hot_group_side;
  int hot_list[$];
  int hot_templates[2];
  int spare_seq[$];
  int target_groups[$];
  int target_lists[$];
  int target_templates[$];
  int target_seqs[$];
  int traffic_groups[$];             // groups whose packets replicate
  int pair_groups[64];               // members on queue q, then on queue q + half the queues

  function automatic logic [19:0] fresh_dsid();
    int dsid;
    do
      dsid = rnd() % (1 << 20);
    while (dsid_taken.exists(dsid));
    dsid_taken[dsid] = 1;
    return dsid[19:0];
  endfunction

  function automatic logic [63:0] list_word(logic [19:0] dsid, int seq_index, int queue, int tmpl, int next, bit last);
    logic [31:0] low;
    logic [31:0] high;
    low = {3'b000, seq_index[8:0], dsid};
    high = {8'h00, last, next[8:0], tmpl[7:0], queue[5:0]};
    return {high, low};
  endfunction

  function automatic logic [31:0] group_word(bit valid, int count, int first);
    return {valid, 13'h0, count[8:0], first[8:0]};
  endfunction

  typedef int index_list_t[$];

  function automatic index_list_t shuffled(index_list_t items);
    int other;
    int swap;
    for (int k = items.size() - 1; k > 0; k--) begin
      other = rnd() % (k + 1);
      swap = items[k];
      items[k] = items[other];
      items[other] = swap;
    end
    return items;
  endfunction

  function automatic int plan_seq();
    int index;
    index = seq_pool.pop_front();
    seq_planned[index] = 1;
    seq_plan[index] = chance(25) ? {rnd_range(1, 65535) & 16'hFFFF, 16'h0} | (rnd() & 32'hFFFF)
                    : chance(30) ? 32'h0000_FFF0 + (rnd() % 16) : (rnd() & 32'hFFFF);
    return index;
  endfunction

  // A chain of members, one a queue. stop: 0 last flag with the count, 1 count alone, 2 last flag
  // ahead of a larger count. seq_index < 0 gives each member its own DSID and sequence index.
  function automatic int plan_chain(int group, int queues[$], int stop, int seq_index = -1,
                                    logic [19:0] dsid = 0, int tmpl_base = 0, int tmpl_span = 32);
    int indexes[$];
    int count;
    int next;
    int own_seq;
    logic [19:0] own_dsid;
    foreach (queues[k])
      indexes.push_back(list_pool.pop_front());
    foreach (indexes[k]) begin
      next = (k + 1 < indexes.size()) ? indexes[k + 1] : indexes[0];
      own_seq = (seq_index >= 0) ? seq_index : plan_seq();
      own_dsid = (seq_index >= 0) ? dsid : fresh_dsid();
      list_plan[indexes[k]] = list_word(own_dsid, own_seq, queues[k], tmpl_base + int'(rnd() % tmpl_span), next,
                                        (k + 1 == indexes.size()) && stop != 1);
      list_planned[indexes[k]] = 1;
    end
    count = queues.size() + (stop == 2 ? rnd_range(1, 6) : 0);
    group_plan[group] = group_word(1, count, indexes[0]);
    group_planned[group] = 1;
    return indexes[0];
  endfunction

  function automatic void random_queues(int count, ref int queues[$]);
    int pool[$];
    queues.delete();
    for (int q = 0; q < num_queues; q++)
      pool.push_back(q);
    pool = shuffled(pool);
    for (int k = 0; k < count; k++)
      queues.push_back(pool[k % num_queues]);
  endfunction

  function automatic void plan_tables();
    int queues[$];
    int group;
    int ring[$];
    int seq_index;
    logic [19:0] dsid;
    list_pool.delete();
    seq_pool.delete();
    for (int k = 0; k < 448; k++) begin
      list_pool.push_back(k);
      seq_pool.push_back(k);
    end
    list_pool = shuffled(list_pool);
    seq_pool = shuffled(seq_pool);

    // templates, some with the extended header byte 0x55
    for (int t = 0; t < 48; t++) begin
      tmpl_plan[t] = {rnd(), rnd()};
      if (chance(50))
        tmpl_plan[t][63:56] = 8'h55;
      tmpl_planned[t] = 1;
    end
    hot_templates[0] = 40;
    hot_templates[1] = 41;

    q_single = rnd_range(0, num_queues - 1);
    do
      q_single2 = rnd_range(0, num_queues - 1);
    while (q_single2 == q_single);
    do
      q_same = rnd_range(0, num_queues - 1);
    while (q_same == q_single || q_same == q_single2);

    // one member, all on one queue
    for (int k = 0; k < 8; k++) begin
      single_groups[k] = 1 + k;
      queues = {q_single};
      void'(plan_chain(single_groups[k], queues, 0));
      traffic_groups.push_back(single_groups[k]);
    end
    for (int k = 0; k < 4; k++) begin
      single2_groups[k] = 10 + k;
      queues = {q_single2};
      void'(plan_chain(single2_groups[k], queues, 0));
    end

    // several members over many queues, with each stop rule
    for (int k = 0; k < 14; k++) begin
      group = 16 + k;
      random_queues(rnd_range(2, 7), queues);
      void'(plan_chain(group, queues, k % 4 == 3 ? 2 : k % 4 == 2 ? 1 : 0));
      multi_groups.push_back(group);
      traffic_groups.push_back(group);
    end

    all_queue_group = 32;
    random_queues(num_queues, queues);
    void'(plan_chain(all_queue_group, queues, 0));
    traffic_groups.push_back(all_queue_group);

    // one DSID: four members in one queue, and a bonding group over three queues
    same_dsid_group = 33;
    seq_index = plan_seq();
    dsid = fresh_dsid();
    queues = {q_same, q_same, q_same, q_same};
    void'(plan_chain(same_dsid_group, queues, 0, seq_index, dsid));
    traffic_groups.push_back(same_dsid_group);
    bond_group = 34;
    seq_index = plan_seq();
    dsid = fresh_dsid();
    random_queues(3, queues);
    void'(plan_chain(bond_group, queues, 0, seq_index, dsid));
    traffic_groups.push_back(bond_group);

    // dropped packets and members
    invalid_group = 36;
    group_plan[invalid_group] = group_word(0, 2, list_plan[0][31:0] == 0 ? 1 : 2);
    group_planned[invalid_group] = 1;
    empty_group = 37;
    group_plan[empty_group] = group_word(1, 0, 3);
    group_planned[empty_group] = 1;
    drop_group = 38;
    random_queues(6, queues);
    queues[1] = num_queues;
    queues[3] = 63;
    queues[5] = rnd_range(num_queues, 63);
    void'(plan_chain(drop_group, queues, 0));
    drop_first_group = 39;
    random_queues(3, queues);
    queues[0] = (num_queues + 8 <= 63) ? num_queues + 8 : 63;
    void'(plan_chain(drop_first_group, queues, 0));

    // a ring of seven entries walked 300 times, so member numbers pass 255
    long_group = 40;
    random_queues(7, queues);
    void'(plan_chain(long_group, queues, 1));
    group_plan[long_group] = group_word(1, 300, group_plan[long_group][8:0]);

    // two structures for the group rewritten under traffic
    hot_group = 44;
    random_queues(3, queues);
    void'(plan_chain(hot_group, queues, 0, -1, 0, 40, 2));
    hot_group_words[0] = group_plan[hot_group];
    begin
      int index;
      index = hot_group_words[0][8:0];
      for (int k = 0; k < 3; k++) begin
        hot_list.push_back(index);
        index = list_plan[index][54:46];
      end
    end
    random_queues(2, queues);
    void'(plan_chain(45, queues, 0, -1, 0, 40, 2));
    hot_group_words[1] = group_plan[45];
    hot_group_side = 0;
    group_plan[hot_group] = hot_group_words[0];
    traffic_groups.push_back(hot_group);

    // sequence entries for list entries rewritten with a new DSID
    for (int k = 0; k < 40; k++)
      spare_seq.push_back(plan_seq());

    // entries no packet reads, for writes cut by resets
    for (int g = 192; g < 256; g++) begin
      group_plan[g] = rnd();
      group_planned[g] = 1;
    end
    for (int k = 0; k < 8; k++) begin
      target_groups.push_back(199 + 7 * k);
      target_lists.push_back(479 + 4 * k);
      target_templates.push_back(223 + 4 * k);
      target_seqs.push_back(479 + 4 * k);
    end
    for (int k = 448; k < 512; k++) begin
      list_plan[k] = {rnd(), rnd()};
      list_planned[k] = 1;
      seq_plan[k] = rnd();
      seq_planned[k] = 1;
    end
    for (int k = 216; k < 256; k++) begin
      tmpl_plan[k] = {rnd(), rnd()};
      tmpl_planned[k] = 1;
    end
  endfunction

  task automatic write_tables();
    for (int t = 0; t < 256; t++)
      if (tmpl_planned[t]) begin
        axi_write(16'h6000 + t * 8, tmpl_plan[t][31:0]);
        axi_write(16'h6004 + t * 8, tmpl_plan[t][63:32]);
      end
    for (int k = 0; k < 512; k++)
      if (list_planned[k]) begin
        axi_write(16'h2000 + k * 8, list_plan[k][31:0]);
        axi_write(16'h2004 + k * 8, list_plan[k][63:32]);
      end
    for (int k = 0; k < 512; k++)
      if (seq_planned[k])
        axi_write(16'h4000 + k * 4, seq_plan[k]);
    for (int g = 0; g < 256; g++)
      if (group_planned[g])
        axi_write(16'h1000 + g * 4, group_plan[g]);
    model.checkpoint(cycle);
    flush_model();
  endtask

  // TRAFFIC
  longint next_packet;

  function automatic logic [63:0] descriptor(int group);
    logic [31:0] address;
    next_packet++;
    address = 32'(next_packet) * 32'h9E37_79B1 ^ (seed * 32'h85EB_CA6B);
    return {address, 16'(rnd()), 8'(rnd()), group[7:0]};
  endfunction

  task automatic send(int group, int count = 1);
    for (int k = 0; k < count; k++)
      cls_queue.push_back(descriptor(group));
  endtask

  task automatic wait_sent();
    int waited;
    waited = 0;
    while (cls_queue.size() > 0 || cls_valid) begin
      @(posedge clk);
      waited++;
      if (waited > 5000) begin
        fail("descriptors not taken within 5000 cycles");
        break;
      end
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic int pick_traffic_group(bit with_drops);
    int choice;
    choice = rnd() % 100;
    if (choice < 30)
      return single_groups[rnd() % 8];
    if (choice < 65)
      return multi_groups[rnd() % multi_groups.size()];
    if (choice < 70)
      return all_queue_group;
    if (choice < 78)
      return same_dsid_group;
    if (choice < 86)
      return bond_group;
    if (!with_drops)
      return single2_groups[rnd() % 4];
    case (rnd() % 4)
      0: return invalid_group;
      1: return empty_group;
      2: return drop_group;
      default: return drop_first_group;
    endcase
  endfunction

  task automatic wait_complete(string label, int limit = 6000);
    int waited;
    waited = 0;
    while (cls_queue.size() > 0 || cls_valid || !model.all_complete(cycle)) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: copies still missing after %0d cycles", label, limit));
        break;
      end
    end
  endtask

  task automatic wait_credits_home();
    int waited;
    waited = 0;
    while (1) begin
      bit owed;
      owed = 0;
      for (int q = 0; q < num_queues; q++)
        if (owed_credits[q] > 0 || held_copies[q] > 0)
          owed = 1;
      if (!owed && !copy_open)
        break;
      @(posedge clk);
      waited++;
      if (waited > 3000) begin
        fail("credits never came home");
        break;
      end
    end
  endtask

  // CHECKPOINT
  // Waits for every copy, then compares STATUS, the counters and the sequence entries used. It runs
  // in a process of its own, so its code is compiled once.
  bit    checkpoint_go;
  string checkpoint_label;
  bit    checkpoint_sequences;
  int    checkpoint_limit;

  task automatic checkpoint(string label, bit read_sequences = 1, int limit = 6000);
    checkpoint_label = label;
    checkpoint_sequences = read_sequences;
    checkpoint_limit = limit;
    checkpoint_go = 1;
    wait (checkpoint_go === 1'b0);
  endtask

  initial begin : checkpoint_server
    checkpoint_go = 0;
    forever begin
      wait (checkpoint_go === 1'b1);
      run_checkpoint(checkpoint_label, checkpoint_sequences, checkpoint_limit);
      checkpoint_go = 0;
    end
  end

  task automatic run_checkpoint(string label, bit read_sequences, int limit);
    logic [31:0] data;
    int used[$];
    wait_complete(label, limit);
    wait_cycles(40);
    if (copy_open)
      fail($sformatf("%s: a partial copy is still open", label));
    if (model.enable && cls_ready !== 1'b1)
      fail($sformatf("%s: cls_ready low with an empty engine and ENABLE set", label));
    for (int index = 0; index < 512; index++)
      if (model.seq_writes[index].size() > 0)
        used.push_back(index);
    model.checkpoint(cycle);
    flush_model();
    axi_read(16'h000C, data, 3);
    axi_read(16'h0010, data);
    if (data !== 32'(model.pkt_count))
      fail($sformatf("%s: PKT_COUNT %0d, expected %0d", label, data, model.pkt_count));
    axi_read(16'h0014, data);
    if (data !== 32'(model.copy_count))
      fail($sformatf("%s: COPY_COUNT %0d, expected %0d", label, data, model.copy_count));
    axi_read(16'h0018, data);
    if (data !== 32'(model.pkt_drop))
      fail($sformatf("%s: PKT_DROP %0d, expected %0d", label, data, model.pkt_drop));
    axi_read(16'h001C, data);
    if (data !== 32'(model.member_drop))
      fail($sformatf("%s: MEMBER_DROP %0d, expected %0d", label, data, model.member_drop));
    axi_read(16'h0020, data);
    if (data !== 32'(model.credit_drop))
      fail($sformatf("%s: CREDIT_DROP %0d, expected %0d", label, data, model.credit_drop));
    if (read_sequences) begin
      model.streams_checked = shuffled(model.streams_checked);
      for (int k = 0; k < model.streams_checked.size() && k < 6; k++)
        used.push_back(model.streams_checked[k]);
      for (int index = 0; index < 512; index++)
        if (model.seq_needs_read(index))
          used.push_back(index);
      foreach (used[k])
        read_sequence(used[k]);
    end
    model.streams_checked.delete();
    settle_pending();
    $display("cycle %0d: %s checked, %0d copies so far", cycle, label, copies_seen);
  endtask

  task automatic read_sequence(int index);
    logic [31:0] data;
    logic [1:0] response;
    int outcome;
    axi_lock();
    axi_read_raw(16'h4000 + index * 4, 0, 0, data, response, outcome, -1, 0);
    axi_unlock();
    if (response !== 2'b00)
      fail($sformatf("read of sequence entry %0d: response %b", index, response));
    else begin
      model.seq_readback(index, data);
      flush_model();
    end
  endtask

  // Entries whose write a reset may have cut are read back, both words of a 64-bit entry.
  bit settle_go;

  task automatic settle_pending();
    settle_go = 1;
    wait (settle_go === 1'b0);
  endtask

  initial begin : settle_server
    settle_go = 0;
    forever begin
      wait (settle_go === 1'b1);
      run_settle();
      settle_go = 0;
    end
  end

  task automatic run_settle();
    logic [31:0] low;
    logic [31:0] high;
    logic [1:0] response;
    int outcome;
    int table_id;
    int index;
    for (int slot = 0; slot < model.maybe_table.size(); slot++) begin
      table_id = model.maybe_table[slot];
      index = model.maybe_index[slot];
      high = 0;
      axi_lock();
      case (table_id)
        TABLE_GROUP: axi_read_raw(16'h1000 + index * 4, 0, 0, low, response, outcome, -1, 0);
        TABLE_SEQ:   axi_read_raw(16'h4000 + index * 4, 0, 0, low, response, outcome, -1, 0);
        TABLE_LIST: begin
          axi_read_raw(16'h2000 + index * 8, 0, 0, low, response, outcome, -1, 0);
          axi_read_raw(16'h2004 + index * 8, 0, 0, high, response, outcome, -1, 0);
        end
        default: begin
          axi_read_raw(16'h6000 + index * 8, 0, 0, low, response, outcome, -1, 0);
          axi_read_raw(16'h6004 + index * 8, 0, 0, high, response, outcome, -1, 0);
        end
      endcase
      axi_unlock();
      model.settle_maybe(slot, {high, low}, cycle);
      flush_model();
    end
    model.clear_maybe();
  endtask

  // Rebuilds the state that a core reset cleared: ENABLE, offered in the first cycle after the
  // pin rises, and the sequence entries that cut copies used.
  task automatic recover_core(bit quick_access = 1);
    logic [31:0] data;
    if (!quick_access) begin
      while (sch_link_up !== 1'b1)
        @(posedge clk);
      wait_cycles(rnd_range(1, 6));
    end
    axi_read(16'h0008, data);
    for (int index = 0; index < 512; index++)
      if (model.seq_needs_read(index))
        read_sequence(index);
    settle_pending();
    axi_write(16'h0008, 32'h1);
    while (sch_link_up !== 1'b1)
      @(posedge clk);
  endtask

  // REGISTER TESTS
  task automatic test_registers();
    logic [31:0] data;
    logic [1:0] response;
    int outcome;
    logic [15:0] outside[$];
    logic [15:0] read_only[$];

    // reset values
    axi_read(16'h0000, data);
    axi_read(16'h0004, data);
    axi_read(16'h0008, data);
    axi_read(16'h000C, data, 3);
    for (int address = 16'h0010; address <= 16'h0020; address += 4) begin
      axi_read(16'(address), data);
      if (data !== 32'h0)
        fail($sformatf("counter at %h reads %h after reset", address, data));
    end

    // address bits 1:0 are ignored
    axi_check(16'h0001);
    axi_check(16'h0002);
    axi_check(16'h0003);
    axi_check(16'h0006);
    axi_check(16'h100B);

    // read-only registers refuse writes
    read_only = {16'h0000, 16'h0004, 16'h000C, 16'h0010, 16'h0014, 16'h0018, 16'h001C, 16'h0020, 16'h0002};
    foreach (read_only[k]) begin
      axi_write(read_only[k], rnd());
      axi_check(read_only[k]);
    end
    for (int address = 16'h0010; address <= 16'h0020; address += 4) begin
      axi_read(16'(address), data);
      if (data !== 32'h0)
        fail($sformatf("counter at %h reads %h after a refused write", address, data));
    end

    // outside the map
    outside = {16'h0024, 16'h0028, 16'h0100, 16'h0FFC, 16'h1400, 16'h1FFC, 16'h3000, 16'h3FFC, 16'h4800,
               16'h5000, 16'h5FFC, 16'h6800, 16'h7FFC, 16'h8000, 16'h9000, 16'hA004, 16'hC000, 16'hE008, 16'hFFFC};
    foreach (outside[k]) begin
      axi_check(outside[k]);
      axi_write(outside[k], rnd());
    end

    // strobes other than 0xF write nothing
    axi_write(16'h0008, 32'h1, 4'h1);
    axi_read(16'h0008, data);
    axi_write(16'h1000 + target_groups[0] * 4, rnd(), 4'h7);
    axi_check(16'h1000 + target_groups[0] * 4);
    axi_write(16'h4000 + target_seqs[0] * 4, rnd(), 4'hE);
    axi_check(16'h4000 + target_seqs[0] * 4);
    axi_write(16'h6000 + target_templates[0] * 8, rnd(), 4'h0);
    axi_write(16'h6000 + target_templates[0] * 8, rnd(), 4'hF);
    axi_write(16'h6004 + target_templates[0] * 8, rnd(), 4'h3);
    axi_check(16'h6000 + target_templates[0] * 8);
    axi_check(16'h6004 + target_templates[0] * 8);

    // CTRL keeps bit 0 only
    axi_write(16'h0008, 32'hFFFF_FFFE);
    axi_check(16'h0008);
    axi_write(16'h0008, 32'hFFFF_FFFF);
    axi_check(16'h0008);
    axi_write(16'h000B, 32'h0);
    axi_check(16'h0008);

    // table edges
    axi_write(16'h13FC, rnd());
    axi_check(16'h13FC);
    axi_write(16'h2FF8, rnd());
    axi_write(16'h2FFC, rnd());
    axi_check(16'h2FF8);
    axi_check(16'h2FFC);
    axi_write(16'h47FC, rnd());
    axi_check(16'h47FC);
    axi_write(16'h67F8, rnd());
    axi_write(16'h67FC, rnd());
    axi_check(16'h67FC);
    axi_check(16'h67F8);

    // address and data in either order, and late ready
    axi_lock();
    axi_write_raw(16'h1000 + target_groups[1] * 4, rnd(), 4'hF, 0, 3, 0, response, outcome);
    axi_write_raw(16'h1000 + target_groups[2] * 4, rnd(), 4'hF, 4, 0, 2, response, outcome);
    axi_write_raw(16'h1000 + target_groups[3] * 4, rnd(), 4'hF, 1, 1, 5, response, outcome);
    axi_read_raw(16'h1000 + target_groups[1] * 4, 2, 4, data, response, outcome);
    axi_read_raw(16'h1000 + target_groups[2] * 4, 0, 1, data, response, outcome);
    axi_read_raw(16'h1000 + target_groups[3] * 4, 1, 0, data, response, outcome);
    axi_unlock();

    // a write and a read offered in one cycle: the write goes first
    same_cycle_write_read(16'h1000 + target_groups[4] * 4, 16'h1000 + target_groups[4] * 4);
    same_cycle_write_read(16'h4000 + target_seqs[1] * 4, 16'h0000);
    same_cycle_write_read(16'h0008, 16'h0008);
  endtask

  task automatic same_cycle_write_read(logic [15:0] write_address, logic [15:0] read_address);
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [31:0] data;
    logic [31:0] value;
    int write_outcome;
    int read_outcome;
    longint write_done;
    longint read_done;
    value = (write_address == 16'h0008) ? 32'h1 : rnd();
    axi_lock();
    model.write_begin(write_address, value, 4'hF, cycle);
    fork
      begin
        axi_write_raw(write_address, value, 4'hF, 0, 0, 0, write_response, write_outcome, 0);
        write_done = cycle;
      end
      begin
        axi_read_raw(read_address, 0, 0, data, read_response, read_outcome, -1, 0);
        read_done = cycle;
      end
    join
    model.write_end(write_response, write_done, write_outcome);
    flush_model();
    axi_unlock();
    if (read_done <= write_done)
      fail($sformatf("read of %h offered with a write finished first", read_address));
    if (read_response !== 2'b00)
      fail($sformatf("read of %h after a write in the same cycle: response %b", read_address, read_response));
    axi_check(read_address);
    axi_check(write_address);
  endtask

  // A write and a read offered together while a reset holds the AXI readies low, and kept offered.
  // The write goes first when the slave takes them after the reset.
  task automatic reset_write_read(bit core_side);
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [31:0] data;
    int write_outcome;
    int read_outcome;
    longint write_done;
    longint read_done;
    string which;
    if (core_side)
      which = "core";
    else
      which = "AXI";
    axi_lock();
    fork
      begin
        if (core_side)
          core_reset_pulse(rnd_range(8, 12));
      end
      begin
        if (core_side)
          wait_cycles(6);
        else
          axi_reset_pulse(rnd_range(4, 6));
        fork
          begin
            axi_write_raw(16'h0000, rnd(), 4'hF, 0, 0, 0, write_response, write_outcome, 0);
            write_done = cycle;
          end
          begin
            axi_read_raw(16'h0000, 0, 0, data, read_response, read_outcome, -1, 0);
            read_done = cycle;
          end
        join
      end
    join
    axi_unlock();
    if (read_done <= write_done)
      fail($sformatf("after the %s reset, the read offered with a write during it finished first", which));
    if (read_response !== 2'b00 || write_response !== 2'b10)
      fail($sformatf("after the %s reset: write to ID answered %b, read of ID %b", which, write_response,
                     read_response));
  endtask

  // 64-BIT ENTRIES
  task automatic write_entry64(int table_id, int index, logic [63:0] value);
    logic [15:0] base;
    base = (table_id == TABLE_LIST) ? 16'h2000 : 16'h6000;
    axi_write(base + index * 8, value[31:0]);
    axi_write(base + index * 8 + 4, value[63:32]);
  endtask

  task automatic check_entry64(int table_id, int index);
    logic [15:0] base;
    base = (table_id == TABLE_LIST) ? 16'h2000 : 16'h6000;
    axi_check(base + index * 8);
    axi_check(base + index * 8 + 4);
  endtask

  task automatic test_entry64();
    int table_id;
    logic [15:0] base;
    int first;
    int second;
    for (int pass = 0; pass < 2; pass++) begin
      table_id = pass == 0 ? TABLE_LIST : TABLE_TMPL;
      base = (table_id == TABLE_LIST) ? 16'h2000 : 16'h6000;
      first = (table_id == TABLE_LIST) ? target_lists[2] : target_templates[2];
      second = (table_id == TABLE_LIST) ? target_lists[3] : target_templates[3];

      // low then high, and the low word alone is not written
      axi_write(base + first * 8, rnd());
      check_entry64(table_id, first);
      axi_write(base + first * 8 + 4, rnd());
      check_entry64(table_id, first);

      // a high word with no low word held
      axi_write(base + first * 8 + 4, rnd());
      check_entry64(table_id, first);

      // a high word to another entry writes neither
      axi_write(base + first * 8, rnd());
      axi_write(base + second * 8 + 4, rnd());
      check_entry64(table_id, first);
      check_entry64(table_id, second);

      // a high word to the same index of the other table
      axi_write(base + first * 8, rnd());
      axi_write((table_id == TABLE_LIST ? 16'h6000 : 16'h2000) + first * 8 + 4, rnd());
      check_entry64(TABLE_LIST, first);
      check_entry64(TABLE_TMPL, first);

      // a new low word replaces the held one
      axi_write(base + second * 8, rnd());
      axi_write(base + second * 8, rnd());
      axi_write(base + second * 8 + 4, rnd());
      check_entry64(table_id, second);

      // other accesses between the halves leave the held word alone
      axi_write(base + first * 8, rnd());
      axi_write(16'h1000 + target_groups[5] * 4, rnd());
      axi_write(16'h4000 + target_seqs[2] * 4, rnd());
      axi_check(base + first * 8);
      axi_check(16'h0000);
      axi_write(base + first * 8 + 4, rnd());
      check_entry64(table_id, first);

      // a refused low word, then a fresh pair
      axi_write(base + second * 8, rnd(), 4'h7);
      axi_write(base + second * 8, rnd());
      axi_write(base + second * 8 + 4, rnd());
      check_entry64(table_id, second);
    end
  endtask

  // WORKLOAD
  function automatic real steady_rate(int skip_front, int skip_back);
    int first;
    int last;
    first = skip_front;
    last = beat0_edges.size() - 1 - skip_back;
    if (last <= first)
      return 99.0;
    return real'(beat0_edges[last] - beat0_edges[first]) / real'(last - first);
  endfunction

  task automatic test_workload();
    real single_rate;
    real multi_rate;
    real worst;
    drain_percent = 95;
    ready_percent = 100;
    cls_percent = 100;
    wait_credits_home();

    // single-member groups, all on one queue
    beat0_edges.delete();
    record_beat0 = 1;
    for (int k = 0; k < 480; k++)
      send(single_groups[rnd() % 8]);
    wait_complete("single-member phase");
    record_beat0 = 0;
    single_rate = steady_rate(60, 40);
    $display("single-member groups on queue %0d: %0.3f cycles per copy over %0d copies", q_single, single_rate,
             beat0_edges.size() - 100);
    checkpoint("single-member phase");

    // groups of several members over many queues
    beat0_edges.delete();
    record_beat0 = 1;
    for (int k = 0; k < 130; k++)
      send(rnd() % 5 == 0 ? all_queue_group : multi_groups[rnd() % multi_groups.size()]);
    wait_complete("multi-member phase");
    record_beat0 = 0;
    multi_rate = steady_rate(60, 40);
    $display("multi-member groups: %0.3f cycles per copy over %0d copies", multi_rate, beat0_edges.size() - 100);
    checkpoint("multi-member phase");

    // the usual mix
    drain_percent = 80;
    for (int k = 0; k < 200; k++)
      send(pick_traffic_group(1));
    checkpoint("mixed phase");

    worst = (single_rate > multi_rate) ? single_rate : multi_rate;
    $display("FIGURE cycles_per_copy %0.3f", worst);
    if (worst > 3.0)
      fail($sformatf("sustained rate %0.3f cycles per copy, the specification allows 3.0", worst));
  endtask

  // LATENCY
  task automatic test_latency();
    int groups[$];
    int group;
    longint worst;
    longint latency;
    int waited;
    drain_percent = 100;
    ready_percent = 100;
    cls_percent = 100;
    groups = {single_groups[0], single_groups[3], single2_groups[1], all_queue_group, same_dsid_group,
              bond_group, drop_group, long_group, hot_group};
    foreach (multi_groups[k])
      groups.push_back(multi_groups[k]);
    worst = 0;
    for (int k = 0; k < 2 * groups.size(); k++) begin
      group = groups[k % groups.size()];
      wait_complete("latency");
      wait_credits_home();
      wait_cycles(4 + rnd() % 3);
      cls_queue.push_back(descriptor(group));
      probe_address = cls_queue[0][63:32];
      probe_hit = 0;
      probe_accept_edge = -1;
      probe_armed = 1;
      waited = 0;
      while (!probe_hit && waited < 200) begin
        @(posedge clk);
        waited++;
      end
      probe_armed = 0;
      if (!probe_hit) begin
        fail($sformatf("latency: no first copy of group %0d within 200 cycles", group));
        continue;
      end
      latency = probe_edge - probe_accept_edge;
      if (latency > worst)
        worst = latency;
      if (latency > 14)
        fail($sformatf("latency: first copy of group %0d in cycle %0d, the specification allows 14", group, latency));
    end
    wait_complete("latency");
    $display("FIGURE first_copy_cycles %0d", worst);

    // a dropped member ahead of the first copy adds one three-cycle slot
    for (int k = 0; k < 3; k++) begin
      wait_complete("latency");
      wait_credits_home();
      wait_cycles(5);
      cls_queue.push_back(descriptor(drop_first_group));
      probe_address = cls_queue[0][63:32];
      probe_hit = 0;
      probe_armed = 1;
      waited = 0;
      while (!probe_hit && waited < 200) begin
        @(posedge clk);
        waited++;
      end
      probe_armed = 0;
      if (!probe_hit || probe_edge - probe_accept_edge > 17)
        fail($sformatf("latency: first copy behind a dropped member in cycle %0d, the specification allows 17",
                       probe_hit ? probe_edge - probe_accept_edge : -1));
    end
    checkpoint("latency");
  endtask

  // SEQUENCE NUMBERS
  task automatic hot_seq_write();
    int index;
    case (rnd() % 3)
      0: index = list_plan[group_plan[single_groups[0]][8:0]][28:20];
      1: index = list_plan[group_plan[same_dsid_group][8:0]][28:20];
      default: index = list_plan[group_plan[bond_group][8:0]][28:20];
    endcase
    axi_write(16'h4000 + index * 4, chance(50) ? rnd() : (rnd() & 32'hFFFF));
  endtask

  task automatic seq_read_under_traffic();
    logic [31:0] data;
    logic [1:0] response;
    int outcome;
    int index;
    case (rnd() % 3)
      0: index = list_plan[group_plan[single_groups[1]][8:0]][28:20];
      1: index = list_plan[group_plan[same_dsid_group][8:0]][28:20];
      default: index = list_plan[group_plan[bond_group][8:0]][28:20];
    endcase
    axi_lock();
    axi_read_raw(16'h4000 + index * 4, 0, 0, data, response, outcome, -1, 0);
    axi_unlock();
    if (outcome != 0)
      return;
    if (response !== 2'b00)
      fail($sformatf("sequence read under traffic: response %b", response));
    model.seq_read_in_traffic(index, data, cycle);
    flush_model();
  endtask

  task automatic test_sequence();
    drain_percent = 70;
    ready_percent = 85;
    cls_percent = 100;

    // back-to-back copies of one DSID
    send(single_groups[0], 150);
    checkpoint("one DSID back to back");
    for (int k = 0; k < 40; k++) begin
      send(same_dsid_group);
      if (chance(50))
        send(single_groups[0]);
    end
    checkpoint("one DSID four times a packet");
    ready_percent = 60;
    for (int k = 0; k < 60; k++)
      send(chance(70) ? bond_group : same_dsid_group);
    checkpoint("bonding group");

    // AXI writes to sequence entries in use
    ready_percent = 90;
    for (int epoch = 0; epoch < 5; epoch++) begin
      for (int k = 0; k < 90; k++)
        case (rnd() % 4)
          0: send(single_groups[0]);
          1: send(same_dsid_group);
          2: send(bond_group);
          default: send(single_groups[1]);
        endcase
      fork
        begin
          wait_cycles(rnd_range(20, 200));
          hot_seq_write();
          wait_cycles(rnd_range(5, 60));
          seq_read_under_traffic();
          hot_seq_write();
          seq_read_under_traffic();
        end
        begin
          repeat (4) begin
            wait_cycles(rnd_range(10, 80));
            seq_read_under_traffic();
          end
        end
      join
      checkpoint($sformatf("sequence writes, round %0d", epoch));
    end
  endtask

  // CREDITS
  // Takes the engine's credits for a queue to zero by sending it copies while the scheduler holds
  // its credits back.
  task automatic starve(int queue, int group);
    withhold[queue] = 1;
    while (engine_credits[queue] > 0) begin
      send(group, engine_credits[queue]);
      wait_complete("starve");
    end
  endtask

  task automatic test_credits();
    int extra;
    int offset;
    int groups2[2];
    drain_percent = 100;
    ready_percent = 100;
    cls_percent = 100;
    wait_credits_home();

    // a starved queue released while its next copies arrive
    for (int loaded = 1; loaded <= queue_capacity + 2; loaded++) begin
      for (offset = -4; offset <= 11; offset++) begin
        credit_spacing = (rnd() % 3 == 0) ? rnd_range(2, 5) : 0;
        starve(q_single, single_groups[0]);
        send(single_groups[rnd() % 8], loaded);
        wait_sent();
        wait_cycles(24);
        extra = rnd_range(1, 2);
        if (offset < 0) begin
          send(single_groups[rnd() % 8], extra);
          wait_cycles(-offset);
          withhold[q_single] = 0;
        end else begin
          withhold[q_single] = 0;
          wait_cycles(offset);
          send(single_groups[rnd() % 8], extra);
        end
        wait_complete("starved queue released");
      end
      credit_spacing = 0;
      checkpoint($sformatf("starved queue with %0d copies", loaded), 0);
    end

    // two queues that need refill reads at once
    for (int round = 0; round < 30; round++) begin
      starve(q_single, single_groups[0]);
      starve(q_single2, single2_groups[0]);
      send(single_groups[rnd() % 8], rnd_range(1, queue_capacity));
      send(single2_groups[rnd() % 4], rnd_range(1, queue_capacity));
      wait_sent();
      wait_cycles(30);
      offset = rnd_range(-2, 2);
      withhold[offset < 0 ? q_single2 : q_single] = 0;
      wait_cycles(offset < 0 ? -offset : offset);
      withhold[q_single] = 0;
      withhold[q_single2] = 0;
      if (chance(60)) begin
        wait_cycles(rnd_range(0, 8));
        send(single_groups[rnd() % 8]);
        send(single2_groups[rnd() % 4]);
      end
      wait_complete("two queues released");
    end
    checkpoint("two queues released together");

    // random back-pressure on sch_ready
    ready_percent = 45;
    drain_percent = 60;
    for (int k = 0; k < 160; k++)
      send(pick_traffic_group(0));
    // At 45% ready and 60% drain, 160 packets took up to 6,550 cycles in some seeds.
    checkpoint("back-pressure", 1, 12000);
    ready_percent = 100;
    drain_percent = 100;

    // every queue starved and released together, with credits spaced and new copies arriving
    starve_every_queue();

    // every queue full, then drained at full rate in round-robin order
    backlog_drain();

    // a full queue holds the pipeline, and later packets wait
    head_of_line();

    // refills of two waiting queues through the refill arbiter
    refill_pairs();
  endtask

  // Queues that wait for credits refill their head buffers through the refill arbiter, from
  // every position of its pointer when all queues wait at once.
  task automatic starve_every_queue();
    bit any;
    for (int round = 0; round < 3; round++) begin
      wait_complete("starve every queue");
      wait_credits_home();
      for (int q = 0; q < num_queues; q++)
        withhold[q] = 1;
      do begin
        send(all_queue_group);
        wait_complete("starve every queue");
        any = 0;
        for (int q = 0; q < num_queues; q++)
          if (engine_credits[q] > 0)
            any = 1;
      end while (any);
      send(all_queue_group, rnd_range(1, queue_capacity - 1));
      wait_sent();
      wait_cycles(num_queues * 3 * queue_capacity + 40);
      credit_spacing = round + 1;
      for (int q = 0; q < num_queues; q++)
        withhold[q] = 0;
      fork
        begin
          wait_cycles(rnd_range(0, 40));
          send(all_queue_group);
          wait_cycles(rnd_range(20, 120));
          send(all_queue_group);
        end
      join
      wait_complete("every queue released");
      credit_spacing = 0;
      checkpoint($sformatf("every queue starved and released, round %0d", round));
    end
  endtask

  // With sch_ready low every queue fills to its capacity. Once it rises, every queue holds a whole
  // copy and a credit, so the arbiter takes the queues in turn and the link carries a copy every
  // three cycles while the queues refill their head buffers. A last round drains under random
  // back-pressure, where head buffers refill between a queue's turns.
  task automatic backlog_drain();
    int first;
    int gaps;
    real rate;
    for (int round = 0; round < 4; round++) begin
      wait_complete("backlog");
      wait_credits_home();
      ready_percent = 0;
      drain_percent = 100;
      send(all_queue_group, queue_capacity);
      wait_sent();
      wait_cycles(num_queues * 3 + 60);
      beat0_edges.delete();
      beat0_queues.delete();
      record_beat0 = 1;
      ready_percent = (round < 2) ? 100 : (round == 2) ? 15 : 40;
      wait_complete("backlog drain");
      record_beat0 = 0;
      ready_percent = 100;
      if (round >= 2) begin
        checkpoint($sformatf("backlog drain under back-pressure, round %0d", round));
        continue;
      end
      if (beat0_queues.size() != num_queues * queue_capacity)
        fail($sformatf("backlog drain: %0d copies, expected %0d", beat0_queues.size(), num_queues * queue_capacity));
      first = 3;
      gaps = 0;
      for (int k = first + 1; k < beat0_queues.size(); k++) begin
        if (beat0_queues[k] != (beat0_queues[k - 1] + 1) % num_queues && gaps < 3) begin
          fail($sformatf("backlog drain: copy %0d went to queue %0d after queue %0d, round-robin gives %0d",
                         k, beat0_queues[k], beat0_queues[k - 1], (beat0_queues[k - 1] + 1) % num_queues));
          gaps++;
        end
      end
      rate = real'(beat0_edges[beat0_edges.size() - 1] - beat0_edges[first]) / real'(beat0_edges.size() - 1 - first);
      $display("backlog drain over %0d queues: %0.3f cycles per copy", num_queues, rate);
      if (rate > 3.0)
        fail($sformatf("backlog drain: %0.3f cycles per copy with credits and sch_ready high, expected 3.0", rate));
      checkpoint($sformatf("backlog drain, round %0d", round));
    end
  endtask

  task automatic head_of_line();
    logic [31:0] data;
    longint other_before;
    starve(q_single, single_groups[0]);
    other_before = copies_per_queue[q_single2];
    send(single_groups[1], 12);
    send(single2_groups[0], 6);
    send(multi_groups[0], 4);
    wait_cycles(400);
    if (copies_per_queue[q_single2] != other_before)
      fail($sformatf("%0d copies of later packets passed a full queue", copies_per_queue[q_single2] - other_before));
    if (cls_ready !== 1'b0 || cls_queue.size() == 0)
      fail($sformatf("cls_ready %b with the pipeline held and %0d descriptors waiting", cls_ready, cls_queue.size()));
    axi_read(16'h000C, data, 1);
    withhold[q_single] = 0;
    checkpoint("head-of-line blocking");
  endtask

  // REFILL
  // Lets exactly one of the credits held back for a queue go to the engine.
  task automatic return_credit(int queue);
    int had;
    int waited;
    had = engine_credits[queue];
    withhold[queue] = 0;
    waited = 0;
    do begin
      @(negedge clk);
      #(period_ns / 4.0);
      waited++;
    end while (engine_credits[queue] == had && waited < 20);
    withhold[queue] = 1;
    if (engine_credits[queue] != had + 1)
      fail($sformatf("bench: %0d credits returned to queue %0d, expected one", engine_credits[queue] - had, queue));
  endtask

  // Written at the end of the credits run, so its earlier traffic keeps the same random draws.
  task automatic write_pair_groups();
    int queues[$];
    int index;
    for (int q = 0; q < num_queues - num_queues / 2; q++) begin
      pair_groups[q] = 64 + q;
      queues = {q, q + num_queues / 2};
      index = plan_chain(pair_groups[q], queues, 0);
      repeat (2) begin
        axi_write(16'h2000 + index * 8, list_plan[index][31:0]);
        axi_write(16'h2004 + index * 8, list_plan[index][63:32]);
        axi_write(16'h4000 + list_plan[index][28:20] * 4, seq_plan[list_plan[index][28:20]]);
        index = list_plan[index][54:46];
      end
      axi_write(16'h1000 + pair_groups[q] * 4, group_plan[pair_groups[q]]);
    end
    checkpoint("pair groups written");
  endtask

  // Two queues send their last credited copies while the next packet's copies arrive. Words that
  // reach a ring after the queue's copy has gone can only be fetched by the refill arbiter, often
  // for both queues in neighbouring cycles. After a quiet spell every head buffer must hold its next
  // copy's first two words, so one more credit sends that copy as three back-to-back beats.
  task automatic refill_pairs();
    int pair[$];
    int waited;
    drain_percent = 100;
    ready_percent = 100;
    credit_spacing = 0;
    write_pair_groups();
    wait_credits_home();
    for (int first = 0; first < num_queues - num_queues / 2; first++) begin
      pair = {first, first + num_queues / 2};
      foreach (pair[k])
        withhold[pair[k]] = 1;
      send(pair_groups[first], engine_credits[pair[0]]);
      wait_complete("refill");
      if (engine_credits[pair[0]] != 0 || engine_credits[pair[1]] != 0)
        fail($sformatf("bench: queues %0d and %0d still hold credits", pair[0], pair[1]));

      // credits at each point around the arrival, to either queue first
      for (int step = 0; step < 14; step++) begin
        send(pair_groups[first]);
        wait_sent();
        wait_cycles(20);
        send(pair_groups[first]);
        wait_cycles(3 + step / 2);
        return_credit(pair[step % 2]);
        return_credit(pair[1 - step % 2]);
        wait_cycles(30);

        foreach (pair[k]) begin
          copy_spans.delete();
          beat0_edges.delete();
          beat0_queues.delete();
          record_beat0 = 1;
          return_credit(pair[k]);
          waited = 0;
          while (copy_spans.size() == 0 && waited < 100) begin
            @(posedge clk);
            waited++;
          end
          wait_cycles(4);
          record_beat0 = 0;
          if (copy_spans.size() != 1 || beat0_queues[0] != pair[k])
            fail($sformatf("refill: %0d copies left on one credit for queue %0d", copy_spans.size(), pair[k]));
          else if (copy_spans[0] != 2)
            fail($sformatf("refill: a waiting copy of queue %0d spans %0d edges with sch_ready high, expected 2 (credits %0d cycles after the packet, queue %0d first)",
                           pair[k], copy_spans[0], 3 + step / 2, pair[step % 2]));
        end
      end

      foreach (pair[k])
        withhold[pair[k]] = 0;
      wait_credits_home();
      if (first % 8 == 7)
        checkpoint($sformatf("refills up to pair %0d", first));
    end
    checkpoint("refills of every pair");
  endtask

  // TABLE WRITES UNDER TRAFFIC
  task automatic hot_write(int kind);
    int index;
    logic [63:0] entry;
    int seq_index;
    case (kind)
      0: begin
        hot_group_side = 1 - hot_group_side;
        axi_write(16'h1000 + hot_group * 4, hot_group_words[hot_group_side]);
      end
      1: begin
        // new content for a list entry, with its structure kept
        index = hot_list[rnd() % hot_list.size()];
        entry = model.entry_now(TABLE_LIST, index);
        seq_index = spare_seq.size() > 0 ? spare_seq.pop_front() : entry[28:20];
        entry = list_word(fresh_dsid(), seq_index, rnd_range(0, num_queues - 1), hot_templates[rnd() % 2],
                          entry[54:46], entry[55]);
        write_entry64(TABLE_LIST, index, entry);
      end
      default: begin
        write_entry64(TABLE_TMPL, hot_templates[rnd() % 2], {rnd(), rnd()});
      end
    endcase
  endtask

  task automatic walk_write();
    int index;
    logic [63:0] entry;
    int seq_index;
    index = group_plan[long_group][8:0];
    for (int k = rnd() % 7; k > 0; k--)
      index = model.entry_now(TABLE_LIST, index) >> 46 & 9'h1FF;
    entry = model.entry_now(TABLE_LIST, index);
    seq_index = spare_seq.size() > 0 ? spare_seq.pop_front() : entry[28:20];
    entry = list_word(fresh_dsid(), seq_index, rnd_range(0, num_queues - 1), rnd() % 32, entry[54:46], entry[55]);
    write_entry64(TABLE_LIST, index, entry);
  endtask

  task automatic test_tables();
    drain_percent = 85;
    ready_percent = 90;
    cls_percent = 100;
    test_entry64();

    // group, list and template entries rewritten while packets read them
    for (int round = 0; round < 4; round++) begin
      cls_percent = rnd_range(40, 100);
      for (int k = 0; k < 120; k++)
        send(chance(60) ? hot_group : pick_traffic_group(0));
      for (int k = 0; k < 8; k++) begin
        wait_cycles(rnd_range(0, 30));
        hot_write(rnd() % 3);
      end
      checkpoint($sformatf("table writes under traffic, round %0d", round));
    end

    // list entries rewritten while a long walk passes over them
    for (int round = 0; round < 2; round++) begin
      send(long_group, 2);
      for (int k = 0; k < 6; k++) begin
        wait_cycles(rnd_range(20, 120));
        walk_write();
      end
      checkpoint($sformatf("list writes during a walk, round %0d", round));
    end
  endtask

  // CORE RESET
  task automatic test_core_reset();
    logic [31:0] data;
    logic [1:0] response;
    int outcome;
    drain_percent = 80;
    ready_percent = 90;
    cls_percent = 100;

    // in every phase of traffic
    for (int offset = 0; offset < 26; offset++) begin
      send(multi_groups[rnd() % multi_groups.size()]);
      send(all_queue_group);
      send(single_groups[rnd() % 8], 3);
      send(bond_group);
      while (model.pkt_count == 0)
        @(posedge clk);
      wait_cycles(offset);
      core_reset_pulse(rnd_range(4, 10));
      recover_core(offset % 2 == 0);
      send(all_queue_group);
      send(pick_traffic_group(1), 3);
      checkpoint($sformatf("core reset %0d cycles into traffic", offset));
    end

    // in every phase of an AXI write and read, with an access right after
    for (int offset = 0; offset < 24; offset++) begin
      core_reset_during_access(offset, rnd() % 4);
      recover_core(offset % 2 == 1);
    end

    // the held low word does not survive a core reset
    axi_write(16'h2000 + target_lists[4] * 8, rnd());
    core_reset_pulse(5);
    axi_write(16'h2004 + target_lists[4] * 8, rnd());
    check_entry64(TABLE_LIST, target_lists[4]);
    recover_core(0);

    // a write whose address went in before the reset and whose data comes after it
    axi_lock();
    begin
      logic [31:0] value;
      value = rnd();
      model.write_begin(16'h1000 + target_groups[6] * 4, value, 4'hF, cycle);
      fork
        axi_write_raw(16'h1000 + target_groups[6] * 4, value, 4'hF, 0, 14, 0, response, outcome, 0);
        begin
          wait_cycles(3);
          core_reset_pulse(6);
        end
      join
      model.write_end(response, cycle, 0);
      flush_model();
    end
    axi_unlock();
    axi_check(16'h1000 + target_groups[6] * 4);
    recover_core(0);

    // a write and a read offered together during the reset
    for (int k = 0; k < 2; k++) begin
      reset_write_read(1);
      recover_core(k % 2);
    end

    // resets in the middle of traffic, then traffic to every queue
    ready_percent = 70;
    drain_percent = 60;
    for (int round = 0; round < 3; round++) begin
      for (int k = 0; k < 60; k++)
        send(pick_traffic_group(1));
      wait_cycles(rnd_range(60, 300));
      core_reset_pulse(rnd_range(4, 12));
      recover_core(1);
      send(all_queue_group, 3);
      for (int k = 0; k < 20; k++)
        send(pick_traffic_group(1));
      checkpoint($sformatf("core reset in traffic, round %0d", round));
    end
  endtask

  // kind: 0 group write, 1 template high word after its low word, 2 CTRL write, 3 read
  task automatic core_reset_during_access(int offset, int kind);
    logic [31:0] data;
    logic [1:0] response;
    int outcome;
    logic [15:0] address;
    logic [31:0] value;
    if (kind == 1)
      axi_write(16'h6000 + target_templates[4] * 8, rnd());
    address = (kind == 0) ? 16'h1000 + target_groups[7] * 4
            : (kind == 1) ? 16'h6004 + target_templates[4] * 8
            : (kind == 2) ? 16'h0008
            : (rnd() % 2 ? 16'h0000 : 16'h1000 + target_groups[7] * 4);
    value = (kind == 2) ? 32'h1 : rnd();
    axi_lock();
    fork
      begin
        if (kind == 3)
          axi_read_raw(address, 0, rnd() % 3, data, response, outcome);
        else
          axi_write_raw(address, value, 4'hF, 0, 0, rnd() % 3, response, outcome);
      end
      begin
        wait_cycles(offset / 2);
        #(offset % 2 ? period_ns / 2.0 : 0.0);
        core_reset_pulse(rnd_range(4, 9));
      end
    join
    axi_unlock();
    if (trace_axi)
      $display("cycle %0d: core reset %0d half cycles into an access of kind %0d to %h: response %b outcome %0d",
               cycle, offset, kind, address, response, outcome);
    // the first access after the reset
    if (kind == 3)
      axi_check(address);
    else
      axi_check(16'h0000);
    settle_pending();
  endtask

  // AXI RESET
  bit background_on;

  task automatic background_traffic();
    while (background_on) begin
      if (cls_queue.size() < 3)
        send(pick_traffic_group(0));
      @(posedge clk);
    end
  endtask

  task automatic check_neighbours(int table_id, int index);
    int near[$];
    int limit;
    limit = (table_id == TABLE_GROUP || table_id == TABLE_TMPL) ? 256 : 512;
    near = {index - 1, index + 1};
    for (int b = 0; b < 9; b++)
      if (index[b])
        near.push_back(index & ~(1 << b));
    foreach (near[k]) begin
      if (near[k] < 0 || near[k] >= limit)
        continue;
      case (table_id)
        TABLE_GROUP: axi_check(16'h1000 + near[k] * 4);
        TABLE_SEQ:   if (near[k] >= 448) axi_check(16'h4000 + near[k] * 4);
        TABLE_LIST:  check_entry64(TABLE_LIST, near[k]);
        default:     check_entry64(TABLE_TMPL, near[k]);
      endcase
    end
  endtask

  task automatic test_axi_reset();
    logic [31:0] data;
    logic [1:0] response;
    int outcome;
    int kind;
    int table_id;
    int index;
    logic [15:0] address;
    longint copies_before;
    drain_percent = 80;
    ready_percent = 90;
    cls_percent = 60;

    for (int round = 0; round < 3; round++) begin
      background_on = 1;
      fork
        background_traffic();
      join_none
      for (int offset = 0; offset < 14; offset++) begin
        kind = (offset + round) % 5;
        case (kind)
          0: begin table_id = TABLE_GROUP; index = target_groups[rnd() % 8]; address = 16'h1000 + index * 4; end
          1: begin table_id = TABLE_TMPL; index = target_templates[rnd() % 8]; address = 16'h6004 + index * 8; end
          2: begin table_id = TABLE_SEQ; index = target_seqs[rnd() % 8]; address = 16'h4000 + index * 4; end
          3: begin table_id = TABLE_LIST; index = target_lists[rnd() % 8]; address = 16'h2004 + index * 8; end
          default: begin table_id = TABLE_GROUP; index = target_groups[rnd() % 8]; address = 16'h1000 + index * 4; end
        endcase
        if (kind == 1 || kind == 3)
          axi_write(address - 4, rnd());
        copies_before = copies_seen;
        axi_lock();
        fork
          begin
            if (kind == 4)
              axi_read_raw(address, 0, rnd() % 3, data, response, outcome);
            else
              axi_write_raw(address, rnd(), 4'hF, rnd() % 2, rnd() % 2, rnd() % 3, response, outcome);
          end
          begin
            repeat (offset) axi_step();
            axi_reset_pulse(rnd_range(4, 7));
          end
        join
        axi_unlock();
        // an access in the first cycle after the reset, then the entry and its neighbours
        axi_check(offset % 2 ? 16'h0000 : address);
        settle_pending();
        check_neighbours(table_id, index);
        if (copies_seen == copies_before)
          fail("no copy left the engine while the AXI side was reset");
      end
      background_on = 0;
      wait_cycles(2);
      checkpoint($sformatf("AXI resets, round %0d", round));
    end

    // a write and a read offered together from the first edge after the reset pin rises
    for (int k = 0; k < 2; k++) begin
      reset_write_read(0);
      settle_pending();
    end

    // a response held waiting by the master when the AXI reset comes
    for (int k = 0; k < 4; k++) begin
      index = target_groups[rnd() % 8];
      axi_lock();
      fork
        begin
          if (k % 2)
            axi_read_raw(16'h1000 + index * 4, 0, 40, data, response, outcome);
          else
            axi_write_raw(16'h1000 + index * 4, rnd(), 4'hF, 0, 0, 40, response, outcome);
        end
        begin
          repeat (16 + k) axi_step();
          if (k % 2 ? s_axi_rvalid !== 1'b1 : s_axi_bvalid !== 1'b1)
            fail("bench: no response waiting when the AXI reset comes");
          axi_reset_pulse(rnd_range(4, 6));
        end
      join
      axi_unlock();
      axi_check(16'h1000 + index * 4);
      settle_pending();
    end

    // the held low word does not survive an AXI reset
    for (int pass = 0; pass < 2; pass++) begin
      index = pass ? target_templates[5] : target_lists[5];
      address = (pass ? 16'h6000 : 16'h2000) + index * 8;
      axi_write(address, rnd());
      axi_reset_pulse(4);
      axi_write(address + 4, rnd());
      check_entry64(pass ? TABLE_TMPL : TABLE_LIST, index);
    end
    checkpoint("AXI reset between the halves");
  endtask

  // DROPS AND CREDIT RULES
  task automatic test_drops();
    logic [31:0] data;
    int bad_queues[$];
    longint arrived;
    drain_percent = 100;
    ready_percent = 100;
    cls_percent = 100;

    // invalid and empty groups, members out of range, stop rules, long walks
    for (int k = 0; k < 4; k++) begin
      send(invalid_group);
      send(empty_group);
      send(drop_group);
      send(drop_first_group);
      send(multi_groups[rnd() % multi_groups.size()]);
    end
    checkpoint("dropped packets and members");
    foreach (multi_groups[k])
      send(multi_groups[k]);
    send(long_group, 2);
    checkpoint("stop rules and member numbers past 255", 1);

    // credits for queues out of range go nowhere
    for (int q = 0; q < num_queues; q++)
      withhold[q] = 1;
    while (1) begin
      bit any;
      any = 0;
      for (int q = 0; q < num_queues; q++)
        if (engine_credits[q] > 0)
          any = 1;
      if (!any)
        break;
      send(all_queue_group);
      wait_complete("drain every credit");
    end
    bad_queues = {num_queues, 63, rnd_range(num_queues, 63)};
    if (num_queues + 8 <= 63)
      bad_queues.push_back(num_queues + 8);
    if (num_queues <= 40)
      bad_queues.push_back(40);
    foreach (bad_queues[k])
      repeat (2) manual_credits.push_back(bad_queues[k]);
    send(all_queue_group);
    wait_cycles(150);
    for (int q = 0; q < num_queues; q++)
      withhold[q] = 0;
    checkpoint("credits out of range");

    // a counter holds 63 credits
    wait_credits_home();
    invariant_off = 1;
    no_drain[q_single] = 1;
    repeat (70) manual_credits.push_back(q_single);
    while (manual_credits.size() > 0)
      @(posedge clk);
    wait_cycles(2);
    axi_read(16'h0020, data);
    if (data !== 32'(model.credit_drop))
      fail($sformatf("CREDIT_DROP %0d after filling a counter, expected %0d", data, model.credit_drop));
    arrived = copies_per_queue[q_single];
    send(single_groups[0], 66);
    wait_cycles(600);
    if (copies_per_queue[q_single] - arrived != 63)
      fail($sformatf("queue %0d sent %0d copies on a full counter, expected 63", q_single, copies_per_queue[q_single] - arrived));
    no_drain[q_single] = 0;
    wait_complete("full counter");
    while (held_copies[q_single] > 0)
      @(posedge clk);

    // Credits offered on every cycle the link is down, up to the cycle before it rises, when the
    // core already runs, are ignored and not counted.
    down_credit_queue = 63;
    core_reset_pulse(rnd_range(4, 8));
    while (sch_link_up !== 1'b1)
      @(posedge clk);
    down_credit_queue = -1;
    recover_core(0);
    axi_read(16'h0020, data);
    if (data !== 32'h0)
      fail($sformatf("CREDIT_DROP %0d after credits for queue 63 offered while the link was down", data));
    down_credit_queue = q_single;
    core_reset_pulse(rnd_range(4, 8));
    while (sch_link_up !== 1'b1)
      @(posedge clk);
    down_credit_queue = -1;
    recover_core(0);
    invariant_off = 0;
    axi_read(16'h0020, data);
    if (data !== 32'h0)
      fail($sformatf("CREDIT_DROP %0d after credits offered while the link was down", data));
    wait_credits_home();
    no_drain[q_single] = 1;
    arrived = copies_per_queue[q_single];
    send(single_groups[2], sched_depth + 3);
    wait_cycles(300);
    if (copies_per_queue[q_single] - arrived != sched_depth)
      fail($sformatf("queue %0d sent %0d copies after the link came up, the scheduler gave %0d credits",
                     q_single, copies_per_queue[q_single] - arrived, sched_depth));
    no_drain[q_single] = 0;
    checkpoint("credits while the link is down");

    // ENABLE
    axi_write(16'h0008, 32'h0);
    arrived = model.pkt_count;
    send(single_groups[1], 3);
    wait_cycles(120);
    if (model.pkt_count != arrived)
      fail("descriptors accepted with ENABLE clear");
    axi_write(16'h0008, 32'h1);
    checkpoint("ENABLE");
  endtask

  // RANDOM
  task automatic test_random();
    int epochs;
    int event_kind;
    logic [31:0] data;
    epochs = 10;
    void'($value$plusargs("epochs=%d", epochs));
    for (int epoch = 0; epoch < epochs; epoch++) begin
      drain_percent = rnd_range(30, 100);
      ready_percent = rnd_range(30, 100);
      cls_percent = rnd_range(20, 100);
      credit_spacing = chance(20) ? rnd_range(1, 4) : 0;
      event_kind = rnd() % 8;
      $display("epoch %0d: event %0d, ready %0d%%, drain %0d%%, classifier %0d%%", epoch, event_kind,
               ready_percent, drain_percent, cls_percent);
      for (int k = 0; k < 60; k++)
        send(chance(15) ? hot_group : pick_traffic_group(1));
      if (chance(10))
        send(long_group);
      fork
        begin
          case (event_kind)
            1: repeat (4) begin
              wait_cycles(rnd_range(10, 150));
              hot_write(rnd() % 3);
            end
            2: begin
              wait_cycles(rnd_range(10, 200));
              hot_seq_write();
            end
            3: begin
              wait_cycles(rnd_range(10, 400));
              core_reset_pulse(rnd_range(4, 12));
              recover_core(chance(50));
              for (int k = 0; k < 20; k++)
                send(pick_traffic_group(1));
            end
            4: repeat (2) begin
              wait_cycles(rnd_range(10, 200));
              axi_lock();
              fork
                begin
                  logic [1:0] response;
                  int outcome;
                  axi_write_raw(16'h1000 + target_groups[rnd() % 8] * 4, rnd(), 4'hF, 0, 0, 0, response, outcome);
                end
                begin
                  repeat (rnd() % 8) axi_step();
                  axi_reset_pulse(rnd_range(4, 6));
                end
              join
              axi_unlock();
              axi_check(16'h0000);
              settle_pending();
            end
            5: begin
              wait_cycles(rnd_range(10, 200));
              axi_write(16'h0008, 32'h0);
              wait_cycles(rnd_range(10, 100));
              axi_write(16'h0008, 32'h1);
            end
            6: begin
              int queue;
              queue = rnd_range(0, num_queues - 1);
              withhold[queue] = 1;
              wait_cycles(rnd_range(50, 400));
              withhold[queue] = 0;
            end
            7: begin
              repeat (rnd_range(1, 4))
                manual_credits.push_back(rnd_range(num_queues, 63));
            end
            default: ;
          endcase
        end
        begin
          repeat (rnd_range(2, 8)) begin
            wait_cycles(rnd_range(5, 60));
            case (rnd() % 4)
              0: axi_check(16'h0000 + 4 * (rnd() % 9));
              1: axi_check(16'h1000 + 4 * multi_groups[rnd() % multi_groups.size()]);
              2: seq_read_under_traffic();
              default: check_entry64(TABLE_TMPL, rnd() % 32);
            endcase
          end
        end
      join
      checkpoint($sformatf("random epoch %0d", epoch));
    end
  endtask

  // Every variable is set here, because netlist runs start from random values.
  function automatic void clear_state();
    errors = 0;
    finished = 0;
    bench_ready = 0;
    num_queues = 0;
    queue_capacity = 0;
    cycle = 0;
    axi_cycle = 0;
    core_pin_low = 1;
    axi_pin_low = 1;
    core_fall_edge = 0;
    core_rise_edge = 0;
    axi_fall_edge = 0;
    axi_rise_edge = 0;
    core_reset_count = 0;
    axi_reset_count = 0;
    axi_abort = 0;
    ctrl_zero_edge = 0;
    sched_depth = 4;
    drain_percent = 80;
    ready_percent = 100;
    for (int q = 0; q < 64; q++) begin
      held_copies[q] = 0;
      owed_credits[q] = 0;
      engine_credits[q] = 0;
      withhold[q] = 0;
      no_drain[q] = 0;
      copies_per_queue[q] = 0;
    end
    credit_spacing = 0;
    credit_quiet = 0;
    link_before = 0;
    copy_open = 0;
    copy_queue = 0;
    copy_beat = 0;
    round_robin = 0;
    down_credit_queue = -1;
    invariant_off = 0;
    copies_seen = 0;
    record_beat0 = 0;
    copy_first_edge = 0;
    probe_address = 0;
    probe_armed = 0;
    probe_hit = 0;
    probe_edge = 0;
    probe_accept_edge = 0;
    cls_percent = 100;
    cls_taken = 0;
    axi_busy = 0;
    write_active = 0;
    for (int g = 0; g < 256; g++) begin
      group_planned[g] = 0;
      tmpl_planned[g] = 0;
    end
    for (int k = 0; k < 512; k++) begin
      list_planned[k] = 0;
      seq_planned[k] = 0;
    end
    hot_group_side = 0;
    next_packet = 0;
    background_on = 0;
  endfunction

  // MAIN
  initial begin
    logic [31:0] data;
    logic [1:0] response;
    int outcome;

    clear_state();
    test_name = "random";
    seed = 1;
    max_errors = 3;
    watchdog_cycles = 400000;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("max_cycles=%d", watchdog_cycles));
    trace_axi = $test$plusargs("trace_axi");
    rng_state = 32'h1234_5678 ^ (seed * 32'h9E37_79B9);
    if (rng_state == 0)
      rng_state = 1;
    for (int k = 0; k < test_name.len(); k++)
      rng_state = rng_state * 33 + test_name[k];
    void'(rnd());

    test_mode = 0;
    scan_en = 0;
    scan_in = 0;
    rst_n = 0;
    axi_rst_n = 0;
    cls_valid = 0;
    cls_data = 0;
    sch_ready = 0;
    sch_credit_valid = 0;
    sch_credit_queue = 0;
    s_axi_awaddr = 0;
    s_axi_awvalid = 0;
    s_axi_wdata = 0;
    s_axi_wstrb = 0;
    s_axi_wvalid = 0;
    s_axi_bready = 0;
    s_axi_araddr = 0;
    s_axi_arvalid = 0;
    s_axi_rready = 0;
    monitor_clear();

    // both resets from power-up, released in a random order
    repeat (8) @(posedge clk);
    if (chance(50)) begin
      #(inside_cycle(period_ns));
      axi_rst_n = 1;
      axi_rise_edge = axi_cycle;
      axi_pin_low = 0;
      repeat (rnd_range(0, 3)) @(posedge clk);
      #(inside_cycle(period_ns));
      rst_n = 1;
      core_rise_edge = cycle;
      core_pin_low = 0;
    end else begin
      #(inside_cycle(period_ns));
      rst_n = 1;
      core_rise_edge = cycle;
      core_pin_low = 0;
      repeat (rnd_range(0, 3)) @(posedge clk);
      #(inside_cycle(period_ns));
      axi_rst_n = 1;
      axi_rise_edge = axi_cycle;
      axi_pin_low = 0;
    end
    monitor_clear();

    // the queue count comes from CONFIG
    axi_read_raw(16'h0004, 0, 0, data, response, outcome, -1, 0);
    num_queues = data[7:0];
    if (response !== 2'b00 || num_queues < 24 || num_queues > 48) begin
      fail($sformatf("CONFIG reads %h with response %b: no queue count from 24 to 48", data, response));
      finish_bench();
    end
    model = new(num_queues);
    queue_capacity = (512 / num_queues + 2) / 3;
    case (test_name)
      "workload":   sched_depth = 8;
      "credits":    sched_depth = 8;
      "sequence":   sched_depth = 6;
      "tables":     sched_depth = 6;
      "axi_reset":  sched_depth = 6;
      "random":     sched_depth = 3 + int'(rnd() % 6);
      default:      sched_depth = 4;
    endcase
    $display("mre_tb: test %s, seed %0d, %0d queues, ring depth %0d, axi_clk %0.2f ns behind clk",
             test_name, seed, num_queues, 512 / num_queues, axi_delay_ns);
    bench_ready = 1;

    // bench check of its own header check sequence
    begin
      logic [15:0] crc;
      crc = 16'hFFFF;
      for (int k = 0; k < 9; k++)
        crc = crc_x25_step(crc, 8'h31 + k[7:0]);
      if (~crc !== 16'h906E)
        fail($sformatf("bench HCS gives %h for the check string", ~crc));
    end

    plan_tables();
    if (test_name == "latency")
      test_registers();
    write_tables();
    axi_write(16'h0008, 32'h1);

    case (test_name)
      "workload":   test_workload();
      "latency":    test_latency();
      "sequence":   test_sequence();
      "credits":    test_credits();
      "tables":     test_tables();
      "core_reset": test_core_reset();
      "axi_reset":  test_axi_reset();
      "drops":      test_drops();
      "random":     test_random();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    $display("mre_tb: %0d copies checked in %0d cycles", copies_seen, cycle);
    finish_bench();
  end

endmodule
