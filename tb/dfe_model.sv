import dlur_tb_pkg::*;

module dfe_model (
  input  logic         clk,
  input  logic         rst_dfe_n,
  input  logic         sym_req,
  input  logic         sym_carrier,
  output logic         sym_grant,
  output logic         frame_pulse,
  output logic         tready,
  input  logic         tvalid,
  input  logic         tlast,
  output logic [511:0] ul_in_data,
  output logic         ul_in_valid,
  input  logic [511:0] ul_out_data,
  input  logic         ul_out_valid
);

  // settings written by the test sequence
  int  grant_delay_min = 1;
  int  grant_delay_max = 6;
  bit  tready_three_in_four = 1'b0;
  bit  tready_random_gaps = 1'b1;
  bit  uplink_active = 1'b0;
  bit  grant_enable = 1'b1;

  longint cycle = 0;
  longint last_pulse_cycle = -1;
  longint grant_cycle = 0;
  int  grant_countdown = 0;
  bit  grant_pending = 1'b0;
  bit  granted_carrier = 1'b0;
  int  grants = 0;
  int  worst_grant_latency = 0;
  int  waiting_first_beat = 0;
  int  req_after_grant = 0;
  bit  req_seen = 1'b0;
  bit  req_carrier_held = 1'b0;

  initial begin
    sym_grant = 1'b0;
    frame_pulse = 1'b0;
    tready = 1'b1;
    ul_in_data = '0;
    ul_in_valid = 1'b0;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // request and grant, and the first beat after the grant counted from the edge at which the grant is sampled
  always @(posedge clk) begin
    sym_grant <= 1'b0;

    if (waiting_first_beat != 0 && !sym_grant) begin
      if (tvalid === 1'b1) begin
        if (int'(cycle - grant_cycle) > worst_grant_latency)
          worst_grant_latency <= int'(cycle - grant_cycle);
        waiting_first_beat <= 0;
      end
      else if (cycle - grant_cycle > 64) begin
        fail("no output beat within 64 cycles of a grant");
        waiting_first_beat <= 0;
      end
    end

    if (sym_grant && sym_req === 1'b1 && rst_dfe_n === 1'b1) begin
      grant_cycle <= cycle;
      waiting_first_beat <= 1;
      req_after_grant <= 1;
    end
    else if (req_after_grant > 0) begin
      if (req_after_grant == 1 && sym_req === 1'b1)
        fail("dfe_sym_req still high in the cycle after the grant was sampled");
      req_after_grant <= 0;
    end

    // a DFE reset ends a granted symbol, and with it the wait for its first beat
    if (rst_dfe_n !== 1'b1) begin
      grant_pending <= 1'b0;
      req_seen <= 1'b0;
      waiting_first_beat <= 0;
    end
    else begin
      if (req_seen && sym_req !== 1'b1 && req_after_grant == 0 && !sym_grant)
        fail("dfe_sym_req fell without a grant");
      if (req_seen && sym_req === 1'b1 && sym_carrier !== req_carrier_held)
        fail("dfe_sym_carrier changed while the request was waiting");
      if (sym_req === 1'b1 && !sym_grant && req_after_grant == 0) begin
        req_seen <= 1'b1;
        req_carrier_held <= sym_carrier;
      end
      else
        req_seen <= 1'b0;

      if (sym_req === 1'b1 && !grant_pending && !sym_grant && req_after_grant == 0 && grant_enable) begin
        grant_pending <= 1'b1;
        grant_countdown <= grant_delay_min + int'($urandom % (grant_delay_max - grant_delay_min + 1));
        granted_carrier <= sym_carrier;
      end
      else if (grant_pending) begin
        if (grant_countdown <= 1) begin
          sym_grant <= 1'b1;
          grant_pending <= 1'b0;
          grants <= grants + 1;
        end
        else
          grant_countdown <= grant_countdown - 1;
      end
    end
  end

  // tready: always high, or a rotating three-in-four pattern with random extra gaps
  int tready_phase = 0;
  always @(posedge clk) begin
    if (!tready_three_in_four)
      tready <= 1'b1;
    else begin
      tready_phase <= (tready_phase + 1) % 4;
      tready <= (tready_phase != 3) && (!tready_random_gaps || $urandom % 16 != 0);
    end
  end

  logic [3:0] tready_window = 4'h0;
  int         tready_pattern_cycles = 0;
  always @(posedge clk) begin
    tready_window <= {tready_window[2:0], tready};
    tready_pattern_cycles <= tready_three_in_four ? tready_pattern_cycles + 1 : 0;
    if (tready_pattern_cycles > 4 && $countones({tready_window[2:0], tready}) > 3)
      fail("bench tready pattern broke its own three-in-four rule");
  end

  // a grant in the current cycle, driven at a falling edge, whatever the request
  task automatic grant_now();
    sym_grant <= 1'b1;
  endtask

  task automatic pulse_frame();
    @(negedge clk);
    frame_pulse = 1'b1;
    @(negedge clk);
    frame_pulse = 1'b0;
    last_pulse_cycle = cycle - 1;
  endtask

  // uplink: valid follows a de Bruijn sequence, so every four-cycle pattern of valid occurs
  localparam logic [15:0] VALID_SEQUENCE = 16'b0000100110101111;
  logic [511:0] sent_data [3] = '{default: '0};
  logic         sent_valid [3] = '{default: 1'b0};
  int           uplink_cycles = 0;
  int           uplink_beats = 0;
  int           uplink_index = 0;

  always @(posedge clk) begin
    logic [511:0] next_data;
    logic         next_valid;

    if (uplink_active) begin
      for (int i = 0; i < 16; i++)
        next_data[32*i +: 32] = $urandom;
      next_valid = VALID_SEQUENCE[uplink_index];
      uplink_index <= (uplink_index + 1) % 16;
    end
    else begin
      next_data = ul_in_data;
      next_valid = 1'b0;
    end
    ul_in_data <= next_data;
    ul_in_valid <= next_valid;

    sent_data[0] <= next_data;
    sent_valid[0] <= next_valid;
    sent_data[1] <= sent_data[0];
    sent_valid[1] <= sent_valid[0];
    sent_data[2] <= sent_data[1];
    sent_valid[2] <= sent_valid[1];

    if (uplink_cycles < 4)
      uplink_cycles <= uplink_cycles + 1;
    else begin
      check_count++;
      if (ul_out_valid !== sent_valid[2])
        fail($sformatf("uplink: ul_out_valid %b, expected %b (two cycles after ul_in_valid)",
                       ul_out_valid, sent_valid[2]));
      else if (sent_valid[2] && ul_out_data !== sent_data[2])
        fail("uplink: ul_out_data differs from ul_in_data two cycles earlier");
      if (sent_valid[2])
        uplink_beats <= uplink_beats + 1;
    end
  end

endmodule
