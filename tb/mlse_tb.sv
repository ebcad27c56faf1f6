module mlse_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_CYCLES = 16384;
  localparam int MAX_BEATS = 8192;
  localparam int HISTORY = 16;
  localparam int CHECK_FROM = 32;
  localparam int MAX_FAILURES = 10;
  localparam int APB_TIMEOUT = 400;
  localparam real PCLK_NS = 10.0;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         pclk = 1'b0;
  logic         presetn = 1'b0;
  logic [191:0] smp_data = '0;
  logic         smp_valid = 1'b0;
  logic [63:0]  dec_data;
  logic         dec_valid;
  logic [511:0] txb_in = '0;
  logic [511:0] txb_out;
  logic [11:0]  apb_addr = '0;
  logic         apb_sel = 1'b0;
  logic         apb_enable = 1'b0;
  logic         apb_write = 1'b0;
  logic [31:0]  apb_wdata = '0;
  logic [31:0]  apb_rdata;
  logic         apb_ready;
  logic         apb_slverr;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [339:0] scan_in = '0;
  logic [339:0] scan_out;

  mlse_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .smp_data   (smp_data),
    .smp_valid  (smp_valid),
    .dec_data   (dec_data),
    .dec_valid  (dec_valid),
    .txb_in     (txb_in),
    .txb_out    (txb_out),
    .apb_addr   (apb_addr),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_wdata  (apb_wdata),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  real    period_ns;
  string  test;
  string  folder;
  int     cycles = 0;
  int     txb_delay = 0;
  int     sent_symbols = 0;
  int     sent_checked = 0;
  int     cycle = 0;
  int     failures = 0;
  bit     loaded = 1'b0;
  bit     apb_done = 1'b0;
  int     apb_count = 0;
  bit     verbose = 1'b0;

  logic [195:0] stim [MAX_CYCLES];
  logic [223:0] expected [MAX_BEATS];
  int           beat_count = 0;
  int           next_beat = 0;

  logic [511:0] txb_history [HISTORY];
  int           random_cycles = 0;
  logic [15:0]  latency_match = '1;
  int           window_cycles = 0;
  int           window_beats = 0;

  function automatic void fail(string text);
    failures++;
    $display("BENCH FAIL %s (cycle %0d, run %s)", text, cycle, test);
    if (failures >= MAX_FAILURES && !verbose)
      $fatal(1, "BENCH FAIL stopping after %0d failures", failures);
  endfunction

  // clocks
  bit clock_hold = 1'b0;
  bit clock_stopped = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    forever begin
      #(period_ns / 2.0) clk = ~clk;
      if (!clk && clock_hold) begin
        clock_stopped = 1'b1;
        wait (!clock_hold);
        clock_stopped = 1'b0;
      end
    end
  end

  initial begin
    #3.3;
    forever #(PCLK_NS / 2.0) pclk = ~pclk;
  end

  // vectors
  task automatic load();
    int    fd;
    string line;

    if (!$value$plusargs("test=%s", test)) begin
      $display("BENCH FAIL no +test=NAME given");
      $fatal(1, "no test");
    end
    if (!$value$plusargs("cases=%s", folder))
      folder = "tests/cases";
    folder = {folder, "/", test, "/"};
    verbose = $test$plusargs("verbose");

    fd = $fopen({folder, "run.txt"}, "r");
    if (fd == 0) begin
      $display("BENCH FAIL cannot open %srun.txt", folder);
      $fatal(1, "no vectors");
    end
    void'($fgets(line, fd));
    if ($fscanf(fd, "cycles %d\n", cycles) != 1 || $fscanf(fd, "txb_delay %d\n", txb_delay) != 1
        || $fscanf(fd, "sent_symbols %d\n", sent_symbols) != 1
        || cycles > MAX_CYCLES || txb_delay >= HISTORY) begin
      $display("BENCH FAIL bad %srun.txt", folder);
      $fatal(1, "bad vectors");
    end
    $fclose(fd);

    $readmemh({folder, "stim.hex"}, stim, 0, cycles - 1);
    $readmemh({folder, "dec.hex"}, expected);
    beat_count = 0;
    while (beat_count < MAX_BEATS && expected[beat_count][223:192] != 32'hffffffff)
      beat_count++;
    if (beat_count == MAX_BEATS) begin
      $display("BENCH FAIL %sdec.hex has no end mark", folder);
      $fatal(1, "bad vectors");
    end
    loaded = 1'b1;
  endtask

  // inputs of one cycle
  task automatic drive(int index);
    logic [195:0] word;

    word = stim[index];
    smp_data = word[191:0];
    smp_valid = word[192];
    rst_n = word[193];
    if (word[194]) begin
      txb_in = ~txb_in;
      random_cycles = 0;
    end else begin
      for (int i = 0; i < 16; i++)
        txb_in[32*i +: 32] = $urandom;
      random_cycles++;
    end
    txb_history[index % HISTORY] = txb_in;
  endtask

  // outputs of one cycle
  task automatic check(int index);
    logic [63:0] want;
    logic [63:0] sent;
    logic [63:0] mask;

    if (verbose && dec_valid === 1'b1)
      $display("dec %0d %h", index, dec_data);
    if (index >= CHECK_FROM) begin
      if (next_beat < beat_count && expected[next_beat][223:192] == index) begin
        sent = expected[next_beat][191:128];
        mask = expected[next_beat][127:64];
        want = expected[next_beat][63:0];
        if (dec_valid !== 1'b1) begin
          fail($sformatf("decision beat %0d missing, expected %h", next_beat, want));
        end else begin
          if (dec_data !== want)
            fail($sformatf("decision beat %0d is %h, expected %h (symbols differ in %h)",
                           next_beat, dec_data, want, dec_data ^ want));
          if (((dec_data ^ sent) & mask) != '0)
            fail($sformatf("decision beat %0d is %h, the sent symbols %h (differ in %h)",
                           next_beat, dec_data, sent, (dec_data ^ sent) & mask));
          sent_checked += $countones(mask) / 2;
        end
        next_beat++;
      end else if (dec_valid !== 1'b0) begin
        fail($sformatf("dec_valid is %b with no decision beat due", dec_valid));
      end
    end

    if (stim[index][195]) begin
      window_cycles++;
      if (dec_valid === 1'b1)
        window_beats++;
    end

    if (index > txb_delay && txb_out !== txb_history[(index - txb_delay) % HISTORY])
      fail($sformatf("txb_out is not txb_in of %0d cycles before", txb_delay));

    if (random_cycles >= HISTORY - 1) begin
      latency_match[0] = 1'b0;
      for (int delay = 1; delay < HISTORY; delay++)
        if (txb_out !== txb_history[(index - delay + HISTORY) % HISTORY])
          latency_match[delay] = 1'b0;
    end
  endtask

  initial begin : core_side
    load();
    drive(0);
    for (int index = 1; index < cycles; index++) begin
      @(negedge clk);
      cycle = index;
      check(index);
      drive(index);
    end
    @(negedge clk);
    cycle = cycles;
    conclude();
  end

  // apb master
  bit aligned = 1'b0;

  // with hold > 0, clk is stopped low before the setup phase and restarted after hold pclk
  // cycles of the access phase. no clk edge can take the value meanwhile, so a write that
  // completes then has not reached the clk side
  task automatic access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                        input bit cut, input int hold, output logic [31:0] rdata,
                        output logic slverr, output bit completed);
    int waited;

    if (hold > 0) begin
      clock_hold = 1'b1;
      wait (clock_stopped);
    end
    if (!aligned)
      @(negedge pclk);
    aligned = 1'b0;
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = addr;
    apb_wdata = wdata;
    @(negedge pclk);
    apb_enable = 1'b1;
    completed = 1'b0;
    waited = 0;
    forever begin
      #(PCLK_NS / 2.0 - 1.0);
      if (apb_ready === 1'b1) begin
        if (clock_stopped)
          fail($sformatf("APB write to %h completes while clk is stopped", addr));
        completed = 1'b1;
        break;
      end
      if (cut)
        break;
      waited++;
      if (waited >= hold)
        clock_hold = 1'b0;
      if (waited > APB_TIMEOUT) begin
        fail($sformatf("APB access to %h never completes", addr));
        break;
      end
      @(negedge pclk);
    end
    clock_hold = 1'b0;
    rdata = apb_rdata;
    slverr = apb_slverr;
    @(negedge pclk);
    if (!cut) begin
      apb_sel = 1'b0;
      apb_enable = 1'b0;
    end
    aligned = 1'b1;
  endtask

  // a read is offered throughout the reset. it may still complete at the two rising edges that
  // the reset synchroniser takes to act, and never after them
  task automatic apb_reset(int length);
    if (!aligned)
      @(negedge pclk);
    presetn = 1'b0;
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_addr = 12'h004;
    for (int i = 0; i < length; i++) begin
      #(PCLK_NS / 2.0 - 1.0);
      if (i >= 2 && apb_ready !== 1'b0)
        fail($sformatf("apb_ready is %b while presetn is low", apb_ready));
      @(negedge pclk);
      apb_enable = 1'b1;
    end
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    presetn = 1'b1;
    aligned = 1'b1;
  endtask

  initial begin : apb_side
    int          fd;
    string       line;
    int          start, deadline, kind, length;
    logic [11:0] addr;
    logic [31:0] wdata, want, mask, rdata;
    logic        err, slverr;
    bit          completed;

    wait (loaded);
    repeat (4) @(negedge pclk);
    presetn = 1'b1;

    fd = $fopen({folder, "apb.txt"}, "r");
    if (fd == 0) begin
      fail("cannot open apb.txt");
    end else begin
      void'($fgets(line, fd));
      while ($fscanf(fd, "%h %h %h %h %h %h %h %h %h\n", start, deadline, kind, addr, wdata,
                     want, mask, err, length) == 9) begin
        if (cycle < start) begin
          wait (cycle >= start);
          aligned = 1'b0;
        end
        case (kind)
          0: begin
            access(1'b0, addr, 32'h0, 1'b0, 0, rdata, slverr, completed);
            if (completed && ((rdata ^ want) & mask) != 0)
              fail($sformatf("APB read of %h gives %h, expected %h under mask %h",
                             addr, rdata, want, mask));
            if (completed && slverr !== err)
              fail($sformatf("APB read of %h has apb_slverr %b", addr, slverr));
          end
          1, 4: begin
            access(1'b1, addr, wdata, 1'b0, (kind == 4) ? length : 0, rdata, slverr, completed);
            if (completed && slverr !== err)
              fail($sformatf("APB write of %h has apb_slverr %b", addr, slverr));
          end
          2:
            apb_reset(length);
          3: begin
            access(1'b1, addr, wdata, 1'b1, 0, rdata, slverr, completed);
            if (completed)
              $display("note: the write to %h completed before the APB reset cut it", addr);
            apb_reset(length);
          end
          // clk stays stopped after the reset, and the held write that follows restarts it
          5: begin
            clock_hold = 1'b1;
            wait (clock_stopped);
            apb_reset(length);
          end
          default:
            fail($sformatf("unknown APB operation %0d", kind));
        endcase
        apb_count++;
        if (cycle > deadline)
          fail($sformatf("APB operation %0d on %h ends in cycle %0d, after its deadline %0d",
                         kind, addr, cycle, deadline));
      end
      $fclose(fd);
    end
    apb_done = 1'b1;
  end

  // end of run
  task automatic conclude();
    int latency;

    if (next_beat != beat_count)
      fail($sformatf("only %0d of %0d decision beats seen", next_beat, beat_count));
    if (sent_checked != sent_symbols)
      fail($sformatf("%0d of %0d decisions compared with the sent symbols", sent_checked,
                     sent_symbols));
    if (!apb_done)
      fail("APB operations still pending at the end of the run");

    latency = -1;
    for (int delay = HISTORY - 1; delay >= 0; delay--)
      if (latency_match[delay])
        latency = delay;
    if (latency < 0)
      fail("txb_out matches no delay of txb_in");
    else
      $display("FIGURE txb_latency_cycles %0d", latency);
    if (window_cycles > 0)
      $display("FIGURE decided_symbols_per_cycle %0.2f", 32.0 * window_beats / window_cycles);

    $display("checked %0d decision beats in %0d cycles and %0d APB operations", next_beat, cycles,
             apb_count);
    $display("compared %0d decisions with the sent symbols", sent_checked);
    if (failures == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $fatal(1, "BENCH FAIL %0d failures", failures);
    end
  endtask

  // watchdog
  initial begin
    real watchdog_period;

    if (!$value$plusargs("period_ns=%f", watchdog_period))
      watchdog_period = 1.176;
    wait (loaded);
    #((cycles + 2000) * watchdog_period);
    $display("BENCH FAIL watchdog after %0d cycles", cycle);
    $fatal(1, "watchdog");
  end

endmodule
