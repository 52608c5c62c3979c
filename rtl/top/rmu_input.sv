module rmu_input
  import rmu_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 scan_en,
  input  logic                                 hdr_valid,
  input  logic                                 hdr_ready,
  input  logic [CONTAINERS-1:0][KEY_WIDTH-1:0] hdr_data,
  input  logic [CONTAINERS-1:0]                container_load,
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
    exact_hit <= em_hit;
    exact_action <= em_action;
  end

  // A container loads only at edges where a key select names it. The crossbar
  // reads the container under the select registered at that same edge, so a
  // container that no select names holds its last header.
  for (genvar c = 0; c < CONTAINERS; c++) begin : g_container
    logic container_clk;

    rmu_clock_gate u_gate (
      .clk         (clk),
      .enable      (container_load[c]),
      .test_enable (scan_en),
      .gated_clk   (container_clk)
    );

    always_ff @(posedge container_clk) begin
      containers[c] <= hdr_data[c];
    end
  end

endmodule
