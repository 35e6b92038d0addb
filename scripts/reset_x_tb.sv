`timescale 1ns/1ps

module reset_x_tb;
    reg         clk;
    reg         axi_clk;
    reg         rst_n;
    reg         axi_rst_n;
    reg         test_mode;
    reg         scan_en;
    reg  [7:0]  scan_in;
    wire [7:0]  scan_out;
    reg         cls_valid;
    reg  [63:0] cls_data;
    wire        cls_ready;
    wire        sch_valid;
    wire [63:0] sch_data;
    wire [5:0]  sch_queue;
    wire [1:0]  sch_beat;
    reg         sch_ready;
    reg         sch_credit_valid;
    reg  [5:0]  sch_credit_queue;
    wire        sch_link_up;
    reg         s_axi_awvalid;
    wire        s_axi_awready;
    reg  [15:0] s_axi_awaddr;
    reg         s_axi_wvalid;
    wire        s_axi_wready;
    reg  [31:0] s_axi_wdata;
    reg  [3:0]  s_axi_wstrb;
    wire        s_axi_bvalid;
    reg         s_axi_bready;
    wire [1:0]  s_axi_bresp;
    reg         s_axi_arvalid;
    wire        s_axi_arready;
    reg  [15:0] s_axi_araddr;
    wire        s_axi_rvalid;
    reg         s_axi_rready;
    wire [31:0] s_axi_rdata;
    wire [1:0]  s_axi_rresp;

    mre_top dut (.*);

    localparam int RESET_CYCLES = 8;
    localparam int CHECK_CYCLES = 32;

    wire [7:0] controls = {cls_ready, sch_valid, sch_link_up, s_axi_awready,
                           s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid};
    localparam string NAMES [8] = '{"cls_ready", "sch_valid", "sch_link_up", "s_axi_awready",
                                    "s_axi_wready", "s_axi_arready", "s_axi_bvalid", "s_axi_rvalid"};

    integer errors = 0;
    integer checks = 0;

    // Clock gate enables and the macro clock pins behind the gates, listed from the netlist.
    // The cores are in reset from the third edge on, so the enables are known after it and the
    // latches pass them on in the low phase: checks start at the fourth edge.
    `include "reset_gates.svh"
    localparam int GATE_FIRST_EDGE = 4;
    integer gate_errors = 0;
    integer gate_checks = 0;

    // Both clocks at 50 ns, axi_clk 10 ns behind clk
    initial begin
        clk = 1'b0;
        forever #25 clk = ~clk;
    end
    initial begin
        axi_clk = 1'b0;
        #10;
        forever #25 axi_clk = ~axi_clk;
    end

    task automatic check_controls(input string phase, input integer cycle);
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
            checks++;
            if (controls[7 - bit_index] !== 1'b0 && controls[7 - bit_index] !== 1'b1) begin
                errors++;
                if (errors <= 20) $display("UNKNOWN %s %s cycle %0d: %b", NAMES[bit_index], phase, cycle, controls[7 - bit_index]);
            end
        end
    endtask

    task automatic check_gates(input string phase, input integer cycle);
        for (int index = 0; index < GATE_COUNT; index++) begin
            gate_checks++;
            if (gate_enables[index] !== 1'b0 && gate_enables[index] !== 1'b1) begin
                gate_errors++;
                if (gate_errors <= 20)
                    $display("UNKNOWN gate %s GATE %s cycle %0d: %b", GATE_ENABLES_NAMES[index], phase, cycle, gate_enables[index]);
            end
        end
        for (int index = 0; index < GATED_PIN_COUNT; index++) begin
            gate_checks++;
            if (gated_clocks[index] !== 1'b0 && gated_clocks[index] !== 1'b1) begin
                gate_errors++;
                if (gate_errors <= 20)
                    $display("UNKNOWN gated clock %s %s cycle %0d: %b", GATED_CLOCKS_NAMES[index], phase, cycle, gated_clocks[index]);
            end
        end
    endtask

    // Both phases of every cycle, halfway into each, until the run ends
    initial begin
        repeat (GATE_FIRST_EDGE) @(posedge clk);
        for (int cycle = GATE_FIRST_EDGE; ; cycle++) begin
            #12;
            check_gates(rst_n ? "high after release" : "high in reset", cycle);
            @(negedge clk);
            #12;
            check_gates(rst_n ? "low after release" : "low in reset", cycle);
            @(posedge clk);
        end
    end

    // Inputs stay idle and low; registers start unknown, as the netlist's models leave them.
    initial begin
        rst_n = 1'b0;
        axi_rst_n = 1'b0;
        test_mode = 1'b0;
        scan_en = 1'b0;
        scan_in = '0;
        cls_valid = 1'b0;
        cls_data = '0;
        sch_ready = 1'b0;
        sch_credit_valid = 1'b0;
        sch_credit_queue = '0;
        s_axi_awvalid = 1'b0;
        s_axi_awaddr = '0;
        s_axi_wvalid = 1'b0;
        s_axi_wdata = '0;
        s_axi_wstrb = '0;
        s_axi_bready = 1'b0;
        s_axi_arvalid = 1'b0;
        s_axi_araddr = '0;
        s_axi_rready = 1'b0;

        // The synchronizers hold the cores in reset from the third edge on.
        repeat (RESET_CYCLES) @(negedge clk);
        for (int cycle = 0; cycle < 4; cycle++) begin
            @(negedge clk);
            check_controls("in reset", cycle);
        end
        rst_n = 1'b1;
        axi_rst_n = 1'b1;
        for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
            @(negedge clk);
            check_controls("after release", cycle);
        end

        if (errors || gate_errors || gate_checks == 0) begin
            $error("RESET X FAIL: %0d of %0d control samples unknown, %0d of %0d gate samples unknown",
                   errors, checks, gate_errors, gate_checks);
        end else begin
            $display("RESET X PASS: %0d control samples known, in reset and %0d cycles after; %0d clock gates and %0d gated macro clock pins known from edge %0d on, in %0d samples",
                     checks, CHECK_CYCLES, GATE_COUNT, GATED_PIN_COUNT, GATE_FIRST_EDGE, gate_checks);
        end
        $finish;
    end
endmodule
