// AXI4-Lite slave on clk_axi, one transfer at a time
//
// The slave raises a ready for one cycle after it has seen the matching
// valid, so every axi_* output comes from a register and a write is preferred
// over a read seen in the same cycle. A complete transfer becomes a request to
// the core, marked with a tag that differs from the core's last answer; the
// answer is in when the core's response tag equals the request tag. A core
// reset closes the readies first and ends every unanswered transfer with SLVERR.
module tcf_axi_slave (
  input  logic        clk_axi,
  input  logic        rst_axi_n,

  // AXI4-Lite
  input  logic [15:0] axi_awaddr,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  input  logic [15:0] axi_araddr,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rvalid,
  input  logic        axi_rready,

  // Request to the core
  output logic        axi_phase,
  output logic        req_valid,
  output logic        req_tag,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_wstrb,

  // Answer from the core
  input  logic        rsp_tag,
  input  logic        rsp_error,
  input  logic [31:0] rsp_rdata,
  input  logic        core_busy,

  // Core reset
  input  logic        core_reset_request,
  input  logic        core_reset_active,
  output logic        axi_core_hold
);

  typedef enum logic [2:0] {
    IDLE,
    ACCEPT,
    WAIT_ADDRESS,
    WAIT_DATA,
    ISSUE,
    WAIT_ANSWER,
    RESPOND
  } state_t;

  state_t state;
  logic   have_address;
  logic   have_data;
  logic   address_next;
  logic   data_next;
  logic   caught;
  logic   response_error;
  logic   hold_next;
  logic   in_transfer;

  // Readies close at the same edge that first sees the core reset
  assign hold_next = core_reset_request | core_reset_active;
  assign in_transfer = (state != IDLE) && (state != RESPOND);

  // Parts of the transfer held after this edge
  assign address_next = have_address | axi_awready | axi_arready;
  assign data_next = have_data | axi_wready | axi_arready;

  assign axi_bresp = {response_error, 1'b0};
  assign axi_rresp = {response_error, 1'b0};

  // Phase of the AXI clock for the core
  always_ff @(posedge clk_axi or negedge rst_axi_n) begin
    if (!rst_axi_n) begin
      axi_phase <= 1'b0;
    end else begin
      axi_phase <= ~axi_phase;
    end
  end

  // Core reset hold, set in AXI reset so that a joint reset reaches the core
  always_ff @(posedge clk_axi or negedge rst_axi_n) begin
    if (!rst_axi_n) begin
      axi_core_hold <= 1'b1;
    end else begin
      axi_core_hold <= hold_next;
    end
  end

  // Transfer sequence
  always_ff @(posedge clk_axi or negedge rst_axi_n) begin
    if (!rst_axi_n) begin
      state <= IDLE;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_arready <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_rvalid <= 1'b0;
      axi_rdata <= '0;
      response_error <= 1'b0;
      have_address <= 1'b0;
      have_data <= 1'b0;
      caught <= 1'b0;
      req_valid <= 1'b0;
      req_tag <= 1'b0;
      req_write <= 1'b0;
      req_addr <= '0;
      req_wdata <= '0;
      req_wstrb <= '0;
    end else begin
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_arready <= 1'b0;

      if (hold_next && in_transfer) begin
        caught <= 1'b1;
      end

      // Payload capture
      if (axi_awvalid && axi_awready) begin
        req_addr <= axi_awaddr;
        req_write <= 1'b1;
      end
      if (axi_wvalid && axi_wready) begin
        req_wdata <= axi_wdata;
        req_wstrb <= axi_wstrb;
      end
      if (axi_arvalid && axi_arready) begin
        req_addr <= axi_araddr;
        req_write <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (!hold_next) begin
            if (axi_awvalid || axi_wvalid) begin
              axi_awready <= axi_awvalid;
              axi_wready <= axi_wvalid;
              state <= ACCEPT;
            end else if (axi_arvalid) begin
              axi_arready <= 1'b1;
              state <= ACCEPT;
            end
          end
        end

        // A ready was high for one cycle, so its handshake is at this edge
        ACCEPT: begin
          have_address <= address_next;
          have_data <= data_next;
          if (address_next && data_next) begin
            state <= ISSUE;
          end else if (address_next) begin
            state <= WAIT_DATA;
          end else begin
            state <= WAIT_ADDRESS;
          end
        end

        WAIT_DATA: begin
          if (!hold_next && axi_wvalid) begin
            axi_wready <= 1'b1;
            state <= ACCEPT;
          end
        end

        WAIT_ADDRESS: begin
          if (!hold_next && axi_awvalid) begin
            axi_awready <= 1'b1;
            state <= ACCEPT;
          end
        end

        ISSUE: begin
          if (caught || hold_next) begin
            axi_bvalid <= req_write;
            axi_rvalid <= ~req_write;
            axi_rdata <= '0;
            response_error <= 1'b1;
            state <= RESPOND;
          end else if (!core_busy) begin
            req_valid <= 1'b1;
            req_tag <= ~rsp_tag;
            state <= WAIT_ANSWER;
          end
        end

        // An answer that comes in with the core reset still counts
        WAIT_ANSWER: begin
          if (rsp_tag == req_tag) begin
            req_valid <= 1'b0;
            axi_bvalid <= req_write;
            axi_rvalid <= ~req_write;
            axi_rdata <= rsp_rdata;
            response_error <= rsp_error;
            state <= RESPOND;
          end else if (hold_next) begin
            req_valid <= 1'b0;
            axi_bvalid <= req_write;
            axi_rvalid <= ~req_write;
            axi_rdata <= '0;
            response_error <= 1'b1;
            state <= RESPOND;
          end
        end

        RESPOND: begin
          if ((axi_bvalid && axi_bready) || (axi_rvalid && axi_rready)) begin
            axi_bvalid <= 1'b0;
            axi_rvalid <= 1'b0;
            have_address <= 1'b0;
            have_data <= 1'b0;
            caught <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
