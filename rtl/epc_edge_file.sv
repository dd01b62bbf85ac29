// Sorted register file of the active target edges, with its load, read, worst-EPE and retirement ports.
module epc_edge_file #(
  parameter int EDGE_ENTRIES = 20
) (
  input  logic                                           clk,
  input  logic                                           reset,
  input  logic                                           test_enable,

  input  logic                                           load_valid,
  input  logic                                           load_enable,
  input  logic [11:0]                                    load_position,
  input  logic [7:0]                                     load_first,
  input  logic [7:0]                                     load_last,
  input  logic [7:0]                                     load_identifier,
  input  logic                                           load_horizontal,
  input  logic [7:0]                                     load_start,
  input  logic [7:0]                                     load_end,
  output logic                                           load_accept,
  output logic                                           load_full,

  output logic [EDGE_ENTRIES-1:0]                        entry_valid,
  output logic [EDGE_ENTRIES-1:0]                        entry_horizontal,
  output logic [EDGE_ENTRIES-1:0][7:0]                   entry_start,
  output logic [EDGE_ENTRIES-1:0][7:0]                   entry_end,
  output logic [EDGE_ENTRIES-1:0][7:0]                   entry_first,
  output logic [EDGE_ENTRIES-1:0][7:0]                   entry_last,
  output logic [EDGE_ENTRIES-1:0][11:0]                  entry_position,
  output logic                                           entry_load,
  output logic [EDGE_ENTRIES-1:0]                        entry_load_slot,
  output logic [EDGE_ENTRIES-1:0]                        entry_move,
  output logic                                           entry_move_up,

  input  logic [7:0][EDGE_ENTRIES-1:0]                   read_index,      // port 2i is p, 2i+1 is q of lane i
  output logic [7:0][11:0]                               read_position,

  input  logic [1:0][7:0]                                split_row,       // lanes 2 and 3
  output logic [1:0][EDGE_ENTRIES-1:0]                   entry_passed,

  input  logic [3:0]                                     epe_write,
  input  logic [3:0][EDGE_ENTRIES-1:0]                   epe_write_index,
  input  logic [3:0][11:0]                               epe_write_value,  // sign and 11-bit magnitude

  input  logic [3:0]                                     token_done,
  input  logic [3:0]                                     token_bank,
  output logic                                           lanes_row_done,
  output logic [7:0]                                     lanes_done_row,
  output logic [7:0]                                     backend_band,
  output logic                                           backend_row_valid,
  input  logic                                           row_skip,
  input  logic [7:0]                                     row_skip_row,
  output logic                                           row_skip_pending,
  output logic                                           edge_bank,
  output logic                                           retire_active,

  output logic                                           edge_file_record_valid,
  output logic [63:0]                                    edge_file_record_data,
  input  logic                                           edge_file_record_ready
);

  localparam int ENTRIES = EDGE_ENTRIES;
  localparam logic [3:0] TYPE_EDGE = 4'd1;
  localparam logic [3:0] TYPE_MISSING = 4'd2;

  // Bit i is set when any bit at or below i is set.
  function automatic logic [ENTRIES-1:0] prefix_up(input logic [ENTRIES-1:0] value);
    logic [ENTRIES-1:0] result;
    result = value;
    for (int distance = 1; distance < ENTRIES; distance = distance * 2) begin
      result = result | (result << distance);
    end
    return result;
  endfunction

  // Bit i is set when any bit at or above i is set.
  function automatic logic [ENTRIES-1:0] prefix_down(input logic [ENTRIES-1:0] value);
    logic [ENTRIES-1:0] result;
    result = value;
    for (int distance = 1; distance < ENTRIES; distance = distance * 2) begin
      result = result | (result >> distance);
    end
    return result;
  endfunction

  // ENTRY STORAGE

  logic [ENTRIES-1:0][7:0]  entry_identifier;
  logic [ENTRIES-1:0][11:0] entry_worst;      // sign and magnitude
  logic [ENTRIES-1:0]       entry_matched;
  logic [ENTRIES-1:0]       entry_retiring;

  // READ PORTS

  always_comb begin
    for (int port = 0; port < 8; port++) begin
      read_position[port] = '0;
      for (int index = 0; index < ENTRIES; index++) begin
        read_position[port] = read_position[port] | (entry_position[index] & {12{read_index[port][index]}});
      end
    end
  end

  // SPLIT MASKS
  // An entry lies below a horizontal lane's split when its position is below
  // 16 times the split row.

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int index = 0; index < ENTRIES; index++) begin
        entry_passed[lane][index] = entry_position[index][11:4] < split_row[lane];
      end
    end
  end

  // LANES DONE

  logic [3:0][3:0] pending_tokens;    // tokens a lane has completed ahead of the row count
  logic [3:0]      lane_bank;
  logic            row_fire;
  logic [7:0]      next_row;
  logic [7:0]      done_band;
  logic [7:0]      skip_row;
  logic            skip_match;
  logic            skip_loads;
  logic            skip_clk;

  // A band whose rest was skipped sends the token of row skip_row and then those of rows 252 to 255.
  // That token counts as row 251, so every entry retires, and the band loads no more edges.
  assign skip_match = row_skip_pending & (next_row == skip_row);

  epc_clock_gate u_skip_gate (
    .clk         (clk),
    .enable      (row_skip),
    .test_enable (test_enable),
    .gated_clk   (skip_clk)
  );

  always_ff @(posedge skip_clk) begin
    skip_row <= row_skip_row;
  end

  always_comb begin
    row_fire = 1'b1;
    for (int lane = 0; lane < 4; lane++) begin
      row_fire = row_fire & (pending_tokens[lane] != 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_tokens <= '0;
      lane_bank <= '0;
      edge_bank <= 1'b0;
      lanes_row_done <= 1'b0;
      lanes_done_row <= 8'd0;
      next_row <= 8'd0;
      done_band <= 8'd0;
      backend_band <= 8'd0;
      backend_row_valid <= 1'b0;
      row_skip_pending <= 1'b0;
      skip_loads <= 1'b0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        pending_tokens[lane] <= pending_tokens[lane] + {3'd0, token_done[lane]} - {3'd0, row_fire};
        if (token_done[lane]) begin
          lane_bank[lane] <= token_bank[lane];
        end
      end

      // The bank changes once every lane has entered the new band.
      if ((lane_bank == 4'b0000) || (lane_bank == 4'b1111)) begin
        edge_bank <= lane_bank[0];
      end

      if (row_skip) begin
        row_skip_pending <= 1'b1;
      end else if (row_fire & skip_match) begin
        row_skip_pending <= 1'b0;
      end

      lanes_row_done <= row_fire;
      if (row_fire) begin
        lanes_done_row <= skip_match ? 8'd251 : next_row;
        done_band <= backend_band;
        next_row <= skip_match ? 8'd252 : next_row + 8'd1;
        backend_row_valid <= (next_row != 8'd255) & ~skip_match & ~skip_loads;
        skip_loads <= skip_match | (skip_loads & (next_row != 8'd255));
        if (next_row == 8'd255) begin
          backend_band <= backend_band + 8'd1;
        end
      end
    end
  end

  // RETIREMENT MARKS

  logic [ENTRIES-1:0]   retire_mark;
  logic [ENTRIES-1:0]   retire_pick;
  logic [ENTRIES-1:0]   retire_free;
  logic                 retire_take;
  logic                 retire_busy;
  logic [7:0]           retire_band;

  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      retire_mark[index] = lanes_row_done & entry_valid[index] & ~entry_retiring[index]
                           & ((entry_end[index] <= lanes_done_row) | (lanes_done_row == 8'd251));
    end
  end

  // The loader waits from the row count until the last retiring slot is free.
  assign retire_busy = row_fire | lanes_row_done | (|entry_retiring);

  always_ff @(posedge clk) begin
    if (reset) begin
      retire_band <= 8'd0;
      retire_active <= 1'b0;
    end else begin
      if (|retire_mark) begin
        retire_band <= done_band;
      end
      retire_active <= retire_busy;
    end
  end

  // RETIREMENT RECORDS

  logic [7:0]  record_band;
  logic        record_matched;
  logic [7:0]  record_identifier;
  logic [11:0] record_worst;
  logic [7:0]  pick_identifier;
  logic [11:0] pick_worst;
  logic        pick_matched;
  logic        record_clk;

  assign retire_pick = entry_retiring & ~(prefix_up(entry_retiring) << 1);
  assign retire_take = (|entry_retiring) & (~edge_file_record_valid | edge_file_record_ready);
  assign retire_free = retire_pick & {ENTRIES{retire_take}};

  always_comb begin
    pick_identifier = '0;
    pick_worst = '0;
    pick_matched = 1'b0;
    for (int index = 0; index < ENTRIES; index++) begin
      pick_identifier = pick_identifier | (entry_identifier[index] & {8{retire_pick[index]}});
      pick_worst = pick_worst | (entry_worst[index] & {12{retire_pick[index]}});
      pick_matched = pick_matched | (entry_matched[index] & retire_pick[index]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      edge_file_record_valid <= 1'b0;
    end else if (retire_take) begin
      edge_file_record_valid <= 1'b1;
    end else if (edge_file_record_ready) begin
      edge_file_record_valid <= 1'b0;
    end
  end

  epc_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (retire_take),
    .test_enable (test_enable),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_band <= retire_band;
    record_matched <= pick_matched;
    record_identifier <= pick_identifier;
    record_worst <= pick_worst;
  end

  logic [11:0] record_error;

  assign record_error = record_worst[11] ? 12'd0 - {1'b0, record_worst[10:0]} : {1'b0, record_worst[10:0]};
  assign edge_file_record_data = record_matched
                                 ? {TYPE_EDGE, record_band, 32'd0, record_error, record_identifier}
                                 : {TYPE_MISSING, record_band, 44'd0, record_identifier};

  // PLACEMENT
  // The order of the keys is registered first and the slot plan next, so a
  // load commits three cycles after its candidate appears. Only a load moves
  // keys, and retirement holds the plan stage off, so the plan is still exact.

  logic [ENTRIES-1:0] key_greater;
  logic [ENTRIES-1:0] greater;
  logic               greater_ready;
  logic [ENTRIES-1:0] after_place;
  logic [ENTRIES-1:0] from_place;
  logic [ENTRIES-1:0] place_slot;
  logic [ENTRIES-1:0] free_up;
  logic [ENTRIES-1:0] upper_slot;
  logic [ENTRIES-1:0] move_up_range;
  logic [ENTRIES-1:0] below_place;
  logic [ENTRIES-1:0] free_down;
  logic [ENTRIES-1:0] lower_slot;
  logic [ENTRIES-1:0] move_down_range;
  logic [ENTRIES-1:0] below_top;
  logic               use_up;
  logic [ENTRIES-1:0] plan_slot;
  logic [ENTRIES-1:0] plan_move;
  logic               plan_up;
  logic               plan_full;
  logic               plan_ready;
  logic               greater_clk;
  logic               plan_clk;

  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      key_greater[index] = {entry_horizontal[index], entry_position[index]} > {load_horizontal, load_position};
    end
  end

  epc_clock_gate u_greater_gate (
    .clk         (clk),
    .enable      (load_valid),
    .test_enable (test_enable),
    .gated_clk   (greater_clk)
  );

  always_ff @(posedge greater_clk) begin
    greater <= key_greater;
  end

  // The new edge goes before the first valid entry that sorts after it.
  assign after_place = entry_valid & greater;
  assign from_place = prefix_up(after_place);
  assign place_slot = after_place & ~(from_place << 1);

  // Nearest free slot above: entries from the place up to it move up.
  assign free_up = ~entry_valid & from_place;
  assign upper_slot = free_up & ~(prefix_up(free_up) << 1);
  assign move_up_range = from_place & ~prefix_up(upper_slot);

  // Otherwise the nearest free slot below: entries above it move down.
  assign below_place = ~from_place;
  assign free_down = ~entry_valid & below_place;
  assign lower_slot = free_down & ~(prefix_down(free_down) >> 1);
  assign move_down_range = below_place & ~prefix_down(lower_slot);
  assign below_top = below_place & ~(below_place >> 1);

  assign use_up = |free_up;

  always_ff @(posedge clk) begin
    if (reset) begin
      greater_ready <= 1'b0;
      plan_ready <= 1'b0;
    end else begin
      greater_ready <= load_valid & ~load_accept;
      plan_ready <= greater_ready & load_valid & ~load_accept & ~retire_busy;
    end
  end

  epc_clock_gate u_plan_gate (
    .clk         (clk),
    .enable      (greater_ready),
    .test_enable (test_enable),
    .gated_clk   (plan_clk)
  );

  always_ff @(posedge plan_clk) begin
    plan_up <= use_up;
    plan_slot <= use_up ? place_slot : below_top;
    plan_move <= use_up ? move_up_range : move_down_range;
    plan_full <= ~use_up & ~(|free_down);
  end

  // The plan was made in a quiet cycle. A load in the cycle in which the row
  // count fires still lands ahead of that row's retirement marks, as the
  // edge became loadable one row earlier.
  assign load_accept = plan_ready & load_valid & load_enable;
  assign load_full = plan_full;
  assign entry_load = load_accept & ~plan_full;
  assign entry_load_slot = plan_slot;
  assign entry_move = plan_move;
  assign entry_move_up = plan_up;

  // WORST-EPE WRITES
  // Lanes 0 and 1 write vertical entries and lanes 2 and 3 horizontal ones,
  // so each entry sees at most one pair. Within a pair the first lane's value
  // is applied before the second lane's. Values are kept as sign and
  // magnitude, so the write path compares magnitudes directly. Of two equal
  // magnitudes the positive value ranks higher, which makes the result the
  // same in any write order, since the lanes do not run in step.

  function automatic logic [11:0] worse_key(input logic [11:0] value);
    return {value[10:0], ~value[11]};
  endfunction

  logic [3:0][11:0]         stored_worst;
  logic [3:0]               lane_larger;
  logic [1:0]               pair_same;
  logic [1:0]               second_over_first;
  logic [3:0]               lane_takes;
  logic [3:0][ENTRIES-1:0]  lane_hit;
  logic [ENTRIES-1:0][11:0] written_worst;
  logic [ENTRIES-1:0]       written_matched;
  logic [ENTRIES-1:0]       any_hit;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      stored_worst[lane] = '0;
      for (int index = 0; index < ENTRIES; index++) begin
        stored_worst[lane] = stored_worst[lane] | (entry_worst[index] & {12{epe_write_index[lane][index]}});
      end
      lane_larger[lane] = epe_write[lane] & (worse_key(epe_write_value[lane]) > worse_key(stored_worst[lane]));
      lane_hit[lane] = epe_write_index[lane] & {ENTRIES{epe_write[lane]}};
    end

    for (int pair = 0; pair < 2; pair++) begin
      pair_same[pair] = |(lane_hit[2 * pair] & lane_hit[2 * pair + 1]);
      second_over_first[pair] = worse_key(epe_write_value[2 * pair + 1]) > worse_key(epe_write_value[2 * pair]);
      lane_takes[2 * pair] = lane_larger[2 * pair];
      lane_takes[2 * pair + 1] = (pair_same[pair] & lane_larger[2 * pair])
                                 ? second_over_first[pair]
                                 : lane_larger[2 * pair + 1];
    end

    for (int index = 0; index < ENTRIES; index++) begin
      written_worst[index] = entry_worst[index];
      for (int lane = 0; lane < 4; lane++) begin
        if (lane_hit[lane][index] && lane_takes[lane]) begin
          written_worst[index] = epe_write_value[lane];
        end
      end
      any_hit[index] = lane_hit[0][index] | lane_hit[1][index] | lane_hit[2][index] | lane_hit[3][index];
      written_matched[index] = entry_matched[index] | any_hit[index];
    end
  end

  // ENTRY UPDATE
  // A worst-EPE write lands on the entry before a load in the same cycle moves it.

  logic [ENTRIES-1:0] load_slot;
  logic [ENTRIES-1:0] move_destination;

  assign load_slot = plan_slot & {ENTRIES{entry_load}};
  assign move_destination = (plan_up ? (plan_move << 1) : (plan_move >> 1)) & {ENTRIES{entry_load}};

  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    localparam int BELOW = (index == 0) ? 0 : index - 1;
    localparam int ABOVE = (index == ENTRIES - 1) ? ENTRIES - 1 : index + 1;

    logic        static_clk;
    logic        worst_clk;
    logic        from_below;
    logic [11:0] position;
    logic [7:0]  first;
    logic [7:0]  last;
    logic [7:0]  identifier;
    logic        horizontal;
    logic [7:0]  start_row;
    logic [7:0]  end_row;
    logic [11:0] worst;
    logic        matched;
    logic        valid;
    logic        retiring;

    // Slot 0 only receives from above, the last slot only from below.
    assign from_below = (index == 0) ? 1'b0 : ((index == ENTRIES - 1) ? 1'b1 : plan_up);

    epc_clock_gate u_static_gate (
      .clk         (clk),
      .enable      (load_slot[index] | move_destination[index]),
      .test_enable (test_enable),
      .gated_clk   (static_clk)
    );

    always_ff @(posedge static_clk) begin
      if (load_slot[index]) begin
        position <= load_position;
        first <= load_first;
        last <= load_last;
        identifier <= load_identifier;
        horizontal <= load_horizontal;
        start_row <= load_start;
        end_row <= load_end;
      end else if (from_below) begin
        position <= entry_position[BELOW];
        first <= entry_first[BELOW];
        last <= entry_last[BELOW];
        identifier <= entry_identifier[BELOW];
        horizontal <= entry_horizontal[BELOW];
        start_row <= entry_start[BELOW];
        end_row <= entry_end[BELOW];
      end else begin
        position <= entry_position[ABOVE];
        first <= entry_first[ABOVE];
        last <= entry_last[ABOVE];
        identifier <= entry_identifier[ABOVE];
        horizontal <= entry_horizontal[ABOVE];
        start_row <= entry_start[ABOVE];
        end_row <= entry_end[ABOVE];
      end
    end

    epc_clock_gate u_worst_gate (
      .clk         (clk),
      .enable      (load_slot[index] | move_destination[index] | any_hit[index]),
      .test_enable (test_enable),
      .gated_clk   (worst_clk)
    );

    always_ff @(posedge worst_clk) begin
      if (load_slot[index]) begin
        worst <= 12'd0;
        matched <= 1'b0;
      end else if (move_destination[index] && from_below) begin
        worst <= written_worst[BELOW];
        matched <= written_matched[BELOW];
      end else if (move_destination[index]) begin
        worst <= written_worst[ABOVE];
        matched <= written_matched[ABOVE];
      end else begin
        worst <= written_worst[index];
        matched <= written_matched[index];
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        valid <= 1'b0;
        retiring <= 1'b0;
      end else begin
        valid <= load_slot[index] | move_destination[index] | (valid & ~retire_free[index]);
        retiring <= (retiring | retire_mark[index]) & ~retire_free[index];
      end
    end

    assign entry_position[index] = position;
    assign entry_first[index] = first;
    assign entry_last[index] = last;
    assign entry_identifier[index] = identifier;
    assign entry_horizontal[index] = horizontal;
    assign entry_start[index] = start_row;
    assign entry_end[index] = end_row;
    assign entry_worst[index] = worst;
    assign entry_matched[index] = matched;
    assign entry_valid[index] = valid;
    assign entry_retiring[index] = retiring;
  end

endmodule
