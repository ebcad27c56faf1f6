module mlse_survivor
  import mlse_pkg::*;
(
  input  logic                     clk,
  input  logic                     test_enable,
  input  logic [3:0]               slot_enable,
  input  logic [3:0][3:0]          source,
  input  logic [3:0][1:0]          symbol,
  input  logic [3:0]               best,
  output logic [1:0]               lagged_decision,
  output logic [DECISION_BITS-1:0] decisions
);

  logic [3:0]                         slot_clk;
  logic [3:0][SURVIVOR-1:0][1:0]      path;
  logic [3:0][SURVIVOR-1:0][1:0]      path_next;
  logic [1:0]                         oldest;
  logic [1:0]                         oldest_next;

  // register exchange
  always_comb begin
    for (int next = 0; next < 4; next++) begin
      path_next[next] = '0;
      for (int slot = 0; slot < 4; slot++) begin
        for (int position = 0; position < SURVIVOR - 1; position++) begin
          path_next[next][position] |= {2{source[next][slot]}} & path[slot][position + 1];
        end
      end
      path_next[next][SURVIVOR-1] = symbol[next];
    end

    oldest_next = '0;
    for (int slot = 0; slot < 4; slot++) begin
      oldest_next |= {2{source[0][slot]}} & path[slot][0];
    end
  end

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    mlse_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_enable[slot]),
      .test_enable (test_enable),
      .gated_clk   (slot_clk[slot])
    );

    // slots 2 and 3 only record in full mode, where the newest symbol of
    // slot j is always j, so that position needs no register
    if (slot < 2) begin : g_full
      logic [SURVIVOR-1:0][1:0] slot_path;

      always_ff @(posedge slot_clk[slot]) begin
        slot_path <= path_next[slot];
      end

      assign path[slot] = slot_path;
    end else begin : g_short
      logic [SURVIVOR-2:0][1:0] slot_path;

      always_ff @(posedge slot_clk[slot]) begin
        slot_path <= path_next[slot][SURVIVOR-2:0];
      end

      assign path[slot] = {2'(slot), slot_path};
    end
  end

  // slot 0 keeps one more symbol, which the copy of the best survivor after
  // the last step shifts out of the path
  always_ff @(posedge slot_clk[0]) begin
    oldest <= oldest_next;
  end

  // decision eight steps behind the newest symbol, for the error correlation
  always_comb begin
    lagged_decision = '0;
    for (int slot = 0; slot < 4; slot++) begin
      lagged_decision |= {2{best[slot]}} & path[slot][DECIDED-1];
    end
  end

  assign decisions = {path[0][DECIDED-2:0], oldest};

endmodule
