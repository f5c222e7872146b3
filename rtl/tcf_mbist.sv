// March C- sequencer for the twelve SRAMs
//
// A rising edge of mbist_start, taken only while the block is idle, runs
// {up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)} over all
// 256 addresses on the BIST bus, one operation per cycle, which every SRAM
// wrapper registers locally and compares itself. Both memory enables are low
// for a cycle on each side of a change of the BIST enable. At the end the
// wrappers' fail bits are collected and a clear pulse empties the units
// whose storage the test overwrote.
module tcf_mbist
  import tcf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        allowed,
  input  logic [11:0] fail_bits,
  output bist_bus_t   bist,
  output logic        busy,
  output logic        done,
  output logic        fail,
  output logic        clear
);

  // A read reaches the wrappers' sticky fail bits four cycles after it leaves
  // the bus (port register, SRAM, capture, compare), so the fail bits are
  // collected three cycles after BIST_EN falls.
  localparam int DRAIN_CYCLES = 3;

  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    MARCH,
    LEAVE,
    DRAIN
  } state_t;

  // Start pin
  // The edge detector resets high so that a pin held high through reset
  // does not start a test. The rise is decoded a cycle early to keep the
  // path from the allowed input to the state registers short.
  logic start_seen;
  logic start_rise;
  logic launch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_seen <= 1'b1;
      start_rise <= 1'b0;
    end else begin
      start_seen <= start;
      start_rise <= start & !start_seen;
    end
  end

  // March position
  state_t     state;
  logic [2:0] step;
  logic [2:0] element;
  logic [7:0] address;
  logic       second;
  logic       descending;
  logic       two_ops;
  logic       element_end;
  logic       op_read;
  logic       op_data;

  assign launch = state == IDLE & start_rise & allowed;
  assign descending = element == 3'd3 | element == 3'd4;
  assign two_ops = element != 3'd0 & element != 3'd5;
  assign element_end = descending ? address == 8'd0 : address == 8'd255;

  // Elements 1 and 3 read 0 and write 1, elements 2 and 4 read 1 and write 0
  assign op_read = two_ops ? !second : element == 3'd5;
  assign op_data = (element == 3'd1 | element == 3'd3) ? second :
                   (element == 3'd2 | element == 3'd4) ? !second : 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= '0;
      element <= '0;
      address <= '0;
      second <= 1'b0;
      bist <= '0;
      busy <= 1'b0;
      done <= 1'b0;
      fail <= 1'b0;
      clear <= 1'b0;
    end else begin
      clear <= 1'b0;

      case (state)
        IDLE: begin
          if (launch) begin
            state <= ENTER;
            busy <= 1'b1;
            done <= 1'b0;
            fail <= 1'b0;
          end
        end

        // Enables low, BIST_EN up, enables low one more cycle
        ENTER: begin
          bist.en <= 1'b1;
          step <= step + 1'b1;
          if (step == 3'd1) begin
            state <= MARCH;
            element <= '0;
            address <= '0;
            second <= 1'b0;
          end
        end

        MARCH: begin
          bist.men <= 1'b1;
          bist.write <= !op_read;
          bist.read <= op_read;
          bist.check <= op_read;
          bist.addr <= address;
          bist.data <= op_data;

          if (two_ops && !second) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            if (!element_end) begin
              address <= descending ? address - 1'b1 : address + 1'b1;
            end else if (element == 3'd5) begin
              state <= LEAVE;
              step <= '0;
            end else begin
              element <= element + 1'b1;
              address <= (element == 3'd2 | element == 3'd3) ? 8'd255 : 8'd0;
            end
          end
        end

        // Enables low, BIST_EN down, enables stay low
        LEAVE: begin
          bist.men <= 1'b0;
          bist.write <= 1'b0;
          bist.read <= 1'b0;
          bist.check <= 1'b0;
          if (step == 3'd1) begin
            bist.en <= 1'b0;
            state <= DRAIN;
            step <= '0;
          end else begin
            step <= step + 1'b1;
          end
        end

        // The step count returns to zero here, so IDLE need not load it.
        DRAIN: begin
          if (step == 3'(DRAIN_CYCLES - 1)) begin
            state <= IDLE;
            step <= '0;
            busy <= 1'b0;
            done <= 1'b1;
            fail <= |fail_bits;
            clear <= 1'b1;
          end else begin
            step <= step + 1'b1;
          end
        end

        default: begin
          state <= IDLE;
          step <= '0;
        end
      endcase
    end
  end

endmodule
