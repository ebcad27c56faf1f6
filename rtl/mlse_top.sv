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
  // inputs 335 to 320 reach the top chains only after stitching
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [335:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [335:0] scan_out
);

  // core reset
  logic core_rst_n;
  logic west_rst_n;
  logic east_rst_n;

  mlse_reset_sync u_core_reset_sync (
    .clk         (clk),
    .rst_async_n (rst_n),
    .test_mode   (test_mode),
    .rst_n       (core_rst_n)
  );

  always_ff @(posedge clk) begin
    west_rst_n <= core_rst_n;
    east_rst_n <= core_rst_n;
  end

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
  logic         result_valid;
  logic [127:0] result_dec;
  logic [63:0]  result_sum;
  logic [17:0]  result_energy;

  mlse_reassembly u_reassembly (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .result_valid   (result_valid),
    .result_dec     (result_dec),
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
    .result_valid   (result_valid),
    .result_sum     (result_sum),
    .result_energy  (result_energy),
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

  // spine toward the tiles
  // all tiles sit one stage from the dispatcher and one from the merge, which
  // keeps their results in dispatch order
  logic                          west_dsp_valid;
  logic [BEAT_BITS-1:0]          west_dsp_data;
  logic [PHASE_BITS-1:0]         west_dsp_phase;
  logic                          west_dsp_bank;
  logic [1:0]                    west_dsp_mode;
  logic                          east_dsp_valid;
  logic [BEAT_BITS-1:0]          east_dsp_data;
  logic [PHASE_BITS-1:0]         east_dsp_phase;
  logic                          east_dsp_bank;
  logic [1:0]                    east_dsp_mode;
  logic [TILES-1:0][ENGINES-1:0] tile_dsp_main;
  logic [TILES-1:0][ENGINES-1:0] tile_dsp_other;
  logic                          west_cfg_valid;
  logic                          west_cfg_bank;
  logic [4:0]                    west_cfg_addr;
  logic [7:0]                    west_cfg_data;
  logic [7:0]                    west_cfg_h0;
  logic                          east_cfg_valid;
  logic                          east_cfg_bank;
  logic [4:0]                    east_cfg_addr;
  logic [7:0]                    east_cfg_data;
  logic [7:0]                    east_cfg_h0;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      west_dsp_valid <= 1'b0;
      east_dsp_valid <= 1'b0;
      west_cfg_valid <= 1'b0;
      east_cfg_valid <= 1'b0;
    end else begin
      west_dsp_valid <= dsp_valid;
      east_dsp_valid <= dsp_valid;
      west_cfg_valid <= cfg_valid;
      east_cfg_valid <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    west_dsp_data  <= dsp_data;
    west_dsp_phase <= dsp_phase;
    west_dsp_bank  <= dsp_bank;
    west_dsp_mode  <= dsp_mode;
    east_dsp_data  <= dsp_data;
    east_dsp_phase <= dsp_phase;
    east_dsp_bank  <= dsp_bank;
    east_dsp_mode  <= dsp_mode;
    tile_dsp_main  <= dsp_main;
    tile_dsp_other <= dsp_other;
    west_cfg_bank  <= cfg_bank;
    west_cfg_addr  <= cfg_addr;
    west_cfg_data  <= cfg_data;
    west_cfg_h0    <= slicer_h0;
    east_cfg_bank  <= cfg_bank;
    east_cfg_addr  <= cfg_addr;
    east_cfg_data  <= cfg_data;
    east_cfg_h0    <= slicer_h0;
  end

  // spine toward the center
  logic         tile_res_valid [TILES];
  logic [127:0] tile_res_dec [TILES];
  logic [63:0]  tile_res_sum [TILES];
  logic [17:0]  tile_res_energy [TILES];
  logic         west_res_valid;
  logic [127:0] west_res_dec;
  logic [63:0]  west_res_sum;
  logic [17:0]  west_res_energy;
  logic         east_res_valid;
  logic [127:0] east_res_dec;
  logic [63:0]  east_res_sum;
  logic [17:0]  east_res_energy;

  // the side stages take the tiles' reset, a cycle behind the core reset, to
  // drop results that a tile still sends before its own reset lands
  always_ff @(posedge clk) begin
    if (!west_rst_n) begin
      west_res_valid <= 1'b0;
    end else begin
      west_res_valid <= tile_res_valid[0] || tile_res_valid[1] || tile_res_valid[4] || tile_res_valid[5];
    end
  end

  always_ff @(posedge clk) begin
    if (!east_rst_n) begin
      east_res_valid <= 1'b0;
    end else begin
      east_res_valid <= tile_res_valid[2] || tile_res_valid[3] || tile_res_valid[6] || tile_res_valid[7];
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= west_res_valid || east_res_valid;
    end
  end

  always_ff @(posedge clk) begin
    west_res_dec    <= tile_res_dec[0] | tile_res_dec[1] | tile_res_dec[4] | tile_res_dec[5];
    west_res_sum    <= tile_res_sum[0] | tile_res_sum[1] | tile_res_sum[4] | tile_res_sum[5];
    west_res_energy <= tile_res_energy[0] | tile_res_energy[1] | tile_res_energy[4] | tile_res_energy[5];
    east_res_dec    <= tile_res_dec[2] | tile_res_dec[3] | tile_res_dec[6] | tile_res_dec[7];
    east_res_sum    <= tile_res_sum[2] | tile_res_sum[3] | tile_res_sum[6] | tile_res_sum[7];
    east_res_energy <= tile_res_energy[2] | tile_res_energy[3] | tile_res_energy[6] | tile_res_energy[7];
    result_dec      <= west_res_dec | east_res_dec;
    result_sum      <= west_res_sum | east_res_sum;
    result_energy   <= west_res_energy | east_res_energy;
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
  assign scan_out[335:320] = '0;

  // south row, west to east
  mlse_tile u_tile0 (
    .clk        (clk),
    .rst_n      (west_rst_n),
    .dsp_valid  (west_dsp_valid),
    .dsp_data   (west_dsp_data),
    .dsp_phase  (west_dsp_phase),
    .dsp_bank   (west_dsp_bank),
    .dsp_mode   (west_dsp_mode),
    .dsp_main   (tile_dsp_main[0]),
    .dsp_other  (tile_dsp_other[0]),
    .cfg_valid  (west_cfg_valid),
    .cfg_bank   (west_cfg_bank),
    .cfg_addr   (west_cfg_addr),
    .cfg_data   (west_cfg_data),
    .cfg_h0     (west_cfg_h0),
    .res_valid  (tile_res_valid[0]),
    .res_dec    (tile_res_dec[0]),
    .res_sum    (tile_res_sum[0]),
    .res_energy (tile_res_energy[0]),
    .txb_in     (south_txb_entry),
    .txb_out    (south_txb_tile0),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[39:0]),
    .scan_out   (scan_out[39:0])
  );

  mlse_tile u_tile1 (
    .clk        (clk),
    .rst_n      (west_rst_n),
    .dsp_valid  (west_dsp_valid),
    .dsp_data   (west_dsp_data),
    .dsp_phase  (west_dsp_phase),
    .dsp_bank   (west_dsp_bank),
    .dsp_mode   (west_dsp_mode),
    .dsp_main   (tile_dsp_main[1]),
    .dsp_other  (tile_dsp_other[1]),
    .cfg_valid  (west_cfg_valid),
    .cfg_bank   (west_cfg_bank),
    .cfg_addr   (west_cfg_addr),
    .cfg_data   (west_cfg_data),
    .cfg_h0     (west_cfg_h0),
    .res_valid  (tile_res_valid[1]),
    .res_dec    (tile_res_dec[1]),
    .res_sum    (tile_res_sum[1]),
    .res_energy (tile_res_energy[1]),
    .txb_in     (south_txb_tile0),
    .txb_out    (south_txb_tile1),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[79:40]),
    .scan_out   (scan_out[79:40])
  );

  mlse_tile u_tile2 (
    .clk        (clk),
    .rst_n      (east_rst_n),
    .dsp_valid  (east_dsp_valid),
    .dsp_data   (east_dsp_data),
    .dsp_phase  (east_dsp_phase),
    .dsp_bank   (east_dsp_bank),
    .dsp_mode   (east_dsp_mode),
    .dsp_main   (tile_dsp_main[2]),
    .dsp_other  (tile_dsp_other[2]),
    .cfg_valid  (east_cfg_valid),
    .cfg_bank   (east_cfg_bank),
    .cfg_addr   (east_cfg_addr),
    .cfg_data   (east_cfg_data),
    .cfg_h0     (east_cfg_h0),
    .res_valid  (tile_res_valid[2]),
    .res_dec    (tile_res_dec[2]),
    .res_sum    (tile_res_sum[2]),
    .res_energy (tile_res_energy[2]),
    .txb_in     (south_txb_tile1),
    .txb_out    (south_txb_tile2),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[119:80]),
    .scan_out   (scan_out[119:80])
  );

  mlse_tile u_tile3 (
    .clk        (clk),
    .rst_n      (east_rst_n),
    .dsp_valid  (east_dsp_valid),
    .dsp_data   (east_dsp_data),
    .dsp_phase  (east_dsp_phase),
    .dsp_bank   (east_dsp_bank),
    .dsp_mode   (east_dsp_mode),
    .dsp_main   (tile_dsp_main[3]),
    .dsp_other  (tile_dsp_other[3]),
    .cfg_valid  (east_cfg_valid),
    .cfg_bank   (east_cfg_bank),
    .cfg_addr   (east_cfg_addr),
    .cfg_data   (east_cfg_data),
    .cfg_h0     (east_cfg_h0),
    .res_valid  (tile_res_valid[3]),
    .res_dec    (tile_res_dec[3]),
    .res_sum    (tile_res_sum[3]),
    .res_energy (tile_res_energy[3]),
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
    .rst_n      (west_rst_n),
    .dsp_valid  (west_dsp_valid),
    .dsp_data   (west_dsp_data),
    .dsp_phase  (west_dsp_phase),
    .dsp_bank   (west_dsp_bank),
    .dsp_mode   (west_dsp_mode),
    .dsp_main   (tile_dsp_main[4]),
    .dsp_other  (tile_dsp_other[4]),
    .cfg_valid  (west_cfg_valid),
    .cfg_bank   (west_cfg_bank),
    .cfg_addr   (west_cfg_addr),
    .cfg_data   (west_cfg_data),
    .cfg_h0     (west_cfg_h0),
    .res_valid  (tile_res_valid[4]),
    .res_dec    (tile_res_dec[4]),
    .res_sum    (tile_res_sum[4]),
    .res_energy (tile_res_energy[4]),
    .txb_in     (north_txb_entry),
    .txb_out    (north_txb_tile4),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[199:160]),
    .scan_out   (scan_out[199:160])
  );

  mlse_tile u_tile5 (
    .clk        (clk),
    .rst_n      (west_rst_n),
    .dsp_valid  (west_dsp_valid),
    .dsp_data   (west_dsp_data),
    .dsp_phase  (west_dsp_phase),
    .dsp_bank   (west_dsp_bank),
    .dsp_mode   (west_dsp_mode),
    .dsp_main   (tile_dsp_main[5]),
    .dsp_other  (tile_dsp_other[5]),
    .cfg_valid  (west_cfg_valid),
    .cfg_bank   (west_cfg_bank),
    .cfg_addr   (west_cfg_addr),
    .cfg_data   (west_cfg_data),
    .cfg_h0     (west_cfg_h0),
    .res_valid  (tile_res_valid[5]),
    .res_dec    (tile_res_dec[5]),
    .res_sum    (tile_res_sum[5]),
    .res_energy (tile_res_energy[5]),
    .txb_in     (north_txb_tile4),
    .txb_out    (north_txb_tile5),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[239:200]),
    .scan_out   (scan_out[239:200])
  );

  mlse_tile u_tile6 (
    .clk        (clk),
    .rst_n      (east_rst_n),
    .dsp_valid  (east_dsp_valid),
    .dsp_data   (east_dsp_data),
    .dsp_phase  (east_dsp_phase),
    .dsp_bank   (east_dsp_bank),
    .dsp_mode   (east_dsp_mode),
    .dsp_main   (tile_dsp_main[6]),
    .dsp_other  (tile_dsp_other[6]),
    .cfg_valid  (east_cfg_valid),
    .cfg_bank   (east_cfg_bank),
    .cfg_addr   (east_cfg_addr),
    .cfg_data   (east_cfg_data),
    .cfg_h0     (east_cfg_h0),
    .res_valid  (tile_res_valid[6]),
    .res_dec    (tile_res_dec[6]),
    .res_sum    (tile_res_sum[6]),
    .res_energy (tile_res_energy[6]),
    .txb_in     (north_txb_tile5),
    .txb_out    (north_txb_tile6),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[279:240]),
    .scan_out   (scan_out[279:240])
  );

  mlse_tile u_tile7 (
    .clk        (clk),
    .rst_n      (east_rst_n),
    .dsp_valid  (east_dsp_valid),
    .dsp_data   (east_dsp_data),
    .dsp_phase  (east_dsp_phase),
    .dsp_bank   (east_dsp_bank),
    .dsp_mode   (east_dsp_mode),
    .dsp_main   (tile_dsp_main[7]),
    .dsp_other  (tile_dsp_other[7]),
    .cfg_valid  (east_cfg_valid),
    .cfg_bank   (east_cfg_bank),
    .cfg_addr   (east_cfg_addr),
    .cfg_data   (east_cfg_data),
    .cfg_h0     (east_cfg_h0),
    .res_valid  (tile_res_valid[7]),
    .res_dec    (tile_res_dec[7]),
    .res_sum    (tile_res_sum[7]),
    .res_energy (tile_res_energy[7]),
    .txb_in     (north_txb_tile6),
    .txb_out    (north_txb_tile7),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[319:280]),
    .scan_out   (scan_out[319:280])
  );

endmodule
