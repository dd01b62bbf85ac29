// Unit bench of the crossing unit and the tracer against the reference of epc_tracer_cases.py.
module epc_tracer_tb;
  timeunit 1ns;
  timeprecision 100ps;

  localparam int MAXIMUM_PAIRS = 262144;
  localparam int MAXIMUM_ENTRIES = 65536;
  localparam int MAXIMUM_RECORDS = 4096;
  localparam int PAIRS_PER_BAND = 32768;

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #0.5 clk = ~clk;

  // DEVICE UNDER TEST

  logic             backend_valid;
  logic             backend_ready;
  logic [27:0]      backend_pixels;
  logic             backend_band_start;
  logic             backend_bank;
  logic [7:0]       backend_row;
  logic [6:0]       backend_beat;
  logic             tracer_bank;
  logic [13:0]      tracer_threshold;
  logic [3:0]       lane_write;
  logic [3:0][39:0] lane_entry;
  logic [3:0][3:0]  lane_space;
  logic             pipeline_advance;
  logic             tracer_hold;
  logic [5:0]       lookup_label;
  logic             pair_valid;
  logic [7:0]       pair_row;
  logic [6:0]       pair_beat;
  logic             pair_band_start;
  logic [1:0]       pair_foreground;
  logic [1:0]       pair_upper_labelled;
  logic [11:0]      pixel_labels;
  logic [1:0]       pixel_labelled;
  logic [5:0]       upper_root;
  logic [3:0]       match_valid;
  logic [3:0][5:0]  match_label;
  logic             lanes_row_done;
  logic [7:0]       lanes_done_row;
  logic             retire_active;
  logic             tracer_record_valid;
  logic [63:0]      tracer_record_data;
  logic             tracer_record_ready;
  logic             band_done;
  logic [23:0]      band_cycles;
  logic             band_cycles_valid;

  epc_crossing u_crossing (
    .clk                 (clk),
    .reset               (reset),
    .test_enable         (1'b0),
    .backend_valid       (backend_valid),
    .backend_ready       (backend_ready),
    .backend_pixels      (backend_pixels),
    .backend_band_start  (backend_band_start),
    .backend_bank        (backend_bank),
    .backend_row         (backend_row),
    .backend_beat        (backend_beat),
    .backend_empty       (1'b0),             // bands arrive whole
    .tracer_bank         (tracer_bank),
    .tracer_threshold    (tracer_threshold),
    .lane_write          (lane_write),
    .lane_entry          (lane_entry),
    .lane_space          (lane_space),
    .pipeline_advance    (pipeline_advance),
    .tracer_hold         (tracer_hold),
    .lookup_label        (lookup_label),
    .pair_valid          (pair_valid),
    .pair_row            (pair_row),
    .pair_beat           (pair_beat),
    .pair_band_start     (pair_band_start),
    .pair_foreground     (pair_foreground),
    .pair_upper_labelled (pair_upper_labelled),
    .pixel_labels        (pixel_labels),
    .pixel_labelled      (pixel_labelled),
    .upper_root          (upper_root)
  );

  epc_tracer u_tracer (
    .clk                 (clk),
    .reset               (reset),
    .test_enable         (1'b0),
    .pipeline_advance    (pipeline_advance),
    .tracer_hold         (tracer_hold),
    .lookup_label        (lookup_label),
    .pair_valid          (pair_valid),
    .pair_row            (pair_row),
    .pair_beat           (pair_beat),
    .pair_band_start     (pair_band_start),
    .pair_foreground     (pair_foreground),
    .pair_upper_labelled (pair_upper_labelled),
    .pixel_labels        (pixel_labels),
    .pixel_labelled      (pixel_labelled),
    .upper_root          (upper_root),
    .match_valid         (match_valid),
    .match_label         (match_label),
    .lanes_row_done      (lanes_row_done),
    .lanes_done_row      (lanes_done_row),
    .retire_active       (retire_active),
    .tracer_record_valid (tracer_record_valid),
    .tracer_record_data  (tracer_record_data),
    .tracer_record_ready (tracer_record_ready),
    .band_done           (band_done),
    .band_cycles         (band_cycles),
    .band_cycles_valid   (band_cycles_valid)
  );

  // CASE FILES

  logic [31:0] configuration [32];
  logic [31:0] pairs [MAXIMUM_PAIRS];
  logic [39:0] expected_lane_0 [MAXIMUM_ENTRIES];
  logic [39:0] expected_lane_1 [MAXIMUM_ENTRIES];
  logic [39:0] expected_lane_2 [MAXIMUM_ENTRIES];
  logic [39:0] expected_lane_3 [MAXIMUM_ENTRIES];
  logic [63:0] expected_records [MAXIMUM_RECORDS];
  bit          record_received [MAXIMUM_RECORDS];

  string       folder;
  int          seed = 1;
  int          gap_percent = 0;
  int          drain_percent = 100;
  int          ready_percent = 100;
  bit          dense = 1'b0;
  int          done_delay = 0;
  int          match_delay = 0;
  int          bands;
  int          pair_count;
  int          lane_count [4];
  int          record_count;
  int          match_level [8];
  logic [13:0] threshold [2];
  int          errors = 0;

  initial begin
    if (!$value$plusargs("case=%s", folder)) begin
      $fatal(1, "missing +case=FOLDER");
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("gap=%d", gap_percent));
    void'($value$plusargs("drain=%d", drain_percent));
    void'($value$plusargs("ready=%d", ready_percent));
    dense = $test$plusargs("dense");
    void'($value$plusargs("done_delay=%d", done_delay));
    void'($value$plusargs("match_delay=%d", match_delay));
    void'($urandom(seed));

    configuration[0] = 32'd0;
    $readmemh({folder, "/config.hex"}, configuration);
    $readmemh({folder, "/pairs.hex"}, pairs);
    $readmemh({folder, "/lane0.hex"}, expected_lane_0);
    $readmemh({folder, "/lane1.hex"}, expected_lane_1);
    $readmemh({folder, "/lane2.hex"}, expected_lane_2);
    $readmemh({folder, "/lane3.hex"}, expected_lane_3);
    $readmemh({folder, "/records.hex"}, expected_records);

    bands = int'(configuration[0]);
    threshold[0] = configuration[1][13:0];
    threshold[1] = configuration[2][13:0];
    pair_count = int'(configuration[3]);
    for (int lane = 0; lane < 4; lane++) begin
      lane_count[lane] = int'(configuration[4 + lane]);
    end
    record_count = int'(configuration[8]);
    for (int band = 0; band < 8; band++) begin
      match_level[band] = int'(configuration[9 + band]);
    end
    if (bands == 0 || pair_count != bands * PAIRS_PER_BAND || record_count < bands) begin
      $fatal(1, "case %s is missing or malformed", folder);
    end
    $display("case %s: %0d bands, %0d pairs, lane entries %0d %0d %0d %0d, %0d records, gap %0d%% drain %0d%% ready %0d%% done delay %0d match delay %0d",
             folder, bands, pair_count, lane_count[0], lane_count[1], lane_count[2], lane_count[3], record_count,
             gap_percent, drain_percent, ready_percent, done_delay, match_delay);

    repeat (10) @(posedge clk);
    @(negedge clk);
    reset = 1'b0;
  end

  assign tracer_threshold = threshold[tracer_bank];

  // PAIR SOURCE

  int pair_index = 0;
  int cycle = 0;
  int stall_cycles = 0;
  int lane_stall_cycles = 0;
  int tracer_stall_cycles = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (reset) begin
      backend_valid <= 1'b0;
    end else if (!backend_valid || backend_ready) begin
      if (pair_index < pair_count && $urandom_range(99) >= gap_percent) begin
        backend_valid <= 1'b1;
        backend_band_start <= pairs[pair_index][29];
        backend_bank <= pairs[pair_index][28];
        backend_pixels <= pairs[pair_index][27:0];
        backend_row <= 8'(pair_index / 128);
        backend_beat <= 7'(pair_index);
        pair_index <= pair_index + 1;
      end else begin
        backend_valid <= 1'b0;
      end
    end
    if (!reset && backend_valid && !backend_ready) begin
      stall_cycles <= stall_cycles + 1;
    end
    if (!reset && u_crossing.lane_blocked) begin
      lane_stall_cycles <= lane_stall_cycles + 1;
    end
    if (!reset && tracer_hold) begin
      tracer_stall_cycles <= tracer_stall_cycles + 1;
    end
  end

  // LANE MODELS

  logic [39:0] queue [4][8];
  int          queue_count [4];
  int          queue_head [4];
  int          written [4];
  int          lane_band [4];
  int          rows_reported = 0;
  int          last_match_time [4];
  int          token_times [4][$];
  int          match_times [4][$];
  logic [5:0]  match_labels [4][$];
  int          done_times [$];
  int          match_count = 0;

  for (genvar lane = 0; lane < 4; lane++) begin : g_space
    assign lane_space[lane] = 4'(8 - queue_count[lane]);
  end

  function automatic logic [39:0] expected_entry(input int lane, input int index);
    case (lane)
      0: return expected_lane_0[index];
      1: return expected_lane_1[index];
      2: return expected_lane_2[index];
      default: return expected_lane_3[index];
    endcase
  endfunction

  // Same rule as lane_matches of epc_tracer_cases.py
  function automatic bit lane_matches(input int row, input int column, input int lane, input int level);
    if (level >= 16) begin
      return lane == level - 16 && row % 9 == 0;
    end
    return (row * 37 + column * 11 + lane * 5) % 8 < level;
  endfunction

  // A label without the labelled bit is not compared.
  function automatic logic [39:0] comparable(input logic [39:0] entry);
    return entry[37] ? entry : {entry[39:37], 6'd0, entry[30:0]};
  endfunction

  initial begin
    for (int lane = 0; lane < 4; lane++) begin
      queue_count[lane] = 0;
      queue_head[lane] = 0;
      written[lane] = 0;
      last_match_time[lane] = 0;
      lane_band[lane] = 0;
    end
  end

  // The count that drives lane_space changes only through a non-blocking assignment, as a flop would.
  always @(posedge clk) begin
    int finish_time;
    int count [4];
    logic [39:0] head;
    logic [7:0] head_row;
    logic [7:0] head_column;

    count = queue_count;
    if (reset) begin
      match_valid <= 4'd0;
      lanes_row_done <= 1'b0;
      retire_active <= 1'b0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        match_valid[lane] <= 1'b0;
        if (lane_write[lane]) begin
          if (count[lane] == 8) begin
            $display("ERROR cycle %0d: lane %0d written while full", cycle, lane);
            errors++;
          end
          if (written[lane] >= lane_count[lane]) begin
            $display("ERROR cycle %0d: lane %0d unexpected entry %010x", cycle, lane, lane_entry[lane]);
            errors++;
          end else if (comparable(lane_entry[lane]) !== comparable(expected_entry(lane, written[lane]))) begin
            $display("ERROR cycle %0d: lane %0d entry %0d is %010x, expected %010x", cycle, lane, written[lane],
                     lane_entry[lane], expected_entry(lane, written[lane]));
            errors++;
          end
          written[lane]++;
        end
        if (count[lane] > 0 && $urandom_range(99) < drain_percent) begin
          head = queue[lane][queue_head[lane]];
          head_row = head[22:15];
          head_column = head[30:23];
          queue_head[lane] = (queue_head[lane] + 1) % 8;
          count[lane]--;
          if (head[39]) begin
            token_times[lane].push_back(cycle > last_match_time[lane] ? cycle : last_match_time[lane]);
            if (head_row == 8'd255) begin
              lane_band[lane]++;
            end
          end else if (head[37] && lane_matches(int'(head_row), int'(head_column), lane, match_level[lane_band[lane] % 8])) begin
            match_times[lane].push_back(cycle + match_delay);
            last_match_time[lane] = cycle + match_delay;
            match_labels[lane].push_back(head[36:31]);
            match_count++;
          end
        end
        if (match_times[lane].size() > 0 && match_times[lane][0] <= cycle) begin
          void'(match_times[lane].pop_front());
          match_valid[lane] <= 1'b1;
          match_label[lane] <= match_labels[lane].pop_front();
        end
        if (lane_write[lane] && count[lane] < 8) begin
          queue[lane][(queue_head[lane] + count[lane]) % 8] = lane_entry[lane];
          count[lane]++;
        end
      end
      queue_count <= count;

      // A row is finished once every lane has taken its token and sent its last match of the row.
      if (token_times[0].size() > 0 && token_times[1].size() > 0 && token_times[2].size() > 0 && token_times[3].size() > 0) begin
        finish_time = 0;
        for (int lane = 0; lane < 4; lane++) begin
          if (token_times[lane][0] > finish_time) begin
            finish_time = token_times[lane][0];
          end
          void'(token_times[lane].pop_front());
        end
        done_times.push_back(finish_time + done_delay);
      end
      // With no edge-file entries to retire, retire_active follows the row count alone, for two cycles.
      lanes_row_done <= 1'b0;
      retire_active <= lanes_row_done;
      if (done_times.size() > 0 && done_times[0] <= cycle) begin
        void'(done_times.pop_front());
        lanes_row_done <= 1'b1;
        retire_active <= 1'b1;
        lanes_done_row <= 8'(rows_reported);
        rows_reported <= rows_reported + 1;
      end
    end
  end

  // RECORD SINK

  int          records_received = 0;
  int          band_ends = 0;
  int          bands_done = 0;
  logic        record_waiting = 1'b0;
  logic [63:0] record_held;

  always @(posedge clk) begin
    bit found;

    tracer_record_ready <= $urandom_range(99) < ready_percent;
    if (!reset) begin
      if (record_waiting && (!tracer_record_valid || tracer_record_data !== record_held)) begin
        $display("ERROR cycle %0d: record %016x withdrawn before it was taken", cycle, record_held);
        errors++;
      end
      record_waiting <= tracer_record_valid & ~tracer_record_ready;
      record_held <= tracer_record_data;

      if (tracer_record_valid && tracer_record_ready) begin
        found = 1'b0;
        for (int index = 0; index < record_count && !found; index++) begin
          if (!record_received[index] && expected_records[index] === tracer_record_data) begin
            record_received[index] = 1'b1;
            found = 1'b1;
          end
        end
        if (!found) begin
          $display("ERROR cycle %0d: unexpected record %016x", cycle, tracer_record_data);
          errors++;
        end
        if (tracer_record_data[63:60] == 4'd15) begin
          band_ends++;
          for (int index = 0; index < record_count; index++) begin
            if (!record_received[index] && expected_records[index][59:52] == tracer_record_data[59:52]) begin
              $display("ERROR cycle %0d: BAND_END of band %0d before record %016x", cycle, tracer_record_data[59:52],
                       expected_records[index]);
              errors++;
            end
          end
        end
        records_received++;
      end

      if (band_done) begin
        bands_done++;
      end
      if (band_cycles_valid) begin
        $display("band cycles %0d", band_cycles);
        if (band_cycles < 24'(PAIRS_PER_BAND) || (dense && band_cycles != 24'(PAIRS_PER_BAND))) begin
          $display("ERROR cycle %0d: band cycles %0d", cycle, band_cycles);
          errors++;
        end
      end
    end
  end

  // COVERAGE OF THE LABEL STAGE

  int covered_first_merge = 0;
  int covered_second_merge = 0;
  int covered_merge_with_new = 0;
  int covered_new_survives = 0;
  int covered_forwarded = 0;
  int covered_refresh = 0;
  int covered_closure_wait = 0;
  int covered_pending_wait = 0;
  int covered_table_full = 0;
  int covered_match_merging = 0;
  int covered_match_late = 0;

  always @(posedge clk) begin
    if (!reset) begin
      if (u_tracer.pair_taken && u_tracer.first_merge) covered_first_merge++;
      if (u_tracer.pair_taken && u_tracer.second_merge) covered_second_merge++;
      if (u_tracer.pair_taken && u_tracer.second_merge && u_tracer.first_new) covered_merge_with_new++;
      if (u_tracer.low_is_new) covered_new_survives++;
      if (u_tracer.pair_taken && u_tracer.forwarded && (|pair_upper_labelled)) covered_forwarded++;
      if (!pipeline_advance && u_tracer.forwarded) covered_refresh++;
      if (tracer_hold && (u_tracer.row_end_pending || u_tracer.settle)) covered_closure_wait++;
      if (tracer_hold && u_tracer.may_allocate && u_tracer.new_pending) covered_pending_wait++;
      if (u_tracer.table_full_event) covered_table_full++;
      if ((u_tracer.match_hits & u_tracer.high_select) != 64'd0) covered_match_merging++;
      if ((u_tracer.match_hits & (u_tracer.merged_current | u_tracer.merged_previous)) != 64'd0) covered_match_late++;
    end
  end

  // END OF RUN

  initial begin
    int limit;
    bit complete;

    wait (!reset);
    limit = 40 * pair_count;
    complete = 1'b0;
    while (!complete && cycle < limit) begin
      @(posedge clk);
      complete = pair_index == pair_count && records_received == record_count && written[0] == lane_count[0]
                 && written[1] == lane_count[1] && written[2] == lane_count[2] && written[3] == lane_count[3]
                 && bands_done == bands;
    end
    repeat (200) @(posedge clk);

    for (int lane = 0; lane < 4; lane++) begin
      if (written[lane] != lane_count[lane]) begin
        $display("ERROR: lane %0d received %0d of %0d entries", lane, written[lane], lane_count[lane]);
        errors++;
      end
    end
    if (records_received != record_count || band_ends != bands || bands_done != bands) begin
      $display("ERROR: %0d of %0d records, %0d BAND_END, %0d band_done pulses for %0d bands", records_received,
               record_count, band_ends, bands_done, bands);
      errors++;
    end
    if (dense && stall_cycles != 0) begin
      $display("ERROR: %0d stall cycles in a dense run", stall_cycles);
      errors++;
    end
    $display("%0d cycles, %0d matches, stalls %0d (lane %0d, tracer %0d)", cycle, match_count, stall_cycles,
             lane_stall_cycles, tracer_stall_cycles);
    $display("covered: merges even %0d odd %0d, odd with new label %0d (new label survives %0d), forwarded roots %0d, refreshed in stall %0d, closure waits %0d, pending-record waits %0d, TABLE_FULL %0d, matches in the merge cycle %0d, late matches %0d",
             covered_first_merge, covered_second_merge, covered_merge_with_new, covered_new_survives, covered_forwarded,
             covered_refresh, covered_closure_wait, covered_pending_wait, covered_table_full, covered_match_merging, covered_match_late);
    if (errors != 0) begin
      $fatal(1, "FAIL %s: %0d errors", folder, errors);
    end
    $display("PASS %s", folder);
    $finish;
  end

endmodule
