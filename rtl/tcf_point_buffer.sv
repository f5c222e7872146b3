// One point buffer of the tracklet builder
//
// Port A of the two-port SRAM writes and port B reads, each behind its own registers at the macro,
// and the read data land in a capture register, so a read returns its word three cycles after the
// request. A local register drives the BIST pins, writing on port A and reading on port B, and the
// captured BIST reads are compared here against the march pattern into a sticky fail bit.
module tcf_point_buffer
  import tcf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write_valid,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_valid,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data,
  input  bist_bus_t   bist,
  output logic        bist_fail
);

  // Port registers at the macro
  logic        sram_write;
  logic        sram_read;
  logic [7:0]  sram_write_address;
  logic [31:0] sram_write_data;
  logic [7:0]  sram_read_address;
  logic        write_clock;
  logic        read_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_write <= 1'b0;
      sram_read <= 1'b0;
    end else begin
      sram_write <= write_valid;
      sram_read <= read_valid;
    end
  end

  tcf_clock_gate u_write_gate (
    .clk     (clk),
    .enable  (write_valid),
    .scan_en (scan_en),
    .gclk    (write_clock)
  );

  always_ff @(posedge write_clock or negedge rst_n) begin
    if (!rst_n) begin
      sram_write_address <= '0;
      sram_write_data <= '0;
    end else begin
      sram_write_address <= write_address;
      sram_write_data <= write_data;
    end
  end

  tcf_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (read_valid),
    .scan_en (scan_en),
    .gclk    (read_clock)
  );

  always_ff @(posedge read_clock or negedge rst_n) begin
    if (!rst_n) begin
      sram_read_address <= '0;
    end else begin
      sram_read_address <= read_address;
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
  logic [31:0] sram_data;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (sram_write),
    .A_WEN       (sram_write),
    .A_REN       (1'b0),
    .A_ADDR      (sram_write_address),
    .A_DIN       (sram_write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (),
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
    .B_MEN       (sram_read),
    .B_WEN       (1'b0),
    .B_REN       (sram_read),
    .B_ADDR      (sram_read_address),
    .B_DIN       ('0),
    .B_DLY       (1'b1),
    .B_DOUT      (sram_data),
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

  // Capture register
  // The macro's clock-to-output leaves under 1 ns of the cycle, so its data go straight into these
  // flops. The clock gate opens in the cycle after a read reached the macro.
  logic read_sampled;
  logic capture_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_sampled <= 1'b0;
    end else begin
      read_sampled <= sram_read | bist_read;
    end
  end

  tcf_clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (read_sampled),
    .scan_en (scan_en),
    .gclk    (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    read_data <= sram_data;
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
      end else if (check_capture & read_data != {32{expect_capture}}) begin
        bist_fail <= 1'b1;
      end
    end
  end

  // Memory enables stay low in the cycles on either side of a change of BIST_EN.
  logic memory_enabled;

  assign memory_enabled = sram_write | sram_read | bist_write | bist_read;

  bist_enable_rule: assert property (@(posedge clk) disable iff (!rst_n)
    $changed(bist_enable) |-> !memory_enabled & $past(!memory_enabled));

  // The macro has no same-address handling between its ports.
  read_not_written: assert property (@(posedge clk) disable iff (!rst_n)
    sram_write & sram_read |-> sram_write_address != sram_read_address);

endmodule
