/* verilator lint_off ZERODLY */
module orcas_epc_tb;

  // CASE FILES
  localparam int GRAY_DEPTH = 1048576;
  localparam int BACKGROUND_DEPTH = 256;
  localparam int EDGE_DEPTH = 2048;
  localparam int RING_DEPTH = 512;
  localparam int EXPECTED_DEPTH = 16384;
  localparam int MAX_SEGMENTS = 16;

  localparam int GRAY_FILE = 0;
  localparam int BACKGROUND_FILE = 1;
  localparam int EDGE_FILE = 2;
  localparam int RING_FILE = 3;
  localparam int EXPECTED_FILE = 4;
  localparam int FILE_COUNT = 5;

  localparam logic [3:0] KIND_ITEM = 4'd0;
  localparam logic [3:0] KIND_RESET = 4'd1;
  localparam logic [3:0] KIND_END = 4'd2;
  localparam logic [3:0] KIND_HOLD = 4'd3;
  localparam logic [3:0] KIND_SKIP_SEGMENT = 4'd4;
  localparam logic [3:0] KIND_SKIP_BAND = 4'd5;
  localparam logic [3:0] KIND_CUT_BAND = 4'd6;
  localparam logic [3:0] KIND_GAPLESS = 4'd7;
  localparam logic [3:0] KIND_RESULT_STALL = 4'd8;

  // RECORDS
  localparam logic [3:0] TYPE_EDGE = 4'd1;
  localparam logic [3:0] TYPE_MISSING = 4'd2;
  localparam logic [3:0] TYPE_EXTRA = 4'd3;
  localparam logic [3:0] TYPE_OPEN = 4'd4;
  localparam logic [3:0] TYPE_OVERRUN = 4'd5;
  localparam logic [3:0] TYPE_TABLE_FULL = 4'd6;
  localparam logic [3:0] TYPE_FILE_FULL = 4'd7;
  localparam logic [3:0] TYPE_BAND_MISMATCH = 4'd8;
  localparam logic [3:0] TYPE_FRAMING = 4'd9;
  localparam logic [3:0] TYPE_NO_BACKGROUND = 4'd10;
  localparam logic [3:0] TYPE_BAND_END = 4'd15;

  // REGISTERS AND RING
  localparam logic [7:0] REG_COMMIT = 8'h20;
  localparam logic [7:0] REG_BANK_STATUS = 8'h21;
  localparam logic [7:0] REG_BANDS_DONE = 8'h22;
  localparam logic [7:0] REG_BAND_CYCLES = 8'h23;
  localparam logic [7:0] REG_FIFO_PEAK = 8'h26;
  localparam logic [7:0] REG_ERROR_FLAGS = 8'h28;

  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;
  localparam logic [1:0] OP_FETCH = 2'd3;

  localparam realtime RING_PERIOD = 8ns;
  localparam realtime RING_PHASE = 3.3ns;   // keeps ring edges off the core clock's edges
  localparam int RING_SPACING = 8;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int RING_RESET_CYCLES = 4;

  // Reset sweeps start after byte 1 of the write frame and step past the end of its
  // handshake. The step is not a multiple of the core period, so the assertion point
  // also walks through the phases of the core clock.
  localparam int SWEEP_STEPS = 29;
  localparam realtime SWEEP_START = 9.85ns;
  localparam realtime SWEEP_STEP = 2.7ns;
  localparam logic [7:0] SWEEP_ADDRESS = 8'h05;

  // Core resets across a ring read start just after byte 1 of the read frame is sampled
  // and step to well after the ring node has captured the response. Like the sweeps above,
  // they never start on an edge of either clock.
  localparam int READ_SWEEP_STEPS = 36;
  localparam realtime READ_SWEEP_START = -7.85ns;   // from the sampling of byte 2
  localparam realtime READ_SWEEP_STEP = 1.6ns;
  localparam int LONG_RESET_CYCLES = 16;
  localparam logic [7:0] REG_SCALE = 8'h10;
  localparam logic [7:0] READ_SWEEP_VALUE = 8'h88;

  localparam int STALL_START_BEAT = 2048;
  localparam int STALL_CYCLES = 3000;
  localparam int SLOW_SINK_CYCLES = 16;       // labels run: result_tready high one cycle in this many
  localparam int PROGRESS_LIMIT = 20000;
  localparam int READY_LIMIT = 8;
  localparam int DENSE_BAND_PAIRS = 32768;
  localparam int PIPELINE_WORDS = 1;          // FIFO fill of a back end that never stalls

  // PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [7:0] gray_tdata = '0;
  logic gray_tvalid = 1'b0;
  logic gray_tlast = 1'b0;
  logic [1:0] gray_tuser = '0;
  logic gray_tready;
  logic [31:0] background_tdata = '0;
  logic background_tvalid = 1'b0;
  logic background_tlast = 1'b0;
  logic background_tready;
  logic [63:0] edge_tdata = '0;
  logic edge_tvalid = 1'b0;
  logic edge_tlast = 1'b0;
  logic edge_tready;
  logic [63:0] result_tdata;
  logic result_tvalid;
  logic result_tlast;
  logic result_tready = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_in_frame = 1'b0;
  logic [7:0] ring_out_data;
  logic ring_out_frame;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  orcas_epc dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .gray_tdata        (gray_tdata),
    .gray_tvalid       (gray_tvalid),
    .gray_tlast        (gray_tlast),
    .gray_tuser        (gray_tuser),
    .gray_tready       (gray_tready),
    .background_tdata  (background_tdata),
    .background_tvalid (background_tvalid),
    .background_tlast  (background_tlast),
    .background_tready (background_tready),
    .edge_tdata        (edge_tdata),
    .edge_tvalid       (edge_tvalid),
    .edge_tlast        (edge_tlast),
    .edge_tready       (edge_tready),
    .result_tdata      (result_tdata),
    .result_tvalid     (result_tvalid),
    .result_tlast      (result_tlast),
    .result_tready     (result_tready),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .ring_in_data      (ring_in_data),
    .ring_in_frame     (ring_in_frame),
    .ring_out_data     (ring_out_data),
    .ring_out_frame    (ring_out_frame),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // RUN SETTINGS
  string test_name = "";
  real period_ns = 1.0;
  realtime core_period = 1ns;
  int gaps = 0;
  int backpressure = 0;
  bit failed = 1'b0;

  // CASE CONTENTS
  logic [15:0] gray_words [GRAY_DEPTH];
  logic [39:0] background_words [BACKGROUND_DEPTH];
  logic [71:0] edge_words [EDGE_DEPTH];
  logic [47:0] ring_words [RING_DEPTH];
  logic [67:0] expected_words [EXPECTED_DEPTH];
  int segment_start [FILE_COUNT][MAX_SEGMENTS];
  int segment_stop [FILE_COUNT][MAX_SEGMENTS];
  int segment_count [FILE_COUNT];
  int segments = 0;

  // STREAM STATE
  bit stop_streams = 1'b0;
  bit gray_done = 1'b0;
  bit background_done = 1'b1;
  bit edge_done = 1'b1;
  int gray_beats = 0;
  int band_starts = 0;                      // band-start beats sent in this segment
  int band_first_beat [256];                // gray beat at which each band of the segment began
  int core_cycle = 0;
  int last_progress = 0;
  bit grid_open = 1'b0;                     // first beat of a grid taken, background_tlast not yet
  logic [7:0] grid_band = '0;               // band number on that first beat
  int grid_beats = 0;
  int grid_start_cycle = 0;

  // RESET STATE
  int core_high_edges = 0;                  // posedges with rst_n high, up to 2
  int core_low_edges = 0;                   // posedges in the current reset, up to 2
  int ring_high_edges = 0;
  bit initial_reset = 1'b1;
  bit first_cycle_check = 1'b0;
  int release_cycle = 0;

  // EXPECTED RECORDS OF THE CURRENT SEGMENT
  int unsigned expected_count [logic [63:0]];
  int expected_remaining = 0;
  int expected_total = 0;
  int band_pending [256];                   // records that must come before the band's BAND_END
  bit skip_band [256];
  bit start_overrun [256];                  // skipped band that overruns at its first FIFO word
  bit cut_band [256];                       // cut by a band start: NO_BACKGROUND not compared
  bit overrun_seen [256];
  bit band_end_seen [256];                  // of a skipped band
  int skip_band_total = 0;
  bit skip_segment = 1'b0;
  bit any_cut_band = 1'b0;
  bit gapless_segment = 1'b0;               // BAND_CYCLES and FIFO_PEAK checked at each BAND_END
  int case_stall_beat = 0;
  int case_stall_cycles = 0;
  bit case_stall_on_record = 1'b0;          // the stall starts in a cycle with result_tvalid high
  bit case_stall_armed = 1'b0;
  int band_end_total = 0;
  bit expect_overrun_flag = 1'b0;
  bit expect_framing_flag = 1'b0;
  bit expect_background_flag = 1'b0;
  int record_segment = 0;
  int overrun_records = 0;
  int records_received = 0;

  // RESULT SINK
  int stall_remaining = 0;
  bit stall_done = 1'b0;

  // RING STATE
  int ring_cycle = 0;
  int last_frame_cycle = -1000;
  int frame_launches = 0;
  realtime frame_end_time = 0ns;
  bit ring_busy = 1'b0;
  bit expected_dropped = 1'b0;
  bit last_read_known = 1'b1;
  logic [7:0] last_read_value = 8'h00;
  logic [7:0] bank_value [2][32];
  int committed_bank = 0;
  bit written [32];
  bit bank_known [32];                      // idle-bank byte predictable
  int band_cycles_values [$];
  int band_cycles_reads = 0;

  // FAILURE
  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s", reason);
      $error("BENCH FAIL %s", reason);
      $finish;
    end
  endtask

  function automatic void note_progress();
    last_progress = core_cycle;
  endfunction

  // RECORD TEXT
  function automatic string describe(input logic [63:0] record);
    logic [7:0] band;
    string text;
    band = record[59:52];
    case (record[63:60])
      TYPE_EDGE: text = $sformatf("EDGE band %0d id %0d epe %0d", band, record[7:0], $signed(record[19:8]));
      TYPE_MISSING: text = $sformatf("MISSING band %0d id %0d", band, record[7:0]);
      TYPE_EXTRA: text = $sformatf("EXTRA band %0d row %0d column %0d", band, record[15:8], record[7:0]);
      TYPE_OPEN: text = $sformatf("OPEN band %0d row %0d column %0d", band, record[15:8], record[7:0]);
      TYPE_OVERRUN: text = $sformatf("OVERRUN band %0d row %0d", band, record[7:0]);
      TYPE_TABLE_FULL: text = $sformatf("TABLE_FULL band %0d row %0d column %0d", band, record[15:8], record[7:0]);
      TYPE_FILE_FULL: text = $sformatf("FILE_FULL band %0d id %0d", band, record[7:0]);
      TYPE_BAND_MISMATCH: text = $sformatf("BAND_MISMATCH band %0d received %0d stream %0d", band, record[7:0], record[8]);
      TYPE_FRAMING: text = $sformatf("FRAMING band %0d row %0d beat %0d", band, record[7:0], record[14:8]);
      TYPE_NO_BACKGROUND: text = $sformatf("NO_BACKGROUND band %0d", band);
      TYPE_BAND_END: text = $sformatf("BAND_END band %0d", band);
      default: text = $sformatf("type %0d band %0d", record[63:60], band);
    endcase
    return $sformatf("%h (%s)", record, text);
  endfunction

  function automatic bit precedes_band_end(input logic [3:0] record_type);
    return record_type == TYPE_EDGE || record_type == TYPE_MISSING || record_type == TYPE_EXTRA
        || record_type == TYPE_OPEN || record_type == TYPE_TABLE_FULL;
  endfunction

  // Records still expected, those that share type, band and low byte with near first
  function automatic string missing_list(input int limit, input int band, input bit before_end_only,
                                         input logic [63:0] near);
    string text;
    int shown;
    text = "";
    shown = 0;
    for (int pass = 0; pass < 2; pass++) begin
      foreach (expected_count[record]) begin
        if (expected_count[record] != 0 && shown < limit
            && (band < 0 || record[59:52] == band[7:0])
            && (!before_end_only || precedes_band_end(record[63:60]))
            && ((record[63:52] == near[63:52] && record[7:0] == near[7:0]) == (pass == 0))) begin
          text = {text, "\n  expected, not received: ", describe(record)};
          shown++;
        end
      end
    end
    return text;
  endfunction

  // CASE LOADING
  function automatic logic [3:0] word_kind(input int file, input int index);
    case (file)
      GRAY_FILE: return gray_words[index][15:12];
      BACKGROUND_FILE: return background_words[index][39:36];
      EDGE_FILE: return edge_words[index][71:68];
      RING_FILE: return ring_words[index][47:44];
      default: return expected_words[index][67:64];
    endcase
  endfunction

  function automatic int file_depth(input int file);
    case (file)
      GRAY_FILE: return GRAY_DEPTH;
      BACKGROUND_FILE: return BACKGROUND_DEPTH;
      EDGE_FILE: return EDGE_DEPTH;
      RING_FILE: return RING_DEPTH;
      default: return EXPECTED_DEPTH;
    endcase
  endfunction

  function automatic string file_name(input int file);
    case (file)
      GRAY_FILE: return "gray.hex";
      BACKGROUND_FILE: return "background.hex";
      EDGE_FILE: return "edges.hex";
      RING_FILE: return "ring.hex";
      default: return "expected.hex";
    endcase
  endfunction

  task automatic split_file(input int file);
    int count;
    int start;
    bit ended;
    logic [3:0] kind;
    count = 0;
    start = 0;
    ended = 1'b0;
    for (int index = 0; index < file_depth(file) && !ended; index++) begin
      kind = word_kind(file, index);
      if (kind == KIND_RESET || kind == KIND_END) begin
        if (count == MAX_SEGMENTS) begin
          fail($sformatf("%s has more than %0d segments", file_name(file), MAX_SEGMENTS));
        end
        segment_start[file][count] = start;
        segment_stop[file][count] = index;
        count++;
        start = index + 1;
        ended = (kind == KIND_END);
      end else if (kind == 4'hF) begin
        fail($sformatf("%s ends at word %0d without an end mark", file_name(file), index));
      end else if (kind != KIND_ITEM && !(file inside {GRAY_FILE, BACKGROUND_FILE, EDGE_FILE} && kind == KIND_HOLD)
                   && !(file == EXPECTED_FILE && kind inside {KIND_SKIP_SEGMENT, KIND_SKIP_BAND, KIND_CUT_BAND,
                                                               KIND_GAPLESS, KIND_RESULT_STALL})) begin
        fail($sformatf("%s word %0d has kind %0d", file_name(file), index, kind));
      end
    end
    if (!ended) begin
      fail($sformatf("%s fills its array without an end mark", file_name(file)));
    end
    segment_count[file] = count;
  endtask

  task automatic load_cases();
    string folder;
    int handle;
    folder = {"tests/cases/", test_name, "/"};
    for (int file = 0; file < FILE_COUNT; file++) begin
      handle = $fopen({folder, file_name(file)}, "r");
      if (handle == 0) begin
        fail({"cannot open ", folder, file_name(file)});
      end
      $fclose(handle);
    end

    // Unread words read as kind 15, so a file without its end mark is caught.
    foreach (gray_words[index]) gray_words[index] = '1;
    foreach (background_words[index]) background_words[index] = '1;
    foreach (edge_words[index]) edge_words[index] = '1;
    foreach (ring_words[index]) ring_words[index] = '1;
    foreach (expected_words[index]) expected_words[index] = '1;
    $readmemh({folder, "gray.hex"}, gray_words);
    $readmemh({folder, "background.hex"}, background_words);
    $readmemh({folder, "edges.hex"}, edge_words);
    $readmemh({folder, "ring.hex"}, ring_words);
    $readmemh({folder, "expected.hex"}, expected_words);

    for (int file = 0; file < FILE_COUNT; file++) begin
      split_file(file);
      if (segment_count[file] != segment_count[GRAY_FILE]) begin
        fail($sformatf("%s has %0d segments, gray.hex %0d", file_name(file), segment_count[file], segment_count[GRAY_FILE]));
      end
    end
    segments = segment_count[GRAY_FILE];
  endtask

  // Kind 5 marks may follow the records of their band, so they are gathered first.
  task automatic load_expected(input int segment);
    logic [67:0] word;
    logic [63:0] record;
    expected_count.delete();
    expected_remaining = 0;
    expected_total = 0;
    band_end_total = 0;
    skip_segment = 1'b0;
    skip_band_total = 0;
    any_cut_band = 1'b0;
    gapless_segment = 1'b0;
    case_stall_cycles = 0;
    case_stall_on_record = 1'b0;
    case_stall_armed = 1'b0;
    expect_overrun_flag = 1'b0;
    expect_framing_flag = 1'b0;
    expect_background_flag = 1'b0;
    for (int band = 0; band < 256; band++) begin
      band_pending[band] = 0;
      skip_band[band] = 1'b0;
      start_overrun[band] = 1'b0;
      cut_band[band] = 1'b0;
      overrun_seen[band] = 1'b0;
      band_end_seen[band] = 1'b0;
    end
    if (segment < segments) begin
      for (int index = segment_start[EXPECTED_FILE][segment]; index < segment_stop[EXPECTED_FILE][segment]; index++) begin
        word = expected_words[index];
        if (word[67:64] == KIND_SKIP_SEGMENT) begin
          skip_segment = 1'b1;
        end
        if (word[67:64] == KIND_SKIP_BAND) begin
          skip_band[word[7:0]] = 1'b1;
          start_overrun[word[7:0]] = word[8];
          skip_band_total++;
          expect_overrun_flag = 1'b1;
        end
        if (word[67:64] == KIND_CUT_BAND) begin
          cut_band[word[7:0]] = 1'b1;
          any_cut_band = 1'b1;
        end
        if (word[67:64] == KIND_GAPLESS) begin
          gapless_segment = 1'b1;
        end
        if (word[67:64] == KIND_RESULT_STALL) begin
          case_stall_beat = int'(word[19:0]);
          case_stall_cycles = int'(word[39:20]);
          case_stall_on_record = word[40];
        end
      end
      for (int index = segment_start[EXPECTED_FILE][segment]; index < segment_stop[EXPECTED_FILE][segment]; index++) begin
        word = expected_words[index];
        record = word[63:0];
        if (word[67:64] == KIND_ITEM && !skip_band[record[59:52]]) begin
          if (expected_count.exists(record)) begin
            expected_count[record] = expected_count[record] + 1;
          end else begin
            expected_count[record] = 1;
          end
          expected_remaining++;
          expected_total++;
          if (precedes_band_end(record[63:60])) begin
            band_pending[record[59:52]]++;
          end
          if (record[63:60] == TYPE_BAND_END) begin
            band_end_total++;
          end
          if (record[63:60] == TYPE_OVERRUN) begin
            expect_overrun_flag = 1'b1;
          end
          if (record[63:60] == TYPE_FRAMING) begin
            expect_framing_flag = 1'b1;
          end
          if (record[63:60] == TYPE_NO_BACKGROUND) begin
            expect_background_flag = 1'b1;
          end
        end
      end
    end
  endtask

  // CLOCKS
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    core_period = period_ns * 1ns;
    forever begin
      #(core_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(RING_PHASE);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  // RESET MONITOR
  initial begin
    forever begin
      @(posedge clk);
      if (!rst_n) begin
        core_high_edges = 0;
        if (core_low_edges < 2) core_low_edges++;
      end else begin
        core_low_edges = 0;
        if (core_high_edges < 2) core_high_edges++;
      end
    end
  end

  // Outputs are judged at the falling edge. The ready outputs must fall with rst_n at
  // once, and result_tvalid by the first edge in reset. The initial reset is judged only
  // after two edges, since a random start state needs them to clear the synchronizer.
  initial begin
    forever begin
      @(negedge clk);
      core_cycle++;
      if (!rst_n) begin
        if (!initial_reset || core_low_edges >= 2) begin
          if (gray_tready || background_tready || edge_tready) begin
            fail($sformatf("ready high while rst_n is low (gray %b background %b edge %b)", gray_tready, background_tready, edge_tready));
          end
        end
        if (core_low_edges >= (initial_reset ? 2 : 1) && result_tvalid) begin
          fail("result_tvalid high while rst_n is low");
        end
      end else if (core_high_edges < 2) begin
        if (gray_tready || background_tready || edge_tready || result_tvalid) begin
          fail("stream handshake active before the synchronized reset released");
        end
      end else begin
        initial_reset = 1'b0;
        if (!gray_tready) begin
          fail($sformatf("gray_tready low out of reset in cycle %0d", core_cycle));
        end
        if (grid_open && !background_tready) begin
          fail($sformatf("background_tready low in cycle %0d before beat %0d of the grid of band %0d, whose beat 0 was taken in cycle %0d",
                         core_cycle, grid_beats, grid_band, grid_start_cycle));
        end
        // The streams offer a beat from the first cycle after reset. Only gray_tready
        // must take it at once, the others get a few cycles.
        if (first_cycle_check) begin
          if (background_tready && edge_tready) begin
            first_cycle_check = 1'b0;
          end else if (core_cycle - release_cycle > READY_LIMIT) begin
            fail($sformatf("ready still low %0d cycles after reset (background_tready %b edge_tready %b)",
                           READY_LIMIT, background_tready, edge_tready));
          end
        end
      end
    end
  end

  // BACKGROUND GRID MONITOR
  // Transfers are seen at the rising edge, where background_tready still holds the value
  // judged at the falling edge before it. The first transfer after a reset or after a
  // background_tlast starts a grid.
  initial begin
    forever begin
      @(posedge clk);
      if (!rst_n) begin
        grid_open = 1'b0;
      end else if (background_tvalid && background_tready) begin
        if (!grid_open) begin
          grid_band = background_tdata[31:24];
          grid_start_cycle = core_cycle;
          grid_beats = 0;
        end
        grid_beats++;
        grid_open = !background_tlast;
      end
    end
  end

  // WATCHDOG
  initial begin
    forever begin
      #(1000.0 * core_period);
      if (core_cycle - last_progress > PROGRESS_LIMIT) begin
        fail($sformatf("no progress for %0d cycles in segment %0d (gray beat %0d, %0d of %0d records received)%s",
                       core_cycle - last_progress, record_segment, gray_beats,
                       expected_total - expected_remaining, expected_total, missing_list(8, -1, 1'b0, '1)));
      end
    end
  end

  // RESULT SINK
  task automatic read_band_registers(input logic [7:0] band);
    logic [7:0] value [3];
    logic [7:0] low;
    logic [7:0] high;
    logic [7:0] flags;
    int cycles;
    int peak;
    ring_lock();
    for (int offset = 0; offset < 3; offset++) begin
      ring_read(REG_BAND_CYCLES + 8'(offset), value[offset]);
    end
    ring_read(REG_FIFO_PEAK, low);
    ring_read(REG_FIFO_PEAK + 8'd1, high);
    ring_read(REG_ERROR_FLAGS, flags);
    ring_unlock();
    cycles = {8'h00, value[2], value[1], value[0]};
    if (cycles < DENSE_BAND_PAIRS) begin
      fail($sformatf("BAND_CYCLES reads %0d after band %0d, below the %0d pixel pairs of a band", cycles, band,
                     DENSE_BAND_PAIRS));
    end

    // Gapless rows must pass the tracer at one pair a cycle, so the FIFO never holds more than its pipeline
    // depth, also after a cut band.
    if (cycles > DENSE_BAND_PAIRS) begin
      fail($sformatf("BAND_CYCLES reads %0d after band %0d, so a gapless band fell below two pixels per cycle",
                     cycles, band));
    end
    peak = {22'd0, high[1:0], low};
    if (high[7:2] != 0 || peak != PIPELINE_WORDS) begin
      fail($sformatf("FIFO_PEAK reads %0d words after band %0d, expected the pipeline depth of %0d in a gapless segment%0s",
                     peak, band, PIPELINE_WORDS, any_cut_band ? " with a cut band" : ""));
    end
    if (flags[0]) begin
      fail($sformatf("ERROR_FLAGS reads %h after band %0d, an overrun in a gapless segment", flags, band));
    end
    band_cycles_values.push_back(cycles);
    band_cycles_reads--;
  endtask

  task automatic take_record(input logic [63:0] record, input logic last);
    logic [3:0] record_type;
    logic [7:0] band;
    int earliest;
    record_type = record[63:60];
    band = record[59:52];
    records_received++;
    if (last != (record_type == TYPE_BAND_END)) begin
      fail($sformatf("result_tlast %b on %s", last, describe(record)));
    end
    if (record_type == TYPE_OVERRUN) begin
      overrun_records++;
    end
    if (test_name == "overrun" && !stall_done && record_segment == 0 && gray_beats >= STALL_START_BEAT) begin
      stall_done = 1'b1;
      stall_remaining = STALL_CYCLES;
    end
    if (skip_segment) begin
      return;
    end
    // An overrun band gives one OVERRUN and one BAND_END, which may come early since the
    // band's rest is lost. Its other records are not compared.
    if (skip_band[band]) begin
      if (record_type == TYPE_OVERRUN) begin
        if (overrun_seen[band]) begin
          fail($sformatf("second OVERRUN of band %0d in segment %0d: %s", band, record_segment, describe(record)));
        end
        if (start_overrun[band] && record[7:0] != 8'd0) begin
          fail($sformatf("band %0d overruns at its first word, but its OVERRUN gives row %0d", band, record[7:0]));
        end
        overrun_seen[band] = 1'b1;
      end
      if (record_type == TYPE_BAND_END) begin
        if (band_end_seen[band]) begin
          fail($sformatf("second BAND_END of band %0d in segment %0d", band, record_segment));
        end
        if (int'(band) >= band_starts) begin
          fail($sformatf("BAND_END of band %0d, which has not started", band));
        end
        band_end_seen[band] = 1'b1;
      end
      return;
    end
    if (cut_band[band] && record_type == TYPE_NO_BACKGROUND) begin
      return;
    end
    if (!expected_count.exists(record) || expected_count[record] == 0) begin
      fail($sformatf("unexpected record in segment %0d after %0d of %0d: %s%s", record_segment,
                     expected_total - expected_remaining, expected_total, describe(record),
                     missing_list(6, int'(band), 1'b0, record)));
    end
    expected_count[record] = expected_count[record] - 1;
    expected_remaining--;
    if (precedes_band_end(record_type)) begin
      band_pending[band]--;
    end
    if (record_type == TYPE_BAND_END) begin
      if (band_pending[band] != 0) begin
        fail($sformatf("BAND_END of band %0d in segment %0d before %0d of its records%s", band, record_segment, band_pending[band],
                       missing_list(6, int'(band), 1'b1, '1)));
      end
      // The band's last pixel pair reaches the tracer only with beat 127 of the
      // fourth row after the band, 260 rows of 128 beats after its first beat. When
      // the next band is cut early, the band after that may complete it at its start.
      // A cut band ends only after the band start that cut it.
      if (int'(band) >= band_starts) begin
        fail($sformatf("BAND_END of band %0d, which has not started", band));
      end
      earliest = band_first_beat[band] + 260 * 128;
      if (int'(band) + 2 < band_starts && cut_band[band + 8'd1] && band_first_beat[band + 2] < earliest) begin
        earliest = band_first_beat[band + 2];
      end
      if (cut_band[band]) begin
        earliest = (int'(band) + 1 < band_starts) ? band_first_beat[band + 1] + 1 : gray_beats + 1;
      end
      if (gray_beats < earliest) begin
        fail($sformatf("BAND_END of band %0d after %0d gray beats, before its last pixel pair can reach the tracer",
                       band, gray_beats));
      end

      // BAND_CYCLES and FIFO_PEAK describe whole bands
      if (gapless_segment && !cut_band[band]) begin
        band_cycles_reads++;
        fork
          read_band_registers(band);
        join_none
      end
    end
  endtask

  initial begin
    logic [63:0] held_data;
    logic held_last;
    bit held;
    bit ready;
    held = 1'b0;
    held_data = '0;
    held_last = 1'b0;
    forever begin
      @(negedge clk);
      if (held && rst_n && core_high_edges == 2) begin
        if (!result_tvalid || result_tdata !== held_data || result_tlast !== held_last) begin
          fail($sformatf("result record %s withdrawn or changed before it was taken", describe(held_data)));
        end
      end
      if (case_stall_armed && gray_beats >= case_stall_beat && (!case_stall_on_record || result_tvalid)) begin
        case_stall_armed = 1'b0;
        stall_remaining = case_stall_cycles;
      end
      if (!rst_n) begin
        ready = 1'b0;
      end else if (stall_remaining > 0) begin
        ready = 1'b0;
        stall_remaining--;
      end else if (test_name == "labels") begin
        ready = ($urandom_range(0, SLOW_SINK_CYCLES - 1) == 0);
      end else if (backpressure != 0) begin
        ready = ($urandom_range(0, 3) != 0);
      end else begin
        ready = 1'b1;
      end
      result_tready = ready;
      held = 1'b0;
      if (rst_n && result_tvalid) begin
        if (ready) begin
          note_progress();
          take_record(result_tdata, result_tlast);
        end else begin
          held = 1'b1;
          held_data = result_tdata;
          held_last = result_tlast;
        end
      end
    end
  end

  // INPUT STREAMS
  // Inputs change at the falling edge. A beat presented there transfers on the next
  // rising edge if ready is high, since ready comes from flops.
  task automatic drive_gray(input int segment);
    int index;
    int stop;
    int pause;
    bit presented;
    logic [15:0] word;
    index = segment_start[GRAY_FILE][segment];
    stop = segment_stop[GRAY_FILE][segment];
    pause = 0;
    presented = 1'b0;
    forever begin
      @(negedge clk);
      if (index >= stop) break;
      if (!presented) begin
        // pause words hold valid low for their cycles
        if (pause == 0 && gray_words[index][15:12] == KIND_HOLD) begin
          pause = int'(gray_words[index][11:0]);
          index++;
        end
        if (pause > 0) begin
          gray_tvalid = 1'b0;
          pause--;
          note_progress();
          continue;
        end
        if (gaps != 0 && $urandom_range(0, 7) == 0) begin
          gray_tvalid = 1'b0;
          continue;
        end
        word = gray_words[index];
        gray_tdata = word[7:0];
        gray_tlast = word[8];
        gray_tuser = word[10:9];
        gray_tvalid = 1'b1;
        presented = 1'b1;
      end
      if (gray_tready) begin
        if (gray_tuser[0] && band_starts < 256) begin
          band_first_beat[band_starts] = gray_beats;
          band_starts++;
        end
        index++;
        gray_beats++;
        presented = 1'b0;
        note_progress();
      end
    end
    gray_tvalid = 1'b0;
    gray_done = 1'b1;
  endtask

  // A beat already presented when the segment is cut is held until it is taken or the
  // reset begins, so valid never falls without a transfer while the block is running.
  task automatic drive_background(input int segment);
    int index;
    int stop;
    bit presented;
    logic [39:0] word;
    index = segment_start[BACKGROUND_FILE][segment];
    stop = segment_stop[BACKGROUND_FILE][segment];
    presented = 1'b0;
    forever begin
      @(negedge clk);
      if (index >= stop || !rst_n || (stop_streams && !presented)) break;
      if (!presented) begin
        // hold words wait for the gray stream
        word = background_words[index];
        if (word[39:36] == KIND_HOLD) begin
          background_tvalid = 1'b0;
          if (gray_beats >= int'(word[19:0]) || gray_done) index++;
          continue;
        end
        if (gaps != 0 && $urandom_range(0, 3) == 0) begin
          background_tvalid = 1'b0;
          continue;
        end
        background_tdata = word[31:0];
        background_tlast = word[32];
        background_tvalid = 1'b1;
        presented = 1'b1;
      end
      if (background_tready) begin
        index++;
        presented = 1'b0;
        note_progress();
      end
    end
    background_tvalid = 1'b0;
    background_done = 1'b1;
  endtask

  task automatic drive_edges(input int segment);
    int index;
    int stop;
    bit presented;
    logic [71:0] word;
    index = segment_start[EDGE_FILE][segment];
    stop = segment_stop[EDGE_FILE][segment];
    presented = 1'b0;
    forever begin
      @(negedge clk);
      if (index >= stop || !rst_n || (stop_streams && !presented)) break;
      if (!presented) begin
        word = edge_words[index];
        if (word[71:68] == KIND_HOLD) begin
          edge_tvalid = 1'b0;
          if (gray_beats >= int'(word[19:0]) || gray_done) index++;
          continue;
        end
        if (gaps != 0 && $urandom_range(0, 3) == 0) begin
          edge_tvalid = 1'b0;
          continue;
        end
        edge_tdata = word[63:0];
        edge_tlast = word[64];
        edge_tvalid = 1'b1;
        presented = 1'b1;
      end
      if (edge_tready) begin
        index++;
        presented = 1'b0;
        note_progress();
      end
    end
    edge_tvalid = 1'b0;
    edge_done = 1'b1;
  endtask

  // REGISTER BANKS
  function automatic logic [7:0] reset_value(input int address);
    if (address < 16) return 8'(17 * address);
    case (address)
      32'h10: return 8'h80;
      32'h11: return 8'hFF;
      32'h12: return 8'h0F;
      32'h1E: return 8'h20;
      32'h1F: return 8'h20;
      default: return 8'h00;
    endcase
  endfunction

  function automatic logic [7:0] field_mask(input int address);
    case (address)
      32'h12, 32'h14, 32'h16, 32'h18, 32'h1A: return 8'h0F;
      32'h1C: return 8'h03;
      32'h1E: return 8'h3F;
      default: return 8'hFF;
    endcase
  endfunction

  function automatic void reset_banks();
    for (int bank = 0; bank < 2; bank++) begin
      for (int address = 0; address < 32; address++) begin
        bank_value[bank][address] = reset_value(address);
      end
    end
    for (int address = 0; address < 32; address++) begin
      written[address] = 1'b0;
      bank_known[address] = 1'b1;
    end
    committed_bank = 0;
  endfunction

  function automatic void bank_write(input logic [7:0] address, input logic [7:0] data);
    if (address < 8'h20) begin
      bank_value[1 - committed_bank][address[4:0]] = data & field_mask(int'(address));
      written[address[4:0]] = 1'b1;
      bank_known[address[4:0]] = 1'b1;
    end else if (address == REG_COMMIT) begin
      committed_bank = 1 - committed_bank;
      for (int index = 0; index < 32; index++) begin
        written[index] = 1'b0;
        bank_known[index] = 1'b1;
      end
    end
  endfunction

  function automatic logic [7:0] idle_value(input logic [7:0] address);
    return bank_value[1 - committed_bank][address[4:0]];
  endfunction

  // RING MONITOR
  // Every byte leaves one ring cycle after it entered. A taken frame leaves with its
  // operation cleared, and a fetch's bytes 2 and 3 are checked by the fetch itself.
  initial begin
    bit node_reset;
    bit expect_frame;
    bit check_data;
    logic [7:0] expect_data;
    logic [1:0] frame_operation;
    logic [5:0] frame_hop;
    int byte_index;
    byte_index = 0;
    frame_operation = '0;
    frame_hop = '0;
    forever begin
      @(posedge ring_clk);
      ring_cycle++;
      node_reset = !ring_rst_n || ring_high_edges < 2;
      if (!ring_rst_n) begin
        ring_high_edges = 0;
      end else if (ring_high_edges < 2) begin
        ring_high_edges++;
      end
      check_data = 1'b1;
      expect_frame = 1'b0;
      expect_data = 8'h00;
      if (node_reset || !ring_in_frame) begin
        byte_index = 0;
      end else begin
        expect_frame = 1'b1;
        case (byte_index)
          0: begin
            frame_operation = ring_in_data[7:6];
            frame_hop = ring_in_data[5:0];
            expect_data = (frame_hop != 0) ? {frame_operation, frame_hop - 6'd1} : 8'h00;
          end
          1: expect_data = ring_in_data;
          default: begin
            expect_data = ring_in_data;
            check_data = !(frame_hop == 0 && frame_operation == OP_FETCH);
          end
        endcase
        byte_index = (byte_index + 1) % 4;
      end

      @(negedge ring_clk);
      if (ring_cycle > 2) begin
        if (!ring_rst_n && !node_reset) begin
          // Reset asserted after the edge: the stage may hold its byte or be cleared.
          if (ring_out_frame && (ring_out_frame != expect_frame || (check_data && ring_out_data != expect_data))) begin
            fail($sformatf("ring output %b/%h entering ring reset", ring_out_frame, ring_out_data));
          end
        end else if (ring_out_frame != expect_frame || (check_data && ring_out_data != expect_data)) begin
          fail($sformatf("ring output %b/%h in ring cycle %0d, expected %b/%h%s", ring_out_frame, ring_out_data,
                         ring_cycle, expect_frame, expect_data, node_reset ? " in ring reset" : ""));
        end
      end
    end
  end

  // RING ACCESS
  task automatic ring_lock();
    while (ring_busy) @(negedge ring_clk);
    ring_busy = 1'b1;
  endtask

  task automatic ring_unlock();
    ring_busy = 1'b0;
  endtask

  // Bytes are driven at the falling edge and come back at the next one.
  task automatic ring_send(input logic [7:0] byte0, input logic [7:0] byte1, input logic [7:0] byte2,
                           input logic [7:0] byte3, input int spacing,
                           output logic [7:0] echo2, output logic [7:0] echo3);
    if ($realtime != frame_end_time) @(negedge ring_clk);
    while (ring_cycle + 1 - last_frame_cycle < spacing) @(negedge ring_clk);
    last_frame_cycle = ring_cycle + 1;
    frame_launches++;
    ring_in_frame = 1'b1;
    ring_in_data = byte0;
    @(negedge ring_clk);
    ring_in_data = byte1;
    @(negedge ring_clk);
    ring_in_data = byte2;
    @(negedge ring_clk);
    echo2 = ring_out_data;
    ring_in_data = byte3;
    @(negedge ring_clk);
    echo3 = ring_out_data;
    ring_in_frame = 1'b0;
    ring_in_data = 8'h00;
    frame_end_time = $realtime;
    note_progress();
  endtask

  task automatic ring_fetch(output logic [7:0] data);
    logic [7:0] flag;
    ring_send({OP_FETCH, 6'd0}, 8'h00, 8'h00, 8'h00, RING_SPACING, flag, data);
    if (flag != {7'd0, expected_dropped}) begin
      fail($sformatf("fetch returned %h in byte 2, expected dropped-write flag %b", flag, expected_dropped));
    end
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [7:0] value);
    logic [7:0] echo2;
    logic [7:0] echo3;
    ring_send({OP_READ, 6'd0}, address, 8'h00, 8'h00, RING_SPACING, echo2, echo3);
    ring_fetch(value);
    last_read_known = 1'b1;
    last_read_value = value;
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [7:0] data, input int spacing);
    logic [7:0] echo2;
    logic [7:0] echo3;
    ring_send({OP_WRITE, 6'd0}, address, data, 8'h00, spacing, echo2, echo3);
  endtask

  task automatic ring_check(input logic [7:0] address, input logic [7:0] expected, input string what);
    logic [7:0] value;
    ring_read(address, value);
    if (value != expected) begin
      fail($sformatf("register %h reads %h, expected %h (%s)", address, value, expected, what));
    end
  endtask

  function automatic void ring_reset_effects();
    expected_dropped = 1'b0;
    last_read_known = 1'b1;
    last_read_value = 8'h00;
  endfunction

  // The caller holds the ring. The pulse is the minimum length, and the task returns in
  // time for a frame to start in the first ring cycle after the reset ends.
  task automatic ring_reset_pulse();
    ring_rst_n = 1'b0;
    ring_reset_effects();
    #(RING_RESET_CYCLES * RING_PERIOD);
    ring_rst_n = 1'b1;
    @(posedge ring_clk);
    @(posedge ring_clk);
    last_frame_cycle = -1000;
  endtask

  task automatic fetch_after_ring_reset();
    logic [7:0] value;
    ring_fetch(value);
    if (value != 8'h00) begin
      fail($sformatf("fetch after ring reset returned read data %h", value));
    end
  endtask

  task automatic core_reset_pulse(input int cycles = CORE_RESET_CYCLES);
    rst_n = 1'b0;
    reset_banks();
    #(cycles * core_period);
    rst_n = 1'b1;
    first_cycle_check = 1'b1;
    release_cycle = core_cycle;
    wait (core_high_edges == 2);
  endtask

  task automatic check_bank_status(input bit idle_free);
    logic [7:0] status;
    ring_read(REG_BANK_STATUS, status);
    if (status[7:2] != 0 || status[0] != committed_bank[0] || (idle_free && status[1])) begin
      fail($sformatf("BANK_STATUS reads %h with bank %0d committed", status, committed_bank));
    end
  endtask

  task automatic wait_idle_bank_free();
    logic [7:0] status;
    do begin
      ring_read(REG_BANK_STATUS, status);
      if (status[0] != committed_bank[0]) begin
        fail($sformatf("BANK_STATUS reads %h with bank %0d committed", status, committed_bank));
      end
    end while (status[1]);
  endtask

  task automatic verify_written();
    for (int address = 0; address < 32; address++) begin
      if (written[address] && bank_known[address]) begin
        ring_check(8'(address), idle_value(8'(address)), "written before commit");
        written[address] = 1'b0;
      end
    end
  endtask

  // A close frame may be dropped, so the byte that it writes is no longer predicted.
  task automatic send_case_frame(input int index, input bit close);
    logic [47:0] word;
    logic [7:0] echo2;
    logic [7:0] echo3;
    word = ring_words[index];
    ring_send(word[23:16], word[15:8], word[7:0], 8'h00, close ? 4 : RING_SPACING, echo2, echo3);
    if (word[21:16] == 0) begin
      case (word[23:22])
        OP_WRITE: begin
          bank_write(word[15:8], word[7:0]);
          if (close) begin
            expected_dropped = 1'b1;
            if (word[15:8] < REG_COMMIT) bank_known[word[12:8]] = 1'b0;
          end
        end
        OP_READ: begin
          last_read_known = (word[15:8] < REG_COMMIT) ? bank_known[word[12:8]] : (word[15:8] > REG_ERROR_FLAGS);
          last_read_value = (word[15:8] < REG_COMMIT) ? idle_value(word[15:8]) : 8'h00;
        end
        OP_FETCH: begin
          if (echo2 != {7'd0, expected_dropped}) begin
            fail($sformatf("case fetch at ring.hex word %0d returned %h in byte 2", index, echo2));
          end
          if (last_read_known && echo3 != last_read_value) begin
            fail($sformatf("case fetch at ring.hex word %0d returned %h, expected %h", index, echo3, last_read_value));
          end
        end
        default: ;
      endcase
    end
  endtask

  // RING PROCEDURES
  task automatic check_register_defaults();
    ring_lock();
    for (int address = 0; address < 32; address++) begin
      ring_check(8'(address), reset_value(address), "reset value");
    end
    for (int address = 32'h21; address <= 32'h29; address++) begin
      ring_check(8'(address), 8'h00, "reset value");
    end
    ring_check(8'hFF, 8'h00, "unused address");
    ring_unlock();
  endtask

  // A ring reset in each phase of a pending write leaves the old or the new byte. A
  // reset before the data byte must keep the old one, and one after the handshake the
  // new one. The fetch in the first cycle after each reset shows the cleared flag and
  // read data.
  task automatic ring_reset_sweep();
    logic [7:0] old_value;
    logic [7:0] new_value;
    logic [7:0] value;
    logic [7:0] echo2;
    logic [7:0] echo3;
    int launches;
    int old_count;
    int new_count;
    old_count = 0;
    new_count = 0;
    ring_lock();
    wait_idle_bank_free();
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      old_value = 8'h30 + 8'(step);
      new_value = ~old_value;
      ring_write(SWEEP_ADDRESS, old_value, RING_SPACING);
      bank_write(SWEEP_ADDRESS, old_value);
      ring_check(SWEEP_ADDRESS, old_value, "write before the sweep step");
      launches = frame_launches;
      fork
        ring_send({OP_WRITE, 6'd0}, SWEEP_ADDRESS, new_value, 8'h00, RING_SPACING, echo2, echo3);
        begin
          wait (frame_launches != launches);
          #(RING_PERIOD / 2.0 + SWEEP_START + step * SWEEP_STEP);
          ring_reset_pulse();
        end
      join
      ring_fetch(value);
      if (value != 8'h00) begin
        fail($sformatf("fetch after ring reset returned read data %h", value));
      end
      ring_read(SWEEP_ADDRESS, value);
      if (value == old_value) begin
        old_count++;
      end else if (value == new_value) begin
        new_count++;
      end else begin
        fail($sformatf("ring reset %.2f ns into a pending write left %h, neither old %h nor new %h",
                       (SWEEP_START + step * SWEEP_STEP) / 1ns, value, old_value, new_value));
      end
      if (step == 0 && value != old_value) begin
        fail("ring reset before the data byte let the write land");
      end
      if (step == SWEEP_STEPS - 1 && value != new_value) begin
        fail("ring reset after the handshake lost the write");
      end
      bank_write(SWEEP_ADDRESS, value);
    end
    for (int address = 0; address < 32; address++) begin
      ring_check(8'(address), idle_value(8'(address)), "after the ring reset sweep");
    end
    ring_unlock();
    $display("ring reset sweep: old value in %0d steps, new value in %0d", old_count, new_count);
  endtask

  // A core reset during a pending write: the write lands after the reset, or it landed
  // and the reset cleared it. Nothing else may be left in the register or elsewhere.
  task automatic core_reset_sweep();
    logic [7:0] new_value;
    logic [7:0] value;
    logic [7:0] echo2;
    logic [7:0] echo3;
    int launches;
    int landed_count;
    int cleared_count;
    landed_count = 0;
    cleared_count = 0;
    record_segment = segments;
    load_expected(segments);
    ring_lock();
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      new_value = 8'h90 + 8'(step);
      launches = frame_launches;
      fork
        ring_send({OP_WRITE, 6'd0}, SWEEP_ADDRESS, new_value, 8'h00, RING_SPACING, echo2, echo3);
        begin
          wait (frame_launches != launches);
          #(RING_PERIOD / 2.0 + SWEEP_START + step * SWEEP_STEP);
          core_reset_pulse();
        end
      join
      repeat (RING_SPACING) @(posedge ring_clk);
      ring_read(SWEEP_ADDRESS, value);
      if (value == new_value) begin
        landed_count++;
      end else if (value == reset_value(int'(SWEEP_ADDRESS))) begin
        cleared_count++;
      end else begin
        fail($sformatf("core reset %.2f ns into a pending write left %h, neither %h nor the reset value",
                       (SWEEP_START + step * SWEEP_STEP) / 1ns, value, new_value));
      end
      if (step == 0 && value != new_value) begin
        fail("write pending through a core reset did not land after it");
      end
      if (step == SWEEP_STEPS - 1 && value != reset_value(int'(SWEEP_ADDRESS))) begin
        fail("core reset after a completed write did not clear the register");
      end
      bank_write(SWEEP_ADDRESS, value);
      ring_check(SWEEP_ADDRESS + 8'd1, idle_value(SWEEP_ADDRESS + 8'd1), "neighbour after core reset");
      check_bank_status(1'b1);
    end
    ring_unlock();
    $display("core reset sweep: write landed after reset in %0d steps, cleared in %0d", landed_count, cleared_count);
  endtask

  // A core reset during a read of SCALE: the fetch returns the written byte if the read
  // finished first, or the reset value if the read was carried out after the reset.
  task automatic core_reset_read_sweep(input int cycles);
    logic [7:0] value;
    logic [7:0] echo2;
    logic [7:0] echo3;
    realtime offset;
    int launches;
    int before_count;
    int after_count;
    before_count = 0;
    after_count = 0;
    ring_lock();
    for (int step = 0; step < READ_SWEEP_STEPS; step++) begin
      offset = READ_SWEEP_START + step * READ_SWEEP_STEP;
      ring_write(REG_SCALE, READ_SWEEP_VALUE, RING_SPACING);
      bank_write(REG_SCALE, READ_SWEEP_VALUE);
      launches = frame_launches;
      fork
        ring_send({OP_READ, 6'd0}, REG_SCALE, 8'h00, 8'h00, RING_SPACING, echo2, echo3);
        begin
          wait (frame_launches != launches);
          #(RING_PERIOD / 2.0 + 2 * RING_PERIOD + offset);
          core_reset_pulse(cycles);
        end
      join
      repeat (RING_SPACING) @(posedge ring_clk);
      ring_fetch(value);
      last_read_known = 1'b1;
      last_read_value = value;
      if (value == READ_SWEEP_VALUE) begin
        before_count++;
      end else if (value == reset_value(int'(REG_SCALE))) begin
        after_count++;
      end else begin
        fail($sformatf("fetch after a core reset of %0d cycles %.2f ns after byte 2 of a read of SCALE returned %h, neither the written %h nor the reset value %h",
                       cycles, offset / 1ns, value, READ_SWEEP_VALUE, reset_value(int'(REG_SCALE))));
      end
      if (step == 0 && value != reset_value(int'(REG_SCALE))) begin
        fail($sformatf("read of SCALE whose request met a core reset of %0d cycles returned %h, not the reset value",
                       cycles, value));
      end
      if (step == READ_SWEEP_STEPS - 1 && value != READ_SWEEP_VALUE) begin
        fail($sformatf("core reset of %0d cycles after a completed read of SCALE changed the fetched byte to %h",
                       cycles, value));
      end
    end
    ring_check(REG_SCALE, idle_value(REG_SCALE), "after the read sweep");
    check_bank_status(1'b1);
    ring_unlock();
    $display("core reset read sweep, %0d cycles: read before the reset in %0d steps, after it in %0d",
             cycles, before_count, after_count);
  endtask

  // Two writes back to back: the second arrives inside the first one's handshake.
  task automatic ring_spacing_check();
    logic [7:0] address;
    logic [7:0] value;
    address = 8'h07;
    ring_lock();
    wait_idle_bank_free();
    ring_reset_pulse();
    fetch_after_ring_reset();
    ring_write(address, 8'h3C, RING_SPACING);
    bank_write(address, 8'h3C);
    ring_write(address, 8'hC3, 4);
    expected_dropped = 1'b1;
    ring_fetch(value);
    ring_check(address, 8'h3C, "second write of a close pair");
    ring_fetch(value);
    if (value != 8'h3C) begin
      fail($sformatf("second fetch of one read returned %h, expected 3c", value));
    end
    ring_reset_pulse();
    fetch_after_ring_reset();
    ring_write(address, 8'hC3, RING_SPACING);
    bank_write(address, 8'hC3);
    ring_check(address, 8'hC3, "write after ring reset");
    ring_unlock();
  endtask

  // A ring reset alone in mid-traffic keeps the core domain.
  task automatic ring_reset_alone(input int segment);
    int half;
    logic [7:0] address;
    half = (segment_stop[GRAY_FILE][segment] - segment_start[GRAY_FILE][segment]) / 2;
    while (gray_beats < half && !gray_done) @(negedge clk);
    ring_lock();
    repeat (RING_SPACING) @(posedge ring_clk);
    #(1.45ns);
    ring_reset_pulse();
    fetch_after_ring_reset();
    address = 8'h10;
    for (int index = 31; index >= 0; index--) begin
      if (idle_value(8'(index)) != 8'h00 && bank_known[index]) address = 8'(index);
    end
    ring_check(address, idle_value(address), "register after a ring reset alone");
    check_bank_status(1'b0);
    ring_unlock();
  endtask

  // SEGMENTS
  task automatic drive_ring(input int segment, input int first, input int stop);
    bit close;
    for (int index = first; index < stop; index++) begin
      while (gray_beats < int'(ring_words[index][43:24]) && !gray_done) @(negedge clk);

      // Writes at one beat go out back to back when the case tests the spacing
      close = test_name == "ring_spacing" && index > first && ring_words[index][43:24] == ring_words[index - 1][43:24]
              && ring_words[index][23:22] == OP_WRITE && ring_words[index - 1][23:22] == OP_WRITE;
      ring_lock();
      send_case_frame(index, close);
      ring_unlock();
    end
    if (segment == segments - 1) begin
      if (test_name == "ring_reset") ring_reset_sweep();
      if (test_name == "ring_spacing") ring_spacing_check();
      if (test_name == "both_resets") ring_reset_alone(segment);
    end
  endtask

  task automatic play_segment(input int segment);
    int first;
    int stop;
    stop_streams = 1'b0;
    gray_done = 1'b0;
    gray_beats = 0;
    band_starts = 0;
    case_stall_armed = case_stall_cycles > 0;
    background_done = 1'b0;
    edge_done = 1'b0;
    fork
      drive_background(segment);
      drive_edges(segment);
    join_none

    // Frames at beat 0 land before the gray stream starts
    first = segment_start[RING_FILE][segment];
    stop = segment_stop[RING_FILE][segment];
    if (first < stop && ring_words[first][43:24] == 0) begin
      ring_lock();
      while (first < stop && ring_words[first][43:24] == 0) begin
        if (ring_words[first][23:22] == OP_WRITE && ring_words[first][21:16] == 0 && ring_words[first][15:8] == REG_COMMIT) begin
          verify_written();
        end
        send_case_frame(first, 1'b0);
        first++;
      end
      verify_written();
      check_bank_status(1'b0);
      ring_unlock();
    end

    fork
      drive_gray(segment);
      drive_ring(segment, first, stop);
    join
  endtask

  task automatic await_records();
    wait (expected_remaining == 0);
    for (int band = 0; band < 256; band++) begin
      if (skip_band[band] && !overrun_seen[band]) begin
        fail($sformatf("band %0d is marked as overrun but gave no OVERRUN record", band));
      end
      if (skip_band[band] && !band_end_seen[band]) begin
        fail($sformatf("band %0d is marked as overrun but gave no BAND_END", band));
      end
    end
  endtask

  // Between segments the ring is held idle, so no request is in its handshake.
  task automatic reset_between(input int segment);
    bit together;
    if (!skip_segment) begin
      await_records();
    end
    wait (band_cycles_reads == 0);
    stop_streams = 1'b1;
    ring_lock();
    while (ring_cycle + 1 - last_frame_cycle < RING_SPACING + 2) @(negedge ring_clk);
    together = (test_name == "both_resets" && segment == 0);
    @(posedge clk);
    #(core_period / 4.0);
    if (together) begin
      ring_rst_n = 1'b0;
      ring_reset_effects();
      fork
        begin
          #(RING_RESET_CYCLES * RING_PERIOD);
          ring_rst_n = 1'b1;
          @(posedge ring_clk);
          @(posedge ring_clk);
          last_frame_cycle = -1000;
          ring_unlock();
        end
      join_none
    end
    record_segment = segment + 1;
    load_expected(segment + 1);
    core_reset_pulse();
    if (!together) begin
      ring_unlock();
    end
    wait (background_done && edge_done);
  endtask

  // A cut band may give NO_BACKGROUND or not.
  task automatic final_checks();
    logic [7:0] value;
    logic [7:0] high;
    logic [7:0] flags;
    logic [7:0] mask;
    int peak;
    ring_lock();
    if (!skip_segment) begin
      flags = {5'd0, expect_background_flag, expect_framing_flag, expect_overrun_flag};
      mask = any_cut_band ? 8'hFB : 8'hFF;
      ring_read(REG_ERROR_FLAGS, value);
      if (((value ^ flags) & mask) != 0) begin
        fail($sformatf("register %h reads %h, expected %h%s (error flags of the run)", REG_ERROR_FLAGS, value, flags,
                       any_cut_band ? " outside bit 2" : ""));
      end
      if (!any_cut_band) begin
        ring_check(REG_BANDS_DONE, 8'(band_end_total + skip_band_total), "bands done");
      end
    end
    check_bank_status(1'b1);
    if (test_name == "workload") begin
      ring_read(REG_FIFO_PEAK, value);
      ring_read(REG_FIFO_PEAK + 8'd1, high);
      peak = {22'd0, high[1:0], value};
      if (high[7:2] != 0 || peak == 0) begin
        fail($sformatf("FIFO_PEAK reads %h%h", high, value));
      end
      $display("FIGURE dense_fifo_peak_words %0d", peak);
    end
    ring_unlock();
  endtask

  // MAIN SEQUENCE
  initial begin
    int cycles;
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test= given");
    end
    void'($value$plusargs("gaps=%d", gaps));
    void'($value$plusargs("backpressure=%d", backpressure));
    if (!(test_name inside {"workload", "random", "core_reset", "ring_reset", "both_resets", "commit",
                            "edges", "labels", "overrun", "one_band", "ring_spacing", "probe"})) begin
      fail({"unknown test ", test_name});
    end
    load_cases();
    if ((test_name == "core_reset" || test_name == "both_resets") && segments < 2) begin
      fail({"case ", test_name, " has no core reset mark"});
    end
    reset_banks();
    load_expected(0);

    // Both resets from time zero
    wait (ring_cycle >= RING_RESET_CYCLES + 1 && core_cycle >= 2 * CORE_RESET_CYCLES);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(posedge clk);
    #(core_period / 4.0);
    rst_n = 1'b1;
    first_cycle_check = 1'b1;
    release_cycle = core_cycle;
    wait (core_high_edges == 2 && ring_high_edges == 2);

    if (test_name == "ring_reset") begin
      check_register_defaults();
    end

    for (int segment = 0; segment < segments; segment++) begin
      play_segment(segment);
      if (segment + 1 < segments) begin
        reset_between(segment);
      end
    end

    // Run end
    wait (background_done && edge_done);
    await_records();
    wait (band_cycles_reads == 0);
    final_checks();
    if (test_name == "both_resets") begin
      core_reset_sweep();
      core_reset_read_sweep(LONG_RESET_CYCLES);
      core_reset_read_sweep(CORE_RESET_CYCLES);
    end
    repeat (200) @(negedge clk);

    if (test_name == "workload") begin
      if (band_cycles_values.size() == 0) begin
        fail("BAND_CYCLES was never read");
      end
      cycles = 0;
      foreach (band_cycles_values[index]) begin
        if (band_cycles_values[index] > cycles) cycles = band_cycles_values[index];
      end
      $display("FIGURE dense_overruns %0d", overrun_records);
      $display("FIGURE dense_pixels_per_kcycle %0d", 65536000 / cycles);
    end
    $display("%0d records received in %0d cycles", records_received, core_cycle);
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
