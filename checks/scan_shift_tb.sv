module scan_shift_tb;

  // widest scan port the harness takes; the netlist's ports may be narrower
  localparam int CHAINS = 64;

  // every clock at 10 ns; clk_b runs half a period off, so a mux that let clk_b through in test mode
  // would hold clk_core high and the core chains would not shift
  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  dlur dut (
    .clk_fab         (clk),
    .clk_a           (clk),
    .clk_b           (~clk),
    .clk_dfe         (clk),
    .rst_fab_n       (1'b0),
    .rst_core_n      (1'b0),
    .rst_dfe_n       (1'b0),
    .s_axis_tdata    (256'd0),
    .s_axis_tvalid   (1'b0),
    .s_axis_tready   (),
    .s_axis_tlast    (1'b0),
    .ahb_hsel        (1'b0),
    .ahb_haddr       (12'd0),
    .ahb_htrans      (2'd0),
    .ahb_hwrite      (1'b0),
    .ahb_hsize       (3'd0),
    .ahb_hburst      (3'd0),
    .ahb_hprot       (4'd0),
    .ahb_hwdata      (32'd0),
    .ahb_hready      (1'b1),
    .ahb_hreadyout   (),
    .ahb_hresp       (),
    .ahb_hrdata      (),
    .m_axis_tdata    (),
    .m_axis_tvalid   (),
    .m_axis_tready   (1'b0),
    .m_axis_tlast    (),
    .m_axis_tuser    (),
    .dfe_sym_req     (),
    .dfe_sym_carrier (),
    .dfe_sym_grant   (1'b0),
    .dfe_frame_pulse (1'b0),
    .ul_in_data      (512'd0),
    .ul_in_valid     (1'b0),
    .ul_out_data     (),
    .ul_out_valid    (),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .scan_en         (1'b1),
    .test_mode       (1'b1)
  );

  // per chain: [15:0] flops, [16] the chain inverts
  logic [31:0] chain_table [CHAINS];
  logic [CHAINS-1:0] pattern [];
  logic [CHAINS-1:0] observed [];

  // scan_out is sampled before the rising edge and scan_in changes just after the sample,
  // so a bit driven in cycle k leaves a chain of n flops in cycle k + n
  initial begin
    string table_file;
    int used;
    int longest;
    int cycles;
    int failed;
    int checked;
    if (!$value$plusargs("chains=%s", table_file) || !$value$plusargs("used=%d", used))
      $fatal(1, "no +chains= table or +used= count");
    $readmemh(table_file, chain_table);
    longest = 0;
    for (int chain = 0; chain < used; chain++)
      if (!$isunknown(chain_table[chain]) && int'(chain_table[chain][15:0]) > longest)
        longest = int'(chain_table[chain][15:0]);
    cycles = longest + 128;
    pattern = new[cycles];
    observed = new[cycles];
    for (int k = 0; k < cycles; k++)
      for (int chain = 0; chain < CHAINS; chain++)
        pattern[k][chain] = chain < used ? 1'($urandom_range(1, 0)) : 1'b0;

    // test_mode is static on a tester: the clocks run a few cycles before the shift, so that the mux
    // gates' latches hold their test-mode enables from power-up
    #100;

    for (int k = 0; k < cycles; k++) begin
      #2;
      observed[k] = scan_out;
      #1;
      scan_in = pattern[k];
      #7;
    end

    failed = 0;
    checked = 0;
    for (int chain = 0; chain < used; chain++) begin
      int length;
      int mismatches;
      logic invert;
      if ($isunknown(chain_table[chain])) begin
        $display("chain %0d: not in the table", chain);
        failed++;
        continue;
      end
      length = int'(chain_table[chain][15:0]);
      invert = chain_table[chain][16];
      mismatches = 0;
      for (int k = 0; k + length < cycles; k++)
        if (observed[k + length][chain] !== (pattern[k][chain] ^ invert))
          mismatches++;
      checked++;
      if (mismatches != 0 || length == 0) begin
        failed++;
        $display("chain %0d: %0d of %0d bits wrong after %0d flops", chain, mismatches, cycles - length, length);
      end
    end
    $display("SCAN chains %0d shifted %0d failed %0d", used, checked, failed);
    if (failed != 0)
      $error("scan shift failed on %0d chains", failed);
    $finish;
  end

endmodule
