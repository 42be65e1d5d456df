import dlur_tb_pkg::*;

module ingress_driver (
  input  logic         clk,
  input  logic         rst_fab_n,
  output logic [255:0] tdata,
  output logic         tvalid,
  input  logic         tready,
  output logic         tlast
);

  typedef struct packed {
    logic [1:0]   tag;
    logic         last;
    logic [255:0] data;
  } beat_t;

  beat_t queue [$];

  // settings written by the test sequence
  int  gap_percent = 0;

  // offered cycles and accepted beats, by the tag given at push
  longint offered_cycles [4] = '{default: 0};
  longint accepted_beats [4] = '{default: 0};
  longint total_beats = 0;
  logic [1:0] current_tag = 2'd0;
  int reset_cycles = 0;

  initial begin
    tdata = '0;
    tvalid = 1'b0;
    tlast = 1'b0;
  end

  function automatic void push(input logic [255:0] data, input bit last, input logic [1:0] tag = 2'd0);
    beat_t beat;
    beat.tag = tag;
    beat.last = last;
    beat.data = data;
    queue.push_back(beat);
  endfunction

  function automatic bit idle();
    return queue.size() == 0 && !tvalid;
  endfunction

  // a beat is held until accepted; the fabric reset drops whatever is queued
  always @(posedge clk) begin
    beat_t beat;

    if (tvalid && tready === 1'b1 && rst_fab_n === 1'b1)
      total_beats <= total_beats + 1;
    if (tvalid && current_tag != 2'd0) begin
      offered_cycles[current_tag] <= offered_cycles[current_tag] + 1;
      if (tready === 1'b1)
        accepted_beats[current_tag] <= accepted_beats[current_tag] + 1;
    end

    reset_cycles <= rst_fab_n !== 1'b1 ? reset_cycles + 1 : 0;
    if (rst_fab_n !== 1'b1) begin
      if (tready === 1'b1 && reset_cycles > 0)
        fail("s_axis_tready high during the fabric reset");
      queue.delete();
      tvalid <= 1'b0;
      tlast <= 1'b0;
    end
    else if (!tvalid || tready === 1'b1) begin
      if (queue.size() != 0 && ($urandom % 100) >= gap_percent) begin
        beat = queue.pop_front();
        tdata <= beat.data;
        tlast <= beat.last;
        tvalid <= 1'b1;
        current_tag <= beat.tag;
      end
      else begin
        tvalid <= 1'b0;
        tlast <= 1'b0;
      end
    end
  end

  function automatic int permille(input int tag);
    return offered_cycles[tag] == 0 ? 0 : int'((accepted_beats[tag] * 1000) / offered_cycles[tag]);
  endfunction

  // offer the next queued beat at once, at a falling edge, so it meets the first rising edge after a reset
  task automatic offer_now();
    beat_t beat;
    if (queue.size() == 0)
      return;
    beat = queue.pop_front();
    tdata <= beat.data;
    tlast <= beat.last;
    tvalid <= 1'b1;
    current_tag <= beat.tag;
  endtask

  task automatic wait_idle();
    while (!idle())
      @(posedge clk);
  endtask

endmodule
