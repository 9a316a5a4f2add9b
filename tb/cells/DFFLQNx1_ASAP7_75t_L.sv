// Simulation model of the kit cell, from its Liberty function
module DFFLQNx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic D,
  output logic QN
);

  always_ff @(negedge CLK) begin
    QN <= ~D;
  end

endmodule
