`timescale 1ns/10ps

module scan_shift_tb;

  // chain count, lengths and inversions, traced from the netlist under test
  `include "scan_chains.svh"

  localparam int MARGIN = 64;
  localparam realtime PERIOD = 10ns;

  function automatic int longest_chain();
    int longest = 0;
    foreach (CHAIN_LENGTH[chain])
      if (CHAIN_LENGTH[chain] > longest)
        longest = CHAIN_LENGTH[chain];
    return longest;
  endfunction

  localparam int CYCLES = longest_chain() + MARGIN;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  rmu dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .hdr_valid   (1'b0),
    .hdr_data    ('0),
    .hdr_ready   (),
    .em_hit      (1'b0),
    .em_action   ('0),
    .res_valid   (),
    .res_hit     (),
    .res_action  (),
    .res_source  (),
    .res_entry   (),
    .pclk        (1'b0),
    .presetn     (1'b1),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   ('0),
    .apb_pwdata  ('0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .scan_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`else
  rmu_tile dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .key_valid    (1'b0),
    .key_a        ('0),
    .key_b        ('0),
    .cfg_write    (1'b0),
    .cfg_read     (1'b0),
    .cfg_addr     ('0),
    .cfg_wdata    ('0),
    .cfg_rdata    (),
    .match_valid  (),
    .match_hit    (),
    .match_entry  (),
    .match_action (),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`endif

  bit sent [CHAINS][CYCLES];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];

  // the bit driven before edge n is strobed at scan_out before edge n + length,
  // inverted when the chain holds an odd number of inversions
  initial begin
    foreach (first_mismatch[chain])
      first_mismatch[chain] = -1;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][cycle] = $urandom_range(1);
        scan_in[chain] = sent[chain][cycle];
      end
      #(PERIOD / 2) clk = 1'b1;
      #(PERIOD / 2) clk = 1'b0;

      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int strobe = cycle + 1;
        automatic logic expected;
        if (strobe < CHAIN_LENGTH[chain])
          continue;
        expected = sent[chain][strobe - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTS[chain];
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          mismatches[chain]++;
          if (first_mismatch[chain] < 0)
            first_mismatch[chain] = strobe;
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("scan: chain %0d length %0d inverting %0d compared %0d mismatches %0d first %0d %s",
               chain, CHAIN_LENGTH[chain], CHAIN_INVERTS[chain], compared[chain], mismatches[chain],
               first_mismatch[chain], mismatches[chain] == 0 && compared[chain] > MARGIN ? "PASS" : "FAIL");
    $display("scan: %0d chains shifted for %0d cycles", CHAINS, CYCLES);
    foreach (mismatches[chain])
      if (mismatches[chain] != 0 || compared[chain] <= MARGIN)
        $error("scan: chain %0d failed", chain);
    $finish;
  end

endmodule
