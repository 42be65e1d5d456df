package dlur_tb_pkg;

  int unsigned error_count = 0;
  int unsigned check_count = 0;
  int unsigned printed_errors = 0;

  int unsigned repeats [string];

  // each kind of mismatch is printed a few times, and every one is counted
  function automatic void fail(input string message);
    string kind;
    kind = message.len() > 24 ? message.substr(0, 23) : message;
    error_count++;
    if (!repeats.exists(kind))
      repeats[kind] = 0;
    repeats[kind]++;
    if (repeats[kind] <= 4 && printed_errors < 100) begin
      $display("[%0t] MISMATCH %s", $realtime, message);
      printed_errors++;
    end
  endfunction

  function automatic void expect_equal(input string what, input longint got, input longint expected);
    check_count++;
    if (got != expected)
      fail($sformatf("%s: expected 0x%0h, got 0x%0h", what, expected, got));
  endfunction

  // register map
  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CTRL        = 12'h004;
  localparam logic [11:0] REG_STATUS      = 12'h008;
  localparam logic [11:0] REG_CLOSE_LEAD  = 12'h00C;
  localparam logic [11:0] REG_GAIN_NR     = 12'h010;
  localparam logic [11:0] REG_GAIN_LTE    = 12'h014;
  localparam logic [11:0] REG_COUNTERS    = 12'h020;

  localparam int CNT_ACCEPTED      = 0;
  localparam int CNT_MALFORMED     = 1;
  localparam int CNT_RANGE         = 2;
  localparam int CNT_TRUNCATED     = 3;
  localparam int CNT_NOT_OPEN      = 4;
  localparam int CNT_LATE_PRB      = 5;
  localparam int CNT_OUT_OF_CARRIER = 6;
  localparam int CNT_SYMBOLS_NR    = 7;
  localparam int CNT_SYMBOLS_LTE   = 8;
  localparam int CNT_ZERO_FILLED   = 9;
  localparam int CNT_MODE_SWITCH   = 10;
  localparam int CNT_FIFO_FULL     = 11;
  localparam int COUNTERS          = 12;

  localparam logic [31:0] ID_VALUE = 32'h444C5552;

  // AHB transfer types, and one address phase of a burst
  localparam logic [1:0] TRANS_IDLE   = 2'b00;
  localparam logic [1:0] TRANS_BUSY   = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ    = 2'b11;

  typedef struct {
    bit          select;
    logic [1:0]  trans;
    bit          write;
    logic [11:0] address;
    logic [2:0]  size;
    logic [31:0] data;
  } ahb_phase_t;

  function automatic ahb_phase_t ahb_phase(input bit select, input logic [1:0] trans, input bit write,
                                           input logic [11:0] address, input logic [31:0] data = 32'h0,
                                           input logic [2:0] size = 3'b010);
    ahb_phase_t phase;
    phase.select = select;
    phase.trans = trans;
    phase.write = write;
    phase.address = address;
    phase.size = size;
    phase.data = data;
    return phase;
  endfunction

  // symbol timing in clk_dfe cycles
  localparam int NR_SYMBOL_CYCLES        = 35072;
  localparam int NR_FIRST_SYMBOL_CYCLES  = 35584;
  localparam int LTE_SYMBOL_CYCLES       = 70144;
  localparam int LTE_FIRST_SYMBOL_CYCLES = 70656;

  // start of symbol n within the frame, in clk_dfe cycles
  function automatic longint symbol_start(input bit carrier, input int n);
    longint start;
    int per_half;
    int half;
    int index;
    per_half = carrier ? 7 : 14;
    half = n / per_half;
    index = n % per_half;
    start = longint'(half) * 491520;
    if (index > 0) begin
      if (carrier)
        start += LTE_FIRST_SYMBOL_CYCLES + longint'(index - 1) * LTE_SYMBOL_CYCLES;
      else
        start += NR_FIRST_SYMBOL_CYCLES + longint'(index - 1) * NR_SYMBOL_CYCLES;
    end
    return start;
  endfunction

  // an output symbol as the scoreboard expects it
  typedef struct {
    int  frame;
    int  n;
    bit  mode;
    int  offset;        // first line in expect_data, or -1 for an empty symbol
    int  kind;
    int  prefix_start;  // section that the close may cut (CHECK_PREFIX)
    int  prefix_count;
    bit  zero_fill_ok;  // tuser[2] may be set
    bit  droppable;      // may be dropped by a reset
    bit  either_mode;    // merged in either mode, with alternate_offset for the other one
    int  alternate_offset;
  } expected_t;

  // a symbol seen at the output
  typedef struct {
    bit     carrier;
    int     frame;
    int     n;
    int     kind;
    bit     droppable;
    bit     mode;
    longint last_cycle;
    longint request_cycle;
  } sent_t;

endpackage
