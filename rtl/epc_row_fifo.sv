// Blurred-row FIFO between front end and back end, nine pixels a word in two single-port macros.
module epc_row_fifo (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        exposure_valid,
  input  logic [27:0] exposure_pixels,
  input  logic [7:0]  exposure_row,
  input  logic [6:0]  exposure_beat,
  input  logic [7:0]  exposure_band,
  input  logic        exposure_bank,
  input  logic        exposure_cut,
  output logic        backend_valid,
  input  logic        backend_ready,
  output logic [27:0] backend_pixels,
  output logic        backend_band_start,
  output logic        backend_bank,
  output logic [7:0]  backend_row,
  output logic [6:0]  backend_beat,
  output logic        backend_empty,
  output logic        row_skip,
  output logic [7:0]  row_skip_row,
  input  logic        row_skip_pending,
  output logic [9:0]  fifo_peak,
  output logic        overrun_seen,
  output logic        row_fifo_record_valid,
  output logic [63:0] row_fifo_record_data,
  input  logic        row_fifo_record_ready
);

  localparam logic [3:0] OVERRUN = 4'd5;

  function automatic logic [13:0] word_pixel(input logic [127:0] word, input logic [3:0] index);
    logic [13:0] pixel;
    pixel = word[13:0];
    for (int position = 1; position < 9; position++) begin
      if (index == 4'(position)) begin
        pixel = word[14 * position +: 14];
      end
    end
    return pixel;
  endfunction

  // WRITER

  logic         band_start_beat;
  logic         band_end_beat;
  logic         dropping;
  logic         holding;
  logic         closing;
  logic [3:0]   staging_count;
  logic         staging_first;
  logic         staging_bank;
  logic [13:0]  staging [9];
  logic         accept_beat;
  logic [3:0]   base_count;
  logic         complete_word;
  logic         word_first;
  logic         close_write;
  logic         start_write;
  logic         staging_write;
  logic         write_request;
  logic         fifo_full;
  logic         write_go;
  logic         overrun;
  logic         hold_word;
  logic         old_word;
  logic         lose_band;
  logic         marker_write;
  logic [15:0]  lost_bands;
  logic         lost_any;
  logic [7:0]   marker_band;
  logic         marker_bank;
  logic         record_full;
  logic [125:0] overlay;
  logic [127:0] write_data;
  logic [8:0]   write_pointer;
  logic [9:0]   fill;

  assign band_start_beat = exposure_valid & (exposure_row == 8'd0) & (exposure_beat == 7'd0);
  assign band_end_beat = exposure_valid & (exposure_row == 8'd255) & (exposure_beat == 7'd127);

  // A word waiting in the staging word is never dropped. A band that starts while that word finds the
  // FIFO full, while lost bands wait or while both overrun records wait is lost whole, and a band-start
  // word of zero pixels later stands in for it, so the back end still counts it.
  assign old_word = holding | closing | (~dropping & (staging_count != 4'd0));
  assign lose_band = band_start_beat & (lost_any | record_full | (old_word & fifo_full));
  assign accept_beat = exposure_valid & (band_start_beat ? ~lose_band : ~dropping);
  assign base_count = band_start_beat ? 4'd0 : staging_count;
  assign complete_word = accept_beat & ((base_count >= 4'd7) | band_end_beat);
  assign word_first = band_start_beat | staging_first;

  // A cut band's staging word goes out as a closing word once the FIFO holds no unread word, or at
  // the next band start if that comes first, so that the new band begins a new word. The reader needs
  // it only after every earlier word, and the wait keeps the fill at its pipeline depth. A closing
  // word has bit 127 set, bit 126 clear and its pixel count in slot 8, which a partial word leaves
  // free. A band whose last word is its first writes that word as it stands, then an empty closing
  // word. A held first word is retried every cycle.
  assign close_write = closing & ~band_start_beat & (fill == 10'd0);
  assign start_write = band_start_beat & old_word;
  assign staging_write = holding | close_write | start_write;
  assign marker_write = lost_any & ~holding & ~closing & ~band_start_beat & ~fifo_full & ~record_full;
  assign write_request = staging_write | complete_word | marker_write;
  assign fifo_full = fill[9];
  assign write_go = write_request & ~fifo_full;
  assign overrun = complete_word & fifo_full;

  // A band's first word is kept until space frees rather than dropped, so that the reader still sees the band start.
  assign hold_word = overrun & word_first;

  for (genvar slot = 0; slot < 9; slot++) begin : g_staging
    logic        slot_clk;
    logic        take_first;
    logic        take_second;
    logic [13:0] pixel;

    assign take_first = accept_beat & (base_count == 4'(slot));
    if (slot == 0) begin : g_wrap
      assign take_second = accept_beat & (base_count == 4'd8) & ~hold_word;
      assign overlay[13:0] = take_first ? exposure_pixels[13:0] : staging[0];
    end else begin : g_inner
      assign take_second = accept_beat & (base_count == 4'(slot - 1));
      assign overlay[14 * slot +: 14] = take_first ? exposure_pixels[13:0] : take_second ? exposure_pixels[27:14] : staging[slot];
    end

    epc_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (take_first | take_second),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      pixel <= take_first ? exposure_pixels[13:0] : exposure_pixels[27:14];
    end

    assign staging[slot] = pixel;
  end

  // The bank bit is read only from a band's first word.
  always_comb begin
    if (marker_write) begin
      write_data = {marker_bank, 1'b1, 126'd0};
    end else if (staging_write & staging_first) begin
      write_data = {staging_bank, 1'b1, staging[8], staging[7], staging[6], staging[5], staging[4], staging[3], staging[2], staging[1], staging[0]};
    end else if (staging_write) begin
      write_data = {2'b10, 10'd0, staging_count, staging[7], staging[6], staging[5], staging[4], staging[3], staging[2], staging[1], staging[0]};
    end else begin
      write_data = {exposure_bank & word_first, word_first, overlay};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      dropping <= 1'b0;
      holding <= 1'b0;
      closing <= 1'b0;
      staging_count <= '0;
      staging_first <= 1'b0;
      staging_bank <= 1'b0;
    end else begin
      if (band_start_beat) begin
        dropping <= lose_band;
      end else if (overrun) begin
        dropping <= 1'b1;
      end
      if (band_start_beat & ~lose_band) begin
        staging_bank <= exposure_bank;
      end
      if (hold_word) begin
        holding <= 1'b1;
      end else if (~fifo_full) begin
        holding <= 1'b0;
      end

      // A band start writes the old closing word, and a cut mark with it closes the new band at once. A lost
      // band leaves a word that found the FIFO full waiting as a closing word.
      if (band_start_beat & ~lose_band) begin
        closing <= exposure_cut;
      end else if (band_start_beat) begin
        closing <= old_word & ~holding & fifo_full;
      end else if (overrun) begin
        closing <= 1'b0;
      end else if (exposure_cut & ~dropping) begin
        closing <= 1'b1;
      end else if (close_write) begin
        closing <= staging_first;
      end

      if (accept_beat) begin
        if (band_end_beat | (base_count == 4'd7)) begin
          staging_count <= 4'd0;
        end else if (base_count == 4'd8) begin
          staging_count <= 4'd1;
        end else begin
          staging_count <= base_count + 4'd2;
        end
        staging_first <= hold_word | (word_first & ~complete_word);
      end else if (close_write | (lose_band & start_write & ~fifo_full)) begin
        staging_count <= 4'd0;
        staging_first <= 1'b0;
      end
    end
  end

  // LOST BANDS

  // The count covers a stall through 65,535 band starts, 2.1 s at the full input rate.
  assign lost_any = lost_bands != 16'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      lost_bands <= '0;
      marker_band <= '0;
      marker_bank <= 1'b0;
    end else begin
      if (lose_band) begin
        lost_bands <= lost_bands + 16'd1;
        marker_bank <= exposure_bank;
      end else if (marker_write) begin
        lost_bands <= lost_bands - 16'd1;
      end
      if (lose_band & ~lost_any) begin
        marker_band <= exposure_band;
      end else if (marker_write) begin
        marker_band <= marker_band + 8'd1;
      end
    end
  end

  // MACROS

  logic         read_issue;
  logic [8:0]   read_pointer;
  logic         read_pending;
  logic         read_macro;
  logic [127:0] read_data [2];

  for (genvar macro = 0; macro < 2; macro++) begin : g_macro
    logic       write_here;
    logic       read_here;
    logic [7:0] address;

    assign write_here = write_go & (write_pointer[0] == macro);
    assign read_here = read_issue & (read_pointer[0] == macro);
    assign address = write_here ? write_pointer[8:1] : read_pointer[8:1];

    if (macro == 0) begin : g_even
      epc_sram_1p_256x128 u_fifo_0 (
        .clk          (clk),
        .enable       (write_here | read_here),
        .write_enable (write_here),
        .address      (address),
        .write_data   (write_data),
        .read_data    (read_data[0])
      );
    end else begin : g_odd
      epc_sram_1p_256x128 u_fifo_1 (
        .clk          (clk),
        .enable       (write_here | read_here),
        .write_enable (write_here),
        .address      (address),
        .write_data   (write_data),
        .read_data    (read_data[1])
      );
    end
  end

  // FILL

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
      fifo_peak <= '0;
    end else begin
      if (write_go) begin
        write_pointer <= write_pointer + 9'd1;
      end
      if (read_issue) begin
        read_pointer <= read_pointer + 9'd1;
      end
      if (write_go & ~read_issue) begin
        fill <= fill + 10'd1;
      end else if (read_issue & ~write_go) begin
        fill <= fill - 10'd1;
      end
      if (fill > fifo_peak) begin
        fifo_peak <= fill;
      end
    end
  end

  // PREFETCH

  // Two words wait ahead of the pair output. A write takes the macro first, and the read follows a
  // cycle later, well before the second word is needed.
  logic [1:0]   slot_valid;
  logic [127:0] slot_word [2];
  logic         head;
  logic         tail;
  logic         pop;
  logic         room;

  assign room = ~((slot_valid[0] & slot_valid[1]) | (slot_valid[0] & read_pending) | (slot_valid[1] & read_pending));
  assign read_issue = (fill != 10'd0) & room & ~(write_go & (write_pointer[0] == read_pointer[0]));

  for (genvar slot = 0; slot < 2; slot++) begin : g_prefetch
    logic         slot_clk;
    logic [127:0] word;

    epc_clock_gate u_prefetch_gate (
      .clk         (clk),
      .enable      (read_pending & (tail == slot)),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      word <= read_macro ? read_data[1] : read_data[0];
    end

    assign slot_word[slot] = word;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
      read_macro <= 1'b0;
      slot_valid <= '0;
      head <= 1'b0;
      tail <= 1'b0;
    end else begin
      read_pending <= read_issue;
      if (read_issue) begin
        read_macro <= read_pointer[0];
      end
      if (read_pending) begin
        tail <= ~tail;
      end
      if (pop) begin
        head <= ~head;
      end
      for (int slot = 0; slot < 2; slot++) begin
        if (read_pending & (tail == 1'(slot))) begin
          slot_valid[slot] <= 1'b1;
        end else if (pop & (head == 1'(slot))) begin
          slot_valid[slot] <= 1'b0;
        end
      end
    end
  end

  // PAIR OUTPUT

  logic [127:0] head_word;
  logic         head_closing;
  logic         head_stop;
  logic         next_start;
  logic         next_closing;
  logic [3:0]   next_count;
  logic         next_end;
  logic [13:0]  next_pixel;
  logic         head_valid;
  logic         next_valid;
  logic         nothing_coming;
  logic [14:0]  pair_count;        // row and beat of the next pair
  logic [14:0]  count_next;
  logic [6:0]   skip_beat;
  logic [6:0]   start_beat;
  logic [3:0]   offset;
  logic         skipping;
  logic         skip_after;
  logic         skip_wait;
  logic         row_jump;
  logic         jump_next;
  logic         jump_held;
  logic         band_bank;
  logic         band_begin;
  logic         band_finish;
  logic         available;
  logic         uses_head;
  logic         step_pop;
  logic         enter_skip;
  logic         start_skip;
  logic [13:0]  first_pixel;
  logic [13:0]  second_pixel;
  logic         load_output;
  logic         emit;
  logic         output_clk;
  logic         jump_clk;

  assign head_word = head ? slot_word[1] : slot_word[0];
  assign next_start = head ? slot_word[0][126] : slot_word[1][126];
  assign next_closing = head ? slot_word[0][127] : slot_word[1][127];
  assign next_count = head ? slot_word[0][115:112] : slot_word[1][115:112];
  assign next_pixel = head ? slot_word[0][13:0] : slot_word[1][13:0];
  assign head_valid = head ? slot_valid[1] : slot_valid[0];
  assign next_valid = head ? slot_valid[0] : slot_valid[1];
  assign band_begin = pair_count == 15'd0;
  assign band_finish = &pair_count;

  // With the writer dropping, no word waiting and nothing left to read, the rest of the band is lost.
  assign nothing_coming = (fill == 10'd0) & ~read_pending & dropping & ~holding & ~closing & ~lost_any;

  // A cut band ends at the pixel count of its closing word, and the next word ends it at once when it
  // is a band start or an empty closing word. The closing word is popped while the reader skips.
  assign head_closing = head_word[127] & ~head_word[126];
  assign head_stop = head_valid & head_closing & (offset == head_word[115:112]);
  assign next_end = next_start | (next_closing & (next_count == 4'd0));

  // A word with the band-start bit met inside a band means that the band lost its tail to a cut or
  // an overrun, and the word waits for the next band. The lost rest is skipped: empty pairs close
  // the current row at beats 124 to 127 and then rows 252 to 255. A row jump waits while the edge
  // file still holds the last one.
  assign jump_next = (&pair_count[6:0]) & (pair_count[14:7] < 8'd251);
  assign jump_held = jump_next & skip_wait;

  always_comb begin
    available = 1'b0;
    uses_head = 1'b0;
    step_pop = 1'b0;
    enter_skip = 1'b0;
    start_skip = 1'b0;
    first_pixel = word_pixel(head_word, offset);
    second_pixel = word_pixel(head_word, offset + 4'd1);
    if (band_begin) begin
      available = head_valid;
      uses_head = 1'b1;
    end else if (skipping) begin
      available = ~jump_held;
      first_pixel = '0;
      second_pixel = '0;
    end else if (head_stop) begin
      start_skip = 1'b1;
    end else if (offset == 4'd8) begin
      second_pixel = next_pixel;
      if (next_valid & ~next_end) begin
        available = 1'b1;
        uses_head = 1'b1;
        step_pop = 1'b1;
      end else if (next_valid | nothing_coming) begin
        available = ~jump_held;
        uses_head = 1'b1;
        step_pop = 1'b1;
        enter_skip = 1'b1;
        second_pixel = '0;
      end
    end else if ((offset == 4'd0) & head_valid & ~head_word[126]) begin
      available = 1'b1;
      uses_head = 1'b1;
    end else if (offset == 4'd0) begin
      start_skip = (head_valid & head_word[126]) | nothing_coming;
    end else begin
      available = head_valid;
      uses_head = 1'b1;
      step_pop = offset == 4'd7;
    end
  end

  assign load_output = ~backend_valid | backend_ready;
  assign emit = available & load_output;
  assign pop = (emit & uses_head & (step_pop | band_finish)) | (skipping & head_valid & head_closing);

  // Skipped positions move to beat 124 of their row, and past row 251 to row 252.
  assign skip_after = (skipping | (enter_skip & emit) | start_skip) & ~(emit & band_finish);
  assign row_jump = emit & skip_after & jump_next;
  assign count_next = pair_count + 15'd1;
  assign skip_beat = (&count_next[6:2]) ? count_next[6:0] : 7'd124;
  assign start_beat = (&pair_count[6:2]) ? pair_count[6:0] : 7'd124;

  always_ff @(posedge clk) begin
    if (reset) begin
      backend_valid <= 1'b0;
      pair_count <= '0;
      offset <= '0;
      skipping <= 1'b0;
      band_bank <= 1'b0;
      row_skip <= 1'b0;
      skip_wait <= 1'b0;
    end else begin
      backend_valid <= available | (backend_valid & ~backend_ready);
      skipping <= skip_after;
      row_skip <= row_jump;
      skip_wait <= row_skip | row_skip_pending;
      if (row_jump) begin
        pair_count <= {8'd252, 7'd124};
      end else if (emit & skip_after) begin
        pair_count <= {count_next[14:7], skip_beat};
      end else if (emit) begin
        pair_count <= count_next;
      end else if (start_skip) begin
        pair_count <= {pair_count[14:7], start_beat};
      end
      if (emit) begin
        offset <= band_finish ? 4'd0 : (offset >= 4'd7) ? offset - 4'd7 : offset + 4'd2;
        if (band_begin) begin
          band_bank <= head_word[127];
        end
      end
    end
  end

  epc_clock_gate u_jump_gate (
    .clk         (clk),
    .enable      (row_jump),
    .test_enable (test_enable),
    .gated_clk   (jump_clk)
  );

  always_ff @(posedge jump_clk) begin
    row_skip_row <= pair_count[14:7];
  end

  epc_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (emit),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    backend_pixels <= {second_pixel, first_pixel};
    backend_band_start <= band_begin;
    backend_bank <= band_begin ? head_word[127] : band_bank;
    backend_row <= pair_count[14:7];
    backend_beat <= pair_count[6:0];
    backend_empty <= skipping;
  end

  // OVERRUN RECORDS

  // Two records are kept, for a stall that spans a band start and overruns both bands. While both wait, a
  // band start loses its band, and a lost band's record is made only with its band-start word, so no
  // record finds both places taken.
  logic       record_event;
  logic [7:0] event_band;
  logic [7:0] event_row;
  logic       record_taken;
  logic       record_load;
  logic       spare_load;
  logic       spare_valid;
  logic       record_clk;
  logic       spare_clk;
  logic [7:0] record_band;
  logic [7:0] record_row;
  logic [7:0] spare_band;
  logic [7:0] spare_row;

  assign record_event = overrun | marker_write;
  assign event_band = overrun ? exposure_band : marker_band;
  assign event_row = overrun ? exposure_row : 8'd0;
  assign record_full = spare_valid;
  assign record_taken = row_fifo_record_valid & row_fifo_record_ready;
  assign record_load = (record_taken & (spare_valid | record_event)) | (~row_fifo_record_valid & record_event);
  assign spare_load = record_event & ((record_taken & spare_valid) | (row_fifo_record_valid & ~record_taken & ~spare_valid));

  always_ff @(posedge clk) begin
    if (reset) begin
      row_fifo_record_valid <= 1'b0;
      spare_valid <= 1'b0;
      overrun_seen <= 1'b0;
    end else begin
      overrun_seen <= overrun | lose_band;
      if (record_load) begin
        row_fifo_record_valid <= 1'b1;
      end else if (record_taken) begin
        row_fifo_record_valid <= 1'b0;
      end
      if (spare_load) begin
        spare_valid <= 1'b1;
      end else if (record_taken) begin
        spare_valid <= 1'b0;
      end
    end
  end

  epc_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (record_load),
    .test_enable (test_enable),
    .gated_clk   (record_clk)
  );

  epc_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (test_enable),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge record_clk) begin
    record_band <= (record_taken & spare_valid) ? spare_band : event_band;
    record_row <= (record_taken & spare_valid) ? spare_row : event_row;
  end

  always_ff @(posedge spare_clk) begin
    spare_band <= event_band;
    spare_row <= event_row;
  end

  assign row_fifo_record_data = {OVERRUN, record_band, 44'd0, record_row};

endmodule
