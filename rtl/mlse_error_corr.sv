module mlse_error_corr
  import mlse_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic                                          test_enable,
  input  logic                                          shift,
  input  logic [SAMPLE_BITS-1:0]                        sample,
  input  logic                                          term_valid,
  input  logic                                          term_first,
  input  logic                                          term_energy,
  input  logic                                          term_last,
  input  logic                                          bank,
  input  logic [1:0]                                    decision,
  input  logic [1:0][TABLE_ENTRIES-1:0][TABLE_BITS-1:0] table_bank,
  output logic                                          done,
  output logic [LAGS-1:0][SUM_BITS-1:0]                 sums,
  output logic [ENERGY_BITS-1:0]                        energy
);

  localparam int DELAY = 10;

  logic delay_clk;
  logic sum_clk;
  logic energy_clk;

  // sample delay line
  // the block buffer is refilled before the last decisions of a block are
  // known, so the sums take their samples from here
  logic [DELAY-1:0][SAMPLE_BITS-1:0] delayed;

  mlse_clock_gate u_delay_gate (
    .clk         (clk),
    .enable      (shift || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (delay_clk)
  );

  always_ff @(posedge delay_clk) begin
    delayed <= {delayed[DELAY-2:0], sample};
  end

  // lag sums
  // decisions before position 8 count as level 0, so history entries become
  // valid one term at a time after the first term of a block
  logic [2:0][1:0]                history;
  logic [2:1]                     history_valid;
  logic [2:0]                     history_used;
  logic signed [7:0]              sample_value;
  logic [LAGS-1:0][7:0]           product;
  logic [LAGS-1:0][SUM_BITS-1:0]  sums_next;

  mlse_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (term_valid || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (sum_clk)
  );

  // y * lv(d), where d = 0..3 stands for the levels -3, -1, +1, +3
  function automatic logic [7:0] scaled(input logic signed [7:0] value, input logic [1:0] code, input logic used);
    logic signed [7:0] level_value;
    level_value = (code[0] ^ code[1]) ? value : 8'(value + (value <<< 1));
    if (!used) begin
      return 8'd0;
    end
    return code[1] ? level_value : 8'(-level_value);
  endfunction

  always_comb begin
    sample_value = 8'(signed'(delayed[DELAY-1]));
    history_used = term_first ? 3'b000 : {history_valid, 1'b1};
    product[0] = scaled(sample_value, decision, 1'b1);
    for (int lag = 1; lag < LAGS; lag++) begin
      product[lag] = scaled(sample_value, history[lag - 1], history_used[lag - 1]);
    end
    for (int lag = 0; lag < LAGS; lag++) begin
      sums_next[lag] = (term_first ? '0 : sums[lag]) + SUM_BITS'(signed'(product[lag]));
    end
  end

  always_ff @(posedge sum_clk) begin
    sums <= sums_next;
    history <= {history[1:0], decision};
    history_valid <= history_used[1:0];
  end

  // error magnitude
  // e = y - E[d(m-1)][d(m)] - T[d(m-2)] from the bank of the block
  logic [TABLE_ENTRIES-1:0][TABLE_BITS-1:0] entry;
  logic signed [9:0]                        error_value;
  logic [9:0]                               error_size;
  logic [5:0]                               magnitude_next;
  logic [5:0]                               magnitude;

  assign entry = table_bank[bank];

  always_comb begin
    error_value = 10'(signed'(delayed[DELAY-1])) - 10'(signed'(entry[{history[0], decision}])) - 10'(signed'(entry[16 + 32'(history[1])]));
    error_size = error_value[9] ? 10'(-error_value) : 10'(error_value);
    magnitude_next = (error_size > 10'd63) ? 6'd63 : error_size[5:0];
  end

  always_ff @(posedge sum_clk) begin
    magnitude <= magnitude_next;
  end

  // energy
  logic energy_valid;
  logic energy_first;
  logic energy_used;
  logic energy_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      energy_valid <= 1'b0;
      done <= 1'b0;
    end else begin
      energy_valid <= term_valid;
      done <= energy_valid && energy_last;
    end
  end

  always_ff @(posedge clk) begin
    energy_first <= term_first;
    energy_used <= term_energy;
    energy_last <= term_last;
  end

  mlse_clock_gate u_energy_gate (
    .clk         (clk),
    .enable      (energy_valid || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (energy_clk)
  );

  always_ff @(posedge energy_clk) begin
    energy <= (energy_first ? '0 : energy) + (energy_used ? ENERGY_BITS'(magnitude * magnitude) : '0);
  end

endmodule
