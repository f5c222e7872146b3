// Lane queue at the spine
//
// The queue holds the windows of one lane between its push pipeline and the arbiter. The arbiter
// sees the true occupancy in the same cycle and pops with its grant, so a pop frees a place for a
// push in that cycle. A push that finds the queue full is dropped and counted.
module tcf_lane_queue
  import tcf_pkg::*;
#(
  parameter int DEPTH = 9
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        counter_clear,
  input  logic        push,
  input  window_t     push_window,
  output logic        head_valid,
  output window_t     head_window,
  input  logic        pop,
  output logic [15:0] overflows
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);
  localparam logic [POINTER_WIDTH-1:0] LAST = POINTER_WIDTH'(DEPTH - 1);

  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0]   count;
  logic                     full;
  logic                     write;
  logic                     dropped;

  assign full = count == COUNT_WIDTH'(DEPTH);
  assign write = push & (!full | pop);
  assign dropped = push & full & !pop;
  assign head_valid = count != '0;

  // Pointers and occupancy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else if (clear) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer == LAST ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer == LAST ? '0 : read_pointer + 1'b1;
      end
      if (write & !pop) begin
        count <= count + 1'b1;
      end else if (pop & !write) begin
        count <= count - 1'b1;
      end

      // The arbiter grants only a queue that holds a window.
      pop_needs_window: assert (!pop | head_valid);
    end
  end

  // Storage, each entry clocked only when written
  window_t entries [DEPTH];

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic    entry_clock;
    window_t data;

    tcf_clock_gate u_gate (
      .clk     (clk),
      .enable  (write & write_pointer == POINTER_WIDTH'(entry)),
      .scan_en (scan_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      data <= push_window;
    end

    assign entries[entry] = data;
  end

  // Read mux over the entries only, so that no pointer value reads past the end
  always_comb begin
    head_window = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (read_pointer == POINTER_WIDTH'(entry)) begin
        head_window = entries[entry];
      end
    end
  end

  // Overflow counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflows <= '0;
    end else if (counter_clear) begin
      overflows <= '0;
    end else if (dropped & ~&overflows) begin
      overflows <= overflows + 1'b1;
    end
  end

endmodule
