module rmu_input
  import rmu_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 hdr_valid,
  input  logic                                 hdr_ready,
  input  logic [CONTAINERS-1:0][KEY_WIDTH-1:0] hdr_data,
  input  logic                                 em_hit,
  input  logic [ACTION_WIDTH-1:0]              em_action,
  output logic                                 valid,
  output logic [CONTAINERS-1:0][KEY_WIDTH-1:0] containers,
  output logic                                 exact_hit,
  output logic [ACTION_WIDTH-1:0]              exact_action
);

  // hdr_ready is the header pipeline's reset, so it also clears valid
  always_ff @(posedge clk) begin
    valid <= hdr_valid && hdr_ready;
    containers <= hdr_data;
    exact_hit <= em_hit;
    exact_action <= em_action;
  end

endmodule
