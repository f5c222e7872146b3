// Namangan-TCF: cluster finder with space-charge correction and tracklet builder
module tcf_top
  import tcf_pkg::*;
#(
  parameter int PADS_PER_LANE = 20
) (
  // Front end
  input  logic [9:0]  fe0_sample,
  input  logic        fe0_valid,
  input  logic        fe0_bin_start,
  input  logic [9:0]  fe1_sample,
  input  logic        fe1_valid,
  input  logic        fe1_bin_start,
  input  logic [9:0]  fe2_sample,
  input  logic        fe2_valid,
  input  logic        fe2_bin_start,
  input  logic [9:0]  fe3_sample,
  input  logic        fe3_valid,
  input  logic        fe3_bin_start,

  // Output streams
  output logic [63:0] cluster_data,
  output logic        cluster_valid,
  input  logic        cluster_ready,
  output logic [63:0] tracklet_data,
  output logic        tracklet_valid,
  input  logic        tracklet_ready,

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

  // Clocks, resets and test
  input  logic        clk_core,
  input  logic        clk_axi,
  input  logic        rst_core_n,
  input  logic        rst_axi_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        mbist_start,
  output logic        mbist_done,
  output logic        mbist_fail
);

  localparam int LANE_QUEUE_DEPTH = lane_queue_depth(PADS_PER_LANE);

  // Resets
  logic core_sync_n;
  logic core_reset_request;
  logic core_reset_active;
  logic core_rst_n;
  logic axi_rst_n;
  logic axi_core_hold;

  tcf_reset_sync u_core_reset_sync (
    .clk        (clk_core),
    .rst_pin_n  (rst_core_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_sync_n)
  );

  assign core_reset_request = ~core_sync_n;

  tcf_core_reset u_core_reset (
    .clk                (clk_core),
    .core_reset_request (core_reset_request),
    .axi_core_hold      (axi_core_hold),
    .test_mode          (test_mode),
    .rst_pin_n          (rst_core_n),
    .core_rst_n         (core_rst_n),
    .core_reset_active  (core_reset_active)
  );

  tcf_reset_sync u_axi_reset_sync (
    .clk        (clk_axi),
    .rst_pin_n  (rst_axi_n),
    .test_mode  (test_mode),
    .rst_sync_n (axi_rst_n)
  );

  // Core reset copies
  // Every region takes the core reset from a copy register of its own, so that
  // the recovery paths start close to the registers they reach.
  logic queue_rst_n;
  logic correction_rst_n;
  logic map_rst_n;
  logic tracklet_rst_n;
  logic control_rst_n;

  tcf_reset_copy u_queue_reset (
    .clk        (clk_core),
    .core_rst_n (core_rst_n),
    .rst_pin_n  (rst_core_n),
    .test_mode  (test_mode),
    .rst_copy_n (queue_rst_n)
  );

  tcf_reset_copy u_correction_reset (
    .clk        (clk_core),
    .core_rst_n (core_rst_n),
    .rst_pin_n  (rst_core_n),
    .test_mode  (test_mode),
    .rst_copy_n (correction_rst_n)
  );

  tcf_reset_copy u_map_reset (
    .clk        (clk_core),
    .core_rst_n (core_rst_n),
    .rst_pin_n  (rst_core_n),
    .test_mode  (test_mode),
    .rst_copy_n (map_rst_n)
  );

  tcf_reset_copy u_tracklet_reset (
    .clk        (clk_core),
    .core_rst_n (core_rst_n),
    .rst_pin_n  (rst_core_n),
    .test_mode  (test_mode),
    .rst_copy_n (tracklet_rst_n)
  );

  tcf_reset_copy u_control_reset (
    .clk        (clk_core),
    .core_rst_n (core_rst_n),
    .rst_pin_n  (rst_core_n),
    .test_mode  (test_mode),
    .rst_copy_n (control_rst_n)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Configuration and control
  logic             run;
  logic [3:0][9:0]  threshold;
  logic [3:0][7:0]  radial;
  logic [6:0]       pad_window;
  logic [6:0]       time_window;
  logic [4:0]       span;
  logic             counter_clear;
  logic             drained;
  logic             idle;
  logic             flush;
  logic             run_start;
  logic             arm;
  logic             bist_clear;

  // Lanes, push pipelines and lane queues
  logic [9:0]       fe_sample [4];
  logic [3:0]       fe_valid;
  logic [3:0]       fe_bin_start;
  logic [3:0]       lane_window_valid;
  window_t          lane_window [4];
  logic [3:0]       lane_stopped;
  logic [3:0]       lane_waiting;
  logic [3:0]       lane_mid_bin;
  logic [15:0]      lane_time_bin [4];
  logic [3:0][15:0] bin_errors;
  logic [3:0]       push_valid;
  window_t          push_window [4];
  logic [3:0]       push_busy;
  logic [3:0]       head_valid;
  window_t          head_window [4];
  logic [3:0]       pop;
  logic [3:0][15:0] overflows;

  assign fe_sample = '{fe0_sample, fe1_sample, fe2_sample, fe3_sample};
  assign fe_valid = {fe3_valid, fe2_valid, fe1_valid, fe0_valid};
  assign fe_bin_start = {fe3_bin_start, fe2_bin_start, fe1_bin_start, fe0_bin_start};

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic lane_rst_n;

    tcf_reset_copy u_lane_reset (
      .clk        (clk_core),
      .core_rst_n (core_rst_n),
      .rst_pin_n  (rst_core_n),
      .test_mode  (test_mode),
      .rst_copy_n (lane_rst_n)
    );

    tcf_lane #(
      .P (PADS_PER_LANE)
    ) u_lane (
      .clk           (clk_core),
      .rst_n         (lane_rst_n),
      .scan_en       (scan_en),
      .sample        (fe_sample[lane]),
      .sample_valid  (fe_valid[lane]),
      .bin_start     (fe_bin_start[lane]),
      .run           (run),
      .start         (run_start),
      .arm           (arm),
      .threshold     (threshold[lane]),
      .clear         (bist_clear),
      .counter_clear (counter_clear),
      .window_valid  (lane_window_valid[lane]),
      .window        (lane_window[lane]),
      .stopped       (lane_stopped[lane]),
      .waiting       (lane_waiting[lane]),
      .mid_bin       (lane_mid_bin[lane]),
      .time_bin      (lane_time_bin[lane]),
      .bin_errors    (bin_errors[lane])
    );

    tcf_push_pipeline #(
      .WIDTH  ($bits(window_t)),
      .STAGES (PUSH_STAGES)
    ) u_push (
      .clk       (clk_core),
      .rst_n     (lane_rst_n),
      .clear     (bist_clear),
      .in_valid  (lane_window_valid[lane]),
      .in_data   (lane_window[lane]),
      .out_valid (push_valid[lane]),
      .out_data  (push_window[lane]),
      .busy      (push_busy[lane])
    );

    tcf_lane_queue #(
      .DEPTH (LANE_QUEUE_DEPTH)
    ) u_queue (
      .clk           (clk_core),
      .rst_n         (queue_rst_n),
      .scan_en       (scan_en),
      .clear         (bist_clear),
      .counter_clear (counter_clear),
      .push          (push_valid[lane]),
      .push_window   (push_window[lane]),
      .head_valid    (head_valid[lane]),
      .head_window   (head_window[lane]),
      .pop           (pop[lane]),
      .overflows     (overflows[lane])
    );
  end

  tcf_run_control u_run_control (
    .clk          (clk_core),
    .rst_n        (control_rst_n),
    .run          (run),
    .drained      (drained),
    .lane_waiting (lane_waiting),
    .lane_mid_bin (lane_mid_bin),
    .start        (run_start),
    .arm          (arm)
  );

  // Arbiter and centroid
  logic       grant_valid;
  logic [1:0] grant_lane;
  window_t    grant_window;
  logic       arbiter_busy;
  logic       credit_return;
  logic       centroid_valid;
  centroid_t  centroid;
  logic       centroid_busy;

  tcf_arbiter #(
    .CREDITS (CLUSTER_QUEUE_DEPTH)
  ) u_arbiter (
    .clk           (clk_core),
    .rst_n         (correction_rst_n),
    .head_valid    (head_valid),
    .head_window   (head_window),
    .credit_return (credit_return),
    .pop           (pop),
    .grant_valid   (grant_valid),
    .grant_lane    (grant_lane),
    .grant_window  (grant_window),
    .busy          (arbiter_busy)
  );

  tcf_centroid u_centroid (
    .clk       (clk_core),
    .rst_n     (correction_rst_n),
    .in_valid  (grant_valid),
    .in_lane   (grant_lane),
    .in_window (grant_window),
    .out_valid (centroid_valid),
    .out       (centroid),
    .busy      (centroid_busy)
  );

  // Space-charge correction
  logic                address_valid;
  logic [7:0][7:0]     bank_addr;
  map_weight_t         weight;
  map_point_t          point;
  displacement_t [7:0] corner;
  logic                load_valid;
  logic                load_write;
  logic [10:0]         load_node;
  displacement_t       load_wdata;
  logic                load_rvalid;
  displacement_t       load_rdata;
  logic                map_busy;
  bist_bus_t           bist;
  logic [7:0]          map_bist_fail;
  logic                displacement_valid;
  displacement_t       displacement;
  logic                interpolator_busy;
  logic                corrected_valid;
  logic [63:0]         corrected_cluster;
  logic [1:0]          corrected_lane;
  logic [13:0]         corrected_pad;
  logic [23:0]         corrected_time;
  logic [7:0]          corrected_bin;

  tcf_map_address u_map_address (
    .clk        (clk_core),
    .rst_n      (correction_rst_n),
    .in_valid   (centroid_valid),
    .in         (centroid),
    .radial     (radial),
    .out_valid  (address_valid),
    .bank_addr  (bank_addr),
    .out_weight (weight),
    .out_point  (point)
  );

  tcf_map_memory u_map (
    .clk         (clk_core),
    .rst_n       (map_rst_n),
    .scan_en     (scan_en),
    .read_valid  (address_valid),
    .bank_addr   (bank_addr),
    .read_data   (corner),
    .load_valid  (load_valid),
    .load_write  (load_write),
    .load_node   (load_node),
    .load_wdata  (load_wdata),
    .load_rvalid (load_rvalid),
    .load_rdata  (load_rdata),
    .busy        (map_busy),
    .bist        (bist),
    .bist_fail   (map_bist_fail)
  );

  tcf_interpolator u_interpolator (
    .clk              (clk_core),
    .rst_n            (correction_rst_n),
    .in_valid         (address_valid),
    .in_weight        (weight),
    .corner           (corner),
    .out_valid        (displacement_valid),
    .out_displacement (displacement),
    .busy             (interpolator_busy)
  );

  tcf_corrector u_corrector (
    .clk             (clk_core),
    .rst_n           (correction_rst_n),
    .centroid_valid  (centroid_valid),
    .in_point        (point),
    .in_valid        (displacement_valid),
    .in_displacement (displacement),
    .out_valid       (corrected_valid),
    .out_cluster     (corrected_cluster),
    .out_lane        (corrected_lane),
    .out_pad         (corrected_pad),
    .out_time        (corrected_time),
    .out_bin         (corrected_bin)
  );

  // Cluster queue
  logic cluster_empty;

  tcf_stream_fifo #(
    .WIDTH (64),
    .DEPTH (CLUSTER_QUEUE_DEPTH)
  ) u_cluster_queue (
    .clk       (clk_core),
    .rst_n     (correction_rst_n),
    .scan_en   (scan_en),
    .clear     (1'b0),
    .push      (corrected_valid),
    .push_data (corrected_cluster),
    .out_valid (cluster_valid),
    .out_data  (cluster_data),
    .out_ready (cluster_ready),
    .popped    (credit_return),
    .empty     (cluster_empty)
  );

  // Tracklet builder
  logic        builder_empty;
  logic [15:0] seeds_dropped;
  logic [15:0] tracklet_overflows;
  logic [3:0]  buffer_bist_fail;

  tcf_tracklet_builder #(
    .PADS (PADS_PER_LANE)
  ) u_tracklet (
    .clk                (clk_core),
    .rst_n              (tracklet_rst_n),
    .scan_en            (scan_en),
    .clear              (bist_clear),
    .flush              (flush),
    .point_valid        (corrected_valid),
    .point_lane         (corrected_lane),
    .point_pad          (corrected_pad[13:4]),
    .point_time         (corrected_time[17:4]),
    .point_bin          (corrected_bin),
    .front_bin          (lane_time_bin[0][7:0]),
    .pad_window         (pad_window),
    .time_window        (time_window),
    .span               (span),
    .counter_clear      (counter_clear),
    .tracklet_ready     (tracklet_ready),
    .tracklet_valid     (tracklet_valid),
    .tracklet_data      (tracklet_data),
    .empty              (builder_empty),
    .seeds_dropped      (seeds_dropped),
    .tracklet_overflows (tracklet_overflows),
    .bist               (bist),
    .bist_fail          (buffer_bist_fail)
  );

  // AXI slave and registers
  logic        axi_phase;
  logic        req_valid;
  logic        req_tag;
  logic        req_write;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;
  logic [3:0]  req_wstrb;
  logic        rsp_tag;
  logic        rsp_error;
  logic [31:0] rsp_rdata;
  logic        core_busy;
  logic        mbist_busy;
  logic        upstream_busy;

  tcf_axi_slave u_axi_slave (
    .clk_axi            (clk_axi),
    .rst_axi_n          (axi_rst_n),
    .axi_awaddr         (axi_awaddr),
    .axi_awvalid        (axi_awvalid),
    .axi_awready        (axi_awready),
    .axi_wdata          (axi_wdata),
    .axi_wstrb          (axi_wstrb),
    .axi_wvalid         (axi_wvalid),
    .axi_wready         (axi_wready),
    .axi_bresp          (axi_bresp),
    .axi_bvalid         (axi_bvalid),
    .axi_bready         (axi_bready),
    .axi_araddr         (axi_araddr),
    .axi_arvalid        (axi_arvalid),
    .axi_arready        (axi_arready),
    .axi_rdata          (axi_rdata),
    .axi_rresp          (axi_rresp),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (axi_rready),
    .axi_phase          (axi_phase),
    .req_valid          (req_valid),
    .req_tag            (req_tag),
    .req_write          (req_write),
    .req_addr           (req_addr),
    .req_wdata          (req_wdata),
    .req_wstrb          (req_wstrb),
    .rsp_tag            (rsp_tag),
    .rsp_error          (rsp_error),
    .rsp_rdata          (rsp_rdata),
    .core_busy          (core_busy),
    .core_reset_request (core_reset_request),
    .core_reset_active  (core_reset_active),
    .axi_core_hold      (axi_core_hold)
  );

  // Everything between the lanes and the builder
  assign upstream_busy = |{lane_window_valid, push_busy, head_valid, arbiter_busy, centroid_busy,
                           address_valid, interpolator_busy, corrected_valid};

  tcf_config u_config (
    .clk                (clk_core),
    .rst_n              (control_rst_n),
    .axi_phase          (axi_phase),
    .req_valid          (req_valid),
    .req_tag            (req_tag),
    .req_write          (req_write),
    .req_addr           (req_addr),
    .req_wdata          (req_wdata),
    .req_wstrb          (req_wstrb),
    .rsp_tag            (rsp_tag),
    .rsp_error          (rsp_error),
    .rsp_rdata          (rsp_rdata),
    .core_busy          (core_busy),
    .lanes_stopped      (&lane_stopped),
    .upstream_busy      (upstream_busy),
    .downstream_empty   (builder_empty & cluster_empty),
    .mbist_busy         (mbist_busy),
    .mbist_done         (mbist_done),
    .mbist_fail         (mbist_fail),
    .map_busy           (map_busy),
    .time_bin           (lane_time_bin[0]),
    .overflows          (overflows),
    .bin_errors         (bin_errors),
    .seeds_dropped      (seeds_dropped),
    .tracklet_overflows (tracklet_overflows),
    .run                (run),
    .threshold          (threshold),
    .radial             (radial),
    .pad_window         (pad_window),
    .time_window        (time_window),
    .span               (span),
    .counter_clear      (counter_clear),
    .load_valid         (load_valid),
    .load_write         (load_write),
    .load_node          (load_node),
    .load_wdata         (load_wdata),
    .load_rvalid        (load_rvalid),
    .load_rdata         (load_rdata),
    .drained            (drained),
    .idle               (idle),
    .flush              (flush)
  );

  // Memory BIST
  tcf_mbist u_mbist (
    .clk       (clk_core),
    .rst_n     (control_rst_n),
    .start     (mbist_start),
    .allowed   (idle),
    .fail_bits ({buffer_bist_fail, map_bist_fail}),
    .bist      (bist),
    .busy      (mbist_busy),
    .done      (mbist_done),
    .fail      (mbist_fail),
    .clear     (bist_clear)
  );

endmodule
