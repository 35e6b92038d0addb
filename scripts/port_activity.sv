// Access counts of each SRAM port over a bench run.
module port_activity #(
  parameter bit GATED0 = 1'b1,
  parameter bit GATED1 = 1'b1
) (
  input logic clk,
  input logic p0_en,
  input logic p1_en
);

  longint unsigned cycles = 0;
  longint unsigned port0_accesses = 0;
  longint unsigned port1_accesses = 0;

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (p0_en === 1'b1) port0_accesses <= port0_accesses + 1;
    if (p1_en === 1'b1) port1_accesses <= port1_accesses + 1;
  end

  final begin
    $display("PORT ACTIVITY %m port0 %0d port1 %0d cycles %0d gated %0d %0d", port0_accesses, port1_accesses, cycles, GATED0, GATED1);
  end

endmodule

bind mre_sram_256x32 port_activity #(.GATED0(GATE_PORT0), .GATED1(GATE_PORT1)) u_port_activity (.clk(clk), .p0_en(p0_en), .p1_en(p1_en));
bind mre_sram_512x32 port_activity #(.GATED0(GATE_PORT0), .GATED1(GATE_PORT1)) u_port_activity (.clk(clk), .p0_en(p0_en), .p1_en(p1_en));
