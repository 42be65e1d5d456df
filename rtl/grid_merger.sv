module grid_merger
  import dlur_pkg::*;
(
  input  logic              clk,
  input  logic              scan_en,
  input  logic              rst,
  input  logic              flush,

  input  logic              start,
  input  logic              start_carrier,
  input  logic              start_slot,
  input  logic [8:0]        start_symbol,
  input  logic              start_mode,
  input  logic [15:0]       gain_nr,
  input  logic [15:0]       gain_lte,
  output logic              idle,
  output logic              done,

  output logic [BANKS-1:0]  bank_select,
  output logic              bank_read,
  output logic [7:0]        bank_row,
  input  logic [127:0]      read_data,

  input  logic              pf_ready,
  output logic              pf_valid,
  output logic [127:0]      pf_data,
  output logic              pf_first,
  output logic              pf_last,
  output logic              pf_carrier,
  output logic              pf_mode,
  output logic [8:0]        pf_symbol
);

  // entries between the address stage and the output register
  localparam int CREDITS = 5;
  localparam int QUEUE_DEPTH = CREDITS - 1;

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_PRIME,
    PHASE_UPPER,
    PHASE_GUARD,
    PHASE_LOWER,
    PHASE_HELD
  } phase_t;

  typedef struct packed {
    logic       valid;
    logic       emit;
    logic       read;
    logic       held;
    logic       prime;
    logic       first;
    logic       last;
    logic [1:0] shift;
  } item_t;

  phase_t      phase;
  logic [9:0]  remaining;
  logic [6:0]  word_bank;
  logic [7:0]  word_row;
  logic [7:0]  row_base;
  logic        first_pending;
  logic        symbol_carrier;
  logic        symbol_mode;
  logic [15:0] gain;
  logic [1:0]  upper_shift;
  logic [1:0]  lower_shift;

  logic [8:0]  clear_remaining;
  logic [6:0]  clear_bank;
  logic [7:0]  clear_row;
  logic        clear_now;

  logic        nr_mode_a;
  logic        pop;
  logic [2:0]  in_use;
  logic        credit;
  logic        item_go;
  logic        item_emit;
  logic        item_read;
  logic        item_last;
  logic        phase_end;
  logic [6:0]  word_bank_step;
  logic        word_row_step;

  item_t       address_item;
  item_t       tag_1;
  item_t       tag_2;
  item_t       tag_3;
  item_t       tag_4;

  logic [127:0] current_word;
  logic [63:0]  carry_upper;
  logic [63:0]  held_low;
  logic [127:0] aligned;

  logic         align_valid;
  logic         align_first;
  logic         align_last;
  logic [127:0] align_data;

  logic         product_valid;
  logic         product_first;
  logic         product_last;
  logic [7:0][3:0][20:0] product;

  logic         sum_valid;
  logic         sum_first;
  logic         sum_last;
  logic [7:0][32:0] sum;

  logic [127:0] scaled;
  logic [QUEUE_DEPTH-1:0][129:0] queue;
  logic [1:0]   queue_read;
  logic [1:0]   queue_write;
  logic [2:0]   queue_count;
  logic         out_free;
  logic         direct;
  logic         out_load;

  logic         setup_clk;
  logic         carry_clk;
  logic         held_clk;
  logic         align_clk;
  logic         out_clk;

  // symbol set-up
  assign nr_mode_a = (symbol_carrier == CARRIER_NR) && (symbol_mode == MODE_A);

  clock_gate u_setup_gate (
    .clk        (clk),
    .enable     (start),
    .test_enable(scan_en),
    .gated_clk  (setup_clk)
  );

  always_ff @(posedge setup_clk) begin
    symbol_carrier <= start_carrier;
    symbol_mode    <= start_mode;
    pf_carrier     <= start_carrier;
    pf_mode        <= start_mode;
    pf_symbol      <= start_symbol;
    gain           <= start_carrier ? gain_lte : gain_nr;
    if (start_carrier == CARRIER_LTE) begin
      row_base    <= start_slot ? 8'(LTE_SLOT_ROWS) : 8'd0;
      upper_shift <= 2'd1;
      lower_shift <= 2'd0;
    end
    else begin
      row_base    <= start_slot ? 8'(NR_SLOT_ROWS) : 8'd0;
      upper_shift <= start_mode ? 2'd0 : 2'd2;
      lower_shift <= start_mode ? 2'd0 : 2'd2;
    end
  end

  // credits cover the pipeline, the queue and the output register
  assign pop    = pf_valid & pf_ready;
  assign credit = (in_use < 3'(CREDITS)) | pop;

  // bin walk
  assign item_emit = (phase == PHASE_UPPER) | (phase == PHASE_GUARD) | (phase == PHASE_LOWER) | (phase == PHASE_HELD);
  assign item_read = (phase == PHASE_PRIME) | (phase == PHASE_UPPER) | (phase == PHASE_LOWER);
  assign item_go   = (phase == PHASE_PRIME) | (item_emit & credit);
  assign phase_end = (phase == PHASE_PRIME) | (phase == PHASE_HELD) | (remaining == 10'd1);
  assign item_last = ((phase == PHASE_LOWER) & (remaining == 10'd1) & ~nr_mode_a) | (phase == PHASE_HELD);

  always_comb begin
    if (symbol_carrier == CARRIER_NR) begin
      word_bank_step = {word_bank[5:0], word_bank[6]};
      word_row_step  = word_bank[6];
    end
    else begin
      word_bank_step = {4'b0, word_bank[1:0], word_bank[2]};
      word_row_step  = word_bank[2];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush)
      phase <= PHASE_IDLE;
    else if (start) begin
      if (start_carrier == CARRIER_NR && start_mode == MODE_A)
        phase <= PHASE_PRIME;
      else
        phase <= PHASE_UPPER;
    end
    else if (item_go && phase_end) begin
      case (phase)
        PHASE_PRIME: phase <= PHASE_UPPER;
        PHASE_UPPER: phase <= PHASE_GUARD;
        PHASE_GUARD: phase <= PHASE_LOWER;
        PHASE_LOWER: phase <= nr_mode_a ? PHASE_HELD : PHASE_IDLE;
        default:     phase <= PHASE_IDLE;
      endcase
    end
  end

  // word counters, first words 409 (bank 3, row 58), 159 (bank 5, row 22) and 150 (bank 0, row 50)
  always_ff @(posedge clk) begin
    if (start) begin
      if (start_carrier == CARRIER_LTE) begin
        remaining <= 10'(LTE_UPPER_ENTRIES);
        word_bank <= 7'b0000001;
        word_row  <= (start_slot ? 8'(LTE_SLOT_ROWS) : 8'd0) + 8'd50;
      end
      else if (start_mode == MODE_A) begin
        remaining <= 10'(NR_A_UPPER_ENTRIES);
        word_bank <= 7'b0001000;
        word_row  <= (start_slot ? 8'(NR_SLOT_ROWS) : 8'd0) + 8'd58;
      end
      else begin
        remaining <= 10'(NR_B_UPPER_ENTRIES);
        word_bank <= 7'b0100000;
        word_row  <= (start_slot ? 8'(NR_SLOT_ROWS) : 8'd0) + 8'd22;
      end
    end
    else if (item_go) begin
      if (item_read) begin
        word_bank <= word_bank_step;
        if (word_row_step)
          word_row <= word_row + 8'd1;
      end
      if (phase == PHASE_UPPER && phase_end) begin
        if (symbol_carrier == CARRIER_LTE)
          remaining <= 10'(LTE_GUARD_ENTRIES);
        else if (symbol_mode == MODE_A)
          remaining <= 10'(NR_A_GUARD_ENTRIES);
        else
          remaining <= 10'(NR_B_GUARD_ENTRIES);
      end
      else if (phase == PHASE_GUARD && phase_end) begin
        word_bank <= 7'b0000001;
        word_row  <= row_base;
        if (symbol_carrier == CARRIER_LTE)
          remaining <= 10'(LTE_LOWER_ENTRIES);
        else if (symbol_mode == MODE_A)
          remaining <= 10'(NR_A_LOWER_ENTRIES);
        else
          remaining <= 10'(NR_B_LOWER_ENTRIES);
      end
      else if (phase != PHASE_PRIME) begin
        remaining <= remaining - 10'd1;
      end
    end
  end

  // The mode B clears of NR words 318 to 818 run during the guard entries, which need no bank.
  // Word 318 is bank 3, row 45.
  assign clear_now = (phase == PHASE_GUARD) && (clear_remaining != 9'd0);

  always_ff @(posedge clk) begin
    if (rst || flush)
      clear_remaining <= 9'd0;
    else if (start)
      clear_remaining <= (start_carrier == CARRIER_NR && start_mode == MODE_B) ? 9'(NR_B_EXTRA_CLEARS) : 9'd0;
    else if (clear_now)
      clear_remaining <= clear_remaining - 9'd1;
  end

  always_ff @(posedge clk) begin
    if (start) begin
      clear_bank <= 7'b0001000;
      clear_row  <= (start_slot ? 8'(NR_SLOT_ROWS) : 8'd0) + 8'd45;
    end
    else if (clear_now) begin
      clear_bank <= {clear_bank[5:0], clear_bank[6]};
      if (clear_bank[6])
        clear_row <= clear_row + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush)
      first_pending <= 1'b0;
    else if (start)
      first_pending <= 1'b1;
    else if (item_go && item_emit)
      first_pending <= 1'b0;
  end

  // address stage
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      address_item <= '0;
      bank_select  <= '0;
    end
    else begin
      address_item.valid <= item_go;
      address_item.emit  <= item_go & item_emit;
      address_item.read  <= item_go & item_read;
      address_item.held  <= phase == PHASE_HELD;
      address_item.prime <= phase == PHASE_PRIME;
      address_item.first <= first_pending & item_emit;
      address_item.last  <= item_last;
      address_item.shift <= (phase == PHASE_LOWER || phase == PHASE_HELD) ? lower_shift : upper_shift;
      if (item_go && item_read)
        bank_select <= (symbol_carrier == CARRIER_NR) ? {3'b0, word_bank} : {word_bank[2:0], 7'b0};
      else if (clear_now)
        bank_select <= {3'b0, clear_bank};
      else
        bank_select <= '0;
    end
  end

  always_ff @(posedge clk) begin
    bank_read <= item_go & item_read;
    bank_row  <= (item_go && item_read) ? word_row : clear_row;
  end

  // tags wait for the grid read
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      tag_1 <= '0;
      tag_2 <= '0;
      tag_3 <= '0;
      tag_4 <= '0;
    end
    else begin
      tag_1 <= address_item;
      tag_2 <= tag_1;
      tag_3 <= tag_2;
      tag_4 <= tag_3;
    end
  end

  // realignment and zero fill
  always_comb begin
    if (tag_4.read)
      current_word = read_data;
    else if (tag_4.held)
      current_word = {64'd0, held_low};
    else
      current_word = '0;
    case (tag_4.shift)
      2'd1:    aligned = {current_word[95:0], carry_upper[63:32]};
      2'd2:    aligned = {current_word[63:0], carry_upper};
      default: aligned = current_word;
    endcase
  end

  clock_gate u_carry_gate (
    .clk        (clk),
    .enable     (start | tag_4.valid),
    .test_enable(scan_en),
    .gated_clk  (carry_clk)
  );

  always_ff @(posedge carry_clk) begin
    if (start)
      carry_upper <= '0;
    else
      carry_upper <= current_word[127:64];
  end

  clock_gate u_held_gate (
    .clk        (clk),
    .enable     (tag_4.prime),
    .test_enable(scan_en),
    .gated_clk  (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_low <= read_data[63:0];
  end

  always_ff @(posedge clk) begin
    if (rst || flush)
      align_valid <= 1'b0;
    else
      align_valid <= tag_4.emit;
  end

  clock_gate u_align_gate (
    .clk        (clk),
    .enable     (tag_4.emit),
    .test_enable(scan_en),
    .gated_clk  (align_clk)
  );

  always_ff @(posedge align_clk) begin
    align_first <= tag_4.first;
    align_last  <= tag_4.last;
    align_data  <= aligned;
  end

  // gain, first stage: four 16 x 4 partial products per component
  for (genvar part = 0; part < 8; part++) begin : g_product
    logic product_clk;

    clock_gate u_product_gate (
      .clk        (clk),
      .enable     (align_valid),
      .test_enable(scan_en),
      .gated_clk  (product_clk)
    );

    for (genvar digit = 0; digit < 4; digit++) begin : g_digit
      always_ff @(posedge product_clk) begin
        product[part][digit] <= $signed(align_data[16*part +: 16]) * $signed({1'b0, gain[4*digit +: 4]});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush)
      product_valid <= 1'b0;
    else
      product_valid <= align_valid;
    product_first <= align_first;
    product_last  <= align_last;
  end

  // gain, second stage: sum with the rounding constant
  for (genvar part = 0; part < 8; part++) begin : g_sum
    logic        sum_clk;
    logic [32:0] part_sum;

    clock_gate u_sum_gate (
      .clk        (clk),
      .enable     (product_valid),
      .test_enable(scan_en),
      .gated_clk  (sum_clk)
    );

    assign sum[part] = part_sum;

    always_ff @(posedge sum_clk) begin
      part_sum <= 33'($signed(product[part][0])) + 33'($signed({product[part][1], 4'd0}))
                + 33'($signed({product[part][2], 8'd0})) + 33'($signed({product[part][3], 12'd0})) + 33'd8192;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush)
      sum_valid <= 1'b0;
    else
      sum_valid <= product_valid;
    sum_first <= product_first;
    sum_last  <= product_last;
  end

  // shift and saturation
  for (genvar part = 0; part < 8; part++) begin : g_saturate
    logic overflow;
    assign overflow = sum[part][32:29] != {4{sum[part][32]}};
    assign scaled[16*part +: 16] = overflow ? (sum[part][32] ? 16'h8000 : 16'h7fff) : sum[part][29:14];
  end

  // output register with a small queue behind it
  assign out_free = ~pf_valid | pf_ready;
  assign direct   = out_free & (queue_count == 3'd0);

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      pf_valid    <= 1'b0;
      queue_read  <= 2'd0;
      queue_write <= 2'd0;
      queue_count <= 3'd0;
    end
    else begin
      if (out_free) begin
        if (queue_count != 3'd0) begin
          pf_valid   <= 1'b1;
          queue_read <= queue_read + 2'd1;
        end
        else begin
          pf_valid <= sum_valid;
        end
      end
      if (sum_valid && !direct)
        queue_write <= queue_write + 2'd1;
      queue_count <= queue_count + 3'(sum_valid && !direct) - 3'(out_free && queue_count != 3'd0);
    end
  end

  assign out_load = out_free & ((queue_count != 3'd0) | sum_valid);

  clock_gate u_out_gate (
    .clk        (clk),
    .enable     (out_load),
    .test_enable(scan_en),
    .gated_clk  (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (queue_count != 3'd0)
      {pf_last, pf_first, pf_data} <= queue[queue_read];
    else
      {pf_last, pf_first, pf_data} <= {sum_last, sum_first, scaled};
  end

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
    logic         queue_clk;
    logic [129:0] word;

    clock_gate u_queue_gate (
      .clk        (clk),
      .enable     (sum_valid && !direct && queue_write == 2'(entry)),
      .test_enable(scan_en),
      .gated_clk  (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      word <= {sum_last, sum_first, scaled};
    end

    assign queue[entry] = word;
  end

  always_ff @(posedge clk) begin
    if (rst || flush)
      in_use <= 3'd0;
    else
      in_use <= in_use + 3'(item_go & item_emit) - 3'(pop);
  end

  // done once the last read and its clear are in the bank
  always_ff @(posedge clk) begin
    if (rst || flush)
      done <= 1'b0;
    else
      done <= tag_4.valid & tag_4.last;
  end

  assign idle = (phase == PHASE_IDLE) & ~address_item.valid & ~tag_1.valid & ~tag_2.valid & ~tag_3.valid
              & ~tag_4.valid & (in_use == 3'd0) & ~start;

  // assertions hold from the first reset on, since the start state is arbitrary
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (rst)
      checking <= 1'b1;
  end

  property clears_end_in_guard;
    @(posedge clk) disable iff (rst || !checking) !(phase == PHASE_GUARD && item_go && phase_end && clear_remaining > 9'd1);
  endproperty
  assert property (clears_end_in_guard);

  property credits_bound_queue;
    @(posedge clk) disable iff (rst || !checking) !(sum_valid && !direct && queue_count == 3'(QUEUE_DEPTH));
  endproperty
  assert property (credits_bound_queue);

endmodule
