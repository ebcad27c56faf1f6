module mlse_tile
  import mlse_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       dsp_valid,
  input  logic [BEAT_BITS-1:0]       dsp_data,
  input  logic [PHASE_BITS-1:0]      dsp_phase,
  input  logic                       dsp_bank,
  input  logic [1:0]                 dsp_mode,
  input  logic [ENGINES-1:0]         dsp_main,
  input  logic [ENGINES-1:0]         dsp_other,
  input  logic                       cfg_valid,
  input  logic                       cfg_bank,
  input  logic [TABLE_ADDR_BITS-1:0] cfg_addr,
  input  logic [TABLE_BITS-1:0]      cfg_data,
  input  logic [TAP_BITS-1:0]        cfg_h0,
  output logic                       res_valid,
  output logic [DECISION_BITS-1:0]   res_dec,
  output logic [LAGS*SUM_BITS-1:0]   res_sum,
  output logic [ENERGY_BITS-1:0]     res_energy,
  input  logic [TXB_HALF-1:0]        txb_in,
  output logic [TXB_HALF-1:0]        txb_out,
  input  logic                       scan_en,
  input  logic                       test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TILE_CHAINS-1:0]     scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TILE_CHAINS-1:0]     scan_out
);

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // reset
  // rst_n is registered, so dsp_ and cfg_ inputs are still ignored in the
  // first cycle in which rst_n reads high
  logic reset_input;
  logic tile_rst_n;

  always_ff @(posedge clk) begin
    reset_input <= rst_n;
  end

  assign tile_rst_n = reset_input || test_mode;

  // transmit bus stage
  always_ff @(posedge clk) begin
    txb_out <= txb_in;
  end

  // dispatch inputs
  logic                  beat_valid;
  logic [BEAT_BITS-1:0]  beat;
  logic [PHASE_BITS-1:0] beat_phase;
  logic                  beat_bank;
  logic [1:0]            beat_mode;
  logic [ENGINES-1:0]    beat_main;
  logic [ENGINES-1:0]    beat_other;

  always_ff @(posedge clk) begin
    if (!tile_rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= dsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat <= dsp_data;
    beat_phase <= dsp_phase;
    beat_bank <= dsp_bank;
    beat_mode <= dsp_mode;
    beat_main <= dsp_main;
    beat_other <= dsp_other;
  end

  // stream capture
  // segment i holds block positions 16i to 16i+15. an even block fills it
  // from lane half i mod 2 and an odd block from the other half. odd blocks
  // write segment 0 at phase 2 and the other segments at phases 3 and 4
  localparam int HALF_BITS = SEGMENT_SAMPLES * SAMPLE_BITS;

  logic [1:0][HALF_BITS-1:0]          beat_half;
  logic [PHASES-1:0]                  phase;
  logic [SEGMENTS-1:0]                segment_odd;
  logic [SEGMENTS-1:0][HALF_BITS-1:0] segment_data;
  logic [ENGINES-1:0][SEGMENTS-1:0]   segment_write;

  assign beat_half = beat;

  always_comb begin
    for (int index = 0; index < PHASES; index++) begin
      phase[index] = beat_valid && (beat_phase == PHASE_BITS'(index));
    end

    segment_odd[0] = (beat_phase == PHASE_BITS'(2));
    for (int segment = 1; segment < SEGMENTS; segment++) begin
      segment_odd[segment] = (beat_phase >= PHASE_BITS'(3));
    end

    for (int segment = 0; segment < SEGMENTS; segment++) begin
      segment_data[segment] = segment_odd[segment] ? beat_half[(segment + 1) % 2] : beat_half[segment % 2];
    end

    for (int engine = 0; engine < ENGINES; engine++) begin
      segment_write[engine][0] = (phase[0] && beat_main[engine]) || (phase[2] && beat_other[engine]);
      segment_write[engine][1] = (phase[0] || phase[3]) && beat_main[engine];
      segment_write[engine][2] = (phase[1] || phase[3]) && beat_main[engine];
      segment_write[engine][3] = (phase[1] || phase[4]) && beat_main[engine];
      segment_write[engine][4] = (phase[2] || phase[4]) && beat_main[engine];
    end
  end

  // table inputs
  logic                       table_write;
  logic                       table_bank_select;
  logic [TABLE_ADDR_BITS-1:0] table_address;
  logic [TABLE_BITS-1:0]      table_data;
  logic [TAP_BITS-1:0]        slicer_h0;

  always_ff @(posedge clk) begin
    if (!tile_rst_n) begin
      table_write <= 1'b0;
    end else begin
      table_write <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    table_bank_select <= cfg_bank;
    table_address <= cfg_addr;
    table_data <= cfg_data;
    slicer_h0 <= cfg_h0;
  end

  // slicer table: E[s][a] = rnd4(h0 * lv(a)) for every s, T[c] = 0
  // |3 * h0| is at most 384, so the rounded levels fit in 8 bits unsaturated
  logic signed [9:0]                   single_h0;
  logic signed [9:0]                   triple_h0;
  logic [3:0][TABLE_BITS-1:0]          slicer_level;

  always_comb begin
    single_h0 = 10'(signed'(slicer_h0));
    triple_h0 = single_h0 + (single_h0 <<< 1);
    slicer_level[0] = 8'((-triple_h0 + 10'sd2) >>> 2);
    slicer_level[1] = 8'((-single_h0 + 10'sd2) >>> 2);
    slicer_level[2] = 8'((single_h0 + 10'sd2) >>> 2);
    slicer_level[3] = 8'((triple_h0 + 10'sd2) >>> 2);
  end

  // table banks, one clock gate per entry
  logic [1:0][TABLE_ENTRIES-1:0][TABLE_BITS-1:0] table_bank;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar entry = 0; entry < TABLE_ENTRIES; entry++) begin : g_entry
      logic                  entry_clk;
      logic                  entry_write;
      logic [TABLE_BITS-1:0] entry_value;

      assign entry_write = table_write && (table_bank_select == 1'(bank)) && (table_address == TABLE_ADDR_BITS'(entry));

      mlse_clock_gate u_gate (
        .clk         (clk),
        .enable      (entry_write || !tile_rst_n),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        if (!tile_rst_n) begin
          entry_value <= (entry < 16) ? slicer_level[entry % 4] : '0;
        end else begin
          entry_value <= table_data;
        end
      end

      assign table_bank[bank][entry] = entry_value;
    end
  end

  // engines
  logic [ENGINES-1:0]                    engine_valid;
  logic [ENGINES-1:0][DECISION_BITS-1:0] engine_dec;
  logic [ENGINES-1:0][LAGS*SUM_BITS-1:0] engine_sum;
  logic [ENGINES-1:0][ENERGY_BITS-1:0]   engine_energy;

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_engine
    mlse_engine u_engine (
      .clk           (clk),
      .rst_n         (tile_rst_n),
      .test_enable   (scan_en),
      .segment_write (segment_write[engine]),
      .segment_data  (segment_data),
      .block_bank    (beat_bank),
      .block_mode    (beat_mode),
      .table_bank    (table_bank),
      .res_valid     (engine_valid[engine]),
      .res_dec       (engine_dec[engine]),
      .res_sum       (engine_sum[engine]),
      .res_energy    (engine_energy[engine])
    );
  end

  // result merge
  logic                     merged_valid;
  logic [DECISION_BITS-1:0] merged_dec;
  logic [LAGS*SUM_BITS-1:0] merged_sum;
  logic [ENERGY_BITS-1:0]   merged_energy;
  logic [ENGINES-1:0]       engine_taken;

  // a reset in the cycle of a result must also clear its data, because the
  // result registers have no reset of their own
  always_comb begin
    engine_taken = engine_valid & {ENGINES{tile_rst_n}};
    merged_valid = |engine_taken;
    merged_dec = '0;
    merged_sum = '0;
    merged_energy = '0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      merged_dec |= {DECISION_BITS{engine_taken[engine]}} & engine_dec[engine];
      merged_sum |= {(LAGS*SUM_BITS){engine_taken[engine]}} & engine_sum[engine];
      merged_energy |= {ENERGY_BITS{engine_taken[engine]}} & engine_energy[engine];
    end
  end

  always_ff @(posedge clk) begin
    if (!tile_rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= merged_valid;
    end
  end

  always_ff @(posedge clk) begin
    res_dec <= merged_dec;
    res_sum <= merged_sum;
    res_energy <= merged_energy;
  end

`ifndef SYNTHESIS
  // checks start once the reset has been low for eight cycles in a row. The
  // reset reaches the tile through four stages without a reset of their own,
  // whose power-up values can make a shorter low pulse before the real one
  logic [3:0] reset_cycles;
  logic reset_seen;

  initial reset_cycles = '0;
  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (tile_rst_n) begin
      reset_cycles <= '0;
    end else if (reset_cycles != 4'd15) begin
      reset_cycles <= reset_cycles + 4'd1;
    end

    if (reset_cycles >= 4'd7) begin
      reset_seen <= 1'b1;
    end
  end

  // dispatch rules
  always_ff @(posedge clk) begin
    if (reset_seen && tile_rst_n && beat_valid) begin
      assert (beat_phase < PHASE_BITS'(PHASES))
        else $error("beat phase %0d", beat_phase);
      assert ($onehot0(beat_main) && $onehot0(beat_other))
        else $error("engine selects %b %b are not one-hot", beat_main, beat_other);
      assert ((beat_other == '0) || (beat_phase == PHASE_BITS'(2)))
        else $error("other block at phase %0d", beat_phase);
    end
  end

  // table gates open in reset
  logic [1:0][TABLE_ENTRIES-1:0] entry_open;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank_open
    for (genvar entry = 0; entry < TABLE_ENTRIES; entry++) begin : g_entry_open
      assign entry_open[bank][entry] = g_bank[bank].g_entry[entry].u_gate.enable;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !tile_rst_n && !scan_en) begin
      assert (&entry_open)
        else $error("table entry gates %h closed in reset", ~entry_open);
    end
  end
`endif

endmodule
