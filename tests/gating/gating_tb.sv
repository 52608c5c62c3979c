`timescale 1ns/1ps

module gating_tb;
  import rmu_pkg::*;

  localparam int SELECT_WIDTH = $clog2(CONTAINERS);
  localparam realtime CLK_PERIOD = 0.7407ns;
  localparam realtime PCLK_PERIOD = 4ns;
  localparam logic [15:0] STATUS_ADDR = 16'h0004;
  localparam logic [15:0] XSEL_ADDR = 16'h0100;

  localparam int TRAFFIC_WRITES = 64;
  localparam int RESET_WRITES = 16;
  localparam int RESET_CYCLES = 12;
  localparam int MIN_STALE_MOVES = 20;
  localparam int MIN_RESET_MOVES = 5;
  localparam int MIN_ZERO_CYCLES = 64;
  localparam int FAIL_LINES = 24;
  localparam realtime TIME_LIMIT = 100us;

  typedef logic [CONTAINERS-1:0][KEY_WIDTH-1:0] header_t;
  typedef logic [KEYS-1:0][SELECT_WIDTH-1:0]    selects_t;
  typedef logic [KEYS-1:0][KEY_WIDTH-1:0]       keys_t;

  logic          clk = 1'b0;
  logic          pclk = 1'b0;
  logic          rst_n = 1'b0;
  logic          presetn = 1'b0;
  header_t       hdr_data = '0;
  logic          apb_psel = 1'b0;
  logic          apb_penable = 1'b0;
  logic          apb_pwrite = 1'b0;
  logic [15:0]   apb_paddr = '0;
  logic [31:0]   apb_pwdata = '0;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;
  logic          hdr_ready;
  logic          res_valid;
  logic          res_hit;
  logic [19:0]   res_action;
  logic [3:0]    res_source;
  logic [5:0]    res_entry;
  logic [15:0]   scan_out;

  realtime pclk_offset;

  always #(CLK_PERIOD / 2) clk = ~clk;

  // pclk starts at a random phase to clk
  initial begin
    pclk_offset = real'($urandom_range(0, 3999)) / 1000.0;
    #(pclk_offset);
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  rmu dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .hdr_valid   (1'b1),
    .hdr_data    (hdr_data),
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
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out)
  );

  // failures and counts
  int failures = 0;
  int cycles_checked = 0;
  int container_loads = 0;
  int container_holds = 0;
  int key_checks = 0;
  int select_changes = 0;
  int firsts_checked = 0;
  int stale_moves [2] = '{0, 0};
  int zero_cycles = 0;
  int phase = 0;

  function automatic void fail(string what);
    failures++;
    if (failures <= FAIL_LINES)
      $display("gating: FAIL %s", what);
    else if (failures == FAIL_LINES + 1)
      $display("gating: FAIL further failures counted, not shown");
  endfunction

  function automatic logic [CONTAINERS-1:0] named_by(selects_t selects);
    logic [CONTAINERS-1:0] named = '0;
    for (int k = 0; k < KEYS; k++)
      named[selects[k]] = 1'b1;
    return named;
  endfunction

  function automatic header_t random_header();
    header_t header;
    for (int c = 0; c < CONTAINERS; c++)
      header[c] = $urandom;
    return header;
  endfunction

  // Cycle n is the one between clock edges n-1 and n. Its record is taken at
  // the falling edge: the header presented to edge n, and the selects, S1
  // containers and keys that edge n-1 left.
  int                    cycle = 0;
  int                    check_start = -1;
  bit                    expect_zero = 1'b0;
  header_t               header_history [4];
  selects_t              select_history [4];
  header_t               container_history [4];
  logic [KEYS-1:0]       first_history [4];
  logic [KEYS-1:0]       stale_history [4];
  int                    phase_history [4];
  logic [CONTAINERS-1:0] ever_loaded = '0;

  function automatic void check_containers(int n);
    int now = n % 4;
    int previous = (n - 1) % 4;
    logic [CONTAINERS-1:0] named = named_by(select_history[previous]);
    for (int c = 0; c < CONTAINERS; c++) begin
      if (named[c]) begin
        container_loads++;
        if (container_history[now][c] !== header_history[previous][c])
          fail($sformatf("cycle %0d: container %0d, named by a select, did not load its header: expected %h, got %h",
                         n, c, header_history[previous][c], container_history[now][c]));
      end else begin
        container_holds++;
        if (container_history[now][c] !== container_history[previous][c])
          fail($sformatf("cycle %0d: container %0d, named by no select, changed: held %h, got %h",
                         n, c, container_history[previous][c], container_history[now][c]));
      end
    end
  endfunction

  function automatic void check_keys(int n, keys_t keys);
    int past = (n - 2) % 4;
    for (int k = 0; k < KEYS; k++) begin
      logic [SELECT_WIDTH-1:0] c = select_history[past][k];
      logic [KEY_WIDTH-1:0] expected = header_history[past][c];
      key_checks++;
      if ($isunknown(c)) begin
        fail($sformatf("cycle %0d: XSEL[%0d] unknown in cycle %0d", n, k, n - 2));
        continue;
      end
      if (first_history[past][k]) begin
        firsts_checked++;
        if (stale_history[past][k])
          stale_moves[phase_history[past]]++;
      end
      if (keys[k] !== expected) begin
        if (first_history[past][k])
          fail($sformatf("cycle %0d: key %0d, first header under a new select (container %0d from cycle %0d): expected %h, got %h",
                         n, k, c, n - 2, expected, keys[k]));
        else
          fail($sformatf("cycle %0d: key %0d from container %0d of the header of cycle %0d: expected %h, got %h",
                         n, k, c, n - 2, expected, keys[k]));
      end
    end
  endfunction

  always @(negedge clk) begin
    int now;
    int previous;
    selects_t selects;
    keys_t keys;
    logic [CONTAINERS-1:0] named_before;

    now = cycle % 4;
    previous = (cycle + 3) % 4;
    selects = dut.u_config.xsel;
    keys = dut.u_crossbar.keys;
    select_history[now] = selects;
    container_history[now] = dut.u_input.containers;
    first_history[now] = '0;
    stale_history[now] = '0;
    phase_history[now] = phase;

    if (check_start >= 0 && cycle >= check_start + 1) begin
      cycles_checked++;
      check_containers(cycle);
      if (cycle >= check_start + 2)
        check_keys(cycle, keys);
    end

    if (expect_zero) begin
      zero_cycles++;
      if (selects !== '0)
        fail($sformatf("cycle %0d: a select is off container 0 after the core reset: XSEL %h", cycle, selects));
    end

    hdr_data = random_header();
    header_history[now] = hdr_data;

    // a key whose select changed in this cycle has its first header now
    if (check_start >= 0 && cycle >= check_start + 1) begin
      named_before = named_by(select_history[previous]);
      for (int k = 0; k < KEYS; k++) begin
        if (selects[k] !== select_history[previous][k]) begin
          automatic logic [SELECT_WIDTH-1:0] c = selects[k];
          select_changes++;
          first_history[now][k] = 1'b1;
          stale_history[now][k] = !named_before[c] && !$isunknown(container_history[now][c])
                                  && container_history[now][c] !== hdr_data[c];
        end
      end
    end
    if (!$isunknown(selects))
      ever_loaded |= named_by(selects);

    cycle++;
  end

  // APB master, driven at the falling edge of pclk
  task automatic apb_access(bit write, logic [15:0] addr, logic [31:0] wdata, output logic [31:0] rdata,
                            output logic error);
    int waits = 0;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(negedge pclk);
    apb_penable = 1'b1;
    do begin
      @(negedge pclk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < 64);
    rdata = apb_prdata;
    error = apb_pslverr;
    if (apb_pready !== 1'b1) begin
      fail($sformatf("APB access to %h not completed in 64 pclk cycles", addr));
      error = 1'b1;
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic wait_core_ready();
    logic [31:0] status;
    logic error;
    for (int i = 0; i < 100; i++) begin
      apb_access(1'b0, STATUS_ADDR, '0, status, error);
      if (!error && status[0] === 1'b1)
        return;
    end
    fail("STATUS never showed core_ready");
    finish_run();
  endtask

  selects_t programmed = '0;

  task automatic write_select(int key, int container);
    logic [31:0] rdata;
    logic error;
    apb_access(1'b1, XSEL_ADDR + 16'(4 * key), 32'(container), rdata, error);
    if (error)
      fail($sformatf("write of XSEL[%0d] ended with PSLVERR", key));
    programmed[key] = SELECT_WIDTH'(container);
    repeat (2) @(negedge clk);
    if (dut.u_config.xsel[key] !== SELECT_WIDTH'(container))
      fail($sformatf("XSEL[%0d] holds %0d after a write of %0d", key, dut.u_config.xsel[key], container));
  endtask

  // Most writes move a key to a container that no select names, preferring
  // one that was loaded before, so the S1 data there is old but known.
  task automatic random_write();
    logic [CONTAINERS-1:0] used = named_by(programmed);
    int key = $urandom_range(0, KEYS - 1);
    int choice = $urandom_range(0, 9);
    int candidates [$];
    int container;

    if (choice < 7) begin
      for (int c = 0; c < CONTAINERS; c++)
        if (!used[c] && ever_loaded[c])
          candidates.push_back(c);
      if (candidates.size() == 0 || $urandom_range(0, 3) == 0) begin
        candidates.delete();
        for (int c = 0; c < CONTAINERS; c++)
          if (!used[c])
            candidates.push_back(c);
      end
    end else if (choice < 9) begin
      for (int c = 0; c < CONTAINERS; c++)
        if (used[c] && c != int'(programmed[key]))
          candidates.push_back(c);
    end
    if (candidates.size() == 0)
      candidates.push_back(int'(programmed[key]));
    container = candidates[$urandom_range(0, candidates.size() - 1)];
    write_select(key, container);
  endtask

  task automatic idle_cycles(int low, int high);
    repeat ($urandom_range(low, high)) @(negedge clk);
  endtask

  function automatic void finish_run();
    $display("gating: %0d cycles checked, %0d container loads, %0d container holds, %0d key checks",
             cycles_checked, container_loads, container_holds, key_checks);
    $display("gating: %0d select changes, %0d first headers checked, %0d and %0d moves to unused containers with old data, before and after the core reset",
             select_changes, firsts_checked, stale_moves[0], stale_moves[1]);
    $display("gating: %0d cycles with every select on container 0 after the core reset", zero_cycles);
    if (firsts_checked != select_changes)
      fail($sformatf("%0d of %0d select changes had their first header checked", firsts_checked, select_changes));
    if (stale_moves[0] < MIN_STALE_MOVES)
      fail($sformatf("only %0d moves to unused containers with old data before the core reset, %0d required",
                     stale_moves[0], MIN_STALE_MOVES));
    if (stale_moves[1] < MIN_RESET_MOVES)
      fail($sformatf("only %0d moves to unused containers with old data after the core reset, %0d required",
                     stale_moves[1], MIN_RESET_MOVES));
    if (zero_cycles < MIN_ZERO_CYCLES)
      fail($sformatf("only %0d cycles checked on container 0 after the core reset, %0d required",
                     zero_cycles, MIN_ZERO_CYCLES));
    if (failures == 0) begin
      $display("gating: PASS");
    end else begin
      $display("gating: FAIL, %0d failures", failures);
      $error("gating: container gating check failed");
    end
    $finish;
  endfunction

  initial begin
    #(TIME_LIMIT);
    fail($sformatf("time limit of %0t reached in cycle %0d", TIME_LIMIT, cycle));
    finish_run();
  end

  initial begin
    int order [$];

    // both resets, released apart from the clock edges
    repeat (8) @(posedge pclk);
    #(CLK_PERIOD / 3);
    rst_n = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    repeat (8) @(negedge clk);
    check_start = cycle;
    wait_core_ready();

    // spread the keys over distinct containers
    for (int c = 1; c < CONTAINERS; c++)
      order.push_back(c);
    order.shuffle();
    for (int k = 0; k < KEYS; k++) begin
      write_select(k, order[k]);
      idle_cycles(0, 20);
    end

    repeat (TRAFFIC_WRITES) begin
      random_write();
      idle_cycles(0, 40);
    end

    // core reset in mid-traffic
    @(posedge clk);
    #(CLK_PERIOD / 4);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    #(CLK_PERIOD / 4);
    rst_n = 1'b1;
    programmed = '0;
    phase = 1;
    repeat (8) @(negedge clk);
    expect_zero = 1'b1;
    wait_core_ready();
    idle_cycles(0, 20);
    expect_zero = 1'b0;

    repeat (RESET_WRITES) begin
      random_write();
      idle_cycles(0, 40);
    end
    repeat (4) @(negedge clk);
    finish_run();
  end

endmodule
