module clock_mux (
  input  logic clk_a,
  input  logic clk_b,
  input  logic reset_n,
  input  logic fabric_reset,
  input  logic sel,
  input  logic test_mode,
  output logic clk_core
);

  logic        core_reset_a;
  logic        core_reset_b;
  logic        fabric_reset_a;
  logic        fabric_reset_b;
  logic        chip_reset_a;
  logic        chip_reset_b;
  logic        select_in_a;
  logic        enable_a;
  logic        grant_b;
  logic        grant_in_b;
  logic        enable_b;
  logic        enable_b_in_a;
  logic [15:0] reset_age;
  logic        gated_a;
  logic        gated_b;

  // source a side, which alone follows the select
  reset_sync u_reset_sync_a (
    .clk       (clk_a),
    .reset_n_in(reset_n),
    .reset     (core_reset_a)
  );

  sync_cell u_sync_fabric_reset_a (
    .clk     (clk_a),
    .data_in (fabric_reset),
    .data_out(fabric_reset_a)
  );

  sync_cell u_sync_select_a (
    .clk     (clk_a),
    .data_in (sel),
    .data_out(select_in_a)
  );

  sync_cell u_sync_enable_b (
    .clk     (clk_a),
    .data_in (enable_b),
    .data_out(enable_b_in_a)
  );

  assign chip_reset_a = core_reset_a & fabric_reset_a;

  // clk_b is granted one cycle after the clk_a gate has closed, and taken back only once the b side has
  // used the grant, so a select that changes again during a switch cannot open both gates
  always_ff @(posedge clk_a) begin
    if (chip_reset_a)
      grant_b <= 1'b0;
    else if (grant_b)
      grant_b <= select_in_a | ~enable_b_in_a;
    else
      grant_b <= select_in_a & ~enable_a & ~enable_b_in_a;
  end

  always_ff @(posedge clk_a) begin
    if (chip_reset_a)
      enable_a <= enable_a | reset_age[15];
    else
      enable_a <= ~select_in_a & ~grant_b & ~enable_b_in_a;
  end

  // a chip reset opens the clk_a gate after 16 cycles, by when the b side is closed by its own reset.
  // The wait does not rest on clk_b, and the select, a core register, is unknown at power-up.
  always_ff @(posedge clk_a) begin
    if (chip_reset_a)
      reset_age <= {reset_age[14:0], 1'b1};
    else
      reset_age <= 16'd0;
  end

  // source b side
  reset_sync u_reset_sync_b (
    .clk       (clk_b),
    .reset_n_in(reset_n),
    .reset     (core_reset_b)
  );

  sync_cell u_sync_fabric_reset_b (
    .clk     (clk_b),
    .data_in (fabric_reset),
    .data_out(fabric_reset_b)
  );

  sync_cell u_sync_grant_b (
    .clk     (clk_b),
    .data_in (grant_b),
    .data_out(grant_in_b)
  );

  assign chip_reset_b = core_reset_b & fabric_reset_b;

  always_ff @(posedge clk_b) begin
    if (chip_reset_b)
      enable_b <= 1'b0;
    else
      enable_b <= grant_in_b;
  end

  // gates and output
  clock_gate u_gate_a (
    .clk        (clk_a),
    .enable     (enable_a),
    .test_enable(test_mode),
    .gated_clk  (gated_a)
  );

  // in test mode only clk_a may reach the core
  clock_gate u_gate_b (
    .clk        (clk_b),
    .enable     (enable_b & ~test_mode),
    .test_enable(1'b0),
    .gated_clk  (gated_b)
  );

  OR2x2_ASAP7_75t_R u_core_clock_or (
    .A(gated_a),
    .B(gated_b),
    .Y(clk_core)
  );

endmodule
