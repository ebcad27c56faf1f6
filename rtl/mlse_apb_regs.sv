module mlse_apb_regs
  import mlse_pkg::*;
(
  input  logic        clk,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        test_mode,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  // byte address bits and unlisted data bits are never used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_addr,
  input  logic [31:0] apb_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,
  output logic [1:0]  force_mode,
  output logic        force_en,
  output logic [3:0]  window_log2,
  output logic [7:0]  th_red,
  output logic [7:0]  th_full,
  output logic [7:0]  hyst,
  output logic [15:0] th_tail,
  output logic [7:0]  slicer_h0,
  output logic [7:0]  h0_min,
  output logic        fallback_clear,
  input  logic [1:0]  status_mode,
  input  logic        status_fallback,
  input  logic        status_bank,
  input  logic [31:0] taps,
  input  logic [15:0] tail_energy,
  input  logic [15:0] windows
);

  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CTRL = 10'h001;
  localparam logic [9:0] WORD_MODE_TH = 10'h002;
  localparam logic [9:0] WORD_TAIL_TH = 10'h003;
  localparam logic [9:0] WORD_SLICER = 10'h004;
  localparam logic [9:0] WORD_STATUS = 10'h008;
  localparam logic [9:0] WORD_TAPS = 10'h00a;
  localparam logic [9:0] WORD_TAIL_ENERGY = 10'h00b;
  localparam logic [9:0] WORD_WINDOWS = 10'h00c;

  localparam logic [6:0] CTRL_DEFAULT = {4'd8, 1'b0, 2'd2};
  localparam logic [23:0] MODE_TH_DEFAULT = {8'd2, 8'd16, 8'd8};
  localparam logic [15:0] TAIL_TH_DEFAULT = 16'd64;
  localparam logic [15:0] SLICER_DEFAULT = {8'd8, 8'd32};

  localparam int STATUS_BITS = 68;

  // clocks and resets
  logic apb_clk;
  /* verilator lint_off SYNCASYNCNET */
  logic apb_rst_n;
  /* verilator lint_on SYNCASYNCNET */
  logic config_rst_n;

  mlse_clock_mux u_apb_clock_mux (
    .clk0    (pclk),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (apb_clk)
  );

  mlse_reset_sync u_apb_reset_sync (
    .clk         (apb_clk),
    .rst_async_n (presetn),
    .test_mode   (test_mode),
    .rst_n       (apb_rst_n)
  );

  // the clk half takes its reset from the apb half's synchronised reset, so it
  // leaves reset last and never acts on a request that an apb reset cancelled
  mlse_reset_sync u_config_reset_sync (
    .clk         (clk),
    .rst_async_n (apb_rst_n),
    .test_mode   (test_mode),
    .rst_n       (config_rst_n)
  );

  // handshake synchronisers
  logic                   request;
  logic                   status_request;
  logic                   request_sync;
  logic                   status_request_sync;
  logic                   acknowledge;
  logic                   status_acknowledge;
  logic                   link_open;
  logic                   link_open_sync;
  logic                   link_down;
  logic                   link_down_sync;
  logic                   acknowledge_sync;
  logic                   status_acknowledge_sync;
  logic                   link_up;

  mlse_sync #(.WIDTH(3)) u_request_sync (
    .clk      (clk),
    .rst_n    (config_rst_n),
    .data_in  ({link_open, status_request, request}),
    .data_out ({link_open_sync, status_request_sync, request_sync})
  );

  mlse_sync #(.WIDTH(3)) u_acknowledge_sync (
    .clk      (apb_clk),
    .rst_n    (apb_rst_n),
    .data_in  ({link_down, status_acknowledge, acknowledge}),
    .data_out ({link_down_sync, status_acknowledge_sync, acknowledge_sync})
  );

  // link to the clk half. After every apb reset the clk half must be seen in
  // its own reset before the link opens: with clk stopped through an apb reset
  // the clk half keeps its acknowledges from before, which would otherwise
  // pass for a finished reset. The clk half then leaves link_down only once it
  // has seen the link open, so the apb half cannot miss a short clk reset
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      link_open <= 1'b0;
    end else if (link_down_sync) begin
      link_open <= 1'b1;
    end
  end

  assign link_up = link_open && !link_down_sync;

  // address decode
  logic [9:0]  word;
  logic        access;
  logic        hit_ctrl;
  logic        hit_mode_th;
  logic        hit_tail_th;
  logic        hit_slicer;
  logic        hit_status;
  logic        config_write;
  logic        in_map;
  logic [31:0] read_data;

  assign word = apb_addr[11:2];
  assign access = apb_sel && apb_enable;
  assign hit_ctrl = word == WORD_CTRL;
  assign hit_mode_th = word == WORD_MODE_TH;
  assign hit_tail_th = word == WORD_TAIL_TH;
  assign hit_slicer = word == WORD_SLICER;
  assign hit_status = word == WORD_STATUS;
  assign config_write = apb_write && (hit_ctrl || hit_mode_th || hit_tail_th || hit_slicer || hit_status);

  // apb side
  logic [6:0]  ctrl_apb;
  logic [23:0] mode_th_apb;
  logic [15:0] tail_th_apb;
  logic [15:0] slicer_apb;
  logic [4:0]  target;
  logic        clear_fallback;
  logic        busy;
  logic        launch;
  logic        transfer_done;

  assign transfer_done = busy && (acknowledge_sync == request);
  assign launch = access && link_up && config_write && !busy;

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      ctrl_apb       <= CTRL_DEFAULT;
      mode_th_apb    <= MODE_TH_DEFAULT;
      tail_th_apb    <= TAIL_TH_DEFAULT;
      slicer_apb     <= SLICER_DEFAULT;
      target         <= 5'd0;
      clear_fallback <= 1'b0;
      request        <= 1'b0;
      busy           <= 1'b0;
    end else if (launch) begin
      target         <= {hit_status, hit_slicer, hit_tail_th, hit_mode_th, hit_ctrl};
      clear_fallback <= hit_status && apb_wdata[5];
      request        <= !request;
      busy           <= 1'b1;
      if (hit_ctrl) begin
        ctrl_apb <= {apb_wdata[11:8], apb_wdata[2:0]};
      end
      if (hit_mode_th) begin
        mode_th_apb <= apb_wdata[23:0];
      end
      if (hit_tail_th) begin
        tail_th_apb <= apb_wdata[15:0];
      end
      if (hit_slicer) begin
        slicer_apb <= apb_wdata[15:0];
      end
    end else if (transfer_done) begin
      busy <= 1'b0;
    end
  end

  // link_up falls a cycle after apb_rst_n, so the reset itself gates
  // apb_ready as well
  assign apb_ready = apb_rst_n && access && link_up && (!config_write || transfer_done);
  assign apb_slverr = apb_ready && !in_map;
  assign apb_rdata = read_data;

  // status copy
  logic [STATUS_BITS-1:0] status_hold;
  logic [STATUS_BITS-1:0] status_copy;
  logic                   status_started;

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      status_request <= 1'b0;
      status_started <= 1'b0;
      status_copy    <= '0;
    end else if (status_acknowledge_sync == status_request) begin
      status_request <= !status_request;
      status_started <= 1'b1;
      if (status_started) begin
        status_copy <= status_hold;
      end
    end
  end

  // read back
  always_comb begin
    read_data = 32'd0;
    in_map = 1'b1;
    case (word)
      WORD_ID:            read_data = {16'h4d4c, 8'(TILES), 8'(ENGINES)};
      WORD_CTRL:          read_data = {20'd0, ctrl_apb[6:3], 5'd0, ctrl_apb[2:0]};
      WORD_MODE_TH:       read_data = {8'd0, mode_th_apb};
      WORD_TAIL_TH:       read_data = {16'd0, tail_th_apb};
      WORD_SLICER:        read_data = {16'd0, slicer_apb};
      WORD_STATUS:        read_data = {23'd0, status_copy[67], 2'd0, status_copy[66], 3'd0, status_copy[65:64]};
      WORD_TAPS:          read_data = status_copy[63:32];
      WORD_TAIL_ENERGY:   read_data = {16'd0, status_copy[31:16]};
      WORD_WINDOWS:       read_data = {16'd0, status_copy[15:0]};
      default:            in_map = 1'b0;
    endcase
  end

  // clk side
  logic [6:0]  ctrl_clk;
  logic [23:0] mode_th_clk;
  logic [15:0] tail_th_clk;
  logic [15:0] slicer_clk;

  always_ff @(posedge clk) begin
    if (!config_rst_n) begin
      ctrl_clk           <= CTRL_DEFAULT;
      mode_th_clk        <= MODE_TH_DEFAULT;
      tail_th_clk        <= TAIL_TH_DEFAULT;
      slicer_clk         <= SLICER_DEFAULT;
      acknowledge        <= 1'b0;
      status_acknowledge <= 1'b0;
      link_down          <= 1'b1;
      fallback_clear     <= 1'b0;
    end else begin
      acknowledge        <= request_sync;
      status_acknowledge <= status_request_sync;
      link_down          <= !link_open_sync;
      fallback_clear     <= 1'b0;
      if (request_sync != acknowledge) begin
        if (target[0]) begin
          ctrl_clk <= ctrl_apb;
        end
        if (target[1]) begin
          mode_th_clk <= mode_th_apb;
        end
        if (target[2]) begin
          tail_th_clk <= tail_th_apb;
        end
        if (target[3]) begin
          slicer_clk <= slicer_apb;
        end
        fallback_clear <= target[4] && clear_fallback;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (status_request_sync != status_acknowledge) begin
      status_hold <= {status_bank, status_fallback, status_mode, taps, tail_energy, windows};
    end
  end

  assign force_mode = ctrl_clk[1:0];
  assign force_en = ctrl_clk[2];
  assign window_log2 = ctrl_clk[6:3];
  assign th_red = mode_th_clk[7:0];
  assign th_full = mode_th_clk[15:8];
  assign hyst = mode_th_clk[23:16];
  assign th_tail = tail_th_clk;
  assign slicer_h0 = slicer_clk[7:0];
  assign h0_min = slicer_clk[15:8];

endmodule
