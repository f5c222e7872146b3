// Shared types and pipeline constants of the cluster finder
package tcf_pkg;

  // Lane window as pushed to the spine
  typedef struct packed {
    logic [8:0][9:0] samples;
    logic [4:0]      pad;
    logic [15:0]     bin;
    logic            late;
  } window_t;

  // Centroid output
  typedef struct packed {
    logic [1:0]         lane;
    logic [13:0]        charge;
    logic signed [13:0] pad_pos;
    logic [23:0]        time_pos;
    logic [7:0]         bin_low;
    logic               late;
  } centroid_t;

  // Broadcast from the BIST sequencer to every SRAM wrapper
  typedef struct packed {
    logic       en;
    logic       men;
    logic       write;
    logic       read;
    logic [7:0] addr;
    logic       data;
    logic       check;
  } bist_bus_t;

  // Point buffer entry: pad in 1/16 pad, time in 1/16 bin modulo 2^14, uncorrected bin modulo 256
  typedef struct packed {
    logic [9:0]  pad;
    logic [13:0] timestamp;
    logic [7:0]  bin;
  } buffer_entry_t;

  // Bins between a seed and the front end beyond the link span, for the pipeline and the lane skew
  localparam int LINK_LAG = 6;

  // Push pipeline from each lane to its queue at the spine
  localparam int PUSH_STAGES = 3;

  // Credit return from the cluster queue to the arbiter
  localparam int CREDIT_RETURN_STAGES = 2;

  // Centroid output register to corrected point
  localparam int CORRECTION_LATENCY = 11;

  // Centroid and space-charge correction

  // Arbiter output register to centroid output register
  localparam int CENTROID_LATENCY = 10;

  // Map word and interpolated displacement, units 1/256 row node, pad and bin
  typedef struct packed {
    logic signed [15:0] dt;
    logic signed [15:0] dp;
    logic signed [15:0] dr;
  } displacement_t;

  // Map cell fractions (1/32 node) and the parity of each lower corner
  typedef struct packed {
    logic [4:0] row_frac;
    logic [4:0] pad_frac;
    logic [4:0] drift_frac;
    logic       row_swap;
    logic       pad_swap;
    logic       drift_swap;
  } map_weight_t;

  // Centroid carried beside the map read, with the clamped radial position
  typedef struct packed {
    logic [1:0]         lane;
    logic [13:0]        charge;
    logic [7:0]         row;
    logic signed [13:0] pad_pos;
    logic [23:0]        time_pos;
    logic [7:0]         bin_low;
  } map_point_t;

  // Front end

  // Lane queue depth, ceil((P + 2) / 4) + 1 windows
  function automatic int lane_queue_depth(input int pads);
    return (pads + 5) / 4 + 1;
  endfunction

  // Cluster queue and its credits

  // A grant reaches the cluster queue after the arbiter register, the centroid,
  // the correction and the queue's own write: N = 1 + 10 + 11 + 1 = 23.
  localparam int GRANT_TO_QUEUE = CENTROID_LATENCY + CORRECTION_LATENCY + 2;
  localparam int CLUSTER_QUEUE_DEPTH = GRANT_TO_QUEUE + CREDIT_RETURN_STAGES + 1;

endpackage
