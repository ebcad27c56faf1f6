module mlse_tile_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import mlse_pkg::*;

  // a result appears 87 cycles after the block's last beat is on dsp_data: the input stage, 80 read cycles,
  // the branch metric and acs stages, three cycles out of the engine and the output stage
  localparam int RESULT_DELAY = 87;
  localparam int CHANNEL_BLOCKS = 24;
  localparam int ANCHOR_BLOCKS = 8;
  localparam int MAX_BLOCKS = 64;
  localparam int MAX_CYCLES = 12000;
  localparam int MAX_FAILURES = 10;
  localparam int NEVER = -1000;

  typedef enum int {ANCHOR, REFERENCE, REPEAT} kind_t;

  typedef struct {
    int                       cycle;
    logic [DECISION_BITS-1:0] dec;
    logic [LAGS*SUM_BITS-1:0] sum;
    logic [ENERGY_BITS-1:0]   energy;
  } result_t;

  logic                       clk = 1'b0;
  logic                       rst_n = 1'b0;
  logic                       dsp_valid = 1'b0;
  logic [BEAT_BITS-1:0]       dsp_data = '0;
  logic [PHASE_BITS-1:0]      dsp_phase = '0;
  logic                       dsp_bank = 1'b0;
  logic [1:0]                 dsp_mode = '0;
  logic [ENGINES-1:0]         dsp_main = '0;
  logic [ENGINES-1:0]         dsp_other = '0;
  logic                       cfg_valid = 1'b0;
  logic                       cfg_bank = 1'b0;
  logic [TABLE_ADDR_BITS-1:0] cfg_addr = '0;
  logic [TABLE_BITS-1:0]      cfg_data = '0;
  logic [TAP_BITS-1:0]        cfg_h0 = '0;
  logic                       res_valid;
  logic [DECISION_BITS-1:0]   res_dec;
  logic [LAGS*SUM_BITS-1:0]   res_sum;
  logic [ENERGY_BITS-1:0]     res_energy;
  logic [TXB_HALF-1:0]        txb_in = '0;
  logic [TXB_HALF-1:0]        txb_out;

  mlse_tile dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .dsp_valid  (dsp_valid),
    .dsp_data   (dsp_data),
    .dsp_phase  (dsp_phase),
    .dsp_bank   (dsp_bank),
    .dsp_mode   (dsp_mode),
    .dsp_main   (dsp_main),
    .dsp_other  (dsp_other),
    .cfg_valid  (cfg_valid),
    .cfg_bank   (cfg_bank),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .cfg_h0     (cfg_h0),
    .res_valid  (res_valid),
    .res_dec    (res_dec),
    .res_sum    (res_sum),
    .res_energy (res_energy),
    .txb_in     (txb_in),
    .txb_out    (txb_out),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    ('0),
    .scan_out   ()
  );

  real         period_ns = 1.176;
  int          seed = 1;
  logic [31:0] state = 32'h1;
  int          cycle = 0;
  int          failures = 0;
  bit          armed = 1'b0;
  bit          noisy = 1'b0;
  bit          hold_h0 = 1'b1;
  int          reset_cycle = NEVER;
  int          blocks_checked = 0;
  int          blocks_compared = 0;

  function automatic void fail(string text);
    failures++;
    $display("BENCH FAIL %s (cycle %0d, seed %0d)", text, cycle, seed);
    if (failures >= MAX_FAILURES)
      $fatal(1, "BENCH FAIL stopping after %0d failures", failures);
  endfunction

  // random numbers
  function automatic logic [31:0] random_word();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % 32'(limit));
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  // arithmetic of the detection algorithm
  function automatic int level(logic [1:0] code);
    return 2 * int'(code) - 3;
  endfunction

  function automatic int quarter_round(int value);
    return (value + 2) >>> 2;
  endfunction

  function automatic int clamp(int value, int low, int high);
    return (value < low) ? low : (value > high) ? high : value;
  endfunction

  // blocks
  logic [BLOCK-1:0][SAMPLE_BITS-1:0]  block_samples [MAX_BLOCKS];
  logic [DECISION_BITS-1:0]           block_dec [MAX_BLOCKS];
  logic [LAGS*SUM_BITS-1:0]           block_sum [MAX_BLOCKS];
  logic                               block_bank [MAX_BLOCKS];
  logic [1:0]                         block_mode [MAX_BLOCKS];
  int                                 block_last [MAX_BLOCKS];
  logic [DECISION_BITS-1:0]           reference_dec [MAX_BLOCKS];
  logic [LAGS*SUM_BITS-1:0]           reference_sum [MAX_BLOCKS];
  logic [ENERGY_BITS-1:0]             reference_energy [MAX_BLOCKS];
  logic [1:0][TABLE_ENTRIES-1:0][7:0] table_value;
  result_t                            results [$];

  // noise-free samples on the slicer levels of h0, whose decisions are the sent symbols and whose
  // energy is zero in every mode
  task automatic make_anchor(int index, int h0, logic bank, logic [1:0] mode);
    logic [1:0] symbol [BLOCK];
    int         sum;

    for (int position = 0; position < BLOCK; position++) begin
      symbol[position] = 2'(random_below(4));
      block_samples[index][position] = SAMPLE_BITS'(quarter_round(h0 * level(symbol[position])));
    end
    for (int i = 0; i < DECIDED; i++)
      block_dec[index][2*i +: 2] = symbol[WARMUP + i];
    for (int lag = 0; lag < LAGS; lag++) begin
      sum = 0;
      for (int position = WARMUP; position < WARMUP + DECIDED; position++)
        if (position - lag >= WARMUP)
          sum += int'(signed'(block_samples[index][position])) * level(symbol[position - lag]);
      block_sum[index][SUM_BITS*lag +: SUM_BITS] = SUM_BITS'(sum);
    end
    block_bank[index] = bank;
    block_mode[index] = mode;
    block_last[index] = NEVER;
  endtask

  // samples through the channel that the tables of the block's bank describe, with noise
  task automatic make_channel(int index, logic bank, logic [1:0] mode);
    logic [1:0] symbol [BLOCK + 2];
    int         value;

    for (int position = 0; position < BLOCK + 2; position++)
      symbol[position] = 2'(random_below(4));
    for (int position = 0; position < BLOCK; position++) begin
      value = int'(signed'(table_value[bank][4 * symbol[position + 1] + symbol[position + 2]]))
            + int'(signed'(table_value[bank][16 + symbol[position]])) + random_range(-4, 4);
      block_samples[index][position] = SAMPLE_BITS'(clamp(value, -32, 31));
    end
    block_bank[index] = bank;
    block_mode[index] = mode;
    block_last[index] = NEVER;
  endtask

  function automatic logic [TABLE_ENTRIES-1:0][7:0] tap_table(int h0, int h1, int h2);
    logic [TABLE_ENTRIES-1:0][7:0] entries;

    for (int s = 0; s < 4; s++)
      for (int a = 0; a < 4; a++)
        entries[4 * s + a] = 8'(clamp(quarter_round(h0 * level(2'(a)) + h1 * level(2'(s))), -128, 127));
    for (int c = 0; c < 4; c++)
      entries[16 + c] = 8'(clamp(quarter_round(h2 * level(2'(c))), -128, 127));
    return entries;
  endfunction

  function automatic int random_h0();
    return random_range(8, 40) * (random_below(2) ? -1 : 1);
  endfunction

  // clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // one cycle: check the outputs, then drive idle inputs. noisy idle inputs carry random values on
  // every field that the interface leaves without meaning in that cycle
  task automatic tick();
    @(negedge clk);
    cycle++;

    if (armed) begin
      if (txb_out !== txb_in)
        fail("txb_out is not txb_in of the cycle before");
      if (res_valid === 1'b1) begin
        results.push_back('{cycle, res_dec, res_sum, res_energy});
      end else if (res_valid !== 1'b0) begin
        fail($sformatf("res_valid is %b", res_valid));
      end else if (res_dec !== '0 || res_sum !== '0 || res_energy !== '0) begin
        fail("res_dec, res_sum or res_energy is not zero without a result");
      end
    end

    for (int word = 0; word < TXB_HALF / 32; word++)
      txb_in[32*word +: 32] = random_word();

    dsp_valid = 1'b0;
    dsp_main = '0;
    dsp_other = '0;
    cfg_valid = 1'b0;
    if (noisy) begin
      for (int word = 0; word < BEAT_BITS / 32; word++)
        dsp_data[32*word +: 32] = random_word();
      dsp_phase = PHASE_BITS'(random_below(PHASES));
      dsp_bank = 1'(random_below(2));
      dsp_mode = 2'(random_below(4));
      cfg_bank = 1'(random_below(2));
      cfg_addr = TABLE_ADDR_BITS'(random_below(32));
      cfg_data = TABLE_BITS'(random_word());
      if (!hold_h0)
        cfg_h0 = TAP_BITS'(random_word());
    end else begin
      dsp_data = '0;
    end
  endtask

  // core reset of the given length, with the slicer h0 held from its start to four cycles after it
  task automatic core_reset(int length, int h0);
    hold_h0 = 1'b1;
    noisy = 1'b0;
    for (int i = 0; i < length; i++) begin
      tick();
      if (i == 0)
        reset_cycle = cycle;
      if (i == 2)
        armed = 1'b1;
      rst_n = 1'b0;
      cfg_h0 = TAP_BITS'(h0);
    end
    tick();
    rst_n = 1'b1;
    repeat (4) tick();
    hold_h0 = 1'b0;
  endtask

  // table writes in address order, bank 0 first
  task automatic write_in_order(bit [1:0] banks);
    for (int bank = 0; bank < 2; bank++) begin
      if (!banks[bank])
        continue;
      for (int entry = 0; entry < TABLE_ENTRIES; entry++) begin
        tick();
        cfg_valid = 1'b1;
        cfg_bank = 1'(bank);
        cfg_addr = TABLE_ADDR_BITS'(entry);
        cfg_data = table_value[bank][entry];
      end
    end
    tick();
  endtask

  // the same contents after random writes, in a shuffled order with both banks mixed and idle cycles
  // between. each bank ends on an entry other than the last, with a value unlike the last entry's, so
  // that a write which also lands on the last entry shows in the results
  task automatic write_shuffled(bit [1:0] banks);
    int order [2 * TABLE_ENTRIES];
    int count;
    int swap;
    int other;

    count = 0;
    for (int bank = 0; bank < 2; bank++)
      if (banks[bank])
        for (int entry = 0; entry < TABLE_ENTRIES; entry++)
          order[count++] = TABLE_ENTRIES * bank + entry;
    for (int i = count - 1; i > 0; i--) begin
      swap = random_below(i + 1);
      other = order[i];
      order[i] = order[swap];
      order[swap] = other;
    end

    for (int bank = 0; bank < 2; bank++) begin
      int last;
      last = -1;
      for (int i = 0; i < count; i++)
        if (order[i] / TABLE_ENTRIES == bank)
          last = i;
      if (last < 0)
        continue;
      for (int i = 0; i < last; i++) begin
        int entry;
        entry = order[i] % TABLE_ENTRIES;
        if (order[i] / TABLE_ENTRIES == bank && entry != TABLE_ENTRIES - 1
            && table_value[bank][entry] != table_value[bank][TABLE_ENTRIES - 1]) begin
          other = order[last];
          order[last] = order[i];
          order[i] = other;
          break;
        end
      end
    end

    for (int i = 0; i < 16; i++) begin
      tick();
      cfg_valid = 1'b1;
      cfg_bank = banks[1] && (!banks[0] || random_below(2)) ? 1'b1 : 1'b0;
      cfg_addr = TABLE_ADDR_BITS'(random_below(TABLE_ENTRIES));
      cfg_data = TABLE_BITS'(random_word());
    end
    for (int i = 0; i < count; i++) begin
      while (random_below(4) == 0)
        tick();
      tick();
      cfg_valid = 1'b1;
      cfg_bank = 1'(order[i] / TABLE_ENTRIES);
      cfg_addr = TABLE_ADDR_BITS'(order[i] % TABLE_ENTRIES);
      cfg_data = table_value[order[i] / TABLE_ENTRIES][order[i] % TABLE_ENTRIES];
    end
    tick();
  endtask

  // beats of blocks first to first + count - 1 in the stream order of the interface. each beat waits
  // until every engine that it writes reads at or beyond the last position that it touches, and noisy
  // passes add random gaps. a pass sends nothing from the cycle stop_cycle on, when that is positive
  int engine_last [ENGINES];
  int engine_of [ENGINES];

  // cycles after the engine's last beat from which a beat of this phase may write its next block
  function automatic int reach(int phase);
    case (phase)
      0: return 32;
      1: return 64;
      3: return 48;
      default: return 80;
    endcase
  endfunction

  task automatic send(int first, int count, int gap_percent, int stop_cycle);
    int ready;

    for (int i = 0; i < ENGINES; i++)
      engine_of[i] = i;
    for (int i = ENGINES - 1; i > 0; i--) begin
      int swap;
      int other;
      swap = random_below(i + 1);
      other = engine_of[i];
      engine_of[i] = engine_of[swap];
      engine_of[swap] = other;
    end

    for (int beat = 0; beat < count / 2 * PHASES; beat++) begin
      int phase;
      int even;
      int odd;
      int main;
      int main_engine;
      int odd_engine;

      phase = beat % PHASES;
      even = first + 2 * (beat / PHASES);
      odd = even + 1;
      main = (phase <= 2) ? even : odd;
      main_engine = engine_of[(main - first) % ENGINES];
      odd_engine = engine_of[(odd - first) % ENGINES];
      ready = engine_last[main_engine] + reach(phase);
      if (phase == 2 && engine_last[odd_engine] + 16 > ready)
        ready = engine_last[odd_engine] + 16;

      tick();
      while (cycle < ready || random_below(100) < gap_percent)
        tick();
      if (stop_cycle > 0 && cycle >= stop_cycle)
        return;

      dsp_valid = 1'b1;
      dsp_phase = PHASE_BITS'(phase);
      dsp_main = ENGINES'(1) << main_engine;
      dsp_other = (phase == 2) ? ENGINES'(1) << odd_engine : '0;
      case (phase)
        0: dsp_data = block_samples[even][31:0];
        1: dsp_data = block_samples[even][63:32];
        2: dsp_data = {block_samples[odd][15:0], block_samples[even][79:64]};
        3: dsp_data = block_samples[odd][47:16];
        default: dsp_data = block_samples[odd][79:48];
      endcase
      if (phase == 0 || phase == 2 || !noisy) begin
        dsp_bank = block_bank[(phase == 2) ? odd : main];
        dsp_mode = block_mode[(phase == 2) ? odd : main];
      end

      if (phase == 2 || phase == 4) begin
        engine_last[main_engine] = cycle;
        block_last[main] = cycle;
      end
    end
    tick();
  endtask

  task automatic drain(int first, int count);
    int due;

    due = 0;
    for (int index = first; index < first + count; index++)
      if (block_last[index] + RESULT_DELAY > due)
        due = block_last[index] + RESULT_DELAY;
    while (cycle < due + 4)
      tick();
  endtask

  // results in block order, each in the cycle that its last beat fixes
  task automatic check_pass(int first, int count, kind_t kind, string name);
    result_t result;

    for (int index = first; index < first + count; index++) begin
      if (results.size() == 0) begin
        fail($sformatf("%s: no result for block %0d", name, index - first));
        return;
      end
      result = results.pop_front();
      if (result.cycle != block_last[index] + RESULT_DELAY) begin
        fail($sformatf("%s: result of block %0d in cycle %0d, expected %0d", name, index - first,
                       result.cycle, block_last[index] + RESULT_DELAY));
        return;
      end
      case (kind)
        ANCHOR: begin
          if (result.dec !== block_dec[index])
            fail($sformatf("%s: block %0d (mode %0d, bank %0d) decides %h, sent %h", name, index - first,
                           block_mode[index], block_bank[index], result.dec, block_dec[index]));
          if (result.sum !== block_sum[index])
            fail($sformatf("%s: block %0d sums %h, expected %h", name, index - first, result.sum,
                           block_sum[index]));
          if (result.energy !== '0)
            fail($sformatf("%s: block %0d energy %0d, expected 0", name, index - first, result.energy));
          blocks_checked++;
        end
        REFERENCE: begin
          reference_dec[index] = result.dec;
          reference_sum[index] = result.sum;
          reference_energy[index] = result.energy;
        end
        default: begin
          if (result.dec !== reference_dec[index] || result.sum !== reference_sum[index]
              || result.energy !== reference_energy[index])
            fail($sformatf("%s: block %0d (mode %0d, bank %0d) gives %h %h %h, before %h %h %h", name,
                           index - first, block_mode[index], block_bank[index], result.dec, result.sum,
                           result.energy, reference_dec[index], reference_sum[index],
                           reference_energy[index]));
          blocks_compared++;
        end
      endcase
    end
    if (results.size() != 0) begin
      fail($sformatf("%s: %0d results more than blocks, the first in cycle %0d", name, results.size(),
                     results[0].cycle));
      results.delete();
    end
  endtask

  // a result due at least two cycles after rst_n falls at the port is lost, one due before that cycle
  // is output, and one due in that cycle or the next may be either
  task automatic check_cut_pass(int first, int count, string name);
    result_t result;

    for (int index = first; index < first + count; index++) begin
      int due;
      if (block_last[index] == NEVER)
        continue;
      due = block_last[index] + RESULT_DELAY;
      if (results.size() != 0 && results[0].cycle == due) begin
        result = results.pop_front();
        if (due >= reset_cycle + 2)
          fail($sformatf("%s: result of block %0d in cycle %0d, after the reset in cycle %0d", name,
                         index - first, due, reset_cycle));
        if (result.dec !== reference_dec[index] || result.sum !== reference_sum[index]
            || result.energy !== reference_energy[index])
          fail($sformatf("%s: block %0d differs from its earlier result", name, index - first));
        blocks_compared++;
      end else if (due < reset_cycle) begin
        fail($sformatf("%s: no result for block %0d in cycle %0d", name, index - first, due));
      end
    end
    if (results.size() != 0) begin
      fail($sformatf("%s: %0d unexpected results, the first in cycle %0d", name, results.size(),
                     results[0].cycle));
      results.delete();
    end
  endtask

  initial begin : run
    logic [TABLE_ENTRIES-1:0][7:0] channel_table;
    int  h0;
    int  anchor;
    int  channel;
    int  second_anchor;

    if ($value$plusargs("seed=%d", seed))
      state = 32'(seed) * 32'h9e3779b1 ^ 32'h2545f491;
    if (state == '0)
      state = 32'h1;
    for (int engine = 0; engine < ENGINES; engine++)
      engine_last[engine] = NEVER;
    anchor = 0;
    channel = ANCHOR_BLOCKS;
    second_anchor = channel + CHANNEL_BLOCKS;

    // reset tables
    h0 = random_h0();
    core_reset(16, h0);
    for (int i = 0; i < ANCHOR_BLOCKS; i++)
      make_anchor(anchor + i, h0, 1'(random_below(2)), 2'(random_below(4)));
    noisy = 1'b1;
    send(anchor, ANCHOR_BLOCKS, 20, 0);
    drain(anchor, ANCHOR_BLOCKS);
    check_pass(anchor, ANCHOR_BLOCKS, ANCHOR, "reset tables");

    // tables of two channels, written in address order
    table_value[0] = tap_table(random_range(20, 40), random_range(-16, 16), random_range(-12, 12));
    table_value[1] = tap_table(random_range(20, 40), random_range(-16, 16), random_range(-12, 12));
    noisy = 1'b0;
    write_in_order(2'b11);
    for (int i = 0; i < CHANNEL_BLOCKS; i++)
      make_channel(channel + i, 1'(random_below(2)), 2'(random_below(4)));
    send(channel, CHANNEL_BLOCKS, 0, 0);
    drain(channel, CHANNEL_BLOCKS);
    check_pass(channel, CHANNEL_BLOCKS, REFERENCE, "tables in order");

    // the same tables written shuffled, and the same blocks on other engines and with noisy idle fields
    noisy = 1'b1;
    write_shuffled(2'b11);
    send(channel, CHANNEL_BLOCKS, 30, 0);
    drain(channel, CHANNEL_BLOCKS);
    check_pass(channel, CHANNEL_BLOCKS, REPEAT, "tables shuffled");

    // slicer table written into bank 1 alone
    channel_table = table_value[1];
    h0 = random_h0();
    table_value[1] = tap_table(h0, 0, 0);
    write_shuffled(2'b10);
    for (int i = 0; i < ANCHOR_BLOCKS; i++)
      make_anchor(second_anchor + i, h0, 1'b1, 2'(random_below(4)));
    send(second_anchor, ANCHOR_BLOCKS, 20, 0);
    drain(second_anchor, ANCHOR_BLOCKS);
    check_pass(second_anchor, ANCHOR_BLOCKS, ANCHOR, "written slicer table");

    // core reset in the middle of the channel blocks, then the new reset tables
    for (int i = 0; i < CHANNEL_BLOCKS; i++)
      block_last[channel + i] = NEVER;
    table_value[1] = channel_table;
    write_shuffled(2'b10);
    send(channel, CHANNEL_BLOCKS, 10, cycle + random_range(150, 400));
    h0 = random_h0();
    core_reset(random_range(8, 12), h0);
    for (int engine = 0; engine < ENGINES; engine++)
      engine_last[engine] = NEVER;
    repeat (RESULT_DELAY + 4) tick();
    check_cut_pass(channel, CHANNEL_BLOCKS, "reset in traffic");
    for (int i = 0; i < ANCHOR_BLOCKS; i++)
      make_anchor(anchor + i, h0, 1'(random_below(2)), 2'(random_below(4)));
    noisy = 1'b1;
    send(anchor, ANCHOR_BLOCKS, 20, 0);
    drain(anchor, ANCHOR_BLOCKS);
    check_pass(anchor, ANCHOR_BLOCKS, ANCHOR, "tables after the second reset");

    $display("checked %0d blocks against sent symbols and compared %0d with earlier results in %0d cycles",
             blocks_checked, blocks_compared, cycle);
    if (failures == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $fatal(1, "BENCH FAIL %0d failures", failures);
    end
  end

  // watchdog
  initial begin
    real watchdog_period;

    if (!$value$plusargs("period_ns=%f", watchdog_period))
      watchdog_period = 1.176;
    #(MAX_CYCLES * watchdog_period);
    $display("BENCH FAIL watchdog after %0d cycles", cycle);
    $fatal(1, "watchdog");
  end

endmodule
