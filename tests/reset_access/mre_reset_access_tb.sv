`timescale 1ns/1ps

module mre_reset_access_tb;

  // CLOCKS
  // axi_clk toggles at every clk rising edge, late by axi_delay_ns, as on the block's board.
  real period_ns = 9.765625;
  real axi_delay_ns = 0.3;
  logic clk = 1'b0;
  logic axi_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("axi_delay_ns=%f", axi_delay_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      #(axi_delay_ns);
      axi_clk = ~axi_clk;
      #(period_ns / 2.0 - axi_delay_ns);
      clk = 1'b0;
    end
  end

  longint cycle = 0;                 // clk rising edges so far
  longint axi_cycle = 0;             // axi_clk rising edges so far

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge axi_clk)
    axi_cycle <= axi_cycle + 1;

  // DUT
  logic        rst_n;
  logic        axi_rst_n;
  logic        cls_valid;
  wire         cls_ready;
  logic [63:0] cls_data;
  wire         sch_valid;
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
  wire  [7:0]  scan_out;

  mre_top dut (
    .clk              (clk),
    .axi_clk          (axi_clk),
    .rst_n            (rst_n),
    .axi_rst_n        (axi_rst_n),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (8'd0),
    .scan_out         (scan_out),
    .cls_valid        (cls_valid),
    .cls_ready        (cls_ready),
    .cls_data         (cls_data),
    .sch_valid        (sch_valid),
    .sch_ready        (1'b1),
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
    .s_axi_wstrb      (4'hF),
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

  // ERRORS
  int errors = 0;
  int checks = 0;

  function automatic void fail(string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  function automatic void expect_equal(string what, logic [63:0] seen, logic [63:0] wanted);
    checks++;
    if (seen !== wanted)
      fail($sformatf("%s is %h, expected %h", what, seen, wanted));
  endfunction

  // RESET RELEASE
  // The synchronized resets inside the block, sampled mid-cycle. A reset seen low after edge n
  // was released at edge n.
  longint core_release_edge = -1;
  longint axi_release_edge = -1;
  longint axi_release_clk_edge = -1;        // last clk edge before the release
  logic   core_reset_seen = 1'b1;
  logic   axi_reset_seen = 1'b1;

  always @(negedge clk) begin
    if (core_reset_seen === 1'b1 && dut.rst === 1'b0)
      core_release_edge = cycle;
    core_reset_seen = dut.rst;
  end

  always @(negedge axi_clk) begin
    #(period_ns / 4.0);
    if (axi_reset_seen === 1'b1 && dut.axi_rst === 1'b0)
      axi_release_edge = axi_cycle;
    axi_reset_seen = dut.axi_rst;
  end

  task automatic core_reset_pulse(int hold_cycles);
    @(posedge clk);
    #(period_ns * 0.4);
    rst_n = 1'b0;
    repeat (hold_cycles) @(posedge clk);
    #(period_ns * 0.6);
    rst_n = 1'b1;
  endtask

  // The master drops its valid signals while the pin is low and raises them again one edge after
  // it rises, as AXI requires.
  bit axi_hold_off = 1'b0;

  task automatic axi_reset_pulse(int hold_cycles);
    @(posedge axi_clk);
    #(period_ns * 0.7);
    axi_hold_off = 1'b1;
    axi_rst_n = 1'b0;
    repeat (hold_cycles) @(posedge axi_clk);
    #(period_ns * 1.3);
    axi_rst_n = 1'b1;
    @(posedge axi_clk);
    axi_hold_off = 1'b0;
  endtask

  // AXI MASTER
  // Driven and sampled a quarter clk period after the falling axi_clk edge: a valid and ready
  // pair seen high there is a transfer at the next rising edge.
  task automatic axi_step();
    @(negedge axi_clk);
    #(period_ns / 4.0);
  endtask

  longint ready_first_edge;          // first axi edge with the channel's ready high, from arming
  bit     ready_watch = 1'b0;
  bit     ready_watch_write;

  always @(negedge axi_clk) begin
    #(period_ns / 4.0 + 0.01);
    if (ready_watch && ready_first_edge < 0
        && (ready_watch_write ? (s_axi_awready === 1'b1 || s_axi_wready === 1'b1) : s_axi_arready === 1'b1))
      ready_first_edge = axi_cycle + 1;
  end

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data,
                           output logic [1:0] response, output longint taken_edge);
    bit address_done;
    bit data_done;
    int waited;
    address_done = 0;
    data_done = 0;
    taken_edge = -1;
    response = 2'bxx;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    waited = 0;
    while (1) begin
      axi_step();
      s_axi_awvalid = !address_done && !axi_hold_off;
      s_axi_wvalid = !data_done && !axi_hold_off;
      s_axi_bready = address_done && data_done;
      if (s_axi_bready && s_axi_bvalid === 1'b1) begin
        response = s_axi_bresp;
        break;
      end
      if (s_axi_awvalid && s_axi_awready === 1'b1) begin
        address_done = 1;
        if (taken_edge < 0)
          taken_edge = axi_cycle + 1;
      end
      if (s_axi_wvalid && s_axi_wready === 1'b1) begin
        data_done = 1;
        if (taken_edge < 0)
          taken_edge = axi_cycle + 1;
      end
      if (++waited > 2000) begin
        fail($sformatf("AXI write to %h got no response", address));
        break;
      end
    end
    axi_step();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data,
                          output logic [1:0] response, output longint taken_edge);
    bit address_done;
    int waited;
    address_done = 0;
    taken_edge = -1;
    response = 2'bxx;
    data = 'x;
    s_axi_araddr = address;
    waited = 0;
    while (1) begin
      axi_step();
      s_axi_arvalid = !address_done && !axi_hold_off;
      s_axi_rready = address_done;
      if (s_axi_rready && s_axi_rvalid === 1'b1) begin
        response = s_axi_rresp;
        data = s_axi_rdata;
        break;
      end
      if (s_axi_arvalid && s_axi_arready === 1'b1) begin
        address_done = 1;
        taken_edge = axi_cycle + 1;
      end
      if (++waited > 2000) begin
        fail($sformatf("AXI read of %h got no data", address));
        break;
      end
    end
    axi_step();
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  task automatic write_word(input logic [15:0] address, input logic [31:0] data);
    logic [1:0] response;
    longint taken;
    axi_write(address, data, response, taken);
    expect_equal($sformatf("write response of %h", address), response, 2'b00);
  endtask

  task automatic check_word(input logic [15:0] address, input logic [31:0] wanted);
    logic [31:0] data;
    logic [1:0] response;
    longint taken;
    axi_read(address, data, response, taken);
    expect_equal($sformatf("read response of %h", address), response, 2'b00);
    expect_equal($sformatf("word at %h", address), data, wanted);
  endtask

  // TABLE CONTENTS
  localparam int TABLE_GROUP = 0;
  localparam int TABLE_LIST  = 1;
  localparam int TABLE_SEQ   = 2;
  localparam int TABLE_TMPL  = 3;

  localparam logic [7:0] GROUP_A = 8'h21;        // one member
  localparam logic [7:0] GROUP_B = 8'h5A;        // two members

  logic [31:0] group_table [256];
  logic [63:0] list_table [512];
  logic [31:0] seq_table [512];
  logic [63:0] tmpl_table [256];

  function automatic logic [15:0] word_address(int table_id, int index, bit high);
    case (table_id)
      TABLE_GROUP: return 16'h1000 + 16'(index * 4);
      TABLE_LIST:  return 16'h2000 + 16'(index * 8) + (high ? 16'd4 : 16'd0);
      TABLE_SEQ:   return 16'h4000 + 16'(index * 4);
      default:     return 16'h6000 + 16'(index * 8) + (high ? 16'd4 : 16'd0);
    endcase
  endfunction

  // The word that a read of the table's entry returns: the high word for the 64-bit tables.
  function automatic logic [31:0] table_word(int table_id, int index);
    case (table_id)
      TABLE_GROUP: return group_table[index];
      TABLE_LIST:  return list_table[index][63:32];
      TABLE_SEQ:   return seq_table[index];
      default:     return tmpl_table[index][63:32];
    endcase
  endfunction

  function automatic logic [63:0] list_entry(logic [19:0] dsid, logic [8:0] seq_index, logic [5:0] queue,
                                             logic [7:0] template_index, logic [8:0] next, bit last);
    return {8'd0, last, next, template_index, queue, 3'd0, seq_index, dsid};
  endfunction

  task automatic load_tables();
    group_table[GROUP_A] = {1'b1, 13'd0, 9'd1, 9'h040};
    group_table[GROUP_B] = {1'b1, 13'd0, 9'd2, 9'h101};
    list_table[9'h040] = list_entry(20'hA1A1A, 9'h011, 6'd3, 8'h12, 9'h000, 1'b1);
    list_table[9'h101] = list_entry(20'hB2B2B, 9'h122, 6'd7, 8'h34, 9'h1C3, 1'b0);
    list_table[9'h1C3] = list_entry(20'hC3C3C, 9'h1F3, 6'd40, 8'h56, 9'h000, 1'b1);
    seq_table[9'h011] = 32'h0000_FFFE;
    seq_table[9'h122] = 32'h0000_1234;
    seq_table[9'h1F3] = 32'h0000_8000;
    tmpl_table[8'h12] = 64'h0055_0000_C000_0040;
    tmpl_table[8'h34] = 64'h1155_2233_C801_0052;
    tmpl_table[8'h56] = 64'hA755_9F00_E0FE_FFF0;

    // entries that only the AXI accesses touch
    foreach (access_index[t]) begin
      for (int k = 0; k < 2; k++) begin
        logic [63:0] value;
        value = {32'h5EED_0000 | 32'(t * 16 + k), 32'hC0DE_0000 | 32'(t * 16 + k)};
        case (t)
          TABLE_GROUP: group_table[access_index[t][k]] = value[31:0];
          TABLE_LIST:  list_table[access_index[t][k]] = value;
          TABLE_SEQ:   seq_table[access_index[t][k]] = value[31:0] & 32'h0000_FFFF;
          default:     tmpl_table[access_index[t][k]] = value;
        endcase
      end
    end

    foreach (group_used[g])
      write_word(word_address(TABLE_GROUP, g, 0), group_table[g]);
    foreach (list_used[i]) begin
      write_word(word_address(TABLE_LIST, i, 0), list_table[i][31:0]);
      write_word(word_address(TABLE_LIST, i, 1), list_table[i][63:32]);
    end
    foreach (seq_used[i])
      write_word(word_address(TABLE_SEQ, i, 0), seq_table[i]);
    foreach (tmpl_used[i]) begin
      write_word(word_address(TABLE_TMPL, i, 0), tmpl_table[i][31:0]);
      write_word(word_address(TABLE_TMPL, i, 1), tmpl_table[i][63:32]);
    end
  endtask

  // Per table, a decoy entry read just before the reset and the entry accessed right after it,
  // so a read that never reached the macro returns the decoy's word.
  int access_index [4][2] = '{'{8'h90, 8'hC3}, '{9'h0F0, 9'h1E1}, '{9'h0AA, 9'h155}, '{8'h9A, 8'hBC}};
  bit group_used [int];
  bit list_used [int];
  bit seq_used [int];
  bit tmpl_used [int];

  initial begin
    group_used = '{GROUP_A: 1, GROUP_B: 1, 8'h90: 1, 8'hC3: 1};
    list_used = '{9'h040: 1, 9'h101: 1, 9'h1C3: 1, 9'h0F0: 1, 9'h1E1: 1};
    seq_used = '{9'h011: 1, 9'h122: 1, 9'h1F3: 1, 9'h0AA: 1, 9'h155: 1};
    tmpl_used = '{8'h12: 1, 8'h34: 1, 8'h56: 1, 8'h9A: 1, 8'hBC: 1};
  end

  // EXPECTED COPIES
  // X.25 CRC, bits least significant first, preset and result inverted
  function automatic logic [15:0] x25_crc(logic [7:0] bytes [$]);
    logic [15:0] crc;
    crc = 16'hFFFF;
    foreach (bytes[b]) begin
      crc ^= 16'(bytes[b]);
      for (int k = 0; k < 8; k++)
        crc = crc[0] ? (crc >> 1) ^ 16'h8408 : crc >> 1;
    end
    return ~crc;
  endfunction

  function automatic logic [15:0] header_check(logic [79:0] header);
    logic [7:0] bytes [$];
    for (int b = 9; b >= 0; b--)
      bytes.push_back(header[b * 8 +: 8]);
    return x25_crc(bytes);
  endfunction

  typedef struct {
    logic [5:0]  queue;
    logic [63:0] beat [3];
    string       label;
  } copy_t;

  copy_t expected [$];
  longint next_address = 64'h0100_0000;

  function automatic logic [63:0] descriptor(logic [7:0] group, string label);
    logic [31:0] address;
    logic [15:0] length;
    logic [8:0]  member;
    address = 32'(next_address);
    next_address += 32'h0001_0340;
    length = 16'(64 + (next_address % 1400));
    member = group_table[group][8:0];
    for (int position = 0; position < group_table[group][17:9]; position++) begin
      copy_t copy;
      logic [63:0] entry;
      logic [63:0] template_word;
      logic [15:0] number;
      logic [79:0] header;
      logic [15:0] check;
      entry = list_table[member];
      template_word = tmpl_table[entry[45:38]];
      number = seq_table[entry[28:20]][15:0];
      seq_table[entry[28:20]] = {16'd0, number + 16'd1};
      copy.queue = entry[37:32];
      copy.beat[0] = {address, length, group, 8'(position)};
      copy.beat[1] = {template_word[31:16], template_word[15:0] + length, template_word[63:52], entry[19:0]};
      header = {copy.beat[1], number};
      check = header_check(header);
      copy.beat[2] = {number, check[7:0], check[15:8], 32'd0};
      copy.label = $sformatf("%s member %0d", label, position);
      expected.push_back(copy);
      if (entry[55])
        break;
      member = entry[54:46];
    end
    return {address, length, 8'd0, group};
  endfunction

  // SCHEDULER
  // Ready in every cycle, so every copy drains at once. At each rise of sch_link_up a credit is
  // returned for every free copy place of the queues in use, and one more after each copy.
  localparam int QUEUE_DEPTH = 4;
  int traffic_queues [3] = '{3, 7, 40};
  int credit_queue [$];
  logic link_seen = 1'b0;
  logic [63:0] beats [64][3];
  int beat_count [64];
  int copies_seen = 0;

  initial
    foreach (beat_count[q])
      beat_count[q] = 0;

  always @(negedge clk) begin
    sch_credit_valid = 1'b0;
    if (sch_link_up === 1'b1 && link_seen !== 1'b1) begin
      credit_queue.delete();
      foreach (beat_count[q])
        beat_count[q] = 0;
      for (int k = 0; k < QUEUE_DEPTH; k++)
        foreach (traffic_queues[q])
          credit_queue.push_back(traffic_queues[q]);
    end
    link_seen = sch_link_up;
    if (sch_link_up === 1'b1 && credit_queue.size() > 0) begin
      sch_credit_valid = 1'b1;
      sch_credit_queue = 6'(credit_queue.pop_front());
    end
    if (sch_valid === 1'b1)
      take_beat();
  end

  function automatic void take_beat();
    int q;
    int position;
    q = sch_queue;
    if (sch_beat !== 2'(beat_count[q])) begin
      fail($sformatf("queue %0d beat %0d where beat %0d is due", q, sch_beat, beat_count[q]));
      beat_count[q] = 0;
      return;
    end
    beats[q][beat_count[q]] = sch_data;
    if (++beat_count[q] < 3)
      return;
    beat_count[q] = 0;
    credit_queue.push_back(q);
    copies_seen++;
    position = -1;
    foreach (expected[k])
      if (expected[k].queue == q && position < 0)
        position = k;
    if (position < 0) begin
      fail($sformatf("copy on queue %0d that no descriptor gives: %h %h %h", q, beats[q][0], beats[q][1], beats[q][2]));
      return;
    end
    for (int b = 0; b < 3; b++)
      expect_equal($sformatf("%s, queue %0d beat %0d", expected[position].label, q, b), beats[q][b], expected[position].beat[b]);
    expected.delete(position);
  endfunction

  task automatic wait_copies(string label);
    int waited;
    waited = 0;
    while (expected.size() > 0 && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    repeat (30) @(posedge clk);
    checks++;
    if (expected.size() > 0) begin
      fail($sformatf("%s: %0d copies missing, the first %s", label, expected.size(), expected[0].label));
      expected.delete();
    end
  endtask

  // CLASSIFIER
  longint cls_ready_first_edge;      // first edge with cls_ready high, from arming
  longint cls_taken_edge;
  longint lookup_edge;
  bit     cls_watch = 1'b0;

  always begin
    @(negedge clk);
    #(period_ns / 8.0);
    if (cls_watch && cls_ready_first_edge < 0 && cls_ready === 1'b1)
      cls_ready_first_edge = cycle + 1;
    if (cls_valid === 1'b1 && cls_ready === 1'b1) begin
      cls_taken_edge = cycle + 1;
      @(posedge clk);
      #(period_ns / 8.0);
      cls_valid = 1'b0;
    end
  end

  // The group table's lookup port: enabled at an edge, read at the next.
  always @(negedge clk)
    if (cls_watch && lookup_edge < 0 && dut.u_ingress.port1_enable === 1'b1)
      lookup_edge = cycle + 1;

  task automatic offer(logic [7:0] group, string label);
    cls_data = descriptor(group, label);
    cls_taken_edge = -1;
    lookup_edge = -1;
    cls_valid = 1'b1;
  endtask

  task automatic send(logic [7:0] group, string label);
    @(negedge clk);
    offer(group, label);
    while (cls_valid === 1'b1)
      @(posedge clk);
    wait_copies(label);
  endtask

  // TABLE ACCESS PORTS
  // Port 0 enable of each table's macros, for the edge of the first access after the transfer.
  function automatic logic port0_enabled(int table_id);
    case (table_id)
      TABLE_GROUP: return dut.u_ingress.port0_enable;
      TABLE_LIST:  return dut.u_walker.port0_enable;
      TABLE_SEQ:   return dut.u_sequence.port0_enable;
      default:     return dut.u_header.port0_enable;
    endcase
  endfunction

  longint port0_edge;
  int     port0_table;
  bit     port0_watch = 1'b0;

  always @(negedge clk)
    if (port0_watch && port0_edge < 0 && port0_enabled(port0_table) === 1'b1)
      port0_edge = cycle + 1;

  // RESET CASES
  // One reset with a table access held from inside it, so that the slave takes it in the first
  // cycle its ready is high, and a descriptor taken in the first cycle it can be.
  string table_name [4] = '{"group table", "replication list", "sequence table", "header template"};
  int    cases_run = 0;

  task automatic reset_case(bit axi_side, int table_id, bit write);
    string label;
    int decoy;
    int target;
    logic [15:0] address;
    logic [31:0] value;
    logic [31:0] data;
    logic [1:0] response;
    longint taken_edge;
    label = $sformatf("%s reset, %s %s", axi_side ? "AXI-side" : "core", table_name[table_id], write ? "write" : "read");
    decoy = access_index[table_id][0];
    target = access_index[table_id][1];
    address = word_address(table_id, target, 1);

    // group A last through the lookup port, the decoy last through port 0
    send(GROUP_A, {label, ", before the reset"});
    check_word(word_address(table_id, decoy, 1), table_word(table_id, decoy));

    ready_first_edge = -1;
    ready_watch_write = write;
    cls_ready_first_edge = -1;
    port0_edge = -1;
    port0_table = table_id;
    port0_watch = 1'b1;
    value = 32'h0BAD_0000 | 32'(cases_run * 16 + table_id);
    if (table_id == TABLE_SEQ)
      value[31:16] = 16'd0;
    fork
      begin
        if (axi_side)
          axi_reset_pulse(5);
        else
          core_reset_pulse(6);
      end
      begin
        // a core reset reaches the AXI ready outputs within one axi_clk cycle
        if (axi_side) begin
          wait (dut.axi_rst === 1'b1);
        end else begin
          wait (dut.rst === 1'b1);
          repeat (2) @(posedge axi_clk);
        end
        ready_watch = 1'b1;
        if (write)
          axi_write(address, value, response, taken_edge);
        else
          axi_read(address, data, response, taken_edge);
        ready_watch = 1'b0;
      end
      begin
        if (axi_side) begin
          // the descriptor at the first clk edge after the AXI logic leaves reset
          wait (dut.axi_rst === 1'b1);
          @(negedge clk);
          while (dut.axi_rst !== 1'b0)
            @(negedge clk);
          axi_release_clk_edge = cycle;
          cls_watch = 1'b1;
          cls_ready_first_edge = cycle + 1;
          offer(GROUP_B, label);
          checks++;
          if (cls_ready !== 1'b1)
            fail($sformatf("%s: cls_ready low in the first cycle after the AXI-side reset", label));
        end else begin
          // cls_ready falls one edge after the reset rises
          wait (dut.rst === 1'b1);
          @(negedge clk);
          while (cls_ready !== 1'b0)
            @(negedge clk);
          offer(GROUP_B, label);
          wait (dut.rst === 1'b0);
          cls_watch = 1'b1;
        end
      end
    join

    // AXI access taken in the first cycle its ready is high
    checks++;
    if (taken_edge < 0 || taken_edge != ready_first_edge)
      fail($sformatf("%s: AXI transfer at axi edge %0d, not the first with ready high (%0d)", label, taken_edge, ready_first_edge));
    // The readies rise at the first edge after the release, so a write is taken at the second.
    // A read is armed only once they are high and taken one edge later, at the third.
    if (axi_side && taken_edge != axi_release_edge + (write ? 2 : 3))
      fail($sformatf("%s: AXI transfer at axi edge %0d, the reset released at edge %0d", label, taken_edge, axi_release_edge));
    expect_equal({label, ", response"}, response, 2'b00);
    if (write) begin
      case (table_id)
        TABLE_GROUP: group_table[target] = value;
        TABLE_SEQ:   seq_table[target] = value;
        default:     fail("bench: a write can't be the first access of a 64-bit table");
      endcase
      check_word(address, value);
    end else begin
      expect_equal({label, ", word read"}, data, table_word(table_id, target));
    end
    if (port0_edge < 0)
      fail($sformatf("%s: no port 0 access of the %s", label, table_name[table_id]));
    port0_watch = 1'b0;

    if (!axi_side) begin
      // CTRL.ENABLE clears with the core reset, so the descriptor waits for it
      write_word(16'h0008, 32'h1);
      while (cls_valid === 1'b1)
        @(posedge clk);
    end else begin
      while (cls_valid === 1'b1)
        @(posedge clk);
    end
    @(negedge clk);
    cls_watch = 1'b0;
    checks++;
    if (cls_taken_edge != cls_ready_first_edge)
      fail($sformatf("%s: descriptor taken at edge %0d, cls_ready first high at edge %0d", label, cls_taken_edge, cls_ready_first_edge));
    if (axi_side && cls_taken_edge != axi_release_clk_edge + 1)
      fail($sformatf("%s: descriptor taken at edge %0d, the AXI-side reset released at clk edge %0d", label, cls_taken_edge, axi_release_clk_edge));
    if (lookup_edge != cls_taken_edge + 1)
      fail($sformatf("%s: group lookup at edge %0d, descriptor taken at edge %0d", label, lookup_edge, cls_taken_edge));
    wait_copies(label);

    if (axi_side)
      $display("%s: axi_rst released at axi edge %0d (clk edge %0d), AXI transfer at axi edge %0d (first with ready high), table port 0 at clk edge %0d; descriptor at clk edge %0d (first after release), lookup at clk edge %0d",
               label, axi_release_edge, axi_release_clk_edge, taken_edge, port0_edge, cls_taken_edge, lookup_edge);
    else
      $display("%s: rst released at clk edge %0d, AXI transfer at axi edge %0d (first with ready high, axi_rst low), table port 0 at clk edge %0d; CTRL.ENABLE set, descriptor at clk edge %0d (first with cls_ready high), lookup at clk edge %0d",
               label, core_release_edge, taken_edge, port0_edge, cls_taken_edge, lookup_edge);
    cases_run++;
  endtask

  // MAIN
  initial begin
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    cls_valid = 1'b0;
    cls_data = '0;
    sch_credit_valid = 1'b0;
    sch_credit_queue = '0;
    s_axi_awaddr = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_araddr = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;

    if (x25_crc('{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39}) !== 16'h906E)
      fail("bench: the HCS reference misses its check value on 123456789");

    repeat (8) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    while (sch_link_up !== 1'b1)
      @(posedge clk);
    repeat (4) @(posedge clk);
    load_tables();
    write_word(16'h0008, 32'h1);
    send(GROUP_B, "first packet");

    for (int side = 0; side < 2; side++) begin
      for (int table_id = 0; table_id < 4; table_id++)
        reset_case(side, table_id, 0);
      reset_case(side, TABLE_GROUP, 1);
      reset_case(side, TABLE_SEQ, 1);
    end

    // every table entry as the bench last wrote it
    foreach (access_index[t])
      for (int k = 0; k < 2; k++)
        check_word(word_address(t, access_index[t][k], 1), table_word(t, access_index[t][k]));

    checks++;
    if (cases_run != 12)
      fail($sformatf("%0d reset cases run, 12 planned", cases_run));
    if (errors == 0) begin
      $display("RESET ACCESS PASS (%0d reset cases, %0d copies, %0d checks)", cases_run, copies_seen, checks);
    end else begin
      $display("RESET ACCESS FAIL (%0d errors)", errors);
      $error("mre_reset_access_tb: %0d checks failed", errors);
    end
    $finish;
  end

  initial begin
    #(period_ns * 200000);
    fail("watchdog: the run did not end");
    $display("RESET ACCESS FAIL (%0d errors, watchdog)", errors);
    $error("mre_reset_access_tb: watchdog");
    $finish;
  end

endmodule
