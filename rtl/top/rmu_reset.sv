module rmu_reset
  import rmu_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             apb_clk,
  input  logic             presetn,
  output logic             header_rst_n,
  output logic             config_rst_n,
  output logic [TILES-1:0] tile_rst_n,
  output logic             apb_rst_n
);

  logic core_rst_n;

  // core domain
  rmu_sync u_core_sync (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (core_rst_n)
  );

  always_ff @(posedge clk) begin
    header_rst_n <= core_rst_n;
    config_rst_n <= core_rst_n;
    tile_rst_n <= {TILES{core_rst_n}};
  end

  // apb domain
  rmu_sync u_apb_sync (
    .clk      (apb_clk),
    .async_in (presetn),
    .sync_out (apb_rst_n)
  );

endmodule
