module rmu_final_merge
  import rmu_pkg::*;
#(
  localparam int COLUMNS = TILES / 2
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic [SOURCES-1:0][SOURCES-1:0]      merge_beats,
  input  logic [ACTION_WIDTH-1:0]              default_action,
  input  logic                                 exact_hit,
  input  logic [ACTION_WIDTH-1:0]              exact_action,
  input  logic [COLUMNS-1:0]                   column_valid,
  input  logic [COLUMNS-1:0]                   north_wins,
  input  logic [COLUMNS-1:0]                   south_wins,
  input  logic [COLUMNS-1:0][ENTRY_WIDTH-1:0]  column_entry,
  input  logic [COLUMNS-1:0][ACTION_WIDTH-1:0] column_action,
  output logic                                 res_valid,
  output logic                                 res_hit,
  output logic [ACTION_WIDTH-1:0]              res_action,
  output logic [SOURCE_WIDTH-1:0]              res_source,
  output logic [ENTRY_WIDTH-1:0]               res_entry
);

  logic                             valid;
  logic [SOURCES-1:0]               hit;
  logic                             miss;
  logic [SOURCES-1:0][SOURCES-1:0]  beaten_by;
  logic [SOURCES-1:0]               wins;
  logic [COLUMNS-1:0]               column_wins;
  logic [ACTION_WIDTH-1:0]          next_action;
  logic [SOURCE_WIDTH-1:0]          next_source;
  logic [ENTRY_WIDTH-1:0]           next_entry;

  // the reset clears the outputs through valid
  assign valid = rst_n && (&column_valid);

  // hits by source number
  always_comb begin
    hit[0] = exact_hit;
    for (int c = 0; c < COLUMNS; c++) begin
      hit[2 * c + 1] = north_wins[c];
      hit[2 * c + 2] = south_wins[c];
    end
  end

  assign miss = !(|hit);

  // a source wins when it hits and no hitting source beats it
  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      for (int j = 0; j < SOURCES; j++) begin
        beaten_by[s][j] = merge_beats[j][s];
      end
      wins[s] = hit[s] && !(|(hit & beaten_by[s]));
    end
    for (int c = 0; c < COLUMNS; c++) begin
      column_wins[c] = wins[2 * c + 1] || wins[2 * c + 2];
    end
  end

  // select the winner's fields
  always_comb begin
    next_action = ({ACTION_WIDTH{wins[0]}} & exact_action) | ({ACTION_WIDTH{miss}} & default_action);
    next_entry = '0;
    next_source = '0;
    for (int c = 0; c < COLUMNS; c++) begin
      next_action = next_action | ({ACTION_WIDTH{column_wins[c]}} & column_action[c]);
      next_entry = next_entry | ({ENTRY_WIDTH{column_wins[c]}} & column_entry[c]);
    end
    for (int s = 1; s < SOURCES; s++) begin
      next_source = next_source | ({SOURCE_WIDTH{wins[s]}} & SOURCE_WIDTH'(s));
    end
  end

  // output registers
  always_ff @(posedge clk) begin
    res_valid <= valid;
    res_hit <= valid && !miss;
    res_action <= {ACTION_WIDTH{valid}} & next_action;
    res_source <= {SOURCE_WIDTH{valid}} & next_source;
    res_entry <= {ENTRY_WIDTH{valid}} & next_entry;
  end

endmodule
