// Unit testbench of the horizontal blur, background input, backscatter and blurred-row FIFO.
`timescale 1ns / 1ps

module epc_frontend_b_tb;

  localparam int JOBS = 10;
  localparam int PAIRS = 32768;
  localparam int RESET_JOB = 8;
  localparam int CYCLE_LIMIT = 600000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic reset;
  int   cycle = 0;
  int   errors = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  epc_reset_synchronizer u_core_reset (
    .clk        (clk),
    .reset_n_in (rst_n),
    .reset      (reset)
  );

  // DEVICE UNDER TEST

  logic         vertical_valid = 1'b0;
  logic [23:0]  vertical_pixels = '0;
  logic [7:0]   vertical_row = '0;
  logic [6:0]   vertical_beat = '0;
  logic [7:0]   vertical_band = '0;
  logic         vertical_bank = 1'b0;
  logic         horizontal_bank;
  logic [59:0]  horizontal_coeff;
  logic         blurred_valid;
  logic [27:0]  blurred_pixels;
  logic [7:0]   blurred_row;
  logic [6:0]   blurred_beat;
  logic [7:0]   blurred_band;
  logic         blurred_bank;
  logic         blurred_cut;
  logic         exposure_cut;
  logic [31:0]  background_tdata = '0;
  logic         background_tvalid = 1'b0;
  logic         background_tlast = 1'b0;
  logic         background_tready;
  logic         grid_start;
  logic [7:0]   grid_start_band;
  logic         grid_release;
  logic         grid_present;
  logic [191:0] grid_cells;
  logic         backscatter_bank;
  logic [9:0]   backscatter_ratio;
  logic         exposure_valid;
  logic [27:0]  exposure_pixels;
  logic [7:0]   exposure_row;
  logic [6:0]   exposure_beat;
  logic [7:0]   exposure_band;
  logic         exposure_bank;
  logic         backend_valid;
  logic         backend_ready = 1'b0;
  logic [27:0]  backend_pixels;
  logic         backend_band_start;
  logic         backend_bank;
  logic [7:0]   backend_row;
  logic [6:0]   backend_beat;
  logic         backend_empty;
  logic         row_skip;
  logic [7:0]   row_skip_row;
  logic         row_skip_pending;
  logic [9:0]   fifo_peak;
  logic         overrun_seen;
  logic         background_missing_seen;
  logic [2:0]   record_valid;
  logic [63:0]  record_data [3];
  logic [2:0]   record_ready = 3'b111;

  epc_horizontal_blur u_horizontal_blur (
    .clk              (clk),
    .reset            (reset),
    .test_enable      (1'b0),
    .vertical_valid   (vertical_valid),
    .vertical_pixels  (vertical_pixels),
    .vertical_row     (vertical_row),
    .vertical_beat    (vertical_beat),
    .vertical_band    (vertical_band),
    .vertical_bank    (vertical_bank),
    .vertical_cut     (1'b0),
    .horizontal_bank  (horizontal_bank),
    .horizontal_coeff (horizontal_coeff),
    .blurred_valid    (blurred_valid),
    .blurred_pixels   (blurred_pixels),
    .blurred_row      (blurred_row),
    .blurred_beat     (blurred_beat),
    .blurred_band     (blurred_band),
    .blurred_bank     (blurred_bank),
    .blurred_cut      (blurred_cut)
  );

  epc_background_input u_background_input (
    .clk                     (clk),
    .reset                   (reset),
    .test_enable             (1'b0),
    .background_tdata        (background_tdata),
    .background_tvalid       (background_tvalid),
    .background_tlast        (background_tlast),
    .background_tready       (background_tready),
    .grid_start              (grid_start),
    .grid_start_band         (grid_start_band),
    .grid_release            (grid_release),
    .grid_present            (grid_present),
    .grid_cells              (grid_cells),
    .background_record_valid (record_valid[0]),
    .background_record_data  (record_data[0]),
    .background_record_ready (record_ready[0])
  );

  epc_backscatter u_backscatter (
    .clk                      (clk),
    .reset                    (reset),
    .test_enable              (1'b0),
    .vertical_valid           (vertical_valid),
    .vertical_row             (vertical_row),
    .vertical_beat            (vertical_beat),
    .vertical_band            (vertical_band),
    .vertical_bank            (vertical_bank),
    .blurred_valid            (blurred_valid),
    .blurred_pixels           (blurred_pixels),
    .blurred_row              (blurred_row),
    .blurred_beat             (blurred_beat),
    .blurred_band             (blurred_band),
    .blurred_bank             (blurred_bank),
    .blurred_cut              (blurred_cut),
    .backscatter_bank         (backscatter_bank),
    .backscatter_ratio        (backscatter_ratio),
    .grid_start               (grid_start),
    .grid_start_band          (grid_start_band),
    .grid_release             (grid_release),
    .grid_present             (grid_present),
    .grid_cells               (grid_cells),
    .exposure_valid           (exposure_valid),
    .exposure_pixels          (exposure_pixels),
    .exposure_row             (exposure_row),
    .exposure_beat            (exposure_beat),
    .exposure_band            (exposure_band),
    .exposure_bank            (exposure_bank),
    .exposure_cut             (exposure_cut),
    .backscatter_record_valid (record_valid[1]),
    .backscatter_record_data  (record_data[1]),
    .backscatter_record_ready (record_ready[1]),
    .background_missing_seen  (background_missing_seen)
  );

  epc_row_fifo u_row_fifo (
    .clk                   (clk),
    .reset                 (reset),
    .test_enable           (1'b0),
    .exposure_valid        (exposure_valid),
    .exposure_pixels       (exposure_pixels),
    .exposure_row          (exposure_row),
    .exposure_beat         (exposure_beat),
    .exposure_band         (exposure_band),
    .exposure_bank         (exposure_bank),
    .exposure_cut          (exposure_cut),
    .backend_valid         (backend_valid),
    .backend_ready         (backend_ready),
    .backend_pixels        (backend_pixels),
    .backend_band_start    (backend_band_start),
    .backend_bank          (backend_bank),
    .backend_row           (backend_row),
    .backend_beat          (backend_beat),
    .backend_empty         (backend_empty),
    .row_skip              (row_skip),
    .row_skip_row          (row_skip_row),
    .row_skip_pending      (row_skip_pending),
    .fifo_peak             (fifo_peak),
    .overrun_seen          (overrun_seen),
    .row_fifo_record_valid (record_valid[2]),
    .row_fifo_record_data  (record_data[2]),
    .row_fifo_record_ready (record_ready[2])
  );

  // CONFIGURATION BANKS

  logic [59:0] bank_coeff [2];
  logic [9:0]  bank_ratio [2];

  assign horizontal_coeff = bank_coeff[horizontal_bank];
  assign backscatter_ratio = bank_ratio[backscatter_bank];

  // JOBS

  // Each job is one band. Job 2 has no grid, jobs 3, 5 and 6 overrun, job 8 is cut by a core reset.
  // The stall that overruns job 5 near its end lasts into job 6, which overruns at its first word.
  // Idle input after jobs 3 and 6 lets the next band start clean.
  int          job_band [JOBS];
  logic        job_bank [JOBS];
  int          job_gap_percent [JOBS];
  int          job_ready_percent [JOBS];
  logic        job_has_grid [JOBS];
  logic        job_overrun [JOBS];
  int          job_idle_after [JOBS];
  logic [11:0] job_grid [JOBS][16];
  logic [11:0] job_coeff [JOBS][5];
  logic [9:0]  job_ratio [JOBS];
  logic [11:0] image [256][256];
  logic [13:0] expected [JOBS][65536];
  int          stall_until = 0;
  int          corrupt = 0;

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 7;
    end
    void'($value$plusargs("corrupt=%d", corrupt));
    void'($urandom(seed));
    for (int job = 0; job < JOBS; job++) begin
      job_band[job] = (job > RESET_JOB) ? job - RESET_JOB - 1 : job;
      job_bank[job] = job[0];
      job_gap_percent[job] = (job < 3 || job == JOBS - 1) ? 10 + 8 * job[1:0] : 0;
      job_ready_percent[job] = (job_gap_percent[job] != 0) ? 95 : 100;
      job_has_grid[job] = job != 2;
      job_overrun[job] = job == 3 || job == 5 || job == 6;
      job_idle_after[job] = (job == 3 || job == 6) ? 3500 : 0;
      job_ratio[job] = 10'($urandom_range(1023));
      for (int cell_index = 0; cell_index < 16; cell_index++) begin
        job_grid[job][cell_index] = 12'($urandom_range(4095));
      end
      for (int tap = 0; tap < 5; tap++) begin
        job_coeff[job][tap] = (job == 1) ? 12'($urandom_range(4095)) : 12'($urandom_range(600));
      end
    end
  end

  // REFERENCE

  function automatic int clamp_pixel(int value);
    return (value > 16383) ? 16383 : value;
  endfunction

  function automatic void cell_weight(input int position, output int cell_index, output int fraction);
    if (position < 32) begin
      cell_index = 0;
      fraction = 0;
    end else if (position >= 224) begin
      cell_index = 3;
      fraction = 0;
    end else begin
      cell_index = (position - 32) >> 6;
      fraction = (position - 32) & 63;
    end
  endfunction

  task automatic make_reference(input int job);
    longint blur_sum;
    longint row_value [4];
    longint background;
    longint add;
    longint ratio;
    int     column_cell;
    int     column_fraction;
    int     row_cell;
    int     row_fraction;
    int     left;
    int     right;
    int     blurred;
    int     next_cell;
    ratio = longint'(job_ratio[job]);
    if (corrupt != 0 && job == 4) begin
      ratio = ratio ^ 1;
    end
    for (int row = 0; row < 256; row++) begin
      cell_weight(row, row_cell, row_fraction);
      next_cell = (row_cell == 3) ? 3 : row_cell + 1;
      for (int column = 0; column < 4; column++) begin
        if (job_has_grid[job]) begin
          row_value[column] = longint'(64 - row_fraction) * longint'(job_grid[job][4 * row_cell + column]) + longint'(row_fraction) * longint'(job_grid[job][4 * next_cell + column]);
        end else begin
          row_value[column] = 0;
        end
      end
      for (int x = 0; x < 256; x++) begin
        blur_sum = longint'(job_coeff[job][0]) * image[row][x];
        for (int distance = 1; distance <= 4; distance++) begin
          left = (x - distance >= 0) ? int'(image[row][x - distance]) : 0;
          right = (x + distance <= 255) ? int'(image[row][x + distance]) : 0;
          blur_sum = blur_sum + longint'(job_coeff[job][distance]) * longint'(left + right);
        end
        blurred = clamp_pixel(int'((blur_sum + 512) >>> 10));
        cell_weight(x, column_cell, column_fraction);
        next_cell = (column_cell == 3) ? 3 : column_cell + 1;
        background = longint'(64 - column_fraction) * row_value[column_cell] + longint'(column_fraction) * row_value[next_cell];
        add = (background * ratio + (longint'(1) <<< 19)) >>> 20;
        expected[job][256 * row + x] = 14'(clamp_pixel(blurred + int'(add)));
      end
    end
  endtask

  // BACKGROUND STREAM

  int          grid_queue_band [$];
  logic [11:0] grid_queue_cells [$];

  task automatic push_grid(input int band, input int job);
    grid_queue_band.push_back(band);
    for (int cell_index = 0; cell_index < 16; cell_index++) begin
      grid_queue_cells.push_back(job_grid[job][cell_index]);
    end
  endtask

  // Inputs change on the falling edge, because the gated flops in Verilator would otherwise see
  // a value driven on the same rising edge.
  initial begin
    int          band;
    logic [11:0] cells [16];
    forever begin
      @(negedge clk);
      if (grid_queue_band.size() != 0 && !reset) begin
        band = grid_queue_band.pop_front();
        for (int cell_index = 0; cell_index < 16; cell_index++) begin
          cells[cell_index] = grid_queue_cells.pop_front();
        end
        for (int beat = 0; beat < 8; beat++) begin
          while ($urandom_range(99) < 20) begin
            background_tvalid = 1'b0;
            @(negedge clk);
          end
          background_tvalid = 1'b1;
          background_tlast = beat == 7;
          background_tdata = {8'(band), cells[2 * beat + 1], cells[2 * beat]};
          while (!background_tready) begin
            @(negedge clk);
          end
          @(negedge clk);
        end
        background_tvalid = 1'b0;
        background_tlast = 1'b0;
      end
    end
  end

  // VERTICAL STREAM

  logic reset_done = 1'b0;

  task automatic send_job(input int job);
    for (int row = 0; row < 256; row++) begin
      for (int beat = 0; beat < 128; beat++) begin
        if (beat == 0 && row == 128 && job + 1 < JOBS && job + 1 != RESET_JOB + 1 && job_has_grid[job + 1]) begin
          if (job + 1 == 1) begin
            push_grid(77, 1);
          end
          push_grid(job_band[job + 1], job + 1);
        end
        if (beat == 0 && row == 64 && job == 2) begin
          push_grid(2, 2);
        end
        if (beat == 0 && row == 100 && job == 3) begin
          stall_until = cycle + 3000;
        end
        if (beat == 0 && row == 236 && job == 5) begin
          stall_until = cycle + 3000;
        end
        if (beat == 0 && row == 50 && job == RESET_JOB) begin
          vertical_valid = 1'b0;
          rst_n = 1'b0;
          repeat (8) @(negedge clk);
          rst_n = 1'b1;
          while (reset) begin
            @(negedge clk);
          end
          reset_done = 1'b1;
          return;
        end
        while ($urandom_range(99) < job_gap_percent[job]) begin
          vertical_valid = 1'b0;
          @(negedge clk);
        end
        vertical_valid = 1'b1;
        vertical_pixels = {image[row][2 * beat + 1], image[row][2 * beat]};
        vertical_row = 8'(row);
        vertical_beat = 7'(beat);
        vertical_band = 8'(job_band[job]);
        vertical_bank = job_bank[job];
        @(negedge clk);
      end
    end
    vertical_valid = 1'b0;
  endtask

  initial begin
    #0.1;
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    push_grid(0, 0);
    repeat (200) @(negedge clk);
    for (int job = 0; job < JOBS; job++) begin
      for (int row = 0; row < 256; row++) begin
        for (int column = 0; column < 256; column++) begin
          image[row][column] = 12'($urandom_range(4095));
        end
      end
      make_reference(job);
      bank_coeff[job_bank[job]] = {job_coeff[job][4], job_coeff[job][3], job_coeff[job][2], job_coeff[job][1], job_coeff[job][0]};
      bank_ratio[job_bank[job]] = job_ratio[job];
      if (job == RESET_JOB + 1) begin
        push_grid(9, job);
        push_grid(0, job);
        repeat (300) @(negedge clk);
      end
      send_job(job);
      repeat (job_idle_after[job]) @(negedge clk);
    end
  end

  // BACK END SINK

  logic [27:0] received [JOBS][PAIRS];
  logic [14:0] received_place [JOBS][PAIRS];
  logic        received_empty [JOBS][PAIRS];
  int          received_count [JOBS];
  logic        received_bank [JOBS];
  logic [14:0] last_place [JOBS];
  int          row_end_cycle [JOBS][256];
  int          sink_job = -1;
  int          start_errors = 0;

  initial begin
    for (int job = 0; job < JOBS; job++) begin
      received_count[job] = 0;
    end
  end

  always @(negedge clk) begin
    backend_ready = (cycle < stall_until) ? 1'b0 : ($urandom_range(99) < job_ready_percent[(sink_job < 0) ? 0 : sink_job]);
    if (backend_valid & backend_ready & !reset) begin
      if (backend_band_start) begin
        sink_job <= sink_job + 1;
        received[sink_job + 1][0] <= backend_pixels;
        received_place[sink_job + 1][0] <= {backend_row, backend_beat};
        received_empty[sink_job + 1][0] <= backend_empty;
        received_count[sink_job + 1] <= 1;
        received_bank[sink_job + 1] <= backend_bank;
        last_place[sink_job + 1] <= {backend_row, backend_beat};
        if (backend_beat == 7'd127) begin
          row_end_cycle[sink_job + 1][backend_row] <= cycle;
        end
        if (sink_job >= 0 && sink_job != RESET_JOB && last_place[sink_job] != 15'h7fff) begin
          start_errors <= start_errors + 1;
        end
      end else if (sink_job >= 0 && received_count[sink_job] < PAIRS) begin
        received[sink_job][received_count[sink_job]] <= backend_pixels;
        received_place[sink_job][received_count[sink_job]] <= {backend_row, backend_beat};
        received_empty[sink_job][received_count[sink_job]] <= backend_empty;
        received_count[sink_job] <= received_count[sink_job] + 1;
        last_place[sink_job] <= {backend_row, backend_beat};
        if (backend_beat == 7'd127) begin
          row_end_cycle[sink_job][backend_row] <= cycle;
        end
        if (backend_bank != received_bank[sink_job]) begin
          start_errors <= start_errors + 1;
        end
      end else begin
        start_errors <= start_errors + 1;
      end
    end
  end

  // ROW COUNT
  // The edge file counts a row once the lanes have finished its row-end token, which follows the
  // pair at beat 127, and holds row_skip_pending from a skip until it counts the skipped row.

  localparam int TOKEN_CYCLES = 15;          // least seen in the top level

  int         token_row [$];
  int         token_due [$];
  logic [7:0] skip_row;

  always @(posedge clk) begin
    if (reset) begin
      row_skip_pending <= 1'b0;
      token_row.delete();
      token_due.delete();
    end else begin
      if (backend_valid && backend_ready && backend_beat == 7'd127) begin
        token_row.push_back(int'(backend_row));
        token_due.push_back(cycle + TOKEN_CYCLES);
      end
      if (row_skip) begin
        skip_row <= row_skip_row;
        row_skip_pending <= 1'b1;
      end else if (token_due.size() != 0 && token_due[0] <= cycle && token_row[0] == int'(skip_row)) begin
        row_skip_pending <= 1'b0;
      end
      if (token_due.size() != 0 && token_due[0] <= cycle) begin
        void'(token_row.pop_front());
        void'(token_due.pop_front());
      end
    end
  end

  // ROW SKIPS

  int skip_count [JOBS];
  int skip_row_seen [JOBS];
  int skip_cycle [JOBS];
  int skips_while_pending = 0;

  initial begin
    for (int job = 0; job < JOBS; job++) begin
      skip_count[job] = 0;
    end
  end

  always @(posedge clk) begin
    if (!reset && row_skip) begin
      if (sink_job < 0) begin
        skips_while_pending <= skips_while_pending + 1;
      end else begin
        skip_count[sink_job] <= skip_count[sink_job] + 1;
        skip_row_seen[sink_job] <= int'(row_skip_row);
        skip_cycle[sink_job] <= cycle;
      end
      if (row_skip_pending) begin
        skips_while_pending <= skips_while_pending + 1;
      end
    end
  end

  // RECORDS

  logic [63:0] background_records [$];
  logic [63:0] backscatter_records [$];
  logic [63:0] row_fifo_records [$];
  int          missing_pulses = 0;
  int          overrun_pulses = 0;
  logic        ready_in_reset_seen = 1'b0;
  int          peak_before_reset = 0;

  always @(negedge clk) begin
    record_ready = 3'($urandom_range(7)) | 3'b100;
  end

  always @(posedge clk) begin
    if (record_valid[0] & record_ready[0]) begin
      background_records.push_back(record_data[0]);
    end
    if (record_valid[1] & record_ready[1]) begin
      backscatter_records.push_back(record_data[1]);
    end
    if (record_valid[2] & record_ready[2]) begin
      row_fifo_records.push_back(record_data[2]);
    end
    if (background_missing_seen) begin
      missing_pulses <= missing_pulses + 1;
    end
    if (overrun_seen) begin
      overrun_pulses <= overrun_pulses + 1;
    end
    if (reset & background_tready) begin
      ready_in_reset_seen <= 1'b1;
    end
    if (!reset) begin
      peak_before_reset <= reset_done ? peak_before_reset : int'(fifo_peak);
    end
  end

  // CHECKS

  task automatic check_clean(input int job);
    int mismatches;
    mismatches = 0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      if (received[job][pair] != {expected[job][2 * pair + 1], expected[job][2 * pair]} || received_place[job][pair] != 15'(pair) || received_empty[job][pair]) begin
        if (mismatches < 4) begin
          $display("job %0d pair %0d (row %0d beat %0d): got %h %h at row %0d beat %0d empty %0d, expected %h %h", job, pair, pair / 128, pair % 128, received[job][pair][27:14], received[job][pair][13:0], received_place[job][pair][14:7], received_place[job][pair][6:0], received_empty[job][pair], expected[job][2 * pair + 1], expected[job][2 * pair]);
        end
        mismatches++;
      end
    end
    if (mismatches != 0) begin
      $display("FAIL job %0d: %0d of %0d pairs differ", job, mismatches, PAIRS);
      errors++;
    end
    if (skip_count[job] != 0) begin
      $display("FAIL job %0d: %0d row skips in a whole band", job, skip_count[job]);
      errors++;
    end
  endtask

  // An overrun band delivers whole pairs up to the first dropped word, which starts at pixel border.
  // The lost rest then comes as empty pairs at beats 124 to 127 of the current row and of the rows
  // up to 255 from 252 on, and a jump from below row 251 to row 252 is signalled on row_skip.
  task automatic check_overrun(input int job, output int border);
    int real_pairs;
    int mismatches;
    int skip_pairs;
    int row;
    int pair;
    int jump_row;
    real_pairs = 0;
    while (real_pairs < received_count[job] && !received_empty[job][real_pairs]) begin
      real_pairs++;
    end

    // word border of the real pairs
    border = -1;
    if ((2 * real_pairs) % 9 == 0) begin
      border = 2 * real_pairs;
    end else if ((2 * real_pairs + 1) % 9 == 0) begin
      border = 2 * real_pairs + 1;
    end else if ((2 * real_pairs - 1) % 9 == 0) begin
      border = 2 * real_pairs - 1;
      $display("FAIL job %0d: pair %0d (row %0d beat %0d) is not empty but holds pixel %0d of the first dropped word", job, real_pairs - 1, (real_pairs - 1) / 128, (real_pairs - 1) % 128, border);
      errors++;
    end

    // real pairs, the lost pixel of a pair across the border aside
    mismatches = 0;
    for (pair = 0; pair < real_pairs; pair++) begin
      if (received_place[job][pair] != 15'(pair) || received[job][pair][13:0] != expected[job][2 * pair] || (2 * pair + 1 < border && received[job][pair][27:14] != expected[job][2 * pair + 1])) begin
        if (mismatches < 4) begin
          $display("job %0d pair %0d (row %0d beat %0d): got %h %h at row %0d beat %0d, expected %h %h", job, pair, pair / 128, pair % 128, received[job][pair][27:14], received[job][pair][13:0], received_place[job][pair][14:7], received_place[job][pair][6:0], expected[job][2 * pair + 1], expected[job][2 * pair]);
        end
        mismatches++;
      end
    end
    if (border < 0 || border > 65529 || mismatches != 0) begin
      $display("FAIL job %0d: overrun band is not a clean prefix of whole words (%0d pairs, border %0d, %0d pairs wrong)", job, real_pairs, border, mismatches);
      errors++;
    end

    // empty pairs of the lost rest
    mismatches = 0;
    pair = real_pairs;
    row = real_pairs / 128;
    for (int beat = (real_pairs % 128 < 124) ? 124 : real_pairs % 128; beat < 128; beat++) begin
      if (pair >= received_count[job] || received_place[job][pair] != {8'(row), 7'(beat)} || !received_empty[job][pair]) begin
        mismatches++;
      end
      pair++;
    end
    for (int later_row = (row + 1 > 252) ? row + 1 : 252; later_row < 256; later_row++) begin
      for (int beat = 124; beat < 128; beat++) begin
        if (pair >= received_count[job] || received_place[job][pair] != {8'(later_row), 7'(beat)} || !received_empty[job][pair]) begin
          mismatches++;
        end
        pair++;
      end
    end
    skip_pairs = pair - real_pairs;
    if (mismatches != 0 || received_count[job] != pair) begin
      $display("FAIL job %0d: %0d pairs after %0d real ones, expected %0d empty pairs from row %0d, %0d out of place", job, received_count[job] - real_pairs, real_pairs, skip_pairs, row, mismatches);
      errors++;
    end

    // row jump
    jump_row = (row < 251) ? row : -1;
    if (jump_row < 0 && skip_count[job] != 0) begin
      $display("FAIL job %0d: %0d row skips after row %0d", job, skip_count[job], row);
      errors++;
    end else if (jump_row >= 0 && (skip_count[job] != 1 || skip_row_seen[job] != jump_row || skip_cycle[job] > row_end_cycle[job][jump_row])) begin
      $display("FAIL job %0d: %0d row skips, row %0d at cycle %0d, expected one for row %0d by cycle %0d", job, skip_count[job], skip_row_seen[job], skip_cycle[job], jump_row, row_end_cycle[job][jump_row]);
      errors++;
    end
  endtask

  task automatic expect_record(ref logic [63:0] records [$], input logic [63:0] value, input string name);
    if (records.size() == 0) begin
      $display("FAIL missing %s record %h", name, value);
      errors++;
    end else if (records[0] != value) begin
      $display("FAIL %s record %h, expected %h", name, records[0], value);
      errors++;
      void'(records.pop_front());
    end else begin
      void'(records.pop_front());
    end
  endtask

  task automatic expect_no_more(ref logic [63:0] records [$], input string name);
    if (records.size() != 0) begin
      $display("FAIL %0d unexpected %s records, first %h", records.size(), name, records[0]);
      errors++;
    end
  endtask

  initial begin
    int border;
    int overrun_rows [JOBS];
    wait (cycle > 100);
    while (cycle < CYCLE_LIMIT && !(sink_job == JOBS - 1 && received_count[JOBS - 1] == PAIRS)) begin
      @(posedge clk);
    end
    repeat (50) @(posedge clk);
    if (cycle >= CYCLE_LIMIT) begin
      $display("FAIL timeout: sink at job %0d with %0d pairs", sink_job, (sink_job < 0) ? 0 : received_count[sink_job]);
      errors++;
    end

    // pixel pairs
    for (int job = 0; job < JOBS; job++) begin
      if (job == RESET_JOB) begin
        if (received_count[job] == 0) begin
          $display("FAIL job %0d delivered nothing before the reset", job);
          errors++;
        end
      end else if (received_bank[job] != job_bank[job]) begin
        $display("FAIL job %0d: bank %0d", job, received_bank[job]);
        errors++;
      end else if (job_overrun[job]) begin
        check_overrun(job, border);
        overrun_rows[job] = (border + 8) >> 8;
        $display("job %0d overran: pixels from %0d lost (row %0d)", job, border, overrun_rows[job]);
      end else if (received_count[job] != PAIRS) begin
        $display("FAIL job %0d: %0d pairs", job, received_count[job]);
        errors++;
      end else begin
        check_clean(job);
      end
    end
    if (start_errors != 0) begin
      $display("FAIL %0d band-start, bank or count errors at the back end", start_errors);
      errors++;
    end
    if (skips_while_pending != 0) begin
      $display("FAIL %0d row skips while the last one was pending or before the first band", skips_while_pending);
      errors++;
    end

    // records
    expect_record(background_records, {4'd8, 8'd1, 44'd0, 8'd77}, "BAND_MISMATCH");
    expect_record(background_records, {4'd8, 8'd3, 44'd0, 8'd2}, "BAND_MISMATCH");
    expect_record(background_records, {4'd8, 8'd0, 44'd0, 8'd9}, "BAND_MISMATCH");
    expect_record(backscatter_records, {4'd10, 8'd2, 52'd0}, "NO_BACKGROUND");
    for (int job = 0; job < JOBS; job++) begin
      if (job_overrun[job]) begin
        expect_record(row_fifo_records, {4'd5, 8'(job_band[job]), 44'd0, 8'(overrun_rows[job])}, "OVERRUN");
      end
    end
    expect_no_more(background_records, "BAND_MISMATCH");
    expect_no_more(backscatter_records, "NO_BACKGROUND");
    expect_no_more(row_fifo_records, "OVERRUN");
    if (missing_pulses != 1 || overrun_pulses != 3) begin
      $display("FAIL status pulses: missing background %0d, overrun %0d", missing_pulses, overrun_pulses);
      errors++;
    end
    if (ready_in_reset_seen) begin
      $display("FAIL background_tready high in reset");
      errors++;
    end
    if (peak_before_reset != 512) begin
      $display("FAIL FIFO peak %0d before the reset, expected 512", peak_before_reset);
      errors++;
    end
    $display("FIFO peak after the reset: %0d words", fifo_peak);

    if (errors == 0) begin
      $display("PASS frontend_b: %0d bands, %0d cycles", JOBS, cycle);
      $finish;
    end else begin
      $fatal(1, "FAIL frontend_b: %0d errors", errors);
    end
  end

endmodule
