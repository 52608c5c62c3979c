module rmu_tile_group #(
  parameter int FIRST = 0,
  parameter int SIZE = 8
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        lookup_valid,
  input  logic [rmu_pkg::KEY_WIDTH-1:0] key_a,
  input  logic [rmu_pkg::KEY_WIDTH-1:0] key_b,
  output logic        hit,
  output logic [2:0]  index,
  output logic [rmu_pkg::ACTION_WIDTH-1:0] action,

  input  logic [rmu_pkg::ENTRY_WIDTH-1:0] entry_field,
  input  logic        commit,
  input  logic        commit_valid,
  input  logic [rmu_pkg::KEY_WIDTH-1:0] stage_lo_a,
  input  logic [rmu_pkg::KEY_WIDTH-1:0] stage_hi_a,
  input  logic [rmu_pkg::KEY_WIDTH-1:0] stage_lo_b,
  input  logic [rmu_pkg::KEY_WIDTH-1:0] stage_hi_b,
  input  logic [rmu_pkg::ENTRY_WIDTH-1:0] action_entry,
  input  logic        action_commit,
  input  logic [rmu_pkg::ACTION_WIDTH-1:0] stage_action,

  input  logic [4:0]  read_select,
  output logic [31:0] read_data
);

  localparam int ACTION_WIDTH = rmu_pkg::ACTION_WIDTH;

  logic [SIZE-1:0]                   match;
  logic [SIZE-1:0][ACTION_WIDTH-1:0] entry_action;
  logic [SIZE-1:0][31:0]             entry_read;

  for (genvar i = 0; i < SIZE; i++) begin : g_entry
    rmu_tile_entry #(
      .INDEX (FIRST + i)
    ) u_entry (
      .clk           (clk),
      .reset_n       (reset_n),
      .scan_en       (scan_en),
      .lookup_valid  (lookup_valid),
      .key_a         (key_a),
      .key_b         (key_b),
      .match         (match[i]),
      .action        (entry_action[i]),
      .entry_field   (entry_field),
      .commit        (commit),
      .commit_valid  (commit_valid),
      .stage_lo_a    (stage_lo_a),
      .stage_hi_a    (stage_hi_a),
      .stage_lo_b    (stage_lo_b),
      .stage_hi_b    (stage_hi_b),
      .action_entry  (action_entry),
      .action_commit (action_commit),
      .stage_action  (stage_action),
      .read_select   (read_select),
      .read_data     (entry_read[i])
    );
  end

  // lowest matching entry of the group
  logic any_match;

  always_ff @(posedge clk) hit <= any_match;

  // a group of one entry has no index to hold
  if (SIZE > 1) begin : g_index
    localparam int INDEX_WIDTH = $clog2(SIZE);

    logic [SIZE-1:0][INDEX_WIDTH+ACTION_WIDTH-1:0] candidate;
    logic [INDEX_WIDTH+ACTION_WIDTH-1:0]           winner;
    logic [INDEX_WIDTH-1:0]                        local_index;

    for (genvar i = 0; i < SIZE; i++) begin : g_candidate
      assign candidate[i] = {INDEX_WIDTH'(i), entry_action[i]};
    end

    rmu_tile_select #(
      .WIDTH      (SIZE),
      .DATA_WIDTH (INDEX_WIDTH + ACTION_WIDTH)
    ) u_select (
      .request  (match),
      .data     (candidate),
      .any      (any_match),
      .selected (winner)
    );

    always_ff @(posedge clk) {local_index, action} <= winner;

    assign index = 3'(local_index);
  end else begin : g_single
    assign any_match = match[0];

    always_ff @(posedge clk) action <= entry_action[0] & {ACTION_WIDTH{match[0]}};

    assign index = '0;
  end

  // read
  always_comb begin
    read_data = '0;
    for (int i = 0; i < SIZE; i++)
      read_data = read_data | entry_read[i];
  end

endmodule
