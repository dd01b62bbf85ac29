// Configuration registers in two banks, commit and status in the core clock domain.
module epc_config (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,

  input  logic         request,
  input  logic [1:0]   request_operation,
  input  logic [7:0]   request_address,
  input  logic [7:0]   request_data,
  output logic         acknowledge,
  output logic [7:0]   response_data,

  output logic         committed_bank,
  input  logic         render_bank,
  output logic [127:0] render_gray_table,
  output logic [7:0]   render_scale,
  input  logic         vertical_bank,
  output logic [59:0]  vertical_coeff,
  input  logic         horizontal_bank,
  output logic [59:0]  horizontal_coeff,
  input  logic         backscatter_bank,
  output logic [9:0]   backscatter_ratio,
  input  logic         tracer_bank,
  output logic [13:0]  tracer_threshold,
  input  logic         edge_bank,
  output logic [7:0]   edge_match_distance,

  input  logic         band_started,
  input  logic         band_done,
  input  logic [23:0]  band_cycles,
  input  logic         band_cycles_valid,
  input  logic [9:0]   fifo_peak,
  input  logic         overrun_seen,
  input  logic         framing_seen,
  input  logic         background_missing_seen
);

  localparam int REGISTERS = 32;
  localparam int BANK_BITS = 228;

  localparam logic [7:0] ADDRESS_COMMIT = 8'h20;
  localparam logic [7:0] ADDRESS_BANK_STATUS = 8'h21;
  localparam logic [7:0] ADDRESS_BANDS_DONE = 8'h22;
  localparam logic [7:0] ADDRESS_BAND_CYCLES_LOW = 8'h23;
  localparam logic [7:0] ADDRESS_BAND_CYCLES_MIDDLE = 8'h24;
  localparam logic [7:0] ADDRESS_BAND_CYCLES_HIGH = 8'h25;
  localparam logic [7:0] ADDRESS_FIFO_PEAK_LOW = 8'h26;
  localparam logic [7:0] ADDRESS_FIFO_PEAK_HIGH = 8'h27;
  localparam logic [7:0] ADDRESS_ERROR_FLAGS = 8'h28;

  // Register widths in address order. The bank vector packs them without
  // gaps, so every field is one contiguous slice.
  function automatic int register_width(input int address);
    if (address >= 'h11 && address <= 'h1A) begin
      return (address % 2 == 1) ? 8 : 4;
    end else if (address == 'h1C) begin
      return 2;
    end else if (address == 'h1E) begin
      return 6;
    end
    return 8;
  endfunction

  function automatic int register_offset(input int address);
    int offset;
    offset = 0;
    for (int index = 0; index < address; index++) begin
      offset += register_width(index);
    end
    return offset;
  endfunction

  function automatic logic [7:0] register_reset_value(input int address);
    if (address < 16) begin
      return 8'(17 * address);
    end else if (address == 'h10) begin
      return 8'h80;
    end else if (address == 'h11) begin
      return 8'hFF;
    end else if (address == 'h12) begin
      return 8'h0F;
    end else if (address == 'h1E) begin
      return 8'h20;
    end else if (address == 'h1F) begin
      return 8'd32;
    end
    return 8'h00;
  endfunction

  // HANDSHAKE
  // The core reset leaves the request synchronizer alone, and in reset the
  // acknowledge may fall but not rise. A request carried out before the reset
  // therefore stays acknowledged, with its response byte, until the ring node
  // drops it, and a request still pending is carried out after the reset.
  logic request_sync;
  logic fire;
  logic write_fire;
  logic read_fire;

  epc_synchronizer #(
    .WIDTH (1)
  ) u_request_synchronizer (
    .clk   (clk),
    .reset (1'b0),
    .d     (request),
    .q     (request_sync)
  );

  assign fire = request_sync & ~acknowledge & ~reset;
  assign write_fire = fire & (request_operation == 2'd1);
  assign read_fire = fire & (request_operation == 2'd2);

  always_ff @(posedge clk) begin
    acknowledge <= request_sync & (acknowledge | ~reset);
  end

  // COMMIT
  logic commit;

  assign commit = write_fire & (request_address == ADDRESS_COMMIT);

  always_ff @(posedge clk) begin
    if (reset) begin
      committed_bank <= 1'b0;
    end else if (commit) begin
      committed_bank <= ~committed_bank;
    end
  end

  // REGISTER BANKS
  logic [1:0][BANK_BITS-1:0] bank_value;
  logic bank_address;

  assign bank_address = request_address[7:5] == 3'd0;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic bank_write;

    assign bank_write = write_fire & bank_address & (committed_bank != 1'(bank));

    for (genvar address = 0; address < REGISTERS; address++) begin : g_register
      localparam int WIDTH = register_width(address);
      localparam int OFFSET = register_offset(address);
      localparam logic [7:0] RESET_VALUE = register_reset_value(address);

      logic register_clk;
      logic [WIDTH-1:0] value;

      epc_clock_gate u_gate (
        .clk         (clk),
        .enable      (reset | (bank_write & (request_address[4:0] == 5'(address)))),
        .test_enable (test_enable),
        .gated_clk   (register_clk)
      );

      always_ff @(posedge register_clk) begin
        if (reset) begin
          value <= RESET_VALUE[WIDTH-1:0];
        end else begin
          value <= request_data[WIDTH-1:0];
        end
      end

      assign bank_value[bank][OFFSET +: WIDTH] = value;
    end
  end

  // FIELDS BY CONSUMER BANK
  assign render_gray_table = bank_value[render_bank][127:0];
  assign render_scale = bank_value[render_bank][135:128];
  assign vertical_coeff = bank_value[vertical_bank][195:136];
  assign horizontal_coeff = bank_value[horizontal_bank][195:136];
  assign backscatter_ratio = bank_value[backscatter_bank][205:196];
  assign tracer_threshold = bank_value[tracer_bank][219:206];
  assign edge_match_distance = bank_value[edge_bank][227:220];

  // BANK IN USE
  // Bands finish in the order in which they start. At a commit every band
  // in flight may hold the bank that turns idle, and it stays in use until
  // that many bands are done. The gray input reports a band one cycle after
  // it takes the committed bank, so a band reported in the cycle after a
  // commit also holds the idle bank.
  logic [3:0] bands_in_flight;
  logic [3:0] bands_in_flight_next;
  logic [3:0] older_bands;
  logic commit_previous;
  logic band_retired;
  logic idle_bank_in_use;

  assign band_retired = band_done & (bands_in_flight != 4'd0);
  assign bands_in_flight_next = bands_in_flight + 4'(band_started) - 4'(band_retired);
  assign idle_bank_in_use = older_bands != 4'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      bands_in_flight <= 4'd0;
      commit_previous <= 1'b0;
    end else begin
      bands_in_flight <= bands_in_flight_next;
      commit_previous <= commit;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      older_bands <= 4'd0;
    end else if (commit) begin
      older_bands <= bands_in_flight_next;
    end else begin
      older_bands <= older_bands + 4'(band_started & commit_previous) - 4'(band_retired & idle_bank_in_use);
    end
  end

  // STATUS
  logic [7:0] bands_done;
  logic [23:0] band_cycles_register;
  logic [2:0] error_flags;
  logic bands_done_clk;
  logic band_cycles_clk;

  epc_clock_gate u_bands_done_gate (
    .clk         (clk),
    .enable      (reset | band_done),
    .test_enable (test_enable),
    .gated_clk   (bands_done_clk)
  );

  always_ff @(posedge bands_done_clk) begin
    if (reset) begin
      bands_done <= 8'd0;
    end else begin
      bands_done <= bands_done + 8'd1;
    end
  end

  epc_clock_gate u_band_cycles_gate (
    .clk         (clk),
    .enable      (reset | band_cycles_valid),
    .test_enable (test_enable),
    .gated_clk   (band_cycles_clk)
  );

  always_ff @(posedge band_cycles_clk) begin
    if (reset) begin
      band_cycles_register <= 24'd0;
    end else begin
      band_cycles_register <= band_cycles;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      error_flags <= 3'd0;
    end else begin
      error_flags <= error_flags | {background_missing_seen, framing_seen, overrun_seen};
    end
  end

  // READ PATH
  logic [BANK_BITS-1:0] idle_value;
  logic [REGISTERS-1:0][7:0] idle_register;
  logic [7:0] read_value;

  assign idle_value = bank_value[~committed_bank];

  for (genvar address = 0; address < REGISTERS; address++) begin : g_read
    localparam int WIDTH = register_width(address);
    localparam int OFFSET = register_offset(address);

    assign idle_register[address] = 8'(idle_value[OFFSET +: WIDTH]);
  end

  always_comb begin
    read_value = 8'h00;
    if (bank_address) begin
      read_value = idle_register[request_address[4:0]];
    end else begin
      case (request_address)
        ADDRESS_BANK_STATUS: read_value = {6'd0, idle_bank_in_use, committed_bank};
        ADDRESS_BANDS_DONE: read_value = bands_done;
        ADDRESS_BAND_CYCLES_LOW: read_value = band_cycles_register[7:0];
        ADDRESS_BAND_CYCLES_MIDDLE: read_value = band_cycles_register[15:8];
        ADDRESS_BAND_CYCLES_HIGH: read_value = band_cycles_register[23:16];
        ADDRESS_FIFO_PEAK_LOW: read_value = fifo_peak[7:0];
        ADDRESS_FIFO_PEAK_HIGH: read_value = {6'd0, fifo_peak[9:8]};
        ADDRESS_ERROR_FLAGS: read_value = {5'd0, error_flags};
        default: read_value = 8'h00;
      endcase
    end
  end

  // The response byte has no reset, because an acknowledge held through a
  // core reset still hands it to the ring node.
  logic response_clk;

  epc_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (read_fire),
    .test_enable (test_enable),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_data <= read_value;
  end

endmodule
