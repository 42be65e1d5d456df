package dlur_pkg;

  // grid geometry
  localparam int PRB_RES = 12;
  localparam int PRB_WORDS = 3;
  localparam int NR_BANKS = 7;
  localparam int LTE_BANKS = 3;
  localparam int BANKS = NR_BANKS + LTE_BANKS;
  localparam int NR_SLOT_ROWS = 117;
  localparam int LTE_SLOT_ROWS = 100;

  // carriers and modes
  localparam logic CARRIER_NR = 1'b0;
  localparam logic CARRIER_LTE = 1'b1;
  localparam logic MODE_A = 1'b0;
  localparam logic MODE_B = 1'b1;
  localparam int NR_SYMBOLS = 280;
  localparam int LTE_SYMBOLS = 140;
  localparam int NR_PRBS_MODE_B = 106;

  // ingress entry
  localparam int ENTRY_KIND = 255;
  localparam int ENTRY_LAST = 254;
  localparam int EXPONENT_LSB = 216;
  localparam int SYMBOL_LSB = 0;
  localparam int START_LSB = 9;
  localparam int MASK_LSB = 27;
  localparam int CARRIER_BIT = 39;

  // merger bin walk, counted in prefetch entries of four bins
  localparam int NR_A_UPPER_ENTRIES = 409;
  localparam int NR_A_GUARD_ENTRIES = 205;
  localparam int NR_A_LOWER_ENTRIES = 409;
  localparam int NR_B_UPPER_ENTRIES = 159;
  localparam int NR_B_GUARD_ENTRIES = 706;
  localparam int NR_B_LOWER_ENTRIES = 159;
  localparam int NR_B_EXTRA_CLEARS = 501;
  localparam int LTE_UPPER_ENTRIES = 150;
  localparam int LTE_GUARD_ENTRIES = 212;
  localparam int LTE_LOWER_ENTRIES = 150;

endpackage
