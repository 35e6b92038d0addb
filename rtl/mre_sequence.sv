// Per-DSID sequence numbers with in-flight forwarding and write-back.
module mre_sequence (
  input  logic        clk,
  input  logic        rst,

  // WALKER
  input  logic        member_read,
  input  logic [8:0]  member_seq_index,
  input  logic        slot_active,
  input  logic        admit_valid,
  output logic        hold,            // stops new slots for an AXI write

  // HEADER
  output logic [15:0] seq_number,

  // STATUS
  output logic        idle,

  // TABLE ACCESS
  input  logic        seq_req,
  input  logic        seq_we,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]  seq_addr,
  input  logic [63:0] seq_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        seq_ack,
  output logic [63:0] seq_rdata
);

  // SEQUENCE TABLE PORTS
  logic        port1_enable;
  logic [8:0]  port1_address;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] port1_rdata;      // bits 31:16 written as zero
  /* verilator lint_on UNUSEDSIGNAL */
  logic        port0_enable;
  logic        port0_write;
  logic [8:0]  port0_address;
  logic [31:0] port0_wdata;
  logic [31:0] port0_rdata;

  // COPY PIPELINE
  logic        forward;
  logic [15:0] read_number;
  logic        increment_valid;
  logic        writeback_pending;
  logic [8:0]  writeback_index;
  logic [15:0] writeback_number;

  // TABLE ACCESS CONTROL
  logic        drained;
  logic        table_request;
  logic        axi_read;
  logic        axi_write;
  logic        table_read_wait;
  logic        table_read_data;
  logic [31:0] table_read_word;

  // READ AND IN-FLIGHT COMPARE
  // Every list entry read also reads its sequence word, whether or not the copy commits.
  always_ff @(posedge clk) begin
    if (rst) begin
      port1_enable <= 1'b0;
    end else begin
      port1_enable <= member_read;
    end
  end

  always_ff @(posedge clk) begin
    if (member_read) begin
      port1_address <= member_seq_index;
    end
  end

  // Only the last committed copy can still be in flight at the read edge of the next one, so a
  // single compare against the pending write-back covers every spacing of three cycles or more.
  always_ff @(posedge clk) begin
    if (rst) begin
      forward <= 1'b0;
    end else begin
      forward <= port1_enable && writeback_pending && (port1_address == writeback_index);
    end
  end

  // FORWARDING MUX
  always_ff @(posedge clk) begin
    read_number <= forward ? writeback_number : port1_rdata[15:0];
  end

  // INCREMENT
  always_ff @(posedge clk) begin
    if (rst) begin
      increment_valid <= 1'b0;
    end else begin
      increment_valid <= admit_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (increment_valid) begin
      seq_number <= read_number;
      writeback_number <= read_number + 16'd1;
      writeback_index <= port1_address;
    end
  end

  // WRITE-BACK
  // The write-back enters the port-0 register at the end of cycle 8 and reaches the macro one
  // edge later. After a committed copy the next slot starts three cycles later or at least six,
  // so no sequence read is loaded at that edge, and a read and a write of one entry never meet
  // in the macro.
  always_ff @(posedge clk) begin
    if (rst) begin
      writeback_pending <= 1'b0;
    end else begin
      writeback_pending <= increment_valid;
    end
  end

  writeback_between_reads : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(writeback_pending && member_read));

  // TABLE ACCESS
  // An AXI write holds off new slots and waits until every copy that read its word has written
  // back, so copies before it see the old value and copies after it the new one.
  assign drained = hold && !slot_active && !admit_valid && !increment_valid && !writeback_pending;
  assign table_request = seq_req && !seq_ack && !hold && !table_read_wait && !table_read_data;
  assign axi_read = table_request && !seq_we && !writeback_pending;
  assign axi_write = drained;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold <= 1'b0;
      table_read_wait <= 1'b0;
      table_read_data <= 1'b0;
      seq_ack <= 1'b0;
    end else begin
      if (table_request && seq_we) begin
        hold <= 1'b1;
      end else if (axi_write) begin
        hold <= 1'b0;
      end
      table_read_wait <= axi_read;
      table_read_data <= table_read_wait;
      seq_ack <= axi_write || table_read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port0_enable <= 1'b0;
    end else begin
      port0_enable <= writeback_pending || axi_read || axi_write;
    end
  end

  always_ff @(posedge clk) begin
    if (writeback_pending) begin
      port0_write <= 1'b1;
      port0_address <= writeback_index;
      port0_wdata <= {16'd0, writeback_number};
    end else if (axi_read || axi_write) begin
      port0_write <= axi_write;
      port0_address <= seq_addr;
      port0_wdata <= seq_wdata[31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (table_read_data) begin
      table_read_word <= port0_rdata;
    end
  end

  assign seq_rdata = {32'd0, table_read_word};

  mre_sram_512x32 u_seq_ram (
    .clk      (clk),
    .p0_en    (port0_enable),
    .p0_we    (port0_write),
    .p0_addr  (port0_address),
    .p0_wdata (port0_wdata),
    .p0_rdata (port0_rdata),
    .p1_en    (port1_enable),
    .p1_addr  (port1_address),
    .p1_rdata (port1_rdata)
  );

  // STATUS
  assign idle = !increment_valid && !writeback_pending;

endmodule
