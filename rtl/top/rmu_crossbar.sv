module rmu_crossbar
  import rmu_pkg::*;
#(
  localparam int SELECT_WIDTH = $clog2(CONTAINERS)
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic                                 valid,
  input  logic [CONTAINERS-1:0][KEY_WIDTH-1:0] containers,
  input  logic [KEYS-1:0][SELECT_WIDTH-1:0]    xsel,
  input  logic [KEYS-1:0]                      xsel_written,
  output logic [CONTAINERS-1:0]                container_load,
  output logic [TILES-1:0]                     key_valid,
  output logic [KEYS-1:0][KEY_WIDTH-1:0]       keys
);

  logic [KEYS-1:0][CONTAINERS-1:0]      next_select;
  logic [KEYS-1:0][CONTAINERS-1:0]      select;
  logic [KEY_WIDTH-1:0][CONTAINERS-1:0] key_bits;
  logic [KEYS-1:0][KEY_WIDTH-1:0]       next_keys;

  // select decode
  always_comb begin
    container_load = '0;
    for (int k = 0; k < KEYS; k++) begin
      for (int c = 0; c < CONTAINERS; c++) begin
        next_select[k][c] = xsel[k] == SELECT_WIDTH'(c);
      end
      container_load = container_load | next_select[k];
    end
  end

  // One-hot selects, loaded at the edge after their key's select changes. A
  // write or a reset of the configuration raises xsel_written for that edge.
  for (genvar k = 0; k < KEYS; k++) begin : g_select
    logic select_clk;

    rmu_clock_gate u_gate (
      .clk         (clk),
      .enable      (xsel_written[k]),
      .test_enable (scan_en),
      .gated_clk   (select_clk)
    );

    always_ff @(posedge select_clk) begin
      select[k] <= next_select[k];
    end
  end

  // and-or over the containers
  always_comb begin
    for (int b = 0; b < KEY_WIDTH; b++) begin
      for (int c = 0; c < CONTAINERS; c++) begin
        key_bits[b][c] = containers[c][b];
      end
    end
    for (int k = 0; k < KEYS; k++) begin
      for (int b = 0; b < KEY_WIDTH; b++) begin
        next_keys[k][b] = |(select[k] & key_bits[b]);
      end
    end
  end

  // key registers
  always_ff @(posedge clk) begin
    keys <= next_keys;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_valid <= '0;
    end else begin
      key_valid <= {TILES{valid}};
    end
  end

endmodule
