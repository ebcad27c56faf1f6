// edges are numbered by the bench's cycle count, and times are taken from the start of each run of the list,
// because the bench keeps clk running from one run to the next
module freeze_windows_probe;
  timeunit 1ns;
  timeprecision 1ps;

  realtime start = 0.0;
  bit      open = 1'b0;
  int      end_edge;
  realtime end_time;
  logic    sampled;
  int      entries;
  int      flip_edge;

  always @(posedge mlse_tb.loaded)
    start = $realtime;

  // every landing of a CTRL write, with the word that freeze_clk and ctrl_clk take
  always @(posedge mlse_tb.clk) begin
    if (mlse_tb.loaded && mlse_tb.dut.u_apb_regs.config_rst_n
        && mlse_tb.dut.u_apb_regs.request_sync != mlse_tb.dut.u_apb_regs.acknowledge
        && mlse_tb.dut.u_apb_regs.target[0])
      $display("freeze_windows ctrl %s %0d %0.3f %h", mlse_tb.test, mlse_tb.cycle,
               $realtime - start, {20'd0, mlse_tb.dut.u_apb_regs.ctrl_apb[6:3], 4'd0,
               mlse_tb.dut.u_apb_regs.freeze_apb, mlse_tb.dut.u_apb_regs.ctrl_apb[2:0]});
  end

  // window ends, reported once the sequence is over
  always @(posedge mlse_tb.clk) begin
    if (mlse_tb.dut.u_tail_estimator.window_end) begin
      if (open)
        $display("freeze_windows error %s window end %0d starts before the one of %0d is over",
                 mlse_tb.test, mlse_tb.cycle, end_edge);
      open = 1'b1;
      end_edge = mlse_tb.cycle;
      end_time = $realtime - start;
      sampled = mlse_tb.dut.u_apb_regs.freeze_clk;
      entries = 0;
      flip_edge = -1;
    end else if (open) begin
      if (mlse_tb.dut.u_tail_estimator.cfg_valid === 1'b1)
        entries++;
      if (mlse_tb.dut.u_tail_estimator.flip === 1'b1)
        flip_edge = mlse_tb.cycle;
      if (mlse_tb.dut.u_tail_estimator.busy !== 1'b1) begin
        $display("freeze_windows end %s %0d %0.3f %b %b %0d %0d %0d %b %0d", mlse_tb.test,
                 end_edge, end_time, sampled, mlse_tb.dut.u_tail_estimator.freeze_snapshot,
                 entries, flip_edge, mlse_tb.cycle - 1, mlse_tb.dut.u_tail_estimator.bank_current,
                 mlse_tb.dut.u_tail_estimator.mode_current);
        open = 1'b0;
      end
    end
  end

  // a sequence cut by the end of a run is dropped
  always @(negedge mlse_tb.loaded)
    open = 1'b0;
endmodule

bind mlse_tb freeze_windows_probe probe ();
