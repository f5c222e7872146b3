// Push-only register pipeline from a lane to its queue at the spine
module tcf_push_pipeline #(
  parameter int WIDTH = 1,
  parameter int STAGES = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  output logic             busy
);

  logic [STAGES-1:0]            valid;
  logic [STAGES-1:0][WIDTH-1:0] data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (clear) begin
      valid <= '0;
    end else begin
      valid[0] <= in_valid;
      for (int stage = 1; stage < STAGES; stage++) begin
        valid[stage] <= valid[stage-1];
      end
    end
  end

  // Payload follows the valid bits without reset
  always_ff @(posedge clk) begin
    data[0] <= in_data;
    for (int stage = 1; stage < STAGES; stage++) begin
      data[stage] <= data[stage-1];
    end
  end

  assign out_valid = valid[STAGES-1];
  assign out_data = data[STAGES-1];
  assign busy = |valid;

endmodule
