module rmu
  import rmu_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               hdr_valid,
  input  logic [CONTAINERS*KEY_WIDTH-1:0]    hdr_data,
  output logic                               hdr_ready,
  input  logic                               em_hit,
  input  logic [ACTION_WIDTH-1:0]            em_action,
  output logic                               res_valid,
  output logic                               res_hit,
  output logic [ACTION_WIDTH-1:0]            res_action,
  output logic [SOURCE_WIDTH-1:0]            res_source,
  output logic [ENTRY_WIDTH-1:0]             res_entry,
  input  logic                               pclk,
  input  logic                               presetn,
  input  logic                               apb_psel,
  input  logic                               apb_penable,
  input  logic                               apb_pwrite,
  input  logic [15:0]                        apb_paddr,
  input  logic [31:0]                        apb_pwdata,
  output logic [31:0]                        apb_prdata,
  output logic                               apb_pready,
  output logic                               apb_pslverr,
  input  logic                               scan_mode,
  input  logic                               scan_en,
  input  logic [2*TILES-1:0]                 scan_in,
  output logic [2*TILES-1:0]                 scan_out
);

  localparam int COLUMNS = TILES / 2;
  localparam int SELECT_WIDTH = $clog2(CONTAINERS);

  logic                                   apb_clk;
  logic                                   apb_rst_n;
  logic                                   header_rst_n;
  logic                                   config_rst_n;
  logic [TILES-1:0]                       tile_rst_n;

  logic                                   input_valid;
  logic [CONTAINERS-1:0][KEY_WIDTH-1:0]   containers;
  logic                                   input_exact_hit;
  logic [ACTION_WIDTH-1:0]                input_exact_action;
  logic                                   exact_hit;
  logic [ACTION_WIDTH-1:0]                exact_action;
  logic [TILES-1:0]                       key_valid;
  logic [KEYS-1:0][KEY_WIDTH-1:0]         keys;

  logic [TILES-1:0]                       match_valid;
  logic [TILES-1:0]                       match_hit;
  logic [TILES-1:0][ENTRY_WIDTH-1:0]      match_entry;
  logic [TILES-1:0][ACTION_WIDTH-1:0]     match_action;
  logic [COLUMNS-1:0]                     column_beats;
  logic [SOURCES-1:0][SOURCES-1:0]        merge_beats;
  logic [COLUMNS-1:0]                     column_valid;
  logic [COLUMNS-1:0]                     north_wins;
  logic [COLUMNS-1:0]                     south_wins;
  logic [COLUMNS-1:0][ENTRY_WIDTH-1:0]    column_entry;
  logic [COLUMNS-1:0][ACTION_WIDTH-1:0]   column_action;

  logic [KEYS-1:0][SELECT_WIDTH-1:0]      xsel;
  logic [KEYS-1:0]                        xsel_written;
  logic [CONTAINERS-1:0]                  container_load;
  logic [SOURCES-1:0][PRIORITY_WIDTH-1:0] prio;
  logic                                   prio_written;
  logic [ACTION_WIDTH-1:0]                default_action;

  logic                                   request;
  logic [15:0]                            request_addr;
  logic [31:0]                            request_wdata;
  logic                                   request_write;
  logic                                   ack;
  logic [31:0]                            response_rdata;
  logic                                   response_error;
  logic                                   core_ready;

  logic [CFG_ADDR_WIDTH-1:0]              cfg_addr;
  logic [31:0]                            cfg_wdata;
  logic [TILES-1:0]                       cfg_write;
  logic [TILES-1:0]                       cfg_read;
  logic [COLUMNS-1:0][CFG_ADDR_WIDTH-1:0] stage_addr;
  logic [COLUMNS-1:0][31:0]               stage_wdata;
  logic [COLUMNS-1:0][31:0]               stage_rdata;
  logic [7:0]                             stage0_write;
  logic [7:0]                             stage0_read;
  logic [5:0]                             stage1_write;
  logic [5:0]                             stage1_read;
  logic [3:0]                             stage2_write;
  logic [3:0]                             stage2_read;
  logic [1:0]                             stage3_write;
  logic [1:0]                             stage3_read;
  logic [TILES-1:0][31:0]                 tile_rdata;

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // clocks and resets
  rmu_clock_mux u_apb_clock_mux (
    .functional_clk (pclk),
    .test_clk       (clk),
    .test_select    (scan_mode),
    .muxed_clk      (apb_clk)
  );

  rmu_reset u_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .apb_clk      (apb_clk),
    .presetn      (presetn),
    .header_rst_n (header_rst_n),
    .config_rst_n (config_rst_n),
    .tile_rst_n   (tile_rst_n),
    .apb_rst_n    (apb_rst_n)
  );

  assign hdr_ready = header_rst_n;

  // west strip and crossbar
  rmu_input u_input (
    .clk            (clk),
    .scan_en        (scan_en),
    .hdr_valid      (hdr_valid),
    .hdr_ready      (hdr_ready),
    .hdr_data       (hdr_data),
    .container_load (container_load),
    .em_hit         (em_hit),
    .em_action      (em_action),
    .valid          (input_valid),
    .containers     (containers),
    .exact_hit      (input_exact_hit),
    .exact_action   (input_exact_action)
  );

  rmu_crossbar u_crossbar (
    .clk            (clk),
    .rst_n          (header_rst_n),
    .scan_en        (scan_en),
    .valid          (input_valid),
    .containers     (containers),
    .xsel           (xsel),
    .xsel_written   (xsel_written),
    .container_load (container_load),
    .key_valid      (key_valid),
    .keys           (keys)
  );

  rmu_em_delay u_em_delay (
    .clk        (clk),
    .hit_in     (input_exact_hit),
    .action_in  (input_exact_action),
    .hit_out    (exact_hit),
    .action_out (exact_action)
  );

  // tiles
  rmu_tile u_tile0 (
    .clk          (clk),
    .rst_n        (tile_rst_n[0]),
    .key_valid    (key_valid[0]),
    .key_a        (keys[0]),
    .key_b        (keys[1]),
    .cfg_write    (stage0_write[0]),
    .cfg_read     (stage0_read[0]),
    .cfg_addr     (stage_addr[0]),
    .cfg_wdata    (stage_wdata[0]),
    .cfg_rdata    (tile_rdata[0]),
    .match_valid  (match_valid[0]),
    .match_hit    (match_hit[0]),
    .match_entry  (match_entry[0]),
    .match_action (match_action[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[1:0]),
    .scan_out     ()
  );

  rmu_tile u_tile1 (
    .clk          (clk),
    .rst_n        (tile_rst_n[1]),
    .key_valid    (key_valid[1]),
    .key_a        (keys[2]),
    .key_b        (keys[3]),
    .cfg_write    (stage0_write[1]),
    .cfg_read     (stage0_read[1]),
    .cfg_addr     (stage_addr[0]),
    .cfg_wdata    (stage_wdata[0]),
    .cfg_rdata    (tile_rdata[1]),
    .match_valid  (match_valid[1]),
    .match_hit    (match_hit[1]),
    .match_entry  (match_entry[1]),
    .match_action (match_action[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:2]),
    .scan_out     ()
  );

  rmu_tile u_tile2 (
    .clk          (clk),
    .rst_n        (tile_rst_n[2]),
    .key_valid    (key_valid[2]),
    .key_a        (keys[4]),
    .key_b        (keys[5]),
    .cfg_write    (stage1_write[0]),
    .cfg_read     (stage1_read[0]),
    .cfg_addr     (stage_addr[1]),
    .cfg_wdata    (stage_wdata[1]),
    .cfg_rdata    (tile_rdata[2]),
    .match_valid  (match_valid[2]),
    .match_hit    (match_hit[2]),
    .match_entry  (match_entry[2]),
    .match_action (match_action[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[5:4]),
    .scan_out     ()
  );

  rmu_tile u_tile3 (
    .clk          (clk),
    .rst_n        (tile_rst_n[3]),
    .key_valid    (key_valid[3]),
    .key_a        (keys[6]),
    .key_b        (keys[7]),
    .cfg_write    (stage1_write[1]),
    .cfg_read     (stage1_read[1]),
    .cfg_addr     (stage_addr[1]),
    .cfg_wdata    (stage_wdata[1]),
    .cfg_rdata    (tile_rdata[3]),
    .match_valid  (match_valid[3]),
    .match_hit    (match_hit[3]),
    .match_entry  (match_entry[3]),
    .match_action (match_action[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:6]),
    .scan_out     ()
  );

  rmu_tile u_tile4 (
    .clk          (clk),
    .rst_n        (tile_rst_n[4]),
    .key_valid    (key_valid[4]),
    .key_a        (keys[8]),
    .key_b        (keys[9]),
    .cfg_write    (stage2_write[0]),
    .cfg_read     (stage2_read[0]),
    .cfg_addr     (stage_addr[2]),
    .cfg_wdata    (stage_wdata[2]),
    .cfg_rdata    (tile_rdata[4]),
    .match_valid  (match_valid[4]),
    .match_hit    (match_hit[4]),
    .match_entry  (match_entry[4]),
    .match_action (match_action[4]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[9:8]),
    .scan_out     ()
  );

  rmu_tile u_tile5 (
    .clk          (clk),
    .rst_n        (tile_rst_n[5]),
    .key_valid    (key_valid[5]),
    .key_a        (keys[10]),
    .key_b        (keys[11]),
    .cfg_write    (stage2_write[1]),
    .cfg_read     (stage2_read[1]),
    .cfg_addr     (stage_addr[2]),
    .cfg_wdata    (stage_wdata[2]),
    .cfg_rdata    (tile_rdata[5]),
    .match_valid  (match_valid[5]),
    .match_hit    (match_hit[5]),
    .match_entry  (match_entry[5]),
    .match_action (match_action[5]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:10]),
    .scan_out     ()
  );

  rmu_tile u_tile6 (
    .clk          (clk),
    .rst_n        (tile_rst_n[6]),
    .key_valid    (key_valid[6]),
    .key_a        (keys[12]),
    .key_b        (keys[13]),
    .cfg_write    (stage3_write[0]),
    .cfg_read     (stage3_read[0]),
    .cfg_addr     (stage_addr[3]),
    .cfg_wdata    (stage_wdata[3]),
    .cfg_rdata    (tile_rdata[6]),
    .match_valid  (match_valid[6]),
    .match_hit    (match_hit[6]),
    .match_entry  (match_entry[6]),
    .match_action (match_action[6]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[13:12]),
    .scan_out     ()
  );

  rmu_tile u_tile7 (
    .clk          (clk),
    .rst_n        (tile_rst_n[7]),
    .key_valid    (key_valid[7]),
    .key_a        (keys[14]),
    .key_b        (keys[15]),
    .cfg_write    (stage3_write[1]),
    .cfg_read     (stage3_read[1]),
    .cfg_addr     (stage_addr[3]),
    .cfg_wdata    (stage_wdata[3]),
    .cfg_rdata    (tile_rdata[7]),
    .match_valid  (match_valid[7]),
    .match_hit    (match_hit[7]),
    .match_entry  (match_entry[7]),
    .match_action (match_action[7]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:14]),
    .scan_out     ()
  );

  // column merge
  rmu_column_merge u_column0 (
    .clk               (clk),
    .rst_n             (header_rst_n),
    .north_beats_south (column_beats[0]),
    .north_valid       (match_valid[0]),
    .north_hit         (match_hit[0]),
    .north_entry       (match_entry[0]),
    .north_action      (match_action[0]),
    .south_valid       (match_valid[1]),
    .south_hit         (match_hit[1]),
    .south_entry       (match_entry[1]),
    .south_action      (match_action[1]),
    .valid             (column_valid[0]),
    .north_wins        (north_wins[0]),
    .south_wins        (south_wins[0]),
    .entry             (column_entry[0]),
    .action            (column_action[0])
  );

  rmu_column_merge u_column1 (
    .clk               (clk),
    .rst_n             (header_rst_n),
    .north_beats_south (column_beats[1]),
    .north_valid       (match_valid[2]),
    .north_hit         (match_hit[2]),
    .north_entry       (match_entry[2]),
    .north_action      (match_action[2]),
    .south_valid       (match_valid[3]),
    .south_hit         (match_hit[3]),
    .south_entry       (match_entry[3]),
    .south_action      (match_action[3]),
    .valid             (column_valid[1]),
    .north_wins        (north_wins[1]),
    .south_wins        (south_wins[1]),
    .entry             (column_entry[1]),
    .action            (column_action[1])
  );

  rmu_column_merge u_column2 (
    .clk               (clk),
    .rst_n             (header_rst_n),
    .north_beats_south (column_beats[2]),
    .north_valid       (match_valid[4]),
    .north_hit         (match_hit[4]),
    .north_entry       (match_entry[4]),
    .north_action      (match_action[4]),
    .south_valid       (match_valid[5]),
    .south_hit         (match_hit[5]),
    .south_entry       (match_entry[5]),
    .south_action      (match_action[5]),
    .valid             (column_valid[2]),
    .north_wins        (north_wins[2]),
    .south_wins        (south_wins[2]),
    .entry             (column_entry[2]),
    .action            (column_action[2])
  );

  rmu_column_merge u_column3 (
    .clk               (clk),
    .rst_n             (header_rst_n),
    .north_beats_south (column_beats[3]),
    .north_valid       (match_valid[6]),
    .north_hit         (match_hit[6]),
    .north_entry       (match_entry[6]),
    .north_action      (match_action[6]),
    .south_valid       (match_valid[7]),
    .south_hit         (match_hit[7]),
    .south_entry       (match_entry[7]),
    .south_action      (match_action[7]),
    .valid             (column_valid[3]),
    .north_wins        (north_wins[3]),
    .south_wins        (south_wins[3]),
    .entry             (column_entry[3]),
    .action            (column_action[3])
  );

  // final merge at the east end
  rmu_beats u_beats (
    .clk          (clk),
    .scan_en      (scan_en),
    .prio         (prio),
    .prio_written (prio_written),
    .column_beats (column_beats),
    .merge_beats  (merge_beats)
  );

  rmu_final_merge u_final_merge (
    .clk            (clk),
    .rst_n          (header_rst_n),
    .merge_beats    (merge_beats),
    .default_action (default_action),
    .exact_hit      (exact_hit),
    .exact_action   (exact_action),
    .column_valid   (column_valid),
    .north_wins     (north_wins),
    .south_wins     (south_wins),
    .column_entry   (column_entry),
    .column_action  (column_action),
    .res_valid      (res_valid),
    .res_hit        (res_hit),
    .res_action     (res_action),
    .res_source     (res_source),
    .res_entry      (res_entry)
  );

  // configuration
  rmu_apb u_apb (
    .clk            (apb_clk),
    .rst_n          (apb_rst_n),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .request        (request),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .request_write  (request_write),
    .ack            (ack),
    .response_rdata (response_rdata),
    .response_error (response_error),
    .core_ready     (core_ready)
  );

  rmu_config u_config (
    .clk            (clk),
    .rst_n          (config_rst_n),
    .scan_en        (scan_en),
    .request        (request),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .request_write  (request_write),
    .ack            (ack),
    .response_rdata (response_rdata),
    .response_error (response_error),
    .core_ready     (core_ready),
    .xsel           (xsel),
    .xsel_written   (xsel_written),
    .prio           (prio),
    .prio_written   (prio_written),
    .default_action (default_action),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_write      (cfg_write),
    .cfg_read       (cfg_read),
    .cfg_rdata      (stage_rdata[0])
  );

  // cfg bus, one stage at each column
  rmu_cfg_stage #(
    .STROBES (8)
  ) u_cfg_stage0 (
    .clk         (clk),
    .rst_n       (config_rst_n),
    .scan_en     (scan_en),
    .addr_in     (cfg_addr),
    .wdata_in    (cfg_wdata),
    .write_in    (cfg_write),
    .read_in     (cfg_read),
    .addr        (stage_addr[0]),
    .wdata       (stage_wdata[0]),
    .write       (stage0_write),
    .read        (stage0_read),
    .north_rdata (tile_rdata[0]),
    .south_rdata (tile_rdata[1]),
    .rdata_in    (stage_rdata[1]),
    .rdata       (stage_rdata[0])
  );

  rmu_cfg_stage #(
    .STROBES (6)
  ) u_cfg_stage1 (
    .clk         (clk),
    .rst_n       (config_rst_n),
    .scan_en     (scan_en),
    .addr_in     (stage_addr[0]),
    .wdata_in    (stage_wdata[0]),
    .write_in    (stage0_write[7:2]),
    .read_in     (stage0_read[7:2]),
    .addr        (stage_addr[1]),
    .wdata       (stage_wdata[1]),
    .write       (stage1_write),
    .read        (stage1_read),
    .north_rdata (tile_rdata[2]),
    .south_rdata (tile_rdata[3]),
    .rdata_in    (stage_rdata[2]),
    .rdata       (stage_rdata[1])
  );

  rmu_cfg_stage #(
    .STROBES (4)
  ) u_cfg_stage2 (
    .clk         (clk),
    .rst_n       (config_rst_n),
    .scan_en     (scan_en),
    .addr_in     (stage_addr[1]),
    .wdata_in    (stage_wdata[1]),
    .write_in    (stage1_write[5:2]),
    .read_in     (stage1_read[5:2]),
    .addr        (stage_addr[2]),
    .wdata       (stage_wdata[2]),
    .write       (stage2_write),
    .read        (stage2_read),
    .north_rdata (tile_rdata[4]),
    .south_rdata (tile_rdata[5]),
    .rdata_in    (stage_rdata[3]),
    .rdata       (stage_rdata[2])
  );

  rmu_cfg_stage #(
    .STROBES (2)
  ) u_cfg_stage3 (
    .clk         (clk),
    .rst_n       (config_rst_n),
    .scan_en     (scan_en),
    .addr_in     (stage_addr[2]),
    .wdata_in    (stage_wdata[2]),
    .write_in    (stage2_write[3:2]),
    .read_in     (stage2_read[3:2]),
    .addr        (stage_addr[3]),
    .wdata       (stage_wdata[3]),
    .write       (stage3_write),
    .read        (stage3_read),
    .north_rdata (tile_rdata[6]),
    .south_rdata (tile_rdata[7]),
    .rdata_in    ('0),
    .rdata       (stage_rdata[3])
  );

endmodule
