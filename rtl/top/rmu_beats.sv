module rmu_beats
  import rmu_pkg::*;
#(
  localparam int COLUMNS = TILES / 2
) (
  input  logic                                   clk,
  input  logic                                   scan_en,
  input  logic [SOURCES-1:0][PRIORITY_WIDTH-1:0] prio,
  input  logic                                   prio_written,
  output logic [COLUMNS-1:0]                     column_beats,
  output logic [SOURCES-1:0][SOURCES-1:0]        merge_beats
);

  logic prio_settled;
  logic current_clk;
  logic delayed_clk;

  // the compares load at the edge after a priority write, their copies one edge later
  always_ff @(posedge clk) begin
    prio_settled <= prio_written;
  end

  rmu_clock_gate u_current_gate (
    .clk         (clk),
    .enable      (prio_written),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  rmu_clock_gate u_delayed_gate (
    .clk         (clk),
    .enable      (prio_settled),
    .test_enable (scan_en),
    .gated_clk   (delayed_clk)
  );

  // only pairs i < j are held, because beats[j][i] is the complement of beats[i][j]
  for (genvar i = 0; i < SOURCES; i++) begin : g_row
    for (genvar j = 0; j < SOURCES; j++) begin : g_column
      if (i < j) begin : g_pair
        logic current;
        logic delayed;

        always_ff @(posedge current_clk) begin
          current <= prio[i] <= prio[j];
        end

        always_ff @(posedge delayed_clk) begin
          delayed <= current;
        end

        assign merge_beats[i][j] = delayed;
        assign merge_beats[j][i] = !delayed;

        // tile 2c against tile 2c+1 of column c
        if (i % 2 == 1 && j == i + 1) begin : g_tile_pair
          assign column_beats[i / 2] = current;
        end
      end else if (i == j) begin : g_self
        assign merge_beats[i][i] = 1'b0;
      end
    end
  end

endmodule
