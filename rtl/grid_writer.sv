module grid_writer
  import dlur_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      flush,

  input  logic                      entry_valid,
  input  logic                      entry_descriptor,
  input  logic                      entry_last,
  input  logic [383:0]              entry_res,
  input  logic [8:0]                entry_symbol,
  input  logic [8:0]                entry_start,
  input  logic [11:0]               entry_mask,
  input  logic                      entry_carrier,
  output logic                      advance,

  input  logic                      hold,
  input  logic [3:0]                slot_open,
  input  logic [3:0][8:0]           slot_symbol,
  input  logic                      applied_mode,

  output logic [BANKS-1:0]          request_valid,
  output logic [BANKS-1:0][7:0]     request_row,
  output logic [BANKS-1:0][127:0]   request_data,
  output logic [BANKS-1:0][3:0]     request_mask,
  output logic [BANKS-1:0]          request_slot,

  output logic                      cnt_section_accepted,
  output logic                      cnt_section_not_open,
  output logic                      cnt_prb_late,
  output logic                      cnt_prb_out_of_carrier
);

  logic [1:0]  descriptor_slot_index;
  logic        descriptor_open;
  logic [9:0]  first_word;
  logic [7:0]  quotient;

  logic        setup;
  logic        setup_accept;
  logic        setup_carrier;
  logic        setup_slot;
  logic [11:0] setup_mask;
  logic [8:0]  setup_start;
  logic [7:0]  setup_quotient;
  logic [2:0]  setup_first_word_low;
  logic [2:0]  setup_bank;

  logic        section_accepted;
  logic        section_live;
  logic        section_carrier;
  logic        section_slot;
  logic [11:0] section_mask;
  logic [6:0]  section_bank;
  logic [7:0]  section_row;
  logic [7:0]  section_row_next;
  logic [8:0]  section_prb;
  logic [1:0]  section_slot_index;
  logic        section_open;

  logic        descriptor_taken;
  logic        prb_taken;
  logic        prb_placed;
  logic        prb_late;
  logic        prb_out_of_carrier;
  logic        issue_nr;
  logic        issue_lte;

  assign advance = ~hold & ~setup;

  assign descriptor_taken = advance & entry_valid & entry_descriptor;
  assign prb_taken        = advance & entry_valid & ~entry_descriptor;

  // descriptor check against the slot table
  assign descriptor_slot_index = {entry_carrier, entry_symbol[0]};
  assign descriptor_open       = slot_open[descriptor_slot_index] && slot_symbol[descriptor_slot_index] == entry_symbol;

  // first word x = 3 start. The product x * 2341 shifted by 14 equals x div 7 for every word of the grid.
  assign first_word = {entry_start, 1'b0} + {1'b0, entry_start};
  assign quotient   = 8'(({12'd0, first_word} * 22'd2341) >> 14);

  always_ff @(posedge clk) begin
    if (rst)
      setup <= 1'b0;
    else
      setup <= descriptor_taken;
  end

  always_ff @(posedge clk) begin
    if (descriptor_taken) begin
      setup_accept         <= descriptor_open;
      setup_carrier        <= entry_carrier;
      setup_slot           <= entry_symbol[0];
      setup_mask           <= entry_mask;
      setup_start          <= entry_start;
      setup_quotient       <= quotient;
      setup_first_word_low <= first_word[2:0];
    end
  end

  // bank is x - 7q, taken modulo 8 since it is below 7
  assign setup_bank = setup_first_word_low + setup_quotient[2:0];

  // section state
  assign section_slot_index = {section_carrier, section_slot};
  assign section_open       = section_live & slot_open[section_slot_index];
  assign prb_placed         = prb_taken & section_open;
  assign prb_late           = prb_taken & section_accepted & ~section_open;
  assign prb_out_of_carrier = prb_placed & (section_carrier == CARRIER_NR) & (applied_mode == MODE_B)
                            & (section_prb >= 9'(NR_PRBS_MODE_B));

  always_ff @(posedge clk) begin
    if (rst) begin
      section_accepted <= 1'b0;
      section_live     <= 1'b0;
    end
    else if (setup) begin
      section_accepted <= setup_accept;
      section_live     <= setup_accept;
    end
    else if (prb_taken && entry_last) begin
      section_accepted <= 1'b0;
      section_live     <= 1'b0;
    end
    // an ingress flush ends the section once the entries taken before it are placed
    else if (flush && !entry_valid) begin
      section_accepted <= 1'b0;
      section_live     <= 1'b0;
    end
    else begin
      section_live <= section_open;
    end
  end

  always_ff @(posedge clk) begin
    if (setup) begin
      section_carrier <= setup_carrier;
      section_slot    <= setup_slot;
      section_mask    <= setup_mask;
      section_prb     <= setup_start;
      if (setup_carrier == CARRIER_NR) begin
        section_bank     <= 7'b1 << setup_bank;
        section_row      <= setup_quotient + (setup_slot ? 8'(NR_SLOT_ROWS) : 8'd0);
        section_row_next <= setup_quotient + (setup_slot ? 8'(NR_SLOT_ROWS + 1) : 8'd1);
      end
      else begin
        section_bank     <= 7'b1;
        section_row      <= setup_start[7:0] + (setup_slot ? 8'(LTE_SLOT_ROWS) : 8'd0);
        section_row_next <= setup_start[7:0] + (setup_slot ? 8'(LTE_SLOT_ROWS + 1) : 8'd1);
      end
    end
    else if (prb_placed) begin
      section_prb <= section_prb + 9'd1;
      if (section_carrier == CARRIER_LTE) begin
        section_row      <= section_row_next;
        section_row_next <= section_row_next + 8'd1;
      end
      else begin
        // next PRB starts three banks on, a row further once it wraps
        section_bank <= {section_bank[3:0], section_bank[6:4]};
        if (|section_bank[6:4]) begin
          section_row      <= section_row_next;
          section_row_next <= section_row_next + 8'd1;
        end
      end
    end
  end

  // word requests, lane k holds word 3p + k
  assign issue_nr  = prb_placed & (section_carrier == CARRIER_NR);
  assign issue_lte = prb_placed & (section_carrier == CARRIER_LTE);

  for (genvar bank = 0; bank < NR_BANKS; bank++) begin : g_nr_request
    logic [2:0] lane_select;
    logic [2:0] lane_used;
    for (genvar lane = 0; lane < PRB_WORDS; lane++) begin : g_lane
      assign lane_select[lane] = section_bank[(bank - lane + NR_BANKS) % NR_BANKS];
      assign lane_used[lane]   = lane_select[lane] & |section_mask[4*lane +: 4];
    end
    always_comb begin
      request_data[bank] = '0;
      request_mask[bank] = '0;
      for (int lane = 0; lane < PRB_WORDS; lane++) begin
        if (lane_select[lane]) begin
          request_data[bank] = request_data[bank] | entry_res[128*lane +: 128];
          request_mask[bank] = request_mask[bank] | section_mask[4*lane +: 4];
        end
      end
    end
    assign request_valid[bank] = issue_nr & |lane_used;
    // lanes that wrapped past bank 6 are on the next row
    if (bank == NR_BANKS - 1) begin : g_last
      assign request_row[bank] = section_row;
    end
    else begin : g_wrap
      assign request_row[bank] = |section_bank[NR_BANKS-1:bank+1] ? section_row_next : section_row;
    end
    assign request_slot[bank] = section_slot;
  end

  for (genvar lane = 0; lane < LTE_BANKS; lane++) begin : g_lte_request
    assign request_valid[NR_BANKS+lane] = issue_lte & |section_mask[4*lane +: 4];
    assign request_row[NR_BANKS+lane]   = section_row;
    assign request_data[NR_BANKS+lane]  = entry_res[128*lane +: 128];
    assign request_mask[NR_BANKS+lane]  = section_mask[4*lane +: 4];
    assign request_slot[NR_BANKS+lane]  = section_slot;
  end

  // event strobes
  always_ff @(posedge clk) begin
    if (rst) begin
      cnt_section_accepted   <= 1'b0;
      cnt_section_not_open   <= 1'b0;
      cnt_prb_late           <= 1'b0;
      cnt_prb_out_of_carrier <= 1'b0;
    end
    else begin
      cnt_section_accepted   <= descriptor_taken & descriptor_open;
      cnt_section_not_open   <= descriptor_taken & ~descriptor_open;
      cnt_prb_late           <= prb_late;
      cnt_prb_out_of_carrier <= prb_out_of_carrier;
    end
  end

endmodule
