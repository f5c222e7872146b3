// Space-charge map: eight banks and the map load port
//
// Node (r, p, d) lives in bank {r[0], p[0], d[0]} at address {r[2:1], p[3:1], d[3:1]}, so the
// eight corners of a cell are read together, one from each bank. A load from the configuration
// is registered here at the spine and then enters the one bank that holds its node, through the
// same bank address register as the pipeline reads. Load read data returns five cycles after the
// request.
module tcf_map_memory
  import tcf_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                read_valid,
  input  logic [7:0][7:0]     bank_addr,
  output displacement_t [7:0] read_data,
  input  logic                load_valid,
  input  logic                load_write,
  input  logic [10:0]         load_node,
  input  displacement_t       load_wdata,
  output logic                load_rvalid,
  output displacement_t       load_rdata,
  output logic                busy,
  input  bist_bus_t           bist,
  output logic [7:0]          bist_fail
);

  // Load request at the spine
  // The write data stays in this register until the next request and drives every bank's data
  // pins directly, which is why requests must be at least two cycles apart.
  logic          request_valid;
  logic          request_write;
  logic [2:0]    request_bank;
  logic [7:0]    request_addr;
  displacement_t request_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= load_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (load_valid) begin
      request_write <= load_write;
      request_bank <= {load_node[8], load_node[4], load_node[0]};
      request_addr <= {load_node[10:9], load_node[7:5], load_node[3:1]};
      request_data <= load_wdata;
    end
  end

  // Banks
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    tcf_map_bank #(
      .BANK (bank)
    ) u_bank (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .read_valid (read_valid),
      .read_addr  (bank_addr[bank]),
      .load_valid (request_valid),
      .load_write (request_write),
      .load_bank  (request_bank),
      .load_addr  (request_addr),
      .load_data  (request_data),
      .read_data  (read_data[bank]),
      .bist       (bist),
      .bist_fail  (bist_fail[bank])
    );
  end

  // Load reads through the bank address register, the SRAM and the capture register
  logic       access_valid;
  logic       access_read;
  logic       sram_read;
  logic       capture_read;
  logic [2:0] access_bank;
  logic [2:0] sram_bank;
  logic [2:0] capture_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      access_read <= 1'b0;
      sram_read <= 1'b0;
      capture_read <= 1'b0;
      load_rvalid <= 1'b0;
    end else begin
      access_valid <= request_valid;
      access_read <= request_valid & !request_write;
      sram_read <= access_read;
      capture_read <= sram_read;
      load_rvalid <= capture_read;
    end
  end

  always_ff @(posedge clk) begin
    access_bank <= request_bank;
    sram_bank <= access_bank;
    capture_bank <= sram_bank;
    if (capture_read) begin
      load_rdata <= read_data[capture_bank];
    end
  end

  assign busy = request_valid | access_valid | sram_read | capture_read;

  // Requests at least two cycles apart
  always_ff @(posedge clk) begin
    if (rst_n) begin
      load_spacing: assert (!(load_valid & request_valid));
    end
  end

endmodule
