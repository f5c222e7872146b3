// One point buffer of the tracklet builder
//
// Port A of the two-port SRAM writes points and, in cycles without a write, serves the reads of the
// row's pointer advancer. Port B serves the seed loader or the search stage. Each port has its own
// registers at the macro and its own capture register, so a read returns its word three cycles after
// the request. A local register drives the BIST pins, writing on port A and reading on port B, and the
// captured BIST reads are compared here against the march pattern into a sticky fail bit.
module tcf_point_buffer
  import tcf_pkg::*;
#(
  parameter bit PORT_A_READS = 1'b1
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          write_valid,
  input  logic [7:0]    write_address,
  input  buffer_entry_t write_data,
  input  logic          a_read_valid,
  input  logic [7:0]    a_read_address,
  output logic [7:0]    a_read_bin,
  input  logic          b_read_valid,
  input  logic [7:0]    b_read_address,
  output buffer_entry_t b_read_data,
  input  bist_bus_t     bist,
  output logic          bist_fail
);

  // Port registers at the macro
  logic          sram_write;
  logic          sram_a_read;
  logic          sram_b_read;
  logic          a_access;
  logic [7:0]    a_address;
  logic [7:0]    sram_a_address;
  buffer_entry_t sram_write_data;
  logic [7:0]    sram_b_address;
  logic          a_clock;
  logic          b_clock;

  assign a_access = write_valid | PORT_A_READS & a_read_valid;
  assign a_address = PORT_A_READS & !write_valid ? a_read_address : write_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_write <= 1'b0;
      sram_b_read <= 1'b0;
    end else begin
      sram_write <= write_valid;
      sram_b_read <= b_read_valid;
    end
  end

  tcf_clock_gate u_a_gate (
    .clk     (clk),
    .enable  (a_access),
    .scan_en (scan_en),
    .gclk    (a_clock)
  );

  always_ff @(posedge a_clock or negedge rst_n) begin
    if (!rst_n) begin
      sram_a_address <= '0;
      sram_write_data <= '0;
    end else begin
      sram_a_address <= a_address;
      sram_write_data <= write_data;
    end
  end

  tcf_clock_gate u_b_gate (
    .clk     (clk),
    .enable  (b_read_valid),
    .scan_en (scan_en),
    .gclk    (b_clock)
  );

  always_ff @(posedge b_clock or negedge rst_n) begin
    if (!rst_n) begin
      sram_b_address <= '0;
    end else begin
      sram_b_address <= b_read_address;
    end
  end

  // Local BIST port register
  logic       bist_enable;
  logic       bist_write;
  logic       bist_read;
  logic       bist_check;
  logic       bist_pattern;
  logic [7:0] bist_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_enable <= 1'b0;
      bist_write <= 1'b0;
      bist_read <= 1'b0;
      bist_check <= 1'b0;
      bist_pattern <= 1'b0;
      bist_address <= '0;
    end else begin
      bist_enable <= bist.en;
      bist_write <= bist.men & bist.write;
      bist_read <= bist.men & bist.read;
      bist_check <= bist.read & bist.check;
      bist_pattern <= bist.data;
      bist_address <= bist.addr;
    end
  end

  // SRAM
  logic [31:0] sram_a_data;
  logic [31:0] sram_b_data;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (sram_write | sram_a_read),
    .A_WEN       (sram_write),
    .A_REN       (sram_a_read),
    .A_ADDR      (sram_a_address),
    .A_DIN       (sram_write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (sram_a_data),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_write),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  ({32{bist_pattern}}),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (sram_b_read),
    .B_WEN       (1'b0),
    .B_REN       (sram_b_read),
    .B_ADDR      (sram_b_address),
    .B_DIN       ('0),
    .B_DLY       (1'b1),
    .B_DOUT      (sram_b_data),
    .B_BM        ('0),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_enable),
    .B_BIST_MEN  (bist_read),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (bist_read),
    .B_BIST_ADDR (bist_address),
    .B_BIST_DIN  ('0),
    .B_BIST_BM   ('0)
  );

  // Capture registers
  // The macro's clock-to-output leaves under 1 ns of the cycle, so its data go straight into these
  // flops. A clock gate opens in the cycle after a read reached the macro.
  logic b_read_sampled;
  logic b_capture_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_read_sampled <= 1'b0;
    end else begin
      b_read_sampled <= sram_b_read | bist_read;
    end
  end

  tcf_clock_gate u_b_capture_gate (
    .clk     (clk),
    .enable  (b_read_sampled),
    .scan_en (scan_en),
    .gclk    (b_capture_clock)
  );

  always_ff @(posedge b_capture_clock) begin
    b_read_data <= sram_b_data;
  end

  // The advancer needs only the bin of an entry.
  if (PORT_A_READS) begin : g_port_a_read
    logic a_read_sampled;
    logic a_capture_clock;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sram_a_read <= 1'b0;
        a_read_sampled <= 1'b0;
      end else begin
        sram_a_read <= a_read_valid;
        a_read_sampled <= sram_a_read;
      end
    end

    tcf_clock_gate u_a_capture_gate (
      .clk     (clk),
      .enable  (a_read_sampled),
      .scan_en (scan_en),
      .gclk    (a_capture_clock)
    );

    always_ff @(posedge a_capture_clock) begin
      a_read_bin <= sram_a_data[7:0];
    end
  end else begin : g_port_a_write_only
    assign sram_a_read = 1'b0;
    assign a_read_bin = '0;
  end

  // BIST compare, aligned with the capture register
  logic check_sram;
  logic check_capture;
  logic expect_sram;
  logic expect_capture;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_sram <= 1'b0;
      check_capture <= 1'b0;
      expect_sram <= 1'b0;
      expect_capture <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      check_sram <= bist_check;
      check_capture <= check_sram;
      expect_sram <= bist_pattern;
      expect_capture <= expect_sram;
      if (bist.en & !bist_enable) begin
        bist_fail <= 1'b0;
      end else if (check_capture & b_read_data != {32{expect_capture}}) begin
        bist_fail <= 1'b1;
      end
    end
  end

  // Memory enables stay low in the cycles on either side of a change of BIST_EN.
  logic memory_enabled;

  assign memory_enabled = sram_write | sram_a_read | sram_b_read | bist_write | bist_read;

  bist_enable_rule: assert property (@(posedge clk) disable iff (!rst_n)
    $changed(bist_enable) |-> !memory_enabled & $past(!memory_enabled));

  // The macro has no same-address handling between its ports. The builder never issues a port B
  // read at the address that port A writes in the same cycle, and port A either writes or reads.
  read_not_written: assert property (@(posedge clk) disable iff (!rst_n)
    write_valid & b_read_valid |-> write_address != b_read_address);

  port_a_one_access: assert property (@(posedge clk) disable iff (!rst_n)
    !(write_valid & a_read_valid));

endmodule
