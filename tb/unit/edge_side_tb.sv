// Unit bench of the edge queue, the edge file and the four EPE lanes against edge_side_cases.py.
`timescale 1ns / 1ps

module edge_side_tb #(
  parameter int ENTRIES = 20
);

  localparam int MAX_BEATS = 65536;
  localparam int MAX_EDGES = 1024;
  localparam int MAX_RECORDS = 1024;
  localparam int MAX_MATCHES = 8192;

  logic clk;
  logic reset;

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // CASE FILES

  string       folder;
  logic [199:0] beat_words [MAX_BEATS];
  logic [91:0]  edge_lines [MAX_EDGES];
  logic [63:0]  file_expected [MAX_RECORDS];
  logic [63:0]  queue_expected [MAX_RECORDS];
  logic [15:0]  slot_expected [MAX_EDGES];
  logic [15:0]  match_expected [MAX_MATCHES];
  logic [31:0]  setup [5];

  // DUT WIRING

  logic [63:0] edge_tdata;
  logic        edge_tvalid;
  logic        edge_tready;
  logic [7:0]  edge_match_distance;
  logic        edge_bank;
  logic [7:0]  backend_band;
  logic        backend_row_valid;
  logic        lanes_row_done;
  logic [7:0]  lanes_done_row;

  logic        load_valid;
  logic        load_enable;
  logic [11:0] load_position;
  logic [7:0]  load_first;
  logic [7:0]  load_last;
  logic [7:0]  load_identifier;
  logic        load_horizontal;
  logic [7:0]  load_start;
  logic [7:0]  load_end;
  logic        load_accept;
  logic        load_full;

  logic [ENTRIES-1:0]      entry_valid;
  logic [ENTRIES-1:0]      entry_horizontal;
  logic [ENTRIES-1:0][7:0] entry_start;
  logic [ENTRIES-1:0][7:0] entry_end;
  logic [ENTRIES-1:0][7:0] entry_first;
  logic [ENTRIES-1:0][7:0] entry_last;
  logic [ENTRIES-1:0][11:0] entry_position;
  logic                    entry_load;
  logic [ENTRIES-1:0]      entry_load_slot;
  logic [ENTRIES-1:0]      entry_move;
  logic                    entry_move_up;

  logic [7:0][ENTRIES-1:0]      read_index;
  logic [7:0][11:0]             read_position;
  logic [3:0][7:0]              split_row;
  logic [1:0][ENTRIES-1:0]      entry_passed;
  logic [3:0]                   epe_write;
  logic [3:0][ENTRIES-1:0]      epe_write_index;
  logic [3:0][11:0]             epe_write_value;
  logic [3:0]                   token_done;
  logic [3:0]                   token_bank;
  logic [3:0]                   match_valid;
  logic [3:0][5:0]              match_label;
  logic [3:0]                   lane_write;
  logic [3:0][39:0]             lane_entry;
  logic [3:0][3:0]              lane_space;
  logic                         row_skip_pending;
  logic                         retire_active;

  logic        file_record_valid;
  logic [63:0] file_record_data;
  logic        file_record_ready;
  logic        queue_record_valid;
  logic [63:0] queue_record_data;
  logic        queue_record_ready;

  logic [7:0] distance_bank [2];
  assign edge_match_distance = distance_bank[edge_bank];

  epc_edge_queue u_queue (
    .clk                     (clk),
    .reset                   (reset),
    .test_enable             (1'b0),
    .edge_tdata              (edge_tdata),
    .edge_tvalid             (edge_tvalid),
    .edge_tready             (edge_tready),
    .edge_match_distance     (edge_match_distance),
    .edge_bank               (edge_bank),
    .backend_band            (backend_band),
    .backend_row_valid       (backend_row_valid),
    .lanes_done_row          (lanes_done_row),
    .load_valid              (load_valid),
    .load_enable             (load_enable),
    .load_position           (load_position),
    .load_first              (load_first),
    .load_last               (load_last),
    .load_identifier         (load_identifier),
    .load_horizontal         (load_horizontal),
    .load_start              (load_start),
    .load_end                (load_end),
    .load_accept             (load_accept),
    .load_full               (load_full),
    .edge_queue_record_valid (queue_record_valid),
    .edge_queue_record_data  (queue_record_data),
    .edge_queue_record_ready (queue_record_ready)
  );

  epc_edge_file #(.EDGE_ENTRIES(ENTRIES)) u_file (
    .clk                    (clk),
    .reset                  (reset),
    .test_enable            (1'b0),
    .load_valid             (load_valid),
    .load_enable            (load_enable),
    .load_position          (load_position),
    .load_first             (load_first),
    .load_last              (load_last),
    .load_identifier        (load_identifier),
    .load_horizontal        (load_horizontal),
    .load_start             (load_start),
    .load_end               (load_end),
    .load_accept            (load_accept),
    .load_full              (load_full),
    .entry_valid            (entry_valid),
    .entry_horizontal       (entry_horizontal),
    .entry_start            (entry_start),
    .entry_end              (entry_end),
    .entry_first            (entry_first),
    .entry_last             (entry_last),
    .entry_position         (entry_position),
    .entry_load             (entry_load),
    .entry_load_slot        (entry_load_slot),
    .entry_move             (entry_move),
    .entry_move_up          (entry_move_up),
    .read_index             (read_index),
    .read_position          (read_position),
    .split_row              (split_row[3:2]),
    .entry_passed           (entry_passed),
    .epe_write              (epe_write),
    .epe_write_index        (epe_write_index),
    .epe_write_value        (epe_write_value),
    .token_done             (token_done),
    .token_bank             (token_bank),
    .lanes_row_done         (lanes_row_done),
    .lanes_done_row         (lanes_done_row),
    .backend_band           (backend_band),
    .backend_row_valid      (backend_row_valid),
    .row_skip               (1'b0),             // bands arrive whole
    .row_skip_row           (8'd0),
    .row_skip_pending       (row_skip_pending),
    .edge_bank              (edge_bank),
    .retire_active          (retire_active),
    .edge_file_record_valid (file_record_valid),
    .edge_file_record_data  (file_record_data),
    .edge_file_record_ready (file_record_ready)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    epc_epe_lane #(.HORIZONTAL(lane / 2), .EDGE_ENTRIES(ENTRIES)) u_lane (
      .clk                 (clk),
      .reset               (reset),
      .test_enable         (1'b0),
      .lane_write          (lane_write[lane]),
      .lane_entry          (lane_entry[lane]),
      .lane_space          (lane_space[lane]),
      .edge_match_distance (edge_match_distance),
      .entry_valid         (entry_valid),
      .entry_horizontal    (entry_horizontal),
      .entry_start         (entry_start),
      .entry_end           (entry_end),
      .entry_first         (entry_first),
      .entry_last          (entry_last),
      .entry_position      ((lane < 2) ? entry_position : '0),
      .entry_load          (entry_load),
      .entry_load_slot     (entry_load_slot),
      .entry_move          (entry_move),
      .entry_move_up       (entry_move_up),
      .split_row           (split_row[lane]),
      .entry_passed        ((lane >= 2) ? entry_passed[lane % 2] : '0),
      .read_p_index        (read_index[2 * lane]),
      .read_p_position     (read_position[2 * lane]),
      .read_q_index        (read_index[2 * lane + 1]),
      .read_q_position     (read_position[2 * lane + 1]),
      .epe_write           (epe_write[lane]),
      .epe_write_index     (epe_write_index[lane]),
      .epe_write_value     (epe_write_value[lane]),
      .match_valid         (match_valid[lane]),
      .match_label         (match_label[lane]),
      .token_done          (token_done[lane]),
      .token_bank          (token_bank[lane])
    );
  end

  // CROSSING SOURCE
  // Beats play like the crossing unit: one slot per cycle, held while a lane
  // with a write for the slot lacks room for it and the write in flight.

  int beat_count;
  int beat_pointer;
  int slot;
  int stall_cycles;
  logic [3:0] slot_write;
  logic       slot_blocked;

  always_comb begin
    slot_write = '0;
    if (beat_pointer < beat_count && int'(beat_words[beat_pointer][199:176]) == slot) begin
      for (int lane = 0; lane < 4; lane++) begin
        slot_write[lane] = beat_words[beat_pointer][44 * lane + 40];
      end
    end
    slot_blocked = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      if (slot_write[lane] && lane_space[lane] <= {3'd0, lane_write[lane]}) begin
        slot_blocked = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_write <= '0;
      slot <= 0;
      beat_pointer <= 0;
      stall_cycles <= 0;
    end else if (slot_blocked) begin
      lane_write <= '0;
      stall_cycles <= stall_cycles + 1;
    end else begin
      lane_write <= slot_write;
      for (int lane = 0; lane < 4; lane++) begin
        lane_entry[lane] <= beat_words[beat_pointer][44 * lane +: 40];
      end
      if (slot_write != 4'd0) begin
        beat_pointer <= beat_pointer + 1;
      end
      slot <= slot + 1;
    end
  end

  // EDGE STREAM

  int   rows_done;
  int   edge_count;
  int   edge_pointer;
  int   edge_gap;
  int   edges_sent;

  logic edge_held;

  // A held line waits until the lanes have finished the row that it names.
  assign edge_held = edge_lines[edge_pointer][88]
                     && rows_done <= 256 * int'(edge_lines[edge_pointer][87:80]) + int'(edge_lines[edge_pointer][79:72]);
  assign edge_tvalid = ~reset && edge_pointer < edge_count && edge_gap == 0 && !edge_held;
  assign edge_tdata = edge_lines[edge_pointer][63:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      edge_pointer <= 0;
      edge_gap <= 0;
      edges_sent <= 0;
    end else if (edge_tvalid && edge_tready) begin
      edge_pointer <= edge_pointer + 1;
      edge_gap <= int'(edge_lines[edge_pointer + 1][71:64]);
      edges_sent <= edges_sent + 1;
    end else if (edge_gap != 0) begin
      edge_gap <= edge_gap - 1;
    end
  end

  // RECORD AND MATCH CHECKS

  int errors;
  int file_count;
  int queue_count;
  int file_seen;
  int queue_seen;
  int match_count [4];
  int match_seen [4];
  int match_base [4];
  int cycle;
  int slot_count;
  int slot_seen;
  bit rate_run;                         // full-rate rows, which hold none of the covered events
  logic [31:0] random_state;

  // Record ports see some backpressure.
  always_ff @(posedge clk) begin
    random_state <= {random_state[30:0], random_state[31] ^ random_state[21] ^ random_state[1] ^ random_state[0]};
  end
  assign file_record_ready = random_state[3:0] != 4'd0;
  assign queue_record_ready = random_state[7:5] != 3'd0;

  always_ff @(posedge clk) begin
    if (!reset) begin
      cycle <= cycle + 1;

      if (file_record_valid && file_record_ready) begin
        if (file_seen >= file_count || file_record_data !== file_expected[file_seen + 1]) begin
          errors <= errors + 1;
          $display("ERROR cycle %0d: edge file record %0d is %016x, expected %016x", cycle, file_seen,
                   file_record_data, file_expected[file_seen + 1]);
        end
        file_seen <= file_seen + 1;
      end

      if (queue_record_valid && queue_record_ready) begin
        if (queue_seen >= queue_count || queue_record_data !== queue_expected[queue_seen + 1]) begin
          errors <= errors + 1;
          $display("ERROR cycle %0d: edge queue record %0d is %016x, expected %016x", cycle, queue_seen,
                   queue_record_data, queue_expected[queue_seen + 1]);
        end
        queue_seen <= queue_seen + 1;
      end

      for (int lane = 0; lane < 4; lane++) begin
        if (match_valid[lane]) begin
          if (match_seen[lane] >= match_count[lane]
              || {10'd0, match_label[lane]} !== match_expected[match_base[lane] + match_seen[lane]]) begin
            errors <= errors + 1;
            $display("ERROR cycle %0d: lane %0d match %0d has label %0d, expected %0d", cycle, lane,
                     match_seen[lane], match_label[lane], match_expected[match_base[lane] + match_seen[lane]]);
          end
          match_seen[lane] <= match_seen[lane] + 1;
        end
      end

      // Every load goes to the slot that the plan's rule gives.
      if (entry_load) begin
        if (slot_seen >= slot_count || entry_load_slot != ENTRIES'(1) << slot_expected[slot_seen + 1]) begin
          errors <= errors + 1;
          $display("ERROR cycle %0d: load %0d went to slots %b, expected slot %0d", cycle, slot_seen,
                   entry_load_slot, slot_expected[slot_seen + 1]);
        end
        slot_seen <= slot_seen + 1;
      end

      if (lanes_row_done) begin
        if (int'(lanes_done_row) != rows_done % 256) begin
          errors <= errors + 1;
          $display("ERROR cycle %0d: lanes done row %0d, expected %0d", cycle, lanes_done_row, rows_done % 256);
        end
        rows_done <= rows_done + 1;
      end
    end
  end

  // COVERAGE

  // q of the pair that a vertical lane resolves with
  logic [1:0][ENTRIES-1:0] resolving_q;

  assign resolving_q[0] = g_lane[0].u_lane.g_vertical.q_select;
  assign resolving_q[1] = g_lane[1].u_lane.g_vertical.q_select;

  int loads;
  int loads_full;
  int loads_moving_up;
  int loads_moving_down;
  int loads_free_both_sides;
  int loads_under_write;
  int loads_under_first_match;
  int loads_under_pointer;
  int same_entry_vertical;
  int same_entry_horizontal;
  int tready_in_reset;
  int loads_held_by_retirement;
  int loads_under_resolve;

  always_ff @(posedge clk) begin
    if (!reset) begin
      if (load_accept) begin
        loads <= loads + 1;
        if (load_full) begin
          loads_full <= loads_full + 1;
        end
      end
      if (entry_load) begin
        logic below;
        logic above;
        logic seen;
        logic written;
        logic unmatched_write;
        logic pointed;
        below = 1'b0;
        above = 1'b0;
        seen = 1'b0;
        for (int index = 0; index < ENTRIES; index++) begin
          if (entry_load_slot[index]) begin
            seen = 1'b1;
          end else if (!entry_valid[index]) begin
            if (seen) begin
              above = 1'b1;
            end else begin
              below = 1'b1;
            end
          end
        end
        if (below && above) begin
          loads_free_both_sides <= loads_free_both_sides + 1;
        end
        if (entry_move != '0 && entry_move_up) begin
          loads_moving_up <= loads_moving_up + 1;
        end
        if (entry_move != '0 && !entry_move_up) begin
          loads_moving_down <= loads_moving_down + 1;
        end
        written = 1'b0;
        unmatched_write = 1'b0;
        for (int lane = 0; lane < 4; lane++) begin
          if (epe_write[lane] && (entry_move & epe_write_index[lane]) != '0 && u_file.lane_takes[lane]) begin
            written = 1'b1;
          end
          if (epe_write[lane] && (entry_move & epe_write_index[lane] & ~u_file.entry_matched) != '0) begin
            unmatched_write = 1'b1;
          end
        end
        if (written) begin
          loads_under_write <= loads_under_write + 1;
        end
        if (unmatched_write) begin
          loads_under_first_match <= loads_under_first_match + 1;
        end
        pointed = (g_lane[0].u_lane.w_valid && (entry_move & g_lane[0].u_lane.g_vertical.w_below) != '0)
                  || (g_lane[1].u_lane.w_valid && (entry_move & g_lane[1].u_lane.g_vertical.w_below) != '0);
        if (g_lane[0].u_lane.m2_valid && entry_move[g_lane[0].u_lane.m2_q_index]) begin
          pointed = 1'b1;
        end
        if (pointed) begin
          loads_under_pointer <= loads_under_pointer + 1;
        end
        if ((g_lane[0].u_lane.resolve && (resolving_q[0] & entry_move) != '0)
            || (g_lane[1].u_lane.resolve && (resolving_q[1] & entry_move) != '0)) begin
          loads_under_resolve <= loads_under_resolve + 1;
        end
      end
      // A load and a retirement never meet.
      if (load_accept && (lanes_row_done || u_file.entry_retiring != '0)) begin
        errors <= errors + 1;
        $display("ERROR cycle %0d: a load committed during retirement", cycle);
      end
      if (load_valid && load_enable && (lanes_row_done || u_file.entry_retiring != '0)) begin
        loads_held_by_retirement <= loads_held_by_retirement + 1;
      end
      if (epe_write[0] && epe_write[1] && (epe_write_index[0] & epe_write_index[1]) != '0) begin
        same_entry_vertical <= same_entry_vertical + 1;
      end
      if (epe_write[2] && epe_write[3] && (epe_write_index[2] & epe_write_index[3]) != '0) begin
        same_entry_horizontal <= same_entry_horizontal + 1;
      end
    end
  end

  task automatic require(input string name, input int count);
    $display("COVER %-34s %0d", name, count);
    if (count == 0 && !rate_run) begin
      errors = errors + 1;
      $display("ERROR: %s never happened", name);
    end
  endtask

  // SEQUENCE

  initial begin
    int band_count;
    if (!$value$plusargs("cases=%s", folder)) begin
      folder = ".";
    end
    rate_run = $test$plusargs("rate");
    $readmemh({folder, "/setup.hex"}, setup);
    $readmemh({folder, "/beats.hex"}, beat_words);
    $readmemh({folder, "/edges.hex"}, edge_lines);
    $readmemh({folder, "/file_records.hex"}, file_expected);
    $readmemh({folder, "/queue_records.hex"}, queue_expected);
    $readmemh({folder, "/matches.hex"}, match_expected);
    $readmemh({folder, "/slots.hex"}, slot_expected);
    slot_count = int'(slot_expected[0]);
    slot_seen = 0;
    beat_count = int'(setup[0]);
    edge_count = int'(setup[1]);
    band_count = int'(setup[2]);
    distance_bank[0] = setup[3][7:0];
    distance_bank[1] = setup[4][7:0];
    file_count = int'(file_expected[0]);
    queue_count = int'(queue_expected[0]);
    for (int lane = 0; lane < 4; lane++) begin
      match_count[lane] = int'(match_expected[lane]);
      match_base[lane] = (lane == 0) ? 4 : match_base[lane - 1] + match_count[lane - 1];
      match_seen[lane] = 0;
    end
    errors = 0;
    file_seen = 0;
    queue_seen = 0;
    rows_done = 0;
    cycle = 0;
    random_state = 32'h1234_5679;
    edge_gap = int'(edge_lines[0][71:64]);

    // Ready stays low through reset.
    reset = 1'b1;
    repeat (10) begin
      @(negedge clk);
      if (edge_tready !== 1'b0) begin
        errors = errors + 1;
        $display("ERROR: edge_tready high in reset");
      end
    end
    reset = 1'b0;

    wait (rows_done == band_count * 256 && file_seen == file_count && queue_seen == queue_count
          || cycle > band_count * 256 * 300);
    repeat (50) @(posedge clk);

    // Ready falls in the cycle the reset asserts.
    @(negedge clk);
    tready_in_reset = int'(edge_tready);
    reset = 1'b1;
    #0.1;
    if (edge_tready !== 1'b0) begin
      errors = errors + 1;
      $display("ERROR: edge_tready did not fall with reset");
    end

    if (rows_done != band_count * 256) begin
      errors = errors + 1;
      $display("ERROR: %0d rows done, expected %0d", rows_done, band_count * 256);
    end
    if (slot_seen != slot_count) begin
      errors = errors + 1;
      $display("ERROR: %0d loads into the file, expected %0d", slot_seen, slot_count);
    end
    if (file_seen != file_count || queue_seen != queue_count) begin
      errors = errors + 1;
      $display("ERROR: records seen file %0d/%0d queue %0d/%0d", file_seen, file_count, queue_seen, queue_count);
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (match_seen[lane] != match_count[lane]) begin
        errors = errors + 1;
        $display("ERROR: lane %0d gave %0d matches, expected %0d", lane, match_seen[lane], match_count[lane]);
      end
    end
    if (edges_sent != edge_count) begin
      errors = errors + 1;
      $display("ERROR: %0d of %0d edges sent", edges_sent, edge_count);
    end

    $display("cycles %0d, stall cycles %0d, file records %0d, queue records %0d, matches %0d %0d %0d %0d",
             cycle, stall_cycles, file_seen, queue_seen, match_seen[0], match_seen[1], match_seen[2], match_seen[3]);

    // At full rate a wait for lane room stalls the back end.
    if (rate_run && stall_cycles != 0) begin
      errors = errors + 1;
      $display("ERROR: the crossings waited %0d cycles for lane room at full rate", stall_cycles);
    end

    require("loads", loads);
    require("loads dropped, file full", loads_full);
    require("loads moving entries up", loads_moving_up);
    require("loads moving entries down", loads_moving_down);
    require("loads with free slots both sides", loads_free_both_sides);
    require("loads moving a worst-EPE write", loads_under_write);
    require("loads moving a first match", loads_under_first_match);
    require("loads moving a lane's compare mask", loads_under_pointer);
    require("loads moving a resolving q", loads_under_resolve);
    require("loads held by a retirement", loads_held_by_retirement);
    require("lanes 2 and 3 on one entry", same_entry_horizontal);
    require("ready high before the reset", tready_in_reset);
    $display("COVER %-34s %0d", "lanes 0 and 1 on one entry", same_entry_vertical);

    if (errors == 0) begin
      $display("PASS edge_side_tb");
    end else begin
      $fatal(1, "FAIL edge_side_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
