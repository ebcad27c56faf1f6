module mlse_tail_estimator
  import mlse_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        result_valid,
  input  logic [63:0] result_sum,
  input  logic [17:0] result_energy,
  input  logic [3:0]  window_log2,
  input  logic        force_en,
  input  logic [1:0]  force_mode,
  input  logic [7:0]  th_red,
  input  logic [7:0]  th_full,
  input  logic [7:0]  hyst,
  input  logic [15:0] th_tail,
  input  logic [7:0]  slicer_h0,
  input  logic [7:0]  h0_min,
  input  logic        fallback_clear,
  output logic [1:0]  start_mode,
  output logic        cfg_valid,
  output logic        cfg_bank,
  output logic [4:0]  cfg_addr,
  output logic [7:0]  cfg_data,
  output logic        flip_request,
  output logic        flip_bank,
  output logic [1:0]  flip_mode,
  output logic [31:0] taps,
  output logic [15:0] tail_energy,
  output logic [15:0] windows,
  output logic        fallback
);

  // sequence steps
  localparam logic [5:0] STEP_TAP3 = 6'd3;
  localparam logic [5:0] STEP_TAP0 = 6'd4;
  localparam logic [5:0] STEP_TAP1 = 6'd5;
  localparam logic [5:0] STEP_TAP2 = 6'd6;
  localparam logic [5:0] STEP_DECIDE = 6'd7;
  localparam logic [5:0] STEP_LAST_ENTRY = STEP_DECIDE + 6'(TABLE_ENTRIES) + 6'd1;

  // the flip waits until the last entry has passed both spine stages and the
  // tile input stage into the tables, so the tables are complete a cycle before
  // the first beat of a block that takes the new bank reaches the sample port
  localparam logic [5:0] STEP_FLIP = STEP_LAST_ENTRY + 6'd4;

  function automatic logic [1:0] normal_mode(input logic [1:0] mode);
    return (mode == 2'd3) ? MODE_FULL : mode;
  endfunction

  function automatic logic signed [10:0] level_times(input logic signed [7:0] tap, input logic [1:0] code);
    logic signed [10:0] single;
    logic signed [10:0] triple;
    single = 11'(tap);
    triple = single + (single <<< 1);
    case (code)
      2'd0:    return -triple;
      2'd1:    return -single;
      2'd2:    return single;
      default: return triple;
    endcase
  endfunction

  function automatic logic [7:0] quarter_round_saturate(input logic signed [10:0] value);
    logic signed [10:0] rounded;
    rounded = (value + 11'sd2) >>> 2;
    if (rounded > 11'sd127) begin
      return 8'h7f;
    end else if (rounded < -11'sd128) begin
      return 8'h80;
    end
    return rounded[7:0];
  endfunction

  function automatic logic [7:0] saturate_tap(input logic signed [13:0] value);
    if (value > 14'sd127) begin
      return 8'h7f;
    end else if (value < -14'sd128) begin
      return 8'h80;
    end
    return value[7:0];
  endfunction

  assign start_mode = force_en ? normal_mode(force_mode) : MODE_FULL;

  // window accumulation
  logic [12:0]        result_count;
  logic signed [25:0] sum_accumulator [4];
  logic [29:0]        energy_accumulator;
  logic signed [25:0] sum_next [4];
  logic [29:0]        energy_next;
  logic [3:0]         window_clamped;
  logic               window_end;

  assign window_clamped = (window_log2 < 4'd7) ? 4'd7 : (window_log2 > 4'd12) ? 4'd12 : window_log2;
  assign window_end = result_valid && ({1'b0, result_count} + 14'd1 >= (14'd1 << window_clamped));

  always_comb begin
    for (int lag = 0; lag < 4; lag++) begin
      sum_next[lag] = sum_accumulator[lag] + 26'($signed(result_sum[16*lag +: 16]));
    end
  end

  assign energy_next = energy_accumulator + 30'(result_energy);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_count       <= 13'd0;
      energy_accumulator <= 30'd0;
      for (int lag = 0; lag < 4; lag++) begin
        sum_accumulator[lag] <= 26'sd0;
      end
    end else begin
      if (window_end) begin
        result_count       <= 13'd0;
        energy_accumulator <= 30'd0;
        for (int lag = 0; lag < 4; lag++) begin
          sum_accumulator[lag] <= 26'sd0;
        end
      end else if (result_valid) begin
        result_count       <= result_count + 13'd1;
        energy_accumulator <= energy_next;
        sum_accumulator    <= sum_next;
      end
    end
  end

  // window snapshot
  logic signed [25:0] sum_snapshot [4];
  logic [17:0]        energy_snapshot;
  logic [2:0]         window_offset;
  logic               force_en_snapshot;
  logic [1:0]         force_mode_snapshot;
  logic [7:0]         th_red_snapshot;
  logic [7:0]         th_full_snapshot;
  logic [7:0]         hyst_snapshot;
  logic [15:0]        th_tail_snapshot;
  logic [7:0]         slicer_h0_snapshot;
  logic [7:0]         h0_min_snapshot;
  logic               busy;
  logic [5:0]         step;

  // lag 3 goes first so that the tail energy is ready with the last tap
  always_ff @(posedge clk) begin
    if (window_end) begin
      sum_snapshot[0]     <= sum_next[3];
      sum_snapshot[1]     <= sum_next[0];
      sum_snapshot[2]     <= sum_next[1];
      sum_snapshot[3]     <= sum_next[2];
      energy_snapshot     <= energy_next[29:12];
      window_offset       <= 3'(window_clamped - 4'd7);
      force_en_snapshot   <= force_en;
      force_mode_snapshot <= force_mode;
      th_red_snapshot     <= th_red;
      th_full_snapshot    <= th_full;
      hyst_snapshot       <= hyst;
      th_tail_snapshot    <= th_tail;
      slicer_h0_snapshot  <= slicer_h0;
      h0_min_snapshot     <= h0_min;
    end else if (busy) begin
      for (int index = 0; index < 3; index++) begin
        sum_snapshot[index] <= sum_snapshot[index + 1];
      end
    end
  end

  // tap estimates, one multiply a cycle
  // 13107 is applied as 51 * 257 in two stages, and only product bits 26 and up
  // are kept because the rounding constant is at least 2^26
  logic signed [31:0] partial;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [40:0] product_full;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [14:0] product;
  logic signed [13:0] rounded;
  logic signed [13:0] tap_shifted;
  logic [7:0]         tap [4];
  logic [7:0]         tap_new;

  assign product_full = (41'(partial) <<< 8) + 41'(partial);
  assign tap_shifted = rounded >>> window_offset;
  assign tap_new = saturate_tap(tap_shifted);

  always_ff @(posedge clk) begin
    partial <= 32'(sum_snapshot[0]) * 32'sd51;
    product <= product_full[40:26];
    rounded <= 14'((product + (15'sd1 <<< window_offset)) >>> 1);
    if (busy) begin
      case (step)
        STEP_TAP3: tap[3] <= tap_new;
        STEP_TAP0: tap[0] <= tap_new;
        STEP_TAP1: tap[1] <= tap_new;
        STEP_TAP2: tap[2] <= tap_new;
        default: ;
      endcase
    end
  end

  // tail energy
  logic [17:0] energy_rounded;
  logic [17:0] mse_wide;
  logic [15:0] mse;
  logic [15:0] h3_square;
  logic [16:0] tail_sum;
  logic [15:0] tail_value;

  assign mse_wide = energy_rounded >> window_offset;
  assign tail_sum = {1'b0, mse} + 17'((h3_square + 16'd8) >> 4);

  always_ff @(posedge clk) begin
    energy_rounded <= 18'(({1'b0, energy_snapshot} + (19'd1 << window_offset)) >> 1);
    mse            <= (mse_wide > 18'd65535) ? 16'hffff : mse_wide[15:0];
    h3_square      <= 16'($signed(tap[3]) * $signed(tap[3]));
    tail_value     <= tail_sum[16] ? 16'hffff : tail_sum[15:0];
  end

  // mode with hysteresis
  logic [1:0] mode_current;
  logic       bank_current;
  logic [7:0] mu;
  logic       full_up;
  logic       full_hold;
  logic       red_up;
  logic       red_hold;
  logic       below_h0_min;
  logic [1:0] mode_chosen;
  logic [1:0] mode_next;

  assign mu = tap[1][7] ? 8'(-tap[1]) : tap[1];
  assign full_up = (mu >= th_full_snapshot) || (tail_value >= th_tail_snapshot);
  assign full_hold = ({1'b0, mu} + {1'b0, hyst_snapshot} >= {1'b0, th_full_snapshot})
                  || ({1'b0, tail_value} + {9'd0, hyst_snapshot} >= {1'b0, th_tail_snapshot});
  assign red_up = mu >= th_red_snapshot;
  assign red_hold = {1'b0, mu} + {1'b0, hyst_snapshot} >= {1'b0, th_red_snapshot};
  assign below_h0_min = $signed(tap[0]) < $signed(h0_min_snapshot);

  always_comb begin
    if (full_up || (mode_current == MODE_FULL && full_hold)) begin
      mode_chosen = MODE_FULL;
    end else if (red_up || (mode_current != MODE_DFE && red_hold)) begin
      mode_chosen = MODE_REDUCED;
    end else begin
      mode_chosen = MODE_DFE;
    end
  end

  logic [7:0] table_h0;
  logic [7:0] table_h1;
  logic [7:0] table_h2;

  always_ff @(posedge clk) begin
    if (busy && step == STEP_DECIDE) begin
      if (force_en_snapshot) begin
        mode_next <= normal_mode(force_mode_snapshot);
      end else if (below_h0_min) begin
        mode_next <= mode_current;
      end else begin
        mode_next <= mode_chosen;
      end
      if (below_h0_min) begin
        table_h0 <= slicer_h0_snapshot;
        table_h1 <= 8'd0;
        table_h2 <= 8'd0;
      end else begin
        table_h0 <= tap[0];
        table_h1 <= tap[1];
        table_h2 <= tap[2];
      end
    end
  end

  // table entries, one a cycle
  logic               writing;
  logic [4:0]         write_address;
  logic signed [10:0] level_sum_next;
  logic signed [10:0] level_sum;
  logic               level_valid;
  logic [4:0]         level_address;

  always_comb begin
    if (write_address[4]) begin
      level_sum_next = level_times(table_h2, write_address[1:0]);
    end else begin
      level_sum_next = level_times(table_h0, write_address[1:0]) + level_times(table_h1, write_address[3:2]);
    end
  end

  always_ff @(posedge clk) begin
    level_sum     <= level_sum_next;
    level_address <= write_address;
    cfg_bank      <= !bank_current;
    cfg_addr      <= level_address;
    cfg_data      <= quarter_round_saturate(level_sum);
  end

  // sequence and flip
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy          <= 1'b0;
      step          <= 6'd0;
      writing       <= 1'b0;
      write_address <= 5'd0;
      level_valid   <= 1'b0;
      cfg_valid     <= 1'b0;
      flip_request  <= 1'b0;
      mode_current  <= start_mode;
      bank_current  <= 1'b0;
      taps          <= 32'd0;
      tail_energy   <= 16'd0;
      windows       <= 16'd0;
      fallback      <= 1'b0;
    end else begin
      level_valid  <= writing;
      cfg_valid    <= level_valid;
      flip_request <= busy && step == STEP_FLIP;
      fallback     <= fallback && !fallback_clear;
      if (window_end) begin
        busy <= 1'b1;
        step <= 6'd0;
      end else if (busy) begin
        step <= step + 6'd1;
      end
      if (busy && step == STEP_DECIDE) begin
        writing       <= 1'b1;
        write_address <= 5'd0;
        taps          <= {tap[3], tap[2], tap[1], tap[0]};
        tail_energy   <= tail_value;
        windows       <= windows + 16'd1;
        if (below_h0_min) begin
          fallback <= 1'b1;
        end
      end else if (writing) begin
        writing       <= write_address != 5'(TABLE_ENTRIES - 1);
        write_address <= write_address + 5'd1;
      end
      if (busy && step == STEP_FLIP) begin
        busy         <= 1'b0;
        bank_current <= !bank_current;
        mode_current <= mode_next;
      end
    end
  end

  assign flip_bank = bank_current;
  assign flip_mode = mode_current;

endmodule
