module rmu_tile_entry #(
  parameter int INDEX = 0
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        lookup_valid,
  input  logic [rmu_pkg::KEY_WIDTH-1:0] key_a,
  input  logic [rmu_pkg::KEY_WIDTH-1:0] key_b,
  output logic        match,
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

  localparam int KEY_WIDTH = rmu_pkg::KEY_WIDTH;
  localparam logic [rmu_pkg::ENTRY_WIDTH-1:0] ADDRESS = rmu_pkg::ENTRY_WIDTH'(INDEX);

  logic selected;
  logic bounds_load;
  logic action_load;
  logic bounds_clk;
  logic action_clk;

  logic [KEY_WIDTH-1:0] lo_a;
  logic [KEY_WIDTH-1:0] hi_a;
  logic [KEY_WIDTH-1:0] lo_b;
  logic [KEY_WIDTH-1:0] hi_b;
  logic                 valid;

  assign selected    = entry_field == ADDRESS;
  assign bounds_load = commit & selected;
  assign action_load = action_commit & (action_entry == ADDRESS);

  // bounds and valid at the commit edge, action one edge later
  rmu_clock_gate u_bounds_gate (
    .clk         (clk),
    .enable      (bounds_load),
    .test_enable (scan_en),
    .gated_clk   (bounds_clk)
  );

  rmu_clock_gate u_action_gate (
    .clk         (clk),
    .enable      (action_load),
    .test_enable (scan_en),
    .gated_clk   (action_clk)
  );

  always_ff @(posedge bounds_clk) begin
    lo_a <= stage_lo_a;
    hi_a <= stage_hi_a;
    lo_b <= stage_lo_b;
    hi_b <= stage_hi_b;
  end

  always_ff @(posedge action_clk) action <= stage_action;

  always_ff @(posedge clk) begin
    if (!reset_n)
      valid <= 1'b0;
    else if (bounds_load)
      valid <= commit_valid;
  end

  // compare
  logic in_range_a;
  logic in_range_b;

  assign in_range_a = (lo_a <= key_a) & (key_a <= hi_a);
  assign in_range_b = (lo_b <= key_b) & (key_b <= hi_b);

  always_ff @(posedge clk) match <= lookup_valid & valid & in_range_a & in_range_b;

  // read
  logic [4:0] word;

  assign word = read_select & {5{selected}};

  assign read_data = ({32{word[0]}} & lo_a)
                   | ({32{word[1]}} & hi_a)
                   | ({32{word[2]}} & lo_b)
                   | ({32{word[3]}} & hi_b)
                   | ({32{word[4]}} & {valid, 11'b0, action});

endmodule
