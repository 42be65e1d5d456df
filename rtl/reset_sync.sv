module reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset
);

  // the raw reset is sampled as data, so its assertion is synchronised too
  sync_cell #(
    .STAGES(STAGES)
  ) u_sync_cell (
    .clk     (clk),
    .data_in (~reset_n_in),
    .data_out(reset)
  );

endmodule
