module iwe_carry_step (
  input  logic high_generate,
  input  logic high_propagate,
  input  logic low_generate,
  input  logic low_propagate,
  output logic group_generate,
  output logic group_propagate
);

  assign group_generate = high_generate | (high_propagate & low_generate);
  assign group_propagate = high_propagate & low_propagate;

endmodule
