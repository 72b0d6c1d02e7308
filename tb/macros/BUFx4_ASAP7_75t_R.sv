// Simulation model of the BUFx4 buffer cell
module BUFx4_ASAP7_75t_R (
  output logic Y,
  input  logic A
);

  assign Y = A;

endmodule
