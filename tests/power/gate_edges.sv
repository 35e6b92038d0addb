// Clock edges at the SRAM macro pins against the port enables, for the gated SRAM wrappers.
module mre_gate_edge_check #(
  parameter bit GATE_PORT0 = 1'b1,
  parameter bit GATE_PORT1 = 1'b1
) (
  input logic clk,
  input logic scan_en,
  input logic p0_en,
  input logic p1_en,
  input logic clk0,          // macro pin of port 0
  input logic clk1           // macro pin of port 1
);

  localparam bit [1:0] GATED = {GATE_PORT1, GATE_PORT0};
  localparam int REPORTED = 10;    // errors printed a port, the rest only counted

  // PIN EDGES
  int unsigned pin_edges [2];
  int unsigned edges_seen [2];

  always @(posedge clk0) pin_edges[0]++;
  always @(posedge clk1) pin_edges[1]++;

  // CYCLE CHECK
  // Each check runs at the falling clk edge and covers the window since the one before, which
  // holds exactly one rising edge. The enables are taken at the falling edge before it, since they
  // only change after a rising edge and so still hold the value that the rising edge took.
  logic [1:0]  enable_held;
  logic        scan_held;
  bit          started;
  int unsigned access_edges [2];
  int unsigned closed_cycles [2];
  int unsigned scan_cycles [2];
  int unsigned unknown_cycles [2];
  int unsigned mismatches [2];

  always @(negedge clk) begin
    for (int port = 0; port < 2; port++) begin
      int unsigned edges;
      edges = pin_edges[port] - edges_seen[port];
      edges_seen[port] = pin_edges[port];
      if (started && GATED[port]) begin
        if (enable_held[port] === 1'b1) begin
          if (edges == 1)
            access_edges[port]++;
          else begin
            mismatches[port]++;
            if (mismatches[port] <= REPORTED)
              $error("%m: port %0d saw %0d macro clock edges in a cycle with an access", port, edges);
          end
        end else if (enable_held[port] === 1'b0 && scan_held === 1'b0) begin
          if (edges == 0)
            closed_cycles[port]++;
          else begin
            mismatches[port]++;
            if (mismatches[port] <= REPORTED)
              $error("%m: port %0d saw %0d macro clock edges behind a closed gate", port, edges);
          end
        end else if (scan_held === 1'b1) begin
          if (edges == 1)
            scan_cycles[port]++;
          else begin
            mismatches[port]++;
            if (mismatches[port] <= REPORTED)
              $error("%m: port %0d saw %0d macro clock edges in a scan cycle", port, edges);
          end
        end else
          unknown_cycles[port]++;
      end
    end
    enable_held = {p1_en, p0_en};
    scan_held = scan_en;
    started = 1'b1;
  end

  // SUMMARY
  // One line a port, read by the make target, which adds the runs up.
  final begin
    for (int port = 0; port < 2; port++) begin
      if (GATED[port])
        $display("GATE EDGES %m port %0d gated: %0d access edges, %0d closed cycles, %0d scan cycles, %0d unknown cycles, %0d mismatches",
                 port, access_edges[port], closed_cycles[port], scan_cycles[port], unknown_cycles[port], mismatches[port]);
      else
        $display("GATE EDGES %m port %0d free", port);
    end
  end

endmodule

bind mre_sram_256x32 mre_gate_edge_check #(
  .GATE_PORT0 (GATE_PORT0),
  .GATE_PORT1 (GATE_PORT1)
) u_gate_edge_check (
  .clk     (clk),
  .scan_en (scan_en),
  .p0_en   (p0_en),
  .p1_en   (p1_en),
  .clk0    (u_macro.clk0),
  .clk1    (u_macro.clk1)
);

bind mre_sram_512x32 mre_gate_edge_check #(
  .GATE_PORT0 (GATE_PORT0),
  .GATE_PORT1 (GATE_PORT1)
) u_gate_edge_check (
  .clk     (clk),
  .scan_en (scan_en),
  .p0_en   (p0_en),
  .p1_en   (p1_en),
  .clk0    (u_macro.clk0),
  .clk1    (u_macro.clk1)
);
