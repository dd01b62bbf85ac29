// Edge placement checker for one rasterizer channel.
module orcas_epc #(
  parameter int EDGE_ENTRIES = 16
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [7:0]  gray_tdata,
  input  logic        gray_tvalid,
  input  logic        gray_tlast,
  input  logic [1:0]  gray_tuser,
  output logic        gray_tready,

  input  logic [31:0] background_tdata,
  input  logic        background_tvalid,
  input  logic        background_tlast,
  output logic        background_tready,

  input  logic [63:0] edge_tdata,
  input  logic        edge_tvalid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        edge_tlast,              // not used by the block
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        edge_tready,

  output logic [63:0] result_tdata,
  output logic        result_tvalid,
  output logic        result_tlast,
  input  logic        result_tready,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,

  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,                 // stitched in the netlist
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  assign scan_out = 16'd0;

  // RESETS
  logic reset;
  logic ring_reset;

  epc_reset_synchronizer u_core_reset (
    .clk        (clk),
    .reset_n_in (rst_n),
    .reset      (reset)
  );

  epc_reset_synchronizer u_ring_reset (
    .clk        (ring_clk),
    .reset_n_in (ring_rst_n),
    .reset      (ring_reset)
  );

  // CONFIGURATION RING
  logic       request;
  logic [1:0] request_operation;
  logic [7:0] request_address;
  logic [7:0] request_data;
  logic       acknowledge;
  logic [7:0] response_data;

  epc_ring_node u_ring_node (
    .ring_clk          (ring_clk),
    .ring_reset        (ring_reset),
    .test_enable       (scan_en),
    .ring_in_data      (ring_in_data),
    .ring_in_frame     (ring_in_frame),
    .ring_out_data     (ring_out_data),
    .ring_out_frame    (ring_out_frame),
    .request           (request),
    .request_operation (request_operation),
    .request_address   (request_address),
    .request_data      (request_data),
    .acknowledge       (acknowledge),
    .response_data     (response_data)
  );

  // CONFIGURATION
  logic         committed_bank;
  logic         render_bank;
  logic [127:0] render_gray_table;
  logic [7:0]   render_scale;
  logic         vertical_coeff_bank;
  logic [59:0]  vertical_coeff;
  logic         horizontal_bank;
  logic [59:0]  horizontal_coeff;
  logic         backscatter_bank;
  logic [9:0]   backscatter_ratio;
  logic         tracer_bank;
  logic [13:0]  tracer_threshold;
  logic         edge_bank;
  logic [7:0]   edge_match_distance;

  logic         band_started;
  logic         band_done;
  logic [23:0]  band_cycles;
  logic         band_cycles_valid;
  logic [9:0]   fifo_peak;
  logic         overrun_seen;
  logic         framing_seen;
  logic         background_missing_seen;

  epc_config u_config (
    .clk                     (clk),
    .reset                   (reset),
    .test_enable             (scan_en),
    .request                 (request),
    .request_operation       (request_operation),
    .request_address         (request_address),
    .request_data            (request_data),
    .acknowledge             (acknowledge),
    .response_data           (response_data),
    .committed_bank          (committed_bank),
    .render_bank             (render_bank),
    .render_gray_table       (render_gray_table),
    .render_scale            (render_scale),
    .vertical_bank           (vertical_coeff_bank),
    .vertical_coeff          (vertical_coeff),
    .horizontal_bank         (horizontal_bank),
    .horizontal_coeff        (horizontal_coeff),
    .backscatter_bank        (backscatter_bank),
    .backscatter_ratio       (backscatter_ratio),
    .tracer_bank             (tracer_bank),
    .tracer_threshold        (tracer_threshold),
    .edge_bank               (edge_bank),
    .edge_match_distance     (edge_match_distance),
    .band_started            (band_started),
    .band_done               (band_done),
    .band_cycles             (band_cycles),
    .band_cycles_valid       (band_cycles_valid),
    .fifo_peak               (fifo_peak),
    .overrun_seen            (overrun_seen),
    .framing_seen            (framing_seen),
    .background_missing_seen (background_missing_seen)
  );

  // RECORD PORTS
  logic        edge_file_record_valid;
  logic [63:0] edge_file_record_data;
  logic        edge_file_record_ready;
  logic        edge_queue_record_valid;
  logic [63:0] edge_queue_record_data;
  logic        edge_queue_record_ready;
  logic        tracer_record_valid;
  logic [63:0] tracer_record_data;
  logic        tracer_record_ready;
  logic        row_fifo_record_valid;
  logic [63:0] row_fifo_record_data;
  logic        row_fifo_record_ready;
  logic        backscatter_record_valid;
  logic [63:0] backscatter_record_data;
  logic        backscatter_record_ready;
  logic        background_record_valid;
  logic [63:0] background_record_data;
  logic        background_record_ready;
  logic        pixel_input_record_valid;
  logic [63:0] pixel_input_record_data;
  logic        pixel_input_record_ready;

  // GRAY INPUT AND RENDER
  logic        pixel_valid;
  logic [7:0]  pixel_gray;
  logic        pixel_flush;
  logic [7:0]  pixel_row;
  logic [6:0]  pixel_beat;
  logic [7:0]  pixel_band;
  logic        pixel_bank;

  epc_pixel_input u_pixel_input (
    .clk                      (clk),
    .reset                    (reset),
    .test_enable              (scan_en),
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
    .pixel_input_record_valid (pixel_input_record_valid),
    .pixel_input_record_data  (pixel_input_record_data),
    .pixel_input_record_ready (pixel_input_record_ready)
  );

  logic        dose_valid;
  logic [15:0] dose_pixels;
  logic        dose_flush;
  logic [7:0]  dose_row;
  logic [6:0]  dose_beat;
  logic [7:0]  dose_band;
  logic        dose_bank;

  epc_render u_render (
    .clk               (clk),
    .reset             (reset),
    .test_enable       (scan_en),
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

  // DOSE LINE BUFFER AND VERTICAL BLUR
  logic         window_valid;
  logic [143:0] window_doses;
  logic [7:0]   window_row;
  logic [6:0]   window_beat;
  logic [7:0]   window_band;
  logic         window_bank;
  logic         window_cut;

  epc_dose_line_buffer u_dose_line_buffer (
    .clk          (clk),
    .reset        (reset),
    .test_enable  (scan_en),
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

  logic        vertical_valid;
  logic [23:0] vertical_pixels;
  logic [7:0]  vertical_row;
  logic [6:0]  vertical_beat;
  logic [7:0]  vertical_band;
  logic        vertical_bank;
  logic        vertical_cut;

  epc_vertical_blur u_vertical_blur (
    .clk                 (clk),
    .reset               (reset),
    .test_enable         (scan_en),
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

  // HORIZONTAL BLUR
  logic        blurred_valid;
  logic [27:0] blurred_pixels;
  logic [7:0]  blurred_row;
  logic [6:0]  blurred_beat;
  logic [7:0]  blurred_band;
  logic        blurred_bank;
  logic        blurred_cut;

  epc_horizontal_blur u_horizontal_blur (
    .clk              (clk),
    .reset            (reset),
    .test_enable      (scan_en),
    .vertical_valid   (vertical_valid),
    .vertical_pixels  (vertical_pixels),
    .vertical_row     (vertical_row),
    .vertical_beat    (vertical_beat),
    .vertical_band    (vertical_band),
    .vertical_bank    (vertical_bank),
    .vertical_cut     (vertical_cut),
    .horizontal_bank  (horizontal_bank),
    .horizontal_coeff (horizontal_coeff),
    .blurred_valid    (blurred_valid),
    .blurred_pixels   (blurred_pixels),
    .blurred_row      (blurred_row),
    .blurred_beat     (blurred_beat),
    .blurred_band     (blurred_band),
    .blurred_bank     (blurred_bank),
    .blurred_cut      (blurred_cut)
  );

  // BACKGROUND AND BACKSCATTER
  logic         grid_start;
  logic [7:0]   grid_start_band;
  logic         grid_release;
  logic         grid_present;
  logic [191:0] grid_cells;

  epc_background_input u_background_input (
    .clk                     (clk),
    .reset                   (reset),
    .test_enable             (scan_en),
    .background_tdata        (background_tdata),
    .background_tvalid       (background_tvalid),
    .background_tlast        (background_tlast),
    .background_tready       (background_tready),
    .grid_start              (grid_start),
    .grid_start_band         (grid_start_band),
    .grid_release            (grid_release),
    .grid_present            (grid_present),
    .grid_cells              (grid_cells),
    .background_record_valid (background_record_valid),
    .background_record_data  (background_record_data),
    .background_record_ready (background_record_ready)
  );

  logic        exposure_valid;
  logic [27:0] exposure_pixels;
  logic [7:0]  exposure_row;
  logic [6:0]  exposure_beat;
  logic [7:0]  exposure_band;
  logic        exposure_bank;
  logic        exposure_cut;

  epc_backscatter u_backscatter (
    .clk                      (clk),
    .reset                    (reset),
    .test_enable              (scan_en),
    .vertical_valid           (vertical_valid),
    .vertical_row             (vertical_row),
    .vertical_beat            (vertical_beat),
    .vertical_band            (vertical_band),
    .vertical_bank            (vertical_bank),
    .blurred_valid            (blurred_valid),
    .blurred_pixels           (blurred_pixels),
    .blurred_row              (blurred_row),
    .blurred_beat             (blurred_beat),
    .blurred_band             (blurred_band),
    .blurred_bank             (blurred_bank),
    .blurred_cut              (blurred_cut),
    .backscatter_bank         (backscatter_bank),
    .backscatter_ratio        (backscatter_ratio),
    .grid_start               (grid_start),
    .grid_start_band          (grid_start_band),
    .grid_release             (grid_release),
    .grid_present             (grid_present),
    .grid_cells               (grid_cells),
    .exposure_valid           (exposure_valid),
    .exposure_pixels          (exposure_pixels),
    .exposure_row             (exposure_row),
    .exposure_beat            (exposure_beat),
    .exposure_band            (exposure_band),
    .exposure_bank            (exposure_bank),
    .exposure_cut             (exposure_cut),
    .backscatter_record_valid (backscatter_record_valid),
    .backscatter_record_data  (backscatter_record_data),
    .backscatter_record_ready (backscatter_record_ready),
    .background_missing_seen  (background_missing_seen)
  );

  // BLURRED-ROW FIFO
  logic        backend_valid;
  logic        backend_ready;
  logic [27:0] backend_pixels;
  logic        backend_band_start;
  logic        backend_bank;
  logic [7:0]  backend_row;
  logic [6:0]  backend_beat;
  logic        backend_empty;
  logic        row_skip;
  logic [7:0]  row_skip_row;
  logic        row_skip_pending;

  epc_row_fifo u_row_fifo (
    .clk                   (clk),
    .reset                 (reset),
    .test_enable           (scan_en),
    .exposure_valid        (exposure_valid),
    .exposure_pixels       (exposure_pixels),
    .exposure_row          (exposure_row),
    .exposure_beat         (exposure_beat),
    .exposure_band         (exposure_band),
    .exposure_bank         (exposure_bank),
    .exposure_cut          (exposure_cut),
    .backend_valid         (backend_valid),
    .backend_ready         (backend_ready),
    .backend_pixels        (backend_pixels),
    .backend_band_start    (backend_band_start),
    .backend_bank          (backend_bank),
    .backend_row           (backend_row),
    .backend_beat          (backend_beat),
    .backend_empty         (backend_empty),
    .row_skip              (row_skip),
    .row_skip_row          (row_skip_row),
    .row_skip_pending      (row_skip_pending),
    .fifo_peak             (fifo_peak),
    .overrun_seen          (overrun_seen),
    .row_fifo_record_valid (row_fifo_record_valid),
    .row_fifo_record_data  (row_fifo_record_data),
    .row_fifo_record_ready (row_fifo_record_ready)
  );

  // CROSSINGS AND TRACER
  logic [3:0]       lane_write;
  logic [3:0][39:0] lane_entry;
  logic [3:0][3:0]  lane_space;
  logic             pipeline_advance;
  logic             tracer_hold;
  logic [5:0]       lookup_label;
  logic             pair_valid;
  logic [7:0]       pair_row;
  logic [6:0]       pair_beat;
  logic             pair_band_start;
  logic [1:0]       pair_foreground;
  logic [1:0]       pair_upper_labelled;
  logic [11:0]      pixel_labels;
  logic [1:0]       pixel_labelled;
  logic [5:0]       upper_root;

  epc_crossing u_crossing (
    .clk                 (clk),
    .reset               (reset),
    .test_enable         (scan_en),
    .backend_valid       (backend_valid),
    .backend_ready       (backend_ready),
    .backend_pixels      (backend_pixels),
    .backend_band_start  (backend_band_start),
    .backend_bank        (backend_bank),
    .backend_row         (backend_row),
    .backend_beat        (backend_beat),
    .backend_empty       (backend_empty),
    .tracer_bank         (tracer_bank),
    .tracer_threshold    (tracer_threshold),
    .lane_write          (lane_write),
    .lane_entry          (lane_entry),
    .lane_space          (lane_space),
    .pipeline_advance    (pipeline_advance),
    .tracer_hold         (tracer_hold),
    .lookup_label        (lookup_label),
    .pair_valid          (pair_valid),
    .pair_row            (pair_row),
    .pair_beat           (pair_beat),
    .pair_band_start     (pair_band_start),
    .pair_foreground     (pair_foreground),
    .pair_upper_labelled (pair_upper_labelled),
    .pixel_labels        (pixel_labels),
    .pixel_labelled      (pixel_labelled),
    .upper_root          (upper_root)
  );

  logic [3:0]      match_valid;
  logic [3:0][5:0] match_label;
  logic            lanes_row_done;
  logic [7:0]      lanes_done_row;
  logic            retire_active;

  epc_tracer u_tracer (
    .clk                 (clk),
    .reset               (reset),
    .test_enable         (scan_en),
    .pipeline_advance    (pipeline_advance),
    .tracer_hold         (tracer_hold),
    .lookup_label        (lookup_label),
    .pair_valid          (pair_valid),
    .pair_row            (pair_row),
    .pair_beat           (pair_beat),
    .pair_band_start     (pair_band_start),
    .pair_foreground     (pair_foreground),
    .pair_upper_labelled (pair_upper_labelled),
    .pixel_labels        (pixel_labels),
    .pixel_labelled      (pixel_labelled),
    .upper_root          (upper_root),
    .match_valid         (match_valid),
    .match_label         (match_label),
    .lanes_row_done      (lanes_row_done),
    .lanes_done_row      (lanes_done_row),
    .retire_active       (retire_active),
    .tracer_record_valid (tracer_record_valid),
    .tracer_record_data  (tracer_record_data),
    .tracer_record_ready (tracer_record_ready),
    .band_done           (band_done),
    .band_cycles         (band_cycles),
    .band_cycles_valid   (band_cycles_valid)
  );

  // EDGE QUEUE AND EDGE FILE
  logic        load_valid;
  logic        load_enable;
  logic [11:0] load_position;
  logic [7:0]  load_first;
  logic [7:0]  load_last;
  logic [7:0]  load_identifier;
  logic        load_horizontal;
  logic [7:0]  load_start;
  logic [7:0]  load_end;
  logic        load_accept;
  logic        load_full;
  logic [7:0]  backend_band;
  logic        backend_row_valid;

  epc_edge_queue u_edge_queue (
    .clk                     (clk),
    .reset                   (reset),
    .test_enable             (scan_en),
    .edge_tdata              (edge_tdata),
    .edge_tvalid             (edge_tvalid),
    .edge_tready             (edge_tready),
    .edge_match_distance     (edge_match_distance),
    .edge_bank               (edge_bank),
    .backend_band            (backend_band),
    .backend_row_valid       (backend_row_valid),
    .lanes_done_row          (lanes_done_row),
    .load_valid              (load_valid),
    .load_enable             (load_enable),
    .load_position           (load_position),
    .load_first              (load_first),
    .load_last               (load_last),
    .load_identifier         (load_identifier),
    .load_horizontal         (load_horizontal),
    .load_start              (load_start),
    .load_end                (load_end),
    .load_accept             (load_accept),
    .load_full               (load_full),
    .edge_queue_record_valid (edge_queue_record_valid),
    .edge_queue_record_data  (edge_queue_record_data),
    .edge_queue_record_ready (edge_queue_record_ready)
  );

  logic [EDGE_ENTRIES-1:0]           entry_valid;
  logic [EDGE_ENTRIES-1:0]           entry_horizontal;
  logic [EDGE_ENTRIES-1:0][7:0]      entry_start;
  logic [EDGE_ENTRIES-1:0][7:0]      entry_end;
  logic [EDGE_ENTRIES-1:0][11:0]     entry_position;
  logic [EDGE_ENTRIES-1:0][7:0]      entry_first;
  logic [EDGE_ENTRIES-1:0][7:0]      entry_last;
  logic                              entry_load;
  logic [EDGE_ENTRIES-1:0]           entry_load_slot;
  logic [EDGE_ENTRIES-1:0]           entry_move;
  logic                              entry_move_up;
  logic [7:0][EDGE_ENTRIES-1:0]      read_index;
  logic [7:0][11:0]                  read_position;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][7:0]                   split_row;           // lanes 2 and 3 only
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0][EDGE_ENTRIES-1:0]      entry_passed;
  logic [3:0]                        epe_write;
  logic [3:0][EDGE_ENTRIES-1:0]      epe_write_index;
  logic [3:0][11:0]                  epe_write_value;
  logic [3:0]                        token_done;
  logic [3:0]                        token_bank;

  epc_edge_file #(
    .EDGE_ENTRIES (EDGE_ENTRIES)
  ) u_edge_file (
    .clk                    (clk),
    .reset                  (reset),
    .test_enable            (scan_en),
    .load_valid             (load_valid),
    .load_enable            (load_enable),
    .load_position          (load_position),
    .load_first             (load_first),
    .load_last              (load_last),
    .load_identifier        (load_identifier),
    .load_horizontal        (load_horizontal),
    .load_start             (load_start),
    .load_end               (load_end),
    .load_accept            (load_accept),
    .load_full              (load_full),
    .entry_valid            (entry_valid),
    .entry_horizontal       (entry_horizontal),
    .entry_start            (entry_start),
    .entry_end              (entry_end),
    .entry_first            (entry_first),
    .entry_last             (entry_last),
    .entry_position         (entry_position),
    .entry_load             (entry_load),
    .entry_load_slot        (entry_load_slot),
    .entry_move             (entry_move),
    .entry_move_up          (entry_move_up),
    .read_index             (read_index),
    .read_position          (read_position),
    .split_row              (split_row[3:2]),
    .entry_passed           (entry_passed),
    .epe_write              (epe_write),
    .epe_write_index        (epe_write_index),
    .epe_write_value        (epe_write_value),
    .token_done             (token_done),
    .token_bank             (token_bank),
    .lanes_row_done         (lanes_row_done),
    .lanes_done_row         (lanes_done_row),
    .backend_band           (backend_band),
    .backend_row_valid      (backend_row_valid),
    .row_skip               (row_skip),
    .row_skip_row           (row_skip_row),
    .row_skip_pending       (row_skip_pending),
    .edge_bank              (edge_bank),
    .retire_active          (retire_active),
    .edge_file_record_valid (edge_file_record_valid),
    .edge_file_record_data  (edge_file_record_data),
    .edge_file_record_ready (edge_file_record_ready)
  );

  // EPE LANES
  // Lanes 0 and 1 take row crossings, lanes 2 and 3 column crossings.
  epc_epe_lane #(
    .HORIZONTAL   (0),
    .EDGE_ENTRIES (EDGE_ENTRIES)
  ) u_lane_0 (
    .clk                 (clk),
    .reset               (reset),
    .test_enable         (scan_en),
    .lane_write          (lane_write[0]),
    .lane_entry          (lane_entry[0]),
    .lane_space          (lane_space[0]),
    .edge_match_distance (edge_match_distance),
    .entry_valid         (entry_valid),
    .entry_horizontal    (entry_horizontal),
    .entry_start         (entry_start),
    .entry_end           (entry_end),
    .entry_first         (entry_first),
    .entry_last          (entry_last),
    .entry_position      (entry_position),
    .entry_load          (entry_load),
    .entry_load_slot     (entry_load_slot),
    .entry_move          (entry_move),
    .entry_move_up       (entry_move_up),
    .split_row           (split_row[0]),
    .entry_passed        ('0),
    .read_p_index        (read_index[0]),
    .read_p_position     (read_position[0]),
    .read_q_index        (read_index[1]),
    .read_q_position     (read_position[1]),
    .epe_write           (epe_write[0]),
    .epe_write_index     (epe_write_index[0]),
    .epe_write_value     (epe_write_value[0]),
    .match_valid         (match_valid[0]),
    .match_label         (match_label[0]),
    .token_done          (token_done[0]),
    .token_bank          (token_bank[0])
  );

  epc_epe_lane #(
    .HORIZONTAL   (0),
    .EDGE_ENTRIES (EDGE_ENTRIES)
  ) u_lane_1 (
    .clk                 (clk),
    .reset               (reset),
    .test_enable         (scan_en),
    .lane_write          (lane_write[1]),
    .lane_entry          (lane_entry[1]),
    .lane_space          (lane_space[1]),
    .edge_match_distance (edge_match_distance),
    .entry_valid         (entry_valid),
    .entry_horizontal    (entry_horizontal),
    .entry_start         (entry_start),
    .entry_end           (entry_end),
    .entry_first         (entry_first),
    .entry_last          (entry_last),
    .entry_position      (entry_position),
    .entry_load          (entry_load),
    .entry_load_slot     (entry_load_slot),
    .entry_move          (entry_move),
    .entry_move_up       (entry_move_up),
    .split_row           (split_row[1]),
    .entry_passed        ('0),
    .read_p_index        (read_index[2]),
    .read_p_position     (read_position[2]),
    .read_q_index        (read_index[3]),
    .read_q_position     (read_position[3]),
    .epe_write           (epe_write[1]),
    .epe_write_index     (epe_write_index[1]),
    .epe_write_value     (epe_write_value[1]),
    .match_valid         (match_valid[1]),
    .match_label         (match_label[1]),
    .token_done          (token_done[1]),
    .token_bank          (token_bank[1])
  );

  epc_epe_lane #(
    .HORIZONTAL   (1),
    .EDGE_ENTRIES (EDGE_ENTRIES)
  ) u_lane_2 (
    .clk                 (clk),
    .reset               (reset),
    .test_enable         (scan_en),
    .lane_write          (lane_write[2]),
    .lane_entry          (lane_entry[2]),
    .lane_space          (lane_space[2]),
    .edge_match_distance (edge_match_distance),
    .entry_valid         (entry_valid),
    .entry_horizontal    (entry_horizontal),
    .entry_start         (entry_start),
    .entry_end           (entry_end),
    .entry_first         (entry_first),
    .entry_last          (entry_last),
    .entry_position      ('0),
    .entry_load          (entry_load),
    .entry_load_slot     (entry_load_slot),
    .entry_move          (entry_move),
    .entry_move_up       (entry_move_up),
    .split_row           (split_row[2]),
    .entry_passed        (entry_passed[0]),
    .read_p_index        (read_index[4]),
    .read_p_position     (read_position[4]),
    .read_q_index        (read_index[5]),
    .read_q_position     (read_position[5]),
    .epe_write           (epe_write[2]),
    .epe_write_index     (epe_write_index[2]),
    .epe_write_value     (epe_write_value[2]),
    .match_valid         (match_valid[2]),
    .match_label         (match_label[2]),
    .token_done          (token_done[2]),
    .token_bank          (token_bank[2])
  );

  epc_epe_lane #(
    .HORIZONTAL   (1),
    .EDGE_ENTRIES (EDGE_ENTRIES)
  ) u_lane_3 (
    .clk                 (clk),
    .reset               (reset),
    .test_enable         (scan_en),
    .lane_write          (lane_write[3]),
    .lane_entry          (lane_entry[3]),
    .lane_space          (lane_space[3]),
    .edge_match_distance (edge_match_distance),
    .entry_valid         (entry_valid),
    .entry_horizontal    (entry_horizontal),
    .entry_start         (entry_start),
    .entry_end           (entry_end),
    .entry_first         (entry_first),
    .entry_last          (entry_last),
    .entry_position      ('0),
    .entry_load          (entry_load),
    .entry_load_slot     (entry_load_slot),
    .entry_move          (entry_move),
    .entry_move_up       (entry_move_up),
    .split_row           (split_row[3]),
    .entry_passed        (entry_passed[1]),
    .read_p_index        (read_index[6]),
    .read_p_position     (read_position[6]),
    .read_q_index        (read_index[7]),
    .read_q_position     (read_position[7]),
    .epe_write           (epe_write[3]),
    .epe_write_index     (epe_write_index[3]),
    .epe_write_value     (epe_write_value[3]),
    .match_valid         (match_valid[3]),
    .match_label         (match_label[3]),
    .token_done          (token_done[3]),
    .token_bank          (token_bank[3])
  );

  // RESULT OUTPUT
  epc_result_output u_result_output (
    .clk                      (clk),
    .reset                    (reset),
    .test_enable              (scan_en),
    .edge_file_record_valid   (edge_file_record_valid),
    .edge_file_record_data    (edge_file_record_data),
    .edge_file_record_ready   (edge_file_record_ready),
    .edge_queue_record_valid  (edge_queue_record_valid),
    .edge_queue_record_data   (edge_queue_record_data),
    .edge_queue_record_ready  (edge_queue_record_ready),
    .tracer_record_valid      (tracer_record_valid),
    .tracer_record_data       (tracer_record_data),
    .tracer_record_ready      (tracer_record_ready),
    .row_fifo_record_valid    (row_fifo_record_valid),
    .row_fifo_record_data     (row_fifo_record_data),
    .row_fifo_record_ready    (row_fifo_record_ready),
    .backscatter_record_valid (backscatter_record_valid),
    .backscatter_record_data  (backscatter_record_data),
    .backscatter_record_ready (backscatter_record_ready),
    .background_record_valid  (background_record_valid),
    .background_record_data   (background_record_data),
    .background_record_ready  (background_record_ready),
    .pixel_input_record_valid (pixel_input_record_valid),
    .pixel_input_record_data  (pixel_input_record_data),
    .pixel_input_record_ready (pixel_input_record_ready),
    .result_tdata             (result_tdata),
    .result_tvalid            (result_tvalid),
    .result_tlast             (result_tlast),
    .result_tready            (result_tready)
  );

endmodule
