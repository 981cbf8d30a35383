module pic_clock_mux (
  input  logic clk_functional,
  input  logic clk_scan,
  input  logic scan_mode,
  output logic clk_out
);

  logic functional_select;

  // kit cells, so that the shift constraints can name the mux output pin
  INVx1_ASAP7_75t_R u_select (
    .A (scan_mode),
    .Y (functional_select)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk_scan),
    .A2 (scan_mode),
    .B1 (clk_functional),
    .B2 (functional_select),
    .Y  (clk_out)
  );

endmodule
