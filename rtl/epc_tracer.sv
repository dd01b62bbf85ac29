// Streaming feature labelling with the feature table, row-end closure and feature records.
module epc_tracer (
  input  logic            clk,
  input  logic            reset,
  input  logic            test_enable,

  input  logic            pipeline_advance,
  output logic            tracer_hold,
  input  logic [5:0]      lookup_label,
  input  logic            pair_valid,
  input  logic [7:0]      pair_row,
  input  logic [6:0]      pair_beat,
  input  logic            pair_band_start,
  input  logic [1:0]      pair_foreground,
  input  logic [1:0]      pair_upper_labelled,
  output logic [11:0]     pixel_labels,
  output logic [1:0]      pixel_labelled,
  output logic [5:0]      upper_root,

  input  logic [3:0]      match_valid,
  input  logic [3:0][5:0] match_label,
  input  logic            lanes_row_done,
  input  logic [7:0]      lanes_done_row,
  input  logic            retire_active,

  output logic            tracer_record_valid,
  output logic [63:0]     tracer_record_data,
  input  logic            tracer_record_ready,
  output logic            band_done,
  output logic [23:0]     band_cycles,
  output logic            band_cycles_valid
);

  localparam logic [3:0] RECORD_EXTRA = 4'd3;
  localparam logic [3:0] RECORD_OPEN = 4'd4;
  localparam logic [3:0] RECORD_TABLE_FULL = 4'd6;
  localparam logic [3:0] RECORD_BAND_END = 4'd15;

  // Bit i is set when any of bits 0 to i is set.
  function automatic logic [63:0] prefix_any(input logic [63:0] value);
    logic [63:0] result;
    result = value;
    for (int step = 0; step < 6; step++) begin
      result = result | (result << (1 << step));
    end
    return result;
  endfunction

  // Bit i is set when two or more of bits 0 to i are set.
  function automatic logic [63:0] prefix_multiple(input logic [63:0] value);
    logic [63:0] any;
    logic [63:0] multiple;
    any = value;
    multiple = 64'd0;
    for (int step = 0; step < 6; step++) begin
      multiple = multiple | (multiple << (1 << step)) | (any & (any << (1 << step)));
      any = any | (any << (1 << step));
    end
    return multiple;
  endfunction

  function automatic logic [5:0] encode(input logic [63:0] onehot);
    logic [5:0] index;
    index = 6'd0;
    for (int entry = 0; entry < 64; entry++) begin
      index = index | (onehot[entry] ? 6'(entry) : 6'd0);
    end
    return index;
  endfunction

  function automatic logic [63:0] decode(input logic [5:0] label);
    return 64'd1 << label;
  endfunction

  // Table reads as AND-OR trees on a one-hot select
  function automatic logic [15:0] pick_first(input logic [63:0] onehot, input logic [63:0][15:0] table_value);
    logic [15:0] result;
    result = 16'd0;
    for (int entry = 0; entry < 64; entry++) begin
      result = result | (table_value[entry] & {16{onehot[entry]}});
    end
    return result;
  endfunction

  function automatic logic [5:0] pick_parent(input logic [63:0] onehot, input logic [63:0][5:0] table_value);
    logic [5:0] result;
    result = 6'd0;
    for (int entry = 0; entry < 64; entry++) begin
      result = result | (table_value[entry] & {6{onehot[entry]}});
    end
    return result;
  endfunction

  // FEATURE TABLE

  logic [63:0][5:0]  parent_table;
  logic [63:0][15:0] first_table;   // row, column of the first pixel
  logic [63:0]       used;
  logic [63:0]       pending;       // closed, record not yet written
  logic [63:0]       seen_current;
  logic [63:0]       seen_previous;
  logic [63:0]       merged_current;
  logic [63:0]       merged_previous;
  logic [63:0]       matched;
  logic [63:0]       boundary;

  // UPDATE STAGE INPUTS

  logic        update_merge;
  logic [5:0]  update_high;
  logic [63:0] high_select;     // update_high decoded, zero without a merge
  logic [5:0]  update_low;
  logic        update_allocate;
  logic [5:0]  update_new;
  logic [15:0] update_position;
  logic [1:0]  update_seen;
  logic [1:0]  update_border;

  // LABEL STAGE

  logic [5:0]  upper_candidate;
  logic [5:0]  left_label;
  logic        left_labelled;
  logic        allocated_before;
  logic        exhausted;
  logic [5:0]  free_first;
  logic [5:0]  free_second;
  logic        free_first_valid;
  logic        free_second_valid;
  logic        free_first_pending;
  logic        free_second_pending;
  logic [7:0]  band_number;
  logic        pair_taken;
  logic        forwarded;
  logic [5:0]  upper;
  logic [5:0]  new_label;
  logic        new_available;
  logic        new_pending;
  logic        upper_equal_left;
  logic        upper_below_left;
  logic        upper_below_new;
  logic        first_upper;
  logic        second_upper;
  logic        first_new;
  logic        first_merge;
  logic        first_labelled;
  logic [5:0]  first_label;
  logic        second_new;
  logic        second_merge;
  logic        second_below;
  logic        second_labelled;
  logic [5:0]  second_label;
  logic        merge;
  logic [5:0]  merge_high;
  logic [5:0]  merge_low;
  logic        allocate;
  logic        fail;
  logic [7:0]  new_column;
  logic        border_row;
  logic [1:0]  border;
  logic        label_clk;

  assign pair_taken = pipeline_advance & pair_valid;

  // The root read a cycle ago may have been merged by the pair before.
  assign forwarded = update_merge & (upper_candidate == update_high);
  assign upper = forwarded ? update_low : upper_candidate;

  // A label given out in the last cycle is not yet out of the free-label search.
  assign new_label = allocated_before ? free_second : free_first;
  assign new_available = ~exhausted & (allocated_before ? free_second_valid : free_first_valid);
  assign new_pending = allocated_before ? free_second_pending : free_first_pending;

  // A forwarded upper root is the survivor of the last merge, which the left pixel already carries.
  assign upper_equal_left = forwarded | (upper_candidate == left_label);
  assign upper_below_left = upper_candidate < left_label;
  assign upper_below_new = upper < new_label;

  assign first_upper = pair_upper_labelled[0];
  assign second_upper = pair_upper_labelled[1];

  // Even pixel
  assign first_new = pair_foreground[0] & ~pair_upper_labelled[0] & ~left_labelled;
  assign first_merge = pair_foreground[0] & pair_upper_labelled[0] & left_labelled & ~upper_equal_left;
  assign first_labelled = pair_foreground[0] & (pair_upper_labelled[0] | left_labelled | new_available);

  always_comb begin
    if (!first_upper && !left_labelled) begin
      first_label = new_label;
    end else if (!first_upper) begin
      first_label = left_label;
    end else if (!left_labelled) begin
      first_label = upper;
    end else if (first_merge && upper_below_left) begin
      first_label = upper_candidate;
    end else begin
      first_label = left_label;
    end
  end

  // Odd pixel. Two labelled upper pixels of a pair are one feature, so the
  // odd pixel merges only when the even pixel has no upper neighbour, and
  // a pair never holds two merges.
  assign second_new = pair_foreground[1] & ~pair_upper_labelled[1] & ~first_labelled;
  assign second_merge = pair_foreground[1] & pair_upper_labelled[1] & first_labelled & ~pair_upper_labelled[0] & (first_new | ~upper_equal_left);
  assign second_below = first_new ? upper_below_new : upper_below_left;
  assign second_labelled = pair_foreground[1] & (pair_upper_labelled[1] | first_labelled | new_available);

  always_comb begin
    if (!second_upper && !first_labelled) begin
      second_label = new_label;
    end else if (!second_upper) begin
      second_label = first_label;
    end else if (!first_labelled) begin
      second_label = upper;
    end else if (second_merge && second_below) begin
      second_label = upper;
    end else begin
      second_label = first_label;
    end
  end

  // Merge and allocation
  assign merge = first_merge | second_merge;

  always_comb begin
    if (first_merge) begin
      merge_low = upper_below_left ? upper_candidate : left_label;
      merge_high = upper_below_left ? left_label : upper_candidate;
    end else begin
      merge_low = second_below ? upper : first_label;
      merge_high = second_below ? first_label : upper;
    end
  end

  assign allocate = (first_new | second_new) & new_available;
  assign fail = (first_new | second_new) & ~new_available;
  assign new_column = {pair_beat, ~first_new};

  assign border_row = (pair_row == 8'd4) | (pair_row == 8'd251);
  assign border[0] = border_row | (pair_beat == 7'd2);
  assign border[1] = border_row | (pair_beat == 7'd125);

  epc_clock_gate u_label_gate (
    .clk         (clk),
    .enable      (pair_taken),
    .test_enable (test_enable),
    .gated_clk   (label_clk)
  );

  always_ff @(posedge label_clk) begin
    pixel_labels <= {second_label, first_label};
    pixel_labelled <= {second_labelled, first_labelled};
    upper_root <= upper;
    left_label <= second_label;
    left_labelled <= second_labelled;
    update_high <= merge_high;
    update_low <= merge_low;
    update_new <= new_label;
    update_position <= {pair_row, new_column};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      update_merge <= 1'b0;
      update_allocate <= 1'b0;
      update_seen <= 2'd0;
      update_border <= 2'd0;
      allocated_before <= 1'b0;
    end else begin
      update_merge <= pair_taken & merge;
      update_allocate <= pair_taken & allocate;
      update_seen <= {2{pair_taken}} & {second_labelled, first_labelled};
      update_border <= {2{pair_taken}} & {second_labelled, first_labelled} & border;
      allocated_before <= pair_taken & allocate;
    end
  end

  // The merged label leaves the label stage decoded, to keep the decoder out of the flag merge.
  always_ff @(posedge clk) begin
    high_select <= (pair_taken & merge) ? decode(merge_high) : 64'd0;
  end

  // Root of the upper pixels for the next pair, kept current through merges while the pipeline waits
  logic [5:0] lookup_parent;
  logic [5:0] lookup_root;

  assign lookup_parent = pick_parent(decode(lookup_label), parent_table);
  assign lookup_root = (update_merge && lookup_parent == update_high) ? update_low : lookup_parent;

  always_ff @(posedge clk) begin
    upper_candidate <= pipeline_advance ? lookup_root : upper;
  end

  // Exhaustion and TABLE_FULL
  logic        table_full_pending;
  logic [15:0] table_full_position;
  logic [7:0]  table_full_band;
  logic        table_full_event;
  logic        table_full_clk;
  logic        take_table_full;

  assign table_full_event = pair_taken & fail & ~exhausted;

  always_ff @(posedge clk) begin
    if (reset) begin
      exhausted <= 1'b0;
    end else if (pair_taken && pair_band_start) begin
      exhausted <= 1'b0;
    end else if (pair_taken && fail) begin
      exhausted <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      table_full_pending <= 1'b0;
    end else if (table_full_event) begin
      table_full_pending <= 1'b1;
    end else if (take_table_full) begin
      table_full_pending <= 1'b0;
    end
  end

  epc_clock_gate u_table_full_gate (
    .clk         (clk),
    .enable      (table_full_event),
    .test_enable (test_enable),
    .gated_clk   (table_full_clk)
  );

  always_ff @(posedge table_full_clk) begin
    table_full_position <= {pair_row, new_column};
    table_full_band <= band_number;
  end

  // LOWEST FREE LABELS

  // Closed labels whose record is still pending count as free, as at the
  // row end. Taking one of them waits for its record (hold below). The
  // pending flags are those of the next cycle, in which the labels are used.
  logic [63:0] pending_next;
  logic [63:0] free_vector;
  logic [63:0] free_any;
  logic [63:0] free_multiple;
  logic [63:0] free_first_onehot;
  logic [63:0] free_second_onehot;

  assign free_vector = ~used;
  assign free_any = prefix_any(free_vector);
  assign free_multiple = prefix_multiple(free_vector);
  assign free_first_onehot = free_vector & ~(free_any << 1);
  assign free_second_onehot = free_vector & (free_any << 1) & ~(free_multiple << 1);

  always_ff @(posedge clk) begin
    free_first <= encode(free_first_onehot);
    free_second <= encode(free_second_onehot);
    free_first_valid <= free_any[63];
    free_second_valid <= free_multiple[63];
    free_first_pending <= |(free_first_onehot & pending_next);
    free_second_pending <= |(free_second_onehot & pending_next);
  end

  // LANE MATCHES

  // A match sets the flag of its label while the label is a root. A match
  // for a label merged since its crossing left is late. Late labels are
  // picked one per cycle, resolved through the parent table in the next
  // cycle and flagged in the one after. A label merged in the row before is
  // freed at the next closure, which waits until its late matches are done.
  logic [3:0]      match_stage_valid;
  logic [3:0][5:0] match_stage_label;
  logic            match_label_clk;
  logic [63:0]     match_hits;
  logic [63:0]     late;
  logic [63:0]     late_next;
  logic [63:0]     late_new;
  logic            late_any;           // late may be non-empty, registered for timing
  logic [63:0]     late_onehot;
  logic [5:0]      late_label;
  logic            late_label_valid;
  logic [5:0]      late_parent;
  logic [5:0]      late_root;
  logic            late_root_valid;
  logic [63:0]     late_root_select;
  logic            late_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      match_stage_valid <= 4'd0;
    end else begin
      match_stage_valid <= match_valid;
    end
  end

  epc_clock_gate u_match_label_gate (
    .clk         (clk),
    .enable      (|match_valid),
    .test_enable (test_enable),
    .gated_clk   (match_label_clk)
  );

  always_ff @(posedge match_label_clk) begin
    match_stage_label <= match_label;
  end

  always_comb begin
    match_hits = 64'd0;
    for (int lane = 0; lane < 4; lane++) begin
      match_hits = match_hits | (match_stage_valid[lane] ? decode(match_stage_label[lane]) : 64'd0);
    end
  end

  assign late_onehot = late & ~(prefix_any(late) << 1);
  assign late_parent = pick_parent(decode(late_label), parent_table);
  assign late_root_select = late_root_valid ? decode(late_root) : 64'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      late_label_valid <= 1'b0;
      late_root_valid <= 1'b0;
    end else begin
      late_label_valid <= |late;
      late_root_valid <= late_label_valid;
    end
  end

  always_ff @(posedge clk) begin
    late_label <= encode(late_onehot);
    late_root <= (update_merge && late_parent == update_high) ? update_low : late_parent;
  end

  epc_clock_gate u_late_gate (
    .clk         (clk),
    .enable      (reset | late_any | (|match_stage_valid)),
    .test_enable (test_enable),
    .gated_clk   (late_clk)
  );

  assign late_new = match_hits & (merged_current | merged_previous);
  assign late_next = (late & ~late_onehot) | late_new;

  always_ff @(posedge late_clk) begin
    if (reset) begin
      late <= 64'd0;
      late_any <= 1'b0;
    end else begin
      late <= late_next;
      late_any <= (|late) | (|late_new);
    end
  end

  // ROW END AND CLOSURE

  logic        row_end_event;
  logic        row_end_pending;
  logic        row_end_armed;
  logic [7:0]  row_end_row;
  logic [7:0]  row_end_band;
  logic        row_end_clk;
  logic        settle;
  logic        lanes_done_1;
  logic [7:0]  lanes_done_row_1;
  logic [7:0]  lanes_last_row;
  logic        lanes_ok;
  logic        band_closed;
  logic        fire;
  logic [63:0] freed_next;
  logic        late_old_any;
  logic        late_label_old;
  logic        late_root_old;
  logic        late_old_busy;
  logic [63:0] closing;
  logic [63:0] need_record;
  logic [7:0]  pending_band;
  logic [7:0]  band_end_band;
  logic        fire_clk;

  // Column 251 is the last pixel of a row that can be foreground.
  assign row_end_event = pair_taken & (pair_beat == 7'd125);

  always_ff @(posedge clk) begin
    if (reset) begin
      row_end_pending <= 1'b0;
      row_end_armed <= 1'b0;
      settle <= 1'b0;
    end else begin
      if (row_end_event) begin
        row_end_pending <= 1'b1;
      end else if (fire) begin
        row_end_pending <= 1'b0;
      end
      row_end_armed <= row_end_pending & ~fire;
      settle <= fire;
    end
  end

  epc_clock_gate u_row_end_gate (
    .clk         (clk),
    .enable      (row_end_event),
    .test_enable (test_enable),
    .gated_clk   (row_end_clk)
  );

  always_ff @(posedge row_end_clk) begin
    row_end_row <= pair_row;
    row_end_band <= band_number;
  end

  // Lanes-done is delayed by the match stage, so every match of the row has landed or waits as late.
  always_ff @(posedge clk) begin
    if (reset) begin
      lanes_done_1 <= 1'b0;
      lanes_last_row <= 8'd255;
    end else begin
      lanes_done_1 <= lanes_row_done;
      if (lanes_done_1) begin
        lanes_last_row <= lanes_done_row_1;
      end
    end
  end

  always_ff @(posedge clk) begin
    lanes_done_row_1 <= lanes_done_row;
  end

  // Late work on labels merged in the row before, by stage. Labels merged in
  // the current row stay allocated through the closure, so their late
  // matches may finish after it.
  assign freed_next = fire ? merged_current : merged_previous;

  always_ff @(posedge late_clk) begin
    if (reset) begin
      late_old_any <= 1'b0;
    end else begin
      late_old_any <= |(late_next & freed_next);
    end
  end

  // Closures come at least four cycles apart, so the root stage's flag may
  // lag a closure by a cycle.
  always_ff @(posedge clk) begin
    late_label_old <= |(late_onehot & freed_next);
    late_root_old <= late_label_old;
  end

  assign late_old_busy = late_old_any | (late_label_valid & late_label_old) | (late_root_valid & late_root_old);

  // Closure at the end of row q waits for the lanes to finish row q - 1 and
  // for the late matches of the labels that it frees. Rows 252 to 255 have
  // no crossings, so the closures of rows 253 to 255 need the lanes only
  // through row 251. The armed flag lets the last pixels of row q reach the
  // table first.
  assign lanes_ok = (row_end_row == 8'd0) | (lanes_last_row == row_end_row) | (lanes_last_row == row_end_row - 8'd1) | ((row_end_row >= 8'd253) & (lanes_last_row >= 8'd251));
  assign fire = row_end_armed & lanes_ok & ~band_closed & ~late_old_busy;
  assign closing = used & ~merged_current & ~merged_previous & ~seen_current & ~seen_previous;
  assign need_record = closing & (boundary | ~matched);

  epc_clock_gate u_fire_gate (
    .clk         (clk),
    .enable      (fire),
    .test_enable (test_enable),
    .gated_clk   (fire_clk)
  );

  always_ff @(posedge fire_clk) begin
    pending_band <= row_end_band;
    if (row_end_row == 8'd255) begin
      band_end_band <= row_end_band;
    end
  end

  // Pairs of the next row wait at column 4 until the closure and the
  // free-label search have settled. A pair that may start a feature waits
  // while the lowest free label still has its record pending, unless that
  // record leaves in this cycle. The new label's flags change a cycle later
  // and its first pixel two cycles later, after the record has read them.
  logic active_beat;
  logic may_allocate;
  logic new_leaving;

  assign active_beat = (pair_beat >= 7'd2) & (pair_beat <= 7'd125);
  assign may_allocate = (pair_foreground[0] & ~pair_upper_labelled[0]) | (pair_foreground[1] & ~pair_upper_labelled[1] & ~pair_foreground[0]);
  assign tracer_hold = pair_valid & ((active_beat & (row_end_pending | settle)) | (may_allocate & new_pending & ~new_leaving));

  // LABEL VECTORS

  logic [63:0] allocate_select;
  logic [63:0] closure_free;
  logic [63:0] record_clear;
  logic        pending_clk;
  logic        take_pending;

  assign allocate_select = (pair_taken & allocate) ? decode(new_label) : 64'd0;
  assign closure_free = fire ? (closing | merged_previous) : 64'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      used <= 64'd0;
    end else begin
      used <= (used | allocate_select) & ~closure_free;
    end
  end

  epc_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (reset | fire | take_pending),
    .test_enable (test_enable),
    .gated_clk   (pending_clk)
  );

  assign pending_next = (pending & ~record_clear) | (fire ? need_record : 64'd0);

  always_ff @(posedge pending_clk) begin
    if (reset) begin
      pending <= 64'd0;
    end else begin
      pending <= pending_next;
    end
  end

  // UPDATE STAGE

  logic [63:0] init_select;
  logic [63:0] border_select;
  logic [63:0] seen_select;
  logic [63:0] match_select;
  logic [63:0] low_select;
  logic [63:0] boundary_effective;
  logic [63:0] matched_effective;
  logic        boundary_clk;
  logic        matched_clk;
  logic        seen_clk;
  logic        merged_clk;

  assign init_select = update_allocate ? decode(update_new) : 64'd0;
  assign border_select = (update_border[0] ? decode(pixel_labels[5:0]) : 64'd0) | (update_border[1] ? decode(pixel_labels[11:6]) : 64'd0);
  assign seen_select = (update_seen[0] ? decode(pixel_labels[5:0]) : 64'd0) | (update_seen[1] ? decode(pixel_labels[11:6]) : 64'd0);
  assign low_select = update_merge ? decode(update_low) : 64'd0;

  assign match_select = (match_hits & ~merged_current & ~merged_previous) | late_root_select;

  // Flags set in this cycle count before the merge, so the survivor takes them.
  assign boundary_effective = (boundary & ~init_select) | border_select;
  assign matched_effective = (matched & ~init_select) | match_select;

  epc_clock_gate u_boundary_gate (
    .clk         (clk),
    .enable      (reset | update_allocate | update_merge | (|update_border)),
    .test_enable (test_enable),
    .gated_clk   (boundary_clk)
  );

  always_ff @(posedge boundary_clk) begin
    if (reset) begin
      boundary <= 64'd0;
    end else begin
      boundary <= boundary_effective | (low_select & {64{|(boundary_effective & high_select)}});
    end
  end

  epc_clock_gate u_matched_gate (
    .clk         (clk),
    .enable      (reset | update_allocate | update_merge | (|match_stage_valid) | late_root_valid),
    .test_enable (test_enable),
    .gated_clk   (matched_clk)
  );

  always_ff @(posedge matched_clk) begin
    if (reset) begin
      matched <= 64'd0;
    end else begin
      matched <= matched_effective | (low_select & {64{|(matched_effective & high_select)}});
    end
  end

  epc_clock_gate u_seen_gate (
    .clk         (clk),
    .enable      (reset | fire | (|update_seen)),
    .test_enable (test_enable),
    .gated_clk   (seen_clk)
  );

  always_ff @(posedge seen_clk) begin
    if (reset) begin
      seen_current <= 64'd0;
      seen_previous <= 64'd0;
    end else if (fire) begin
      seen_current <= seen_select;
      seen_previous <= seen_current;
    end else begin
      seen_current <= seen_current | seen_select;
    end
  end

  epc_clock_gate u_merged_gate (
    .clk         (clk),
    .enable      (reset | fire | update_merge),
    .test_enable (test_enable),
    .gated_clk   (merged_clk)
  );

  always_ff @(posedge merged_clk) begin
    if (reset) begin
      merged_current <= 64'd0;
      merged_previous <= 64'd0;
    end else if (fire) begin
      merged_current <= high_select;
      merged_previous <= merged_current;
    end else begin
      merged_current <= merged_current | high_select;
    end
  end

  // Entries: parent and first pixel
  logic        high_is_new;
  logic        low_is_new;
  logic [63:0] first_read_select;
  logic [63:0] record_select;
  logic [15:0] first_high;
  logic [15:0] first_low;
  logic        first_write_valid;
  logic        first_write_merge;
  logic        first_write_low_new;
  logic        first_write_high_new;
  logic [5:0]  first_write_label;
  logic [15:0] first_write_high;
  logic [15:0] first_write_low;
  logic [15:0] first_write_position;
  logic [15:0] first_write_value;
  logic [63:0] first_written;
  logic        first_write_clk;

  assign high_is_new = update_allocate & update_merge & (update_high == update_new);
  assign low_is_new = update_allocate & update_merge & (update_low == update_new);

  // At most one entry takes a first pixel in a cycle. The update stage reads
  // both first pixels of a merge, and the next cycle picks the earlier one
  // and writes it. Reads in that cycle take the value being written.
  assign first_written = first_write_valid ? decode(first_write_label) : 64'd0;

  // The record engine shares this read port and waits while a merge uses it.
  assign first_read_select = update_merge ? high_select : record_select;
  assign first_high = pick_first(first_read_select & ~first_written, first_table) | ((|(first_read_select & first_written)) ? first_write_value : 16'd0);
  assign first_low = pick_first(low_select & ~first_written, first_table) | ((|(low_select & first_written)) ? first_write_value : 16'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      first_write_valid <= 1'b0;
    end else begin
      first_write_valid <= update_merge | update_allocate;
    end
  end

  epc_clock_gate u_first_write_gate (
    .clk         (clk),
    .enable      (update_merge | update_allocate),
    .test_enable (test_enable),
    .gated_clk   (first_write_clk)
  );

  always_ff @(posedge first_write_clk) begin
    first_write_merge <= update_merge;
    first_write_low_new <= low_is_new;
    first_write_high_new <= high_is_new;
    first_write_label <= update_merge ? update_low : update_new;
    first_write_high <= first_high;
    first_write_low <= first_low;
    first_write_position <= update_position;
  end

  // A label given out in the merging cycle holds the later first pixel. A
  // label given out and merged away at once is no root, so its first pixel
  // is never read.
  always_comb begin
    if (!first_write_merge) begin
      first_write_value = first_write_position;
    end else if (first_write_low_new) begin
      first_write_value = first_write_high;
    end else if (first_write_high_new || first_write_low < first_write_high) begin
      first_write_value = first_write_low;
    end else begin
      first_write_value = first_write_high;
    end
  end

  for (genvar entry = 0; entry < 64; entry++) begin : g_feature
    logic [5:0]  parent;
    logic [15:0] first;
    logic        redirect;
    logic        parent_clk;
    logic        first_clk;

    assign redirect = update_merge & (parent == update_high);

    epc_clock_gate u_parent_gate (
      .clk         (clk),
      .enable      (init_select[entry] | redirect | low_select[entry]),
      .test_enable (test_enable),
      .gated_clk   (parent_clk)
    );

    always_ff @(posedge parent_clk) begin
      parent <= (init_select[entry] && !high_is_new) ? 6'(entry) : update_low;
    end

    epc_clock_gate u_first_gate (
      .clk         (clk),
      .enable      (first_written[entry]),
      .test_enable (test_enable),
      .gated_clk   (first_clk)
    );

    always_ff @(posedge first_clk) begin
      first <= first_write_value;
    end

    assign parent_table[entry] = parent;
    assign first_table[entry] = first;
  end

  // BAND COUNT AND CYCLES

  logic        band_last;
  logic        last_row_done;
  logic [23:0] band_cycle_count;
  logic        band_cycles_clk;
  logic        take_band_end;

  assign band_last = pair_taken & (pair_row == 8'd255) & (&pair_beat);

  always_ff @(posedge clk) begin
    if (reset) begin
      band_number <= 8'd255;
      band_cycle_count <= 24'd0;
      band_cycles_valid <= 1'b0;
      last_row_done <= 1'b0;
      band_closed <= 1'b0;
    end else begin
      if (pair_taken && pair_band_start) begin
        band_number <= band_number + 8'd1;
        band_cycle_count <= 24'd1;
      end else begin
        band_cycle_count <= band_cycle_count + 24'd1;
      end
      band_cycles_valid <= band_last;
      if (lanes_done_1 && lanes_done_row_1 == 8'd255) begin
        last_row_done <= 1'b1;
      end else if (take_band_end) begin
        last_row_done <= 1'b0;
      end
      if (fire && row_end_row == 8'd255) begin
        band_closed <= 1'b1;
      end else if (take_band_end) begin
        band_closed <= 1'b0;
      end
    end
  end

  epc_clock_gate u_band_cycles_gate (
    .clk         (clk),
    .enable      (band_last),
    .test_enable (test_enable),
    .gated_clk   (band_cycles_clk)
  );

  always_ff @(posedge band_cycles_clk) begin
    band_cycles <= band_cycle_count + 24'd1;
  end

  // RECORDS

  logic        record_free;
  logic        pending_any;
  logic        pending_ready;
  logic [15:0] pending_first;
  logic        pending_open;
  logic        band_end_ready;
  logic [3:0]  record_type;
  logic [7:0]  record_band;
  logic [15:0] record_payload;
  logic        record_clk;

  assign record_free = ~tracer_record_valid | tracer_record_ready;
  assign pending_any = |pending;

  // The next closed label is picked a cycle ahead of its record.
  logic [63:0] record_candidates;
  logic [63:0] record_candidate_onehot;
  logic [5:0]  record_label;
  logic        record_label_valid;

  assign record_select = record_label_valid ? decode(record_label) : 64'd0;
  assign record_candidates = pending & ~record_select;
  assign record_candidate_onehot = record_candidates & ~(prefix_any(record_candidates) << 1);

  always_ff @(posedge clk) begin
    if (reset) begin
      record_label_valid <= 1'b0;
    end else if (!record_label_valid || take_pending) begin
      record_label_valid <= |record_candidates;
    end
  end

  always_ff @(posedge clk) begin
    if (!record_label_valid || take_pending) begin
      record_label <= encode(record_candidate_onehot);
    end
  end

  assign pending_first = first_high;
  assign pending_open = |(record_select & boundary);

  // BAND_END leaves after every record of the band. An edge loaded after the
  // row-251 retirement retires only when the lanes finish row 255, so BAND_END
  // waits for that row, which follows the band's last pair, and for the
  // retirement after it.
  assign pending_ready = record_label_valid & ~update_merge;
  assign band_end_ready = band_closed & last_row_done & ~retire_active & ~pending_any & ~table_full_pending;
  assign take_table_full = record_free & table_full_pending;
  assign take_pending = record_free & ~table_full_pending & pending_ready;
  assign take_band_end = record_free & band_end_ready;
  assign record_clear = take_pending ? record_select : 64'd0;
  assign new_leaving = take_pending & (record_label == new_label);

  always_ff @(posedge clk) begin
    if (reset) begin
      tracer_record_valid <= 1'b0;
      band_done <= 1'b0;
    end else begin
      if (record_free) begin
        tracer_record_valid <= table_full_pending | pending_ready | band_end_ready;
      end
      band_done <= tracer_record_valid & tracer_record_ready & (record_type == RECORD_BAND_END);
    end
  end

  epc_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (take_table_full | take_pending | take_band_end),
    .test_enable (test_enable),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    if (table_full_pending) begin
      record_type <= RECORD_TABLE_FULL;
      record_band <= table_full_band;
      record_payload <= table_full_position;
    end else if (pending_ready) begin
      record_type <= pending_open ? RECORD_OPEN : RECORD_EXTRA;
      record_band <= pending_band;
      record_payload <= pending_first;
    end else begin
      record_type <= RECORD_BAND_END;
      record_band <= band_end_band;
      record_payload <= 16'd0;
    end
  end

  assign tracer_record_data = {record_type, record_band, 36'd0, record_payload};

endmodule
