import dlur_tb_pkg::*;

module output_monitor (
  input  logic        clk,
  input  logic        rst_dfe_n,
  input  logic [63:0] tdata,
  input  logic        tvalid,
  input  logic        tready,
  input  logic        tlast,
  input  logic [7:0]  tuser,
  input  logic        sym_req,
  input  logic        sym_grant,
  input  logic        sym_carrier
);

  localparam int EXPECT_WORDS = 1 << 19;

  // how an expected symbol is compared
  localparam int CHECK_EXACT   = 0;  // every bin equals the model
  localparam int CHECK_PREFIX  = 1;  // one section may lose its PRBs from some PRB on (close inside it)
  localparam int CHECK_LOST    = 2;  // any PRB may be lost whole or zero-filled (reset windows)
  localparam int CHECK_IGNORE  = 3;  // format only (symbols cut short by a DFE reset)


  logic [63:0] expect_data [EXPECT_WORDS];
  expected_t   expected_nr [$];
  expected_t   expected_lte [$];

  // results
  int symbols_checked = 0;
  int symbols_nr = 0;
  int symbols_lte = 0;
  int symbols_zero_filled = 0;
  int symbols_cut = 0;
  int placed_prbs [$];
  int prefix_counts [$];
  int consumed_nr = 0;
  int consumed_lte = 0;
  int bins_nonzero_checked = 0;
  int mode_b_symbols = 0;
  int frame_mode [16] = '{default: -1};

  sent_t  sent [$];
  longint cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  // cycle in which the request of the symbol being sent rose
  longint request_cycle = 0;
  longint symbol_request_cycle = 0;
  bit     request_seen = 1'b0;
  always @(posedge clk) begin
    request_seen <= sym_req === 1'b1;
    if (sym_req === 1'b1 && !request_seen)
      request_cycle <= cycle;
  end

  // capture
  logic [63:0] beats [2048];
  int   zero_from = -1;
  int   symbol_zero_from = -1;
  int   beat_count = 0;
  int   symbol_beats = 0;
  logic [7:0] first_user = 8'h0;
  bit   in_symbol = 1'b0;
  bit   granted = 1'b0;
  bit   granted_carrier = 1'b0;
  logic [63:0] held_data = '0;
  logic        held_last = 1'b0;
  logic [7:0]  held_user = 8'h0;
  bit          holding = 1'b0;

  function automatic void load(input string path);
    $readmemh(path, expect_data);
  endfunction

  function automatic void add_expected(input bit carrier, input expected_t entry);
    if (carrier)
      expected_lte.push_back(entry);
    else
      expected_nr.push_back(entry);
  endfunction

  function automatic void clear_expected();
    expected_nr.delete();
    expected_lte.delete();
  endfunction

  function automatic int pending(input bit carrier);
    return carrier ? expected_lte.size() : expected_nr.size();
  endfunction

  function automatic int consumed(input bit carrier);
    return carrier ? consumed_lte : consumed_nr;
  endfunction

  // entries from (frame, n) to the end of a later frame that a reset may drop or zero-fill
  function automatic bit in_range(input expected_t entry, input int from_frame, input int from_n, input int to_frame);
    return (entry.frame > from_frame || (entry.frame == from_frame && entry.n >= from_n)) && entry.frame <= to_frame;
  endfunction

  function automatic void make_optional(input bit carrier, input int from_frame, input int from_n, input int to_frame);
    if (carrier) begin
      foreach (expected_lte[i])
        if (in_range(expected_lte[i], from_frame, from_n, to_frame)) begin
          expected_lte[i].droppable = 1'b1;
          expected_lte[i].zero_fill_ok = 1'b1;
        end
    end
    else begin
      foreach (expected_nr[i])
        if (in_range(expected_nr[i], from_frame, from_n, to_frame)) begin
          expected_nr[i].droppable = 1'b1;
          expected_nr[i].zero_fill_ok = 1'b1;
        end
    end
  endfunction

  // Once the bench knows which modes the free frame may take, an entry left with one mode is held to it.
  function automatic expected_t limited(input expected_t entry, input int frame, input logic [1:0] allowed);
    if (!entry.either_mode || entry.frame != frame || allowed == 2'b11)
      return entry;
    entry.either_mode = 1'b0;
    if (!allowed[entry.mode]) begin
      entry.mode = !entry.mode;
      entry.offset = entry.alternate_offset;
    end
    return entry;
  endfunction

  function automatic void limit_modes(input int frame, input logic [1:0] allowed);
    foreach (expected_nr[i])
      expected_nr[i] = limited(expected_nr[i], frame, allowed);
    foreach (expected_lte[i])
      expected_lte[i] = limited(expected_lte[i], frame, allowed);
  endfunction

  // n = -1 allows every symbol of the frame
  function automatic void allow_zero_fill(input bit carrier, input int frame, input int n);
    if (carrier) begin
      foreach (expected_lte[i])
        if (expected_lte[i].frame == frame && (n < 0 || expected_lte[i].n == n))
          expected_lte[i].zero_fill_ok = 1'b1;
    end
    else begin
      foreach (expected_nr[i])
        if (expected_nr[i].frame == frame && (n < 0 || expected_nr[i].n == n))
          expected_nr[i].zero_fill_ok = 1'b1;
    end
  endfunction

  // subcarrier of a bin, or -1 for a guard or DC bin
  function automatic int bin_subcarrier(input bit carrier, input bit mode, input int bin);
    if (carrier) begin
      if (bin >= 1 && bin <= 600)
        return bin + 599;
      if (bin >= 1448)
        return bin - 1448;
      return -1;
    end
    if (!mode) begin
      if (bin <= 1637)
        return bin + 1638;
      if (bin >= 2458)
        return bin - 2458;
      return -1;
    end
    if (bin <= 635)
      return bin + 636;
    if (bin >= 3460)
      return bin - 3460;
    return -1;
  endfunction

  function automatic logic [31:0] expected_bin(input expected_t entry, input int bin);
    logic [63:0] word;
    if (entry.offset < 0)
      return 32'h0;
    word = expect_data[entry.offset + bin / 2];
    return bin[0] ? word[63:32] : word[31:0];
  endfunction

  function automatic logic [31:0] got_bin(input int bin);
    return bin[0] ? beats[bin / 2][63:32] : beats[bin / 2][31:0];
  endfunction

  function automatic void compare(input bit carrier, input expected_t entry, input bit zero_filled);
    string name;
    int bin_total;
    int mismatches;
    int prb_state [273];  // 0 unknown, 1 placed, 2 lost
    int subcarrier;
    int prb;
    int placed;
    bit first_lost;
    logic [31:0] want;
    logic [31:0] got;

    name = $sformatf("%s symbol %0d of frame %0d", carrier ? "LTE" : "NR", entry.n, entry.frame);
    bin_total = carrier ? 2048 : 4096;
    mismatches = 0;
    for (int p = 0; p < 273; p++)
      prb_state[p] = 0;

    for (int bin = 0; bin < bin_total; bin++) begin
      // zero-filled beats are checked on their own below
      if (zero_filled && bin / 2 >= symbol_zero_from)
        break;
      want = expected_bin(entry, bin);
      got = got_bin(bin);
      subcarrier = bin_subcarrier(carrier, entry.mode, bin);
      prb = subcarrier < 0 ? -1 : subcarrier / 12;
      if (want != 32'h0)
        bins_nonzero_checked++;
      check_count++;

      if (got === want) begin
        if (want != 32'h0 && prb >= 0) begin
          if (prb_state[prb] == 2 && entry.kind != CHECK_EXACT) begin
            mismatches++;
            if (mismatches <= 3)
              fail($sformatf("%s: PRB %0d partly placed (bin %0d holds the model's value, other REs lost)",
                             name, prb, bin));
          end
          prb_state[prb] = 1;
        end
        continue;
      end

      if (entry.kind == CHECK_IGNORE)
        continue;

      if (got === 32'h0 && prb >= 0 && entry.kind != CHECK_EXACT) begin
        bit lossy;
        lossy = entry.kind == CHECK_LOST
             || (prb >= entry.prefix_start && prb < entry.prefix_start + entry.prefix_count);
        if (lossy) begin
          if (prb_state[prb] == 1) begin
            mismatches++;
            if (mismatches <= 3)
              fail($sformatf("%s: PRB %0d partly placed (bin %0d is zero, model 0x%08h)", name, prb, bin, want));
          end
          prb_state[prb] = 2;
          continue;
        end
      end

      mismatches++;
      if (mismatches <= 3)
        fail($sformatf("%s: bin %0d (subcarrier %0d) expected 0x%08h, got 0x%08h", name, bin, subcarrier, want, got));
    end

    // beats flagged as zero-filled carry zeros
    if (zero_filled)
      for (int beat = symbol_zero_from; beat < bin_total / 2; beat++)
        if (beats[beat] !== 64'h0) begin
          fail($sformatf("%s: beat %0d flagged zero-filled carries 0x%016h", name, beat, beats[beat]));
          break;
        end

    // the close keeps the PRBs of the cut section before it and drops those after it
    placed = 0;
    first_lost = 1'b0;
    if (entry.kind == CHECK_PREFIX) begin
      for (int p = entry.prefix_start; p < entry.prefix_start + entry.prefix_count && p < 273; p++) begin
        if (prb_state[p] == 2) begin
          first_lost = 1'b1;
        end
        else if (prb_state[p] == 1) begin
          placed++;
          if (first_lost) begin
            mismatches++;
            fail($sformatf("%s: PRB %0d placed after an earlier PRB of its section was dropped", name, p));
          end
        end
      end
      placed_prbs.push_back(placed);
      prefix_counts.push_back(entry.prefix_count);
    end
    if (mismatches > 3)
      fail($sformatf("%s: %0d bins differ from the model in all", name, mismatches));
    symbols_checked++;
  endfunction

  function automatic void finish_symbol();
    bit carrier;
    bit zero_filled;
    int expected_beats;
    expected_t entry;

    carrier = first_user[0];
    zero_filled = symbol_zero_from >= 0;
    expected_beats = carrier ? 1024 : 2048;
    if (carrier)
      symbols_lte++;
    else
      symbols_nr++;
    if (zero_filled)
      symbols_zero_filled++;
    if (first_user[3])
      mode_b_symbols++;

    if (symbol_beats != expected_beats)
      fail($sformatf("%s symbol of %0d beats, expected %0d", carrier ? "LTE" : "NR", symbol_beats, expected_beats));
    if (carrier !== granted_carrier)
      fail($sformatf("symbol carrier %0d differs from the granted request's carrier %0d", carrier, granted_carrier));

    // the next expected symbol with this symbolId, skipping only those that a reset may have dropped
    begin
      int found;
      int queued;
      found = -1;
      queued = carrier ? expected_lte.size() : expected_nr.size();
      for (int i = 0; i < queued; i++) begin
        entry = carrier ? expected_lte[i] : expected_nr[i];
        if ((carrier ? entry.n % 7 : entry.n % 14) == int'(first_user[7:4])
            && (!entry.droppable || entry.mode == first_user[3])) begin
          found = i;
          break;
        end
        if (!entry.droppable)
          break;
      end
      if (found < 0) begin
        if (queued == 0)
          fail($sformatf("%s symbol (symbolId %0d) sent with none expected", carrier ? "LTE" : "NR", first_user[7:4]));
        else begin
          entry = carrier ? expected_lte[0] : expected_nr[0];
          fail($sformatf("%s symbol with symbolId %0d sent, expected symbol %0d of frame %0d",
                         carrier ? "LTE" : "NR", first_user[7:4], entry.n, entry.frame));
        end
        return;
      end
      for (int i = 0; i <= found; i++) begin
        entry = carrier ? expected_lte.pop_front() : expected_nr.pop_front();
        if (carrier)
          consumed_lte++;
        else
          consumed_nr++;
      end
    end

    if (entry.either_mode && first_user[3] != entry.mode) begin
      entry.mode = first_user[3];
      entry.offset = entry.alternate_offset;
    end
    expect_equal($sformatf("%s symbol %0d: tuser mode", carrier ? "LTE" : "NR", entry.n), first_user[3], entry.mode);
    if (!entry.droppable && entry.frame < 16) begin
      if (frame_mode[entry.frame] < 0)
        frame_mode[entry.frame] = int'(first_user[3]);
      else if (frame_mode[entry.frame] != int'(first_user[3]))
        fail($sformatf("%s symbol %0d of frame %0d sent in mode %0d, an earlier symbol of the frame in mode %0d",
                       carrier ? "LTE" : "NR", entry.n, entry.frame, first_user[3], frame_mode[entry.frame]));
    end
    begin
      sent_t record;
      record.carrier = carrier;
      record.frame = entry.frame;
      record.n = entry.n;
      record.kind = entry.kind;
      record.droppable = entry.droppable;
      record.mode = first_user[3];
      record.last_cycle = cycle - 1;
      record.request_cycle = symbol_request_cycle;
      sent.push_back(record);
    end
    if (zero_filled && !entry.zero_fill_ok)
      fail($sformatf("%s symbol %0d: zero-fill flag set outside a reset", carrier ? "LTE" : "NR", entry.n));

    if (symbol_beats == expected_beats)
      compare(carrier, entry, zero_filled);
  endfunction

  // stream checks and capture
  always @(posedge clk) begin
    if (sym_grant === 1'b1 && sym_req === 1'b1 && rst_dfe_n === 1'b1) begin
      if (in_symbol)
        fail("grant while a symbol is still being sent");
      granted <= 1'b1;
      granted_carrier <= sym_carrier;
    end

    if (rst_dfe_n !== 1'b1) begin
      if (in_symbol)
        symbols_cut <= symbols_cut + 1;
      in_symbol <= 1'b0;
      holding <= 1'b0;
      granted <= 1'b0;
      beat_count <= 0;
    end
    else begin
      if (holding && tvalid !== 1'b1)
        fail("m_axis_tvalid fell before the beat was taken");
      if (holding && tvalid === 1'b1 && (tdata !== held_data || tlast !== held_last || tuser !== held_user))
        fail("m_axis payload changed while tready was low");
      if (in_symbol && tvalid !== 1'b1 && !holding)
        fail($sformatf("m_axis_tvalid low in the middle of a symbol (after beat %0d)", beat_count));
      if (!in_symbol && !granted && tvalid === 1'b1)
        fail("m_axis_tvalid high without a grant");
      if (tvalid === 1'bx)
        fail("m_axis_tvalid unknown");

      holding <= tvalid === 1'b1 && tready !== 1'b1;
      held_data <= tdata;
      held_last <= tlast;
      held_user <= tuser;

      if (tvalid === 1'b1 && tready === 1'b1) begin
        if (!in_symbol) begin
          if (tuser[1] !== 1'b1)
            fail("first beat of a symbol without tuser[1]");
          first_user <= tuser;
          symbol_request_cycle <= request_cycle;
          zero_from <= tuser[2] === 1'b1 ? 0 : -1;
          in_symbol <= 1'b1;
          granted <= 1'b0;
          beats[0] <= tdata;
          beat_count <= 1;
        end
        else begin
          if (tuser[1] !== 1'b0)
            fail($sformatf("tuser[1] set on beat %0d of a symbol", beat_count));
          if (tuser[0] !== first_user[0] || tuser[3] !== first_user[3] || tuser[7:4] !== first_user[7:4])
            fail($sformatf("tuser changed within a symbol at beat %0d (0x%02h, first beat 0x%02h)",
                           beat_count, tuser, first_user));
          if (tuser[2] === 1'b1 && zero_from < 0)
            zero_from <= beat_count;
          if (tuser[2] !== 1'b1 && zero_from >= 0)
            fail($sformatf("tuser[2] fell on beat %0d after rising on beat %0d", beat_count, zero_from));
          if (beat_count < 2048)
            beats[beat_count] <= tdata;
          beat_count <= beat_count + 1;
        end
        if (tlast === 1'b1) begin
          in_symbol <= 1'b0;
          symbol_beats <= in_symbol ? beat_count + 1 : 1;
          symbol_zero_from <= !in_symbol ? (tuser[2] === 1'b1 ? 0 : -1)
                            : (zero_from >= 0 ? zero_from : (tuser[2] === 1'b1 ? beat_count : -1));
          beat_count <= 0;
        end
        else if (beat_count + 1 >= (tuser[0] ? 1024 : 2048) && in_symbol) begin
          fail($sformatf("no tlast on beat %0d of a %s symbol", beat_count, tuser[0] ? "LTE" : "NR"));
          in_symbol <= 1'b0;
          beat_count <= 0;
        end
      end
    end
  end

  // the comparison runs after the last beat has been stored
  bit finish_due = 1'b0;
  always @(posedge clk) begin
    finish_due <= rst_dfe_n === 1'b1 && tvalid === 1'b1 && tready === 1'b1 && tlast === 1'b1
                  && (in_symbol || tuser[1] === 1'b1);
  end
  always @(negedge clk)
    if (finish_due)
      finish_symbol();

endmodule
