// Output queues: rings in the queue memory, head buffers, credits and the copy arbiter.
module mre_queues #(
  parameter int NUM_QUEUES = 32
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  hb_valid,
  input  logic [63:0]           hb_word,
  input  logic [1:0]            hb_beat,
  input  logic [5:0]            hb_queue,

  input  logic                  admit_valid,
  input  logic [5:0]            admit_queue,
  output logic [NUM_QUEUES-1:0] q_room,

  output logic                  sch_valid,
  output logic [63:0]           sch_data,
  output logic [5:0]            sch_queue,
  output logic [1:0]            sch_beat,
  input  logic                  sch_ready,
  input  logic                  sch_credit_valid,
  input  logic [5:0]            sch_credit_queue,
  input  logic                  link_up,

  output logic                  copy_sent,
  output logic                  credit_dropped,
  output logic                  queues_idle
);

  localparam int DEPTH = 512 / NUM_QUEUES;
  localparam int GROUPS = (NUM_QUEUES + 7) / 8;

  // Next ring address after the one given, in the ring of a one-hot queue
  function automatic logic [8:0] ring_step(input logic [8:0] address, input logic [NUM_QUEUES-1:0] queue);
    logic [8:0] first_word;
    logic [8:0] last_word;
    first_word = '0;
    last_word = '0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (queue[q]) begin
        first_word = first_word | 9'(q * DEPTH);
        last_word = last_word | 9'(q * DEPTH + DEPTH - 1);
      end
    end
    return (address == last_word) ? first_word : address + 9'd1;
  endfunction

  function automatic logic [8:0] select_address(input logic [NUM_QUEUES-1:0] queue, input logic [NUM_QUEUES-1:0][8:0] address);
    logic [8:0] result;
    result = '0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      result = result | ({9{queue[q]}} & address[q]);
    end
    return result;
  endfunction

  function automatic logic [5:0] queue_number(input logic [NUM_QUEUES-1:0] queue);
    logic [5:0] result;
    result = '0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (queue[q]) begin
        result = result | 6'(q);
      end
    end
    return result;
  endfunction

  // Counts of four flags, written flat rather than as an adder to stay shallow
  function automatic logic at_most_one(input logic [3:0] flag);
    return ~((flag[0] & flag[1]) | (flag[0] & flag[2]) | (flag[0] & flag[3]) |
             (flag[1] & flag[2]) | (flag[1] & flag[3]) | (flag[2] & flag[3]));
  endfunction

  function automatic logic at_most_two(input logic [3:0] flag);
    return ~((flag[0] & flag[1] & flag[2]) | (flag[0] & flag[1] & flag[3]) |
             (flag[0] & flag[2] & flag[3]) | (flag[1] & flag[2] & flag[3]));
  endfunction

  // QUEUE STATE
  logic [NUM_QUEUES-1:0][1:0]       head_valid;
  logic [NUM_QUEUES-1:0]            head_first;       // entry holding the oldest word
  logic [NUM_QUEUES-1:0]            head_fill;        // entry the next arriving word takes
  logic [NUM_QUEUES-1:0][1:0][63:0] head_data;
  logic [NUM_QUEUES-1:0]            refill_wait;      // ring read issued last cycle
  logic [NUM_QUEUES-1:0]            refill_land;      // ring read data written at the end of this cycle
  logic [NUM_QUEUES-1:0]            entry_from_ring;  // copy of refill_land for the entry mux selects
  logic [NUM_QUEUES-1:0][4:0]       ring_count;       // ring words not yet read
  logic [NUM_QUEUES-1:0][8:0]       ring_read;        // next ring word to read or skip
  logic [NUM_QUEUES-1:0][8:0]       ring_write;       // next ring word to write
  logic [NUM_QUEUES-1:0][5:0]       credit_count;
  logic [NUM_QUEUES-1:0][4:0]       word_count;       // admitted words not yet out of the head buffer

  // BUS COPIES AND MEMORY PORTS
  logic [GROUPS-1:0][7:0]           copy_hit;
  logic [GROUPS-1:0][63:0]          copy_data;
  logic                             write_enable;
  logic [8:0]                       write_address;
  logic [63:0]                      write_data;
  logic                             read_enable;
  logic [8:0]                       read_address;
  logic [63:0]                      read_data;
  logic [63:0]                      port0_rdata_unused;

  // COPY STATE
  logic                             issue_valid;      // a beat passes the head-buffer mux this cycle
  logic [NUM_QUEUES-1:0][1:0]       issue_entry;
  logic [NUM_QUEUES-1:0]            copy_queue;
  logic [5:0]                       copy_number;
  logic [1:0]                       beats_left;       // beats of the copy to issue after this one
  logic [NUM_QUEUES-1:0]            grant_after;
  logic [NUM_QUEUES-1:0]            refill_pick;      // waiting refill request offered port 1
  logic [NUM_QUEUES-1:0]            refill_pick_after;
  logic                             refill_pick_waited;
  logic                             credit_valid_in;
  logic [5:0]                       credit_queue_in;
  logic [1:0]                       out_count;

  // PER-QUEUE DECISIONS
  logic [NUM_QUEUES-1:0]            bus_hit;
  logic [NUM_QUEUES-1:0]            hb_hit;
  logic [NUM_QUEUES-1:0]            admit_hit;
  logic [NUM_QUEUES-1:0]            credit_hit;
  logic [NUM_QUEUES-1:0]            leaving;
  logic [NUM_QUEUES-1:0]            ring_empty;
  logic [NUM_QUEUES-1:0]            bypass;
  logic [NUM_QUEUES-1:0]            to_ring;
  logic [NUM_QUEUES-1:0]            head_load;
  logic [NUM_QUEUES-1:0]            first_ready;
  logic [NUM_QUEUES-1:0]            refill_request;
  logic [NUM_QUEUES-1:0]            refill_if_leaving;
  logic [NUM_QUEUES-1:0]            eligible;
  logic [NUM_QUEUES-1:0]            credit_add;
  logic [NUM_QUEUES-1:0]            credit_take;
  logic [NUM_QUEUES-1:0]            read_take;
  logic [NUM_QUEUES-1:0][1:0]       entry_next;

  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      logic       head_both;
      logic       head_any;
      logic       held_after;
      logic       bypass_open;
      logic       ring_ready;
      logic [3:0] taken;

      bus_hit[q] = copy_hit[q / 8][q % 8];
      hb_hit[q] = hb_valid && (hb_queue == 6'(q));
      admit_hit[q] = admit_valid && (admit_queue == 6'(q));
      credit_hit[q] = credit_valid_in && (credit_queue_in == 6'(q));
      leaving[q] = issue_valid & copy_queue[q];
      ring_empty[q] = (ring_count[q] == 5'd0);

      head_both = head_valid[q][0] & head_valid[q][1];
      head_any = head_valid[q][0] | head_valid[q][1];
      held_after = head_both | (head_any & ~leaving[q]);

      // A bypassing word must follow every older word of its queue and may not take an
      // entry that a returning read has reserved, or it overtakes that read.
      bypass_open = ring_empty[q] & ~refill_wait[q] & ~refill_land[q] & ~(head_both & ~leaving[q]);
      bypass[q] = bus_hit[q] & bypass_open;
      to_ring[q] = bus_hit[q] & ~bypass_open;
      head_load[q] = bypass[q] | refill_land[q];

      // look-ahead of the first word
      first_ready[q] = held_after | refill_land[q] | (bus_hit[q] & ring_empty[q] & ~refill_wait[q]);

      // The macro registers the write of a word sent to the ring now one edge before a read
      // issued now, so the read may take that word at once.
      ring_ready = ~ring_empty[q] | to_ring[q];

      // A read lands two edges on. It needs at most one entry held or promised after this
      // cycle's leaving word, or two when the queue also sends a beat next cycle.
      taken = {head_valid[q], refill_wait[q], refill_land[q]};
      refill_request[q] = ring_ready & (leaving[q] ? at_most_two(taken) : at_most_one(taken));
      refill_if_leaving[q] = ring_ready & (leaving[q] ? ~(&taken) : at_most_two(taken));

      eligible[q] = ((credit_count[q] != 6'd0) | credit_hit[q]) & first_ready[q];
      credit_add[q] = credit_hit[q] & (credit_count[q] != 6'd63);
    end
  end

  // COPY ARBITER
  logic [NUM_QUEUES-1:0] grant;
  logic [NUM_QUEUES-1:0] grant_after_next;
  logic                  grant_any;
  logic                  continuing;
  logic                  room;
  logic                  copy_ready;
  logic                  start_copy;
  logic                  issue_next;

  mre_queues_arbiter #(
    .WIDTH (NUM_QUEUES)
  ) u_copy_arbiter (
    .request    (eligible),
    .after      (grant_after),
    .grant      (grant),
    .after_next (grant_after_next),
    .any        (grant_any)
  );

  assign continuing = (beats_left != 2'd0);

  // Room for the next beat even if the scheduler accepts nothing before it arrives.
  assign room = (out_count <= 2'd1) | ((out_count == 2'd2) & ~issue_valid);
  assign copy_ready = |(copy_queue & first_ready);
  assign start_copy = ~continuing & room & grant_any;
  assign issue_next = continuing ? (room & copy_ready) : start_copy;
  assign credit_take = start_copy ? grant : '0;

  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      logic first_next;
      logic chosen;
      first_next = head_first[q] ^ leaving[q];
      chosen = issue_next & (continuing ? copy_queue[q] : grant[q]);
      entry_next[q][0] = chosen & ~first_next;
      entry_next[q][1] = chosen & first_next;
    end
  end

  // REFILL READS
  // The queue that sends the next beat reads first, so a lone queue refills one word a
  // cycle. A waiting request passed over once goes first in the next cycle, so no queue is
  // left with ring words and a free entry while others drain.
  logic [NUM_QUEUES-1:0] refill_pick_next;
  logic [NUM_QUEUES-1:0] refill_pick_after_next;
  logic                  refill_any_unused;
  logic                  continue_refill;
  logic                  start_refill;
  logic                  granted_refill;
  logic                  refill_pick_live;
  logic                  serve_refill_pick;
  logic                  serve_granted;
  logic                  refill_pick_hold;
  logic [8:0]            read_step;
  logic [8:0]            refill_pick_read;
  logic [8:0]            copy_read;
  logic [8:0]            grant_read;
  logic [8:0]            read_address_next;

  mre_queues_arbiter #(
    .WIDTH (NUM_QUEUES)
  ) u_refill_arbiter (
    .request    (refill_request),
    .after      (refill_pick_after),
    .grant      (refill_pick_next),
    .after_next (refill_pick_after_next),
    .any        (refill_any_unused)
  );

  assign continue_refill = continuing & room & |(copy_queue & refill_if_leaving);
  assign start_refill = start_copy & |(grant & refill_if_leaving);
  assign granted_refill = continue_refill | start_refill;
  assign refill_pick_live = |(refill_pick & refill_request);
  assign serve_refill_pick = refill_pick_live & (refill_pick_waited | ~granted_refill);
  assign serve_granted = granted_refill & ~serve_refill_pick;
  assign refill_pick_hold = refill_pick_live & ~serve_refill_pick;

  always_comb begin
    if (serve_refill_pick) begin
      read_take = refill_pick;
    end else if (serve_granted) begin
      read_take = continuing ? copy_queue : grant;
    end else begin
      read_take = '0;
    end
  end

  // The ring address of a queue read last cycle is still in the port register.
  assign read_step = ring_step(read_address, refill_wait);
  assign refill_pick_read = |(refill_pick & refill_wait) ? read_step : select_address(refill_pick, ring_read);
  assign copy_read = |(copy_queue & refill_wait) ? read_step : select_address(copy_queue, ring_read);
  assign grant_read = |(grant & refill_wait) ? read_step : select_address(grant, ring_read);

  always_comb begin
    if (serve_refill_pick) begin
      read_address_next = refill_pick_read;
    end else if (continuing) begin
      read_address_next = copy_read;
    end else begin
      read_address_next = grant_read;
    end
  end

  // RING WRITES
  // Every bus word is written to its ring before the bypass is decided, so the write port
  // waits for no head-buffer state. The read side skips the slot of a bypassed word.
  logic [8:0] write_step;
  logic [8:0] write_address_next;

  assign write_step = ring_step(write_address, bus_hit);
  assign write_address_next = |(hb_hit & bus_hit) ? write_step : select_address(hb_hit, ring_write);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_enable <= 1'b0;
      read_enable <= 1'b0;
    end else begin
      write_enable <= |hb_hit;
      read_enable <= serve_refill_pick | serve_granted;
    end
  end

  always_ff @(posedge clk) begin
    if (|hb_hit) begin
      write_address <= write_address_next;
      write_data <= hb_word;
    end
    read_address <= read_address_next;
  end

  mre_sram_512x32 u_queue_ram_lo (
    .clk      (clk),
    .p0_en    (write_enable),
    .p0_we    (write_enable),
    .p0_addr  (write_address),
    .p0_wdata (write_data[31:0]),
    .p0_rdata (port0_rdata_unused[31:0]),
    .p1_en    (read_enable),
    .p1_addr  (read_address),
    .p1_rdata (read_data[31:0])
  );

  mre_sram_512x32 u_queue_ram_hi (
    .clk      (clk),
    .p0_en    (write_enable),
    .p0_we    (write_enable),
    .p0_addr  (write_address),
    .p0_wdata (write_data[63:32]),
    .p0_rdata (port0_rdata_unused[63:32]),
    .p1_en    (read_enable),
    .p1_addr  (read_address),
    .p1_rdata (read_data[63:32])
  );

  // BUS COPIES
  // One copy of the bus word per group of eight queues
  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int i = 0; i < 8; i++) begin
        if (rst) begin
          copy_hit[g][i] <= 1'b0;
        end else begin
          copy_hit[g][i] <= hb_valid && (hb_queue == 6'(g * 8 + i)) && (g * 8 + i < NUM_QUEUES);
        end
      end
      if (hb_valid && (hb_queue[5:3] == 3'(g))) begin
        copy_data[g] <= hb_word;
      end
    end
  end

  // HEAD BUFFERS
  for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_queue
    for (genvar e = 0; e < 2; e++) begin : g_entry
      mre_queues_entry u_entry (
        .clk       (clk),
        .scan_en   (scan_en),
        .load      (head_load[q] & (head_fill[q] == 1'(e))),
        .from_ring (entry_from_ring[q]),
        .ring_data (read_data),
        .bus_data  (copy_data[q / 8]),
        .data      (head_data[q][e])
      );
    end
  end

  // QUEUE STATE UPDATE
  always_ff @(posedge clk) begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      logic [4:0] ring_after;
      logic [5:0] credit_after;
      logic [4:0] words_after;
      ring_after = ring_count[q] + 5'(to_ring[q]);
      credit_after = credit_count[q] + 6'(credit_add[q]);
      words_after = word_count[q] + (admit_hit[q] ? 5'd3 : 5'd0);

      if (rst) begin
        head_valid[q] <= 2'b00;
        head_first[q] <= 1'b0;
        head_fill[q] <= 1'b0;
        refill_wait[q] <= 1'b0;
        refill_land[q] <= 1'b0;
        entry_from_ring[q] <= 1'b0;
        ring_count[q] <= 5'd0;
        ring_read[q] <= 9'(q * DEPTH);
        ring_write[q] <= 9'(q * DEPTH);
        credit_count[q] <= 6'd0;
        word_count[q] <= 5'd0;
        q_room[q] <= 1'b1;
      end else begin
        if (leaving[q]) begin
          head_valid[q][head_first[q]] <= 1'b0;
          head_first[q] <= ~head_first[q];
        end
        if (head_load[q]) begin
          head_valid[q][head_fill[q]] <= 1'b1;
          head_fill[q] <= ~head_fill[q];
        end

        refill_wait[q] <= read_take[q];
        refill_land[q] <= refill_wait[q];
        entry_from_ring[q] <= refill_wait[q];
        ring_count[q] <= read_take[q] ? ring_after - 5'd1 : ring_after;

        if (refill_wait[q]) begin
          ring_read[q] <= read_step;
        end else if (bypass[q]) begin
          ring_read[q] <= write_step;
        end
        if (bus_hit[q]) begin
          ring_write[q] <= write_step;
        end

        credit_count[q] <= credit_take[q] ? credit_after - 6'd1 : credit_after;
        word_count[q] <= leaving[q] ? words_after - 5'd1 : words_after;
        q_room[q] <= (word_count[q] <= 5'(DEPTH - 1));
      end
    end
  end

  // COPY STATE UPDATE
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
      issue_entry <= '0;
      copy_queue <= '0;
      copy_number <= 6'd0;
      beats_left <= 2'd0;
      grant_after <= '0;
      refill_pick <= '0;
      refill_pick_after <= '0;
      refill_pick_waited <= 1'b0;
    end else begin
      issue_valid <= issue_next;
      issue_entry <= entry_next;
      if (start_copy) begin
        copy_queue <= grant;
        copy_number <= queue_number(grant);
        beats_left <= 2'd2;
        grant_after <= grant_after_next;
      end else if (issue_next) begin
        beats_left <= beats_left - 2'd1;
      end
      if (!refill_pick_hold) begin
        refill_pick <= refill_pick_next;
        refill_pick_after <= refill_pick_after_next;
      end
      refill_pick_waited <= refill_pick_hold;
    end
  end

  // OUTPUT
  logic [63:0] head_word;

  always_comb begin
    head_word = '0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      for (int e = 0; e < 2; e++) begin
        head_word = head_word | ({64{issue_entry[q][e]}} & head_data[q][e]);
      end
    end
  end

  mre_queues_output u_output (
    .clk        (clk),
    .rst        (rst),
    .push       (issue_valid),
    .push_data  (head_word),
    .push_queue (copy_number),
    .push_beat  (2'd2 - beats_left),
    .ready      (sch_ready),
    .valid      (sch_valid),
    .data       (sch_data),
    .queue      (sch_queue),
    .beat       (sch_beat),
    .count      (out_count)
  );

  // CREDITS AND STATUS
  always_ff @(posedge clk) begin
    credit_queue_in <= sch_credit_queue;
    if (rst) begin
      credit_valid_in <= 1'b0;
      credit_dropped <= 1'b0;
      copy_sent <= 1'b0;
      queues_idle <= 1'b1;
    end else begin
      credit_valid_in <= sch_credit_valid & link_up;
      credit_dropped <= credit_valid_in & ((credit_queue_in >= 6'(NUM_QUEUES)) | |(credit_hit & ~credit_add));
      if (sch_ready || copy_sent) begin
        copy_sent <= sch_valid & (sch_beat == 2'd2) & ~copy_sent;
      end
      queues_idle <= (word_count == '0) & (out_count == 2'd0);
    end
  end

  // CHECKS
  beat_order : assert property (@(posedge clk) disable iff (rst !== 1'b0)
      hb_valid && hb_beat != 2'd2 |=> hb_valid && hb_queue == $past(hb_queue) && hb_beat == $past(hb_beat) + 2'd1)
    else $error("mre_queues: header bus words of a copy are not consecutive");

  admit_room : assert property (@(posedge clk) disable iff (rst !== 1'b0) admit_valid |-> |(admit_hit & q_room))
    else $error("mre_queues: copy admitted to queue %0d without room", admit_queue);

  for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_check
    // A new word needs a ring slot that no unread or undecided word holds.
    ring_room : assert property (@(posedge clk) disable iff (rst !== 1'b0)
        hb_hit[q] |-> 6'(ring_count[q]) + 6'(bus_hit[q]) < 6'(DEPTH))
      else $error("mre_queues: ring of queue %0d overflows", q);

    head_free : assert property (@(posedge clk) disable iff (rst !== 1'b0)
        head_load[q] |-> !head_valid[q][head_fill[q]] || (leaving[q] && head_first[q] == head_fill[q]))
      else $error("mre_queues: head buffer of queue %0d overwritten", q);

    head_held : assert property (@(posedge clk) disable iff (rst !== 1'b0)
        (issue_entry[q] & ~head_valid[q]) == 2'b00)
      else $error("mre_queues: empty head entry of queue %0d issued", q);
  end

endmodule
