module prefetch_fifo (
  input  logic         scan_en,
  input  logic         write_clk,
  input  logic         write_reset,
  input  logic         push_valid,
  input  logic [127:0] push_data,
  input  logic         push_first,
  input  logic         push_last,
  input  logic         push_carrier,
  input  logic         push_mode,
  input  logic [8:0]   push_symbol,
  output logic         push_ready,
  output logic         write_request,
  input  logic         read_clk,
  input  logic         read_reset,
  output logic         head_valid,
  output logic [127:0] head_data,
  output logic         head_first,
  output logic         head_last,
  output logic         head_carrier,
  output logic         head_mode,
  output logic [8:0]   head_symbol,
  input  logic         head_pop,
  output logic         read_request,
  output logic         flushed
);

  localparam int ENTRY_BITS = 141;

  function automatic logic [4:0] gray_to_binary(input logic [4:0] gray);
    logic [4:0] binary;
    binary[4] = gray[4];
    for (int i = 3; i >= 0; i--)
      binary[i] = binary[i+1] ^ gray[i];
    return binary;
  endfunction

  logic [ENTRY_BITS-1:0] entry [16];
  logic [ENTRY_BITS-1:0] head_entry;

  logic       write_acknowledge;
  logic       write_stopped;
  logic       write_clear;
  logic [4:0] write_pointer;
  logic [4:0] write_pointer_next;
  logic [4:0] write_gray;
  logic [4:0] read_gray_synced;
  logic [4:0] read_pointer_seen;
  logic       write_enable;
  logic       space;

  logic       read_acknowledge;
  logic       read_stopped;
  logic       read_clear;
  logic [4:0] read_pointer;
  logic [4:0] write_gray_synced;
  logic [4:0] write_pointer_seen;
  logic [4:0] read_gray;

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
  assign write_enable = push_valid & push_ready;
  assign write_pointer_next = write_pointer + 5'(write_enable);

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_pointer <= 5'd0;
      write_gray    <= 5'd0;
    end
    else begin
      write_pointer <= write_pointer_next;
      write_gray    <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  for (genvar i = 0; i < 5; i++) begin : g_read_gray_sync
    sync_cell u_sync_cell (
      .clk     (write_clk),
      .data_in (read_gray[i]),
      .data_out(read_gray_synced[i])
    );
  end

  assign read_pointer_seen = gray_to_binary(read_gray_synced);

  always_ff @(posedge write_clk) begin
    space <= write_pointer_next - read_pointer_seen != 5'd16;
  end

  assign push_ready = space & ~write_stopped;

  for (genvar i = 0; i < 16; i++) begin : g_entry
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] word;

    clock_gate u_entry_gate (
      .clk        (write_clk),
      .enable     (write_enable && write_pointer[3:0] == 4'(i)),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= {push_symbol, push_mode, push_carrier, push_last, push_first, push_data};
    end

    assign entry[i] = word;
  end

  // read side
  for (genvar i = 0; i < 5; i++) begin : g_write_gray_sync
    sync_cell u_sync_cell (
      .clk     (read_clk),
      .data_in (write_gray[i]),
      .data_out(write_gray_synced[i])
    );
  end

  assign write_pointer_seen = gray_to_binary(write_gray_synced);

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_pointer <= 5'd0;
      read_gray    <= 5'd0;
    end
    else if (head_pop && head_valid) begin
      read_pointer <= read_pointer + 5'd1;
      read_gray    <= (read_pointer + 5'd1) ^ ((read_pointer + 5'd1) >> 1);
    end
  end

  assign head_valid = ~read_stopped & (write_pointer_seen != read_pointer);
  assign head_entry = entry[read_pointer[3:0]];
  assign {head_symbol, head_mode, head_carrier, head_last, head_first, head_data} = head_entry;

  // the write side asked for this flush, so what it had sent is lost
  assign flushed = read_clear & ~read_request;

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
  logic [4:0] write_edges = 5'd0;
  logic [4:0] read_edges = 5'd0;

  always_ff @(posedge write_clk) begin
    write_edges <= write_edges + 5'd1;
  end

  always_ff @(posedge read_clk) begin
    read_edges <= read_edges + 5'd1;
  end

  // A pointer changes by more than one Gray step only while the other side is stopped. A running side sees the
  // other pointer advance by at most one entry per edge of the other clock in the interval that its synchroniser
  // sampled two and three cycles back, plus one for the order of coincident edges, and a larger step is a cleared
  // pointer that reached it. Edges are counted, not cycles, because clk_core stops during a mux switch.
  write_jump_when_stopped: assert property (@(posedge write_clk) $past(write_checking, 2) !== 1'b1 || read_checking !== 1'b1
    || $past(read_stopped) || ((write_gray ^ $past(write_gray)) & 5'((write_gray ^ $past(write_gray)) - 5'd1)) == 5'd0);
  read_jump_when_stopped: assert property (@(posedge read_clk) $past(read_checking, 2) !== 1'b1 || write_checking !== 1'b1
    || $past(write_stopped) || ((read_gray ^ $past(read_gray)) & 5'((read_gray ^ $past(read_gray)) - 5'd1)) == 5'd0);
  write_pointer_settled: assert property (@(posedge read_clk) $past(read_checking) !== 1'b1 || write_checking !== 1'b1
    || read_stopped || 5'(write_pointer_seen - $past(write_pointer_seen))
    <= 5'($past(write_edges, 2) - $past(write_edges, 3)) + 5'd1);
  read_pointer_settled: assert property (@(posedge write_clk) $past(write_checking, 2) !== 1'b1 || read_checking !== 1'b1
    || write_stopped || (5'(read_pointer_seen - $past(read_pointer_seen))
    <= 5'($past(read_edges, 2) - $past(read_edges, 3)) + 5'd1
    && 5'($past(read_pointer_seen) - $past(read_pointer_seen, 2))
    <= 5'($past(read_edges, 3) - $past(read_edges, 4)) + 5'd1));
  head_held: assert property (@(posedge read_clk) $past(read_checking) !== 1'b1 || write_checking !== 1'b1 || !head_valid
    || read_pointer != $past(read_pointer) || head_entry === $past(head_entry));

endmodule
