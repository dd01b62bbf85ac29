// Vertical pass of the symmetric 9-tap blur, two columns per beat.
module epc_vertical_blur (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,

  input  logic         window_valid,
  input  logic [143:0] window_doses,
  input  logic [7:0]   window_row,
  input  logic [6:0]   window_beat,
  input  logic [7:0]   window_band,
  input  logic         window_bank,
  input  logic         window_cut,

  output logic         vertical_coeff_bank,
  input  logic [59:0]  vertical_coeff,

  output logic         vertical_valid,
  output logic [23:0]  vertical_pixels,
  output logic [7:0]   vertical_row,
  output logic [6:0]   vertical_beat,
  output logic [7:0]   vertical_band,
  output logic         vertical_bank,
  output logic         vertical_cut
);

  localparam int TREE_LEVELS = 6;   // 25 rows to 3, the last level sits before the final adder

  // Each level of full adders turns three rows into two. The rows that are
  // left over pass to the next level.
  function automatic int rows_at(input int level);
    int rows;
    rows = 25;
    for (int index = 0; index < level; index++) begin
      rows = 2 * (rows / 3) + rows % 3;
    end
    return rows;
  endfunction

  function automatic logic [13:0] multiple(input logic [1:0] digit, input logic [11:0] coeff, input logic [13:0] triple);
    case (digit)
      2'd1: return {2'd0, coeff};
      2'd2: return {1'b0, coeff, 1'b0};
      2'd3: return triple;
      default: return 14'd0;
    endcase
  endfunction

  function automatic logic [23:0] majority(input logic [23:0] a, input logic [23:0] b, input logic [23:0] c);
    return (a & b) | (a & c) | (b & c);
  endfunction

  assign vertical_coeff_bank = window_bank;

  // SYMMETRIC PAIRS AND COEFFICIENT MULTIPLES

  logic [1:0][7:0] center;
  logic [1:0][3:0][8:0] pairs;
  logic [4:0][11:0] coeff;
  logic [4:0][13:0] triple;

  for (genvar pixel = 0; pixel < 2; pixel++) begin : g_pairs
    assign center[pixel] = window_doses[16 * 4 + 8 * pixel +: 8];
    for (genvar offset = 1; offset <= 4; offset++) begin : g_offset
      assign pairs[pixel][offset - 1] = {1'b0, window_doses[16 * (4 - offset) + 8 * pixel +: 8]} + {1'b0, window_doses[16 * (4 + offset) + 8 * pixel +: 8]};
    end
  end

  for (genvar offset = 0; offset <= 4; offset++) begin : g_coeff
    assign coeff[offset] = vertical_coeff[12 * offset +: 12];
    assign triple[offset] = {2'd0, coeff[offset]} + {1'b0, coeff[offset], 1'b0};
  end

  // PAIR STAGE

  // The coefficients travel with every beat, because the last beats of one
  // band and the first of the next can name different banks.
  logic pair_valid;
  logic pair_cut;
  logic pair_clock;
  logic [1:0][7:0] pair_center;
  logic [1:0][3:0][8:0] pair_sums;
  logic [4:0][11:0] pair_coeff;
  logic [4:0][13:0] pair_triple;
  logic [7:0] pair_row;
  logic [6:0] pair_beat;
  logic [7:0] pair_band;
  logic pair_bank;

  epc_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (window_valid),
    .test_enable (test_enable),
    .gated_clk   (pair_clock)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      pair_valid <= 1'b0;
      pair_cut <= 1'b0;
    end else begin
      pair_valid <= window_valid;
      pair_cut <= window_cut;
    end
  end

  always_ff @(posedge pair_clock) begin
    pair_center <= center;
    pair_sums <= pairs;
    pair_coeff <= coeff;
    pair_triple <= triple;
    pair_row <= window_row;
    pair_beat <= window_beat;
    pair_band <= window_band;
    pair_bank <= window_bank;
  end

  // RADIX-4 PARTIAL PRODUCTS AND CARRY-SAVE TREE

  // Each two-bit digit of an operand selects 0, c, 2c or 3c, so every product
  // takes one row per digit. The dose at offset 0 has only four digits, and
  // its fifth row carries the rounding constant 128.
  logic [1:0][4:0][9:0] operand;
  logic [1:0][2:0][23:0] tree_rows;

  for (genvar pixel = 0; pixel < 2; pixel++) begin : g_tree
    assign operand[pixel][0] = {2'd0, pair_center[pixel]};
    for (genvar offset = 1; offset <= 4; offset++) begin : g_operand
      assign operand[pixel][offset] = {1'b0, pair_sums[pixel][offset - 1]};
    end

    for (genvar level = 0; level <= TREE_LEVELS; level++) begin : g_level
      logic [23:0] rows [rows_at(level)];

      if (level == 0) begin : g_partial
        for (genvar offset = 0; offset <= 4; offset++) begin : g_offset
          for (genvar digit = 0; digit < 5; digit++) begin : g_digit
            if (offset == 0 && digit == 4) begin : g_round
              assign rows[4] = 24'd128;
            end else begin : g_multiple
              assign rows[5 * offset + digit] = 24'(multiple(operand[pixel][offset][2 * digit +: 2], pair_coeff[offset], pair_triple[offset])) << (2 * digit);
            end
          end
        end
      end else begin : g_compress
        localparam int GROUPS = rows_at(level - 1) / 3;
        localparam int REST = rows_at(level - 1) % 3;
        for (genvar group = 0; group < GROUPS; group++) begin : g_group
          assign rows[2 * group] = g_level[level - 1].rows[3 * group] ^ g_level[level - 1].rows[3 * group + 1] ^ g_level[level - 1].rows[3 * group + 2];
          assign rows[2 * group + 1] = majority(g_level[level - 1].rows[3 * group], g_level[level - 1].rows[3 * group + 1], g_level[level - 1].rows[3 * group + 2]) << 1;
        end
        for (genvar rest = 0; rest < REST; rest++) begin : g_rest
          assign rows[2 * GROUPS + rest] = g_level[level - 1].rows[3 * GROUPS + rest];
        end
      end
    end

    for (genvar row = 0; row < 3; row++) begin : g_row
      assign tree_rows[pixel][row] = g_level[TREE_LEVELS].rows[row];
    end
  end

  // SUM STAGE

  logic sum_valid;
  logic sum_cut;
  logic sum_clock;
  logic [1:0][2:0][23:0] sum_rows;
  logic [7:0] sum_row;
  logic [6:0] sum_beat;
  logic [7:0] sum_band;
  logic sum_bank;

  epc_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (pair_valid),
    .test_enable (test_enable),
    .gated_clk   (sum_clock)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      sum_valid <= 1'b0;
      sum_cut <= 1'b0;
    end else begin
      sum_valid <= pair_valid;
      sum_cut <= pair_cut;
    end
  end

  always_ff @(posedge sum_clock) begin
    sum_rows <= tree_rows;
    sum_row <= pair_row;
    sum_beat <= pair_beat;
    sum_band <= pair_band;
    sum_bank <= pair_bank;
  end

  // LAST COMPRESSION, FINAL ADD, ROUND AND SATURATE

  logic [1:0][11:0] blurred;

  for (genvar pixel = 0; pixel < 2; pixel++) begin : g_blurred
    logic [23:0] last_sum;
    logic [23:0] last_carry;
    logic [15:0] rounded;

    assign last_sum = sum_rows[pixel][0] ^ sum_rows[pixel][1] ^ sum_rows[pixel][2];
    assign last_carry = majority(sum_rows[pixel][0], sum_rows[pixel][1], sum_rows[pixel][2]) << 1;
    assign rounded = 16'((last_sum + last_carry) >> 8);
    assign blurred[pixel] = (rounded[15:12] != 4'd0) ? 12'hFFF : rounded[11:0];
  end

  // OUTPUT STAGE

  logic output_clock;

  epc_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (sum_valid),
    .test_enable (test_enable),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      vertical_valid <= 1'b0;
      vertical_cut <= 1'b0;
    end else begin
      vertical_valid <= sum_valid;
      vertical_cut <= sum_cut;
    end
  end

  always_ff @(posedge output_clock) begin
    vertical_pixels <= blurred;
    vertical_row <= sum_row;
    vertical_beat <= sum_beat;
    vertical_band <= sum_band;
    vertical_bank <= sum_bank;
  end

endmodule
