module grid_bank_channel (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         rst,
  input  logic         flush,
  input  logic         hold,

  input  logic         request_valid,
  input  logic [7:0]   request_row,
  input  logic [127:0] request_data,
  input  logic [3:0]   request_mask,
  input  logic         request_slot,

  input  logic         merger_next,
  input  logic         merger_next_read,
  input  logic [7:0]   merger_next_row,

  output logic         ram_clk,
  output logic         ram_ce,
  output logic         ram_we,
  output logic [7:0]   ram_addr,
  output logic [127:0] ram_wd,
  input  logic [127:0] ram_rd,

  output logic [127:0] read_term,
  output logic         skid_next,
  output logic         sweep_active,
  output logic [1:0]   slot_pending
);

  logic         request_held;
  logic [7:0]   request_held_row;
  logic [127:0] request_held_data;
  logic [3:0]   request_held_mask;
  logic         request_held_slot;

  logic         skid_valid;
  logic [7:0]   skid_row;
  logic [127:0] skid_data;
  logic [3:0]   skid_mask;
  logic         skid_slot;

  logic         merger_read;
  logic         merger_clear;
  logic [7:0]   merger_row;

  logic [7:0]   sweep_row;

  logic         pin_ce;
  logic         pin_we;
  logic [7:0]   pin_addr;
  logic [127:0] pin_data;
  logic [3:0]   pin_mask;
  logic         pin_slot;
  logic         pin_rmw_read;
  logic         pin_writeback;
  logic         pin_merger_read;
  logic         read_select;

  logic         writeback_due;
  logic         clear_due;
  logic         bank_taken;
  logic         candidate_valid;
  logic [7:0]   candidate_row;
  logic [127:0] candidate_data;
  logic [3:0]   candidate_mask;
  logic         candidate_slot;
  logic         candidate_full;
  logic         issue;
  logic         request_taken;
  logic         skid_load;
  logic         request_load;
  logic         skid_capture;
  logic         pin_load;
  logic         request_clk;
  logic         skid_clk;
  logic         pin_clk;

  // merger address stage, one cycle behind the merger's own
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      merger_read  <= 1'b0;
      merger_clear <= 1'b0;
    end
    else begin
      merger_read  <= merger_next & merger_next_read;
      merger_clear <= merger_next & ~merger_next_read;
    end
    merger_row <= merger_next_row;
  end

  // zero sweep of all rows after reset and flush
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      sweep_active <= 1'b1;
      sweep_row    <= 8'd0;
    end
    else if (sweep_active) begin
      sweep_row <= sweep_row + 8'd1;
      if (sweep_row == 8'd255)
        sweep_active <= 1'b0;
    end
  end

  // arbitration for the next macro cycle
  assign writeback_due   = pin_rmw_read;
  assign clear_due       = pin_merger_read;
  assign bank_taken      = sweep_active | writeback_due | clear_due | merger_read | merger_clear;
  assign candidate_valid = skid_valid | request_held;
  assign candidate_row   = skid_valid ? skid_row : request_held_row;
  assign candidate_data  = skid_valid ? skid_data : request_held_data;
  assign candidate_mask  = skid_valid ? skid_mask : request_held_mask;
  assign candidate_slot  = skid_valid ? skid_slot : request_held_slot;
  assign candidate_full  = &candidate_mask;

  // a partial word is read now and written back next cycle, so the merger must not need the bank then
  assign issue = candidate_valid & ~bank_taken & (candidate_full | ~merger_next);

  assign request_taken = request_held & ~(skid_valid & ~issue);
  assign skid_load     = ~skid_valid | issue;
  assign skid_next     = skid_valid ? (~issue | request_held) : (request_held & ~issue);

  // request register
  always_ff @(posedge clk) begin
    if (rst || flush)
      request_held <= 1'b0;
    else if (!hold)
      request_held <= request_valid;
    else
      request_held <= request_held & ~request_taken;
  end

  assign request_load = ~hold & request_valid;

  clock_gate u_request_gate (
    .clk        (clk),
    .enable     (request_load),
    .test_enable(scan_en),
    .gated_clk  (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_held_row  <= request_row;
    request_held_data <= request_data;
    request_held_mask <= request_mask;
    request_held_slot <= request_slot;
  end

  // skid entry
  always_ff @(posedge clk) begin
    if (rst || flush)
      skid_valid <= 1'b0;
    else
      skid_valid <= skid_next;
  end

  // the entry is read only while valid, and it becomes valid only with a request held
  assign skid_capture = skid_load & request_held;

  clock_gate u_skid_gate (
    .clk        (clk),
    .enable     (skid_capture),
    .test_enable(scan_en),
    .gated_clk  (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_row  <= request_held_row;
    skid_data <= request_held_data;
    skid_mask <= request_held_mask;
    skid_slot <= request_held_slot;
  end

  // macro pins
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      pin_ce          <= 1'b0;
      pin_we          <= 1'b0;
      pin_rmw_read    <= 1'b0;
      pin_writeback   <= 1'b0;
      pin_merger_read <= 1'b0;
    end
    else begin
      pin_ce          <= bank_taken | issue;
      pin_we          <= sweep_active | writeback_due | clear_due | (~merger_read & merger_clear) | (issue & candidate_full);
      pin_rmw_read    <= issue & ~candidate_full;
      pin_writeback   <= ~sweep_active & writeback_due;
      pin_merger_read <= ~sweep_active & ~writeback_due & ~clear_due & merger_read;
    end
  end

  // a write-back keeps the address and data of its read
  assign pin_load = sweep_active | clear_due | (~writeback_due & (merger_read | merger_clear | issue));

  clock_gate u_pin_gate (
    .clk        (clk),
    .enable     (pin_load),
    .test_enable(scan_en),
    .gated_clk  (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    if (sweep_active) begin
      pin_addr <= sweep_row;
      pin_data <= '0;
    end
    else if (clear_due) begin
      pin_data <= '0;
    end
    else if (merger_read || merger_clear) begin
      pin_addr <= merger_row;
      pin_data <= '0;
    end
    else begin
      pin_addr <= candidate_row;
      pin_data <= candidate_data;
      pin_mask <= candidate_mask;
      pin_slot <= candidate_slot;
    end
  end

  // the macro is clocked only in cycles with its chip enable
  clock_gate u_ram_gate (
    .clk        (clk),
    .enable     (pin_ce),
    .test_enable(scan_en),
    .gated_clk  (ram_clk)
  );

  assign ram_ce   = pin_ce;
  assign ram_we   = pin_we;
  assign ram_addr = pin_addr;

  // write-back merges the new REs into the word read in the previous cycle
  for (genvar re = 0; re < 4; re++) begin : g_merge
    assign ram_wd[32*re +: 32] = (pin_writeback && !pin_mask[re]) ? ram_rd[32*re +: 32] : pin_data[32*re +: 32];
  end

  // first term of the bank select
  always_ff @(posedge clk) begin
    if (rst || flush)
      read_select <= 1'b0;
    else
      read_select <= pin_merger_read;
  end

  assign read_term = read_select ? ram_rd : '0;

  for (genvar slot = 0; slot < 2; slot++) begin : g_pending
    assign slot_pending[slot] = (request_held && request_held_slot == slot)
                              | (skid_valid && skid_slot == slot)
                              | ((pin_rmw_read || pin_writeback) && pin_slot == slot);
  end

  // assertions hold from the first reset on, since the start state is arbitrary
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (rst)
      checking <= 1'b1;
  end

  property merger_alone_on_bank;
    @(posedge clk) disable iff (rst || !checking) !((writeback_due || clear_due) && (merger_read || merger_clear));
  endproperty
  assert property (merger_alone_on_bank);

  property skid_stops_writer;
    @(posedge clk) disable iff (rst || !checking) !(skid_valid && !hold);
  endproperty
  assert property (skid_stops_writer);

endmodule
