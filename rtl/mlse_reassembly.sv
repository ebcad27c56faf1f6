module mlse_reassembly
  import mlse_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     result_valid,
  input  logic [DECISION_BITS-1:0] result_dec,
  output logic [63:0]              dec_data,
  output logic                     dec_valid
);

  logic        second_half_pending;
  logic [63:0] second_half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_valid           <= 1'b0;
      second_half_pending <= 1'b0;
    end else begin
      dec_valid           <= result_valid || second_half_pending;
      second_half_pending <= result_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid) begin
      dec_data    <= result_dec[63:0];
      second_half <= result_dec[DECISION_BITS-1:64];
    end else if (second_half_pending) begin
      dec_data <= second_half;
    end
  end

`ifndef SYNTHESIS
  // checks start once the reset has acted, since the power-up state is arbitrary
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // two blocks never complete less than two beats apart
  result_spacing : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !(result_valid && second_half_pending));
`endif

endmodule
