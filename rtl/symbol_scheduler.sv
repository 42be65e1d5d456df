module symbol_scheduler
  import dlur_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              chip_reset,

  input  logic              ev_close,
  input  logic              ev_carrier,
  input  logic [8:0]        ev_symbol,
  input  logic              ev_frame_start,
  input  logic              ev_frame_cut,
  input  logic              ev_dfe_reset,
  input  logic              cfg_mode_req,

  input  logic              sweep_busy,
  input  logic [1:0]        pending_nr,
  input  logic [1:0]        pending_lte,
  input  logic              merger_idle,
  input  logic              merger_done,

  output logic [3:0]        slot_open,
  output logic [3:0][8:0]   slot_symbol,
  output logic              flush,

  output logic              merge_start,
  output logic              merge_carrier,
  output logic              merge_slot,
  output logic [8:0]        merge_symbol,
  output logic              merge_mode,

  output logic              applied_mode,
  output logic              mux_sel,
  output logic              switching,
  output logic              cnt_symbol_merged_nr,
  output logic              cnt_symbol_merged_lte,
  output logic              cnt_mode_switch
);

  typedef enum logic [1:0] {
    SLOT_FREE,
    SLOT_OPEN,
    SLOT_CLOSED,
    SLOT_MERGING
  } slot_state_t;

  typedef struct packed {
    logic [1:0] slot;
    logic       boundary;
  } order_entry_t;

  slot_state_t [3:0]       slot_state;
  logic [3:0][1:0]         closed_age;
  logic                    close_event;
  logic                    close_carrier;
  logic [8:0]              close_symbol;
  logic                    frame_start;
  logic                    frame_cut;
  logic                    dfe_reset;
  logic [3:0][3:0]         starts_before;
  logic [1:0]              last_closed_valid;
  logic [1:0][8:0]         last_closed;
  logic [3:0]              pending;
  logic                    boundary_pending;
  logic                    in_frame_start;

  order_entry_t [3:0]      order;
  order_entry_t [3:0]      order_next;
  logic [2:0]              order_count;
  logic [2:0]              order_count_next;

  logic [3:0]              push;
  logic [3:0]              push_boundary;
  logic [3:0][1:0]         push_rank;
  logic [3:0][9:0]         start_key;
  logic                    close_match;
  logic [1:0]              close_index;
  logic                    close_boundary;

  logic [1:0]              head_slot;
  logic                    head_ready;
  logic                    switch_needed;
  logic                    start_now;
  logic                    switch_now;
  logic [3:0]              switch_wait;
  logic [1:0]              merging_index;
  logic                    assign_allowed;
  logic [3:0][8:0]         next_symbol;

  // timer events, registered at entry
  always_ff @(posedge clk) begin
    if (rst) begin
      close_event <= 1'b0;
      frame_start <= 1'b0;
      frame_cut   <= 1'b0;
      dfe_reset   <= 1'b0;
    end
    else begin
      close_event <= ev_close;
      frame_start <= ev_frame_start;
      frame_cut   <= ev_frame_cut;
      dfe_reset   <= ev_dfe_reset;
    end
    close_carrier <= ev_carrier;
    close_symbol  <= ev_symbol;
  end

  // pending writes of each slot, one cycle old
  // A closed slot waits two cycles before this is trusted, which covers the request the writer placed in the close cycle.
  always_ff @(posedge clk) begin
    pending <= {pending_lte, pending_nr};
  end

  for (genvar index = 0; index < 4; index++) begin : g_slot_status
    assign slot_open[index] = slot_state[index] == SLOT_OPEN;
  end

  // close event against the slot table
  assign close_index    = {close_carrier, close_symbol[0]};
  assign close_match    = close_event && slot_state[close_index] == SLOT_OPEN && slot_symbol[close_index] == close_symbol;
  assign close_boundary = boundary_pending | ((close_symbol == 9'd0) & ~in_frame_start);

  // A cut closes every open slot. They queue in order of their start, NR first on a tie.
  for (genvar index = 0; index < 4; index++) begin : g_push
    assign start_key[index] = (index >= 2) ? {slot_symbol[index], 1'b0} : {1'b0, slot_symbol[index]};
    assign push[index] = frame_cut ? slot_state[index] == SLOT_OPEN : (close_match && close_index == 2'(index));
  end

  // start order of the slots, one cycle old
  always_ff @(posedge clk) begin
    for (int index = 0; index < 4; index++)
      for (int other = 0; other < 4; other++)
        starts_before[other][index] <= other != index
          && (start_key[other] < start_key[index] || (start_key[other] == start_key[index] && other < index));
  end

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      push_rank[index] = '0;
      for (int other = 0; other < 4; other++) begin
        if (push[other] && starts_before[other][index])
          push_rank[index] = push_rank[index] + 2'd1;
      end
      push_boundary[index] = frame_cut ? (boundary_pending && push_rank[index] == 2'd0) : close_boundary;
    end
  end

  // close order queue
  always_comb begin
    order_next       = order;
    order_count_next = order_count;
    if (start_now) begin
      for (int entry = 0; entry < 3; entry++)
        order_next[entry] = order[entry+1];
      order_next[3]    = '0;
      order_count_next = order_count - 3'd1;
    end
    if (switch_now)
      order_next[0].boundary = 1'b0;
    for (int index = 0; index < 4; index++) begin
      if (push[index]) begin
        order_next[2'(order_count_next + 3'(push_rank[index]))] = '{slot: 2'(index), boundary: push_boundary[index]};
      end
    end
    for (int index = 0; index < 4; index++)
      order_count_next = order_count_next + 3'(push[index]);
  end

  always_ff @(posedge clk) begin
    if (rst || dfe_reset) begin
      order       <= '0;
      order_count <= 3'd0;
    end
    else begin
      order       <= order_next;
      order_count <= order_count_next;
    end
  end

  // frame boundary marks the first symbol the merger takes in a new frame
  always_ff @(posedge clk) begin
    if (rst || dfe_reset) begin
      boundary_pending <= 1'b0;
      in_frame_start   <= 1'b0;
    end
    else if (frame_cut) begin
      boundary_pending <= 1'b1;
      in_frame_start   <= 1'b1;
    end
    else if (frame_start) begin
      if (!in_frame_start)
        boundary_pending <= 1'b1;
      in_frame_start <= 1'b1;
    end
    else if (close_event) begin
      boundary_pending <= close_match ? 1'b0 : close_boundary;
      in_frame_start   <= close_symbol == 9'd0;
    end
  end

  // last closed symbol of each carrier
  always_ff @(posedge clk) begin
    if (rst || dfe_reset) begin
      last_closed_valid <= 2'b00;
    end
    else if (frame_start) begin
      last_closed_valid <= 2'b11;
      last_closed       <= '0;
    end
    else if (close_event) begin
      last_closed_valid[close_carrier] <= 1'b1;
      last_closed[close_carrier]       <= close_symbol;
    end
  end

  // a free slot takes the next symbol of its parity after the last one closed
  for (genvar index = 0; index < 4; index++) begin : g_next_symbol
    localparam int SYMBOLS = (index >= 2) ? LTE_SYMBOLS : NR_SYMBOLS;
    logic [8:0] following;
    logic [8:0] candidate;
    assign following = last_closed[index / 2] + ((last_closed[index / 2][0] == 1'(index % 2)) ? 9'd2 : 9'd1);
    assign candidate = (following >= 9'(SYMBOLS)) ? following - 9'(SYMBOLS) : following;
    assign next_symbol[index] = candidate;
  end

  assign assign_allowed = ~sweep_busy & ~flush;

  // slot table
  for (genvar index = 0; index < 4; index++) begin : g_slot
    always_ff @(posedge clk) begin
      if (rst || dfe_reset) begin
        slot_state[index] <= SLOT_FREE;
        closed_age[index] <= 2'd0;
      end
      else begin
        case (slot_state[index])
          SLOT_FREE: begin
            if (assign_allowed && last_closed_valid[index / 2]) begin
              slot_state[index]  <= SLOT_OPEN;
              slot_symbol[index] <= next_symbol[index];
            end
          end
          SLOT_OPEN: begin
            if (push[index]) begin
              slot_state[index] <= SLOT_CLOSED;
              closed_age[index] <= 2'd0;
            end
          end
          SLOT_CLOSED: begin
            if (closed_age[index] != 2'd3)
              closed_age[index] <= closed_age[index] + 2'd1;
            if (start_now && head_slot == 2'(index))
              slot_state[index] <= SLOT_MERGING;
          end
          default: begin
            if (merger_done && merging_index == 2'(index))
              slot_state[index] <= SLOT_FREE;
          end
        endcase
      end
    end
  end

  // merge start in close order, after the writer has drained the slot
  assign head_slot     = order[0].slot;
  assign head_ready    = order_count != 3'd0 && slot_state[head_slot] == SLOT_CLOSED && closed_age[head_slot] >= 2'd2
                       && !pending[head_slot] && merger_idle && !sweep_busy && !flush && switch_wait == 4'd0
                       && !dfe_reset;
  assign switch_needed = order[0].boundary && cfg_mode_req != applied_mode;
  assign switch_now    = head_ready & switch_needed;
  assign start_now     = head_ready & ~switch_needed;

  always_ff @(posedge clk) begin
    if (rst) begin
      merge_start   <= 1'b0;
      merging_index <= 2'd0;
    end
    else begin
      merge_start <= start_now;
      if (start_now)
        merging_index <= head_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (start_now) begin
      merge_carrier <= head_slot[1];
      merge_slot    <= head_slot[0];
      merge_symbol  <= slot_symbol[head_slot];
      merge_mode    <= applied_mode;
    end
  end

  // Mode switch between frames. The wait lets the mux change its source before the next merge starts.
  always_ff @(posedge clk) begin
    if (rst)
      switch_wait <= 4'd0;
    else if (switch_now)
      switch_wait <= 4'd15;
    else if (switch_wait != 4'd0)
      switch_wait <= switch_wait - 4'd1;
  end

  assign switching = switch_wait != 4'd0;

  always_ff @(posedge clk) begin
    if (chip_reset) begin
      applied_mode <= MODE_A;
      mux_sel      <= MODE_A;
    end
    else if (switch_now) begin
      applied_mode <= cfg_mode_req;
      mux_sel      <= cfg_mode_req;
    end
  end

  // grid flush and sweep after a DFE reset
  always_ff @(posedge clk) begin
    if (rst)
      flush <= 1'b0;
    else
      flush <= dfe_reset;
  end

  always_ff @(posedge clk) begin
    if (rst || dfe_reset) begin
      cnt_symbol_merged_nr  <= 1'b0;
      cnt_symbol_merged_lte <= 1'b0;
      cnt_mode_switch       <= 1'b0;
    end
    else begin
      cnt_symbol_merged_nr  <= merger_done & ~merging_index[1];
      cnt_symbol_merged_lte <= merger_done & merging_index[1];
      cnt_mode_switch       <= switch_now;
    end
  end

endmodule
