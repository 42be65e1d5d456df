module dlur_core
  import dlur_pkg::*;
#(
  parameter int LANES = 12
) (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         rst,

  input  logic         in_valid,
  input  logic         in_flush,
  input  logic [255:0] in_data,
  output logic         in_pop,

  input  logic         cfg_mode_req,
  input  logic [15:0]  cfg_gain_nr,
  input  logic [15:0]  cfg_gain_lte,
  input  logic         chip_reset,

  input  logic         ev_close,
  input  logic         ev_carrier,
  input  logic [8:0]   ev_symbol,
  input  logic         ev_frame_start,
  input  logic         ev_frame_cut,
  input  logic         ev_dfe_reset,

  input  logic         pf_ready,
  output logic         pf_valid,
  output logic [127:0] pf_data,
  output logic         pf_first,
  output logic         pf_last,
  output logic         pf_carrier,
  output logic         pf_mode,
  output logic [8:0]   pf_symbol,

  output logic         mux_sel,
  output logic         applied_mode,
  output logic         sweep_busy,

  output logic         cnt_section_accepted,
  output logic         cnt_section_not_open,
  output logic         cnt_prb_late,
  output logic         cnt_prb_out_of_carrier,
  output logic         cnt_symbol_merged_nr,
  output logic         cnt_symbol_merged_lte,
  output logic         cnt_mode_switch
);

  logic                    expander_reset;
  logic                    writer_reset;
  logic                    banks_reset;
  logic                    scheduler_reset;
  logic                    merger_reset;

  logic                    advance;
  logic                    entry_valid;
  logic                    entry_descriptor;
  logic                    entry_last;
  logic [383:0]            entry_res;
  logic [8:0]              entry_symbol;
  logic [8:0]              entry_start;
  logic [11:0]             entry_mask;
  logic                    entry_carrier;

  logic                    writer_hold;
  logic [3:0]              slot_open;
  logic [3:0][8:0]         slot_symbol;
  logic [BANKS-1:0]        request_valid;
  logic [BANKS-1:0][7:0]   request_row;
  logic [BANKS-1:0][127:0] request_data;
  logic [BANKS-1:0][3:0]   request_mask;
  logic [BANKS-1:0]        request_slot;

  logic                    flush;
  logic [BANKS-1:0]        merger_select;
  logic                    merger_read;
  logic [7:0]              merger_row;
  logic [127:0]            read_data;
  logic [1:0]              pending_nr;
  logic [1:0]              pending_lte;

  logic                    merge_start;
  logic                    merge_carrier;
  logic                    merge_slot;
  logic [8:0]              merge_symbol;
  logic                    merge_mode;
  logic                    merger_idle;
  logic                    merger_done;
  logic                    switching;
  logic                    ingress_block;

  // one reset register per unit, so that no unit waits on the tree of another
  always_ff @(posedge clk) begin
    expander_reset  <= rst;
    writer_reset    <= rst;
    banks_reset     <= rst;
    scheduler_reset <= rst;
    merger_reset    <= rst;
  end

  // no ingress read during the sweep or the mode switch
  assign ingress_block = sweep_busy | switching;

  prb_expander #(
    .LANES(LANES)
  ) u_prb_expander (
    .clk             (clk),
    .scan_en         (scan_en),
    .rst             (expander_reset),
    .in_valid        (in_valid),
    .in_flush        (in_flush),
    .in_data         (in_data),
    .in_pop          (in_pop),
    .advance         (advance),
    .block           (ingress_block),
    .entry_valid     (entry_valid),
    .entry_descriptor(entry_descriptor),
    .entry_last      (entry_last),
    .entry_res       (entry_res),
    .entry_symbol    (entry_symbol),
    .entry_start     (entry_start),
    .entry_mask      (entry_mask),
    .entry_carrier   (entry_carrier)
  );

  grid_writer u_grid_writer (
    .clk                   (clk),
    .rst                   (writer_reset),
    .flush                 (in_flush),
    .entry_valid           (entry_valid),
    .entry_descriptor      (entry_descriptor),
    .entry_last            (entry_last),
    .entry_res             (entry_res),
    .entry_symbol          (entry_symbol),
    .entry_start           (entry_start),
    .entry_mask            (entry_mask),
    .entry_carrier         (entry_carrier),
    .advance               (advance),
    .hold                  (writer_hold),
    .slot_open             (slot_open),
    .slot_symbol           (slot_symbol),
    .applied_mode          (applied_mode),
    .request_valid         (request_valid),
    .request_row           (request_row),
    .request_data          (request_data),
    .request_mask          (request_mask),
    .request_slot          (request_slot),
    .cnt_section_accepted  (cnt_section_accepted),
    .cnt_section_not_open  (cnt_section_not_open),
    .cnt_prb_late          (cnt_prb_late),
    .cnt_prb_out_of_carrier(cnt_prb_out_of_carrier)
  );

  grid_banks u_grid_banks (
    .clk          (clk),
    .scan_en      (scan_en),
    .rst          (banks_reset),
    .flush        (flush),
    .request_valid(request_valid),
    .request_row  (request_row),
    .request_data (request_data),
    .request_mask (request_mask),
    .request_slot (request_slot),
    .writer_hold  (writer_hold),
    .merger_select(merger_select),
    .merger_read  (merger_read),
    .merger_row   (merger_row),
    .read_data    (read_data),
    .sweep_busy   (sweep_busy),
    .pending_nr   (pending_nr),
    .pending_lte  (pending_lte)
  );

  symbol_scheduler u_symbol_scheduler (
    .clk                  (clk),
    .rst                  (scheduler_reset),
    .chip_reset           (chip_reset),
    .ev_close             (ev_close),
    .ev_carrier           (ev_carrier),
    .ev_symbol            (ev_symbol),
    .ev_frame_start       (ev_frame_start),
    .ev_frame_cut         (ev_frame_cut),
    .ev_dfe_reset         (ev_dfe_reset),
    .cfg_mode_req         (cfg_mode_req),
    .sweep_busy           (sweep_busy),
    .pending_nr           (pending_nr),
    .pending_lte          (pending_lte),
    .merger_idle          (merger_idle),
    .merger_done          (merger_done),
    .slot_open            (slot_open),
    .slot_symbol          (slot_symbol),
    .flush                (flush),
    .merge_start          (merge_start),
    .merge_carrier        (merge_carrier),
    .merge_slot           (merge_slot),
    .merge_symbol         (merge_symbol),
    .merge_mode           (merge_mode),
    .applied_mode         (applied_mode),
    .mux_sel              (mux_sel),
    .switching            (switching),
    .cnt_symbol_merged_nr (cnt_symbol_merged_nr),
    .cnt_symbol_merged_lte(cnt_symbol_merged_lte),
    .cnt_mode_switch      (cnt_mode_switch)
  );

  grid_merger u_grid_merger (
    .clk          (clk),
    .scan_en      (scan_en),
    .rst          (merger_reset),
    .flush        (flush),
    .start        (merge_start),
    .start_carrier(merge_carrier),
    .start_slot   (merge_slot),
    .start_symbol (merge_symbol),
    .start_mode   (merge_mode),
    .gain_nr      (cfg_gain_nr),
    .gain_lte     (cfg_gain_lte),
    .idle         (merger_idle),
    .done         (merger_done),
    .bank_select  (merger_select),
    .bank_read    (merger_read),
    .bank_row     (merger_row),
    .read_data    (read_data),
    .pf_ready     (pf_ready),
    .pf_valid     (pf_valid),
    .pf_data      (pf_data),
    .pf_first     (pf_first),
    .pf_last      (pf_last),
    .pf_carrier   (pf_carrier),
    .pf_mode      (pf_mode),
    .pf_symbol    (pf_symbol)
  );

endmodule
