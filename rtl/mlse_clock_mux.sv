module mlse_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  // select is static, so a plain and-or without glitch protection is enough
  INVx1_ASAP7_75t_L u_inv (
    .A (select),
    .Y (select_n)
  );

  AO22x1_ASAP7_75t_L u_mux (
    .A1 (clk0),
    .A2 (select_n),
    .B1 (clk1),
    .B2 (select),
    .Y  (clk_out)
  );

endmodule
