`timescale 1ns/1ps

module mre_gate_scan_tb;

  // CLOCKS
  real period_ns = 9.765625;
  logic clk = 1'b0;
  logic axi_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      #(0.3);
      axi_clk = ~axi_clk;
      #(period_ns / 2.0 - 0.3);
      clk = 1'b0;
    end
  end

  // DUT
  // No descriptor, credit or AXI access, so no SRAM port has an access.
  logic rst_n;
  logic axi_rst_n;
  logic test_mode;
  logic scan_en;
  wire [7:0]  scan_out;
  wire        cls_ready;
  wire        sch_valid;
  wire [63:0] sch_data;
  wire [5:0]  sch_queue;
  wire [1:0]  sch_beat;
  wire        sch_link_up;
  wire        s_axi_awready;
  wire        s_axi_wready;
  wire [1:0]  s_axi_bresp;
  wire        s_axi_bvalid;
  wire        s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0]  s_axi_rresp;
  wire        s_axi_rvalid;

  mre_top dut (
    .clk              (clk),
    .axi_clk          (axi_clk),
    .rst_n            (rst_n),
    .axi_rst_n        (axi_rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (8'd0),
    .scan_out         (scan_out),
    .cls_valid        (1'b0),
    .cls_ready        (cls_ready),
    .cls_data         (64'd0),
    .sch_valid        (sch_valid),
    .sch_ready        (1'b1),
    .sch_data         (sch_data),
    .sch_queue        (sch_queue),
    .sch_beat         (sch_beat),
    .sch_credit_valid (1'b0),
    .sch_credit_queue (6'd0),
    .sch_link_up      (sch_link_up),
    .s_axi_awaddr     (16'd0),
    .s_axi_awvalid    (1'b0),
    .s_axi_awready    (s_axi_awready),
    .s_axi_wdata      (32'd0),
    .s_axi_wstrb      (4'h0),
    .s_axi_wvalid     (1'b0),
    .s_axi_wready     (s_axi_wready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (1'b0),
    .s_axi_araddr     (16'd0),
    .s_axi_arvalid    (1'b0),
    .s_axi_arready    (s_axi_arready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (1'b0)
  );

  // GATED CLOCK PINS
  // The macro pins themselves, so a gate bypassed in the wrapper is seen too. Every SRAM port is
  // gated.
  localparam int PINS = 16;
  string pin_name [PINS] = '{
    "group table port 0", "group table port 1",
    "list low port 0", "list low port 1", "list high port 0", "list high port 1",
    "sequence table port 0", "sequence table port 1",
    "template low port 0", "template low port 1", "template high port 0", "template high port 1",
    "queue low port 0", "queue low port 1", "queue high port 0", "queue high port 1"};
  int unsigned edges [PINS];

  always @(posedge dut.u_ingress.u_group_ram.u_macro.clk0)   edges[0]++;
  always @(posedge dut.u_ingress.u_group_ram.u_macro.clk1)   edges[1]++;
  always @(posedge dut.u_walker.u_list_ram_lo.u_macro.clk0)  edges[2]++;
  always @(posedge dut.u_walker.u_list_ram_lo.u_macro.clk1)  edges[3]++;
  always @(posedge dut.u_walker.u_list_ram_hi.u_macro.clk0)  edges[4]++;
  always @(posedge dut.u_walker.u_list_ram_hi.u_macro.clk1)  edges[5]++;
  always @(posedge dut.u_sequence.u_seq_ram.u_macro.clk0)    edges[6]++;
  always @(posedge dut.u_sequence.u_seq_ram.u_macro.clk1)    edges[7]++;
  always @(posedge dut.u_header.u_tmpl_ram_lo.u_macro.clk0)  edges[8]++;
  always @(posedge dut.u_header.u_tmpl_ram_lo.u_macro.clk1)  edges[9]++;
  always @(posedge dut.u_header.u_tmpl_ram_hi.u_macro.clk0)  edges[10]++;
  always @(posedge dut.u_header.u_tmpl_ram_hi.u_macro.clk1)  edges[11]++;
  always @(posedge dut.u_queues.u_queue_ram_lo.u_macro.clk0) edges[12]++;
  always @(posedge dut.u_queues.u_queue_ram_lo.u_macro.clk1) edges[13]++;
  always @(posedge dut.u_queues.u_queue_ram_hi.u_macro.clk0) edges[14]++;
  always @(posedge dut.u_queues.u_queue_ram_hi.u_macro.clk1) edges[15]++;

  // CHECKS
  int errors = 0;
  int checks = 0;

  // Counts the pin edges over a window of clk cycles, driven and sampled mid-cycle.
  task automatic window(string phase, int cycles, bit scan);
    int unsigned start [PINS];
    @(negedge clk);
    scan_en = scan;
    test_mode = scan;
    @(negedge clk);
    start = edges;
    repeat (cycles) @(negedge clk);
    for (int pin = 0; pin < PINS; pin++) begin
      int unsigned seen;
      int unsigned wanted;
      seen = edges[pin] - start[pin];
      wanted = scan ? cycles : 0;
      checks++;
      if (seen != wanted) begin
        errors++;
        $display("ERROR: %s: %s saw %0d clock edges in %0d cycles, expected %0d", phase, pin_name[pin], seen, cycles, wanted);
      end
    end
    $display("%s: %0d cycles checked on %0d pins", phase, cycles, PINS);
  endtask

  // TEST MODE RESETS
  // In test mode both reset pins reach the logic at once, around the synchronizers.
  task automatic test_mode_resets();
    @(negedge clk);
    test_mode = 1'b1;
    for (int level = 0; level < 2; level++) begin
      rst_n = level[0];
      axi_rst_n = level[0];
      #(period_ns / 8.0);
      checks++;
      if (dut.rst !== ~level[0] || dut.axi_rst !== ~level[0]) begin
        errors++;
        $display("ERROR: test mode: reset pins at %0d give core reset %b and AXI reset %b", level, dut.rst, dut.axi_rst);
      end
      @(negedge clk);
    end
    test_mode = 1'b0;
    $display("test mode resets: both pins checked at both levels");
  endtask

  // MAIN
  initial begin
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    foreach (edges[pin])
      edges[pin] = 0;
    repeat (8) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    while (sch_link_up !== 1'b1)
      @(posedge clk);
    repeat (4) @(posedge clk);

    window("idle", 40, 1'b0);
    window("scan shift", 40, 1'b1);
    window("idle after scan", 40, 1'b0);
    test_mode_resets();

    if (errors == 0) begin
      $display("GATE SCAN PASS (%0d checks)", checks);
    end else begin
      $display("GATE SCAN FAIL (%0d errors)", errors);
      $error("mre_gate_scan_tb: %0d checks failed", errors);
    end
    $finish;
  end

  initial begin
    #(period_ns * 20000);
    $display("GATE SCAN FAIL (watchdog: the run did not end)");
    $error("mre_gate_scan_tb: watchdog");
    $finish;
  end

endmodule
