module rmu_column_merge
  import rmu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    north_beats_south,
  input  logic                    north_valid,
  input  logic                    north_hit,
  input  logic [ENTRY_WIDTH-1:0]  north_entry,
  input  logic [ACTION_WIDTH-1:0] north_action,
  input  logic                    south_valid,
  input  logic                    south_hit,
  input  logic [ENTRY_WIDTH-1:0]  south_entry,
  input  logic [ACTION_WIDTH-1:0] south_action,
  output logic                    valid,
  output logic                    north_wins,
  output logic                    south_wins,
  output logic [ENTRY_WIDTH-1:0]  entry,
  output logic [ACTION_WIDTH-1:0] action
);

  logic take_north;
  logic take_south;

  assign take_north = north_hit && !(south_hit && !north_beats_south);
  assign take_south = south_hit && !(north_hit && north_beats_south);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else begin
      valid <= north_valid && south_valid;
    end
  end

  // winner of the column
  always_ff @(posedge clk) begin
    north_wins <= take_north;
    south_wins <= take_south;
    entry <= ({ENTRY_WIDTH{take_north}} & north_entry) | ({ENTRY_WIDTH{take_south}} & south_entry);
    action <= ({ACTION_WIDTH{take_north}} & north_action) | ({ACTION_WIDTH{take_south}} & south_action);
  end

endmodule
