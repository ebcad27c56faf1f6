module mlse_dispatch
  import mlse_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          beat_valid,
  input  logic [BEAT_BITS-1:0]          beat_data,
  input  logic [PHASE_BITS-1:0]         beat_phase,
  input  logic [1:0]                    start_mode,
  input  logic                          flip_request,
  input  logic                          flip_bank,
  input  logic [1:0]                    flip_mode,
  output logic                          dsp_valid,
  output logic [BEAT_BITS-1:0]          dsp_data,
  output logic [PHASE_BITS-1:0]         dsp_phase,
  output logic                          dsp_bank,
  output logic [1:0]                    dsp_mode,
  output logic [TILES-1:0][ENGINES-1:0] dsp_main,
  output logic [TILES-1:0][ENGINES-1:0] dsp_other,
  output logic                          status_bank,
  output logic [1:0]                    status_mode
);

  localparam int TILE_BITS = $clog2(TILES);
  localparam int ENGINE_BITS = $clog2(ENGINES);
  localparam logic [TILE_BITS-1:0] LAST_TILE = TILE_BITS'(TILES - 1);
  localparam logic [ENGINE_BITS-1:0] LAST_ENGINE = ENGINE_BITS'(ENGINES - 1);

  // a block starts at phase 0 (main block) and at phase 2 (other block),
  // and the main block changes after phases 2 and 4
  localparam logic [PHASE_BITS-1:0] PHASE_SPLIT = PHASE_BITS'(2);
  localparam logic [PHASE_BITS-1:0] PHASE_LAST = PHASE_BITS'(PHASES - 1);

  logic [TILE_BITS-1:0]   current_tile;
  logic [ENGINE_BITS-1:0] current_engine;
  logic [TILE_BITS-1:0]   next_tile;
  logic [ENGINE_BITS-1:0] next_engine;
  logic [TILE_BITS-1:0]   following_tile;
  logic [ENGINE_BITS-1:0] following_engine;
  logic                   block_ends;
  logic                   split_beat;

  logic       active_bank;
  logic [1:0] active_mode;
  logic       flip_pending;
  logic       pending_bank;
  logic [1:0] pending_mode;
  logic       takes_tables;
  logic       flip_now;

  assign split_beat = beat_phase == PHASE_SPLIT;
  assign block_ends = beat_valid && (split_beat || beat_phase == PHASE_LAST);

  // engine of the block after next
  always_comb begin
    if (next_tile == LAST_TILE) begin
      following_tile = '0;
      following_engine = (next_engine == LAST_ENGINE) ? '0 : next_engine + 1'b1;
    end else begin
      following_tile = next_tile + 1'b1;
      following_engine = next_engine;
    end
  end

  // block numbering
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_tile   <= '0;
      current_engine <= '0;
      next_tile      <= TILE_BITS'(1);
      next_engine    <= '0;
    end else if (block_ends) begin
      current_tile   <= next_tile;
      current_engine <= next_engine;
      next_tile      <= following_tile;
      next_engine    <= following_engine;
    end
  end

  // bank and mode flip
  assign takes_tables = beat_valid && (beat_phase == '0 || split_beat);
  assign flip_now = takes_tables && flip_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_bank  <= 1'b0;
      active_mode  <= start_mode;
      flip_pending <= 1'b0;
    end else begin
      if (flip_now) begin
        active_bank  <= pending_bank;
        active_mode  <= pending_mode;
        flip_pending <= 1'b0;
      end
      if (flip_request) begin
        flip_pending <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (flip_request) begin
      pending_bank <= flip_bank;
      pending_mode <= flip_mode;
    end
  end

  // status
  assign status_bank = active_bank;
  assign status_mode = active_mode;

  // output register
  always_ff @(posedge clk) begin
    dsp_data  <= beat_data;
    dsp_phase <= beat_phase;
    dsp_bank  <= flip_now ? pending_bank : active_bank;
    dsp_mode  <= flip_now ? pending_mode : active_mode;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dsp_valid <= 1'b0;
      dsp_main  <= '0;
      dsp_other <= '0;
    end else begin
      dsp_valid <= beat_valid;
      for (int tile = 0; tile < TILES; tile++) begin
        if (beat_valid && current_tile == TILE_BITS'(tile)) begin
          dsp_main[tile] <= ENGINES'(1) << current_engine;
        end else begin
          dsp_main[tile] <= '0;
        end
        if (beat_valid && split_beat && next_tile == TILE_BITS'(tile)) begin
          dsp_other[tile] <= ENGINES'(1) << next_engine;
        end else begin
          dsp_other[tile] <= '0;
        end
      end
    end
  end

endmodule
