module mlse_acs
  import mlse_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,
  input  logic                 step_valid,
  input  logic                 step_first,
  input  logic [1:0]           mode,
  input  logic                 pick_valid,
  input  logic                 pick_first,
  output logic [1:0][3:0]      tag_next,
  output logic [3:0][3:0]      previous_next,
  input  logic [3:0][3:0][5:0] branch_metric,
  input  logic                 final_copy,
  output logic [3:0][3:0]      source,
  output logic [3:0][1:0]      symbol,
  output logic [3:0]           best
);

  // picked[j][a] = BM[t[j]][a][c[j]] of the step in progress, formed from the
  // next sample at the end of the step before
  logic [3:0][3:0][5:0] picked;
  logic [1:0][3:0]      tag;
  logic [3:0][7:0]      metric;
  logic [1:0]           metric_mode;

  logic full_mode;
  logic reduced_mode;
  logic dfe_mode;

  assign full_mode = mode[1];
  assign reduced_mode = (mode == MODE_REDUCED);
  assign dfe_mode = (mode == MODE_DFE);

  // x better than y in the modulo-256 order
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic better(input logic [7:0] x, input logic [7:0] y);
    logic [7:0] difference;
    difference = x - y;
    return difference[7];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // candidates
  logic [3:0][7:0]      metric_start;
  logic [3:0][3:0][7:0] candidate;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      metric_start[slot] = step_first ? 8'd0 : metric[slot];
      for (int state = 0; state < 4; state++) begin
        candidate[slot][state] = metric_start[slot] + {2'b00, picked[slot][state]};
      end
    end
  end

  // full mode: best of four predecessors per state
  logic [3:0][3:0] full_winner;

  always_comb begin
    for (int state = 0; state < 4; state++) begin
      for (int slot = 0; slot < 4; slot++) begin
        full_winner[state][slot] = 1'b1;
        for (int other = 0; other < 4; other++) begin
          if (other < slot) begin
            full_winner[state][slot] &= better(candidate[slot][state], candidate[other][state]);
          end
          if (other > slot) begin
            full_winner[state][slot] &= !better(candidate[other][state], candidate[slot][state]);
          end
        end
      end
    end
  end

  // reduced and dfe-aided modes: eight candidates in the order 2 * state + slot
  // behind[q][r]: candidate r is placed before candidate q, ties to the lower index
  // two candidates of one slot differ by their branch metrics alone
  logic [7:0][7:0] behind;
  logic [7:0]      first_place;
  logic [7:0]      second_place;
  logic [3:0]      dfe_winner;

  always_comb begin
    for (int q = 0; q < 8; q++) begin
      for (int r = 0; r < 8; r++) begin
        if (r == q) begin
          behind[q][r] = 1'b0;
        end else if (q % 2 == r % 2) begin
          if (r < q) begin
            behind[q][r] = picked[r % 2][r / 2] <= picked[q % 2][q / 2];
          end else begin
            behind[q][r] = picked[r % 2][r / 2] < picked[q % 2][q / 2];
          end
        end else if (r < q) begin
          behind[q][r] = !better(candidate[q % 2][q / 2], candidate[r % 2][r / 2]);
        end else begin
          behind[q][r] = better(candidate[r % 2][r / 2], candidate[q % 2][q / 2]);
        end
      end
    end

    for (int q = 0; q < 8; q++) begin
      logic [3:0] state_ahead;
      logic       wins_state;
      first_place[q] = ~|behind[q];
      wins_state = !behind[q][q ^ 1];
      for (int state = 0; state < 4; state++) begin
        state_ahead[state] = (state != q / 2) && (behind[q][2 * state] || behind[q][2 * state + 1]);
      end
      second_place[q] = wins_state && ($countones(state_ahead) == 1);
    end

    for (int state = 0; state < 4; state++) begin
      dfe_winner[state] = 1'b1;
      for (int other = 0; other < 4; other++) begin
        if (other != state) begin
          dfe_winner[state] &= !behind[2 * state][2 * other];
        end
      end
    end
  end

  // new slot n takes candidate (slot, state)
  logic [3:0][3:0][3:0] take;

  always_comb begin
    for (int next = 0; next < 4; next++) begin
      for (int slot = 0; slot < 4; slot++) begin
        for (int state = 0; state < 4; state++) begin
          take[next][slot][state] = full_mode && (state == next) && full_winner[state][slot];
        end
      end
    end
    for (int state = 0; state < 4; state++) begin
      take[0][0][state] |= reduced_mode && first_place[2 * state];
      take[0][1][state] |= reduced_mode && first_place[2 * state + 1];
      take[1][0][state] |= reduced_mode && second_place[2 * state];
      take[1][1][state] |= reduced_mode && second_place[2 * state + 1];
      take[0][0][state] |= dfe_mode && dfe_winner[state];
    end
  end

  // next slot contents
  logic [3:0][7:0] metric_next;
  logic [3:0][3:0] acs_source;
  logic [1:0][3:0] new_state;
  logic [3:0][3:0] new_previous;

  always_comb begin
    for (int next = 0; next < 4; next++) begin
      metric_next[next] = '0;
      for (int slot = 0; slot < 4; slot++) begin
        acs_source[next][slot] = |take[next][slot];
        for (int state = 0; state < 4; state++) begin
          metric_next[next] |= {8{take[next][slot][state]}} & candidate[slot][state];
        end
      end
    end

    // in full mode slot j holds state j, so the previous symbol is the source slot
    for (int next = 0; next < 4; next++) begin
      for (int state = 0; state < 4; state++) begin
        if (full_mode || next > 1) begin
          new_previous[next][state] = acs_source[next][state];
        end else begin
          new_previous[next][state] = |{acs_source[next][0] && tag[0][state], acs_source[next][1] && tag[1][state]};
        end
      end
    end

    for (int next = 0; next < 2; next++) begin
      for (int state = 0; state < 4; state++) begin
        new_state[next][state] = full_mode ? (state == next) : (|{take[next][0][state], take[next][1][state]});
      end
    end

    for (int next = 0; next < 4; next++) begin
      symbol[next] = next[1:0];
    end
    for (int next = 0; next < 2; next++) begin
      if (!full_mode) begin
        symbol[next] = {new_state[next][3] | new_state[next][2], new_state[next][3] | new_state[next][1]};
      end
    end
  end

  // tag and previous symbol of each slot for the next step
  // a step 0 starts from t[j] = c[j] = j, whatever the step before left
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      if (pick_first) begin
        previous_next[slot] = 4'(1 << slot);
      end else begin
        previous_next[slot] = new_previous[slot];
      end
    end
    for (int slot = 0; slot < 2; slot++) begin
      if (pick_first) begin
        tag_next[slot] = 4'(1 << slot);
      end else begin
        tag_next[slot] = new_state[slot];
      end
    end
  end

  // best active slot of the last step, ties to the lower slot
  logic [3:0] active;

  always_comb begin
    active[0] = 1'b1;
    active[1] = metric_mode != MODE_DFE;
    active[2] = metric_mode[1];
    active[3] = metric_mode[1];
    for (int slot = 0; slot < 4; slot++) begin
      best[slot] = active[slot];
      for (int other = 0; other < 4; other++) begin
        if (other < slot) begin
          best[slot] &= !active[other] || better(metric[slot], metric[other]);
        end
        if (other > slot) begin
          best[slot] &= !active[other] || !better(metric[other], metric[slot]);
        end
      end
    end
  end

  // the copy after the last step shifts the best survivor into slot 0
  always_comb begin
    source = acs_source;
    source[0] = final_copy ? best : acs_source[0];
  end

  // state registers
  // the metrics of the last step must stay until the cycle after it, where
  // the best slot is taken, so nothing else returns them to 0
  logic step_clk;

  mlse_clock_gate u_gate (
    .clk         (clk),
    .enable      (step_valid || pick_valid || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk) begin
    picked <= branch_metric;
    tag <= tag_next;
    metric <= metric_next;
    metric_mode <= mode;
  end

endmodule
