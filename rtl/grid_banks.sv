module grid_banks
  import dlur_pkg::*;
(
  input  logic                      clk,
  input  logic                      scan_en,
  input  logic                      rst,
  input  logic                      flush,

  input  logic [BANKS-1:0]          request_valid,
  input  logic [BANKS-1:0][7:0]     request_row,
  input  logic [BANKS-1:0][127:0]   request_data,
  input  logic [BANKS-1:0][3:0]     request_mask,
  input  logic [BANKS-1:0]          request_slot,
  output logic                      writer_hold,

  input  logic [BANKS-1:0]          merger_select,
  input  logic                      merger_read,
  input  logic [7:0]                merger_row,
  output logic [127:0]              read_data,

  output logic                      sweep_busy,
  output logic [1:0]                pending_nr,
  output logic [1:0]                pending_lte
);

  logic [BANKS-1:0]          channel_hold;
  logic [BANKS-1:0]          skid_next;
  logic [BANKS-1:0]          sweep_active;
  logic [BANKS-1:0][1:0]     slot_pending;
  logic [BANKS-1:0][127:0]   read_term;
  logic [BANKS-1:0]          ram_clk;
  logic [BANKS-1:0]          ram_ce;
  logic [BANKS-1:0]          ram_we;
  logic [BANKS-1:0][7:0]     ram_addr;
  logic [BANKS-1:0][127:0]   ram_wd;
  logic [BANKS-1:0][127:0]   ram_rd;
  logic                      hold_next;
  logic [127:0]              read_select;

  // bank channels, NR banks 0 to 6 and LTE banks 0 to 2 as channels 7 to 9
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_channel
    grid_bank_channel u_channel (
      .clk             (clk),
      .scan_en         (scan_en),
      .rst             (rst),
      .flush           (flush),
      .hold            (channel_hold[bank]),
      .request_valid   (request_valid[bank]),
      .request_row     (request_row[bank]),
      .request_data    (request_data[bank]),
      .request_mask    (request_mask[bank]),
      .request_slot    (request_slot[bank]),
      .merger_next     (merger_select[bank]),
      .merger_next_read(merger_read),
      .merger_next_row (merger_row),
      .ram_clk         (ram_clk[bank]),
      .ram_ce          (ram_ce[bank]),
      .ram_we          (ram_we[bank]),
      .ram_addr        (ram_addr[bank]),
      .ram_wd          (ram_wd[bank]),
      .ram_rd          (ram_rd[bank]),
      .read_term       (read_term[bank]),
      .skid_next       (skid_next[bank]),
      .sweep_active    (sweep_active[bank]),
      .slot_pending    (slot_pending[bank])
    );
  end

  sram_256x128 u_bank_nr [NR_BANKS-1:0] (
    .clk    (ram_clk[NR_BANKS-1:0]),
    .ce_in  (ram_ce[NR_BANKS-1:0]),
    .we_in  (ram_we[NR_BANKS-1:0]),
    .addr_in(ram_addr[NR_BANKS-1:0]),
    .wd_in  (ram_wd[NR_BANKS-1:0]),
    .rd_out (ram_rd[NR_BANKS-1:0])
  );

  sram_256x128 u_bank_lte [LTE_BANKS-1:0] (
    .clk    (ram_clk[BANKS-1:NR_BANKS]),
    .ce_in  (ram_ce[BANKS-1:NR_BANKS]),
    .we_in  (ram_we[BANKS-1:NR_BANKS]),
    .addr_in(ram_addr[BANKS-1:NR_BANKS]),
    .wd_in  (ram_wd[BANKS-1:NR_BANKS]),
    .rd_out (ram_rd[BANKS-1:NR_BANKS])
  );

  // writer stall while any skid entry is full, one copy per channel and one for the writer
  assign hold_next = rst | flush | (|skid_next) | (|sweep_active);

  always_ff @(posedge clk) begin
    channel_hold <= {BANKS{hold_next}};
    writer_hold  <= hold_next;
  end

  // bank select, OR tree along the row
  always_comb begin
    read_select = '0;
    for (int bank = 0; bank < BANKS; bank++)
      read_select = read_select | read_term[bank];
  end

  always_ff @(posedge clk) begin
    read_data <= read_select;
  end

  assign sweep_busy = sweep_active[0];

  always_comb begin
    pending_nr  = '0;
    pending_lte = '0;
    for (int bank = 0; bank < NR_BANKS; bank++)
      pending_nr = pending_nr | slot_pending[bank];
    for (int bank = NR_BANKS; bank < BANKS; bank++)
      pending_lte = pending_lte | slot_pending[bank];
  end

endmodule
