module mlse_engine
  import mlse_pkg::*;
(
  input  logic                                                    clk,
  input  logic                                                    rst_n,
  input  logic                                                    test_enable,
  input  logic [SEGMENTS-1:0]                                     segment_write,
  input  logic [SEGMENTS-1:0][SEGMENT_SAMPLES-1:0][SAMPLE_BITS-1:0] segment_data,
  input  logic                                                    block_bank,
  input  logic [1:0]                                              block_mode,
  input  logic [1:0][TABLE_ENTRIES-1:0][TABLE_BITS-1:0]           table_bank,
  output logic                                                    res_valid,
  output logic [DECISION_BITS-1:0]                                res_dec,
  output logic [LAGS*SUM_BITS-1:0]                                res_sum,
  output logic [ENERGY_BITS-1:0]                                  res_energy
);

  logic [6:0] count;
  logic       running;
  logic       start;
  logic       next_bank;
  logic [1:0] next_mode;
  logic       run_bank;
  logic [1:0] run_mode;

  // bank and mode come with the first beat of a block, which writes position 0
  always_ff @(posedge clk) begin
    if (segment_write[0]) begin
      next_bank <= block_bank;
      next_mode <= block_mode;
    end
  end

  // run counter
  // the last beat of the next block may arrive in the cycle that reads
  // position 79, so a start takes precedence over the end of a run
  assign start = segment_write[SEGMENTS-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
    end else if (count == 7'(BLOCK - 1)) begin
      running <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      count <= '0;
      run_bank <= next_bank;
      run_mode <= next_mode;
    end else if (running && (count != 7'(BLOCK - 1))) begin
      count <= count + 7'd1;
    end
  end

  // block buffer
  logic [SEGMENTS-1:0]               segment_clk;
  logic [BLOCK-1:0][SAMPLE_BITS-1:0] buffer;

  for (genvar index = 0; index < SEGMENTS; index++) begin : g_segment
    logic [SEGMENT_SAMPLES-1:0][SAMPLE_BITS-1:0] samples;

    mlse_clock_gate u_gate (
      .clk         (clk),
      .enable      (segment_write[index] || !rst_n),
      .test_enable (test_enable),
      .gated_clk   (segment_clk[index])
    );

    always_ff @(posedge segment_clk[index]) begin
      samples <= segment_data[index];
    end

    assign buffer[SEGMENT_SAMPLES*index +: SEGMENT_SAMPLES] = samples;
  end

  // step flags, one stage each for the read, the branch metrics, the acs
  // and the step after it
  typedef struct packed {
    logic       first;
    logic       last;
    logic       record;
    logic       term;
    logic       term_first;
    logic       energy;
    logic       bank;
    logic [1:0] mode;
  } step_flags_t;

  step_flags_t read_flags;
  step_flags_t metric_flags;
  step_flags_t acs_flags;
  logic        metric_valid;
  logic        acs_valid;
  logic        post_valid;
  logic        post_last;
  logic        post_term;
  logic        post_term_first;
  logic        post_energy;
  logic        post_bank;

  always_comb begin
    read_flags.first = (count == 7'd0);
    read_flags.last = (count == 7'(BLOCK - 1));
    read_flags.record = (count >= 7'(WARMUP));
    read_flags.term = (count >= 7'(2 * WARMUP));
    read_flags.term_first = (count == 7'(2 * WARMUP));
    read_flags.energy = (count >= 7'(2 * WARMUP + 2));
    read_flags.bank = run_bank;
    read_flags.mode = run_mode;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      metric_valid <= 1'b0;
      acs_valid <= 1'b0;
      post_valid <= 1'b0;
    end else begin
      metric_valid <= running;
      acs_valid <= metric_valid;
      post_valid <= acs_valid;
    end
  end

  always_ff @(posedge clk) begin
    metric_flags <= read_flags;
    acs_flags <= metric_flags;
    post_last <= acs_flags.last;
    post_term <= acs_flags.term;
    post_term_first <= acs_flags.term_first;
    post_energy <= acs_flags.energy;
    post_bank <= acs_flags.bank;
  end

  // sample read and branch metrics
  logic                   busy;
  logic                   sample_clk;
  logic [SAMPLE_BITS-1:0] sample;
  logic [SAMPLE_BITS-1:0] read_value;
  logic [3:0][3:0][5:0]   branch_metric;
  logic [1:0][3:0]        tag_next;
  logic [3:0][3:0]        previous_next;

  assign busy = running || metric_valid || acs_valid || post_valid;

  mlse_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (busy || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (sample_clk)
  );

  always_comb begin
    read_value = '0;
    for (int position = 0; position < BLOCK; position++) begin
      if (count == 7'(position)) begin
        read_value = buffer[position];
      end
    end
  end

  always_ff @(posedge sample_clk) begin
    sample <= read_value;
  end

  mlse_branch_metric u_branch_metric (
    .sample        (sample),
    .bank          (metric_flags.bank),
    .table_bank    (table_bank),
    .tag           (tag_next),
    .previous      (previous_next),
    .branch_metric (branch_metric)
  );

  // add-compare-select and survivors
  logic [3:0][3:0] source;
  logic [3:0][1:0] symbol;
  logic [3:0]      best;
  logic [3:0]      slot_enable;
  logic            final_copy;
  logic            recording;
  logic [1:0]      lagged_decision;

  assign final_copy = post_valid && post_last;
  assign recording = acs_valid && acs_flags.record;

  // warm-up steps leave the survivors alone, so slot 0 is free for the copy
  // of the best survivor in the step after the last one
  always_comb begin
    slot_enable[0] = recording || final_copy || !rst_n;
    slot_enable[1] = (recording && (acs_flags.mode != MODE_DFE)) || !rst_n;
    slot_enable[2] = (recording && acs_flags.mode[1]) || !rst_n;
    slot_enable[3] = slot_enable[2];
  end

  mlse_acs u_acs (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .step_valid    (acs_valid),
    .step_first    (acs_flags.first),
    .mode          (acs_flags.mode),
    .pick_valid    (metric_valid),
    .pick_first    (metric_flags.first),
    .tag_next      (tag_next),
    .previous_next (previous_next),
    .branch_metric (branch_metric),
    .final_copy    (final_copy),
    .source        (source),
    .symbol        (symbol),
    .best          (best)
  );

  mlse_survivor u_survivor (
    .clk             (clk),
    .test_enable     (test_enable),
    .slot_enable     (slot_enable),
    .source          (source),
    .symbol          (symbol),
    .best            (best),
    .lagged_decision (lagged_decision),
    .decisions       (res_dec)
  );

  // error correlation
  logic [LAGS-1:0][SUM_BITS-1:0] sums;

  mlse_error_corr u_error_corr (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .shift       (busy),
    .sample      (sample),
    .term_valid  (post_valid && post_term),
    .term_first  (post_term_first),
    .term_energy (post_energy),
    .term_last   (post_last),
    .bank        (post_bank),
    .decision    (lagged_decision),
    .table_bank  (table_bank),
    .done        (res_valid),
    .sums        (sums),
    .energy      (res_energy)
  );

  assign res_sum = sums;

`ifndef SYNTHESIS
  // checks start once the reset has acted, since the power-up state is arbitrary
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // a write takes effect at the end of its cycle, so it may land on the
  // position that the running block reads in that cycle but on no later one
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && running) begin
      for (int index = 0; index < SEGMENTS; index++) begin
        assert (!(segment_write[index] && (count < 7'(SEGMENT_SAMPLES * index + SEGMENT_SAMPLES - 1))))
          else $error("buffer segment %0d written at read position %0d", index, count);
      end
    end
  end

  // clock gating
  // a block is read in the 80 cycles after its last beat is written, a step
  // reaches the add-compare-select two cycles after its read, and the result
  // leaves three cycles after the last step, so five after the last read
  localparam int DRAIN = 5;

  logic [1:0]          check_next_mode;
  logic [3:0][6:0]     check_step;
  logic [3:0][1:0]     check_mode;
  logic [2:0]          check_quiet;
  logic                check_recording;
  logic                check_idle;
  logic [3:0]          slot_active;
  logic [3:0]          slot_open;
  logic [SEGMENTS-1:0] segment_open;
  logic                sample_open;
  logic                delay_open;
  logic                step_open;
  logic                sum_open;
  logic                energy_open;

  for (genvar index = 0; index < SEGMENTS; index++) begin : g_segment_open
    assign segment_open[index] = g_segment[index].u_gate.enable;
  end

  assign slot_open = {u_survivor.g_slot[3].u_gate.enable, u_survivor.g_slot[2].u_gate.enable,
                      u_survivor.g_slot[1].u_gate.enable, u_survivor.g_slot[0].u_gate.enable};
  assign sample_open = u_sample_gate.enable;
  assign delay_open = u_error_corr.u_delay_gate.enable;
  assign step_open = u_acs.u_gate.enable;
  assign sum_open = u_error_corr.u_sum_gate.enable;
  assign energy_open = u_error_corr.u_energy_gate.enable;

  // steps of the read, difference, add-compare-select and following stage,
  // BLOCK where a stage holds none
  always @(posedge clk) begin
    if (segment_write[0]) begin
      check_next_mode <= block_mode;
    end

    if (!rst_n) begin
      check_step <= {4{7'(BLOCK)}};
      check_quiet <= 3'(DRAIN + 1);
    end else begin
      check_step[3:1] <= check_step[2:0];
      check_mode[3:1] <= check_mode[2:0];
      if (segment_write[SEGMENTS-1]) begin
        check_step[0] <= '0;
        check_mode[0] <= check_next_mode;
      end else if (check_step[0] != 7'(BLOCK)) begin
        check_step[0] <= check_step[0] + 7'd1;
      end

      if (check_step[0] != 7'(BLOCK)) begin
        check_quiet <= 3'd1;
      end else if (check_quiet <= 3'(DRAIN)) begin
        check_quiet <= check_quiet + 3'd1;
      end
    end
  end

  always_comb begin
    case (check_mode[2])
      MODE_DFE:     slot_active = 4'b0001;
      MODE_REDUCED: slot_active = 4'b0011;
      default:      slot_active = 4'b1111;
    endcase

    check_recording = (check_step[2] >= 7'(WARMUP)) && (check_step[2] < 7'(BLOCK));
    check_idle = (check_quiet > 3'(DRAIN)) && (check_step[0] == 7'(BLOCK)) && (segment_write == '0);
  end

  // the cycle after the last step is left free for slot 0, which takes the
  // copy of the best survivor there. the drain cycles after the last read are
  // left free for the engine's other gates
  always @(posedge clk) begin
    if (reset_seen && !test_enable) begin
      if (!rst_n) begin
        assert (&{slot_open, segment_open, sample_open, delay_open, step_open, sum_open, energy_open})
          else $error("clock gate closed in reset: slots %b, segments %b, sample %b, delay %b, step %b, sum %b, energy %b",
                      slot_open, segment_open, sample_open, delay_open, step_open, sum_open, energy_open);
      end else begin
        for (int slot = 0; slot < 4; slot++) begin
          if ((slot != 0) || (check_step[3] != 7'(BLOCK - 1))) begin
            assert (slot_open[slot] == (check_recording && slot_active[slot]))
              else $error("survivor slot %0d gate enable %b at step %0d of a mode %0d block", slot,
                          slot_open[slot], check_step[2], check_mode[2]);
          end
        end

        if (check_step[0] != 7'(BLOCK)) begin
          assert (sample_open && delay_open)
            else $error("sample gate %b, delay gate %b at read position %0d", sample_open, delay_open, check_step[0]);
        end

        if (check_idle) begin
          assert (!(|{segment_open, sample_open, delay_open, step_open, sum_open, energy_open}))
            else $error("clock gate open in an idle engine: segments %b, sample %b, delay %b, step %b, sum %b, energy %b",
                        segment_open, sample_open, delay_open, step_open, sum_open, energy_open);
        end
      end
    end
  end
`endif

endmodule
