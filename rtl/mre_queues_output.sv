// Output register and two-entry skid buffer of the scheduler link.
module mre_queues_output (
  input  logic        clk,
  input  logic        rst,
  input  logic        push,
  input  logic [63:0] push_data,
  input  logic [5:0]  push_queue,
  input  logic [1:0]  push_beat,
  input  logic        ready,
  output logic        valid,
  output logic [63:0] data,
  output logic [5:0]  queue,
  output logic [1:0]  beat,
  output logic [1:0]  count        // beats held, 0 to 3
);

  // Beats held in order: the output register, then the two skid entries.
  logic [71:0] link_entry;
  logic [71:0] skid_first;
  logic [71:0] skid_second;
  logic [71:0] incoming;
  logic        change;

  assign incoming = {push_queue, push_beat, push_data};

  // ready drives only enables, so every data input is chosen from registered state.
  assign change = push ^ (ready & (count != 2'd0));

  always_ff @(posedge clk) begin
    if (ready || count == 2'd0) begin
      link_entry <= (count >= 2'd2) ? skid_first : incoming;
    end
    if (ready || count <= 2'd1) begin
      skid_first <= (count == 2'd3) ? skid_second : incoming;
    end
    if (ready || count <= 2'd2) begin
      skid_second <= incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 2'd0;
      valid <= 1'b0;
    end else if (change) begin
      count <= push ? count + 2'd1 : count - 2'd1;
      valid <= push | (count >= 2'd2);
    end
  end

  assign queue = link_entry[71:66];
  assign beat = link_entry[65:64];
  assign data = link_entry[63:0];

  // The issue logic reserves room one cycle ahead, so a push never meets a full buffer.
  no_overflow : assert property (@(posedge clk) disable iff (rst !== 1'b0) !(push && count == 2'd3))
    else $error("mre_queues_output: beat pushed into a full buffer");

endmodule
