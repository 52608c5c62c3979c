`timescale 1ns/10ps

module reset_tile_tb;

  localparam realtime CLK_PERIOD = 0.74ns;
  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 100;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  wire [31:0] cfg_rdata;
  wire        match_valid;
  wire        match_hit;
  wire [5:0]  match_entry;
  wire [19:0] match_action;
  wire [1:0]  scan_out;

  always #(CLK_PERIOD / 2) clk = ~clk;

  rmu_tile dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .key_valid    (1'b0),
    .key_a        ('0),
    .key_b        ('0),
    .cfg_write    (1'b0),
    .cfg_read     (1'b0),
    .cfg_addr     ('0),
    .cfg_wdata    ('0),
    .cfg_rdata    (cfg_rdata),
    .match_valid  (match_valid),
    .match_hit    (match_hit),
    .match_entry  (match_entry),
    .match_action (match_action),
    .scan_en      (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out)
  );

  int unknown_cycles [string];
  realtime first_unknown [string];

  function automatic void check(string name, logic [31:0] value);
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
    automatic string names [$] = '{"match_valid", "match_hit", "match_entry", "match_action", "cfg_rdata"};
    $timeformat(-9, 2, " ns", 0);

    // the outputs must start unknown, or the check proves nothing
    @(negedge clk);
    if (!$isunknown({match_valid, cfg_rdata}))
      $error("reset: outputs known before reset, the start is not unknown");

    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk) rst_n = 1'b1;
    $display("reset: rst_n released at %t", $realtime);

    repeat (RUN_CYCLES) begin
      @(negedge clk);
      check("match_valid", match_valid);
      check("match_hit", match_hit);
      check("match_entry", match_entry);
      check("match_action", match_action);
      check("cfg_rdata", cfg_rdata);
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
