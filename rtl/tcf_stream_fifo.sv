// Output stream queue
//
// The queue drives a valid/ready stream from its output register, which holds the oldest word, and
// keeps the words behind it in DEPTH - 1 entries. A word pushed while the output register is free
// goes straight into it. Every handshake is reported as popped so that the sender can count credits,
// and the sender never pushes into a full queue.
module tcf_stream_fifo #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             clear,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready,
  output logic             popped,
  output logic             empty
);

  localparam int ENTRIES = DEPTH - 1;
  localparam int POINTER_WIDTH = $clog2(ENTRIES);
  localparam int COUNT_WIDTH = $clog2(ENTRIES + 1);
  localparam logic [POINTER_WIDTH-1:0] LAST = POINTER_WIDTH'(ENTRIES - 1);

  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0]   count;
  logic                     stored;
  logic                     load_output;
  logic                     refill;
  logic                     store;

  assign popped = out_valid & out_ready;
  assign stored = count != '0;
  assign load_output = !out_valid | out_ready;
  assign refill = load_output & stored;
  assign store = push & !(load_output & !stored);
  assign empty = !out_valid;

  // Pointers and occupancy behind the output register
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
      if (store) begin
        write_pointer <= write_pointer == LAST ? '0 : write_pointer + 1'b1;
      end
      if (refill) begin
        read_pointer <= read_pointer == LAST ? '0 : read_pointer + 1'b1;
      end
      if (store & !refill) begin
        count <= count + 1'b1;
      end else if (refill & !store) begin
        count <= count - 1'b1;
      end

      // The sender's credits keep a push from ever meeting a full queue.
      push_has_room: assert (!push | !out_valid | count != COUNT_WIDTH'(ENTRIES));
    end
  end

  // Storage, each entry clocked only when written
  logic [WIDTH-1:0] entries [ENTRIES];

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic             entry_clock;
    logic [WIDTH-1:0] data;

    tcf_clock_gate u_gate (
      .clk     (clk),
      .enable  (store & write_pointer == POINTER_WIDTH'(entry)),
      .scan_en (scan_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      data <= push_data;
    end

    assign entries[entry] = data;
  end

  // Oldest stored word, read only from existing entries
  logic [WIDTH-1:0] oldest;

  always_comb begin
    oldest = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (read_pointer == POINTER_WIDTH'(entry)) begin
        oldest = entries[entry];
      end
    end
  end

  // Output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= '0;
    end else if (clear) begin
      out_valid <= 1'b0;
    end else begin
      if (load_output) begin
        out_valid <= stored | push;
      end
      if (load_output & (stored | push)) begin
        out_data <= stored ? oldest : push_data;
      end
    end
  end

endmodule
