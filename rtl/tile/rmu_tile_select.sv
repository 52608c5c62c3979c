module rmu_tile_select #(
  parameter int WIDTH = 8,
  parameter int DATA_WIDTH = 20
) (
  input  logic [WIDTH-1:0]                 request,
  input  logic [WIDTH-1:0][DATA_WIDTH-1:0] data,
  output logic                             any,
  output logic [DATA_WIDTH-1:0]            selected
);

  // lowest request wins
  logic [WIDTH-1:0] grant;

  always_comb begin
    logic lower;
    lower = 1'b0;
    for (int i = 0; i < WIDTH; i++) begin
      grant[i] = request[i] & ~lower;
      lower = lower | request[i];
    end
  end

  // one-hot and-or, so an empty request gives zero even over unknown data
  always_comb begin
    selected = '0;
    for (int i = 0; i < WIDTH; i++)
      selected = selected | ({DATA_WIDTH{grant[i]}} & data[i]);
  end

  assign any = |request;

endmodule
