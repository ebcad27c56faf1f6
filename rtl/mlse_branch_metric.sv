module mlse_branch_metric
  import mlse_pkg::*;
(
  input  logic [SAMPLE_BITS-1:0]                        sample,
  input  logic                                          bank,
  input  logic [1:0][TABLE_ENTRIES-1:0][TABLE_BITS-1:0] table_bank,
  input  logic [1:0][3:0]                               tag,
  input  logic [3:0][3:0]                               previous,
  output logic [3:0][3:0][5:0]                          branch_metric
);

  logic [TABLE_ENTRIES-1:0][TABLE_BITS-1:0] entry;
  logic [3:0][3:0][8:0]                     level_distance;

  assign entry = table_bank[bank];

  // y - E[s][a] does not depend on a survivor
  always_comb begin
    for (int state = 0; state < 4; state++) begin
      for (int symbol = 0; symbol < 4; symbol++) begin
        level_distance[state][symbol] = 9'(signed'(sample)) - 9'(signed'(entry[4 * state + symbol]));
      end
    end
  end

  // per slot: pick y - E[t][a] by tag and T[c] by the previous symbol, then
  // BM = min(|y - E[t][a] - T[c]|, 63)
  // slots 2 and 3 only run in full mode, where their tag is the slot itself
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      logic [7:0] term;
      term = '0;
      for (int code = 0; code < 4; code++) begin
        term |= {8{previous[slot][code]}} & entry[16 + code];
      end
      for (int symbol = 0; symbol < 4; symbol++) begin
        logic        [8:0] picked;
        logic signed [9:0] distance;
        logic        [9:0] magnitude;
        if (slot < 2) begin
          picked = '0;
          for (int state = 0; state < 4; state++) begin
            picked |= {9{tag[slot % 2][state]}} & level_distance[state][symbol];
          end
        end else begin
          picked = level_distance[slot][symbol];
        end
        distance = 10'(signed'(picked)) - 10'(signed'(term));
        magnitude = distance[9] ? 10'(-distance) : 10'(distance);
        branch_metric[slot][symbol] = (magnitude > 10'd63) ? 6'd63 : magnitude[5:0];
      end
    end
  end

endmodule
