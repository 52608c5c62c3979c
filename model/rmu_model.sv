package rmu_model;

  localparam int TILES = 8;
  localparam int SOURCES = TILES + 1;
  localparam int KEYS = 2 * TILES;
  localparam int CONTAINERS = 32;
  localparam int MAX_ENTRIES = 64;
  localparam int WORDS = 5;
  localparam logic [23:0] ID_FIXED = 24'h524D01;

  typedef enum int {
    REG_ID,
    REG_STATUS,
    REG_XSEL,
    REG_PRIO,
    REG_DEFAULT,
    REG_ENTRY,
    REG_STAGE,
    REG_UNMAPPED
  } reg_kind_e;

  typedef struct packed {
    logic        hit;
    logic [19:0] action;
    logic [3:0]  source;
    logic [5:0]  entry;
  } result_t;

  typedef struct {
    reg_kind_e kind;
    int        index;
    int        entry;
    int        word;
    bit        error;
    bit        apb_domain;
    bit        lookup;
  } access_t;

  function automatic string result_text(result_t r);
    return $sformatf("hit=%0d action=%05h source=%0d entry=%0d", r.hit, r.action, r.source, r.entry);
  endfunction

  class rmu_state;
    int entries;

    logic [31:0] bound [TILES][MAX_ENTRIES][4];
    bit          bound_known [TILES][MAX_ENTRIES][4];
    logic [19:0] action [TILES][MAX_ENTRIES];
    bit          action_known [TILES][MAX_ENTRIES];
    bit          valid [TILES][MAX_ENTRIES];

    logic [31:0] stage [TILES][WORDS];
    bit          stage_known [TILES][WORDS];

    logic [4:0]  xsel [KEYS];
    logic [3:0]  prio [SOURCES];
    logic [19:0] default_action;

    function new(int entries);
      this.entries = entries;
      for (int t = 0; t < TILES; t++) begin
        for (int e = 0; e < MAX_ENTRIES; e++) begin
          for (int w = 0; w < 4; w++) begin
            bound[t][e][w] = '0;
            bound_known[t][e][w] = 1'b0;
          end
          action[t][e] = '0;
          action_known[t][e] = 1'b0;
          valid[t][e] = 1'b0;
        end
        for (int w = 0; w < WORDS; w++) begin
          stage[t][w] = '0;
          stage_known[t][w] = 1'b0;
        end
      end
      reset_core();
    endfunction

    function rmu_state copy();
      copy = new(entries);
      copy.bound = bound;
      copy.bound_known = bound_known;
      copy.action = action;
      copy.action_known = action_known;
      copy.valid = valid;
      copy.stage = stage;
      copy.stage_known = stage_known;
      copy.xsel = xsel;
      copy.prio = prio;
      copy.default_action = default_action;
    endfunction

    // bounds, actions and staging words keep their values
    function void reset_core();
      for (int t = 0; t < TILES; t++)
        for (int e = 0; e < MAX_ENTRIES; e++)
          valid[t][e] = 1'b0;
      for (int k = 0; k < KEYS; k++)
        xsel[k] = '0;
      for (int s = 0; s < SOURCES; s++)
        prio[s] = 4'(s);
      default_action = '0;
    endfunction

    function access_t decode(logic [15:0] addr, bit write);
      access_t a;
      logic [11:0] offset;
      a.kind = REG_UNMAPPED;
      a.index = 0;
      a.entry = 0;
      a.word = 0;
      a.apb_domain = 1'b0;
      a.lookup = 1'b0;
      offset = addr[11:0];

      if (addr == 16'h0000) begin
        a.kind = REG_ID;
      end else if (addr == 16'h0004) begin
        a.kind = REG_STATUS;
      end else if (addr >= 16'h0100 && addr < 16'h0140) begin
        a.kind = REG_XSEL;
        a.index = int'(addr[5:2]);
      end else if (addr >= 16'h0200 && addr < 16'h0224) begin
        a.kind = REG_PRIO;
        a.index = int'(addr[5:2]);
      end else if (addr == 16'h0280) begin
        a.kind = REG_DEFAULT;
      end else if (addr >= 16'h1000 && addr < 16'h9000) begin
        a.index = int'(addr[15:12]) - 1;
        a.word = int'(offset[4:2]);
        if (offset[11]) begin
          if (offset[10:5] == 0 && a.word < WORDS)
            a.kind = REG_STAGE;
        end else begin
          a.entry = int'(offset[10:5]);
          if (a.entry < entries && a.word < WORDS)
            a.kind = REG_ENTRY;
        end
      end

      a.error = (addr[1:0] != 2'b00) || (a.kind == REG_UNMAPPED);
      if (write && (a.kind == REG_ID || a.kind == REG_STATUS || a.kind == REG_STAGE))
        a.error = 1'b1;
      a.apb_domain = !write && addr[1:0] == 2'b00 && (a.kind == REG_ID || a.kind == REG_STATUS);
      a.lookup = write && !a.error &&
                 (a.kind == REG_XSEL || a.kind == REG_PRIO || a.kind == REG_DEFAULT ||
                  (a.kind == REG_ENTRY && a.word == 4));
      return a;
    endfunction

    // only for accesses that decode without error
    function void write(logic [15:0] addr, logic [31:0] data);
      access_t a = decode(addr, 1'b1);
      case (a.kind)
        REG_XSEL:    xsel[a.index] = data[4:0];
        REG_PRIO:    prio[a.index] = data[3:0];
        REG_DEFAULT: default_action = data[19:0];
        REG_ENTRY: begin
          stage[a.index][a.word] = data;
          stage_known[a.index][a.word] = 1'b1;
          if (a.word == 4) begin
            for (int w = 0; w < 4; w++) begin
              bound[a.index][a.entry][w] = stage[a.index][w];
              bound_known[a.index][a.entry][w] = stage_known[a.index][w];
            end
            valid[a.index][a.entry] = data[31];
            action[a.index][a.entry] = data[19:0];
            action_known[a.index][a.entry] = 1'b1;
          end
        end
        default: ;
      endcase
    endfunction

    // mask gives the bits whose value the specification defines
    function void read(logic [15:0] addr, output logic [31:0] data, output logic [31:0] mask);
      access_t a = decode(addr, 1'b0);
      data = '0;
      mask = '1;
      case (a.kind)
        REG_ID:      data = {ID_FIXED, 8'(entries)};
        REG_XSEL:    data[4:0] = xsel[a.index];
        REG_PRIO:    data[3:0] = prio[a.index];
        REG_DEFAULT: data[19:0] = default_action;
        REG_ENTRY: begin
          if (a.word < 4) begin
            data = bound[a.index][a.entry][a.word];
            if (!bound_known[a.index][a.entry][a.word])
              mask = '0;
          end else begin
            data[31] = valid[a.index][a.entry];
            data[19:0] = action[a.index][a.entry];
            if (!action_known[a.index][a.entry])
              mask[19:0] = '0;
          end
        end
        REG_STAGE: begin
          data = stage[a.index][a.word];
          if (!stage_known[a.index][a.word])
            mask = '0;
          // which bits of staged word 4 are held is not given
          else if (a.word == 4)
            mask = 32'h800F_FFFF;
        end
        default: mask = '0;
      endcase
    endfunction

    function bit entry_matches(int t, int e, logic [31:0] key_a, logic [31:0] key_b);
      return valid[t][e] &&
             bound[t][e][0] <= key_a && key_a <= bound[t][e][1] &&
             bound[t][e][2] <= key_b && key_b <= bound[t][e][3];
    endfunction

    function bit entry_defined(int t, int e);
      return !valid[t][e] ||
             (bound_known[t][e][0] && bound_known[t][e][1] &&
              bound_known[t][e][2] && bound_known[t][e][3] && action_known[t][e]);
    endfunction

    function logic [31:0] container(logic [1023:0] header, logic [4:0] index);
      return header[32 * int'(index) +: 32];
    endfunction

    function result_t lookup(logic [1023:0] header, logic em_hit, logic [19:0] em_action);
      result_t r;
      bit          hit [SOURCES];
      logic [19:0] hit_action [SOURCES];
      int          hit_entry [SOURCES];
      int          best;

      hit[0] = em_hit;
      hit_action[0] = em_action;
      hit_entry[0] = 0;
      for (int t = 0; t < TILES; t++) begin
        logic [31:0] key_a = container(header, xsel[2 * t]);
        logic [31:0] key_b = container(header, xsel[2 * t + 1]);
        hit[t + 1] = 1'b0;
        hit_action[t + 1] = '0;
        hit_entry[t + 1] = 0;
        for (int e = 0; e < entries; e++) begin
          if (entry_matches(t, e, key_a, key_b)) begin
            hit[t + 1] = 1'b1;
            hit_action[t + 1] = action[t][e];
            hit_entry[t + 1] = e;
            break;
          end
        end
      end

      best = -1;
      for (int s = 0; s < SOURCES; s++)
        if (hit[s] && (best < 0 || prio[s] < prio[best]))
          best = s;

      if (best < 0) begin
        r.hit = 1'b0;
        r.action = default_action;
        r.source = '0;
        r.entry = '0;
      end else begin
        r.hit = 1'b1;
        r.action = hit_action[best];
        r.source = 4'(best);
        r.entry = 6'(hit_entry[best]);
      end
      return r;
    endfunction

  endclass

endpackage
