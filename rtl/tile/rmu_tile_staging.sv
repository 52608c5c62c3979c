module rmu_tile_staging (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [4:0]  load,
  input  logic [31:0] write_data,
  input  logic [4:0]  read_select,
  output logic [31:0] lo_a,
  output logic [31:0] hi_a,
  output logic [31:0] lo_b,
  output logic [31:0] hi_b,
  output logic [rmu_pkg::ACTION_WIDTH-1:0] action,
  output logic [31:0] read_data
);

  localparam int ACTION_WIDTH = rmu_pkg::ACTION_WIDTH;

  logic       valid;
  logic [4:0] word_clk;

  for (genvar w = 0; w < 5; w++) begin : g_gate
    rmu_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[w]),
      .test_enable (scan_en),
      .gated_clk   (word_clk[w])
    );
  end

  always_ff @(posedge word_clk[0]) lo_a <= write_data;
  always_ff @(posedge word_clk[1]) hi_a <= write_data;
  always_ff @(posedge word_clk[2]) lo_b <= write_data;
  always_ff @(posedge word_clk[3]) hi_b <= write_data;

  always_ff @(posedge word_clk[4]) begin
    valid  <= write_data[31];
    action <= write_data[ACTION_WIDTH-1:0];
  end

  assign read_data = ({32{read_select[0]}} & lo_a)
                   | ({32{read_select[1]}} & hi_a)
                   | ({32{read_select[2]}} & lo_b)
                   | ({32{read_select[3]}} & hi_b)
                   | ({32{read_select[4]}} & {valid, 11'b0, action});

endmodule
