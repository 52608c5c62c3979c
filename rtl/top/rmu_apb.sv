module rmu_apb
  import rmu_pkg::*;
#(
  localparam int ADDR_WIDTH = 16,
  localparam int DATA_WIDTH = 32
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // apb3 slave
  input  logic                  apb_psel,
  input  logic                  apb_penable,
  input  logic                  apb_pwrite,
  input  logic [ADDR_WIDTH-1:0] apb_paddr,
  input  logic [DATA_WIDTH-1:0] apb_pwdata,
  output logic [DATA_WIDTH-1:0] apb_prdata,
  output logic                  apb_pready,
  output logic                  apb_pslverr,

  // handshake with the core domain
  output logic                  request,
  output logic [ADDR_WIDTH-1:0] request_addr,
  output logic [DATA_WIDTH-1:0] request_wdata,
  output logic                  request_write,
  input  logic                  ack,
  input  logic [DATA_WIDTH-1:0] response_rdata,
  input  logic                  response_error,
  input  logic                  core_ready
);

  localparam logic [DATA_WIDTH-1:0] ID = {24'h524d01, 8'(ENTRIES)};

  // longer than the slowest core access, so a late ack from before the reset has fallen
  localparam int HOLD_CYCLES = 16;

  typedef enum logic [1:0] {
    HOLD,
    IDLE,
    REPLY,
    WAIT
  } state_t;

  state_t                         state;
  logic [$clog2(HOLD_CYCLES)-1:0] hold_count;
  logic                           ack_sync;
  logic                           ready_sync;
  logic                           start;
  logic                           access;
  logic                           local_paddr;
  logic                           local_held;
  logic [DATA_WIDTH-1:0]          local_rdata;

  // from the core domain
  rmu_sync u_ack_sync (
    .clk      (clk),
    .async_in (ack),
    .sync_out (ack_sync)
  );

  rmu_sync u_ready_sync (
    .clk      (clk),
    .async_in (core_ready),
    .sync_out (ready_sync)
  );

  // ID and STATUS are served here
  assign local_paddr = apb_paddr == 16'h0000 || apb_paddr == 16'h0004;
  assign local_held = request_addr[ADDR_WIDTH-1:3] == '0 && request_addr[1:0] == 2'b00;
  assign local_rdata = ({DATA_WIDTH{request_addr[2]}} & DATA_WIDTH'(ready_sync)) | ({DATA_WIDTH{!request_addr[2]}} & ID);

  // the access cycle that apb_pready ends is not a new access
  assign start = state == IDLE && apb_psel && !(apb_penable && apb_pready);
  assign access = apb_psel && apb_penable;

  // held stable for the core domain while the request is high
  always_ff @(posedge clk) begin
    if (start) begin
      request_addr <= apb_paddr;
      request_wdata <= apb_pwdata;
      request_write <= apb_pwrite;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= HOLD;
      hold_count <= '0;
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
      case (state)
        HOLD: begin
          hold_count <= hold_count + 1'b1;
          if (hold_count == ($clog2(HOLD_CYCLES))'(HOLD_CYCLES - 1)) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (start) begin
            if (local_paddr || !ready_sync) begin
              state <= REPLY;
            end else if (!ack_sync) begin
              request <= 1'b1;
              state <= WAIT;
            end
          end
        end
        // an access completes only in its access phase, so that one cut off by presetn
        // is never completed in the next access while the reset is still in its synchronizer
        REPLY: if (access) begin
          apb_pready <= 1'b1;
          apb_pslverr <= !local_held || request_write;
          apb_prdata <= {DATA_WIDTH{local_held && !request_write}} & local_rdata;
          state <= IDLE;
        end
        WAIT: begin
          if (access && (ack_sync || !ready_sync)) begin
            apb_pready <= 1'b1;
            apb_pslverr <= !ack_sync || response_error;
            apb_prdata <= {DATA_WIDTH{ack_sync && !request_write}} & response_rdata;
            request <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
