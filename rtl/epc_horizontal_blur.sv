// Horizontal pass of the resist blur, two pixels a beat, rounded to unsigned 8.6.
module epc_horizontal_blur (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        vertical_valid,
  input  logic [23:0] vertical_pixels,
  input  logic [7:0]  vertical_row,
  input  logic [6:0]  vertical_beat,
  input  logic [7:0]  vertical_band,
  input  logic        vertical_bank,
  input  logic        vertical_cut,
  output logic        horizontal_bank,
  input  logic [59:0] horizontal_coeff,
  output logic        blurred_valid,
  output logic [27:0] blurred_pixels,
  output logic [7:0]  blurred_row,
  output logic [6:0]  blurred_beat,
  output logic [7:0]  blurred_band,
  output logic        blurred_bank,
  output logic        blurred_cut
);

  localparam int SUM_WIDTH = 28;
  localparam int PRODUCT_ROWS = 61;
  localparam int FIRST_LEVELS = 7;

  function automatic int rows_after(int rows, int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++) begin
      count = count / 3 * 2 + count % 3;
    end
    return count;
  endfunction

  // Sklansky prefix adder
  function automatic logic [SUM_WIDTH-1:0] prefix_sum(input logic [SUM_WIDTH-1:0] augend, input logic [SUM_WIDTH-1:0] addend);
    logic [SUM_WIDTH-1:0] half_sum;
    logic [SUM_WIDTH-2:0] carry_generate;
    logic [SUM_WIDTH-2:0] carry_propagate;
    half_sum = augend ^ addend;
    carry_generate = augend[SUM_WIDTH-2:0] & addend[SUM_WIDTH-2:0];
    carry_propagate = half_sum[SUM_WIDTH-2:0];
    for (int level = 0; level < 5; level++) begin
      for (int position = 0; position < SUM_WIDTH - 1; position++) begin
        if (((position >> level) & 1) == 1) begin
          carry_generate[position] = carry_generate[position] | (carry_propagate[position] & carry_generate[((position >> level) << level) - 1]);
          carry_propagate[position] = carry_propagate[position] & carry_propagate[((position >> level) << level) - 1];
        end
      end
    end
    return half_sum ^ {carry_generate, 1'b0};
  endfunction

  // WINDOW

  // Entry 0 holds the newest beat and entry 2 the beat being blurred. A beat marked last is the
  // last of its band, cut short.
  logic        flush;
  logic        tick;
  logic        window_clk;
  logic [1:0]  window_valid;
  logic [1:0]  window_last;
  logic [23:0] window_pixels [5];
  logic [6:0]  window_beat [3];
  logic [7:0]  window_row [3];
  logic [7:0]  window_band [3];
  logic [2:0]  window_bank;
  logic        center_valid;
  logic        center_cut;
  logic        cut_alone;
  logic        last_into_1;
  logic        last_into_center;

  // A cut mark without a beat marks the newest beat held, which then moves as entries shift.
  assign cut_alone = vertical_cut & ~vertical_valid;
  assign last_into_1 = window_valid[0] & (window_last[0] | cut_alone);
  assign last_into_center = window_valid[1] & (window_last[1] | (cut_alone & ~window_valid[0]));

  // The last two beats of a row or of a cut band need no later input, so idle cycles push them on
  // with empty entries.
  assign flush = ~vertical_valid & ((window_valid[0] & ((window_beat[0] == 7'd127) | window_last[0])) | (~window_valid[0] & window_valid[1] & ((window_beat[1] == 7'd127) | window_last[1])) | (vertical_cut & (window_valid[0] | window_valid[1])));
  assign tick = vertical_valid | flush;

  epc_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (tick),
    .test_enable (test_enable),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window_pixels[0] <= vertical_pixels;
    window_beat[0] <= vertical_beat;
    window_row[0] <= vertical_row;
    window_band[0] <= vertical_band;
    window_bank[0] <= vertical_bank;
    for (int entry = 1; entry < 5; entry++) begin
      window_pixels[entry] <= window_pixels[entry-1];
    end
    for (int entry = 1; entry < 3; entry++) begin
      window_beat[entry] <= window_beat[entry-1];
      window_row[entry] <= window_row[entry-1];
      window_band[entry] <= window_band[entry-1];
      window_bank[entry] <= window_bank[entry-1];
    end
    window_last <= {last_into_1, vertical_cut & vertical_valid};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      window_valid <= '0;
      center_valid <= 1'b0;
      center_cut <= 1'b0;
    end else begin
      if (tick) begin
        window_valid <= {window_valid[0], vertical_valid};
      end
      center_valid <= tick & window_valid[1];
      center_cut <= (tick & last_into_center) | (cut_alone & ~window_valid[0] & ~window_valid[1]);
    end
  end

  // TAPS

  // Columns outside the row, and past the last beat of a cut band, read as zero. The masks are
  // decoded from the beat that moves into entry 2, so that the wide fan-out starts at a flop.
  logic [4:0]  entry_inside;
  logic [11:0] taps [10];

  always_ff @(posedge window_clk) begin
    entry_inside[4] <= |window_beat[1][6:1];
    entry_inside[3] <= |window_beat[1];
    entry_inside[1] <= ~&window_beat[1] & ~last_into_center;
    entry_inside[0] <= ~&window_beat[1][6:1] & ~last_into_center & ~last_into_1;
  end

  assign entry_inside[2] = 1'b1;

  always_comb begin
    for (int entry = 0; entry < 5; entry++) begin
      taps[8 - 2 * entry] = entry_inside[entry] ? window_pixels[entry][11:0] : 12'd0;
      taps[9 - 2 * entry] = entry_inside[entry] ? window_pixels[entry][23:12] : 12'd0;
    end
  end

  // STAGE CONTROL
  logic       stage1_clk;
  logic       stage2_clk;
  logic       stage3_clk;
  logic       stage1_valid;
  logic       stage2_valid;
  logic       stage1_cut;
  logic       stage2_cut;
  logic [7:0] stage1_row;
  logic [6:0] stage1_beat;
  logic [7:0] stage1_band;
  logic       stage1_bank;
  logic [7:0] stage2_row;
  logic [6:0] stage2_beat;
  logic [7:0] stage2_band;
  logic       stage2_bank;

  epc_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (center_valid),
    .test_enable (test_enable),
    .gated_clk   (stage1_clk)
  );

  epc_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (test_enable),
    .gated_clk   (stage2_clk)
  );

  epc_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (stage2_valid),
    .test_enable (test_enable),
    .gated_clk   (stage3_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      blurred_valid <= 1'b0;
      stage1_cut <= 1'b0;
      stage2_cut <= 1'b0;
      blurred_cut <= 1'b0;
    end else begin
      stage1_valid <= center_valid;
      stage2_valid <= stage1_valid;
      blurred_valid <= stage2_valid;
      stage1_cut <= center_cut;
      stage2_cut <= stage1_cut;
      blurred_cut <= stage2_cut;
    end
  end

  always_ff @(posedge stage1_clk) begin
    stage1_row <= window_row[2];
    stage1_beat <= window_beat[2];
    stage1_band <= window_band[2];
    stage1_bank <= window_bank[2];
  end

  always_ff @(posedge stage2_clk) begin
    stage2_row <= stage1_row;
    stage2_beat <= stage1_beat;
    stage2_band <= stage1_band;
    stage2_bank <= stage1_bank;
  end

  always_ff @(posedge stage3_clk) begin
    blurred_row <= stage2_row;
    blurred_beat <= stage2_beat;
    blurred_band <= stage2_band;
    blurred_bank <= stage2_bank;
  end

  // The coefficients are used in stage 2, so the bank of that stage's input selects them.
  assign horizontal_bank = stage1_bank;

  // PIXEL DATAPATHS

  // Pixel 0 is the even column, centred on tap 4; pixel 1 is centred on tap 5.
  for (genvar pixel = 0; pixel < 2; pixel++) begin : g_pixel

    // pre-added pairs
    logic [12:0] pair_sums [4];
    logic [12:0] stage1_pairs [4];
    logic [11:0] stage1_center;

    for (genvar distance = 1; distance <= 4; distance++) begin : g_pair
      assign pair_sums[distance-1] = 13'(prefix_sum(SUM_WIDTH'(taps[4 + pixel - distance]), SUM_WIDTH'(taps[4 + pixel + distance])));
    end

    always_ff @(posedge stage1_clk) begin
      stage1_pairs <= pair_sums;
      stage1_center <= taps[4 + pixel];
    end

    // partial products
    logic [SUM_WIDTH-1:0] products [PRODUCT_ROWS];

    for (genvar position = 0; position < 12; position++) begin : g_product
      assign products[position] = horizontal_coeff[position] ? (SUM_WIDTH'(stage1_center) << position) : '0;
      for (genvar distance = 1; distance <= 4; distance++) begin : g_tap
        assign products[12 * distance + position] = horizontal_coeff[12 * distance + position] ? (SUM_WIDTH'(stage1_pairs[distance-1]) << position) : '0;
      end
    end

    // rounding to 1/64
    assign products[PRODUCT_ROWS-1] = SUM_WIDTH'(512);

    // carry-save tree, first part
    for (genvar level = 0; level <= FIRST_LEVELS; level++) begin : g_tree
      localparam int COUNT = rows_after(PRODUCT_ROWS, level);
      logic [SUM_WIDTH-1:0] rows [COUNT];
      if (level == 0) begin : g_leaves
        assign rows = products;
      end else begin : g_compress
        localparam int PREVIOUS = rows_after(PRODUCT_ROWS, level - 1);
        for (genvar group = 0; group < PREVIOUS / 3; group++) begin : g_group
          logic [SUM_WIDTH-1:0] first;
          logic [SUM_WIDTH-1:0] second;
          logic [SUM_WIDTH-1:0] third;
          assign first = g_tree[level-1].rows[3 * group];
          assign second = g_tree[level-1].rows[3 * group + 1];
          assign third = g_tree[level-1].rows[3 * group + 2];
          assign rows[2 * group] = first ^ second ^ third;
          assign rows[2 * group + 1] = {(first[SUM_WIDTH-2:0] & second[SUM_WIDTH-2:0]) | (first[SUM_WIDTH-2:0] & third[SUM_WIDTH-2:0]) | (second[SUM_WIDTH-2:0] & third[SUM_WIDTH-2:0]), 1'b0};
        end
        for (genvar rest = 0; rest < PREVIOUS % 3; rest++) begin : g_rest
          assign rows[2 * (PREVIOUS / 3) + rest] = g_tree[level-1].rows[3 * (PREVIOUS / 3) + rest];
        end
      end
    end

    logic [SUM_WIDTH-1:0] stage2_rows [4];

    always_ff @(posedge stage2_clk) begin
      stage2_rows <= g_tree[FIRST_LEVELS].rows;
    end

    // carry-save tree, last two levels
    logic [SUM_WIDTH-1:0] partial_sum;
    logic [SUM_WIDTH-1:0] partial_carry;
    logic [SUM_WIDTH-1:0] final_sum;
    logic [SUM_WIDTH-1:0] final_carry;

    assign partial_sum = stage2_rows[0] ^ stage2_rows[1] ^ stage2_rows[2];
    assign partial_carry = {(stage2_rows[0][SUM_WIDTH-2:0] & stage2_rows[1][SUM_WIDTH-2:0]) | (stage2_rows[0][SUM_WIDTH-2:0] & stage2_rows[2][SUM_WIDTH-2:0]) | (stage2_rows[1][SUM_WIDTH-2:0] & stage2_rows[2][SUM_WIDTH-2:0]), 1'b0};
    assign final_sum = partial_sum ^ partial_carry ^ stage2_rows[3];
    assign final_carry = {(partial_sum[SUM_WIDTH-2:0] & partial_carry[SUM_WIDTH-2:0]) | (partial_sum[SUM_WIDTH-2:0] & stage2_rows[3][SUM_WIDTH-2:0]) | (partial_carry[SUM_WIDTH-2:0] & stage2_rows[3][SUM_WIDTH-2:0]), 1'b0};

    // final adder, shift and saturation
    logic [17:0] shifted;
    logic [13:0] result;

    assign shifted = 18'(prefix_sum(final_sum, final_carry) >> 10);

    always_ff @(posedge stage3_clk) begin
      result <= (|shifted[17:14]) ? 14'h3FFF : shifted[13:0];
    end

  end

  assign blurred_pixels = {g_pixel[1].result, g_pixel[0].result};

endmodule
