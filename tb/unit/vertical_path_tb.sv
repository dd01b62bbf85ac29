// Unit bench from the gray input through the vertical blur against vertical_path_model.py.
`timescale 1ns / 1ps

module vertical_path_tb;

  localparam int MAX_CYCLES = 1 << 20;
  localparam int MAX_ITEMS = 1 << 19;
  localparam int MAX_RECORDS = 1024;
  localparam int PIPELINE_BEATS = 12;   // most beats in flight that a core reset may lose

  // CLOCK, RESET AND CONFIGURATION

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic reset;

  always #0.5 clk = ~clk;

  epc_reset_synchronizer u_reset (
    .clk        (clk),
    .reset_n_in (rst_n),
    .reset      (reset)
  );

  logic [127:0] config_words [6];
  logic committed_bank = 1'b0;
  logic render_bank;
  logic vertical_coeff_bank;
  logic [127:0] render_gray_table;
  logic [7:0] render_scale;
  logic [59:0] vertical_coeff;

  assign render_gray_table = config_words[3 * render_bank];
  assign render_scale = config_words[3 * render_bank + 1][7:0];
  assign vertical_coeff = config_words[3 * vertical_coeff_bank + 2][59:0];

  // DESIGN UNDER TEST

  logic [7:0] gray_tdata = '0;
  logic gray_tvalid = 1'b0;
  logic gray_tlast = 1'b0;
  logic [1:0] gray_tuser = '0;
  logic gray_tready;
  logic band_started;
  logic framing_seen;
  logic record_valid;
  logic [63:0] record_data;
  logic record_ready = 1'b0;

  logic pixel_valid;
  logic [7:0] pixel_gray;
  logic pixel_flush;
  logic [7:0] pixel_row;
  logic [6:0] pixel_beat;
  logic [7:0] pixel_band;
  logic pixel_bank;

  logic dose_valid;
  logic [15:0] dose_pixels;
  logic dose_flush;
  logic [7:0] dose_row;
  logic [6:0] dose_beat;
  logic [7:0] dose_band;
  logic dose_bank;

  logic window_valid;
  logic [143:0] window_doses;
  logic [7:0] window_row;
  logic [6:0] window_beat;
  logic [7:0] window_band;
  logic window_bank;
  logic window_cut;
  logic vertical_cut;

  logic vertical_valid;
  logic [23:0] vertical_pixels;
  logic [7:0] vertical_row;
  logic [6:0] vertical_beat;
  logic [7:0] vertical_band;
  logic vertical_bank;

  epc_pixel_input u_pixel_input (
    .clk                      (clk),
    .reset                    (reset),
    .test_enable              (1'b0),
    .gray_tdata               (gray_tdata),
    .gray_tvalid              (gray_tvalid),
    .gray_tlast               (gray_tlast),
    .gray_tuser               (gray_tuser),
    .gray_tready              (gray_tready),
    .committed_bank           (committed_bank),
    .band_started             (band_started),
    .framing_seen             (framing_seen),
    .pixel_valid              (pixel_valid),
    .pixel_gray               (pixel_gray),
    .pixel_flush              (pixel_flush),
    .pixel_row                (pixel_row),
    .pixel_beat               (pixel_beat),
    .pixel_band               (pixel_band),
    .pixel_bank               (pixel_bank),
    .pixel_input_record_valid (record_valid),
    .pixel_input_record_data  (record_data),
    .pixel_input_record_ready (record_ready)
  );

  epc_render u_render (
    .clk               (clk),
    .reset             (reset),
    .test_enable       (1'b0),
    .pixel_valid       (pixel_valid),
    .pixel_gray        (pixel_gray),
    .pixel_flush       (pixel_flush),
    .pixel_row         (pixel_row),
    .pixel_beat        (pixel_beat),
    .pixel_band        (pixel_band),
    .pixel_bank        (pixel_bank),
    .render_bank       (render_bank),
    .render_gray_table (render_gray_table),
    .render_scale      (render_scale),
    .dose_valid        (dose_valid),
    .dose_pixels       (dose_pixels),
    .dose_flush        (dose_flush),
    .dose_row          (dose_row),
    .dose_beat         (dose_beat),
    .dose_band         (dose_band),
    .dose_bank         (dose_bank)
  );

  epc_dose_line_buffer u_dose_line_buffer (
    .clk          (clk),
    .reset        (reset),
    .test_enable  (1'b0),
    .dose_valid   (dose_valid),
    .dose_pixels  (dose_pixels),
    .dose_flush   (dose_flush),
    .dose_row     (dose_row),
    .dose_beat    (dose_beat),
    .dose_band    (dose_band),
    .dose_bank    (dose_bank),
    .window_valid (window_valid),
    .window_doses (window_doses),
    .window_row   (window_row),
    .window_beat  (window_beat),
    .window_band  (window_band),
    .window_bank  (window_bank),
    .window_cut   (window_cut)
  );

  epc_vertical_blur u_vertical_blur (
    .clk                 (clk),
    .reset               (reset),
    .test_enable         (1'b0),
    .window_valid        (window_valid),
    .window_doses        (window_doses),
    .window_row          (window_row),
    .window_beat         (window_beat),
    .window_band         (window_band),
    .window_bank         (window_bank),
    .window_cut          (window_cut),
    .vertical_coeff_bank (vertical_coeff_bank),
    .vertical_coeff      (vertical_coeff),
    .vertical_valid      (vertical_valid),
    .vertical_pixels     (vertical_pixels),
    .vertical_row        (vertical_row),
    .vertical_beat       (vertical_beat),
    .vertical_band       (vertical_band),
    .vertical_bank       (vertical_bank),
    .vertical_cut        (vertical_cut)
  );

  // CASE FILES

  logic [15:0] stimulus [MAX_CYCLES];
  logic [55:0] expected_items [MAX_ITEMS];
  logic [67:0] expected_records [MAX_RECORDS];
  int cycle_count;
  int item_count;
  int record_count;
  int expected_band_starts;
  int expected_framings;

  function automatic int find_end(input int limit, input int kind_of_last);
    for (int index = 0; index < limit; index++) begin
      if (kind_of_last == 0 && stimulus[index][15] === 1'b1) return index;
      if (kind_of_last == 1 && expected_items[index][55:52] === 4'd2) return index;
      if (kind_of_last == 2 && expected_records[index][67:64] === 4'd2) return index;
    end
    return -1;
  endfunction

  string directory;
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  initial begin
    int counts_file;
    if (!$value$plusargs("case=%s", directory)) begin
      $fatal(1, "no +case=DIRECTORY given");
    end
    $readmemh({directory, "/stimulus.hex"}, stimulus);
    $readmemh({directory, "/vertical.hex"}, expected_items);
    $readmemh({directory, "/records.hex"}, expected_records);
    $readmemh({directory, "/config.hex"}, config_words);
    cycle_count = find_end(MAX_CYCLES, 0);
    item_count = find_end(MAX_ITEMS, 1);
    record_count = find_end(MAX_RECORDS, 2);
    counts_file = $fopen({directory, "/counts.txt"}, "r");
    if (cycle_count <= 0 || item_count <= 0 || record_count < 0 || counts_file == 0 || $isunknown(config_words[5])) begin
      $fatal(1, "case files in %s are missing or incomplete", directory);
    end
    if ($fscanf(counts_file, "%d %d", expected_band_starts, expected_framings) != 2) begin
      $fatal(1, "counts.txt in %s is unreadable", directory);
    end
    $fclose(counts_file);
  end

  // STIMULUS

  int cycle = 0;
  bit done = 1'b0;

  always @(negedge clk) begin
    if (cycle < cycle_count) begin
      {record_ready, committed_bank} <= stimulus[cycle][14:13];
      rst_n <= ~stimulus[cycle][12];
      gray_tvalid <= stimulus[cycle][11];
      gray_tuser <= stimulus[cycle][10:9];
      gray_tlast <= stimulus[cycle][8];
      gray_tdata <= stimulus[cycle][7:0];
    end else begin
      gray_tvalid <= 1'b0;
      record_ready <= 1'b1;
    end
    if (cycle == cycle_count + 64) begin
      done <= 1'b1;
    end
    cycle <= cycle + 1;
  end

  // CHECKS

  int item_index = 0;
  int record_index = 0;
  int items_checked = 0;
  int records_checked = 0;
  int band_starts = 0;
  int framings = 0;
  logic reset_seen = 1'b1;

  // A reset closes the segment. Beats still in the pipeline are lost, so
  // at most PIPELINE_BEATS items of the segment may be missing.
  task automatic close_segment();
    int skipped;
    skipped = 0;
    while (expected_items[item_index][55:52] == 4'd0) begin
      item_index++;
      skipped++;
    end
    if (expected_items[item_index][55:52] != 4'd1) begin
      fail("reset without a segment mark in vertical.hex");
    end else begin
      item_index++;
    end
    if (skipped > PIPELINE_BEATS) begin
      fail($sformatf("%0d blurred beats missing before the reset", skipped));
    end
    skipped = 0;
    while (expected_records[record_index][67:64] == 4'd0) begin
      record_index++;
      skipped++;
    end
    if (expected_records[record_index][67:64] != 4'd1) begin
      fail("reset without a segment mark in records.hex");
    end else begin
      record_index++;
    end
    if (skipped > 1) begin
      fail($sformatf("%0d records missing before the reset", skipped));
    end
  endtask

  always @(posedge clk) begin
    if (reset === 1'b1 && reset_seen === 1'b0 && cycle > 0) begin
      close_segment();
    end
    reset_seen <= reset;

    if (gray_tready !== ~reset) begin
      fail($sformatf("gray_tready %b with reset %b", gray_tready, reset));
    end

    if (reset === 1'b0) begin
      if (vertical_valid) begin
        if (expected_items[item_index][55:52] != 4'd0) begin
          fail($sformatf("unexpected blurred beat band %0d row %0d beat %0d", vertical_band, vertical_row, vertical_beat));
        end else if ({vertical_band, 3'd0, vertical_bank, vertical_row, 1'b0, vertical_beat, vertical_pixels} !== expected_items[item_index][51:0]) begin
          fail($sformatf("blurred beat band %0d bank %0d row %0d beat %0d pixels %06x, expected %014x", vertical_band, vertical_bank, vertical_row, vertical_beat, vertical_pixels, expected_items[item_index]));
          item_index++;
        end else begin
          item_index++;
          items_checked++;
        end
      end
      if (record_valid && record_ready) begin
        if (expected_records[record_index][67:64] != 4'd0) begin
          fail($sformatf("unexpected record %016x", record_data));
        end else if (record_data !== expected_records[record_index][63:0]) begin
          fail($sformatf("record %016x, expected %016x", record_data, expected_records[record_index][63:0]));
          record_index++;
        end else begin
          record_index++;
          records_checked++;
        end
      end
      band_starts += int'(band_started);
      framings += int'(framing_seen);
    end

    if (done) begin
      if (expected_items[item_index][55:52] != 4'd2) begin
        fail($sformatf("blurred beats missing from item %0d of %0d", item_index, item_count));
      end
      if (expected_records[record_index][67:64] != 4'd2) begin
        fail($sformatf("records missing from record %0d of %0d", record_index, record_count));
      end
      if (band_starts != expected_band_starts || framings != expected_framings) begin
        fail($sformatf("%0d band starts and %0d framing pulses, expected %0d and %0d", band_starts, framings, expected_band_starts, expected_framings));
      end
      $display("vertical_path: %0d cycles, %0d blurred beats and %0d records checked, %0d errors", cycle_count, items_checked, records_checked, errors);
      if (errors == 0) begin
        $display("1 passed, 0 failed");
        $finish;
      end else begin
        $display("0 passed, 1 failed");
        $fatal(1, "vertical_path failed");
      end
    end
  end

endmodule
