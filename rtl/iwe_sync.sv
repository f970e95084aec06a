module iwe_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clock,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] first_stage,
  output logic [WIDTH-1:0] data_out
);

  // The stages have no reset, so that no reset assertion reaches the logic
  // behind them between two edges. After a reset that logic waits until
  // both stages have filled.
  always_ff @(posedge clock) begin
    first_stage <= data_in;
    data_out <= first_stage;
  end

endmodule
