// Namangan-TCF derivative tcf28: the cluster finder at 28 pads per lane
//
// The block of tcf_top with PADS_PER_LANE set to 28, under a name of its own so
// that one library can hold the views of both blocks. Its ports are exactly
// those of tcf_top.
module tcf28_top (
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

  tcf_top #(
    .PADS_PER_LANE(28)
  ) u_tcf (
    .fe0_sample     (fe0_sample),
    .fe0_valid      (fe0_valid),
    .fe0_bin_start  (fe0_bin_start),
    .fe1_sample     (fe1_sample),
    .fe1_valid      (fe1_valid),
    .fe1_bin_start  (fe1_bin_start),
    .fe2_sample     (fe2_sample),
    .fe2_valid      (fe2_valid),
    .fe2_bin_start  (fe2_bin_start),
    .fe3_sample     (fe3_sample),
    .fe3_valid      (fe3_valid),
    .fe3_bin_start  (fe3_bin_start),
    .cluster_data   (cluster_data),
    .cluster_valid  (cluster_valid),
    .cluster_ready  (cluster_ready),
    .tracklet_data  (tracklet_data),
    .tracklet_valid (tracklet_valid),
    .tracklet_ready (tracklet_ready),
    .axi_awaddr     (axi_awaddr),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_bresp      (axi_bresp),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_araddr     (axi_araddr),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .clk_core       (clk_core),
    .clk_axi        (clk_axi),
    .rst_core_n     (rst_core_n),
    .rst_axi_n      (rst_axi_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .mbist_start    (mbist_start),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail)
  );

endmodule
