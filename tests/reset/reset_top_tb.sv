`timescale 1ns/10ps

module reset_top_tb;

  localparam realtime CLK_PERIOD = 0.74ns;
  localparam realtime PCLK_PERIOD = 4ns;
  localparam int TILES = 8;
  localparam int RESET_PCLK_CYCLES = 8;
  localparam int RUN_CYCLES = 200;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  wire        hdr_ready;
  wire        res_valid;
  wire        res_hit;
  wire [19:0] res_action;
  wire [3:0]  res_source;
  wire [5:0]  res_entry;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;
  wire [15:0] scan_out;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(PCLK_PERIOD / 2) pclk = ~pclk;

  rmu dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .hdr_valid   (1'b0),
    .hdr_data    ('0),
    .hdr_ready   (hdr_ready),
    .em_hit      (1'b0),
    .em_action   ('0),
    .res_valid   (res_valid),
    .res_hit     (res_hit),
    .res_action  (res_action),
    .res_source  (res_source),
    .res_entry   (res_entry),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   ('0),
    .apb_pwdata  ('0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out)
  );

  // tile results, read inside the netlist
  wire [TILES-1:0] match_valid = {dut.u_tile7.match_valid, dut.u_tile6.match_valid, dut.u_tile5.match_valid,
                                  dut.u_tile4.match_valid, dut.u_tile3.match_valid, dut.u_tile2.match_valid,
                                  dut.u_tile1.match_valid, dut.u_tile0.match_valid};
  wire [TILES-1:0] match_hit = {dut.u_tile7.match_hit, dut.u_tile6.match_hit, dut.u_tile5.match_hit,
                                dut.u_tile4.match_hit, dut.u_tile3.match_hit, dut.u_tile2.match_hit,
                                dut.u_tile1.match_hit, dut.u_tile0.match_hit};
  wire [TILES*6-1:0] match_entry = {dut.u_tile7.match_entry, dut.u_tile6.match_entry, dut.u_tile5.match_entry,
                                    dut.u_tile4.match_entry, dut.u_tile3.match_entry, dut.u_tile2.match_entry,
                                    dut.u_tile1.match_entry, dut.u_tile0.match_entry};
  wire [TILES*20-1:0] match_action = {dut.u_tile7.match_action, dut.u_tile6.match_action, dut.u_tile5.match_action,
                                      dut.u_tile4.match_action, dut.u_tile3.match_action, dut.u_tile2.match_action,
                                      dut.u_tile1.match_action, dut.u_tile0.match_action};

  int unknown_cycles [string];
  realtime first_unknown [string];

  function automatic void check(string name, logic [255:0] value);
    if ($isunknown(value)) begin
      if (!unknown_cycles.exists(name)) begin
        unknown_cycles[name] = 0;
        first_unknown[name] = $realtime;
      end
      unknown_cycles[name]++;
    end
  endfunction

  initial begin
    automatic int failures = 0;
    automatic string names [$] = '{"hdr_ready", "res_valid", "res_hit", "res_action", "res_source", "res_entry",
                         "apb_pready", "apb_pslverr", "match_valid", "match_hit", "match_entry", "match_action"};

    $timeformat(-9, 2, " ns", 0);

    // the outputs must start unknown, or the check proves nothing
    @(negedge clk);
    if (!$isunknown({hdr_ready, res_valid, apb_pready, match_valid}))
      $error("reset: outputs known before reset, the start is not unknown");

    repeat (RESET_PCLK_CYCLES) @(posedge pclk);
    @(negedge clk) rst_n = 1'b1;
    @(negedge pclk) presetn = 1'b1;
    $display("reset: rst_n and presetn released at %t", $time);

    repeat (RUN_CYCLES) begin
      @(negedge clk);
      check("hdr_ready", hdr_ready);
      check("res_valid", res_valid);
      check("res_hit", res_hit);
      check("res_action", res_action);
      check("res_source", res_source);
      check("res_entry", res_entry);
      check("apb_pready", apb_pready);
      check("apb_pslverr", apb_pslverr);
      check("match_valid", match_valid);
      check("match_hit", match_hit);
      check("match_entry", match_entry);
      check("match_action", match_action);
    end

    foreach (names[index]) begin
      if (unknown_cycles.exists(names[index])) begin
        failures++;
        $display("reset: %s unknown in %0d of %0d cycles, first at %t FAIL", names[index],
                 unknown_cycles[names[index]], RUN_CYCLES, first_unknown[names[index]]);
      end else
        $display("reset: %s known in all %0d cycles PASS", names[index], RUN_CYCLES);
    end
    $display("reset: %0d of %0d outputs unknown after reset", failures, names.size());
    if (failures != 0)
      $error("reset: outputs unknown after reset");
    $finish;
  end

endmodule
