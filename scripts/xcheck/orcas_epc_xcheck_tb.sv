`timescale 1ns/1ps

module orcas_epc_xcheck_tb;

  localparam int CORE_RESET_CYCLES = 8;
  localparam int RING_RESET_CYCLES = 4;
  localparam int CHECK_CYCLES = 600;
  localparam int GRAY_START = 20;
  localparam int GRAY_BEATS = 256;
  localparam int REPORT_LIMIT = 10;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic [7:0]  gray_tdata = 8'd0;
  logic        gray_tvalid = 1'b0;
  logic        gray_tlast = 1'b0;
  logic [1:0]  gray_tuser = 2'd0;
  logic [31:0] background_tdata = 32'd0;
  logic        background_tvalid = 1'b0;
  logic        background_tlast = 1'b0;
  logic [63:0] edge_tdata = 64'd0;
  logic        edge_tvalid = 1'b0;
  logic        edge_tlast = 1'b0;
  logic        result_tready = 1'b1;
  logic [7:0]  ring_in_data = 8'd0;
  logic        ring_in_frame = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = 16'd0;

  wire         gray_tready;
  wire         background_tready;
  wire         edge_tready;
  wire [63:0]  result_tdata;
  wire         result_tvalid;
  wire         result_tlast;
  wire [7:0]   ring_out_data;
  wire         ring_out_frame;
  wire [15:0]  scan_out;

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

  // CLOCKS
  always #0.5 clk = ~clk;
  always #4.0 ring_clk = ~ring_clk;

  // CONTROL OUTPUTS
  wire [5:0] control = {gray_tready, background_tready, edge_tready,
                        result_tvalid, result_tlast, ring_out_frame};

  function automatic string control_name(input int index);
    case (index)
      5: control_name = "gray_tready";
      4: control_name = "background_tready";
      3: control_name = "edge_tready";
      2: control_name = "result_tvalid";
      1: control_name = "result_tlast";
      default: control_name = "ring_out_frame";
    endcase
  endfunction

  int unknown_count = 0;
  int background_sent = 0;
  int edges_sent = 0;
  logic background_ready_seen = 1'b0;
  logic edge_ready_seen = 1'b0;

  task automatic check_control(input int cycle);
    for (int index = 0; index < 6; index++) begin
      if (control[index] !== 1'b0 && control[index] !== 1'b1) begin
        unknown_count++;
        if (unknown_count <= REPORT_LIMIT) begin
          $display("xcheck: %s is %b in cycle %0d after reset", control_name(index), control[index], cycle);
        end
      end
    end
  endtask

  // FIRST READY CYCLES
  // Edges are counted from the release of rst_n, which falls between two
  // edges, and each ready is sampled at the edge itself. Gray levels are
  // taken from the third edge on, grids and target edges from the fourth.
  localparam int GRAY_FIRST_EDGE = 3;
  localparam int STREAM_FIRST_EDGE = 4;
  localparam int FIRST_EDGE_LIMIT = 12;

  int gray_first_edge = 0;
  int background_first_edge = 0;
  int edge_first_edge = 0;

  initial begin
    @(posedge rst_n);
    for (int edge_count = 1; edge_count <= FIRST_EDGE_LIMIT; edge_count++) begin
      @(posedge clk);
      if (gray_first_edge == 0 && gray_tready === 1'b1) gray_first_edge = edge_count;
      if (background_first_edge == 0 && background_tready === 1'b1) background_first_edge = edge_count;
      if (edge_first_edge == 0 && edge_tready === 1'b1) edge_first_edge = edge_count;
    end
  end

  function automatic bit first_edges_match();
    return gray_first_edge == GRAY_FIRST_EDGE && background_first_edge == STREAM_FIRST_EDGE
           && edge_first_edge == STREAM_FIRST_EDGE;
  endfunction

  // RING FRAMES
  // A read of SCALE whose first byte is sampled at the third ring_clk edge
  // after ring_rst_n rose, then a fetch that returns its value. ring_out is
  // sampled at each edge, so each passed-on byte is seen one edge later.
  localparam int RING_FIRST_EDGE = 3;
  localparam int RING_FETCH_EDGE = RING_FIRST_EDGE + 16;
  localparam int RING_SAMPLE_EDGES = 26;

  logic [8:0] ring_sample [1:RING_SAMPLE_EDGES];  // {ring_out_frame, ring_out_data}
  logic [8:0] ring_expected [1:RING_SAMPLE_EDGES];
  int ring_mismatches = 0;

  task automatic send_ring_frame(input logic [7:0] byte0, input logic [7:0] byte1,
                                 input logic [7:0] byte2, input logic [7:0] byte3);
    logic [7:0] frame [0:3];
    frame[0] = byte0;
    frame[1] = byte1;
    frame[2] = byte2;
    frame[3] = byte3;
    for (int index = 0; index < 4; index++) begin
      @(negedge ring_clk);
      ring_in_frame = 1'b1;
      ring_in_data = frame[index];
    end
    @(negedge ring_clk);
    ring_in_frame = 1'b0;
    ring_in_data = 8'd0;
  endtask

  initial begin
    for (int edge_count = 1; edge_count <= RING_SAMPLE_EDGES; edge_count++) begin
      ring_expected[edge_count] = 9'h000;
    end
    ring_expected[RING_FIRST_EDGE + 1] = {1'b1, 8'h00};  // read, passed on as none, hop 0
    ring_expected[RING_FIRST_EDGE + 2] = {1'b1, 8'h10};  // SCALE
    ring_expected[RING_FIRST_EDGE + 3] = {1'b1, 8'h00};
    ring_expected[RING_FIRST_EDGE + 4] = {1'b1, 8'h00};
    ring_expected[RING_FETCH_EDGE + 1] = {1'b1, 8'h00};  // fetch, passed on as none
    ring_expected[RING_FETCH_EDGE + 2] = {1'b1, 8'h00};
    ring_expected[RING_FETCH_EDGE + 3] = {1'b1, 8'h00};  // dropped-write flag clear
    ring_expected[RING_FETCH_EDGE + 4] = {1'b1, 8'h80};  // SCALE's reset value

    @(posedge ring_rst_n);
    fork
      begin
        repeat (RING_FIRST_EDGE - 1) @(posedge ring_clk);
        send_ring_frame(8'h80, 8'h10, 8'h00, 8'h00);
        repeat (RING_FETCH_EDGE - RING_FIRST_EDGE - 4) @(posedge ring_clk);
        send_ring_frame(8'hC0, 8'h00, 8'h00, 8'h00);
      end
      begin
        for (int edge_count = 1; edge_count <= RING_SAMPLE_EDGES; edge_count++) begin
          @(posedge ring_clk);
          ring_sample[edge_count] = {ring_out_frame, ring_out_data};
          if (ring_sample[edge_count] !== ring_expected[edge_count]) begin
            ring_mismatches++;
            $display("xcheck: ring_out at ring_clk edge %0d after ring_rst_n rose: frame %b data %h, expected frame %b data %h",
                     edge_count, ring_sample[edge_count][8], ring_sample[edge_count][7:0],
                     ring_expected[edge_count][8], ring_expected[edge_count][7:0]);
          end
        end
      end
    join
  end

  initial begin
    // Both resets together, each at its minimum length, with both clocks running.
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        #0.25 rst_n = 1'b1;
      end
      begin
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        #0.25 ring_rst_n = 1'b1;
      end
    join

    // STIMULUS AND CHECK
    // Inputs change a quarter period after each edge, and the outputs are
    // checked before that, so every cycle is judged on settled values.
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(posedge clk);
      #0.25;
      check_control(cycle);

      // two rows of gray levels, the first opening band 0
      if (cycle >= GRAY_START && cycle < GRAY_START + GRAY_BEATS) begin
        gray_tvalid = 1'b1;
        gray_tdata = 8'((cycle * 37) & 8'hff);
        gray_tuser = {1'b0, cycle == GRAY_START};
        gray_tlast = ((cycle - GRAY_START) % 128) == 127;
      end else begin
        gray_tvalid = 1'b0;
        gray_tdata = 8'd0;
        gray_tuser = 2'd0;
        gray_tlast = 1'b0;
      end

      // a grid of band 7, which is dropped with a record, then that of band 0
      if (background_tvalid && background_ready_seen) begin
        background_sent++;
      end
      background_tvalid = background_sent < 16;
      background_tdata = {background_sent < 8 ? 8'd7 : 8'd0, 12'(100 + background_sent), 12'(200 + background_sent)};
      background_tlast = (background_sent % 8) == 7;

      // two target edges of band 0, one vertical and one horizontal
      if (edge_tvalid && edge_ready_seen) begin
        edges_sent++;
      end
      edge_tvalid = edges_sent < 2;
      edge_tdata = {19'd0, 8'd0, edges_sent == 1, 8'(edges_sent), 8'd200, 8'd10, 12'(16 * 40 + 8)};

      // ready as seen by the next edge
      #0.25;
      background_ready_seen = background_tready;
      edge_ready_seen = edge_tready;
    end

    // 0 means never high within the first FIRST_EDGE_LIMIT edges
    $display("xcheck: first edge with ready high after rst_n rose: gray_tready %0d, background_tready %0d, edge_tready %0d",
             gray_first_edge, background_first_edge, edge_first_edge);
    if (unknown_count != 0) begin
      $display("FAIL xcheck: %0d unknown control output samples in %0d cycles after reset", unknown_count, CHECK_CYCLES);
    end else if (ring_mismatches != 0) begin
      $display("FAIL xcheck: the first ring frame after ring_rst_n, sampled at ring_clk edge %0d, and the fetch after it differ at %0d ring_out samples",
               RING_FIRST_EDGE, ring_mismatches);
    end else if (!first_edges_match()) begin
      $display("FAIL xcheck: first ready edges %0d, %0d, %0d after reset, expected %0d, %0d, %0d",
               gray_first_edge, background_first_edge, edge_first_edge,
               GRAY_FIRST_EDGE, STREAM_FIRST_EDGE, STREAM_FIRST_EDGE);
    end else begin
      $display("PASS xcheck: no unknown control output in %0d cycles after reset; ready first at edges %0d, %0d and %0d; first ring frame taken at ring_clk edge %0d and read back by a fetch",
               CHECK_CYCLES, GRAY_FIRST_EDGE, STREAM_FIRST_EDGE, STREAM_FIRST_EDGE, RING_FIRST_EDGE);
    end
    $finish;
  end

endmodule
