// One bank of the space-charge map
//
// The bank address register takes either the pipeline read or a map load and drives the SRAM.
// Read data goes from the SRAM straight into the capture register, whose clock is gated on
// the cycle after a read. A local register drives the BIST port, and the captured BIST reads
// are compared here against the march pattern into a sticky fail bit.
module tcf_map_bank
  import tcf_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          read_valid,
  input  logic [7:0]    read_addr,
  input  logic          load_valid,
  input  logic          load_write,
  input  logic [2:0]    load_bank,
  input  logic [7:0]    load_addr,
  input  displacement_t load_data,
  output displacement_t read_data,
  input  bist_bus_t     bist,
  output logic          bist_fail
);

  // Bank address register
  logic       load_select;
  logic       memory_enable;
  logic       write_enable;
  logic       read_enable;
  logic [7:0] address;

  assign load_select = load_valid & load_bank == 3'(BANK);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
      write_enable <= 1'b0;
      read_enable <= 1'b0;
    end else begin
      memory_enable <= read_valid | load_select;
      write_enable <= load_select & load_write;
      read_enable <= read_valid | load_select & !load_write;
    end
  end

  always_ff @(posedge clk) begin
    address <= load_select ? load_addr : read_addr;
  end

  // Local BIST port register
  bist_bus_t bist_port;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_port <= '0;
    end else begin
      bist_port <= bist;
    end
  end

  // SRAM
  logic [47:0] sram_data;

  RM_IHPSG13_1P_256x48_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (memory_enable),
    .A_WEN       (write_enable),
    .A_REN       (read_enable),
    .A_ADDR      (address),
    .A_DIN       (load_data),
    .A_DLY       (1'b1),
    .A_DOUT      (sram_data),
    .A_BM        ({48{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_port.en),
    .A_BIST_MEN  (bist_port.men),
    .A_BIST_WEN  (bist_port.write),
    .A_BIST_REN  (bist_port.read),
    .A_BIST_ADDR (bist_port.addr),
    .A_BIST_DIN  ({48{bist_port.data}}),
    .A_BIST_BM   ({48{1'b1}})
  );

  // Capture register
  // The SRAM's clock-to-output leaves under 1 ns of the cycle, so its data must reach these
  // flops with no logic in between. The clock gate stands in for a load enable.
  logic sram_read;
  logic capture_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_read <= 1'b0;
    end else begin
      sram_read <= memory_enable & read_enable | bist_port.men & bist_port.read;
    end
  end

  tcf_clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (sram_read),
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
      check_sram <= bist_port.read & bist_port.check;
      check_capture <= check_sram;
      expect_sram <= bist_port.data;
      expect_capture <= expect_sram;
      if (bist.en & !bist_port.en) begin
        bist_fail <= 1'b0;
      end else if (check_capture & read_data != {48{expect_capture}}) begin
        bist_fail <= 1'b1;
      end
    end
  end

  // Memory enables stay low in the cycles on either side of a change of BIST_EN at the pins.
  // Every pin register loads each cycle, so its input is the pin's value in the next cycle.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      bist_enable_rule: assert (bist.en == bist_port.en
        | !memory_enable & !bist_port.men & !(read_valid | load_select) & !bist.men);
      load_not_with_read: assert (!(read_valid & load_select));
    end
  end

endmodule
