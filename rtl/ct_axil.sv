// AXI4-Lite slave in the axi_clk domain
//
// Every input is registered first, so a ready is offered for one cycle once
// address and data (or the read address) have been seen valid, and the
// transfer is confirmed from the registered inputs a cycle later. The access
// then goes to the core domain behind a request toggle, with its fields held
// until the core domain answers with its own toggle. A read taken at the same
// edge as a write is sent on once the write has been answered.

module ct_axil (
  input  logic        axi_clk,
  input  logic        axi_reset,
  input  logic        core_busy,

  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [11:2] axil_awaddr,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  output logic [1:0]  axil_bresp,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  input  logic [11:2] axil_araddr,
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,

  output logic        request_toggle,
  output logic        request_write,
  output logic [11:2] request_address,
  output logic [31:0] request_wdata,
  output logic [3:0]  request_wstrb,
  input  logic        answer_toggle,
  input  logic        answer_error,
  input  logic [31:0] answer_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    OFFER,
    TAKE,
    WAIT
  } state_t;

  state_t      state;
  logic        aw_valid_in;
  logic [11:2] aw_address_in;
  logic        w_valid_in;
  logic [31:0] w_data_in;
  logic [3:0]  w_strobe_in;
  logic        ar_valid_in;
  logic [11:2] ar_address_in;
  logic        core_busy_seen;
  logic        write_offered;
  logic        read_offered;
  logic        read_queued;
  logic [11:2] read_queued_address;
  logic        write_error;
  logic        read_error;
  logic        write_pair_valid;
  logic        offer;
  logic        write_taken;
  logic        read_taken;
  logic        answered;
  logic        write_answer;
  logic        read_answer;

  // input registers
  always_ff @(posedge axi_clk) begin
    aw_valid_in <= axil_awvalid;
    aw_address_in <= axil_awaddr;
    w_valid_in <= axil_wvalid;
    w_data_in <= axil_wdata;
    w_strobe_in <= axil_wstrb;
    ar_valid_in <= axil_arvalid;
    ar_address_in <= axil_araddr;
  end

  // core reset and memory clear, as seen from this domain
  always_ff @(posedge axi_clk)
    core_busy_seen <= core_busy;

  assign write_pair_valid = aw_valid_in & w_valid_in;
  assign offer = !core_busy_seen & !axil_bvalid & !axil_rvalid & (write_pair_valid | ar_valid_in);
  assign write_taken = write_offered & write_pair_valid;
  assign read_taken = read_offered & ar_valid_in;
  assign answered = answer_toggle == request_toggle;
  assign write_answer = state == WAIT & answered & request_write;
  assign read_answer = state == WAIT & answered & !request_write;

  // access sequence
  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      state <= IDLE;
      axil_awready <= 1'b0;
      axil_arready <= 1'b0;
      request_toggle <= 1'b0;
      read_queued <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          write_offered <= write_pair_valid;
          read_offered <= ar_valid_in;
          if (offer) begin
            axil_awready <= write_pair_valid;
            axil_arready <= ar_valid_in;
            state <= OFFER;
          end
        end

        OFFER: begin
          axil_awready <= 1'b0;
          axil_arready <= 1'b0;
          state <= TAKE;
        end

        TAKE: begin
          if (write_taken | read_taken) begin
            request_toggle <= ~request_toggle;
            request_write <= write_taken;
            request_address <= write_taken ? aw_address_in : ar_address_in;
            request_wdata <= w_data_in;
            request_wstrb <= w_strobe_in;
            read_queued <= write_taken & read_taken;
            read_queued_address <= ar_address_in;
            state <= WAIT;
          end else begin
            state <= IDLE;
          end
        end

        WAIT: begin
          if (answered & read_queued) begin
            request_toggle <= ~request_toggle;
            request_write <= 1'b0;
            request_address <= read_queued_address;
            read_queued <= 1'b0;
          end else if (answered) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Each ready drives only its own channel's load enable, so a response
  // stays offered until it is taken and is never offered twice.
  always_ff @(posedge axi_clk)
    if (axi_reset)
      axil_bvalid <= 1'b0;
    else if (!axil_bvalid | axil_bready)
      axil_bvalid <= write_answer;

  always_ff @(posedge axi_clk)
    if (!axil_bvalid | axil_bready)
      write_error <= answer_error;

  always_ff @(posedge axi_clk)
    if (axi_reset)
      axil_rvalid <= 1'b0;
    else if (!axil_rvalid | axil_rready)
      axil_rvalid <= read_answer;

  always_ff @(posedge axi_clk)
    if (!axil_rvalid | axil_rready) begin
      read_error <= answer_error;
      axil_rdata <= answer_rdata;
    end

  // OKAY or SLVERR
  assign axil_bresp = {write_error, 1'b0};
  assign axil_rresp = {read_error, 1'b0};

  assign axil_wready = axil_awready;

endmodule
