`timescale 1ns/1ps

module rmu_tb;
  import rmu_model::*;

  typedef logic [0:3][31:0] bounds_t;

  localparam logic [15:0] ID_ADDR = 16'h0000;
  localparam logic [15:0] STATUS_ADDR = 16'h0004;
  localparam logic [15:0] DEFAULT_ADDR = 16'h0280;
  localparam realtime NEVER = 1.0e15;

  // ports
  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          hdr_valid = 1'b0;
  logic [1023:0] hdr_data = '0;
  logic          hdr_ready;
  logic          em_hit = 1'b0;
  logic [19:0]   em_action = '0;
  logic          res_valid;
  logic          res_hit;
  logic [19:0]   res_action;
  logic [3:0]    res_source;
  logic [5:0]    res_entry;
  logic          pclk = 1'b0;
  logic          presetn = 1'b0;
  logic          apb_psel = 1'b0;
  logic          apb_penable = 1'b0;
  logic          apb_pwrite = 1'b0;
  logic [15:0]   apb_paddr = '0;
  logic [31:0]   apb_pwdata = '0;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;
  logic          scan_mode = 1'b0;
  logic          scan_en = 1'b0;
  logic [15:0]   scan_in = '0;
  logic [15:0]   scan_out;

  rmu dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .hdr_valid   (hdr_valid),
    .hdr_data    (hdr_data),
    .hdr_ready   (hdr_ready),
    .em_hit      (em_hit),
    .em_action   (em_action),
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
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // run settings
  string   test_name = "workload";
  int      seed = 0;
  real     clk_period_ns = 0.7407;
  realtime clk_half = 0.370;
  realtime clk_cycle = 0.740;
  realtime pclk_half = 2.0;
  realtime pclk_cycle = 4.0;
  realtime time_limit = 70000.0;
  int      entries = 0;
  int      error_count = 0;

  function automatic string stamp();
    return $sformatf("%0.3f ns", $realtime);
  endfunction

  function automatic void finish_run();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", error_count);
    $finish;
  endfunction

  function automatic void fail(string what);
    error_count++;
    $display("BENCH FAIL at %s: %s", stamp(), what);
    if (error_count >= 8)
      finish_run();
  endfunction

  function automatic int name_seed(string name);
    int h = 17;
    for (int i = 0; i < name.len(); i++)
      h = h * 31 + int'(name[i]);
    return h & 32'h7fff_ffff;
  endfunction

  function automatic realtime edge_gap(realtime period);
    return 0.03 + (real'($urandom_range(0, 1000)) / 1000.0) * (period - 0.06);
  endfunction

  // table versions seen by lookups

  class core_reset_event;
    realtime  fall;
    realtime  rise = NEVER;
    bit       risen = 1'b0;
    int       low_cycle = -1;
    realtime  low_time;
    bit       high_seen = 1'b0;
    realtime  high_time;
    bit       status_zero_seen = 1'b0;
    bit       status_one_seen = 1'b0;
    realtime  status_one_time;
    int       version = -1;
    rmu_state prior;
  endclass

  class apb_reset_event;
    realtime fall;
    realtime rise = NEVER;
    bit      risen = 1'b0;
  endclass

  rmu_state        versions [$];
  realtime         version_start [$];
  realtime         version_end [$];
  int              version_base = 0;
  int              version_floor = 0;
  core_reset_event core_events [$];
  apb_reset_event  apb_events [$];

  function automatic rmu_state current();
    return versions[versions.size() - 1];
  endfunction

  function automatic void push_version(rmu_state state, realtime start, realtime finish);
    versions.push_back(state);
    version_start.push_back(start);
    version_end.push_back(finish);
  endfunction

  function automatic void drop_old_versions();
    while (versions.size() > 1 && version_base < version_floor) begin
      void'(versions.pop_front());
      void'(version_start.pop_front());
      void'(version_end.pop_front());
      version_base++;
    end
  endfunction

  function automatic core_reset_event core_event_at(realtime when);
    core_reset_event found = core_events[0];
    foreach (core_events[i])
      if (core_events[i].fall <= when)
        found = core_events[i];
    return found;
  endfunction

  // resets

  int  core_edges = 0;
  int  apb_edges_since_fall = 0;
  int  apb_edges_since_rise = 0;
  bit  core_checks_on = 1'b0;
  bit  apb_checks_on = 1'b0;

  always @(posedge clk)
    core_edges++;

  always @(posedge pclk) begin
    apb_edges_since_fall++;
    apb_edges_since_rise++;
  end

  function automatic void drop_rst_n();
    core_reset_event ev = new;
    rmu_state next;
    ev.fall = $realtime;
    if (versions.size() > 0) begin
      ev.prior = current();
      next = current().copy();
      next.reset_core();
      push_version(next, $realtime - 9.5 * clk_cycle, NEVER);
      ev.version = version_base + versions.size() - 1;
    end
    core_events.push_back(ev);
    rst_n = 1'b0;
    core_edges = 0;
  endfunction

  function automatic void raise_rst_n();
    core_reset_event ev = core_events[core_events.size() - 1];
    ev.rise = $realtime;
    ev.risen = 1'b1;
    rst_n = 1'b1;
    core_edges = 0;
  endfunction

  function automatic void drop_presetn();
    apb_reset_event ev = new;
    ev.fall = $realtime;
    apb_events.push_back(ev);
    presetn = 1'b0;
    apb_edges_since_fall = 0;
  endfunction

  function automatic void raise_presetn();
    apb_reset_event ev = apb_events[apb_events.size() - 1];
    ev.rise = $realtime;
    ev.risen = 1'b1;
    presetn = 1'b1;
    apb_edges_since_rise = 0;
  endfunction

  // edges land away from clock edges, so that the cycle of each is defined
  task automatic core_reset_fall();
    @(posedge clk);
    #(edge_gap(clk_cycle));
    drop_rst_n();
  endtask

  task automatic core_reset_rise(int cycles);
    repeat (cycles) @(posedge clk);
    #(edge_gap(clk_cycle));
    raise_rst_n();
  endtask

  task automatic apb_reset_fall(real fraction = -1.0);
    @(posedge pclk);
    if (fraction < 0.0)
      #(edge_gap(pclk_cycle));
    else
      #(fraction * pclk_cycle);
    drop_presetn();
  endtask

  task automatic apb_reset_rise(int cycles);
    repeat (cycles) @(posedge pclk);
    #(edge_gap(pclk_cycle));
    raise_presetn();
  endtask

  // header stimulus

  class header_rec;
    int            cycle;
    realtime       accepted;
    logic [1023:0] data;
    logic          em_hit;
    logic [19:0]   em_action;
    bit            seen;
    result_t       observed;
  endclass

  class range_hint;
    int      tile;
    bounds_t bounds;
  endclass

  class probe_rec;
    int          tile;
    logic [31:0] key_a;
    logic [31:0] key_b;
    realtime     ready;
  endclass

  bit        gen_on = 1'b0;
  int        gen_valid_pct = 100;
  int        gen_em_pct = 25;
  int        gen_bias_pct = 50;
  int        gen_edge_pct = 20;
  int        gen_fill_pct = 0;
  int        gen_focus_tile = -1;
  int        gen_focus_pct = 80;
  range_hint hints [$];
  probe_rec  probes [$];
  bit        run_stop = 1'b0;
  bit        tables_recovered = 1'b1;
  bit        traffic_running = 1'b0;
  bit        traffic_paused = 1'b0;
  bit        probe_armed = 1'b0;
  int        probe_cycle = -1;
  int        measured_latency = -1;

  function automatic logic [31:0] rand_span(logic [31:0] span);
    longint unsigned width;
    if (span == 32'hFFFF_FFFF)
      return $urandom;
    width = longint'(span) + 1;
    return 32'(longint'($urandom) % width);
  endfunction

  function automatic logic [31:0] pick_key(logic [31:0] lo, logic [31:0] hi);
    if ($urandom_range(0, 99) < gen_edge_pct) begin
      case ($urandom_range(0, 5))
        0: return lo;
        1: return hi;
        2: return lo - 1;
        3: return hi + 1;
        4: return lo + 1;
        default: return hi - 1;
      endcase
    end
    if (lo <= hi)
      return lo + rand_span(hi - lo);
    return hi + rand_span(lo - hi);
  endfunction

  function automatic bit known_bounds(rmu_state st, int t, int e, output bounds_t b);
    for (int w = 0; w < 4; w++) begin
      b[w] = st.bound[t][e][w];
      if (!st.bound_known[t][e][w])
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // entries worth aiming at, listed again whenever the table changes
  rmu_state aim_state = null;
  int       aim_valid [TILES][$];
  int       aim_known [TILES][$];

  function automatic void list_entries(rmu_state st);
    bounds_t b;
    aim_state = st;
    for (int t = 0; t < TILES; t++) begin
      aim_valid[t].delete();
      aim_known[t].delete();
      for (int e = 0; e < entries; e++) begin
        if (!known_bounds(st, t, e, b))
          continue;
        aim_known[t].push_back(e);
        if (st.valid[t][e])
          aim_valid[t].push_back(e);
      end
    end
  endfunction

  function automatic bit pick_entry(rmu_state st, int t, output bounds_t b);
    int e;
    if (st != aim_state)
      list_entries(st);
    if (aim_valid[t].size() > 0 && $urandom_range(0, 4) != 0)
      e = aim_valid[t][$urandom_range(0, aim_valid[t].size() - 1)];
    else if (aim_known[t].size() > 0)
      e = aim_known[t][$urandom_range(0, aim_known[t].size() - 1)];
    else
      return 1'b0;
    return known_bounds(st, t, e, b);
  endfunction

  function automatic void aim_tile(rmu_state st, int t, ref logic [1023:0] data);
    bounds_t b;
    bit found = 1'b0;
    logic [31:0] key_a, key_b, lo, hi;
    int ca = int'(st.xsel[2 * t]);
    int cb = int'(st.xsel[2 * t + 1]);

    if (t == gen_focus_tile && hints.size() > 0 && $urandom_range(0, 99) < 70) begin
      range_hint h = hints[$urandom_range(0, hints.size() - 1)];
      b = h.bounds;
      found = 1'b1;
    end else begin
      found = pick_entry(st, t, b);
    end
    if (!found)
      return;

    key_a = pick_key(b[0], b[1]);
    key_b = pick_key(b[2], b[3]);
    if (ca == cb) begin
      lo = b[0] > b[2] ? b[0] : b[2];
      hi = b[1] < b[3] ? b[1] : b[3];
      if (lo <= hi && $urandom_range(0, 3) != 0)
        key_a = pick_key(lo, hi);
      key_b = key_a;
    end
    data[32 * ca +: 32] = key_a;
    data[32 * cb +: 32] = key_b;
  endfunction

  function automatic void fill_containers(rmu_state st, ref logic [1023:0] data);
    bounds_t b;
    int t;
    for (int c = 0; c < CONTAINERS; c++) begin
      t = $urandom_range(0, TILES - 1);
      if (pick_entry(st, t, b)) begin
        if ($urandom_range(0, 1) == 0)
          data[32 * c +: 32] = pick_key(b[0], b[1]);
        else
          data[32 * c +: 32] = pick_key(b[2], b[3]);
      end
    end
  endfunction

  function automatic void make_header(output logic [1023:0] data);
    rmu_state st = current();
    int first = $urandom_range(0, TILES - 1);
    int t;
    for (int c = 0; c < CONTAINERS; c++)
      data[32 * c +: 32] = $urandom;
    if ($urandom_range(0, 99) < gen_fill_pct)
      fill_containers(st, data);
    for (int i = 0; i < TILES; i++) begin
      t = (first + i) % TILES;
      if (t == gen_focus_tile) begin
        if ($urandom_range(0, 99) < gen_focus_pct)
          aim_tile(st, t, data);
      end else if ($urandom_range(0, 99) < gen_bias_pct) begin
        aim_tile(st, t, data);
      end
    end
  endfunction

  // core side: drive headers, check every result

  int        core_cycle = 0;
  header_rec in_flight [$];
  header_rec to_check [$];
  bit        measure_on = 1'b0;
  int        measure_cycles = 0;
  int        measure_results = 0;
  longint    results_checked = 0;
  longint    results_exact = 0;
  longint    results_tile = 0;
  longint    results_split = 0;

  function automatic void check_result_port();
    if (res_valid !== 1'b1) begin
      if (res_valid !== 1'b0 || res_hit !== 1'b0 || res_action !== '0 ||
          res_source !== '0 || res_entry !== '0)
        fail($sformatf("res_* not zero without a result: valid=%b hit=%b action=%h source=%h entry=%h",
                       res_valid, res_hit, res_action, res_source, res_entry));
    end
  endfunction

  function automatic void check_hdr_ready();
    core_reset_event ev = core_events[core_events.size() - 1];
    int index;
    if (ev.low_cycle < 0) begin
      if (hdr_ready === 1'b0) begin
        ev.low_cycle = core_cycle;
        ev.low_time = $realtime - clk_half;
        index = ev.version - version_base;
        if (index >= 0 && index < versions.size())
          version_start[index] = ev.low_time - 9.5 * clk_cycle;
      end else if (!ev.risen && core_edges >= 5) begin
        fail("hdr_ready still high five cycles into a core reset");
        ev.low_cycle = core_cycle;
        ev.low_time = $realtime - clk_half;
      end else if (ev.risen && core_edges >= 4) begin
        fail("hdr_ready did not fall for a core reset");
        ev.low_cycle = core_cycle;
        ev.low_time = $realtime - clk_half;
      end
    end else if (!ev.high_seen) begin
      if (hdr_ready === 1'b1) begin
        if (!ev.risen || core_edges < 2)
          fail($sformatf("hdr_ready rose %0d cycles after rst_n rose", ev.risen ? core_edges : -1));
        ev.high_seen = 1'b1;
        ev.high_time = $realtime - clk_half;
        index = ev.version - version_base;
        if (index >= 0 && index < versions.size())
          version_end[index] = ev.high_time;
      end else if (hdr_ready !== 1'b0) begin
        fail("hdr_ready unknown");
      end else if (ev.risen && core_edges >= 4) begin
        fail("hdr_ready still low four cycles after rst_n rose");
        ev.high_seen = 1'b1;
        ev.high_time = $realtime - clk_half;
      end
    end else if (hdr_ready !== 1'b1) begin
      fail("hdr_ready low outside a core reset");
    end
  endfunction

  function automatic void pair_result();
    header_rec h = null;
    if (in_flight.size() > 0 && in_flight[0].cycle <= core_cycle - 8)
      h = in_flight.pop_front();
    if (h != null && h.cycle != core_cycle - 8) begin
      fail("bench: header record out of step");
      h = null;
    end
    if (res_valid === 1'b1) begin
      if (h == null) begin
        fail($sformatf("result without a header accepted eight cycles earlier: %s",
                       result_text({res_hit, res_action, res_source, res_entry})));
      end else begin
        h.seen = 1'b1;
        h.observed = {res_hit, res_action, res_source, res_entry};
      end
      if (probe_cycle >= 0 && measured_latency < 0)
        measured_latency = core_cycle - probe_cycle;
    end
    if (h != null)
      to_check.push_back(h);
    if (measure_on) begin
      measure_cycles++;
      if (res_valid === 1'b1)
        measure_results++;
    end
  endfunction

  function automatic void evaluate(header_rec h);
    bit optional = 1'b0;
    bit forbidden = 1'b0;
    int lo = version_floor;
    int hi = -1;
    int match = -1;
    int distance;
    int v;
    string text;
    result_t predicted;

    foreach (core_events[i]) begin
      if (core_events[i].low_cycle >= 0 && h.cycle < core_events[i].low_cycle) begin
        distance = core_events[i].low_cycle - h.cycle;
        if (distance <= 6)
          forbidden = 1'b1;
        else if (distance <= 10)
          optional = 1'b1;
      end
    end

    if (!h.seen) begin
      if (!optional && !forbidden)
        fail($sformatf("no result for the header accepted in cycle %0d", h.cycle));
      return;
    end
    if (forbidden) begin
      fail($sformatf("result of header %0d came out after the core reset reached the pipeline", h.cycle));
      return;
    end

    for (int i = 0; i < versions.size(); i++) begin
      v = version_base + i;
      if (version_end[i] <= h.accepted - clk_cycle && v > lo)
        lo = v;
      if (version_start[i] < h.accepted && v > hi)
        hi = v;
    end

    for (v = lo; v <= hi; v++) begin
      predicted = versions[v - version_base].lookup(h.data, h.em_hit, h.em_action);
      if (predicted == h.observed) begin
        match = v;
        break;
      end
    end

    results_checked++;
    if (h.observed.hit && h.observed.source == 0)
      results_exact++;
    else if (h.observed.hit)
      results_tile++;
    if (hi > lo && versions[lo - version_base].lookup(h.data, h.em_hit, h.em_action) !=
                   versions[hi - version_base].lookup(h.data, h.em_hit, h.em_action))
      results_split++;
    if (match < 0) begin
      text = $sformatf("result of header %0d (accepted %0.3f ns, em_hit=%b em_action=%h): got %s",
                       h.cycle, h.accepted, h.em_hit, h.em_action, result_text(h.observed));
      for (v = lo; v <= hi; v++) begin
        predicted = versions[v - version_base].lookup(h.data, h.em_hit, h.em_action);
        text = {text, $sformatf("; table %0d gives %s", v, result_text(predicted))};
      end
      if (hi < lo)
        text = {text, "; no table fits its window"};
      fail(text);
      return;
    end
    version_floor = match;
    drop_old_versions();
  endfunction

  bit      apb_write_pending = 1'b0;
  realtime apb_write_start;

  function automatic void evaluate_ready();
    header_rec h;
    while (to_check.size() > 0) begin
      h = to_check[0];
      if ($realtime < h.accepted + 30.0 * clk_cycle)
        break;
      if (apb_write_pending && apb_write_start < h.accepted)
        break;
      void'(to_check.pop_front());
      evaluate(h);
    end
  endfunction

  function automatic void drive_header();
    logic [1023:0] data;
    header_rec h;
    bit valid;
    if (!gen_on || versions.size() == 0) begin
      hdr_valid = 1'b0;
      em_hit = 1'b0;
      return;
    end
    make_header(data);
    valid = $urandom_range(0, 99) < gen_valid_pct;
    if (probe_armed && hdr_ready === 1'b1) begin
      valid = 1'b1;
      probe_armed = 1'b0;
      probe_cycle = core_cycle;
    end
    em_hit = $urandom_range(0, 99) < gen_em_pct;
    em_action = 20'($urandom);

    // a bound probe waits until its commit has settled, and carries no exact match to hide it
    if (probes.size() > 0 && $realtime >= probes[0].ready && hdr_ready === 1'b1) begin
      probe_rec p = probes.pop_front();
      int ca = int'(current().xsel[2 * p.tile]);
      int cb = int'(current().xsel[2 * p.tile + 1]);
      data[32 * ca +: 32] = p.key_a;
      data[32 * cb +: 32] = p.key_b;
      valid = 1'b1;
      em_hit = 1'b0;
    end
    hdr_valid = valid;
    hdr_data = data;
    if (core_checks_on && valid && hdr_ready === 1'b1) begin
      h = new;
      h.cycle = core_cycle;
      h.accepted = $realtime + clk_half;
      h.data = data;
      h.em_hit = em_hit;
      h.em_action = em_action;
      h.seen = 1'b0;
      in_flight.push_back(h);
    end
  endfunction

  always @(negedge clk) begin
    core_cycle++;
    if (core_checks_on) begin
      check_result_port();
      check_hdr_ready();
      pair_result();
    end
    drive_header();
    evaluate_ready();
  end

  // APB master and its checks

  typedef enum int {APB_IDLE, APB_SETUP, APB_ACCESS, APB_DONE} apb_phase_e;
  typedef enum int {CLASS_NORMAL, CLASS_ERROR, CLASS_FALL, CLASS_RISE} access_class_e;

  class apb_rec;
    int          index;
    bit          write;
    logic [15:0] addr;
    logic [31:0] data;
    realtime     start;
    int          setup_cycle;
    bit          aborted;
    bit          err;
    logic [31:0] rdata;
    bit          through_reset = 1'b0;
  endclass

  apb_rec     apb_queue [$];
  apb_rec     apb_current = null;
  apb_phase_e apb_phase = APB_IDLE;
  bit         apb_first_access = 1'b0;
  int         apb_cycle = 0;
  int         apb_issued = 0;
  int         apb_completed = 0;
  event       apb_done;
  int         apb_errors_seen = 0;
  int         apb_aborted = 0;
  bit         apb_guard = 1'b0;

  function automatic void drive_apb_idle();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  endfunction

  function automatic bit after_apb_reset(realtime start);
    apb_reset_event ev;
    if (apb_events.size() == 0)
      return 1'b0;
    ev = apb_events[apb_events.size() - 1];
    return ev.risen && start < ev.rise + 24.0 * pclk_cycle;
  endfunction

  function automatic access_class_e classify(realtime start, realtime finish);
    core_reset_event ev = core_event_at(finish);
    if (ev.fall > start)
      return CLASS_FALL;
    if (!ev.risen || start <= ev.rise + 63.0 * clk_cycle)
      return CLASS_ERROR;
    if (ev.status_one_seen && start >= ev.status_one_time)
      return CLASS_NORMAL;
    if (start >= ev.rise + 70.0 * clk_cycle + 4.0 * pclk_cycle)
      return CLASS_NORMAL;
    return CLASS_RISE;
  endfunction

  function automatic void check_status(apb_rec a, realtime finish, logic [31:0] data);
    core_reset_event ev = core_event_at(finish);
    int expected = -1;
    if (data[31:1] != '0)
      fail($sformatf("STATUS reads %h", data));
    if (ev.fall <= a.start) begin
      if (a.start >= ev.fall + 6.0 * clk_cycle + 4.0 * pclk_cycle &&
          (!ev.risen || finish <= ev.rise + 64.0 * clk_cycle))
        expected = 0;
      else if (ev.risen && (a.start >= ev.rise + 70.0 * clk_cycle + 4.0 * pclk_cycle ||
                            (ev.status_one_seen && a.start >= ev.status_one_time)))
        expected = 1;
    end
    if (expected >= 0 && int'(data[0]) != expected)
      fail($sformatf("STATUS core_ready reads %0d, expected %0d", data[0], expected));
    if (data[0] == 1'b0 && ev.fall <= a.start)
      ev.status_zero_seen = 1'b1;
    if (data[0] == 1'b1 && ev.risen && a.start >= ev.rise + 63.0 * clk_cycle && !ev.status_one_seen) begin
      ev.status_one_seen = 1'b1;
      ev.status_one_time = finish;
    end
  endfunction

  function automatic void forget_stage(int t, int w);
    rmu_state st = current();
    st.stage_known[t][w] = 1'b0;
  endfunction

  // a control-word write cut off by a core reset may have committed before the reset
  // cleared valid, so the entry's bounds and action are left unchecked until rewritten
  function automatic void forget_commit(int t, int e);
    rmu_state st = current();
    st.action_known[t][e] = 1'b0;
    for (int w = 0; w < 4; w++)
      st.bound_known[t][e][w] = 1'b0;
  endfunction

  function automatic void apply_access(apb_rec a, access_t d, access_class_e cls, core_reset_event ev,
                                      logic [31:0] rdata);
    rmu_state next;
    rmu_state reference;
    logic [31:0] expected, mask;
    if (a.write) begin
      if (d.lookup) begin
        if (cls == CLASS_FALL) begin
          fail("bench: a table write was in flight when rst_n fell");
          return;
        end
        next = current().copy();
        next.write(a.addr, a.data);
        if (d.kind == REG_ENTRY && !next.entry_defined(d.index, d.entry))
          fail("bench: an entry was committed valid from undefined staging words");
        push_version(next, a.start, $realtime + pclk_half);
      end else begin
        current().write(a.addr, a.data);
      end
    end else begin
      reference = (cls == CLASS_FALL && ev.prior != null) ? ev.prior : current();
      reference.read(a.addr, expected, mask);
      if ((rdata & mask) !== (expected & mask))
        fail($sformatf("read of %h returned %h, expected %h (defined bits %h)",
                       a.addr, rdata, expected, mask));
    end
  endfunction

  // a commit acknowledged after rst_n fell was made before the core reset, which then cleared valid
  function automatic void settle_cut_commit(apb_rec a, access_t d);
    current().write(a.addr, a.data);
    current().valid[d.index][d.entry] = 1'b0;
  endfunction

  function automatic void complete_access(logic err, logic [31:0] rdata);
    apb_rec a = apb_current;
    rmu_state st = versions.size() > 0 ? current() : null;
    access_t d;
    realtime finish = $realtime + pclk_half;
    int latency = apb_cycle - a.setup_cycle;
    bit after_reset = after_apb_reset(a.start);
    access_class_e cls;
    core_reset_event ev = core_event_at(finish);
    bit must_err, may_err;
    int limit;

    if (st == null)
      st = new(0);
    d = st.decode(a.addr, a.write);
    if (d.apb_domain) begin
      if (after_reset ? latency > 40 : latency != 2)
        fail($sformatf("read of %h completed %0d cycles after its setup cycle", a.addr, latency));
      if (err !== 1'b0)
        fail($sformatf("read of %h ended with PSLVERR", a.addr));
      if (d.kind == REG_ID) begin
        if (rdata[31:8] !== ID_FIXED)
          fail($sformatf("ID reads %h", rdata));
        if (entries > 0 && rdata[7:0] !== 8'(entries))
          fail($sformatf("ID reads %h, ENTRIES changed", rdata));
      end else begin
        check_status(a, finish, rdata);
      end
    end else begin
      cls = classify(a.start, finish);
      // an access held by the slave after presetn is judged when the hold ends, which the
      // bench can only bound
      if (after_reset && cls == CLASS_ERROR &&
          classify(apb_events[apb_events.size() - 1].rise + 17.0 * pclk_cycle, finish) != CLASS_ERROR)
        cls = CLASS_RISE;
      limit = (cls == CLASS_NORMAL && !after_reset) ? 16 : 40;
      if (latency > limit)
        fail($sformatf("access to %h completed %0d cycles after its setup cycle", a.addr, latency));
      case (cls)
        CLASS_NORMAL: begin must_err = d.error; may_err = d.error; end
        CLASS_ERROR:  begin must_err = 1'b1; may_err = 1'b1; end
        default:      begin must_err = d.error; may_err = 1'b1; end
      endcase
      if (err === 1'b1 && !may_err)
        fail($sformatf("%s of %h ended with PSLVERR", a.write ? "write" : "read", a.addr));
      else if (err !== 1'b1 && must_err)
        fail($sformatf("%s of %h ended without PSLVERR", a.write ? "write" : "read", a.addr));
      else if (err !== 1'b1 && a.through_reset && cls == CLASS_FALL)
        settle_cut_commit(a, d);
      else if (err !== 1'b1)
        apply_access(a, d, cls, ev, rdata);
      else if (cls == CLASS_FALL && a.write && d.kind == REG_ENTRY && !d.error) begin
        forget_stage(d.index, d.word);
        if (a.through_reset && d.word == 4)
          forget_commit(d.index, d.entry);
      end
      if (err === 1'b1)
        apb_errors_seen++;
    end

    // prdata is given only at the end of a read, and is 0 on a read that ends with PSLVERR
    if (a.write && rdata !== '0)
      fail($sformatf("write of %h ended with prdata %h", a.addr, rdata));
    if (!a.write && err === 1'b1 && rdata !== '0)
      fail($sformatf("read of %h ended with PSLVERR and prdata %h", a.addr, rdata));

    a.err = err;
    a.rdata = rdata;
    apb_current = null;
    apb_write_pending = 1'b0;
    apb_completed++;
    -> apb_done;
  endfunction

  function automatic void abort_access();
    apb_rec a = apb_current;
    access_t d;
    if (a == null)
      return;
    if (versions.size() > 0) begin
      d = current().decode(a.addr, a.write);
      if (a.write && d.lookup)
        fail("bench: a table write was in flight when presetn fell");
      if (a.write && d.kind == REG_ENTRY && !d.error)
        forget_stage(d.index, d.word);
    end
    a.aborted = 1'b1;
    apb_aborted++;
    a.err = 1'b1;
    a.rdata = '0;
    apb_current = null;
    apb_write_pending = 1'b0;
    apb_completed++;
    -> apb_done;
  endfunction

  // presetn resets the master at once, as it does the slave
  always @(negedge presetn) begin
    abort_access();
    drive_apb_idle();
    apb_phase = APB_IDLE;
  end

  always @(negedge pclk) begin
    logic          ready, error;
    logic [31:0]   data;
    bit            quiet, hold;
    apb_reset_event ev;

    apb_cycle++;
    ready = apb_pready;
    error = apb_pslverr;
    data = apb_prdata;
    ev = apb_events.size() > 0 ? apb_events[apb_events.size() - 1] : null;
    // only the sample taken before the first edge after presetn fell may still show an access end
    quiet = ev != null && apb_edges_since_fall == 0;
    hold = ev != null && ev.risen && apb_edges_since_rise <= 17;

    if (presetn !== 1'b1) begin
      abort_access();
      drive_apb_idle();
      apb_phase = APB_IDLE;
      if (apb_checks_on && !quiet && (ready !== 1'b0 || error !== 1'b0 || data !== '0))
        fail("APB outputs not low while presetn is low");
    end else begin
      case (apb_phase)
        APB_SETUP: begin
          apb_penable = 1'b1;
          apb_phase = APB_ACCESS;
          apb_first_access = 1'b1;
        end
        APB_ACCESS: apb_first_access = 1'b0;
        default: begin
          if (apb_queue.size() > 0) begin
            apb_current = apb_queue.pop_front();
            apb_current.start = $realtime - pclk_half;
            apb_current.setup_cycle = apb_cycle;
            apb_psel = 1'b1;
            apb_penable = 1'b0;
            apb_pwrite = apb_current.write;
            apb_paddr = apb_current.addr;
            apb_pwdata = apb_current.write ? apb_current.data : 32'($urandom);
            apb_phase = APB_SETUP;
            if (apb_current.write) begin
              apb_write_pending = 1'b1;
              apb_write_start = apb_current.start;
            end
          end else begin
            drive_apb_idle();
            apb_phase = APB_IDLE;
          end
        end
      endcase

      if (apb_checks_on) begin
        if (ready === 1'b1 && apb_phase == APB_ACCESS) begin
          if (apb_first_access)
            fail($sformatf("access to %h ended without a wait state", apb_current.addr));
          if (hold)
            fail($sformatf("pready %0d cycles after presetn rose", apb_edges_since_rise));
          complete_access(error, data);
          apb_phase = APB_DONE;
        end else if (ready !== 1'b0 || error !== 1'b0 || data !== '0) begin
          if (!quiet)
            fail($sformatf("APB outputs not low outside the end of an access: pready=%b pslverr=%b prdata=%h",
                           ready, error, data));
        end else if (apb_phase == APB_ACCESS && apb_cycle - apb_current.setup_cycle >= 48) begin
          fail($sformatf("access to %h never completed", apb_current.addr));
          abort_access();
          drive_apb_idle();
          apb_phase = APB_IDLE;
        end
      end
    end
  end

  // access helpers

  function automatic apb_rec apb_post(bit write, logic [15:0] addr, logic [31:0] data);
    apb_rec a = new;
    access_t d;
    // a table write is turned into a read of the same register while a core reset is being set up
    if (apb_guard && write && versions.size() > 0) begin
      d = current().decode(addr, 1'b1);
      if (d.lookup)
        write = 1'b0;
    end
    a.index = apb_issued;
    a.write = write;
    a.addr = addr;
    a.data = data;
    a.aborted = 1'b0;
    apb_issued++;
    apb_queue.push_back(a);
    return a;
  endfunction

  // waits go through one event, since a wait on an expression costs a trigger at every call site
  task automatic apb_wait(apb_rec a);
    while (apb_completed <= a.index)
      @(apb_done);
  endtask

  task automatic apb_xfer(bit write, logic [15:0] addr, logic [31:0] data, output bit err,
                          output logic [31:0] rdata);
    apb_rec a = apb_post(write, addr, data);
    apb_wait(a);
    err = a.err;
    rdata = a.rdata;
  endtask

  task automatic write_reg(logic [15:0] addr, logic [31:0] data);
    bit err;
    logic [31:0] rdata;
    apb_xfer(1'b1, addr, data, err, rdata);
  endtask

  task automatic read_reg(logic [15:0] addr, output logic [31:0] data);
    bit err;
    apb_xfer(1'b0, addr, '0, err, data);
  endtask

  task automatic touch(logic [15:0] addr);
    logic [31:0] data;
    read_reg(addr, data);
  endtask

  function automatic logic [15:0] xsel_addr(int k);
    return 16'h0100 + 16'(4 * k);
  endfunction

  function automatic logic [15:0] prio_addr(int s);
    return 16'h0200 + 16'(4 * s);
  endfunction

  function automatic logic [15:0] entry_addr(int t, int e, int w);
    return 16'((t + 1) * 4096 + 32 * e + 4 * w);
  endfunction

  function automatic logic [15:0] stage_addr(int t, int w);
    return 16'((t + 1) * 4096 + 2048 + 4 * w);
  endfunction

  function automatic logic [31:0] ctrl_word(bit valid, logic [19:0] action);
    logic [31:0] word = $urandom;
    word[31] = valid;
    word[19:0] = action;
    return word;
  endfunction

  function automatic logic [31:0] junk_above(int width, logic [31:0] value);
    logic [31:0] word = $urandom;
    for (int i = 0; i < width; i++)
      word[i] = value[i];
    return word;
  endfunction

  task automatic stage_bounds(int t, int e, bounds_t b);
    for (int w = 0; w < 4; w++)
      write_reg(entry_addr(t, e, w), b[w]);
  endtask

  // a staging write lost to a reset leaves its word undefined, and the entry is then committed invalid
  task automatic commit_entry(int t, int e, bounds_t b, bit valid, logic [19:0] action);
    stage_bounds(t, e, b);
    write_reg(entry_addr(t, e, 4), ctrl_word(valid && staging_known(t), action));
  endtask

  function automatic bounds_t staged_bounds(int t);
    rmu_state st = current();
    bounds_t b;
    for (int w = 0; w < 4; w++)
      b[w] = st.stage[t][w];
    return b;
  endfunction

  function automatic bit staging_known(int t);
    for (int w = 0; w < 4; w++)
      if (!current().stage_known[t][w])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bounds_t random_bounds(int style);
    bounds_t b;
    logic [31:0] width;
    for (int pair = 0; pair < 2; pair++) begin
      case (style)
        0: width = $urandom >> $urandom_range(0, 3);
        1: width = $urandom >> $urandom_range(0, 31);
        2: width = $urandom_range(0, 2000);
        default: width = $urandom >> $urandom_range(1, 8);
      endcase
      b[2 * pair] = $urandom;
      if (b[2 * pair] > ~width)
        b[2 * pair] = ~width;
      b[2 * pair + 1] = b[2 * pair] + width;
    end
    return b;
  endfunction

  // the same range on both keys, so that one container can hit both
  function automatic bounds_t paired_bounds(int style);
    bounds_t b = random_bounds(style);
    b[2] = b[0];
    b[3] = b[1];
    return b;
  endfunction

  // rewrite some staged bounds, keeping each low bound below its high bound, then commit
  task automatic commit_varied(int t, int e, int words, bit valid);
    rmu_state st;
    logic [31:0] width, room, value;
    int w;
    if (!staging_known(t)) begin
      commit_entry(t, e, random_bounds($urandom_range(0, 3)), valid, 20'($urandom));
      return;
    end
    for (int i = 0; i < words; i++) begin
      st = current();
      w = $urandom_range(0, 3);
      width = $urandom >> $urandom_range(0, 24);
      if (w % 2 == 0) begin
        room = st.stage[t][w + 1];
        value = room - rand_span(room < width ? room : width);
      end else begin
        room = ~st.stage[t][w - 1];
        value = st.stage[t][w - 1] + rand_span(room < width ? room : width);
      end
      write_reg(entry_addr(t, e, w), value);
    end
    write_reg(entry_addr(t, e, 4), ctrl_word(valid && staging_known(t), 20'($urandom)));
  endtask

  task automatic populate(int count, int style);
    for (int t = 0; t < TILES; t++)
      for (int e = 0; e < count && e < entries; e++)
        if (e == 0)
          commit_entry(t, e, random_bounds(style), 1'b1, 20'($urandom));
        else
          commit_varied(t, e, 2, 1'b1);
  endtask

  task automatic random_selects();
    for (int k = 0; k < KEYS; k++)
      write_reg(xsel_addr(k), junk_above(5, $urandom_range(0, 31)));
  endtask

  task automatic random_priorities();
    for (int s = 0; s < SOURCES; s++)
      write_reg(prio_addr(s), junk_above(4, $urandom_range(0, 15)));
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_apb_idle();
    while (apb_completed != apb_issued)
      @(apb_done);
  endtask

  task automatic wait_core_ready();
    logic [31:0] data;
    for (int i = 0; i < 200; i++) begin
      read_reg(STATUS_ADDR, data);
      if (data[0])
        return;
    end
    fail("core_ready never returned");
  endtask

  task automatic read_random_register();
    int t = $urandom_range(0, TILES - 1);
    int e = $urandom_range(0, entries - 1);
    case ($urandom_range(0, 7))
      0: touch(xsel_addr($urandom_range(0, KEYS - 1)));
      1: touch(prio_addr($urandom_range(0, SOURCES - 1)));
      2: touch(DEFAULT_ADDR);
      3: touch(stage_addr(t, $urandom_range(0, 4)));
      4: touch(STATUS_ADDR);
      5: touch(ID_ADDR);
      default: touch(entry_addr(t, e, $urandom_range(0, 4)));
    endcase
  endtask

  task automatic single_access();
    int t = $urandom_range(0, TILES - 1);
    int e = $urandom_range(0, entries - 1);
    case ($urandom_range(0, 6))
      0: write_reg(xsel_addr($urandom_range(0, KEYS - 1)), $urandom);
      1: write_reg(prio_addr($urandom_range(0, SOURCES - 1)), $urandom);
      2: write_reg(DEFAULT_ADDR, $urandom);
      3: if (staging_known(t))
           write_reg(entry_addr(t, e, 4), ctrl_word(1'b1, 20'($urandom)));
      4: write_reg(entry_addr(t, e, $urandom_range(0, 3)), $urandom);
      5: error_access();
      default: read_random_register();
    endcase
  endtask

  // one random operation of the given mix: 0 everything, 1 table rewrites with all entries valid
  task automatic random_operation(int mix);
    int t = $urandom_range(0, TILES - 1);
    int e = $urandom_range(0, entries - 1);
    int pick = $urandom_range(0, 99);
    if (pick < 12)
      write_reg(xsel_addr($urandom_range(0, KEYS - 1)), junk_above(5, $urandom_range(0, 31)));
    else if (pick < 24)
      write_reg(prio_addr($urandom_range(0, SOURCES - 1)), junk_above(4, $urandom_range(0, 15)));
    else if (pick < 34)
      write_reg(DEFAULT_ADDR, $urandom);
    else if (pick < 62)
      commit_entry(t, e, random_bounds($urandom_range(0, 3)), mix == 1 || $urandom_range(0, 4) != 0,
                   20'($urandom));
    else if (pick < 70 && staging_known(t))
      write_reg(entry_addr(t, e, 4), ctrl_word(mix == 1 || $urandom_range(0, 3) != 0, 20'($urandom)));
    else if (pick < 76)
      write_reg(entry_addr(t, e, $urandom_range(0, 3)), $urandom);
    else if (pick < 80 && mix == 0)
      error_access();
    else
      read_random_register();
  endtask

  // accesses that must end with PSLVERR

  function automatic logic [15:0] error_address(output bit write_only);
    int t = $urandom_range(0, TILES - 1);
    int e = $urandom_range(0, entries - 1);
    write_only = 1'b0;
    case ($urandom_range(0, 13))
      0: return 16'h0008 + 16'(4 * $urandom_range(0, 61));
      1: return 16'h0140 + 16'(4 * $urandom_range(0, 47));
      2: return 16'h0224 + 16'(4 * $urandom_range(0, 22));
      3: return 16'h0284 + 16'(4 * $urandom_range(0, 863));
      4: return 16'h9000 + 16'($urandom_range(0, 16'h6FFF) & 16'hFFFC);
      5: return entry_addr(t, e, $urandom_range(5, 7));
      6: return entries < 64 ? entry_addr(t, $urandom_range(entries, 63), $urandom_range(0, 7))
                             : 16'h0300;
      7: return stage_addr(t, $urandom_range(5, 7));
      8: return stage_addr(t, 0) + 16'(32 * $urandom_range(1, 63)) + 16'(4 * $urandom_range(0, 7));
      9: begin write_only = 1'b1; return stage_addr(t, $urandom_range(0, 4)); end
      10: begin write_only = 1'b1; return $urandom_range(0, 1) ? ID_ADDR : STATUS_ADDR; end
      11: return entry_addr(t, e, $urandom_range(0, 4)) + 16'($urandom_range(1, 3));
      12: return 16'($urandom_range(0, 1) ? 16'h0000 : 16'h0004) + 16'($urandom_range(1, 3));
      default: return 16'h0100 + 16'(4 * $urandom_range(0, 15)) + 16'($urandom_range(1, 3));
    endcase
  endfunction

  task automatic error_access();
    bit write_only, write, err;
    logic [31:0] rdata;
    logic [15:0] addr = error_address(write_only);
    write = write_only || $urandom_range(0, 1);
    apb_xfer(write, addr, $urandom, err, rdata);
  endtask

  // start-up

  apb_rec first_access;

  task automatic start_up();
    logic [31:0] id, status;
    core_reset_event ev;
    apb_reset_event pev;
    rmu_state initial_state;

    ev = new;
    ev.fall = 0.0;
    core_events.push_back(ev);
    pev = new;
    pev.fall = 0.0;
    apb_events.push_back(pev);
    drive_apb_idle();

    fork
      begin
        repeat (16) @(posedge clk);
        core_checks_on = 1'b1;
      end
      begin
        repeat (6) @(posedge pclk);
        apb_checks_on = 1'b1;
      end
    join

    // the ID read waits in the first cycle after presetn rises
    fork
      begin
        repeat ($urandom_range(1, 12)) @(posedge pclk);
        first_access = apb_post(1'b0, ID_ADDR, '0);
        #(edge_gap(pclk_cycle));
        raise_presetn();
      end
      core_reset_rise($urandom_range(4, 60));
    join

    apb_wait(first_access);
    id = first_access.rdata;
    entries = int'(id[7:0]);
    if (id[31:8] !== ID_FIXED || entries < 1 || entries > MAX_ENTRIES) begin
      fail($sformatf("ID reads %h", id));
      finish_run();
    end
    $display("ENTRIES %0d", entries);
    initial_state = new(entries);
    push_version(initial_state, -1.0, -1.0);
    ev.version = 0;
    gen_on = 1'b1;

    // a core access while core_ready is still low
    read_reg(STATUS_ADDR, status);
    if (!status[0])
      write_reg(DEFAULT_ADDR, $urandom);
    wait_core_ready();
  endtask

  // runs

  task automatic show_figures(realtime start, realtime finish);
    $display("FIGURE lookups_per_cycle %0.3f",
             measure_cycles > 0 ? real'(measure_results) / real'(measure_cycles) : 0.0);
    $display("FIGURE latency_cycles %0d", measured_latency);
    $display("FIGURE workload_start_ns %0.1f", start);
    $display("FIGURE workload_end_ns %0.1f", finish);
  endtask

  realtime window_start, window_end;

  // key A ranges slide along by one step per entry and overlap their neighbours, so that every
  // entry index wins for some keys; each entry also rewrites one key B bound
  task automatic fill_windows();
    logic [31:0] step, base, value;
    rmu_state st;
    int w;
    for (int t = 0; t < TILES; t++) begin
      step = $urandom_range(32'h1000, 32'h0100_0000);
      base = $urandom >> 1;
      commit_entry(t, 0, {base, base + 2 * step - 1, $urandom >> 1, 32'h8000_0000 | $urandom},
                   1'b1, 20'($urandom));
      for (int e = 1; e < entries; e++) begin
        write_reg(entry_addr(t, e, 0), base + e * step);
        write_reg(entry_addr(t, e, 1), base + (e + 2) * step - 1);
        st = current();
        w = 2 + e % 2;
        value = w == 2 ? $urandom_range(0, st.stage[t][3]) : st.stage[t][2] + rand_span(~st.stage[t][2]);
        write_reg(entry_addr(t, e, w), value);
        write_reg(entry_addr(t, e, 4), ctrl_word(1'b1, 20'($urandom)));
      end
    end
  endtask

  // one word of every entry, and every word of one entry from each group of eight
  task automatic read_every_group();
    int e;
    for (int t = 0; t < TILES; t++) begin
      for (e = 0; e < entries; e++)
        touch(entry_addr(t, e, (e + t) % 5));
      for (int first = 0; first < entries; first += 8) begin
        e = first + $urandom_range(0, (entries - first < 8 ? entries - first : 8) - 1);
        for (int w = 0; w < 5; w++)
          touch(entry_addr(t, e, w));
      end
    end
  endtask

  // peak workload: every entry valid, a header every cycle, APB busy throughout
  task automatic test_workload();
    gen_valid_pct = 0;
    wait_cycles(16);
    probe_armed = 1'b1;
    wait_cycles(16);
    if (measured_latency != 8)
      fail($sformatf("a lone header came out after %0d cycles", measured_latency));

    gen_valid_pct = 100;
    gen_bias_pct = 50;
    gen_em_pct = 25;
    gen_edge_pct = 10;
    gen_fill_pct = 20;
    random_selects();
    random_priorities();
    write_reg(DEFAULT_ADDR, $urandom);
    fill_windows();
    read_every_group();
    gen_edge_pct = 30;

    fork
      begin
        while (!run_stop)
          random_operation(1);
      end
      begin
        measure_on = 1'b1;
        window_start = $realtime;
        wait_cycles(3000);
        window_end = $realtime;
        measure_on = 1'b0;
        run_stop = 1'b1;
      end
    join
    for (int t = 0; t < TILES; t++)
      for (int e = 0; e < entries; e++)
        if (!current().valid[t][e])
          fail("bench: an entry was left invalid in the workload");
    show_figures(window_start, window_end);
  endtask

  // after a core reset every key comes from container 0, so key B gets key A's range
  task automatic recover_tables();
    rmu_state st;
    for (int t = 0; t < TILES; t++) begin
      st = current();
      if (!staging_known(t)) begin
        commit_entry(t, 0, paired_bounds($urandom_range(0, 1)), 1'b1, 20'($urandom));
      end else begin
        write_reg(entry_addr(t, 1, 2), st.stage[t][0]);
        write_reg(entry_addr(t, 2, 3), st.stage[t][1]);
        write_reg(entry_addr(t, 0, 4), ctrl_word(1'b1, 20'($urandom)));
      end
    end
  endtask

  task automatic pulse_core_reset(int cycles);
    int issued;
    apb_guard = 1'b1;
    traffic_paused = 1'b0;
    if (traffic_running)
      while (!traffic_paused)
        @(apb_done);
    issued = apb_issued;
    while (apb_completed < issued)
      @(apb_done);
    #(real'($urandom_range(0, 8000)) / 1000.0);
    core_reset_fall();
    tables_recovered = 1'b0;
    apb_guard = 1'b0;
    core_reset_rise(cycles);
  endtask

  task automatic wait_status_one(core_reset_event ev);
    while (!ev.status_one_seen)
      @(negedge pclk);
  endtask

  // accesses through a core reset: STATUS polls, table writes that must fail, and the
  // first access after core_ready returns (R1 and R11 of the design review)
  task automatic reset_traffic();
    logic [31:0] data;
    core_reset_event ev = core_events[core_events.size() - 1];
    if (apb_guard) begin
      // single accesses only, so that STATUS is polled densely through the reset
      traffic_paused = 1'b1;
      single_access();
    end else if (!ev.status_one_seen) begin
      read_reg(STATUS_ADDR, data);
      if (ev.status_one_seen && ev == core_events[core_events.size() - 1] && !tables_recovered) begin
        touch(xsel_addr($urandom_range(0, KEYS - 1)));
        for (int i = 0; i < 6; i++)
          read_random_register();
        recover_tables();
        tables_recovered = 1'b1;
      end else begin
        single_access();
      end
    end else if ($urandom_range(0, 3) == 0) begin
      read_reg(STATUS_ADDR, data);
    end else if (tables_recovered) begin
      random_operation(0);
    end else begin
      read_random_register();
    end
  endtask

  // a commit in flight when a three-cycle core reset comes, from a reset just before the write
  // starts to one after the entry is committed (R12 of the design review)
  task automatic pending_commit_case(int index);
    int t = index % TILES;
    int e = (5 * index) % entries;
    apb_rec commit;
    core_reset_event ev;

    wait_apb_idle();
    if (index < 20) begin
      commit = apb_post(1'b1, entry_addr(t, e, 4), ctrl_word(1'b1, 20'($urandom)));
      commit.through_reset = 1'b1;
      do
        @(posedge pclk);
      while (apb_current != commit || apb_penable !== 1'b0);
      #(0.05 + 0.75 * real'(index));
      drop_rst_n();
    end else begin
      @(posedge pclk);
      #(edge_gap(pclk_cycle));
      drop_rst_n();
      repeat (index - 20) @(posedge pclk);
      commit = apb_post(1'b1, entry_addr(t, e, 4), ctrl_word(1'b1, 20'($urandom)));
      commit.through_reset = 1'b1;
    end
    ev = core_events[core_events.size() - 1];
    core_reset_rise(3);
    apb_wait(commit);
    for (int i = 0; i < 200 && !ev.status_one_seen; i++)
      touch(STATUS_ADDR);
    if (!ev.status_one_seen)
      fail("core_ready never returned");
    touch(entry_addr(t, e, 4));
  endtask

  // no headers here, because a commit made just before the reset is live for a few cycles
  task automatic pending_commits();
    gen_valid_pct = 0;
    wait_apb_idle();
    for (int t = 0; t < TILES; t++)
      if (!staging_known(t))
        stage_bounds(t, 0, random_bounds(1));
    for (int i = 0; i < 24; i++)
      pending_commit_case(i);
    gen_valid_pct = 100;
  endtask

  task automatic test_core_reset();
    int pulses [4] = '{3, 300, 5, 90};
    core_reset_event ev;

    gen_valid_pct = 100;
    gen_bias_pct = 70;
    gen_edge_pct = 20;
    gen_em_pct = 30;
    random_selects();
    random_priorities();
    write_reg(DEFAULT_ADDR, $urandom);
    for (int t = 0; t < TILES; t++) begin
      commit_entry(t, 0, paired_bounds(0), 1'b1, 20'($urandom));
      commit_varied(t, 1, 1, 1'b1);
      commit_entry(t, 2, paired_bounds(1), 1'b1, 20'($urandom));
      commit_varied(t, 3, 2, 1'b1);
    end

    traffic_running = 1'b1;
    fork
      begin
        while (!run_stop)
          reset_traffic();
      end
      begin
        foreach (pulses[i]) begin
          wait_cycles(200);
          pulse_core_reset(pulses[i]);
          ev = core_events[core_events.size() - 1];
          wait_status_one(ev);
          if (!ev.status_zero_seen)
            fail("STATUS never read 0 through a core reset");
          while (!tables_recovered)
            @(apb_done);
          wait_cycles(300);
        end
        run_stop = 1'b1;
      end
    join
    traffic_running = 1'b0;
    pending_commits();
  endtask

  // a presetn pulse with a slow tile read in flight, then an access queued for the
  // first cycle after presetn rises (R9 of the design review)
  task automatic apb_reset_case(int index);
    apb_rec slow = null;
    apb_rec next;
    int t = index % 2 == 0 ? TILES - 1 : $urandom_range(0, TILES - 1);
    int e = $urandom_range(0, 2);
    bit sweep = index < 48;
    int low = sweep ? 1 : $urandom_range(2, 12);
    int follow = index < 36 ? index % 2 : sweep ? 2 + index % 3 : $urandom_range(0, 5);
    int delay = sweep ? index % 12 : $urandom_range(0, 9);
    real fraction = index < 36 ? 0.15 + 0.35 * (index / 12) : -1.0;

    // the first cases step a one-cycle pulse through a slow tile read a third of a cycle at a time
    wait_apb_idle();
    case (sweep ? 0 : index % 3)
      0: slow = apb_post(1'b0, entry_addr(t, e, $urandom_range(0, 4)), '0);
      1: slow = apb_post(1'b0, ID_ADDR, '0);
      default: slow = apb_post(1'b0, stage_addr(t, $urandom_range(0, 3)), '0);
    endcase
    while (apb_current != slow && apb_completed <= slow.index)
      @(negedge pclk);
    repeat (delay) @(posedge pclk);
    apb_reset_fall(fraction);

    case (follow)
      0: next = apb_post(1'b0, entry_addr((t + 1) % TILES, (e + 1) % 3, $urandom_range(0, 4)), '0);
      1: next = apb_post(1'b0, DEFAULT_ADDR, '0);
      2: next = apb_post(1'b1, DEFAULT_ADDR, $urandom);
      3: next = apb_post(1'b1, prio_addr($urandom_range(0, SOURCES - 1)), $urandom);
      4: next = apb_post(1'b1, xsel_addr($urandom_range(0, KEYS - 1)), $urandom);
      default: next = apb_post(1'b0, ID_ADDR, '0);
    endcase
    #(real'(low) * pclk_cycle);
    raise_presetn();
    apb_wait(next);
    if (next.err)
      fail($sformatf("the access after presetn to %h ended with PSLVERR", next.addr));
  endtask

  // presetn falls in the first access cycle of an ID or STATUS read, which the slave answers
  // itself, so the read is cut off while the slave waits to reply
  task automatic cut_local_read(logic [15:0] addr, real fraction);
    apb_rec read, next;
    wait_apb_idle();
    read = apb_post(1'b0, addr, '0);
    do
      @(posedge pclk);
    while (apb_current != read || apb_penable !== 1'b0);
    #(fraction * pclk_cycle);
    drop_presetn();
    next = apb_post(1'b0, addr ^ 16'h0004, '0);
    #(2.0 * pclk_cycle);
    raise_presetn();
    apb_wait(next);
    if (next.err)
      fail($sformatf("the access after presetn to %h ended with PSLVERR", next.addr));
  endtask

  task automatic read_back_all();
    int e;
    for (int k = 0; k < KEYS; k++)
      touch(xsel_addr(k));
    for (int s = 0; s < SOURCES; s++)
      touch(prio_addr(s));
    touch(DEFAULT_ADDR);
    for (int t = 0; t < TILES; t++) begin
      e = $urandom_range(0, 2);
      for (int w = 0; w < 5; w++) begin
        touch(entry_addr(t, e, w));
        touch(stage_addr(t, w));
      end
    end
  endtask

  task automatic test_apb_reset();
    gen_valid_pct = 100;
    gen_bias_pct = 60;
    gen_em_pct = 30;
    random_selects();
    random_priorities();
    write_reg(DEFAULT_ADDR, $urandom);
    populate(3, 1);
    for (int i = 0; i < 54; i++) begin
      apb_reset_case(i);
      if (i % 3 == 2)
        random_operation(1);
    end
    for (int i = 0; i < 6; i++)
      cut_local_read(i % 2 ? STATUS_ADDR : ID_ADDR, 0.15 + 0.35 * real'(i / 2));
    wait_apb_idle();
    read_back_all();
  endtask

  task automatic both_resets_case(int index);
    apb_rec slow, next;
    core_reset_event ev;
    int core_low = index == 1 ? 250 : $urandom_range(3, 40);
    int apb_low = $urandom_range(1, 20);

    apb_guard = 1'b1;
    wait_apb_idle();
    slow = apb_post(1'b0, entry_addr(TILES - 1, 0, $urandom_range(0, 4)), '0);
    while (apb_current != slow && apb_completed <= slow.index)
      @(negedge pclk);
    repeat ($urandom_range(0, 6)) @(posedge pclk);
    case (index % 3)
      0: begin
        @(posedge clk);
        #(edge_gap(clk_cycle));
        drop_rst_n();
        drop_presetn();
      end
      1: begin
        apb_reset_fall();
        core_reset_fall();
      end
      default: begin
        core_reset_fall();
        apb_reset_fall();
      end
    endcase
    apb_guard = 1'b0;
    ev = core_events[core_events.size() - 1];
    next = apb_post($urandom_range(0, 1), index % 2 ? ID_ADDR : xsel_addr(0), $urandom);
    fork
      core_reset_rise(core_low);
      apb_reset_rise(apb_low);
    join
    apb_wait(next);
    repeat (6) begin
      touch(STATUS_ADDR);
      random_operation(0);
    end
    wait_core_ready();
    if (!ev.status_zero_seen && core_low > 100)
      fail("STATUS never read 0 through a long core reset");
    touch(DEFAULT_ADDR);
    recover_tables();
  endtask

  task automatic test_both_resets();
    gen_valid_pct = 100;
    gen_bias_pct = 70;
    gen_edge_pct = 20;
    gen_em_pct = 30;
    random_selects();
    random_priorities();
    write_reg(DEFAULT_ADDR, $urandom);
    for (int t = 0; t < TILES; t++) begin
      commit_entry(t, 0, paired_bounds(0), 1'b1, 20'($urandom));
      commit_varied(t, 1, 1, 1'b1);
      commit_entry(t, 2, paired_bounds(1), 1'b1, 20'($urandom));
    end
    for (int i = 0; i < 4; i++) begin
      repeat (12)
        random_operation(0);
      both_resets_case(i);
    end
    repeat (12)
      random_operation(0);
  endtask

  function automatic void set_hints(int t, int e, bounds_t extra, bit use_extra);
    range_hint h;
    bounds_t b;
    hints.delete();
    if (known_bounds(current(), t, e, b)) begin
      h = new;
      h.tile = t;
      h.bounds = b;
      hints.push_back(h);
    end
    if (use_extra) begin
      h = new;
      h.tile = t;
      h.bounds = extra;
      hints.push_back(h);
    end
  endfunction

  // commits, deletes and rewrites under traffic aimed at the entry that changes (R2 and R10)
  task automatic test_commits();
    int focus = 0;
    int low_entries = entries < 8 ? entries : 8;
    bounds_t b;

    gen_valid_pct = 100;
    gen_bias_pct = 15;
    gen_em_pct = 10;
    gen_edge_pct = 20;
    gen_focus_pct = 90;
    random_selects();
    for (int s = 0; s < SOURCES; s++)
      write_reg(prio_addr(s), $urandom_range(4, 15));
    write_reg(DEFAULT_ADDR, $urandom);
    populate(low_entries, 1);

    for (int block = 0; block < 12; block++) begin
      write_reg(prio_addr(focus + 1), $urandom_range(4, 15));
      focus = $urandom_range(0, TILES - 1);
      gen_focus_tile = focus;
      write_reg(prio_addr(focus + 1), $urandom_range(0, 3));
      for (int step = 0; step < 8; step++) begin
        int e = $urandom_range(0, low_entries - 1);
        int other = (e + $urandom_range(1, low_entries - 1)) % low_entries;
        b = random_bounds($urandom_range(0, 2));
        case ($urandom_range(0, 6))
          0, 1: begin
            set_hints(focus, e, b, 1'b1);
            commit_entry(focus, e, b, 1'b1, 20'($urandom));
          end
          2: begin
            set_hints(focus, e, b, 1'b0);
            if (!staging_known(focus))
              stage_bounds(focus, e, b);
            write_reg(entry_addr(focus, e, 4), ctrl_word(1'b0, 20'($urandom)));
          end
          3: begin
            if (!staging_known(focus))
              stage_bounds(focus, e, b);
            set_hints(focus, e, staged_bounds(focus), 1'b1);
            write_reg(entry_addr(focus, e, 4), ctrl_word(1'b1, 20'($urandom)));
          end
          4: begin
            // bounds staged through another entry's addresses land in the committed one
            set_hints(focus, e, b, 1'b1);
            stage_bounds(focus, other, b);
            for (int w = 0; w < 4; w++)
              touch(stage_addr(focus, w));
            write_reg(entry_addr(focus, e, 4), ctrl_word(1'b1, 20'($urandom)));
            for (int w = 0; w < 5; w++) begin
              touch(entry_addr(focus, e, w));
              touch(entry_addr(focus, other, w));
            end
            touch(stage_addr(focus, 4));
          end
          5: begin
            set_hints(focus, e, b, 1'b1);
            for (int w = 0; w < 4; w++)
              if ($urandom_range(0, 1) || !current().stage_known[focus][w])
                write_reg(entry_addr(focus, $urandom_range(0, entries - 1), w), b[w]);
            set_hints(focus, e, staged_bounds(focus), 1'b1);
            write_reg(entry_addr(focus, e, 4), ctrl_word(1'b1, 20'($urandom)));
          end
          default: begin
            for (int w = 0; w < 5; w++)
              touch(stage_addr(focus, w));
            touch(entry_addr(focus, e, $urandom_range(0, 4)));
          end
        endcase
      end
    end
    gen_focus_tile = -1;
  endtask

  // crossbar, priority and default action writes under traffic (R4)
  task automatic test_config();
    int tile_a, tile_b;
    logic [3:0] level;

    gen_valid_pct = 100;
    gen_bias_pct = 100;
    gen_fill_pct = 100;
    gen_em_pct = 100;
    gen_edge_pct = 10;
    random_priorities();
    write_reg(DEFAULT_ADDR, $urandom);
    populate(4, 0);

    // every key from a container of its own, so that every source can hit at once
    begin
      int containers [$];
      for (int c = 0; c < CONTAINERS; c++)
        containers.push_back(c);
      containers.shuffle();
      for (int k = 0; k < KEYS; k++)
        write_reg(xsel_addr(k), junk_above(5, containers[k]));
    end

    tile_a = $urandom_range(0, TILES - 1);
    tile_b = (tile_a + $urandom_range(1, TILES - 1)) % TILES;
    for (int s = 1; s < SOURCES; s++)
      write_reg(prio_addr(s), $urandom_range(8, 15));
    write_reg(prio_addr(tile_a + 1), 1);
    write_reg(prio_addr(tile_b + 1), 3);
    write_reg(prio_addr(0), 4);
    for (int i = 0; i < 12; i++) begin
      write_reg(prio_addr(tile_a + 1), i % 2 ? 1 : 5);
      wait_cycles($urandom_range(0, 20));
    end
    for (int i = 0; i < 30; i++)
      write_reg(prio_addr($urandom_range(0, SOURCES - 1)), junk_above(4, $urandom_range(0, 15)));

    gen_em_pct = 40;
    for (int i = 0; i < 36; i++) begin
      int k = $urandom_range(0, KEYS - 1);
      if ($urandom_range(0, 3) == 0)
        write_reg(xsel_addr(k), junk_above(5, current().xsel[k ^ 1]));
      else
        write_reg(xsel_addr(k), junk_above(5, $urandom_range(0, 31)));
      if ($urandom_range(0, 4) == 0)
        touch(xsel_addr(k));
    end

    gen_fill_pct = 0;
    gen_bias_pct = 20;
    gen_em_pct = 15;
    for (int i = 0; i < 20; i++) begin
      write_reg(DEFAULT_ADDR, $urandom);
      if ($urandom_range(0, 4) == 0)
        touch(DEFAULT_ADDR);
    end

    gen_fill_pct = 100;
    gen_bias_pct = 100;
    gen_em_pct = 50;
    for (int round = 0; round < 2; round++) begin
      level = 4'($urandom_range(0, 15));
      for (int s = 0; s < SOURCES; s++)
        write_reg(prio_addr(s), level);
      wait_cycles(100);
      for (int s = 0; s < SOURCES; s++)
        write_reg(prio_addr(s), s % 2 ? level : 4'($urandom_range(0, 15)));
      wait_cycles(100);
    end
    for (int i = 0; i < 20; i++)
      random_operation(1);
    for (int s = 0; s < SOURCES; s++)
      touch(prio_addr(s));
  endtask

  function automatic logic [31:0] sweep_pattern();
    logic [31:0] value;
    do
      value = $urandom;
    while (value == 32'h0000_0000 || value == 32'h7FFF_FFFF || value == 32'h8000_0000 ||
           value == 32'hFFFF_FFFF);
    return value;
  endfunction

  function automatic void post_probes(int t, logic [31:0] a, logic [31:0] b);
    logic [31:0] keys [5][2] = '{'{a - 1, b}, '{a, b}, '{a + 1, b}, '{a, b - 1}, '{a, b + 1}};
    foreach (keys[i]) begin
      probe_rec p = new;
      p.tile = t;
      p.key_a = keys[i][0];
      p.key_b = keys[i][1];
      p.ready = $realtime + pclk_half + 2.0 * clk_cycle;
      probes.push_back(p);
    end
  endfunction

  // every bound bit of every entry, set in the first pass and cleared in the second, which
  // commits the complement. Entries are committed from the last down, so that the entry under
  // test is the lowest valid one, and each gets a single-point range probed at lo-1, lo and hi+1.
  task automatic sweep_bounds();
    logic [31:0] point [TILES][2];
    logic [31:0] a, b;
    int containers [$];

    gen_valid_pct = 0;
    gen_bias_pct = 0;
    gen_fill_pct = 0;
    for (int c = 0; c < CONTAINERS; c++)
      containers.push_back(c);
    containers.shuffle();
    for (int k = 0; k < KEYS; k++)
      write_reg(xsel_addr(k), junk_above(5, containers[k]));
    for (int t = 0; t < TILES; t++) begin
      point[t][0] = sweep_pattern();
      point[t][1] = sweep_pattern();
    end

    for (int pass = 0; pass < 2; pass++) begin
      for (int t = 0; t < TILES; t++) begin
        a = pass == 0 ? point[t][0] : ~point[t][0];
        b = pass == 0 ? point[t][1] : ~point[t][1];
        stage_bounds(t, 0, {a, a, b, b});
      end
      for (int e = entries - 1; e >= 0; e--)
        for (int t = 0; t < TILES; t++) begin
          write_reg(entry_addr(t, e, 4), ctrl_word(1'b1, 20'($urandom)));
          a = pass == 0 ? point[t][0] : ~point[t][0];
          b = pass == 0 ? point[t][1] : ~point[t][1];
          post_probes(t, a, b);
        end
    end
    while (probes.size() > 0)
      @(negedge clk);
  endtask

  // every register of the map, every entry word and staging word, and one address of each
  // kind that answers with PSLVERR
  task automatic read_back_map();
    logic [15:0] errors [$] = '{16'h0008, 16'h00FC, 16'h0140, 16'h01FC, 16'h0224, 16'h027C,
                                 16'h0284, 16'h0FFC, 16'h9000, 16'hFFFC, 16'h0002, 16'h0007,
                                 16'h0101, 16'h0283, 16'h1014, 16'h101C, 16'h1820, 16'h1FFC,
                                 16'h8FFC};
    touch(ID_ADDR);
    touch(STATUS_ADDR);
    for (int k = 0; k < KEYS; k++)
      touch(xsel_addr(k));
    for (int s = 0; s < SOURCES; s++)
      touch(prio_addr(s));
    touch(DEFAULT_ADDR);
    for (int t = 0; t < TILES; t++) begin
      for (int e = 0; e < entries; e++)
        for (int w = 0; w < 5; w++)
          touch(entry_addr(t, e, w));
      for (int w = 0; w < 5; w++)
        touch(stage_addr(t, w));
    end
    if (entries < 64)
      errors.push_back(entry_addr(0, entries, 0));
    foreach (errors[i])
      touch(errors[i]);
  endtask

  // bound extremes, inverted ranges, misses, exact-match wins, the encode across groups
  // and results spaced apart (R3 and R6 of the design review)
  task automatic test_corners();
    bounds_t b;
    logic [31:0] point;
    int chain [$];
    int last = entries - 1;

    sweep_bounds();
    read_back_map();

    gen_valid_pct = 100;
    gen_bias_pct = 80;
    gen_edge_pct = 60;
    gen_em_pct = 50;
    for (int k = 0; k < KEYS; k++)
      write_reg(xsel_addr(k), junk_above(5, k == 0 ? 0 : k == 1 ? 31 : k == 2 ? 31 :
                                            k == 3 ? 31 : $urandom_range(0, 31)));
    random_priorities();
    write_reg(DEFAULT_ADDR, 32'hFFFF_FFFF);

    for (int t = 0; t < TILES; t++) begin
      point = $urandom;
      commit_entry(t, 0, {32'h0, 32'h0, 32'h0, 32'h0}, 1'b1, 20'h00000);
      commit_entry(t, 1, {32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF}, 1'b1, 20'hFFFFF);
      commit_entry(t, 2, {32'hFFFF_FFFF, 32'h0, point, point + 100}, 1'b1, 20'($urandom));
      commit_entry(t, 3, {32'h0, 32'hFFFF_FFFF, point + 10, point - 10}, 1'b1, 20'($urandom));
      commit_entry(t, 4, {point, point, point, point + 1}, 1'b1, 20'($urandom));
      commit_entry(t, 5, {32'h0, 32'hFFFF_FFFF, 32'h0, 32'hFFFF_FFFF}, 1'b0, 20'($urandom));
      commit_entry(t, 6, {point + 1, point, 32'h0, 32'hFFFF_FFFF}, 1'b1, 20'($urandom));
    end
    wait_cycles(800);
    write_reg(DEFAULT_ADDR, 32'h0);
    wait_cycles(300);
    for (int i = 0; i < 4; i++) begin
      write_reg(prio_addr(0), i == 0 ? 0 : i == 1 ? 15 : $urandom_range(0, 15));
      write_reg(DEFAULT_ADDR, $urandom);
      wait_cycles(200);
    end

    // half-open ranges and a catch-all in the last entry
    for (int t = 0; t < TILES; t++) begin
      commit_entry(t, 7, {32'h0, 32'hFFFF_FFFF, 32'h0, 32'h7FFF_FFFF}, 1'b1, 20'($urandom));
      commit_entry(t, 8, {32'h8000_0000, 32'hFFFF_FFFF, 32'h0, 32'hFFFF_FFFF}, 1'b1, 20'($urandom));
      if (t % 2 == 0)
        commit_entry(t, last, {32'h0, 32'hFFFF_FFFF, 32'h0, 32'hFFFF_FFFF}, 1'b1, 20'($urandom));
    end
    for (int i = 0; i < 3; i++) begin
      int s = $urandom_range(1, SOURCES - 1);
      rmu_state st = current();
      write_reg(prio_addr(0), st.prio[s]);
      wait_cycles(150);
      write_reg(prio_addr(s), 4'($urandom_range(0, 15)));
      wait_cycles(150);
    end

    // the lowest match walks up across the encode groups as entries are deleted
    chain = '{7, 8, 15, 16, 23, 24, 31, 32, 39, 40, 47, 48, 55, 56, 63};
    gen_focus_tile = $urandom_range(0, TILES - 1);
    gen_focus_pct = 100;
    point = $urandom;
    b = {point - 5, point + 5, point - 5, point + 5};
    set_hints(gen_focus_tile, 0, b, 1'b1);
    write_reg(prio_addr(gen_focus_tile + 1), 0);
    commit_entry(gen_focus_tile, 1, b, 1'b0, 20'($urandom));
    foreach (chain[i])
      if (chain[i] < entries)
        commit_entry(gen_focus_tile, chain[i], b, 1'b1, 20'($urandom));
    commit_entry(gen_focus_tile, 0, b, 1'b0, 20'($urandom));
    commit_entry(gen_focus_tile, 6, b, 1'b0, 20'($urandom));
    foreach (chain[i])
      if (chain[i] < entries) begin
        wait_cycles(40);
        write_reg(entry_addr(gen_focus_tile, chain[i], 4), ctrl_word(1'b0, 20'($urandom)));
      end
    gen_focus_tile = -1;
    gen_focus_pct = 80;

    // results spaced apart
    gen_valid_pct = 15;
    for (int i = 0; i < 12; i++) begin
      write_reg(xsel_addr($urandom_range(0, KEYS - 1)), junk_above(5, $urandom_range(0, 31)));
      touch(xsel_addr($urandom_range(0, KEYS - 1)));
      wait_cycles(60);
    end
    gen_valid_pct = 60;
    for (int i = 0; i < 20; i++)
      random_operation(1);
  endtask

  // every kind of access that ends with PSLVERR, and that none of them changes anything
  task automatic test_errors();
    gen_valid_pct = 100;
    gen_bias_pct = 60;
    gen_em_pct = 30;
    random_selects();
    random_priorities();
    write_reg(DEFAULT_ADDR, $urandom);
    populate(3, 1);

    // each case once, then at random
    begin
      logic [15:0] fixed [$];
      bit err;
      logic [31:0] rdata;
      fixed = '{16'h0008, 16'h000C, 16'h00FC, 16'h0140, 16'h01FC, 16'h0224, 16'h027C, 16'h0284,
                16'h0300, 16'h0FFC, 16'h9000, 16'hFFFC, 16'h0001, 16'h0002, 16'h0003, 16'h0005,
                16'h0101, 16'h0202, 16'h0283, 16'h1001, 16'h1012, 16'h1014, 16'h1018, 16'h101C,
                16'h1814, 16'h1820, 16'h1FFC, 16'h8FFC};
      if (entries < 64)
        fixed.push_back(entry_addr(3, entries, 0));
      fixed.push_back(entry_addr(7, entries - 1, 5));
      foreach (fixed[i]) begin
        apb_xfer(1'b0, fixed[i], '0, err, rdata);
        apb_xfer(1'b1, fixed[i], $urandom, err, rdata);
      end
      for (int t = 0; t < TILES; t++)
        for (int w = 0; w < 5; w++)
          apb_xfer(1'b1, stage_addr(t, w), $urandom, err, rdata);
      apb_xfer(1'b1, ID_ADDR, $urandom, err, rdata);
      apb_xfer(1'b1, STATUS_ADDR, $urandom, err, rdata);
    end
    read_back_all();

    for (int i = 0; i < 100; i++) begin
      error_access();
      if (i % 8 == 7) begin
        int t = $urandom_range(0, TILES - 1);
        for (int w = 0; w < 5; w++)
          touch(stage_addr(t, w));
        write_reg(entry_addr(t, $urandom_range(0, 4), 4), ctrl_word(1'b1, 20'($urandom)));
      end else begin
        read_random_register();
      end
    end
    read_back_all();

    // core accesses while core_ready is low
    pulse_core_reset(120);
    for (int i = 0; i < 30; i++) begin
      if (i % 3 == 0)
        touch(STATUS_ADDR);
      random_operation(0);
    end
    wait_core_ready();
    read_back_all();
  endtask

  // random accesses of every kind over a full table, and each reset once
  task automatic test_mixed();
    gen_valid_pct = 90;
    gen_bias_pct = 60;
    gen_em_pct = 30;
    gen_fill_pct = 30;
    gen_edge_pct = 30;
    random_selects();
    random_priorities();
    write_reg(DEFAULT_ADDR, $urandom);
    fill_windows();
    for (int i = 0; i < 120; i++) begin
      random_operation(0);
      if (i == 70)
        apb_reset_case($urandom_range(0, 60));
      if (i == 90) begin
        pulse_core_reset($urandom_range(3, 120));
        wait_core_ready();
        recover_tables();
      end
    end
  endtask

  task automatic run_test();
    case (test_name)
      "workload":    test_workload();
      "core_reset":  test_core_reset();
      "apb_reset":   test_apb_reset();
      "both_resets": test_both_resets();
      "commits":     test_commits();
      "config":      test_config();
      "corners":     test_corners();
      "errors":      test_errors();
      "mixed":       test_mixed();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = name_seed(test_name);
    if ($value$plusargs("period_ns=%f", clk_period_ns)) begin
      if (clk_period_ns < 0.1 || clk_period_ns > 100.0)
        clk_period_ns = 0.7407;
    end
    void'($urandom(seed));
    if (test_name == "workload" || test_name == "mixed" || test_name == "corners")
      time_limit = 150000.0;
    clk_half = real'($rtoi(clk_period_ns * 500.0 + 0.5)) / 1000.0;
    clk_cycle = 2.0 * clk_half;
    $display("test %s seed %0d clk %0.3f ns pclk %0.3f ns", test_name, seed, clk_cycle, pclk_cycle);

    fork
      begin
        #(real'($urandom_range(0, 999)) / 1000.0 * clk_cycle);
        forever begin
          clk = 1'b1;
          #(clk_half);
          clk = 1'b0;
          #(clk_half);
        end
      end
      begin
        #(real'($urandom_range(0, 3999)) / 1000.0);
        forever begin
          pclk = 1'b1;
          #(pclk_half);
          pclk = 1'b0;
          #(pclk_half);
        end
      end
      begin
        #(time_limit);
        fail("watchdog: run did not finish");
        finish_run();
      end
    join_none

    start_up();
    run_test();
    wait_apb_idle();
    gen_on = 1'b0;
    wait_cycles(60);
    if (to_check.size() != 0 || in_flight.size() != 0)
      fail("results still waiting at the end of the run");
    $display("results %0d: exact match %0d, tiles %0d, misses %0d, old and new tables differ %0d",
             results_checked, results_exact, results_tile,
             results_checked - results_exact - results_tile, results_split);
    $display("accesses %0d, %0d with PSLVERR, %0d cut off by presetn", apb_completed, apb_errors_seen,
             apb_aborted);
    finish_run();
  end

endmodule
