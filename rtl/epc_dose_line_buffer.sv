// Eight dose rows in two register-file macros, with band-edge masking.
module epc_dose_line_buffer (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,

  input  logic         dose_valid,
  input  logic [15:0]  dose_pixels,
  input  logic         dose_flush,
  input  logic [7:0]   dose_row,
  input  logic [6:0]   dose_beat,
  input  logic [7:0]   dose_band,
  input  logic         dose_bank,

  output logic         window_valid,
  output logic [143:0] window_doses,   // row o - 4 + i in bits 16i + 15 : 16i
  output logic [7:0]   window_row,
  output logic [6:0]   window_beat,
  output logic [7:0]   window_band,
  output logic         window_bank,
  output logic         window_cut      // the band of the last beat sent, this one included, has ended
);

  // CURRENT BEAT

  logic current_valid;
  logic current_clock;
  logic [15:0] current_pixels;
  logic current_flush;
  logic [7:0] current_row;
  logic [6:0] current_beat;
  logic [7:0] current_band;
  logic current_bank;

  epc_clock_gate u_current_gate (
    .clk         (clk),
    .enable      (dose_valid),
    .test_enable (test_enable),
    .gated_clk   (current_clock)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      current_valid <= 1'b0;
    end else begin
      current_valid <= dose_valid;
    end
  end

  always_ff @(posedge current_clock) begin
    current_pixels <= dose_pixels;
    current_flush <= dose_flush;
    current_row <= dose_row;
    current_beat <= dose_beat;
    current_band <= dose_band;
    current_bank <= dose_bank;
  end

  // ROW MACROS

  // Word c of u_dose_a holds rows r-1 to r-4 of column pair c, newest in the
  // low half-word, and u_dose_b rows r-5 to r-8. The word read for a beat is
  // written back shifted by one row in the next cycle. Only a band restarted
  // in the beat after a beat 0 reads a word before its write lands, and every
  // tap that it takes from that word is masked.
  logic [63:0] recent_rows;
  logic [63:0] older_rows;

  epc_sram_2p_128x64 u_dose_a (
    .clk           (clk),
    .read_enable   (dose_valid),
    .read_address  (dose_beat),
    .read_data     (recent_rows),
    .write_enable  (current_valid),
    .write_address (current_beat),
    .write_data    ({recent_rows[47:0], current_pixels})
  );

  epc_sram_2p_128x64 u_dose_b (
    .clk           (clk),
    .read_enable   (dose_valid),
    .read_address  (dose_beat),
    .read_data     (older_rows),
    .write_enable  (current_valid),
    .write_address (current_beat),
    .write_data    ({older_rows[47:0], recent_rows[63:48]})
  );

  // BAND TAIL

  // Rows 252 to 255 of a band come out with the first four rows that follow
  // it, which are either the next band's rows 0 to 3 or the flush rows. A band
  // start that does not follow a band end directly drops the tail.
  logic tail_valid;
  logic after_band_end;
  logic [7:0] tail_band;
  logic tail_bank;
  logic tail_clock;
  logic band_end;
  logic band_first;
  logic tail_live;
  logic early_row;
  logic produce;
  logic opening;
  logic [7:0] opening_band;
  logic opening_bank;
  logic opening_clock;
  logic open_beat;
  logic output_open;
  logic tail_end;
  logic cut;

  assign band_end = ~current_flush & (current_row == 8'd255) & (current_beat == 7'd127);
  assign band_first = ~current_flush & (current_row == 8'd0) & (current_beat == 7'd0);
  assign tail_live = tail_valid & ~(band_first & ~after_band_end);
  assign early_row = current_row[7:2] == 6'd0;
  assign produce = current_valid & ((early_row ? tail_live : ~current_flush) | open_beat);

  // A band cut before its row 4 has given no output. In the cycle of the cut, which gives none
  // either, it sends one beat of zero dose as its row 0, so that its grid and its band number still
  // reach the later units.
  assign open_beat = band_first & opening;

  // CUT MARK

  // A band start that does not follow a band end ends the band whose beats are going out, whether
  // its own rows or the tail of the band before. A band cut in its first rows ends with its open beat.
  // The open flag may stay set after a cut, since the next band's first rows keep opening set.
  assign tail_end = early_row & (current_row[1:0] == 2'd3) & (current_beat == 7'd127);
  assign cut = band_first & ~after_band_end & (output_open | opening);

  always_ff @(posedge clk) begin
    if (reset) begin
      tail_valid <= 1'b0;
      after_band_end <= 1'b0;
      opening <= 1'b0;
      output_open <= 1'b0;
    end else if (current_valid) begin
      tail_valid <= band_end | tail_live;
      after_band_end <= band_end;
      opening <= band_first | (opening & early_row & ~current_flush);
      output_open <= produce ? ~tail_end : output_open;
    end
  end

  epc_clock_gate u_opening_gate (
    .clk         (clk),
    .enable      (current_valid & band_first),
    .test_enable (test_enable),
    .gated_clk   (opening_clock)
  );

  always_ff @(posedge opening_clock) begin
    opening_band <= current_band;
    opening_bank <= current_bank;
  end

  epc_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (current_valid & band_end),
    .test_enable (test_enable),
    .gated_clk   (tail_clock)
  );

  always_ff @(posedge tail_clock) begin
    tail_band <= current_band;
    tail_bank <= current_bank;
  end

  // TAP MASKING

  // Tap t is input row r - t. Rows of an earlier band are masked for a band's
  // own rows, and rows after the band end are masked for its tail.
  logic [8:0][15:0] taps;
  logic [8:0] up_to_row;
  logic [8:0] keep;
  logic [143:0] masked_doses;

  assign taps[0] = current_pixels;
  assign taps[4:1] = recent_rows;
  assign taps[8:5] = older_rows;

  assign up_to_row = ~(9'h1FE << current_row[2:0]);
  assign keep = open_beat ? 9'd0 : early_row ? ~up_to_row : (up_to_row | {9{current_row[7:3] != 5'd0}});

  for (genvar tap = 0; tap < 9; tap++) begin : g_tap
    assign masked_doses[16 * (8 - tap) +: 16] = keep[tap] ? taps[tap] : 16'd0;
  end

  // WINDOW STAGE

  logic window_clock;

  epc_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (produce),
    .test_enable (test_enable),
    .gated_clk   (window_clock)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      window_valid <= 1'b0;
      window_cut <= 1'b0;
    end else begin
      window_valid <= produce;
      window_cut <= current_valid & cut;
    end
  end

  always_ff @(posedge window_clock) begin
    window_doses <= masked_doses;
    window_row <= open_beat ? 8'd0 : early_row ? {6'b111111, current_row[1:0]} : current_row - 8'd4;
    window_beat <= current_beat;
    window_band <= open_beat ? opening_band : early_row ? tail_band : current_band;
    window_bank <= open_beat ? opening_bank : early_row ? tail_bank : current_bank;
  end

endmodule
