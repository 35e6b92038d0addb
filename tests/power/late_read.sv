// Unknown read data behind a closed SRAM clock gate, as the ungated macro model gives.
module mre_late_read_check #(
  parameter bit GATE_PORT0 = 1'b1,
  parameter bit GATE_PORT1 = 1'b1
) (
  input logic clk,
  input logic scan_en,
  input logic p0_en,
  input logic p1_en
);

  // GATE STATE
  // The enables are taken at the falling clk edge, where they still hold the value that the next
  // rising edge takes.
  logic enable0_held;
  logic enable1_held;
  logic scan_held;

  always @(negedge clk) begin
    enable0_held = p0_en;
    enable1_held = p1_en;
    scan_held = scan_en;
  end

  // UNKNOWN WORDS
  // The word is forced on the model's own output variable and released at the next edge that
  // reaches the macro. A released variable keeps the forced value until the model next assigns
  // it, which is the x that the model itself gives T_HOLD after that edge, then the new word.
  bit          forced0;
  bit          forced1;
  int unsigned closed_edges [2];
  int unsigned unknown_spans [2];

  if (GATE_PORT0) begin : g_port0
    always @(posedge clk) begin
      if (enable0_held === 1'b0 && scan_held === 1'b0) begin
        closed_edges[0]++;
        #(u_macro.T_HOLD);
        if (!forced0) begin
          force u_macro.dout0 = 32'bx;
          forced0 = 1'b1;
          unknown_spans[0]++;
        end
      end
    end

    always @(posedge u_macro.clk0) begin
      if (forced0) begin
        release u_macro.dout0;
        forced0 = 1'b0;
      end
    end
  end

  if (GATE_PORT1) begin : g_port1
    always @(posedge clk) begin
      if (enable1_held === 1'b0 && scan_held === 1'b0) begin
        closed_edges[1]++;
        #(u_macro.T_HOLD);
        if (!forced1) begin
          force u_macro.dout1 = 32'bx;
          forced1 = 1'b1;
          unknown_spans[1]++;
        end
      end
    end

    always @(posedge u_macro.clk1) begin
      if (forced1) begin
        release u_macro.dout1;
        forced1 = 1'b0;
      end
    end
  end

  // SUMMARY
  final begin
    if (GATE_PORT0)
      $display("LATE READ %m port 0 gated: %0d closed edges, %0d unknown spans", closed_edges[0], unknown_spans[0]);
    else
      $display("LATE READ %m port 0 free");
    if (GATE_PORT1)
      $display("LATE READ %m port 1 gated: %0d closed edges, %0d unknown spans", closed_edges[1], unknown_spans[1]);
    else
      $display("LATE READ %m port 1 free");
  end

endmodule

bind mre_sram_256x32 mre_late_read_check #(
  .GATE_PORT0 (GATE_PORT0),
  .GATE_PORT1 (GATE_PORT1)
) u_late_read_check (
  .clk     (clk),
  .scan_en (scan_en),
  .p0_en   (p0_en),
  .p1_en   (p1_en)
);

bind mre_sram_512x32 mre_late_read_check #(
  .GATE_PORT0 (GATE_PORT0),
  .GATE_PORT1 (GATE_PORT1)
) u_late_read_check (
  .clk     (clk),
  .scan_en (scan_en),
  .p0_en   (p0_en),
  .p1_en   (p1_en)
);
