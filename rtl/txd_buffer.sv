module txd_buffer (
  input  logic in,
  output logic out
);

  BUFx2_ASAP7_75t_R u_cell (
    .A(in),
    .Y(out)
  );

endmodule
