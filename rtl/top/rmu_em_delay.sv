module rmu_em_delay
  import rmu_pkg::*;
(
  input  logic                    clk,
  input  logic                    hit_in,
  input  logic [ACTION_WIDTH-1:0] action_in,
  output logic                    hit_out,
  output logic [ACTION_WIDTH-1:0] action_out
);

  // six stages after S1 meet the column results at S8
  localparam int DEPTH = 6;

  logic [DEPTH-1:0]                   hit;
  logic [DEPTH-1:0][ACTION_WIDTH-1:0] action;

  always_ff @(posedge clk) begin
    hit <= {hit[DEPTH-2:0], hit_in};
    action <= {action[DEPTH-2:0], action_in};
  end

  assign hit_out = hit[DEPTH-1];
  assign action_out = action[DEPTH-1];

endmodule
