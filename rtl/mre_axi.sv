// AXI4-Lite slave that hands one access at a time to the core table port.
module mre_axi (
  input  logic        axi_clk,
  input  logic        axi_rst,
  input  logic        core_rst,            // clk domain, sampled directly on axi_clk

  // AXI4-LITE SLAVE
  // Address bits 1:0 are ignored by the register map.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // REQUEST TO THE CORE
  output logic        access_req,
  output logic        access_write,
  output logic [15:2] access_addr,
  output logic [31:0] access_wdata,
  output logic        access_full_strobe,
  input  logic        access_busy,
  input  logic        access_ack,
  input  logic        access_error,
  input  logic [31:0] access_rdata
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef enum logic [2:0] {
    IDLE,
    READ_ARM,
    WRITE_COLLECT,
    ISSUE,
    CORE,
    RESPOND
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        core_rst_seen;              // core reset one axi_clk edge ago
  logic        core_blocked;
  logic        address_held;
  logic        address_held_next;
  logic        data_held;
  logic        data_held_next;
  logic        awready;
  logic        wready;
  logic        arready;
  logic        bvalid;
  logic        rvalid;
  logic [1:0]  resp;
  logic [31:0] rdata;
  logic        aw_fire;
  logic        w_fire;
  logic        ar_fire;
  logic        read_offered;
  logic        response_fire;

  // PORT OUTPUTS
  // The synchronized reset masks the handshake outputs so that they are already low in the
  // cycle at whose end the logic enters reset, and no transfer is taken and then lost.
  assign s_axi_awready = awready & ~axi_rst;
  assign s_axi_wready  = wready & ~axi_rst;
  assign s_axi_arready = arready & ~axi_rst;
  assign s_axi_bvalid  = bvalid & ~axi_rst;
  assign s_axi_rvalid  = rvalid & ~axi_rst;
  assign s_axi_bresp   = resp;
  assign s_axi_rresp   = resp;
  assign s_axi_rdata   = rdata;

  assign aw_fire       = s_axi_awvalid & s_axi_awready;
  assign w_fire        = s_axi_wvalid & s_axi_wready;
  assign ar_fire       = read_offered & s_axi_arready;
  assign response_fire = (s_axi_bvalid & s_axi_bready) | (s_axi_rvalid & s_axi_rready);

  // CORE RESET AS SEEN HERE
  // The core reset blocks new transfers from the first edge that samples it until one edge after
  // the last. The extra edge keeps ready low until the core has surely left reset, also where the
  // later clock edge samples what the earlier one launched.
  always_ff @(posedge axi_clk) begin
    core_rst_seen <= core_rst;
  end

  assign core_blocked = core_rst | core_rst_seen;

  // READ OFFER
  // A read counts as offered only while the write readies are high, or its own ready is, so that a
  // write offered together with it is taken first, also while a reset holds the readies low.
  assign read_offered = s_axi_arvalid & ((s_axi_awready & s_axi_wready) | s_axi_arready);

  // NEXT STATE
  always_comb begin
    state_next        = state;
    address_held_next = address_held;
    data_held_next    = data_held;
    case (state)
      IDLE: begin
        address_held_next = aw_fire;
        data_held_next    = w_fire;
        if (aw_fire && w_fire) begin
          state_next = ISSUE;
        end else if (aw_fire || w_fire) begin
          state_next = WRITE_COLLECT;
        end else if (read_offered) begin
          state_next = READ_ARM;
        end
      end
      READ_ARM: begin
        if (ar_fire) begin
          state_next = ISSUE;
        end
      end
      WRITE_COLLECT: begin
        address_held_next = address_held | aw_fire;
        data_held_next    = data_held | w_fire;
        if (address_held_next && data_held_next) begin
          state_next = ISSUE;
        end
      end
      ISSUE: begin
        if (!access_busy && !core_blocked) begin
          state_next = CORE;
        end
      end
      CORE: begin
        if (core_rst || access_ack) begin
          state_next = RESPOND;
        end
      end
      default: begin                       // RESPOND
        if (response_fire) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  // STATE AND HANDSHAKE REGISTERS
  // Ready is computed from the next state and the core reset sampled at the same edge, so it is
  // low in every cycle in which the AXI side sees the core in reset.
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      state        <= IDLE;
      address_held <= 1'b0;
      data_held    <= 1'b0;
      awready      <= 1'b0;
      wready       <= 1'b0;
      arready      <= 1'b0;
      access_req   <= 1'b0;
      bvalid       <= 1'b0;
      rvalid       <= 1'b0;
    end else begin
      state        <= state_next;
      address_held <= address_held_next;
      data_held    <= data_held_next;
      awready      <= ~core_blocked & ((state_next == IDLE) | ((state_next == WRITE_COLLECT) & ~address_held_next));
      wready       <= ~core_blocked & ((state_next == IDLE) | ((state_next == WRITE_COLLECT) & ~data_held_next));
      arready      <= ~core_blocked & (state_next == READ_ARM);
      access_req   <= state_next == CORE;
      bvalid       <= (state_next == RESPOND) & access_write;
      rvalid       <= (state_next == RESPOND) & ~access_write;
    end
  end

  // RESPONSE
  // A core reset seen while the access is at the core cancels it, even if the answer arrives
  // at the same edge.
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      resp  <= RESP_OKAY;
      rdata <= '0;
    end else if (state == CORE && core_rst) begin
      resp  <= RESP_SLVERR;
      rdata <= '0;
    end else if (state == CORE && access_ack) begin
      resp  <= access_error ? RESP_SLVERR : RESP_OKAY;
      rdata <= access_rdata;
    end
  end

  // HOLDING REGISTERS
  // Not reset, because the core samples them. They only load while no request is raised.
  always_ff @(posedge axi_clk) begin
    if (aw_fire) begin
      access_addr <= s_axi_awaddr[15:2];
    end else if (ar_fire) begin
      access_addr <= s_axi_araddr[15:2];
    end
    if (w_fire) begin
      access_wdata       <= s_axi_wdata;
      access_full_strobe <= &s_axi_wstrb;
    end
    if (aw_fire || w_fire) begin
      access_write <= 1'b1;
    end else if (ar_fire) begin
      access_write <= 1'b0;
    end
  end

endmodule
