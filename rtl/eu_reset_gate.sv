// Core reset pin into a ready flop, kept as one gate through synthesis

module eu_reset_gate (
  input  logic rst_n,
  input  logic ready,
  output logic gated_ready
);

  AND2x2_ASAP7_75t_R u_and (
    .A (ready),
    .B (rst_n),
    .Y (gated_ready)
  );

endmodule
