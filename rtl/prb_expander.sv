module prb_expander
  import dlur_pkg::*;
#(
  parameter int LANES = 12
) (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         rst,

  input  logic         in_valid,
  input  logic         in_flush,
  input  logic [255:0] in_data,
  output logic         in_pop,

  input  logic         advance,
  input  logic         block,

  output logic         entry_valid,
  output logic         entry_descriptor,
  output logic         entry_last,
  output logic [383:0] entry_res,
  output logic [8:0]   entry_symbol,
  output logic [8:0]   entry_start,
  output logic [11:0]  entry_mask,
  output logic         entry_carrier
);

  localparam int HALVES = PRB_RES / LANES;

  function automatic logic [15:0] expand(input logic [8:0] mantissa, input logic [3:0] exponent);
    logic [23:0] shifted;
    logic        overflow;
    shifted  = {{15{mantissa[8]}}, mantissa} << exponent;
    overflow = shifted[23:15] != {9{shifted[23]}};
    if (overflow)
      return shifted[23] ? 16'h8000 : 16'h7fff;
    return shifted[15:0];
  endfunction

  logic                    head_descriptor;
  logic                    take;
  logic                    phase;
  logic                    entry_done;
  logic [3:0]              exponent;
  logic [LANES-1:0][31:0]  lane_re;
  logic                    descriptor_clk;

  assign head_descriptor = in_data[ENTRY_KIND];
  assign exponent        = in_data[EXPONENT_LSB +: 4];
  assign take            = in_valid & advance & ~block;

  // six lanes take a PRB in two halves, the entry leaves with the second
  // An ingress flush drops a PRB whose first half is already taken, so the next PRB starts with its first half.
  if (HALVES == 1) begin : g_one_pass
    assign phase = 1'b0;
    assign entry_done = 1'b1;
  end
  else begin : g_two_pass
    always_ff @(posedge clk) begin
      if (rst || in_flush)
        phase <= 1'b0;
      else if (take && !head_descriptor)
        phase <= ~phase;
    end
    assign entry_done = head_descriptor | phase;
  end

  assign in_pop = take & entry_done;

  // lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [17:0] source;
    if (HALVES == 1) begin : g_direct
      assign source = in_data[18*lane +: 18];
    end
    else begin : g_halves
      assign source = phase ? in_data[18*(lane+LANES) +: 18] : in_data[18*lane +: 18];
    end
    assign lane_re[lane] = {expand(source[17:9], exponent), expand(source[8:0], exponent)};
  end

  // entry register
  always_ff @(posedge clk) begin
    if (rst)
      entry_valid <= 1'b0;
    else if (advance)
      entry_valid <= take & entry_done;
  end

  always_ff @(posedge clk) begin
    if (take) begin
      entry_descriptor <= head_descriptor;
      entry_last       <= in_data[ENTRY_LAST];
    end
  end

  clock_gate u_descriptor_gate (
    .clk        (clk),
    .enable     (take & head_descriptor),
    .test_enable(scan_en),
    .gated_clk  (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    entry_symbol  <= in_data[SYMBOL_LSB +: 9];
    entry_start   <= in_data[START_LSB +: 9];
    entry_mask    <= in_data[MASK_LSB +: 12];
    entry_carrier <= in_data[CARRIER_BIT];
  end

  // one gate for each pass of the lanes over a PRB
  for (genvar half = 0; half < HALVES; half++) begin : g_half
    logic half_clk;

    clock_gate u_half_gate (
      .clk        (clk),
      .enable     (take && !head_descriptor && phase == 1'(half)),
      .test_enable(scan_en),
      .gated_clk  (half_clk)
    );

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_re
      logic [31:0] re;

      always_ff @(posedge half_clk) begin
        re <= lane_re[lane];
      end

      assign entry_res[32*(half*LANES+lane) +: 32] = re;
    end
  end

endmodule
