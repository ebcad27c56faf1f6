module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

`ifdef SCAN_SHIFT_TOP
  localparam int PORTS = 340;
  localparam int TILES = 8;
`else
  localparam int PORTS = 40;
  localparam int TILES = 0;
`endif
  localparam int TILE_PORTS = 40;
  localparam real SHIFT_NS = 10.0;
  localparam int MARK_BITS = 9;

  logic             clk = 1'b0;
  logic [PORTS-1:0] scan_in = '0;
  logic [PORTS-1:0] scan_out;

  // functional inputs held idle, resets released, test logic on
`ifdef SCAN_SHIFT_TOP
  mlse_top dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .pclk       (1'b0),
    .presetn    (1'b1),
    .smp_data   ('0),
    .smp_valid  (1'b0),
    .dec_data   (),
    .dec_valid  (),
    .txb_in     ('0),
    .txb_out    (),
    .apb_addr   ('0),
    .apb_sel    (1'b0),
    .apb_enable (1'b0),
    .apb_write  (1'b0),
    .apb_wdata  ('0),
    .apb_rdata  (),
    .apb_ready  (),
    .apb_slverr (),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  mlse_tile dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .dsp_valid  (1'b0),
    .dsp_data   ('0),
    .dsp_phase  ('0),
    .dsp_bank   (1'b0),
    .dsp_mode   ('0),
    .dsp_main   ('0),
    .dsp_other  ('0),
    .cfg_valid  (1'b0),
    .cfg_bank   (1'b0),
    .cfg_addr   ('0),
    .cfg_data   ('0),
    .cfg_h0     ('0),
    .res_valid  (),
    .res_dec    (),
    .res_sum    (),
    .res_energy (),
    .txb_in     ('0),
    .txb_out    (),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  int     length [PORTS];
  string  source [PORTS];
  int     longest;
  int     cycles;
  logic   seen [PORTS][];
  int     wrong [PORTS];
  int     first_wrong [PORTS];

  // one line a chain: its scan_in port, length, first and last flip-flop
  task automatic read_chains(input string file, input int copies);
    int    channel;
    int    line_number;
    int    index;
    int    chain_length;
    int    tabs;
    string line;
    string first;
    string last;
    string place;

    channel = $fopen(file, "r");
    if (channel == 0) begin
      $fatal(1, "scan shift: cannot open the chain list %s", file);
    end
    line_number = 0;
    while ($fgets(line, channel) > 0) begin
      line_number++;
      place = $sformatf("%s line %0d", file, line_number);
      while (line.len() > 0 && (line[line.len() - 1] == "\n" || line[line.len() - 1] == "\r")) begin
        line = line.substr(0, line.len() - 2);
      end
      if (line_number == 1) begin
        if (line != "chain\tlength\tfirst\tlast") begin
          $fatal(1, "scan shift: %s is not the chain list header: '%s'", place, line);
        end
        continue;
      end
      tabs = 0;
      foreach (line[position]) begin
        if (line[position] == "\t") begin
          tabs++;
        end
      end
      if (tabs != 3 || $sscanf(line, "scan_in[%d]\t%d\t%s\t%s", index, chain_length, first, last) != 4
          || chain_length < 1 || index < 0 || index >= (copies > 1 ? TILE_PORTS : PORTS)) begin
        $fatal(1, "scan shift: cannot read %s: '%s'", place, line);
      end
      for (int copy = 0; copy < copies; copy++) begin
        int port = index + copy * TILE_PORTS;
        if (length[port] != 0) begin
          $fatal(1, "scan shift: %s lists scan_in[%0d] again, first in %s", place, port, source[port]);
        end
        length[port] = chain_length;
        source[port] = place;
      end
    end
    $fclose(channel);
    if (line_number < 2) begin
      $fatal(1, "scan shift: %s lists no chain", file);
    end
  endtask

  // ones to clear the unknown start, then 0011, the port number and its complement, then zeros. Any two ports
  // differ in at least two bits of the mark, so a chain that reaches the wrong output shows
  function automatic logic stimulus(input int port, input int cycle);
    int mark;
    if (cycle < longest) begin
      return 1'b1;
    end
    if (cycle < longest + 4) begin
      return cycle >= longest + 2;
    end
    mark = cycle - longest - 4;
    if (mark < MARK_BITS) begin
      return port[MARK_BITS - 1 - mark];
    end
    if (mark < 2 * MARK_BITS) begin
      return !port[2 * MARK_BITS - 1 - mark];
    end
    return 1'b0;
  endfunction

  // where the edge between the ones and the head shows, as a length and polarity
  function automatic string observed(input int port);
    for (int cycle = longest + 1; cycle < cycles; cycle++) begin
      if (!$isunknown(seen[port][cycle - 1]) && !$isunknown(seen[port][cycle])
          && seen[port][cycle] != seen[port][cycle - 1]) begin
        return $sformatf("the pattern came out after %0d shifts, %s", cycle - longest,
          seen[port][cycle] ? "inverted" : "not inverted");
      end
    end
    return "the pattern never came out";
  endfunction

  initial begin
    string chains;
    string tile_chains;
    int    shortest;
    int    failed;

    if (!$value$plusargs("chains=%s", chains)) begin
      $fatal(1, "scan shift: no +chains= chain list");
    end
    read_chains(chains, 1);
    if (TILES > 0) begin
      if (!$value$plusargs("tile_chains=%s", tile_chains)) begin
        $fatal(1, "scan shift: no +tile_chains= chain list");
      end
      read_chains(tile_chains, TILES);
    end

    foreach (length[port]) begin
      if (length[port] == 0) begin
        $fatal(1, "scan shift: no chain is listed on scan_in[%0d]", port);
      end
    end
    longest = length.max()[0];
    shortest = length.min()[0];
    cycles = 2 * longest + 4 + 2 * MARK_BITS + 1;
    foreach (seen[port]) begin
      seen[port] = new[cycles];
    end
    $display("scan shift: %0d chains of %0d to %0d flip-flops, %0d shift cycles at %.0f ns",
      PORTS, shortest, longest, cycles, SHIFT_NS);

    // each stage inverts, so a chain of odd length returns the pattern inverted
    #(SHIFT_NS / 2.0);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int port = 0; port < PORTS; port++) begin
        seen[port][cycle] = scan_out[port];
        if (cycle >= length[port]
            && scan_out[port] !== (stimulus(port, cycle - length[port]) ^ length[port][0])) begin
          if (wrong[port] == 0) begin
            first_wrong[port] = cycle;
          end
          wrong[port]++;
        end
        scan_in[port] = stimulus(port, cycle);
      end
      #(SHIFT_NS / 2.0) clk = 1'b1;
      #(SHIFT_NS / 2.0) clk = 1'b0;
    end

    failed = 0;
    for (int port = 0; port < PORTS; port++) begin
      if (wrong[port] == 0) begin
        $display("chain scan_in[%0d] length %0d %s: pass", port, length[port],
          length[port][0] ? "inverted" : "not inverted");
      end else begin
        failed++;
        $display("chain scan_in[%0d] length %0d %s: FAIL, %0d of %0d bits wrong from cycle %0d, %s (%s)",
          port, length[port], length[port][0] ? "inverted" : "not inverted", wrong[port],
          cycles - length[port], first_wrong[port], observed(port), source[port]);
      end
    end
    if (failed > 0) begin
      $fatal(1, "SCAN SHIFT FAIL: %0d of %0d chains", failed, PORTS);
    end
    $display("SCAN SHIFT PASS: %0d chains of %0d to %0d flip-flops", PORTS, shortest, longest);
    $finish;
  end

endmodule
