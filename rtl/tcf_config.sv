// Configuration and status registers on clk_core
//
// A request from the AXI slave is taken in the first core cycle of an AXI
// cycle, decoded in the next cycle and answered by copying its tag to the
// response tag, which the slave sees at its next edge. Map window accesses go
// through the map load port and are allowed only while the block is idle, and
// a node reaches its bank when the high word follows a low word of the same
// node. The drained, idle and flush states are built here from the registered
// status of the units.
module tcf_config (
  input  logic              clk,
  input  logic              rst_n,

  // Request from the AXI slave
  input  logic              axi_phase,
  input  logic              req_valid,
  input  logic              req_tag,
  input  logic              req_write,
  input  logic [15:0]       req_addr,
  input  logic [31:0]       req_wdata,
  input  logic [3:0]        req_wstrb,
  output logic              rsp_tag,
  output logic              rsp_error,
  output logic [31:0]       rsp_rdata,
  output logic              core_busy,

  // Unit status
  input  logic              lanes_stopped,
  input  logic              upstream_busy,
  input  logic              downstream_empty,
  input  logic              mbist_busy,
  input  logic              mbist_done,
  input  logic              mbist_fail,
  input  logic              map_busy,

  // Counters
  input  logic [15:0]       time_bin,
  input  logic [3:0][15:0]  overflows,
  input  logic [3:0][15:0]  bin_errors,
  input  logic [15:0]       seeds_dropped,
  input  logic [15:0]       tracklet_overflows,

  // Configuration
  output logic              run,
  output logic [3:0][9:0]   threshold,
  output logic [3:0][7:0]   radial,
  output logic [6:0]        pad_window,
  output logic [6:0]        time_window,
  output logic [4:0]        span,
  output logic              counter_clear,

  // Map load port
  output logic              load_valid,
  output logic              load_write,
  output logic [10:0]       load_node,
  output logic [47:0]       load_wdata,
  input  logic              load_rvalid,
  input  logic [47:0]       load_rdata,

  output logic              drained,
  output logic              idle,
  output logic              flush
);

  // Register indices (byte offset / 4)
  localparam logic [4:0] CONTROL = 5'd0;
  localparam logic [4:0] STATUS = 5'd1;
  localparam logic [4:0] THRESHOLD_01 = 5'd2;
  localparam logic [4:0] THRESHOLD_23 = 5'd3;
  localparam logic [4:0] RADIAL = 5'd4;
  localparam logic [4:0] LINK = 5'd5;
  localparam logic [4:0] TIME_BIN = 5'd6;
  localparam logic [4:0] COUNTER_CLEAR = 5'd7;
  localparam logic [4:0] OVERFLOW_0 = 5'd8;
  localparam logic [4:0] OVERFLOW_3 = 5'd11;
  localparam logic [4:0] BIN_ERROR_0 = 5'd12;
  localparam logic [4:0] BIN_ERROR_3 = 5'd15;
  localparam logic [4:0] SEEDS_DROPPED = 5'd16;
  localparam logic [4:0] TRACKLET_OVERFLOW = 5'd17;

  typedef enum logic [1:0] {
    READY,
    EXECUTE,
    MAP_READ
  } state_t;

  // Phase of the AXI clock
  // The slave's phase register has just toggled in the first core cycle of
  // each AXI cycle, so it differs from our copy exactly then.
  logic phase_seen;
  logic first_cycle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_seen <= 1'b0;
    end else begin
      phase_seen <= axi_phase;
    end
  end

  assign first_cycle = axi_phase ^ phase_seen;

  // Drained, idle and flush
  // A lane shows STOPPED one cycle before the window of its last sample is
  // visible, so the lanes count as stopped only after two stopped cycles.
  logic stopped_before;
  logic upstream_empty;
  logic pipeline_drained;
  logic map_access;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stopped_before <= 1'b0;
      upstream_empty <= 1'b0;
      pipeline_drained <= 1'b0;
    end else begin
      stopped_before <= lanes_stopped;
      upstream_empty <= lanes_stopped & stopped_before & !upstream_busy;
      pipeline_drained <= lanes_stopped & stopped_before & !upstream_busy & downstream_empty;
    end
  end

  assign flush = upstream_empty;
  assign drained = pipeline_drained & !mbist_busy & !map_access & !load_valid & !map_busy;
  assign idle = !run & drained;

  // Request capture
  state_t      state;
  logic        take;
  logic        command_tag;
  logic        command_write;
  logic [15:2] command_addr;
  logic [31:0] command_wdata;
  logic [3:0]  command_wstrb;

  assign take = state == READY & first_cycle & req_valid & (req_tag != rsp_tag);
  assign core_busy = state != READY;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_tag <= 1'b0;
      command_write <= 1'b0;
      command_addr <= '0;
      command_wdata <= '0;
      command_wstrb <= '0;
    end else if (take) begin
      command_tag <= req_tag;
      command_write <= req_write;
      command_addr <= req_addr[15:2];
      command_wdata <= req_wdata;
      command_wstrb <= req_wstrb;
    end
  end

  // Decode
  logic        map_window;
  logic        map_high;
  logic [10:0] map_node;
  logic        register_space;
  logic [4:0]  index;
  logic [31:0] byte_mask;
  logic        window_open;
  logic        full_word;

  assign map_window = command_addr[15:14] == 2'b01;
  assign map_high = command_addr[2];
  assign map_node = command_addr[13:3];
  assign register_space = command_addr[15:7] == '0;
  assign index = command_addr[6:2];
  assign byte_mask = {{8{command_wstrb[3]}}, {8{command_wstrb[2]}}, {8{command_wstrb[1]}}, {8{command_wstrb[0]}}};
  assign window_open = !run & pipeline_drained & !mbist_busy;
  assign full_word = command_wstrb == 4'hF;
  assign map_access = core_busy & map_window;

  // Register images and the byte-masked write value
  logic [31:0] control_image;
  logic [31:0] status_image;
  logic [31:0] threshold_01_image;
  logic [31:0] threshold_23_image;
  logic [31:0] radial_image;
  logic [31:0] link_image;
  logic [31:0] write_image;
  logic [31:0] merged;

  assign control_image = {31'd0, run};
  assign status_image = {27'd0, mbist_fail, mbist_done, mbist_busy, lanes_stopped, idle};
  assign threshold_01_image = {6'd0, threshold[1], 6'd0, threshold[0]};
  assign threshold_23_image = {6'd0, threshold[3], 6'd0, threshold[2]};
  assign radial_image = {radial[3], radial[2], radial[1], radial[0]};
  assign link_image = {11'd0, span, 1'b0, time_window, 1'b0, pad_window};

  always_comb begin
    case (index)
      THRESHOLD_01: write_image = threshold_01_image;
      THRESHOLD_23: write_image = threshold_23_image;
      RADIAL: write_image = radial_image;
      LINK: write_image = link_image;
      default: write_image = control_image;
    endcase
  end

  assign merged = (write_image & ~byte_mask) | (command_wdata & byte_mask);

  // Register read
  logic [31:0] read_value;
  logic        read_mapped;

  always_comb begin
    read_mapped = register_space;
    read_value = '0;
    case (index)
      CONTROL: read_value = control_image;
      STATUS: read_value = status_image;
      THRESHOLD_01: read_value = threshold_01_image;
      THRESHOLD_23: read_value = threshold_23_image;
      RADIAL: read_value = radial_image;
      LINK: read_value = link_image;
      TIME_BIN: read_value = {16'd0, time_bin};
      COUNTER_CLEAR: read_value = '0;
      SEEDS_DROPPED: read_value = {16'd0, seeds_dropped};
      TRACKLET_OVERFLOW: read_value = {16'd0, tracklet_overflows};
      default: begin
        if (index >= OVERFLOW_0 && index <= OVERFLOW_3) begin
          read_value = {16'd0, overflows[index[1:0]]};
        end else if (index >= BIN_ERROR_0 && index <= BIN_ERROR_3) begin
          read_value = {16'd0, bin_errors[index[1:0]]};
        end else begin
          read_mapped = 1'b0;
        end
      end
    endcase
  end

  // Register write
  logic register_writable;
  logic control_refused;

  assign register_writable = register_space & (index == CONTROL | index == THRESHOLD_01 | index == THRESHOLD_23 |
                                               index == RADIAL | index == LINK | index == COUNTER_CLEAR);
  assign control_refused = index == CONTROL & mbist_busy;

  // Map staging and pairing
  logic        staged;
  logic [10:0] staged_node;
  logic [31:0] staged_data;
  logic        map_allowed;
  logic        map_commit;

  assign map_allowed = window_open & (!command_write | full_word);
  assign map_commit = map_window & map_allowed & command_write & map_high & staged & staged_node == map_node;

  // Outcome of the decoded request
  logic        answer;
  logic        answer_error;
  logic [31:0] answer_data;
  logic        register_write;
  logic        map_read;
  logic        map_stage;

  assign map_read = map_window & map_allowed & !command_write;
  assign map_stage = map_window & map_allowed & command_write & !map_high;
  assign register_write = !map_window & command_write & register_writable & !control_refused;

  always_comb begin
    answer = 1'b0;
    answer_error = 1'b1;
    answer_data = '0;
    if (state == EXECUTE) begin
      answer = !map_read;
      if (map_stage || map_commit || register_write) begin
        answer_error = 1'b0;
      end else if (!map_window && !command_write && read_mapped) begin
        answer_error = 1'b0;
        answer_data = read_value;
      end
    end else if (state == MAP_READ) begin
      answer = load_rvalid;
      answer_error = 1'b0;
      answer_data = map_high ? {16'd0, load_rdata[47:32]} : load_rdata[31:0];
    end
  end

  // Answer to the slave, held until the next one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_tag <= 1'b0;
      rsp_error <= 1'b0;
      rsp_rdata <= '0;
    end else if (answer) begin
      rsp_tag <= command_tag;
      rsp_error <= answer_error;
      rsp_rdata <= answer_data;
    end
  end

  // Request sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= READY;
    end else begin
      case (state)
        READY: begin
          if (take) begin
            state <= EXECUTE;
          end
        end
        EXECUTE: begin
          state <= map_read ? MAP_READ : READY;
        end
        default: begin
          if (load_rvalid) begin
            state <= READY;
          end
        end
      endcase
    end
  end

  // Configuration registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      threshold <= {4{10'd20}};
      radial <= {8'hE0, 8'h95, 8'h4B, 8'h00};
      pad_window <= 7'd32;
      time_window <= 7'd32;
      span <= 5'd8;
      counter_clear <= 1'b0;
    end else begin
      counter_clear <= 1'b0;
      if (state == EXECUTE && register_write) begin
        case (index)
          CONTROL: begin
            run <= merged[0];
          end
          THRESHOLD_01: begin
            threshold[0] <= merged[9:0];
            threshold[1] <= merged[25:16];
          end
          THRESHOLD_23: begin
            threshold[2] <= merged[9:0];
            threshold[3] <= merged[25:16];
          end
          RADIAL: begin
            radial[0] <= merged[7:0];
            radial[1] <= merged[15:8];
            radial[2] <= merged[23:16];
            radial[3] <= merged[31:24];
          end
          LINK: begin
            pad_window <= merged[6:0];
            time_window <= merged[14:8];
            span <= merged[20:16];
          end
          default: begin
            counter_clear <= command_wstrb[0] & command_wdata[0];
          end
        endcase
      end
    end
  end

  // Map staging and the load port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged <= 1'b0;
      staged_node <= '0;
      staged_data <= '0;
      load_valid <= 1'b0;
      load_write <= 1'b0;
      load_node <= '0;
      load_wdata <= '0;
    end else begin
      load_valid <= 1'b0;
      if (state == EXECUTE) begin
        if (map_stage) begin
          staged <= 1'b1;
          staged_node <= map_node;
          staged_data <= command_wdata;
        end
        if (map_read) begin
          load_valid <= 1'b1;
          load_write <= 1'b0;
          load_node <= map_node;
        end
        if (map_commit) begin
          load_valid <= 1'b1;
          load_write <= 1'b1;
          load_node <= map_node;
          load_wdata <= {command_wdata[15:0], staged_data};
          staged <= 1'b0;
        end
      end
    end
  end

endmodule
