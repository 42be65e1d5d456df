`timescale 1ns / 1ps

module parser_stop_tb;

  localparam realtime PERIOD = 2.0;
  localparam int SECTIONS = 400;
  localparam int REPORTED_ERRORS = 8;

  logic         clk = 1'b0;
  logic         reset = 1'b1;
  logic [255:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic         s_axis_tlast = 1'b0;
  logic         fifo_stopped = 1'b0;
  logic         push_valid;
  logic [255:0] push_data;
  logic         event_malformed;
  logic         event_range_error;
  logic         event_truncated;
  logic         event_ingress_full;

  always #(PERIOD / 2) clk = ~clk;

  section_parser u_parser (
    .clk               (clk),
    .scan_en           (1'b0),
    .reset             (reset),
    .reset_n           (~reset),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tready     (s_axis_tready),
    .s_axis_tlast      (s_axis_tlast),
    .ingress_enable    (1'b1),
    .core_not_ready    (1'b0),
    .fifo_stopped      (fifo_stopped),
    .fifo_free         (8'd128),
    .push_valid        (push_valid),
    .push_data         (push_data),
    .event_malformed   (event_malformed),
    .event_range_error (event_range_error),
    .event_truncated   (event_truncated),
    .event_ingress_full(event_ingress_full)
  );

  // well-formed NR header, start PRB and count below 273
  function automatic logic [255:0] header_word(input int section, input int count);
    logic [255:0] word = '0;
    word[3:0]   = 4'b1001;
    word[15:12] = 4'(section % 10);
    word[21:16] = 6'(section % 2);
    word[27:22] = 6'(section % 14);
    word[48:40] = 9'(section % 100);
    word[57:49] = 9'(count);
    word[74:71] = 4'd9;
    word[78:75] = 4'd1;
    return word;
  endfunction

  // Each section is one header and 1 to 3 PRB beats. The stop starts in the header's decode cycle and lasts
  // `stop_length` cycles (0 to 3), so that short stops end before the FIFO would see the header's push.
  int section = 0;
  int beat = 0;
  int count = 1;
  int stop_length = 0;
  int stop_left = 0;

  // model of the parser's role for each accepted beat
  bit decoding = 1'b0;
  bit decoding_header = 1'b0;
  bit expect_header = 1'b1;
  bit keep = 1'b0;
  bit expected_push = 1'b0;
  bit expected_known = 1'b0;

  int error_count = 0;
  int pushes = 0;
  int stopped_headers = 0;
  int dropped_headers = 0;

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= REPORTED_ERRORS)
      $display("ERROR %t section %0d: %s", $realtime, section, message);
  endfunction

  always @(posedge clk) begin
    automatic bit accept = s_axis_tvalid && s_axis_tready;
    automatic bit push = 1'b0;

    // push of the beat decoded in the cycle before the previous edge
    if (expected_known && push_valid !== expected_push)
      fail($sformatf("push_valid %b, expected %b", push_valid, expected_push));
    pushes += push_valid === 1'b1;

    // the beat decoded in the cycle that ends here
    if (decoding && decoding_header) begin
      push = !fifo_stopped;
      keep = !fifo_stopped;
      if (fifo_stopped)
        stopped_headers++;
      if (fifo_stopped && stop_length <= 2)
        dropped_headers++;
    end
    else if (decoding) begin
      push = keep && !fifo_stopped;
      keep = keep && !fifo_stopped;
    end
    expected_push = push;
    expected_known = !reset;

    // stop pulse from the header's decode cycle
    if (stop_left > 0) begin
      stop_left--;
      fifo_stopped <= stop_left > 0;
    end

    decoding = accept;
    decoding_header = accept && expect_header;
    if (accept) begin
      expect_header = s_axis_tlast;
      if (decoding_header && stop_length > 0) begin
        fifo_stopped <= 1'b1;
        stop_left = stop_length;
      end
    end

    // next beat
    if (!reset && section < SECTIONS && (accept || !s_axis_tvalid)) begin
      if (accept && s_axis_tlast) begin
        section++;
        beat = 0;
      end
      else if (accept) begin
        beat++;
      end
      count = 1 + section % 3;
      stop_length = (section / 3) % 4;
      s_axis_tvalid <= section < SECTIONS;
      s_axis_tdata <= beat == 0 ? header_word(section, count) : {32'(section), 32'(beat), 192'h5a};
      s_axis_tlast <= beat == count;
    end
  end

  initial begin
    $timeformat(-9, 3, " ns", 0);
    repeat (4) @(posedge clk);
    reset <= 1'b0;
    wait (section == SECTIONS);
    repeat (10) @(posedge clk);
    $display("PARSERSTOP sections %0d stopped headers %0d short stops %0d pushes %0d errors %0d", section,
             stopped_headers, dropped_headers, pushes, error_count);
    if (error_count != 0)
      $error("%0d errors", error_count);
    $finish;
  end

endmodule
