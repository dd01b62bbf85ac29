// EPE lane: crossing queue, position compare with the edge file, nearest entry and worst-EPE write.
module epc_epe_lane #(
  parameter int HORIZONTAL = 0,
  parameter int EDGE_ENTRIES = 20
) (
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 test_enable,

  input  logic                                 lane_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0]                          lane_entry,          // bits 14:12 are 0, the column is for horizontal lanes
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]                           lane_space,

  input  logic [7:0]                           edge_match_distance,

  input  logic [EDGE_ENTRIES-1:0]              entry_valid,
  input  logic [EDGE_ENTRIES-1:0]              entry_horizontal,
  input  logic [EDGE_ENTRIES-1:0][7:0]         entry_start,
  input  logic [EDGE_ENTRIES-1:0][7:0]         entry_end,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [EDGE_ENTRIES-1:0][11:0]        entry_position,      // vertical lanes only
  /* verilator lint_on UNUSEDSIGNAL */
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [EDGE_ENTRIES-1:0][7:0]         entry_first,         // horizontal lanes only
  input  logic [EDGE_ENTRIES-1:0][7:0]         entry_last,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                                 entry_load,
  input  logic [EDGE_ENTRIES-1:0]              entry_load_slot,
  input  logic [EDGE_ENTRIES-1:0]              entry_move,
  input  logic                                 entry_move_up,

  output logic [7:0]                           split_row,           // horizontal lanes only
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [EDGE_ENTRIES-1:0]              entry_passed,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [EDGE_ENTRIES-1:0]              read_p_index,
  input  logic [11:0]                          read_p_position,
  output logic [EDGE_ENTRIES-1:0]              read_q_index,
  input  logic [11:0]                          read_q_position,

  output logic                                 epe_write,
  output logic [EDGE_ENTRIES-1:0]              epe_write_index,
  output logic [11:0]                          epe_write_value,     // sign and 11-bit magnitude

  output logic                                 match_valid,
  output logic [5:0]                           match_label,
  output logic                                 token_done,
  output logic                                 token_bank
);

  localparam int ENTRIES = EDGE_ENTRIES;
  localparam int INDEX_BITS = $clog2(EDGE_ENTRIES);
  localparam int WORD_BITS = (HORIZONTAL != 0) ? 28 : 20;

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

  function automatic logic [ENTRIES-1:0] lowest(input logic [ENTRIES-1:0] value);
    return value & ~(prefix_up(value) << 1);
  endfunction

  function automatic logic [ENTRIES-1:0] highest(input logic [ENTRIES-1:0] value);
    return value & ~(prefix_down(value) >> 1);
  endfunction

  function automatic logic [INDEX_BITS-1:0] encode(input logic [ENTRIES-1:0] one_hot);
    logic [INDEX_BITS-1:0] index;
    index = '0;
    for (int position = 0; position < ENTRIES; position++) begin
      index = index | (INDEX_BITS'(position) & {INDEX_BITS{one_hot[position]}});
    end
    return index;
  endfunction

  function automatic logic [ENTRIES-1:0] decode(input logic [INDEX_BITS-1:0] index);
    logic [ENTRIES-1:0] one_hot;
    one_hot = '0;
    one_hot[index] = 1'b1;
    return one_hot;
  endfunction

  // ENTRY MOVES
  // Every mask and pointer of the lane follows its entries when a load moves
  // them. Bits of the load slot and of the vacated range are cleared.

  logic [ENTRIES-1:0] move_source;
  logic [ENTRIES-1:0] move_touched;

  assign move_source = entry_move & {ENTRIES{entry_load}};
  assign move_touched = (entry_move | entry_load_slot | (entry_move_up ? (entry_move << 1) : (entry_move >> 1)))
                        & {ENTRIES{entry_load}};

  function automatic logic [ENTRIES-1:0] follow_mask(input logic [ENTRIES-1:0] value,
                                                     input logic [ENTRIES-1:0] source,
                                                     input logic [ENTRIES-1:0] touched,
                                                     input logic               up);
    logic [ENTRIES-1:0] moved;
    moved = value & source;
    return (value & ~touched) | (up ? (moved << 1) : (moved >> 1));
  endfunction

  function automatic logic [INDEX_BITS-1:0] follow_index(input logic [INDEX_BITS-1:0] index,
                                                         input logic [ENTRIES-1:0]    source,
                                                         input logic                  up);
    logic [INDEX_BITS-1:0] result;
    result = index;
    if (source[index]) begin
      result = up ? index + INDEX_BITS'(1) : index - INDEX_BITS'(1);
    end
    return result;
  endfunction

  // CROSSING QUEUE
  // A word holds the position of a crossing, or the bank and row of a token,
  // in bits 11:0, then the label, labelled flag, token flag and column.

  logic [WORD_BITS-1:0]      incoming;
  logic [7:0][WORD_BITS-1:0] queue_word;
  logic [2:0]                write_pointer;
  logic [2:0]                read_pointer;
  logic [WORD_BITS-1:0]      head;
  logic                      queue_empty;
  logic                      take;

  assign incoming[11:0] = lane_entry[39] ? {3'd0, lane_entry[38], lane_entry[22:15]} : lane_entry[11:0];
  assign incoming[17:12] = lane_entry[36:31];
  assign incoming[18] = lane_entry[37];
  assign incoming[19] = lane_entry[39];
  if (HORIZONTAL != 0) begin : g_incoming_column
    assign incoming[27:20] = lane_entry[30:23];
  end

  for (genvar slot = 0; slot < 8; slot++) begin : g_queue
    logic                 slot_clk;
    logic [WORD_BITS-1:0] word;

    epc_clock_gate u_gate (
      .clk         (clk),
      .enable      (lane_write & (write_pointer == 3'(slot))),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      word <= incoming;
    end

    assign queue_word[slot] = word;
  end

  assign head = queue_word[read_pointer];
  assign queue_empty = lane_space == 4'd8;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      lane_space <= 4'd8;
    end else begin
      if (lane_write) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (take) begin
        read_pointer <= read_pointer + 3'd1;
      end
      lane_space <= lane_space - {3'd0, lane_write} + {3'd0, take};
    end
  end

  // ROW ELIGIBILITY

  logic [7:0]         row;              // row of the crossings now walked
  logic [ENTRIES-1:0] eligible_now;
  logic [ENTRIES-1:0] eligible;

  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      eligible_now[index] = entry_valid[index] & (entry_horizontal[index] == (HORIZONTAL != 0))
                            & (entry_start[index] <= row) & (row <= entry_end[index]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      eligible <= '0;
    end else begin
      eligible <= follow_mask(eligible_now, move_source, move_touched, entry_move_up);
    end
  end

  // WALK STAGE

  logic                  w_valid;
  logic                  w_token;
  logic [11:0]           w_value;
  logic                  w_labelled;
  logic [5:0]            w_label;
  logic                  w_clk;
  logic                  w_load;
  logic [19:0]           w_source;
  logic                  resolve;
  logic                  p_found;
  logic                  q_found;
  logic [INDEX_BITS-1:0] p_code;
  logic [INDEX_BITS-1:0] q_code;
  logic [11:0]           p_resolved;
  logic [11:0]           q_resolved;

  epc_clock_gate u_w_gate (
    .clk         (clk),
    .enable      (w_load),
    .test_enable (test_enable),
    .gated_clk   (w_clk)
  );

  always_ff @(posedge w_clk) begin
    w_token <= w_source[19];
    w_labelled <= w_source[18];
    w_label <= w_source[17:12];
    w_value <= w_source[11:0];
  end

  if (HORIZONTAL == 0) begin : g_vertical

    // Vertical lanes: p is the last eligible entry at or below the crossing
    // and q the next one. The entries are kept in position order, so the
    // compare of every position with the crossing, made as the crossing
    // leaves the queue, splits them in one cycle.

    logic [ENTRIES-1:0] below_now;
    logic [ENTRIES-1:0] w_below;
    logic [ENTRIES-1:0] p_select;
    logic [ENTRIES-1:0] q_select;

    assign take = ~queue_empty;
    assign w_load = take;
    assign w_source = head[19:0];
    assign resolve = w_valid;

    always_comb begin
      for (int index = 0; index < ENTRIES; index++) begin
        below_now[index] = entry_position[index] <= head[11:0];
      end
    end

    always_ff @(posedge w_clk) begin
      w_below <= follow_mask(below_now, move_source, move_touched, entry_move_up);
    end

    assign p_select = highest(eligible & w_below);
    assign q_select = lowest(eligible & ~w_below);

    assign read_p_index = p_select;
    assign read_q_index = q_select;
    assign split_row = 8'd0;

    assign p_found = |p_select;
    assign q_found = |q_select;
    assign p_code = encode(follow_mask(p_select, move_source, move_touched, entry_move_up));
    assign q_code = encode(follow_mask(q_select, move_source, move_touched, entry_move_up));
    assign p_resolved = read_p_position;
    assign q_resolved = read_q_position;

    always_ff @(posedge clk) begin
      if (reset) begin
        w_valid <= 1'b0;
        row <= 8'd0;
      end else begin
        w_valid <= take;

        if (take && head[19]) begin
          row <= head[7:0] + 8'd1;
        end
      end
    end

  end else begin : g_horizontal

    // Horizontal lanes: the split of row r lies at 16 (r - 1), and the edge
    // file marks the entries below it as passed. p and q are the eligible
    // entries either side of the split that cover the crossing's column, so
    // every crossing resolves in one cycle.

    logic                 c_valid;
    logic [WORD_BITS-1:0] c_word;
    logic                 c_clk;
    logic [ENTRIES-1:0]   cover_now;
    logic [ENTRIES-1:0]   column_cover;
    logic [ENTRIES-1:0]   passed;
    logic [ENTRIES-1:0]   eligible_cover;
    logic [ENTRIES-1:0]   p_select;
    logic [ENTRIES-1:0]   q_select;

    // Column stage
    assign take = ~queue_empty;
    assign w_load = c_valid;
    assign w_source = c_word[19:0];

    epc_clock_gate u_c_gate (
      .clk         (clk),
      .enable      (take),
      .test_enable (test_enable),
      .gated_clk   (c_clk)
    );

    always_ff @(posedge c_clk) begin
      c_word <= head;
    end

    always_comb begin
      for (int index = 0; index < ENTRIES; index++) begin
        cover_now[index] = (entry_first[index] <= c_word[27:20]) & (c_word[27:20] <= entry_last[index]);
      end
    end

    // Crossing stage
    assign eligible_cover = eligible & column_cover;
    assign p_select = highest(eligible_cover & passed);
    assign q_select = lowest(eligible_cover & ~passed);
    assign resolve = w_valid;

    assign read_p_index = p_select;
    assign read_q_index = q_select;

    assign p_found = |p_select;
    assign q_found = |q_select;
    assign p_code = encode(follow_mask(p_select, move_source, move_touched, entry_move_up));
    assign q_code = encode(follow_mask(q_select, move_source, move_touched, entry_move_up));
    assign p_resolved = read_p_position;
    assign q_resolved = read_q_position;

    always_ff @(posedge clk) begin
      if (reset) begin
        c_valid <= 1'b0;
        w_valid <= 1'b0;
        row <= 8'd0;
        split_row <= 8'd0;
        passed <= '0;
        column_cover <= '0;
      end else begin
        c_valid <= take;
        w_valid <= c_valid;

        if (c_valid) begin
          column_cover <= follow_mask(cover_now, move_source, move_touched, entry_move_up);
        end else begin
          column_cover <= follow_mask(column_cover, move_source, move_touched, entry_move_up);
        end

        // The token of row r - 1 moves the split to 16 (r - 1).
        if (c_valid && c_word[19]) begin
          row <= c_word[7:0] + 8'd1;
          split_row <= c_word[7:0];
        end

        passed <= follow_mask(entry_passed, move_source, move_touched, entry_move_up);
      end
    end

  end

  // DISTANCE STAGE

  logic                  m1_valid;
  logic                  m1_token;
  logic [11:0]           m1_value;
  logic                  m1_labelled;
  logic [5:0]            m1_label;
  logic [11:0]           m1_p_position;
  logic [11:0]           m1_q_position;
  logic                  m1_p_found;
  logic                  m1_q_found;
  logic [INDEX_BITS-1:0] m1_p_index;
  logic [INDEX_BITS-1:0] m1_q_index;
  logic                  m1_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      m1_valid <= 1'b0;
    end else begin
      m1_valid <= resolve;
    end
  end

  epc_clock_gate u_m1_gate (
    .clk         (clk),
    .enable      (resolve),
    .test_enable (test_enable),
    .gated_clk   (m1_clk)
  );

  always_ff @(posedge m1_clk) begin
    m1_token <= w_token;
    m1_value <= w_value;
    m1_labelled <= w_labelled;
    m1_label <= w_label;
    m1_p_position <= p_resolved;
    m1_q_position <= q_resolved;
    m1_p_found <= p_found;
    m1_q_found <= q_found;
    m1_p_index <= p_code;
    m1_q_index <= q_code;
  end

  logic        p_negative;
  logic        q_negative;
  logic [11:0] p_distance;
  logic [11:0] q_distance;

  assign p_negative = m1_value < m1_p_position;
  assign q_negative = m1_value < m1_q_position;
  assign p_distance = p_negative ? m1_p_position - m1_value : m1_value - m1_p_position;
  assign q_distance = q_negative ? m1_q_position - m1_value : m1_value - m1_q_position;

  // CHOICE STAGE

  logic                  m2_valid;
  logic                  m2_token;
  logic                  m2_bank;
  logic                  m2_labelled;
  logic [5:0]            m2_label;
  logic                  m2_p_found;
  logic                  m2_q_found;
  logic                  m2_p_negative;
  logic                  m2_q_negative;
  logic [11:0]           m2_p_distance;
  logic [11:0]           m2_q_distance;
  logic [INDEX_BITS-1:0] m2_p_index;
  logic [INDEX_BITS-1:0] m2_q_index;
  logic                  m2_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      m2_valid <= 1'b0;
    end else begin
      m2_valid <= m1_valid;
    end
  end

  epc_clock_gate u_m2_gate (
    .clk         (clk),
    .enable      (m1_valid),
    .test_enable (test_enable),
    .gated_clk   (m2_clk)
  );

  always_ff @(posedge m2_clk) begin
    m2_token <= m1_token;
    m2_bank <= m1_value[8];
    m2_labelled <= m1_labelled;
    m2_label <= m1_label;
    m2_p_found <= m1_p_found;
    m2_q_found <= m1_q_found;
    m2_p_negative <= p_negative;
    m2_q_negative <= q_negative;
    m2_p_distance <= p_distance;
    m2_q_distance <= q_distance;
    m2_p_index <= follow_index(m1_p_index, move_source, entry_move_up);
    m2_q_index <= follow_index(m1_q_index, move_source, entry_move_up);
  end

  // p wins a tie. The EPE needs no saturation: a match is at most
  // MATCH_DISTANCE (255) away, well inside the 11-bit magnitude.
  logic                  use_p;
  logic [11:0]           chosen_distance;
  logic                  matched;

  assign use_p = m2_p_found & (~m2_q_found | (m2_p_distance <= m2_q_distance));
  assign chosen_distance = use_p ? m2_p_distance : m2_q_distance;
  assign matched = (m2_p_found | m2_q_found) & (chosen_distance <= {4'd0, edge_match_distance});

  // WRITE STAGE

  logic wr_labelled;
  logic wr_token;
  logic wr_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      epe_write <= 1'b0;
      wr_token <= 1'b0;
    end else begin
      epe_write <= m2_valid & ~m2_token & matched;
      wr_token <= m2_valid & m2_token;
    end
  end

  epc_clock_gate u_wr_gate (
    .clk         (clk),
    .enable      (m2_valid),
    .test_enable (test_enable),
    .gated_clk   (wr_clk)
  );

  always_ff @(posedge wr_clk) begin
    epe_write_index <= use_p ? decode(follow_index(m2_p_index, move_source, entry_move_up))
                             : decode(follow_index(m2_q_index, move_source, entry_move_up));
    epe_write_value <= use_p ? {m2_p_negative, m2_p_distance[10:0]} : {m2_q_negative, m2_q_distance[10:0]};
    wr_labelled <= m2_labelled;
    match_label <= m2_label;
    token_bank <= m2_bank;
  end

  assign match_valid = epe_write & wr_labelled;
  assign token_done = wr_token;

endmodule
