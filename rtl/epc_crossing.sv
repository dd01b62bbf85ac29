// Threshold, row and column crossings to 1/16 pixel, and the previous-row store.
module epc_crossing (
  input  logic             clk,
  input  logic             reset,
  input  logic             test_enable,

  input  logic             backend_valid,
  output logic             backend_ready,
  input  logic [27:0]      backend_pixels,
  input  logic             backend_band_start,
  input  logic             backend_bank,
  input  logic [7:0]       backend_row,
  input  logic [6:0]       backend_beat,
  input  logic             backend_empty,

  output logic             tracer_bank,
  input  logic [13:0]      tracer_threshold,

  output logic [3:0]       lane_write,
  output logic [3:0][39:0] lane_entry,
  input  logic [3:0][3:0]  lane_space,

  output logic             pipeline_advance,
  input  logic             tracer_hold,
  output logic [5:0]       lookup_label,
  output logic             pair_valid,
  output logic [7:0]       pair_row,
  output logic [6:0]       pair_beat,
  output logic             pair_band_start,
  output logic [1:0]       pair_foreground,
  output logic [1:0]       pair_upper_labelled,
  input  logic [11:0]      pixel_labels,
  input  logic [1:0]       pixel_labelled,
  input  logic [5:0]       upper_root
);

  // One restoring division step: quotient bit and remainder.
  function automatic logic [14:0] divide_step(input logic [13:0] remainder, input logic [13:0] denominator);
    logic [14:0] shifted;
    logic [13:0] difference;
    shifted = {remainder, 1'b0};
    difference = 14'(shifted - {1'b0, denominator});
    return (shifted >= {1'b0, denominator}) ? {1'b1, difference} : {1'b0, shifted[13:0]};
  endfunction

  // INPUT SKID

  logic        skid_valid;
  logic [45:0] skid_data;
  logic        skid_clk;
  logic        input_ready;
  logic        input_taken;
  logic        input_valid;
  logic [45:0] input_data;
  logic [45:0] backend_data;

  assign backend_ready = input_ready;
  assign input_taken = backend_valid & input_ready;
  assign input_valid = skid_valid | input_taken;
  assign backend_data = {backend_empty, backend_row, backend_beat, backend_band_start, backend_bank, backend_pixels};
  assign input_data = skid_valid ? skid_data : backend_data;

  // The ready output is a flop, so a pair that arrives in a stalled cycle waits in the skid.
  always_ff @(posedge clk) begin
    if (reset) begin
      skid_valid <= 1'b0;
      input_ready <= 1'b0;
    end else begin
      skid_valid <= input_valid & ~pipeline_advance;
      input_ready <= ~(input_valid & ~pipeline_advance);
    end
  end

  epc_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (input_taken & ~pipeline_advance),
    .test_enable (test_enable),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= backend_data;
  end

  // STAGE A: POSITION, THRESHOLD, PREVIOUS-ROW READ

  logic        a_valid;
  logic [27:0] a_pixels;
  logic [7:0]  a_row;
  logic [6:0]  a_beat;
  logic        a_band_start;
  logic        a_bank;
  logic        a_empty;
  logic        a_clk;
  logic        band_bank;
  logic [6:0]  input_beat;
  logic        a_window;
  logic        a_upper_window;
  logic [1:0]  a_foreground;
  logic        previous_read;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] previous_word;       // bits 63:44 are spare
  /* verilator lint_on UNUSEDSIGNAL */
  logic        previous_write;
  logic [63:0] previous_write_data;
  logic [6:0]  previous_write_address;

  assign input_beat = input_data[36:30];

  always_ff @(posedge clk) begin
    if (reset) begin
      a_valid <= 1'b0;
      band_bank <= 1'b0;
    end else if (pipeline_advance) begin
      a_valid <= input_valid;
      if (input_valid && input_data[29]) begin
        band_bank <= input_data[28];
      end
    end
  end

  epc_clock_gate u_a_gate (
    .clk         (clk),
    .enable      (pipeline_advance & input_valid),
    .test_enable (test_enable),
    .gated_clk   (a_clk)
  );

  always_ff @(posedge a_clk) begin
    a_pixels <= input_data[27:0];
    a_band_start <= input_data[29];
    a_bank <= input_data[28];
    a_beat <= input_beat;
    a_row <= input_data[44:37];
    a_empty <= input_data[45];
  end

  assign tracer_bank = band_bank;

  // An empty pair stands for a skipped position, so it takes part in no crossing.
  assign a_window = ~a_empty & (a_row >= 8'd4) & (a_row <= 8'd251) & (a_beat >= 7'd2) & (a_beat <= 7'd125);
  assign a_upper_window = a_window & (a_row >= 8'd5);
  assign a_foreground[0] = a_window & (a_pixels[13:0] >= tracer_threshold);
  assign a_foreground[1] = a_window & (a_pixels[27:14] >= tracer_threshold);

  // Row r + 1 reads a column pair 128 pairs after row r wrote it, so a read never meets a write of its word.
  assign previous_read = pipeline_advance & input_valid;

  epc_sram_2p_128x64 u_previous_row (
    .clk           (clk),
    .read_enable   (previous_read),
    .read_address  (input_beat),
    .read_data     (previous_word),
    .write_enable  (previous_write),
    .write_address (previous_write_address),
    .write_data    (previous_write_data)
  );

  // STAGE B: UPPER NEIGHBOURS

  logic        b_valid;
  logic [27:0] b_pixels;
  logic [7:0]  b_row;
  logic [6:0]  b_beat;
  logic        b_band_start;
  logic        b_bank;
  logic [1:0]  b_foreground;
  logic        b_window;
  logic        b_upper_window;
  logic [27:0] b_upper_pixels;
  logic [1:0]  b_upper_foreground;
  logic [1:0]  b_upper_labelled;
  logic [11:0] b_upper_labels;
  logic        b_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      b_valid <= 1'b0;
    end else if (pipeline_advance) begin
      b_valid <= a_valid;
    end
  end

  epc_clock_gate u_b_gate (
    .clk         (clk),
    .enable      (pipeline_advance & a_valid),
    .test_enable (test_enable),
    .gated_clk   (b_clk)
  );

  // Rows 0 to 4 mask the stored word, which holds the last band's row or nothing after a reset.
  always_ff @(posedge b_clk) begin
    b_pixels <= a_pixels;
    b_row <= a_row;
    b_beat <= a_beat;
    b_band_start <= a_band_start;
    b_bank <= a_bank;
    b_foreground <= a_foreground;
    b_window <= a_window;
    b_upper_window <= a_upper_window;
    b_upper_pixels <= previous_word[27:0];
    b_upper_foreground <= previous_word[29:28] & {2{a_upper_window}};
    b_upper_labelled <= previous_word[31:30] & {2{a_upper_window}};
    b_upper_labels <= previous_word[43:32];
  end

  // Two labelled upper pixels of one pair belong to one feature, so one lookup serves both.
  assign lookup_label = b_upper_labelled[0] ? b_upper_labels[5:0] : b_upper_labels[11:6];

  // STAGE C: LABELS, NUMERATORS AND DENOMINATORS

  logic             c_valid;
  logic [27:0]      c_pixels;
  logic [7:0]       c_row;
  logic [6:0]       c_beat;
  logic             c_band_start;
  logic             c_bank;
  logic [1:0]       c_foreground;
  logic             c_window;
  logic             c_upper_window;
  logic [27:0]      c_upper_pixels;
  logic [1:0]       c_upper_foreground;
  logic [1:0]       c_upper_labelled;
  logic             c_clk;
  logic [13:0]      left_value;       // odd pixel of the pair before
  logic             left_foreground;
  logic [3:0]       c_crossing;
  logic [3:0][13:0] c_first_value;
  logic [3:0][13:0] c_second_value;
  logic [3:0]       c_first_foreground;
  logic [3:0][13:0] c_numerator;
  logic [3:0][13:0] c_denominator;

  always_ff @(posedge clk) begin
    if (reset) begin
      c_valid <= 1'b0;
    end else if (pipeline_advance) begin
      c_valid <= b_valid;
    end
  end

  epc_clock_gate u_c_gate (
    .clk         (clk),
    .enable      (pipeline_advance & b_valid),
    .test_enable (test_enable),
    .gated_clk   (c_clk)
  );

  always_ff @(posedge c_clk) begin
    c_pixels <= b_pixels;
    c_row <= b_row;
    c_beat <= b_beat;
    c_band_start <= b_band_start;
    c_bank <= b_bank;
    c_foreground <= b_foreground;
    c_window <= b_window;
    c_upper_window <= b_upper_window;
    c_upper_pixels <= b_upper_pixels;
    c_upper_foreground <= b_upper_foreground;
    c_upper_labelled <= b_upper_labelled;
  end

  assign pair_valid = c_valid;
  assign pair_row = c_row;
  assign pair_beat = c_beat;
  assign pair_band_start = c_band_start;
  assign pair_foreground = c_foreground;
  assign pair_upper_labelled = c_upper_labelled;

  // Lane 0 and lane 1 take row crossings, lanes 2 and 3 column crossings.
  assign c_crossing[0] = c_window & (c_foreground[0] ^ c_foreground[1]);
  assign c_crossing[1] = c_window & (c_beat >= 7'd3) & (left_foreground ^ c_foreground[0]);
  assign c_crossing[2] = c_upper_window & (c_upper_foreground[0] ^ c_foreground[0]);
  assign c_crossing[3] = c_upper_window & (c_upper_foreground[1] ^ c_foreground[1]);

  assign c_first_value[0] = c_pixels[13:0];
  assign c_second_value[0] = c_pixels[27:14];
  assign c_first_foreground[0] = c_foreground[0];
  assign c_first_value[1] = left_value;
  assign c_second_value[1] = c_pixels[13:0];
  assign c_first_foreground[1] = left_foreground;
  assign c_first_value[2] = c_upper_pixels[13:0];
  assign c_second_value[2] = c_pixels[13:0];
  assign c_first_foreground[2] = c_upper_foreground[0];
  assign c_first_value[3] = c_upper_pixels[27:14];
  assign c_second_value[3] = c_pixels[27:14];
  assign c_first_foreground[3] = c_upper_foreground[1];

  // Both differences are taken in the direction that keeps them positive.
  for (genvar lane = 0; lane < 4; lane++) begin : g_difference
    assign c_numerator[lane] = c_first_foreground[lane] ? c_first_value[lane] - tracer_threshold : tracer_threshold - c_first_value[lane];
    assign c_denominator[lane] = c_first_foreground[lane] ? c_first_value[lane] - c_second_value[lane] : c_second_value[lane] - c_first_value[lane];
  end

  // STAGE D: LABEL SELECTION, ROW STORE, QUOTIENT BITS 4 AND 3

  logic             d_valid;
  logic [27:0]      d_pixels;
  logic [7:0]       d_row;
  logic [6:0]       d_beat;
  logic             d_bank;
  logic [1:0]       d_foreground;
  logic [1:0]       d_upper_foreground;
  logic [1:0]       d_upper_labelled;
  logic             d_left_foreground;
  logic [3:0]       d_crossing;
  logic [3:0][13:0] d_numerator;
  logic [3:0][13:0] d_denominator;
  logic             d_clk;
  logic [6:0]       left_label;
  logic [3:0][6:0]  d_label;
  logic [3:0]       d_whole;
  logic [3:0][14:0] d_step_3;
  logic [3:0][13:0] d_remainder;
  logic [3:0][1:0]  d_quotient;

  always_ff @(posedge clk) begin
    if (reset) begin
      d_valid <= 1'b0;
    end else if (pipeline_advance) begin
      d_valid <= c_valid;
    end
  end

  epc_clock_gate u_d_gate (
    .clk         (clk),
    .enable      (pipeline_advance & c_valid),
    .test_enable (test_enable),
    .gated_clk   (d_clk)
  );

  always_ff @(posedge d_clk) begin
    d_pixels <= c_pixels;
    d_row <= c_row;
    d_beat <= c_beat;
    d_bank <= c_bank;
    d_foreground <= c_foreground;
    d_upper_foreground <= c_upper_foreground;
    d_upper_labelled <= c_upper_labelled;
    d_left_foreground <= left_foreground;
    d_crossing <= c_crossing;
    d_numerator <= c_numerator;
    d_denominator <= c_denominator;
    left_value <= c_pixels[27:14];
    left_foreground <= c_foreground[1];
  end

  // A crossing carries the label of its foreground pixel, an upper one as its root.
  assign d_label[0] = d_foreground[0] ? {pixel_labelled[0], pixel_labels[5:0]} : {pixel_labelled[1], pixel_labels[11:6]};
  assign d_label[1] = d_left_foreground ? left_label : {pixel_labelled[0], pixel_labels[5:0]};
  assign d_label[2] = d_upper_foreground[0] ? {d_upper_labelled[0], upper_root} : {pixel_labelled[0], pixel_labels[5:0]};
  assign d_label[3] = d_upper_foreground[1] ? {d_upper_labelled[1], upper_root} : {pixel_labelled[1], pixel_labels[11:6]};

  assign previous_write = pipeline_advance & d_valid;
  assign previous_write_address = d_beat;
  assign previous_write_data = {20'd0, pixel_labels, pixel_labelled, d_foreground, d_pixels};

  // The numerator never exceeds the denominator, so quotient bit 4 is set only when they are equal.
  for (genvar lane = 0; lane < 4; lane++) begin : g_quotient_high
    assign d_whole[lane] = d_numerator[lane] == d_denominator[lane];
    assign d_step_3[lane] = divide_step(d_whole[lane] ? 14'd0 : d_numerator[lane], d_denominator[lane]);
    assign d_remainder[lane] = d_step_3[lane][13:0];
    assign d_quotient[lane] = {d_whole[lane], d_step_3[lane][14]};
  end

  // STAGE E: QUOTIENT BIT 2

  logic             e_valid;
  logic [7:0]       e_row;
  logic [6:0]       e_beat;
  logic             e_bank;
  logic [3:0]       e_crossing;
  logic [3:0][6:0]  e_label;
  logic [3:0][13:0] e_denominator;
  logic [3:0][13:0] e_remainder;
  logic [3:0][1:0]  e_quotient;
  logic             e_clk;
  logic [3:0][14:0] e_step_2;
  logic [3:0][13:0] e_remainder_next;
  logic [3:0][2:0]  e_quotient_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      e_valid <= 1'b0;
    end else if (pipeline_advance) begin
      e_valid <= d_valid;
    end
  end

  epc_clock_gate u_e_gate (
    .clk         (clk),
    .enable      (pipeline_advance & d_valid),
    .test_enable (test_enable),
    .gated_clk   (e_clk)
  );

  always_ff @(posedge e_clk) begin
    e_row <= d_row;
    e_beat <= d_beat;
    e_bank <= d_bank;
    e_crossing <= d_crossing;
    e_label <= d_label;
    e_denominator <= d_denominator;
    left_label <= {pixel_labelled[1], pixel_labels[11:6]};
    e_remainder <= d_remainder;
    e_quotient <= d_quotient;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_quotient_2
    assign e_step_2[lane] = divide_step(e_remainder[lane], e_denominator[lane]);
    assign e_remainder_next[lane] = e_step_2[lane][13:0];
    assign e_quotient_next[lane] = {e_quotient[lane], e_step_2[lane][14]};
  end

  // STAGE F: QUOTIENT BIT 1

  logic             f_valid;
  logic [7:0]       f_row;
  logic [6:0]       f_beat;
  logic             f_bank;
  logic [3:0]       f_crossing;
  logic [3:0][6:0]  f_label;
  logic [3:0][13:0] f_denominator;
  logic [3:0][13:0] f_remainder;
  logic [3:0][2:0]  f_quotient;
  logic             f_clk;
  logic [3:0][14:0] f_step_1;
  logic [3:0][13:0] f_remainder_next;
  logic [3:0][3:0]  f_quotient_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      f_valid <= 1'b0;
    end else if (pipeline_advance) begin
      f_valid <= e_valid;
    end
  end

  epc_clock_gate u_f_gate (
    .clk         (clk),
    .enable      (pipeline_advance & e_valid),
    .test_enable (test_enable),
    .gated_clk   (f_clk)
  );

  always_ff @(posedge f_clk) begin
    f_row <= e_row;
    f_beat <= e_beat;
    f_bank <= e_bank;
    f_crossing <= e_crossing;
    f_label <= e_label;
    f_denominator <= e_denominator;
    f_remainder <= e_remainder_next;
    f_quotient <= e_quotient_next;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_quotient_1
    assign f_step_1[lane] = divide_step(f_remainder[lane], f_denominator[lane]);
    assign f_remainder_next[lane] = f_step_1[lane][13:0];
    assign f_quotient_next[lane] = {f_quotient[lane], f_step_1[lane][14]};
  end

  // STAGE G: QUOTIENT BIT 0, POSITIONS, LANE SPACE

  logic             g_valid;
  logic [7:0]       g_row;
  logic [6:0]       g_beat;
  logic             g_bank;
  logic [3:0]       g_crossing;
  logic [3:0][6:0]  g_label;
  logic [3:0][13:0] g_denominator;
  logic [3:0][13:0] g_remainder;
  logic [3:0][3:0]  g_quotient;
  logic             g_clk;
  logic [3:0][14:0] g_step_0;
  logic [3:0][4:0]  g_fraction;
  logic [3:0][11:0] g_position;
  logic [3:0][7:0]  g_column;
  logic [7:0]       g_row_above;
  logic [6:0]       g_beat_before;
  logic             g_token;
  logic [3:0]       g_write;
  logic [3:0][39:0] g_entry;
  logic [3:0]       lane_has_space;
  logic             lane_blocked;
  logic             lane_entry_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      g_valid <= 1'b0;
    end else if (pipeline_advance) begin
      g_valid <= f_valid;
    end
  end

  epc_clock_gate u_g_gate (
    .clk         (clk),
    .enable      (pipeline_advance & f_valid),
    .test_enable (test_enable),
    .gated_clk   (g_clk)
  );

  always_ff @(posedge g_clk) begin
    g_row <= f_row;
    g_beat <= f_beat;
    g_bank <= f_bank;
    g_crossing <= f_crossing;
    g_label <= f_label;
    g_denominator <= f_denominator;
    g_remainder <= f_remainder_next;
    g_quotient <= f_quotient_next;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_quotient_0
    assign g_step_0[lane] = divide_step(g_remainder[lane], g_denominator[lane]);
    assign g_fraction[lane] = {g_quotient[lane], g_step_0[lane][14]};
  end

  // A fraction of 16 carries into the pixel index.
  assign g_row_above = g_row - 8'd1;
  assign g_beat_before = g_beat - 7'd1;
  assign g_position[0] = {g_beat, g_fraction[0]};
  assign g_position[1] = g_fraction[1][4] ? {g_beat, 5'd0} : {g_beat_before, 1'b1, g_fraction[1][3:0]};
  assign g_position[2] = {g_fraction[2][4] ? g_row : g_row_above, g_fraction[2][3:0]};
  assign g_position[3] = {g_fraction[3][4] ? g_row : g_row_above, g_fraction[3][3:0]};
  assign g_column[0] = {g_beat, 1'b0};
  assign g_column[1] = {g_beat_before, 1'b1};
  assign g_column[2] = {g_beat, 1'b0};
  assign g_column[3] = {g_beat, 1'b1};

  // The last pair of a row holds no crossing and carries the row-end token.
  assign g_token = g_valid & (&g_beat);

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign g_write[lane] = (g_valid & g_crossing[lane]) | g_token;
    assign g_entry[lane] = g_token ? {1'b1, g_bank, 7'd0, 8'd0, g_row, 15'd0} : {1'b0, g_bank, g_label[lane], g_column[lane], g_row, 3'd0, g_position[lane]};
    assign lane_has_space[lane] = lane_space[lane] > {3'd0, lane_write[lane]};
  end

  // LANE WRITE AND STALL

  // The space count does not yet show the write in flight, so one slot is held back for it.
  assign lane_blocked = |(g_write & ~lane_has_space);
  assign pipeline_advance = ~lane_blocked & ~tracer_hold;

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_write <= 4'd0;
    end else begin
      lane_write <= g_write & {4{pipeline_advance}};
    end
  end

  epc_clock_gate u_lane_entry_gate (
    .clk         (clk),
    .enable      (pipeline_advance & (|g_write)),
    .test_enable (test_enable),
    .gated_clk   (lane_entry_clk)
  );

  always_ff @(posedge lane_entry_clk) begin
    lane_entry <= g_entry;
  end

endmodule
