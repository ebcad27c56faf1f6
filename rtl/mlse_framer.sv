module mlse_framer
  import mlse_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [BEAT_BITS-1:0]  smp_data,
  input  logic                  smp_valid,
  output logic                  beat_valid,
  output logic [BEAT_BITS-1:0]  beat_data,
  output logic [PHASE_BITS-1:0] beat_phase
);

  localparam logic [PHASE_BITS-1:0] LAST_PHASE = PHASE_BITS'(PHASES - 1);

  logic [PHASE_BITS-1:0] next_phase;

  // input register
  always_ff @(posedge clk) begin
    beat_data <= smp_data;
  end

  // beat numbering modulo the phase count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_phase <= '0;
      next_phase <= '0;
    end else begin
      beat_valid <= smp_valid;
      if (smp_valid) begin
        beat_phase <= next_phase;
        next_phase <= (next_phase == LAST_PHASE) ? '0 : next_phase + 1'b1;
      end
    end
  end

endmodule
