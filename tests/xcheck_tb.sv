module xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_NS = 1.176;
  localparam real PCLK_NS = 10.0;
  localparam int RESET_CYCLES = 40;
  localparam int SETTLE_CYCLES = 8;
  localparam int RUN_CYCLES = 400;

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
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out)
  );

  int  cycle;
  int  unknown;
  int  beats;
  bit  core_checked;
  bit  apb_checked;

  initial forever #(CLK_NS / 2.0) clk = ~clk;

  initial begin
    #3.3;
    forever #(PCLK_NS / 2.0) pclk = ~pclk;
  end

  // core side
  initial begin
    for (cycle = 0; cycle < RESET_CYCLES + RUN_CYCLES; cycle++) begin
      @(negedge clk);
      if (core_checked) begin
        if ($isunknown(dec_valid)) begin
          unknown++;
          $error("dec_valid is unknown in cycle %0d", cycle);
        end else if (dec_valid) begin
          beats++;
          if ($isunknown(dec_data)) begin
            unknown++;
            $error("dec_data is unknown in decision beat %0d", beats);
          end
        end
      end
      if (cycle == SETTLE_CYCLES)
        core_checked = 1'b1;
      if (cycle == RESET_CYCLES)
        rst_n = 1'b1;
      smp_valid = rst_n;
      for (int lane = 0; lane < 32; lane++)
        smp_data[6*lane +: 6] = 6'($urandom_range(63));
      for (int word = 0; word < 16; word++)
        txb_in[32*word +: 32] = $urandom;
    end
    if (beats == 0) begin
      unknown++;
      $error("no decision beat came out");
    end
    if (unknown == 0)
      $display("XCHECK PASS: %0d decision beats, control outputs known after reset", beats);
    else
      $error("XCHECK FAIL: %0d unknown outputs", unknown);
    $finish;
  end

  // apb side
  always @(posedge pclk)
    if (apb_checked && ($isunknown(apb_ready) || $isunknown(apb_slverr))) begin
      unknown++;
      $error("apb_ready or apb_slverr is unknown at %t", $realtime);
    end

  initial begin
    repeat (3) @(negedge pclk);
    apb_checked = 1'b1;
    presetn = 1'b1;
    for (int i = 0; i < 6; i++) begin
      @(negedge pclk);
      apb_sel = 1'b1;
      apb_enable = 1'b0;
      apb_addr = (i % 2) ? 12'h020 : 12'h000;
      @(negedge pclk);
      apb_enable = 1'b1;
      do begin
        #(PCLK_NS / 2.0 - 1.0);
        if ($isunknown(apb_rdata) && apb_ready === 1'b1) begin
          unknown++;
          $error("apb_rdata is unknown in a read of %h", apb_addr);
        end
        if (apb_ready !== 1'b1)
          @(negedge pclk);
      end while (apb_ready !== 1'b1 && !$isunknown(apb_ready));
      @(negedge pclk);
      apb_sel = 1'b0;
      apb_enable = 1'b0;
    end
  end

endmodule
