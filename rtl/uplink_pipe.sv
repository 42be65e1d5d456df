module uplink_pipe (
  input  logic         clk,
  input  logic         scan_en,
  input  logic [511:0] in_data,
  input  logic         in_valid,
  output logic [511:0] out_data,
  output logic         out_valid
);

  localparam int GROUPS = 8;
  localparam int GROUP_BITS = 64;

  logic first_valid;

  // the uplink registers have no reset, so a beat next to a reset still leaves two cycles later
  always_ff @(posedge clk) begin
    first_valid <= in_valid;
    out_valid   <= first_valid;
  end

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic                  first_clk;
    logic                  second_clk;
    logic [GROUP_BITS-1:0] first_data;
    logic [GROUP_BITS-1:0] second_data;

    clock_gate u_first_gate (
      .clk        (clk),
      .enable     (in_valid),
      .test_enable(scan_en),
      .gated_clk  (first_clk)
    );

    clock_gate u_second_gate (
      .clk        (clk),
      .enable     (first_valid),
      .test_enable(scan_en),
      .gated_clk  (second_clk)
    );

    always_ff @(posedge first_clk) begin
      first_data <= in_data[group*GROUP_BITS +: GROUP_BITS];
    end

    always_ff @(posedge second_clk) begin
      second_data <= first_data;
    end

    assign out_data[group*GROUP_BITS +: GROUP_BITS] = second_data;
  end

endmodule
