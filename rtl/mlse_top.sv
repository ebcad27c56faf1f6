module mlse_top
  import mlse_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic [191:0] smp_data,
  input  logic         smp_valid,
  output logic [63:0]  dec_data,
  output logic         dec_valid,
  input  logic [511:0] txb_in,
  output logic [511:0] txb_out,
  input  logic [11:0]  apb_addr,
  input  logic         apb_sel,
  input  logic         apb_enable,
  input  logic         apb_write,
  input  logic [31:0]  apb_wdata,
  output logic [31:0]  apb_rdata,
  output logic         apb_ready,
  output logic         apb_slverr,
  input  logic         scan_en,
  input  logic         test_mode,
  // inputs 339 to 320 reach the top chains only after stitching
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [339:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [339:0] scan_out
);

  // spine buses
  typedef struct packed {
    logic [BEAT_BITS-1:0]  data;
    logic [PHASE_BITS-1:0] phase;
    logic                  bank;
    logic [1:0]            mode;
  } spine_beat_t;

  typedef struct packed {
    logic [ENGINES-1:0] main;
    logic [ENGINES-1:0] other;
  } spine_select_t;

  typedef struct packed {
    logic                       bank;
    logic [TABLE_ADDR_BITS-1:0] addr;
    logic [TABLE_BITS-1:0]      data;
    logic [TAP_BITS-1:0]        h0;
  } spine_table_t;

  typedef struct packed {
    logic [DECISION_BITS-1:0] dec;
    logic [LAGS*SUM_BITS-1:0] sum;
    logic [ENERGY_BITS-1:0]   energy;
  } spine_result_t;

  // core reset
  logic core_rst_n;

  mlse_reset_sync u_core_reset_sync (
    .clk         (clk),
    .rst_async_n (rst_n),
    .test_mode   (test_mode),
    .rst_n       (core_rst_n)
  );

  // apb registers
  logic [1:0]  force_mode;
  logic        force_en;
  logic [3:0]  window_log2;
  logic [7:0]  th_red;
  logic [7:0]  th_full;
  logic [7:0]  hyst;
  logic [15:0] th_tail;
  logic [7:0]  slicer_h0;
  logic [7:0]  h0_min;
  logic        fallback_clear;
  logic [1:0]  status_mode;
  logic        status_fallback;
  logic        status_bank;
  logic [31:0] taps;
  logic [15:0] tail_energy;
  logic [15:0] windows;

  mlse_apb_regs u_apb_regs (
    .clk             (clk),
    .pclk            (pclk),
    .presetn         (presetn),
    .test_mode       (test_mode),
    .apb_addr        (apb_addr),
    .apb_sel         (apb_sel),
    .apb_enable      (apb_enable),
    .apb_write       (apb_write),
    .apb_wdata       (apb_wdata),
    .apb_rdata       (apb_rdata),
    .apb_ready       (apb_ready),
    .apb_slverr      (apb_slverr),
    .force_mode      (force_mode),
    .force_en        (force_en),
    .window_log2     (window_log2),
    .th_red          (th_red),
    .th_full         (th_full),
    .hyst            (hyst),
    .th_tail         (th_tail),
    .slicer_h0       (slicer_h0),
    .h0_min          (h0_min),
    .fallback_clear  (fallback_clear),
    .status_mode     (status_mode),
    .status_fallback (status_fallback),
    .status_bank     (status_bank),
    .taps            (taps),
    .tail_energy     (tail_energy),
    .windows         (windows)
  );

  // framing and dispatch
  logic                          beat_valid;
  logic [BEAT_BITS-1:0]          beat_data;
  logic [PHASE_BITS-1:0]         beat_phase;
  logic [1:0]                    start_mode;
  logic                          flip_request;
  logic                          flip_bank;
  logic [1:0]                    flip_mode;
  logic                          dsp_valid;
  logic [BEAT_BITS-1:0]          dsp_data;
  logic [PHASE_BITS-1:0]         dsp_phase;
  logic                          dsp_bank;
  logic [1:0]                    dsp_mode;
  logic [TILES-1:0][ENGINES-1:0] dsp_main;
  logic [TILES-1:0][ENGINES-1:0] dsp_other;

  mlse_framer u_framer (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .smp_data   (smp_data),
    .smp_valid  (smp_valid),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .beat_phase (beat_phase)
  );

  mlse_dispatch u_dispatch (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_phase   (beat_phase),
    .start_mode   (start_mode),
    .flip_request (flip_request),
    .flip_bank    (flip_bank),
    .flip_mode    (flip_mode),
    .dsp_valid    (dsp_valid),
    .dsp_data     (dsp_data),
    .dsp_phase    (dsp_phase),
    .dsp_bank     (dsp_bank),
    .dsp_mode     (dsp_mode),
    .dsp_main     (dsp_main),
    .dsp_other    (dsp_other),
    .status_bank  (status_bank),
    .status_mode  (status_mode)
  );

  // merged results
  logic          spine_center_res_valid;
  spine_result_t spine_center_res;

  mlse_reassembly u_reassembly (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .result_valid   (spine_center_res_valid),
    .result_dec     (spine_center_res.dec),
    .dec_data       (dec_data),
    .dec_valid      (dec_valid)
  );

  // tail estimator
  logic       cfg_valid;
  logic       cfg_bank;
  logic [4:0] cfg_addr;
  logic [7:0] cfg_data;

  mlse_tail_estimator u_tail_estimator (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .result_valid   (spine_center_res_valid),
    .result_sum     (spine_center_res.sum),
    .result_energy  (spine_center_res.energy),
    .window_log2    (window_log2),
    .force_en       (force_en),
    .force_mode     (force_mode),
    .th_red         (th_red),
    .th_full        (th_full),
    .hyst           (hyst),
    .th_tail        (th_tail),
    .slicer_h0      (slicer_h0),
    .h0_min         (h0_min),
    .fallback_clear (fallback_clear),
    .start_mode     (start_mode),
    .cfg_valid      (cfg_valid),
    .cfg_bank       (cfg_bank),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data),
    .flip_request   (flip_request),
    .flip_bank      (flip_bank),
    .flip_mode      (flip_mode),
    .taps           (taps),
    .tail_energy    (tail_energy),
    .windows        (windows),
    .fallback       (status_fallback)
  );

  // spine tree
  // registers are named by place: spine_colN_* at column N, which serves u_tileN
  // and u_tile(N+4), spine_col01_* and spine_col23_* between those two columns,
  // and spine_center_* at the center. every tile is two stages from the
  // dispatcher and three from the reassembly, so results reach the center in
  // block order and never meet
  spine_beat_t   dispatch_beat;
  spine_table_t  table_entry;

  assign dispatch_beat = '{data: dsp_data, phase: dsp_phase, bank: dsp_bank, mode: dsp_mode};
  assign table_entry = '{bank: cfg_bank, addr: cfg_addr, data: cfg_data, h0: slicer_h0};

  // center to halves
  logic          spine_col01_dsp_valid;
  spine_beat_t   spine_col01_dsp;
  spine_select_t spine_col01_tile0_select;
  spine_select_t spine_col01_tile4_select;
  spine_select_t spine_col01_tile1_select;
  spine_select_t spine_col01_tile5_select;
  logic          spine_col01_cfg_valid;
  spine_table_t  spine_col01_cfg;
  logic          spine_col23_dsp_valid;
  spine_beat_t   spine_col23_dsp;
  spine_select_t spine_col23_tile2_select;
  spine_select_t spine_col23_tile6_select;
  spine_select_t spine_col23_tile3_select;
  spine_select_t spine_col23_tile7_select;
  logic          spine_col23_cfg_valid;
  spine_table_t  spine_col23_cfg;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      spine_col01_dsp_valid <= 1'b0;
      spine_col01_cfg_valid <= 1'b0;
      spine_col23_dsp_valid <= 1'b0;
      spine_col23_cfg_valid <= 1'b0;
    end else begin
      spine_col01_dsp_valid <= dsp_valid;
      spine_col01_cfg_valid <= cfg_valid;
      spine_col23_dsp_valid <= dsp_valid;
      spine_col23_cfg_valid <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    spine_col01_dsp          <= dispatch_beat;
    spine_col01_tile0_select <= '{main: dsp_main[0], other: dsp_other[0]};
    spine_col01_tile4_select <= '{main: dsp_main[4], other: dsp_other[4]};
    spine_col01_tile1_select <= '{main: dsp_main[1], other: dsp_other[1]};
    spine_col01_tile5_select <= '{main: dsp_main[5], other: dsp_other[5]};
    spine_col01_cfg          <= table_entry;
    spine_col23_dsp          <= dispatch_beat;
    spine_col23_tile2_select <= '{main: dsp_main[2], other: dsp_other[2]};
    spine_col23_tile6_select <= '{main: dsp_main[6], other: dsp_other[6]};
    spine_col23_tile3_select <= '{main: dsp_main[3], other: dsp_other[3]};
    spine_col23_tile7_select <= '{main: dsp_main[7], other: dsp_other[7]};
    spine_col23_cfg          <= table_entry;
  end

  // tile reset, one stage at each column
  logic spine_col0_rst_n;
  logic spine_col1_rst_n;
  logic spine_col2_rst_n;
  logic spine_col3_rst_n;

  always_ff @(posedge clk) begin
    spine_col0_rst_n <= core_rst_n;
    spine_col1_rst_n <= core_rst_n;
    spine_col2_rst_n <= core_rst_n;
    spine_col3_rst_n <= core_rst_n;
  end

  // halves to columns, and the first result merge
  logic          tile_res_valid [TILES];
  spine_result_t tile_res [TILES];
  logic          spine_col0_dsp_valid;
  spine_beat_t   spine_col0_dsp;
  spine_select_t spine_col0_tile0_select;
  spine_select_t spine_col0_tile4_select;
  logic          spine_col0_cfg_valid;
  spine_table_t  spine_col0_cfg;
  logic          spine_col0_res_valid;
  spine_result_t spine_col0_res;
  logic          spine_col1_dsp_valid;
  spine_beat_t   spine_col1_dsp;
  spine_select_t spine_col1_tile1_select;
  spine_select_t spine_col1_tile5_select;
  logic          spine_col1_cfg_valid;
  spine_table_t  spine_col1_cfg;
  logic          spine_col1_res_valid;
  spine_result_t spine_col1_res;
  logic          spine_col2_dsp_valid;
  spine_beat_t   spine_col2_dsp;
  spine_select_t spine_col2_tile2_select;
  spine_select_t spine_col2_tile6_select;
  logic          spine_col2_cfg_valid;
  spine_table_t  spine_col2_cfg;
  logic          spine_col2_res_valid;
  spine_result_t spine_col2_res;
  logic          spine_col3_dsp_valid;
  spine_beat_t   spine_col3_dsp;
  spine_select_t spine_col3_tile3_select;
  spine_select_t spine_col3_tile7_select;
  logic          spine_col3_cfg_valid;
  spine_table_t  spine_col3_cfg;
  logic          spine_col3_res_valid;
  spine_result_t spine_col3_res;

  // the column stages take the tiles' reset, a cycle behind the core reset, so
  // that they drop results that a tile still sends before its own reset lands
  always_ff @(posedge clk) begin
    if (!spine_col0_rst_n) begin
      spine_col0_dsp_valid <= 1'b0;
      spine_col0_cfg_valid <= 1'b0;
      spine_col0_res_valid <= 1'b0;
    end else begin
      spine_col0_dsp_valid <= spine_col01_dsp_valid;
      spine_col0_cfg_valid <= spine_col01_cfg_valid;
      spine_col0_res_valid <= tile_res_valid[0] || tile_res_valid[4];
    end
  end

  always_ff @(posedge clk) begin
    if (!spine_col1_rst_n) begin
      spine_col1_dsp_valid <= 1'b0;
      spine_col1_cfg_valid <= 1'b0;
      spine_col1_res_valid <= 1'b0;
    end else begin
      spine_col1_dsp_valid <= spine_col01_dsp_valid;
      spine_col1_cfg_valid <= spine_col01_cfg_valid;
      spine_col1_res_valid <= tile_res_valid[1] || tile_res_valid[5];
    end
  end

  always_ff @(posedge clk) begin
    if (!spine_col2_rst_n) begin
      spine_col2_dsp_valid <= 1'b0;
      spine_col2_cfg_valid <= 1'b0;
      spine_col2_res_valid <= 1'b0;
    end else begin
      spine_col2_dsp_valid <= spine_col23_dsp_valid;
      spine_col2_cfg_valid <= spine_col23_cfg_valid;
      spine_col2_res_valid <= tile_res_valid[2] || tile_res_valid[6];
    end
  end

  always_ff @(posedge clk) begin
    if (!spine_col3_rst_n) begin
      spine_col3_dsp_valid <= 1'b0;
      spine_col3_cfg_valid <= 1'b0;
      spine_col3_res_valid <= 1'b0;
    end else begin
      spine_col3_dsp_valid <= spine_col23_dsp_valid;
      spine_col3_cfg_valid <= spine_col23_cfg_valid;
      spine_col3_res_valid <= tile_res_valid[3] || tile_res_valid[7];
    end
  end

  always_ff @(posedge clk) begin
    spine_col0_dsp          <= spine_col01_dsp;
    spine_col0_tile0_select <= spine_col01_tile0_select;
    spine_col0_tile4_select <= spine_col01_tile4_select;
    spine_col0_cfg          <= spine_col01_cfg;
    spine_col0_res          <= tile_res[0] | tile_res[4];
    spine_col1_dsp          <= spine_col01_dsp;
    spine_col1_tile1_select <= spine_col01_tile1_select;
    spine_col1_tile5_select <= spine_col01_tile5_select;
    spine_col1_cfg          <= spine_col01_cfg;
    spine_col1_res          <= tile_res[1] | tile_res[5];
    spine_col2_dsp          <= spine_col23_dsp;
    spine_col2_tile2_select <= spine_col23_tile2_select;
    spine_col2_tile6_select <= spine_col23_tile6_select;
    spine_col2_cfg          <= spine_col23_cfg;
    spine_col2_res          <= tile_res[2] | tile_res[6];
    spine_col3_dsp          <= spine_col23_dsp;
    spine_col3_tile3_select <= spine_col23_tile3_select;
    spine_col3_tile7_select <= spine_col23_tile7_select;
    spine_col3_cfg          <= spine_col23_cfg;
    spine_col3_res          <= tile_res[3] | tile_res[7];
  end

  // result merge at the halves and the center
  logic          spine_col01_res_valid;
  spine_result_t spine_col01_res;
  logic          spine_col23_res_valid;
  spine_result_t spine_col23_res;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      spine_col01_res_valid  <= 1'b0;
      spine_col23_res_valid  <= 1'b0;
      spine_center_res_valid <= 1'b0;
    end else begin
      spine_col01_res_valid  <= spine_col0_res_valid || spine_col1_res_valid;
      spine_col23_res_valid  <= spine_col2_res_valid || spine_col3_res_valid;
      spine_center_res_valid <= spine_col01_res_valid || spine_col23_res_valid;
    end
  end

  always_ff @(posedge clk) begin
    spine_col01_res  <= spine_col0_res | spine_col1_res;
    spine_col23_res  <= spine_col2_res | spine_col3_res;
    spine_center_res <= spine_col01_res | spine_col23_res;
  end

  // transmit bus entry and exit
  logic [255:0] south_txb_entry;
  logic [255:0] south_txb_tile0;
  logic [255:0] south_txb_tile1;
  logic [255:0] south_txb_tile2;
  logic [255:0] south_txb_tile3;
  logic [255:0] north_txb_entry;
  logic [255:0] north_txb_tile4;
  logic [255:0] north_txb_tile5;
  logic [255:0] north_txb_tile6;
  logic [255:0] north_txb_tile7;

  always_ff @(posedge clk) begin
    south_txb_entry <= txb_in[255:0];
    north_txb_entry <= txb_in[511:256];
    txb_out         <= {north_txb_tile7, south_txb_tile3};
  end

  // top chains are stitched in the layout flow
  assign scan_out[339:320] = '0;

  // south row, west to east
  mlse_tile u_tile0 (
    .clk        (clk),
    .rst_n      (spine_col0_rst_n),
    .dsp_valid  (spine_col0_dsp_valid),
    .dsp_data   (spine_col0_dsp.data),
    .dsp_phase  (spine_col0_dsp.phase),
    .dsp_bank   (spine_col0_dsp.bank),
    .dsp_mode   (spine_col0_dsp.mode),
    .dsp_main   (spine_col0_tile0_select.main),
    .dsp_other  (spine_col0_tile0_select.other),
    .cfg_valid  (spine_col0_cfg_valid),
    .cfg_bank   (spine_col0_cfg.bank),
    .cfg_addr   (spine_col0_cfg.addr),
    .cfg_data   (spine_col0_cfg.data),
    .cfg_h0     (spine_col0_cfg.h0),
    .res_valid  (tile_res_valid[0]),
    .res_dec    (tile_res[0].dec),
    .res_sum    (tile_res[0].sum),
    .res_energy (tile_res[0].energy),
    .txb_in     (south_txb_entry),
    .txb_out    (south_txb_tile0),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[39:0]),
    .scan_out   (scan_out[39:0])
  );

  mlse_tile u_tile1 (
    .clk        (clk),
    .rst_n      (spine_col1_rst_n),
    .dsp_valid  (spine_col1_dsp_valid),
    .dsp_data   (spine_col1_dsp.data),
    .dsp_phase  (spine_col1_dsp.phase),
    .dsp_bank   (spine_col1_dsp.bank),
    .dsp_mode   (spine_col1_dsp.mode),
    .dsp_main   (spine_col1_tile1_select.main),
    .dsp_other  (spine_col1_tile1_select.other),
    .cfg_valid  (spine_col1_cfg_valid),
    .cfg_bank   (spine_col1_cfg.bank),
    .cfg_addr   (spine_col1_cfg.addr),
    .cfg_data   (spine_col1_cfg.data),
    .cfg_h0     (spine_col1_cfg.h0),
    .res_valid  (tile_res_valid[1]),
    .res_dec    (tile_res[1].dec),
    .res_sum    (tile_res[1].sum),
    .res_energy (tile_res[1].energy),
    .txb_in     (south_txb_tile0),
    .txb_out    (south_txb_tile1),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[79:40]),
    .scan_out   (scan_out[79:40])
  );

  mlse_tile u_tile2 (
    .clk        (clk),
    .rst_n      (spine_col2_rst_n),
    .dsp_valid  (spine_col2_dsp_valid),
    .dsp_data   (spine_col2_dsp.data),
    .dsp_phase  (spine_col2_dsp.phase),
    .dsp_bank   (spine_col2_dsp.bank),
    .dsp_mode   (spine_col2_dsp.mode),
    .dsp_main   (spine_col2_tile2_select.main),
    .dsp_other  (spine_col2_tile2_select.other),
    .cfg_valid  (spine_col2_cfg_valid),
    .cfg_bank   (spine_col2_cfg.bank),
    .cfg_addr   (spine_col2_cfg.addr),
    .cfg_data   (spine_col2_cfg.data),
    .cfg_h0     (spine_col2_cfg.h0),
    .res_valid  (tile_res_valid[2]),
    .res_dec    (tile_res[2].dec),
    .res_sum    (tile_res[2].sum),
    .res_energy (tile_res[2].energy),
    .txb_in     (south_txb_tile1),
    .txb_out    (south_txb_tile2),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[119:80]),
    .scan_out   (scan_out[119:80])
  );

  mlse_tile u_tile3 (
    .clk        (clk),
    .rst_n      (spine_col3_rst_n),
    .dsp_valid  (spine_col3_dsp_valid),
    .dsp_data   (spine_col3_dsp.data),
    .dsp_phase  (spine_col3_dsp.phase),
    .dsp_bank   (spine_col3_dsp.bank),
    .dsp_mode   (spine_col3_dsp.mode),
    .dsp_main   (spine_col3_tile3_select.main),
    .dsp_other  (spine_col3_tile3_select.other),
    .cfg_valid  (spine_col3_cfg_valid),
    .cfg_bank   (spine_col3_cfg.bank),
    .cfg_addr   (spine_col3_cfg.addr),
    .cfg_data   (spine_col3_cfg.data),
    .cfg_h0     (spine_col3_cfg.h0),
    .res_valid  (tile_res_valid[3]),
    .res_dec    (tile_res[3].dec),
    .res_sum    (tile_res[3].sum),
    .res_energy (tile_res[3].energy),
    .txb_in     (south_txb_tile2),
    .txb_out    (south_txb_tile3),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[159:120]),
    .scan_out   (scan_out[159:120])
  );

  // north row, west to east
  mlse_tile u_tile4 (
    .clk        (clk),
    .rst_n      (spine_col0_rst_n),
    .dsp_valid  (spine_col0_dsp_valid),
    .dsp_data   (spine_col0_dsp.data),
    .dsp_phase  (spine_col0_dsp.phase),
    .dsp_bank   (spine_col0_dsp.bank),
    .dsp_mode   (spine_col0_dsp.mode),
    .dsp_main   (spine_col0_tile4_select.main),
    .dsp_other  (spine_col0_tile4_select.other),
    .cfg_valid  (spine_col0_cfg_valid),
    .cfg_bank   (spine_col0_cfg.bank),
    .cfg_addr   (spine_col0_cfg.addr),
    .cfg_data   (spine_col0_cfg.data),
    .cfg_h0     (spine_col0_cfg.h0),
    .res_valid  (tile_res_valid[4]),
    .res_dec    (tile_res[4].dec),
    .res_sum    (tile_res[4].sum),
    .res_energy (tile_res[4].energy),
    .txb_in     (north_txb_entry),
    .txb_out    (north_txb_tile4),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[199:160]),
    .scan_out   (scan_out[199:160])
  );

  mlse_tile u_tile5 (
    .clk        (clk),
    .rst_n      (spine_col1_rst_n),
    .dsp_valid  (spine_col1_dsp_valid),
    .dsp_data   (spine_col1_dsp.data),
    .dsp_phase  (spine_col1_dsp.phase),
    .dsp_bank   (spine_col1_dsp.bank),
    .dsp_mode   (spine_col1_dsp.mode),
    .dsp_main   (spine_col1_tile5_select.main),
    .dsp_other  (spine_col1_tile5_select.other),
    .cfg_valid  (spine_col1_cfg_valid),
    .cfg_bank   (spine_col1_cfg.bank),
    .cfg_addr   (spine_col1_cfg.addr),
    .cfg_data   (spine_col1_cfg.data),
    .cfg_h0     (spine_col1_cfg.h0),
    .res_valid  (tile_res_valid[5]),
    .res_dec    (tile_res[5].dec),
    .res_sum    (tile_res[5].sum),
    .res_energy (tile_res[5].energy),
    .txb_in     (north_txb_tile4),
    .txb_out    (north_txb_tile5),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[239:200]),
    .scan_out   (scan_out[239:200])
  );

  mlse_tile u_tile6 (
    .clk        (clk),
    .rst_n      (spine_col2_rst_n),
    .dsp_valid  (spine_col2_dsp_valid),
    .dsp_data   (spine_col2_dsp.data),
    .dsp_phase  (spine_col2_dsp.phase),
    .dsp_bank   (spine_col2_dsp.bank),
    .dsp_mode   (spine_col2_dsp.mode),
    .dsp_main   (spine_col2_tile6_select.main),
    .dsp_other  (spine_col2_tile6_select.other),
    .cfg_valid  (spine_col2_cfg_valid),
    .cfg_bank   (spine_col2_cfg.bank),
    .cfg_addr   (spine_col2_cfg.addr),
    .cfg_data   (spine_col2_cfg.data),
    .cfg_h0     (spine_col2_cfg.h0),
    .res_valid  (tile_res_valid[6]),
    .res_dec    (tile_res[6].dec),
    .res_sum    (tile_res[6].sum),
    .res_energy (tile_res[6].energy),
    .txb_in     (north_txb_tile5),
    .txb_out    (north_txb_tile6),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[279:240]),
    .scan_out   (scan_out[279:240])
  );

  mlse_tile u_tile7 (
    .clk        (clk),
    .rst_n      (spine_col3_rst_n),
    .dsp_valid  (spine_col3_dsp_valid),
    .dsp_data   (spine_col3_dsp.data),
    .dsp_phase  (spine_col3_dsp.phase),
    .dsp_bank   (spine_col3_dsp.bank),
    .dsp_mode   (spine_col3_dsp.mode),
    .dsp_main   (spine_col3_tile7_select.main),
    .dsp_other  (spine_col3_tile7_select.other),
    .cfg_valid  (spine_col3_cfg_valid),
    .cfg_bank   (spine_col3_cfg.bank),
    .cfg_addr   (spine_col3_cfg.addr),
    .cfg_data   (spine_col3_cfg.data),
    .cfg_h0     (spine_col3_cfg.h0),
    .res_valid  (tile_res_valid[7]),
    .res_dec    (tile_res[7].dec),
    .res_sum    (tile_res[7].sum),
    .res_energy (tile_res[7].energy),
    .txb_in     (north_txb_tile6),
    .txb_out    (north_txb_tile7),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[319:280]),
    .scan_out   (scan_out[319:280])
  );

endmodule
