module sync_cell #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic [STAGES-1:0] stage_reg;

  always_ff @(posedge clk) begin
    stage_reg <= {stage_reg[STAGES-2:0], data_in};
  end

  assign data_out = stage_reg[STAGES-1];

endmodule
