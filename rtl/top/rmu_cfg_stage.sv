module rmu_cfg_stage
  import rmu_pkg::*;
#(
  parameter int STROBES = TILES,
  localparam int DATA_WIDTH = 32
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [CFG_ADDR_WIDTH-1:0] addr_in,
  input  logic [DATA_WIDTH-1:0]     wdata_in,
  input  logic [STROBES-1:0]        write_in,
  input  logic [STROBES-1:0]        read_in,
  output logic [CFG_ADDR_WIDTH-1:0] addr,
  output logic [DATA_WIDTH-1:0]     wdata,
  output logic [STROBES-1:0]        write,
  output logic [STROBES-1:0]        read,
  input  logic [DATA_WIDTH-1:0]     north_rdata,
  input  logic [DATA_WIDTH-1:0]     south_rdata,
  input  logic [DATA_WIDTH-1:0]     rdata_in,
  output logic [DATA_WIDTH-1:0]     rdata
);

  // strobes [1:0] serve this column's tiles and the rest go on east
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write <= '0;
      read <= '0;
    end else begin
      write <= write_in;
      read <= read_in;
    end
  end

  // address and data move only with a strobe, which is all that the tiles sample them with
  logic transfer_clk;

  rmu_clock_gate u_transfer_gate (
    .clk         (clk),
    .enable      (|write_in || |read_in),
    .test_enable (scan_en),
    .gated_clk   (transfer_clk)
  );

  always_ff @(posedge transfer_clk) begin
    addr <= addr_in;
    wdata <= wdata_in;
  end

  // read data back west
  always_ff @(posedge clk) begin
    rdata <= north_rdata | south_rdata | rdata_in;
  end

endmodule
