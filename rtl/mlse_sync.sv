module mlse_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] first_qn;
  logic [WIDTH-1:0] second_d;

  // the kit flop only has QN, so the first stage holds the complement and the
  // reset gate sits in front of the second stage, leaving the first stage
  // directly on the asynchronous input
  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
    DFFHQNx1_ASAP7_75t_L u_first (
      .CLK (clk),
      .D   (data_in[bit_index]),
      .QN  (first_qn[bit_index])
    );

    assign second_d[bit_index] = first_qn[bit_index] | ~rst_n;

    DFFHQNx1_ASAP7_75t_L u_second (
      .CLK (clk),
      .D   (second_d[bit_index]),
      .QN  (data_out[bit_index])
    );
  end

endmodule
