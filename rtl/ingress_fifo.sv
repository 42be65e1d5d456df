module ingress_fifo (
  input  logic         scan_en,
  input  logic         write_clk,
  input  logic         write_reset,
  input  logic         push_valid,
  input  logic [255:0] push_data,
  output logic [7:0]   free_count,
  output logic         write_stopped,
  input  logic         read_clk,
  input  logic         read_reset,
  output logic         read_request,
  output logic         read_flush,
  output logic         out_valid,
  output logic [255:0] out_data,
  input  logic         out_pop
);

  localparam int SLICES = 4;

  function automatic logic [7:0] gray_to_binary(input logic [7:0] gray);
    logic [7:0] binary;
    binary[7] = gray[7];
    for (int i = 6; i >= 0; i--)
      binary[i] = binary[i+1] ^ gray[i];
    return binary;
  endfunction

  logic         write_request;
  logic         write_acknowledge;
  logic         write_clear;
  logic [7:0]   write_pointer;
  logic [7:0]   write_gray;
  logic [7:0]   read_gray_synced;
  logic [7:0]   read_pointer_seen;
  logic         write_enable;

  logic         read_acknowledge;
  logic         read_stopped;
  logic         read_clear;
  logic [7:0]   read_pointer;
  logic [7:0]   read_gray;
  logic [7:0]   write_gray_synced;
  logic [7:0]   write_pointer_seen;
  logic         read_enable;
  logic [255:0] read_data;
  logic         arrive_valid;
  logic         head_valid;
  logic [255:0] head_data;
  logic         skid_valid;
  logic [255:0] skid_data;
  logic         pop;
  logic [1:0]   occupancy;
  logic         head_load;
  logic         skid_load;
  logic         head_clk;
  logic         skid_clk;

  // flush handshakes
  flush_handshake u_write_flush (
    .clk               (write_clk),
    .reset             (write_reset),
    .remote_reset      (read_reset),
    .remote_request    (read_request),
    .remote_acknowledge(read_acknowledge),
    .request           (write_request),
    .acknowledge       (write_acknowledge),
    .stopped           (write_stopped),
    .clear             (write_clear)
  );

  flush_handshake u_read_flush (
    .clk               (read_clk),
    .reset             (read_reset),
    .remote_reset      (write_reset),
    .remote_request    (write_request),
    .remote_acknowledge(write_acknowledge),
    .request           (read_request),
    .acknowledge       (read_acknowledge),
    .stopped           (read_stopped),
    .clear             (read_clear)
  );

  // write side
  assign write_enable = push_valid & ~write_stopped;

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_pointer <= 8'd0;
      write_gray    <= 8'd0;
    end
    else if (write_enable) begin
      write_pointer <= write_pointer + 8'd1;
      write_gray    <= (write_pointer + 8'd1) ^ ((write_pointer + 8'd1) >> 1);
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_read_gray_sync
    sync_cell u_sync_cell (
      .clk     (write_clk),
      .data_in (read_gray[i]),
      .data_out(read_gray_synced[i])
    );
  end

  assign read_pointer_seen = gray_to_binary(read_gray_synced);

  always_ff @(posedge write_clk) begin
    free_count <= 8'd128 - (write_pointer - read_pointer_seen);
  end

  // storage, four slices of 64 bits
  // each macro is clocked only in cycles with a write or a read
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    logic ram_write_clk;
    logic ram_read_clk;

    clock_gate u_write_gate (
      .clk        (write_clk),
      .enable     (write_enable),
      .test_enable(scan_en),
      .gated_clk  (ram_write_clk)
    );

    clock_gate u_read_gate (
      .clk        (read_clk),
      .enable     (read_enable),
      .test_enable(scan_en),
      .gated_clk  (ram_read_clk)
    );

    sram_2clk_128x64 u_ram_slice (
      .write_clk    (ram_write_clk),
      .write_enable (write_enable),
      .write_address(write_pointer[6:0]),
      .write_data   (push_data[slice*64 +: 64]),
      .write_mask   ({64{1'b1}}),
      .read_clk     (ram_read_clk),
      .read_enable  (read_enable),
      .read_address (read_pointer[6:0]),
      .read_data    (read_data[slice*64 +: 64])
    );
  end

  // read side
  for (genvar i = 0; i < 8; i++) begin : g_write_gray_sync
    sync_cell u_sync_cell (
      .clk     (read_clk),
      .data_in (write_gray[i]),
      .data_out(write_gray_synced[i])
    );
  end

  assign write_pointer_seen = gray_to_binary(write_gray_synced);

  // a read is issued only when the head and skid registers can take its word without a pop
  assign pop = out_pop & out_valid;
  assign occupancy = 2'(head_valid) + 2'(skid_valid) + 2'(arrive_valid) - 2'(pop);
  assign read_enable = ~read_stopped & (write_pointer_seen != read_pointer) & (occupancy <= 2'd1);

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_pointer <= 8'd0;
      read_gray    <= 8'd0;
    end
    else if (read_enable) begin
      read_pointer <= read_pointer + 8'd1;
      read_gray    <= (read_pointer + 8'd1) ^ ((read_pointer + 8'd1) >> 1);
    end
  end

  always_ff @(posedge read_clk) begin
    if (read_stopped) begin
      arrive_valid <= 1'b0;
      head_valid   <= 1'b0;
      skid_valid   <= 1'b0;
    end
    else begin
      arrive_valid <= read_enable;
      if (!head_valid || pop) begin
        head_valid <= skid_valid | arrive_valid;
        skid_valid <= skid_valid & arrive_valid;
      end
      else if (arrive_valid) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // head and skid data
  assign head_load = (~head_valid | pop) & (skid_valid | arrive_valid);
  assign skid_load = arrive_valid & (skid_valid | (head_valid & ~pop));

  clock_gate u_head_gate (
    .clk        (read_clk),
    .enable     (head_load),
    .test_enable(scan_en),
    .gated_clk  (head_clk)
  );

  clock_gate u_skid_gate (
    .clk        (read_clk),
    .enable     (skid_load),
    .test_enable(scan_en),
    .gated_clk  (skid_clk)
  );

  always_ff @(posedge head_clk) begin
    if (skid_valid)
      head_data <= skid_data;
    else
      head_data <= read_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= read_data;
  end

  // a flush hides the head at once
  assign out_valid = head_valid & ~read_stopped;
  assign out_data = head_data;
  assign read_flush = read_stopped;

  // pointer checks
  // Each side checks once its reset has lasted three cycles, since the start state and the first outputs of
  // its reset synchroniser are arbitrary.
  logic [1:0] write_reset_cycles = 2'd0;
  logic       write_checking;

  always_ff @(posedge write_clk) begin
    if (!write_checking)
      write_reset_cycles <= write_reset ? write_reset_cycles + 2'd1 : 2'd0;
  end

  assign write_checking = write_reset_cycles == 2'd3;

  logic [1:0] read_reset_cycles = 2'd0;
  logic       read_checking;

  always_ff @(posedge read_clk) begin
    if (!read_checking)
      read_reset_cycles <= read_reset ? read_reset_cycles + 2'd1 : 2'd0;
  end

  assign read_checking = read_reset_cycles == 2'd3;

  // clock edges of each side
  logic [7:0] write_edges = 8'd0;
  logic [7:0] read_edges = 8'd0;

  always_ff @(posedge write_clk) begin
    write_edges <= write_edges + 8'd1;
  end

  always_ff @(posedge read_clk) begin
    read_edges <= read_edges + 8'd1;
  end

  // A pointer changes by more than one Gray step only while the other side is stopped. A running side sees the
  // other pointer advance by at most one entry per edge of the other clock in the interval that its synchroniser
  // sampled two and three cycles back, plus one for the order of coincident edges, and a larger step is a cleared
  // pointer that reached it. Edges are counted, not cycles, because clk_core stops during a mux switch.
  write_jump_when_stopped: assert property (@(posedge write_clk) $past(write_checking, 2) !== 1'b1 || read_checking !== 1'b1
    || $past(read_stopped) || ((write_gray ^ $past(write_gray)) & 8'((write_gray ^ $past(write_gray)) - 8'd1)) == 8'd0);
  read_jump_when_stopped: assert property (@(posedge read_clk) $past(read_checking, 2) !== 1'b1 || write_checking !== 1'b1
    || $past(write_stopped) || ((read_gray ^ $past(read_gray)) & 8'((read_gray ^ $past(read_gray)) - 8'd1)) == 8'd0);
  write_pointer_settled: assert property (@(posedge read_clk) $past(read_checking) !== 1'b1 || write_checking !== 1'b1
    || read_stopped || 8'(write_pointer_seen - $past(write_pointer_seen))
    <= 8'($past(write_edges, 2) - $past(write_edges, 3)) + 8'd1);
  read_pointer_settled: assert property (@(posedge write_clk) $past(write_checking, 2) !== 1'b1 || read_checking !== 1'b1
    || write_stopped || (8'(read_pointer_seen - $past(read_pointer_seen))
    <= 8'($past(read_edges, 2) - $past(read_edges, 3)) + 8'd1
    && 8'($past(read_pointer_seen) - $past(read_pointer_seen, 2))
    <= 8'($past(read_edges, 3) - $past(read_edges, 4)) + 8'd1));

endmodule
