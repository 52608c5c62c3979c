module rmu_config
  import rmu_pkg::*;
#(
  localparam int SELECT_WIDTH = $clog2(CONTAINERS),
  localparam int ADDR_WIDTH = 16,
  localparam int DATA_WIDTH = 32
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  // handshake with the apb domain
  input  logic                                   request,
  input  logic [ADDR_WIDTH-1:0]                  request_addr,
  input  logic [DATA_WIDTH-1:0]                  request_wdata,
  input  logic                                   request_write,
  output logic                                   ack,
  output logic [DATA_WIDTH-1:0]                  response_rdata,
  output logic                                   response_error,
  output logic                                   core_ready,

  // lookup settings
  output logic [KEYS-1:0][SELECT_WIDTH-1:0]      xsel,
  output logic [KEYS-1:0]                        xsel_written,
  output logic [SOURCES-1:0][PRIORITY_WIDTH-1:0] prio,
  output logic                                   prio_written,
  output logic [ACTION_WIDTH-1:0]                default_action,

  // tile bus
  output logic [CFG_ADDR_WIDTH-1:0]              cfg_addr,
  output logic [DATA_WIDTH-1:0]                  cfg_wdata,
  output logic [TILES-1:0]                       cfg_write,
  output logic [TILES-1:0]                       cfg_read,
  input  logic [DATA_WIDTH-1:0]                  cfg_rdata
);

  localparam int COLUMNS = TILES / 2;

  // one stage per column out, two cycles in the tile, one stage per column back
  localparam int READ_WAIT = 2 * COLUMNS + 2;
  localparam int READY_DELAY = 64;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    EXECUTE,
    WAIT,
    ACKNOWLEDGE
  } state_t;

  state_t                           state;
  logic                             request_sync;
  logic                             request_seen;
  logic                             accept;
  logic [ADDR_WIDTH-1:0]            address;
  logic [DATA_WIDTH-1:0]            wdata;
  logic                             write;
  logic [$clog2(READ_WAIT)-1:0]     wait_count;
  logic [$clog2(READY_DELAY):0]     ready_count;

  logic                             aligned;
  logic [$clog2(KEYS)-1:0]          index;
  logic                             is_xsel;
  logic                             is_prio;
  logic                             is_default;
  logic [3:0]                       region;
  logic [TILES-1:0]                 tile_select;
  logic                             staging;
  logic [ENTRY_WIDTH-1:0]           entry;
  logic                             word_mapped;
  logic                             entry_access;
  logic                             staging_access;
  logic                             tile_access;
  logic                             to_xsel;
  logic                             to_prio;
  logic                             to_default;
  logic [TILES-1:0]                 to_tile;
  logic                             to_local;
  logic                             local_write;
  logic                             local_clk;
  logic [DATA_WIDTH-1:0]            local_rdata;
  logic                             finish;

  // request from the apb domain
  rmu_sync u_request_sync (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_sync)
  );

  // a request that rose before core_ready is ignored until it falls
  always_ff @(posedge clk) begin
    request_seen <= request_sync;
  end

  assign accept = request_sync && !request_seen && core_ready && state == IDLE;

  // the apb domain holds these while the request is high
  always_ff @(posedge clk) begin
    if (accept) begin
      address <= request_addr;
      wdata <= request_wdata;
      write <= request_write;
    end
  end

  // ready count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_count <= '0;
    end else if (!core_ready) begin
      ready_count <= ready_count + 1'b1;
    end
  end

  assign core_ready = ready_count[$clog2(READY_DELAY)];

  // address decode, registered for the execute cycle
  assign aligned = address[1:0] == 2'b00;
  assign index = address[5:2];
  assign is_xsel = address[15:6] == 10'h004;
  assign is_prio = address[15:6] == 10'h008 && index < 4'(SOURCES);
  assign is_default = address[15:2] == 14'h00a0;

  assign region = address[15:12];
  assign staging = address[11];
  assign entry = address[10:5];
  assign word_mapped = address[4:2] <= 3'd4;
  assign entry_access = !staging && entry < ENTRY_WIDTH'(ENTRIES) && word_mapped;
  assign staging_access = staging && entry == '0 && word_mapped && !write;
  assign tile_access = aligned && (entry_access || staging_access);

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      tile_select[t] = region == 4'(t + 1);
    end
  end

  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      to_xsel <= aligned && is_xsel;
      to_prio <= aligned && is_prio;
      to_default <= aligned && is_default;
      to_tile <= {TILES{tile_access}} & tile_select;
    end
  end

  assign to_local = to_xsel || to_prio || to_default;

  // local registers
  always_comb begin
    local_rdata = '0;
    for (int k = 0; k < KEYS; k++) begin
      local_rdata[SELECT_WIDTH-1:0] = local_rdata[SELECT_WIDTH-1:0] | ({SELECT_WIDTH{to_xsel && index == 4'(k)}} & xsel[k]);
    end
    for (int s = 0; s < SOURCES; s++) begin
      local_rdata[PRIORITY_WIDTH-1:0] = local_rdata[PRIORITY_WIDTH-1:0] | ({PRIORITY_WIDTH{to_prio && index == 4'(s)}} & prio[s]);
    end
    local_rdata[ACTION_WIDTH-1:0] = local_rdata[ACTION_WIDTH-1:0] | ({ACTION_WIDTH{to_default}} & default_action);
  end

  assign local_write = state == EXECUTE && write;

  // the local registers change only on their writes and on reset
  rmu_clock_gate u_local_gate (
    .clk         (clk),
    .enable      (local_write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (local_clk)
  );

  always_ff @(posedge local_clk) begin
    if (!rst_n) begin
      xsel <= '0;
      for (int s = 0; s < SOURCES; s++) begin
        prio[s] <= PRIORITY_WIDTH'(s);
      end
      default_action <= '0;
    end else begin
      for (int k = 0; k < KEYS; k++) begin
        if (to_xsel && index == 4'(k)) begin
          xsel[k] <= wdata[SELECT_WIDTH-1:0];
        end
      end
      for (int s = 0; s < SOURCES; s++) begin
        if (to_prio && index == 4'(s)) begin
          prio[s] <= wdata[PRIORITY_WIDTH-1:0];
        end
      end
      if (to_default) begin
        default_action <= wdata[ACTION_WIDTH-1:0];
      end
    end
  end

  // The registers decoded from a select or a priority load at the edge after
  // it changes, so each write and the reset mark that edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xsel_written <= '1;
      prio_written <= 1'b1;
    end else begin
      for (int k = 0; k < KEYS; k++) begin
        xsel_written[k] <= local_write && to_xsel && index == 4'(k);
      end
      prio_written <= local_write && to_prio;
    end
  end

  // tile bus, strobed for one cycle
  assign cfg_addr = address[11:2];
  assign cfg_wdata = wdata;

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      cfg_write[t] = state == EXECUTE && to_tile[t] && write;
      cfg_read[t] = state == EXECUTE && to_tile[t] && !write;
    end
  end

  // sequence
  assign finish = (state == EXECUTE && to_tile == '0) || (state == WAIT && wait_count == ($clog2(READ_WAIT))'(READ_WAIT - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      ack <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (accept) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          state <= EXECUTE;
        end
        EXECUTE, WAIT: begin
          if (finish) begin
            ack <= request_sync;
            state <= request_sync ? ACKNOWLEDGE : IDLE;
          end else begin
            state <= WAIT;
          end
        end
        default: begin
          if (!request_sync) begin
            ack <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == EXECUTE) begin
      wait_count <= '0;
    end else if (state == WAIT) begin
      wait_count <= wait_count + 1'b1;
    end
  end

  // response, held while ack is high
  always_ff @(posedge clk) begin
    if (state == EXECUTE) begin
      response_error <= !to_local && to_tile == '0;
      response_rdata <= {DATA_WIDTH{!write}} & local_rdata;
    end else if (state == WAIT) begin
      response_rdata <= response_rdata | cfg_rdata;
    end
  end

endmodule
