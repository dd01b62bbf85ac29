// Backscatter background interpolated over the band's grid and added to the blurred pixels.
module epc_backscatter (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic         vertical_valid,
  input  logic [7:0]   vertical_row,
  input  logic [6:0]   vertical_beat,
  input  logic [7:0]   vertical_band,
  input  logic         vertical_bank,
  input  logic         blurred_valid,
  input  logic [27:0]  blurred_pixels,
  input  logic [7:0]   blurred_row,
  input  logic [6:0]   blurred_beat,
  input  logic [7:0]   blurred_band,
  input  logic         blurred_bank,
  input  logic         blurred_cut,
  output logic         backscatter_bank,
  input  logic [9:0]   backscatter_ratio,
  output logic         grid_start,
  output logic [7:0]   grid_start_band,
  output logic         grid_release,
  input  logic         grid_present,
  input  logic [191:0] grid_cells,
  output logic         exposure_valid,
  output logic [27:0]  exposure_pixels,
  output logic [7:0]   exposure_row,
  output logic [6:0]   exposure_beat,
  output logic [7:0]   exposure_band,
  output logic         exposure_bank,
  output logic         exposure_cut,
  output logic         backscatter_record_valid,
  output logic [63:0]  backscatter_record_data,
  input  logic         backscatter_record_ready,
  output logic         background_missing_seen
);

  localparam logic [3:0] NO_BACKGROUND = 4'd10;
  localparam int ADDER_WIDTH = 35;

  function automatic int rows_after(int rows, int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++) begin
      count = count / 3 * 2 + count % 3;
    end
    return count;
  endfunction

  // Sklansky prefix adder
  function automatic logic [ADDER_WIDTH-1:0] prefix_sum(input logic [ADDER_WIDTH-1:0] augend, input logic [ADDER_WIDTH-1:0] addend, input logic carry_in);
    logic [ADDER_WIDTH-1:0] half_sum;
    logic [ADDER_WIDTH-2:0] carry_generate;
    logic [ADDER_WIDTH-2:0] carry_propagate;
    half_sum = augend ^ addend;
    carry_generate = augend[ADDER_WIDTH-2:0] & addend[ADDER_WIDTH-2:0];
    carry_propagate = half_sum[ADDER_WIDTH-2:0];
    carry_generate[0] = carry_generate[0] | (carry_propagate[0] & carry_in);
    for (int level = 0; level < 6; level++) begin
      for (int position = 0; position < ADDER_WIDTH - 1; position++) begin
        if (((position >> level) & 1) == 1) begin
          carry_generate[position] = carry_generate[position] | (carry_propagate[position] & carry_generate[((position >> level) << level) - 1]);
          carry_propagate[position] = carry_propagate[position] & carry_propagate[((position >> level) << level) - 1];
        end
      end
    end
    return half_sum ^ {carry_generate, carry_in};
  endfunction

  // ROW TRIGGER

  // The row weights W(j) = RATIO * row_j + 2^13 and their steps D(j) = W(j + 1) - W(j) are computed
  // from the blur's input, which leads its output by at least six cycles. W(0) is then written one
  // cycle before the row's first beat can reach pixel stage A. Columns 0 to 2 are loaded at beat 0,
  // while the previous row's last beats use only W(3), and W(3) and D(2) follow at beat 64.
  logic       trigger;
  logic       trigger_clk;
  logic       row_first;
  logic       row_last;
  logic [1:0] row_cell;
  logic [5:0] row_fraction;
  logic [7:0] row_band;
  logic       row_bank;
  logic [7:0] row_offset;
  logic       row_low;
  logic       row_high;

  assign trigger = vertical_valid & (vertical_beat[5:0] == 6'd0);
  assign row_offset = vertical_row - 8'd32;
  assign row_low = vertical_row[7:5] == 3'd0;
  assign row_high = vertical_row[7:5] == 3'd7;

  epc_clock_gate u_trigger_gate (
    .clk         (clk),
    .enable      (trigger),
    .test_enable (test_enable),
    .gated_clk   (trigger_clk)
  );

  always_ff @(posedge trigger_clk) begin
    row_first <= vertical_row == 8'd0;
    row_last <= vertical_row == 8'd255;
    row_cell <= row_low ? 2'd0 : row_high ? 2'd3 : row_offset[7:6];
    row_fraction <= (row_low | row_high) ? 6'd0 : row_offset[5:0];
    row_band <= vertical_band;
    row_bank <= vertical_bank;
  end

  // The bank of the row in the weight pipeline selects the ratio.
  assign backscatter_bank = row_bank;
  assign grid_start = trigger & (vertical_row == 8'd0) & ~vertical_beat[6];
  assign grid_start_band = vertical_band;

  // WEIGHT SEQUENCER

  logic       sequence_active;
  logic [1:0] sequence_column;

  always_ff @(posedge clk) begin
    if (reset) begin
      sequence_active <= 1'b0;
      sequence_column <= '0;
      grid_release <= 1'b0;
    end else begin
      if (trigger) begin
        sequence_active <= 1'b1;
        sequence_column <= vertical_beat[6] ? 2'd3 : 2'd0;
      end else if (sequence_active) begin
        sequence_active <= ~sequence_column[1];
        sequence_column <= sequence_column + 2'd1;
      end
      grid_release <= sequence_active & (sequence_column == 2'd3) & row_last;
    end
  end

  // WEIGHT STEP 1: cell select

  logic        select_clk;
  logic        select_valid;
  logic [11:0] select_upper;
  logic [11:0] select_lower;
  logic [6:0]  select_upper_weight;
  logic [5:0]  select_lower_weight;
  logic [1:0]  select_column;
  logic [1:0]  lower_cell;
  logic [11:0] upper_cell_value;
  logic [11:0] lower_cell_value;

  assign lower_cell = (row_cell == 2'd3) ? 2'd3 : row_cell + 2'd1;
  assign upper_cell_value = grid_cells[12 * {row_cell, sequence_column} +: 12];
  assign lower_cell_value = grid_cells[12 * {lower_cell, sequence_column} +: 12];

  epc_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (sequence_active),
    .test_enable (test_enable),
    .gated_clk   (select_clk)
  );

  // A band without its grid gets a zero background.
  always_ff @(posedge select_clk) begin
    select_upper <= grid_present ? upper_cell_value : 12'd0;
    select_lower <= grid_present ? lower_cell_value : 12'd0;
    select_upper_weight <= 7'd64 - {1'b0, row_fraction};
    select_lower_weight <= row_fraction;
    select_column <= sequence_column;
  end

  // WEIGHT STEP 2: vertical interpolation, row_j = (64 - fy) b(ny, j) + fy b(ny + 1, j)

  localparam int ROW_WIDTH = 18;
  localparam int ROW_PRODUCTS = 13;
  localparam int ROW_LEVELS = 5;

  logic                 interpolate_clk;
  logic                 interpolate_valid;
  logic [ROW_WIDTH-1:0] interpolate_products [ROW_PRODUCTS];
  logic [ROW_WIDTH-1:0] interpolate_row;
  logic [ROW_WIDTH-1:0] row_value;
  logic [1:0]           interpolate_column;

  for (genvar position = 0; position < 7; position++) begin : g_upper_product
    assign interpolate_products[position] = select_upper_weight[position] ? (ROW_WIDTH'(select_upper) << position) : '0;
  end

  for (genvar position = 0; position < 6; position++) begin : g_lower_product
    assign interpolate_products[7 + position] = select_lower_weight[position] ? (ROW_WIDTH'(select_lower) << position) : '0;
  end

  for (genvar level = 0; level <= ROW_LEVELS; level++) begin : g_row_tree
    localparam int COUNT = rows_after(ROW_PRODUCTS, level);
    logic [ROW_WIDTH-1:0] rows [COUNT];
    if (level == 0) begin : g_leaves
      assign rows = interpolate_products;
    end else begin : g_compress
      localparam int PREVIOUS = rows_after(ROW_PRODUCTS, level - 1);
      for (genvar group = 0; group < PREVIOUS / 3; group++) begin : g_group
        logic [ROW_WIDTH-1:0] first;
        logic [ROW_WIDTH-1:0] second;
        logic [ROW_WIDTH-1:0] third;
        assign first = g_row_tree[level-1].rows[3 * group];
        assign second = g_row_tree[level-1].rows[3 * group + 1];
        assign third = g_row_tree[level-1].rows[3 * group + 2];
        assign rows[2 * group] = first ^ second ^ third;
        assign rows[2 * group + 1] = {(first[ROW_WIDTH-2:0] & second[ROW_WIDTH-2:0]) | (first[ROW_WIDTH-2:0] & third[ROW_WIDTH-2:0]) | (second[ROW_WIDTH-2:0] & third[ROW_WIDTH-2:0]), 1'b0};
      end
      for (genvar rest = 0; rest < PREVIOUS % 3; rest++) begin : g_rest
        assign rows[2 * (PREVIOUS / 3) + rest] = g_row_tree[level-1].rows[3 * (PREVIOUS / 3) + rest];
      end
    end
  end

  assign interpolate_row = ROW_WIDTH'(prefix_sum(ADDER_WIDTH'(g_row_tree[ROW_LEVELS].rows[0]), ADDER_WIDTH'(g_row_tree[ROW_LEVELS].rows[1]), 1'b0));

  epc_clock_gate u_interpolate_gate (
    .clk         (clk),
    .enable      (select_valid),
    .test_enable (test_enable),
    .gated_clk   (interpolate_clk)
  );

  always_ff @(posedge interpolate_clk) begin
    row_value <= interpolate_row;
    interpolate_column <= select_column;
  end

  // WEIGHT STEP 3: W(j) = RATIO * row_j + 2^13

  // Adding 2^13 here puts the 2^19 of the final rounding into 64 W(n) at no cost.
  localparam int WEIGHT_WIDTH = 28;
  localparam int WEIGHT_PRODUCTS = 11;
  localparam int WEIGHT_LEVELS = 5;

  logic [WEIGHT_WIDTH-1:0] weight_products [WEIGHT_PRODUCTS];
  logic [WEIGHT_WIDTH-1:0] weight_sum;
  logic [WEIGHT_WIDTH-1:0] weights [4];

  for (genvar position = 0; position < 10; position++) begin : g_weight_product
    assign weight_products[position] = backscatter_ratio[position] ? (WEIGHT_WIDTH'(row_value) << position) : '0;
  end

  assign weight_products[10] = WEIGHT_WIDTH'(8192);

  for (genvar level = 0; level <= WEIGHT_LEVELS; level++) begin : g_weight_tree
    localparam int COUNT = rows_after(WEIGHT_PRODUCTS, level);
    logic [WEIGHT_WIDTH-1:0] rows [COUNT];
    if (level == 0) begin : g_leaves
      assign rows = weight_products;
    end else begin : g_compress
      localparam int PREVIOUS = rows_after(WEIGHT_PRODUCTS, level - 1);
      for (genvar group = 0; group < PREVIOUS / 3; group++) begin : g_group
        logic [WEIGHT_WIDTH-1:0] first;
        logic [WEIGHT_WIDTH-1:0] second;
        logic [WEIGHT_WIDTH-1:0] third;
        assign first = g_weight_tree[level-1].rows[3 * group];
        assign second = g_weight_tree[level-1].rows[3 * group + 1];
        assign third = g_weight_tree[level-1].rows[3 * group + 2];
        assign rows[2 * group] = first ^ second ^ third;
        assign rows[2 * group + 1] = {(first[WEIGHT_WIDTH-2:0] & second[WEIGHT_WIDTH-2:0]) | (first[WEIGHT_WIDTH-2:0] & third[WEIGHT_WIDTH-2:0]) | (second[WEIGHT_WIDTH-2:0] & third[WEIGHT_WIDTH-2:0]), 1'b0};
      end
      for (genvar rest = 0; rest < PREVIOUS % 3; rest++) begin : g_rest
        assign rows[2 * (PREVIOUS / 3) + rest] = g_weight_tree[level-1].rows[3 * (PREVIOUS / 3) + rest];
      end
    end
  end

  logic                    product_clk;
  logic                    product_valid;
  logic [WEIGHT_WIDTH-1:0] product_sum;
  logic [WEIGHT_WIDTH-1:0] product_carry;
  logic [1:0]              product_column;

  epc_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (interpolate_valid),
    .test_enable (test_enable),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_sum <= g_weight_tree[WEIGHT_LEVELS].rows[0];
    product_carry <= g_weight_tree[WEIGHT_LEVELS].rows[1];
    product_column <= interpolate_column;
  end

  assign weight_sum = WEIGHT_WIDTH'(prefix_sum(ADDER_WIDTH'(product_sum), ADDER_WIDTH'(product_carry), 1'b0));

  for (genvar column = 0; column < 4; column++) begin : g_weight
    logic                    weight_clk;
    logic [WEIGHT_WIDTH-1:0] weight;

    epc_clock_gate u_weight_gate (
      .clk         (clk),
      .enable      (product_valid & (product_column == column)),
      .test_enable (test_enable),
      .gated_clk   (weight_clk)
    );

    always_ff @(posedge weight_clk) begin
      weight <= weight_sum;
    end

    assign weights[column] = weight;
  end

  // WEIGHT STEPS 4 AND 5: D(j - 1) = W(j) - W(j - 1), once W(j) has been written

  logic        operand_clk;
  logic        operand_valid;
  logic        difference_valid;
  logic [1:0]  difference_column;
  logic [1:0]  lower_column;
  logic [27:0] operand_upper;
  logic [27:0] operand_lower;
  logic [1:0]  operand_column;
  logic [28:0] difference_sum;
  logic [28:0] differences [4];

  assign lower_column = difference_column - 2'd1;

  epc_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (difference_valid),
    .test_enable (test_enable),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_upper <= weights[difference_column];
    operand_lower <= weights[lower_column];
    operand_column <= lower_column;
  end

  assign difference_sum = 29'(prefix_sum(ADDER_WIDTH'(operand_upper), {7'h7F, ~operand_lower}, 1'b1));

  for (genvar column = 0; column < 3; column++) begin : g_difference
    logic        difference_clk;
    logic [28:0] difference;

    epc_clock_gate u_difference_gate (
      .clk         (clk),
      .enable      (operand_valid & (operand_column == column)),
      .test_enable (test_enable),
      .gated_clk   (difference_clk)
    );

    always_ff @(posedge difference_clk) begin
      difference <= difference_sum;
    end

    assign differences[column] = difference;
  end

  assign differences[3] = '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      select_valid <= 1'b0;
      interpolate_valid <= 1'b0;
      product_valid <= 1'b0;
      difference_valid <= 1'b0;
      difference_column <= '0;
      operand_valid <= 1'b0;
    end else begin
      select_valid <= sequence_active;
      interpolate_valid <= select_valid;
      product_valid <= interpolate_valid;
      difference_valid <= product_valid & (product_column != 2'd0);
      difference_column <= product_column;
      operand_valid <= difference_valid;
    end
  end

  // MISSING GRID

  logic missing;
  logic record_clk;
  logic [7:0] record_band;

  assign missing = sequence_active & (sequence_column == 2'd0) & row_first & ~grid_present;

  always_ff @(posedge clk) begin
    if (reset) begin
      background_missing_seen <= 1'b0;
      backscatter_record_valid <= 1'b0;
    end else begin
      background_missing_seen <= missing;
      if (missing & ~backscatter_record_valid) begin
        backscatter_record_valid <= 1'b1;
      end else if (backscatter_record_ready) begin
        backscatter_record_valid <= 1'b0;
      end
    end
  end

  epc_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (missing & ~backscatter_record_valid),
    .test_enable (test_enable),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_band <= row_band;
  end

  assign backscatter_record_data = {NO_BACKGROUND, record_band, 52'd0};

  // PIXEL STAGE A: cell column and step along the row

  // Columns 2b and 2b + 1 of a beat always share one grid cell, because cell borders fall on even columns.
  logic        stage_a_clk;
  logic        stage_a_valid;
  logic        stage_a_load;
  logic [27:0] stage_a_base;
  logic [28:0] stage_a_delta;
  logic [27:0] stage_a_pixels;
  logic [7:0]  stage_a_row;
  logic [6:0]  stage_a_beat;
  logic [7:0]  stage_a_band;
  logic        stage_a_bank;
  logic        column_low;
  logic        column_high;
  logic [6:0]  column_offset;
  logic [1:0]  column_cell;
  logic [27:0] base_weight;

  assign column_low = blurred_beat[6:4] == 3'd0;
  assign column_high = blurred_beat[6:4] == 3'd7;
  assign column_offset = blurred_beat - 7'd16;
  assign column_cell = column_low ? 2'd0 : column_high ? 2'd3 : column_offset[6:5];
  assign base_weight = weights[column_cell];

  epc_clock_gate u_stage_a_gate (
    .clk         (clk),
    .enable      (blurred_valid),
    .test_enable (test_enable),
    .gated_clk   (stage_a_clk)
  );

  // Outside the cell centres the weight is flat, so the step is zero there.
  always_ff @(posedge stage_a_clk) begin
    stage_a_load <= column_low | column_high | (column_offset[4:0] == 5'd0);
    stage_a_base <= base_weight;
    stage_a_delta <= (column_low | column_high) ? 29'd0 : differences[column_offset[6:5]];
    stage_a_pixels <= blurred_pixels;
    stage_a_row <= blurred_row;
    stage_a_beat <= blurred_beat;
    stage_a_band <= blurred_band;
    stage_a_bank <= blurred_bank;
  end

  // PIXEL STAGE B: even column, A = 64 W(n) + fx D(n), stepped by 2 D(n) a beat

  logic        stage_b_clk;
  logic        stage_b_valid;
  logic [33:0] accumulator;
  logic [33:0] accumulator_step;
  logic [28:0] stage_b_delta;
  logic [27:0] stage_b_pixels;
  logic [7:0]  stage_b_row;
  logic [6:0]  stage_b_beat;
  logic [7:0]  stage_b_band;
  logic        stage_b_bank;

  assign accumulator_step = 34'(prefix_sum(ADDER_WIDTH'(accumulator), {{5{stage_a_delta[28]}}, stage_a_delta, 1'b0}, 1'b0));

  epc_clock_gate u_stage_b_gate (
    .clk         (clk),
    .enable      (stage_a_valid),
    .test_enable (test_enable),
    .gated_clk   (stage_b_clk)
  );

  // The step is taken from the previous beat of the same row, which is always in the same cell.
  always_ff @(posedge stage_b_clk) begin
    accumulator <= stage_a_load ? {stage_a_base, 6'd0} : accumulator_step;
    stage_b_delta <= stage_a_delta;
    stage_b_pixels <= stage_a_pixels;
    stage_b_row <= stage_a_row;
    stage_b_beat <= stage_a_beat;
    stage_b_band <= stage_a_band;
    stage_b_bank <= stage_a_bank;
  end

  // PIXEL STAGE C: odd column, rounding and saturating add

  logic        stage_c_clk;
  logic [14:0] even_total;
  logic [ADDER_WIDTH-1:0] odd_first;
  logic [ADDER_WIDTH-1:0] odd_second;
  logic [ADDER_WIDTH-1:0] odd_third;
  logic [ADDER_WIDTH-1:0] odd_sum;
  logic [ADDER_WIDTH-1:0] odd_carry;
  logic [14:0] odd_total;

  assign even_total = 15'(prefix_sum(ADDER_WIDTH'(accumulator[33:20]), ADDER_WIDTH'(stage_b_pixels[13:0]), 1'b0));

  assign odd_first = {1'b0, accumulator};
  assign odd_second = {{6{stage_b_delta[28]}}, stage_b_delta};
  assign odd_third = {1'b0, stage_b_pixels[27:14], 20'd0};
  assign odd_sum = odd_first ^ odd_second ^ odd_third;
  assign odd_carry = {(odd_first[ADDER_WIDTH-2:0] & odd_second[ADDER_WIDTH-2:0]) | (odd_first[ADDER_WIDTH-2:0] & odd_third[ADDER_WIDTH-2:0]) | (odd_second[ADDER_WIDTH-2:0] & odd_third[ADDER_WIDTH-2:0]), 1'b0};
  assign odd_total = 15'(prefix_sum(odd_sum, odd_carry, 1'b0) >> 20);

  epc_clock_gate u_stage_c_gate (
    .clk         (clk),
    .enable      (stage_b_valid),
    .test_enable (test_enable),
    .gated_clk   (stage_c_clk)
  );

  always_ff @(posedge stage_c_clk) begin
    exposure_pixels[13:0] <= even_total[14] ? 14'h3FFF : even_total[13:0];
    exposure_pixels[27:14] <= odd_total[14] ? 14'h3FFF : odd_total[13:0];
    exposure_row <= stage_b_row;
    exposure_beat <= stage_b_beat;
    exposure_band <= stage_b_band;
    exposure_bank <= stage_b_bank;
  end

  // The cut mark keeps its place behind the band's last beat.
  logic stage_a_cut;
  logic stage_b_cut;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_a_valid <= 1'b0;
      stage_b_valid <= 1'b0;
      exposure_valid <= 1'b0;
      stage_a_cut <= 1'b0;
      stage_b_cut <= 1'b0;
      exposure_cut <= 1'b0;
    end else begin
      stage_a_valid <= blurred_valid;
      stage_b_valid <= stage_a_valid;
      exposure_valid <= stage_b_valid;
      stage_a_cut <= blurred_cut;
      stage_b_cut <= stage_a_cut;
      exposure_cut <= stage_b_cut;
    end
  end

endmodule
