module rmu_crossbar
  import rmu_pkg::*;
#(
  localparam int SELECT_WIDTH = $clog2(CONTAINERS)
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 valid,
  input  logic [CONTAINERS-1:0][KEY_WIDTH-1:0] containers,
  input  logic [KEYS-1:0][SELECT_WIDTH-1:0]    xsel,
  output logic [TILES-1:0]                     key_valid,
  output logic [KEYS-1:0][KEY_WIDTH-1:0]       keys
);

  logic [KEYS-1:0][CONTAINERS-1:0]      select;
  logic [KEY_WIDTH-1:0][CONTAINERS-1:0] key_bits;
  logic [KEYS-1:0][KEY_WIDTH-1:0]       next_keys;

  // one-hot container selects
  always_ff @(posedge clk) begin
    for (int k = 0; k < KEYS; k++) begin
      for (int c = 0; c < CONTAINERS; c++) begin
        select[k][c] <= xsel[k] == SELECT_WIDTH'(c);
      end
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
