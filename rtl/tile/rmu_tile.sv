module rmu_tile #(
  parameter int ENTRIES = rmu_pkg::ENTRIES
) (
  input  logic                                clk,
  input  logic                                rst_n,

  input  logic                                key_valid,
  input  logic [rmu_pkg::KEY_WIDTH-1:0]       key_a,
  input  logic [rmu_pkg::KEY_WIDTH-1:0]       key_b,

  input  logic                                cfg_write,
  input  logic                                cfg_read,
  input  logic [rmu_pkg::CFG_ADDR_WIDTH-1:0]  cfg_addr,
  input  logic [31:0]                         cfg_wdata,
  output logic [31:0]                         cfg_rdata,

  output logic                                match_valid,
  output logic                                match_hit,
  output logic [rmu_pkg::ENTRY_WIDTH-1:0]     match_entry,
  output logic [rmu_pkg::ACTION_WIDTH-1:0]    match_action,

  input  logic                                scan_en,
  input  logic [1:0]                          scan_in,
  output logic [1:0]                          scan_out
);

  localparam int KEY_WIDTH = rmu_pkg::KEY_WIDTH;
  localparam int ACTION_WIDTH = rmu_pkg::ACTION_WIDTH;
  localparam int ENTRY_WIDTH = rmu_pkg::ENTRY_WIDTH;
  localparam int GROUPS = (ENTRIES + 7) / 8;
  localparam int INDEX_WIDTH = $clog2(ENTRIES);

  // chains are stitched after synthesis
  assign scan_out = '0;

  // local reset
  logic reset_n;

  always_ff @(posedge clk) reset_n <= rst_n;

  // key registers
  logic                 s3_valid;
  logic [KEY_WIDTH-1:0] s3_key_a;
  logic [KEY_WIDTH-1:0] s3_key_b;

  always_ff @(posedge clk) begin
    if (!reset_n)
      s3_valid <= 1'b0;
    else
      s3_valid <= key_valid;
  end

  always_ff @(posedge clk) begin
    s3_key_a <= key_a;
    s3_key_b <= key_b;
  end

  // configuration registers
  logic                               write_strobe;
  logic                               read_strobe;
  logic [rmu_pkg::CFG_ADDR_WIDTH-1:0] address;
  logic [31:0]                        write_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_strobe <= 1'b0;
      read_strobe  <= 1'b0;
    end else begin
      write_strobe <= cfg_write;
      read_strobe  <= cfg_read;
    end
  end

  // address and data are read only under a strobe
  logic transfer_clk;

  rmu_clock_gate u_transfer_gate (
    .clk         (clk),
    .enable      (cfg_write || cfg_read),
    .test_enable (scan_en),
    .gated_clk   (transfer_clk)
  );

  always_ff @(posedge transfer_clk) begin
    address    <= cfg_addr;
    write_data <= cfg_wdata;
  end

  // address decode
  logic                   staging_window;
  logic [ENTRY_WIDTH-1:0] entry_field;
  logic [4:0]             word_select;
  logic [4:0]             stage_load;
  logic                   commit;

  assign staging_window = address[9];
  assign entry_field    = address[8:3];

  for (genvar w = 0; w < 5; w++) begin : g_word
    assign word_select[w] = address[2:0] == 3'(w);
  end

  assign stage_load = word_select & {5{write_strobe & ~staging_window}};
  assign commit     = stage_load[4];

  // the action follows its bounds by one edge
  logic                   action_commit;
  logic [ENTRY_WIDTH-1:0] action_entry;

  always_ff @(posedge clk) begin
    if (!reset_n)
      action_commit <= 1'b0;
    else
      action_commit <= commit;
  end

  always_ff @(posedge clk) action_entry <= entry_field;

  // staging
  logic [KEY_WIDTH-1:0]    stage_lo_a;
  logic [KEY_WIDTH-1:0]    stage_hi_a;
  logic [KEY_WIDTH-1:0]    stage_lo_b;
  logic [KEY_WIDTH-1:0]    stage_hi_b;
  logic [ACTION_WIDTH-1:0] stage_action;
  logic [31:0]             stage_read;

  rmu_tile_staging u_staging (
    .clk         (clk),
    .scan_en     (scan_en),
    .load        (stage_load),
    .write_data  (write_data),
    .read_select (word_select & {5{staging_window}}),
    .lo_a        (stage_lo_a),
    .hi_a        (stage_hi_a),
    .lo_b        (stage_lo_b),
    .hi_b        (stage_hi_b),
    .action      (stage_action),
    .read_data   (stage_read)
  );

  // entry groups
  logic [GROUPS-1:0]                   group_hit;
  logic [GROUPS-1:0][2:0]              group_index;
  logic [GROUPS-1:0][ACTION_WIDTH-1:0] group_action;
  logic [GROUPS-1:0][31:0]             group_read;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int SIZE = ENTRIES - 8 * g < 8 ? ENTRIES - 8 * g : 8;

    rmu_tile_group #(
      .FIRST (8 * g),
      .SIZE  (SIZE)
    ) u_group (
      .clk           (clk),
      .reset_n       (reset_n),
      .scan_en       (scan_en),
      .lookup_valid  (s3_valid),
      .key_a         (s3_key_a),
      .key_b         (s3_key_b),
      .hit           (group_hit[g]),
      .index         (group_index[g]),
      .action        (group_action[g]),
      .entry_field   (entry_field),
      .commit        (commit),
      .commit_valid  (write_data[31]),
      .stage_lo_a    (stage_lo_a),
      .stage_hi_a    (stage_hi_a),
      .stage_lo_b    (stage_lo_b),
      .stage_hi_b    (stage_hi_b),
      .action_entry  (action_entry),
      .action_commit (action_commit),
      .stage_action  (stage_action),
      .read_select   (word_select & {5{~staging_window}}),
      .read_data     (group_read[g])
    );
  end

  // valid pipeline
  logic s4_valid;
  logic s5_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
      s5_valid <= s4_valid;
    end
  end

  // lowest hitting group
  logic [GROUPS-1:0]                               group_request;
  logic [GROUPS-1:0][INDEX_WIDTH+ACTION_WIDTH-1:0] group_candidate;
  logic                                            any_hit;
  logic [INDEX_WIDTH+ACTION_WIDTH-1:0]             winner;
  logic [INDEX_WIDTH-1:0]                          entry_index;

  // a short reset can leave stale group hits behind an invalid s5
  assign group_request = group_hit & {GROUPS{s5_valid}};

  for (genvar g = 0; g < GROUPS; g++) begin : g_candidate
    assign group_candidate[g] = {INDEX_WIDTH'(8 * g) | INDEX_WIDTH'(group_index[g]), group_action[g]};
  end

  rmu_tile_select #(
    .WIDTH      (GROUPS),
    .DATA_WIDTH (INDEX_WIDTH + ACTION_WIDTH)
  ) u_select (
    .request  (group_request),
    .data     (group_candidate),
    .any      (any_hit),
    .selected (winner)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      match_valid  <= 1'b0;
      match_hit    <= 1'b0;
      entry_index  <= '0;
      match_action <= '0;
    end else begin
      match_valid                 <= s5_valid;
      match_hit                   <= any_hit;
      {entry_index, match_action} <= winner;
    end
  end

  assign match_entry = ENTRY_WIDTH'(entry_index);

  // read multiplexer
  logic [31:0] read_data;

  always_comb begin
    read_data = stage_read;
    for (int g = 0; g < GROUPS; g++)
      read_data = read_data | group_read[g];
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      cfg_rdata <= '0;
    else
      cfg_rdata <= read_data & {32{read_strobe}};
  end

endmodule
