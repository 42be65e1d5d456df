import dlur_tb_pkg::*;

module reset_x_tb;

  logic clk_a = 1'b0;
  logic clk_b = 1'b0;
  logic clk_dfe = 1'b0;
  logic clk_fab = 1'b0;

  initial begin
    #0.137;
    forever #0.4521 clk_a = ~clk_a;
  end
  initial begin
    #0.311;
    forever #0.67815 clk_b = ~clk_b;
  end
  initial begin
    #0.523;
    forever #0.5086 clk_dfe = ~clk_dfe;
  end
  initial begin
    #0.769;
    forever #1.0 clk_fab = ~clk_fab;
  end

  logic         rst_fab_n = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_dfe_n = 1'b0;
  logic [511:0] ul_in_data = '0;
  logic         ul_in_valid = 1'b0;
  logic         dfe_frame_pulse = 1'b0;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         s_axis_tready;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic [7:0]   m_axis_tuser;
  logic         dfe_sym_req;
  logic         dfe_sym_carrier;
  logic         ul_out_valid;

  dlur dut (
    .clk_fab         (clk_fab),
    .clk_a           (clk_a),
    .clk_b           (clk_b),
    .clk_dfe         (clk_dfe),
    .rst_fab_n       (rst_fab_n),
    .rst_core_n      (rst_core_n),
    .rst_dfe_n       (rst_dfe_n),
    .s_axis_tdata    (256'd0),
    .s_axis_tvalid   (1'b0),
    .s_axis_tready   (s_axis_tready),
    .s_axis_tlast    (1'b0),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hburst      (ahb_hburst),
    .ahb_hprot       (ahb_hprot),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hreadyout),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .m_axis_tdata    (),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tready   (1'b0),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tuser    (m_axis_tuser),
    .dfe_sym_req     (dfe_sym_req),
    .dfe_sym_carrier (dfe_sym_carrier),
    .dfe_sym_grant   (1'b0),
    .dfe_frame_pulse (dfe_frame_pulse),
    .ul_in_data      (ul_in_data),
    .ul_in_valid     (ul_in_valid),
    .ul_out_data     (),
    .ul_out_valid    (ul_out_valid),
    .scan_in         ('0),
    .scan_out        (),
    .scan_en         (1'b0),
    .test_mode       (1'b0)
  );

  ahb_master u_ahb (
    .clk    (clk_fab),
    .hsel   (ahb_hsel),
    .haddr  (ahb_haddr),
    .htrans (ahb_htrans),
    .hwrite (ahb_hwrite),
    .hsize  (ahb_hsize),
    .hburst (ahb_hburst),
    .hprot  (ahb_hprot),
    .hwdata (ahb_hwdata),
    .hready (ahb_hreadyout),
    .hresp  (ahb_hresp),
    .hrdata (ahb_hrdata)
  );

  // m_axis_tready stays low, so a register that only a ready cycle would clear stays unknown
  // each output is watched from its domain's settle time after the release to the end of the run
  localparam int OUTPUTS = 15;
  localparam realtime SETTLE = 64.0;

  string output_name [OUTPUTS] = '{"s_axis_tready", "ahb_hreadyout", "ahb_hresp", "m_axis_tvalid",
                                   "m_axis_tlast", "dfe_sym_req", "ul_out_valid", "m_axis_tuser[0]",
                                   "m_axis_tuser[1]", "m_axis_tuser[2]", "m_axis_tuser[3]", "m_axis_tuser[4]",
                                   "m_axis_tuser[5]", "m_axis_tuser[6]", "m_axis_tuser[7]"};
  int unknown_samples [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  int samples = 0;
  int ready_samples = 0;
  bit watching = 1'b0;

  function automatic void note(input int index, input logic value);
    if ($isunknown(value)) begin
      if (unknown_samples[index] == 0)
        first_unknown[index] = $realtime;
      unknown_samples[index]++;
    end
  endfunction

  always @(negedge clk_fab)
    if (watching) begin
      ready_samples += s_axis_tready === 1'b1;
      note(0, s_axis_tready);
      note(1, ahb_hreadyout);
      note(2, ahb_hresp);
    end

  always @(negedge clk_dfe)
    if (watching) begin
      samples++;
      note(3, m_axis_tvalid);
      note(4, m_axis_tlast);
      note(5, dfe_sym_req);
      note(6, ul_out_valid);
      for (int bit_index = 0; bit_index < 8; bit_index++)
        note(7 + bit_index, m_axis_tuser[bit_index]);
      // the carrier is defined only while a symbol is requested
      if (dfe_sym_req === 1'b1 && $isunknown(dfe_sym_carrier))
        fail("dfe_sym_carrier unknown while dfe_sym_req is high");
    end

  // uplink beats at random
  always @(posedge clk_dfe) begin
    ul_in_valid <= $urandom_range(1, 0);
    ul_in_data <= {16{$urandom}};
  end

  initial begin
    logic [31:0] value;
    bit error;
    int failed;

    $timeformat(-9, 1, " ns", 0);

    // chip reset, then the domains' settle time
    #100;
    @(negedge clk_fab);
    rst_fab_n = 1'b1;
    #0.3;
    rst_core_n = 1'b1;
    #0.9;
    rst_dfe_n = 1'b1;
    #(SETTLE);
    watching = 1'b1;

    // register traffic, an error response and a frame pulse
    u_ahb.read_ok(REG_ID, value);
    u_ahb.write_ok(REG_CTRL, 32'h1);
    u_ahb.write_ok(REG_CLOSE_LEAD, 32'h40);
    u_ahb.read_ok(REG_STATUS, value);
    u_ahb.write(REG_STATUS, 32'hFFFF_FFFF, error);
    if (!error)
      fail("a write to STATUS was not refused");
    @(negedge clk_dfe);
    dfe_frame_pulse = 1'b1;
    @(negedge clk_dfe);
    dfe_frame_pulse = 1'b0;
    #1500;
    u_ahb.read_ok(REG_STATUS, value);
    // both flush handshakes and the sweep must have ended
    if (value[3:1] !== 3'b000)
      fail($sformatf("STATUS 0x%08h at the end, reset or sweep still under way", value));
    if (ready_samples == 0)
      fail("s_axis_tready never rose with the ingress enabled");

    failed = 0;
    for (int index = 0; index < OUTPUTS; index++)
      if (unknown_samples[index] != 0) begin
        failed++;
        $display("%s unknown in %0d samples from %0t", output_name[index], unknown_samples[index],
                 first_unknown[index]);
      end
    $display("RESETX outputs %0d unknown %0d samples %0d errors %0d", OUTPUTS, failed, samples, error_count);
    if (failed != 0 || error_count != 0)
      $error("control outputs unknown after reset");
    $finish;
  end

  initial begin
    #20us;
    $display("RESETX watchdog");
    $fatal(1, "watchdog");
  end

endmodule
