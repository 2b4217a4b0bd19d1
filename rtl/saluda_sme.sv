// Spectrometer moment engine: west ingress, east egress, fabric port on the south edge.
module saluda_sme #(
  parameter int SPIKE_DEPTH = 33
) (
  input  logic         clk,
  input  logic         fab_clk,
  input  logic         rst_n,
  input  logic         fab_rst_n,

  input  logic         in_valid,
  input  logic         in_first,
  input  logic [127:0] in_data,
  output logic         in_ready,

  input  logic         spec_ready,
  output logic         spec_valid,
  output logic         spec_last,
  output logic [31:0]  spec_data,

  input  logic         rec_ready,
  output logic         rec_valid,
  output logic         rec_last,
  output logic [63:0]  rec_data,

  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // SCAN PORTS
  // The chains are stitched in layout, so the RTL only reserves the pins.
  assign scan_out = '0;

  // RESETS
  logic core_rst_n;

  sme_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // The chip releases fab_rst_n on a fab_clk edge, and the release is timed at the pin as recovery and removal, so
  // the fabric side has no synchronizer and takes an AHB transfer on the first edge after the pin rises.

  // STALL
  logic spec_stall;
  logic rec_stall;
  logic stall_request;
  logic hold_west;
  logic hold_centre;
  logic hold_east;

  sme_stall u_stall (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .spec_stall    (spec_stall),
    .rec_stall     (rec_stall),
    .stall_request (stall_request),
    .hold_west     (hold_west),
    .hold_centre   (hold_centre),
    .hold_east     (hold_east)
  );

  // SETTINGS
  logic [15:0] pixel_threshold;
  logic [22:0] spike_threshold;
  logic [3:0]  avg_shift;
  logic [9:0]  window_a_first;
  logic [9:0]  window_a_last;
  logic [9:0]  window_b_first;
  logic [9:0]  window_b_last;
  logic        avg_restart_pending;
  logic        avg_restart_taken;
  logic        header_accepted;
  logic        records_done;
  logic        framing_dropped;
  logic        framing_truncated;

  logic [1:0][31:0] store_shot_id;
  logic [1:0][22:0] store_spike_threshold;
  logic [1:0][3:0]  store_avg_shift;
  logic [1:0]       store_avg_restart;
  logic [1:0][9:0]  store_window_a_first;
  logic [1:0][9:0]  store_window_a_last;
  logic [1:0][9:0]  store_window_b_first;
  logic [1:0][9:0]  store_window_b_last;
  logic [1:0]       store_truncated;

  // INGRESS
  logic         page_released;
  logic         page_released_index;
  logic         lane_valid;
  logic         lane_marker;
  logic [127:0] lane_pixels;
  logic [9:0]   lane_column;
  logic         lane_pad;
  logic [15:0]  lane_pixel_threshold;
  logic [15:0]  shot_normalization;
  logic         cal_read;
  logic [9:0]   cal_read_column;
  logic         cal_read_next;
  logic         cal_consume;

  sme_ingress u_ingress (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .hold                  (hold_west),
    .scan_en               (scan_en),
    .in_valid              (in_valid),
    .in_first              (in_first),
    .in_data               (in_data),
    .in_ready              (in_ready),
    .stall_request         (stall_request),
    .pixel_threshold       (pixel_threshold),
    .spike_threshold       (spike_threshold),
    .avg_shift             (avg_shift),
    .window_a_first        (window_a_first),
    .window_a_last         (window_a_last),
    .window_b_first        (window_b_first),
    .window_b_last         (window_b_last),
    .avg_restart_pending   (avg_restart_pending),
    .avg_restart_taken     (avg_restart_taken),
    .header_accepted       (header_accepted),
    .framing_dropped       (framing_dropped),
    .framing_truncated     (framing_truncated),
    .page_released         (page_released),
    .page_released_index   (page_released_index),
    .lane_valid            (lane_valid),
    .lane_marker           (lane_marker),
    .lane_pixels           (lane_pixels),
    .lane_column           (lane_column),
    .lane_pad              (lane_pad),
    .lane_pixel_threshold  (lane_pixel_threshold),
    .shot_normalization    (shot_normalization),
    .cal_read              (cal_read),
    .cal_read_column       (cal_read_column),
    .cal_read_next         (cal_read_next),
    .cal_consume           (cal_consume),
    .store_shot_id         (store_shot_id),
    .store_spike_threshold (store_spike_threshold),
    .store_avg_shift       (store_avg_shift),
    .store_avg_restart     (store_avg_restart),
    .store_window_a_first  (store_window_a_first),
    .store_window_a_last   (store_window_a_last),
    .store_window_b_first  (store_window_b_first),
    .store_window_b_last   (store_window_b_last),
    .store_truncated       (store_truncated)
  );

  // CALIBRATION
  logic [255:0] cal_word;
  logic         fab_request;
  logic         fab_write;
  logic [14:0]  fab_address;
  logic [31:0]  fab_wdata;
  logic [3:0]   fab_byte_enable;
  logic         fab_ack;
  logic [31:0]  fab_rdata;

  sme_calib u_calib (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .cal_read        (cal_read),
    .cal_read_column (cal_read_column),
    .cal_read_next   (cal_read_next),
    .cal_consume     (cal_consume),
    .cal_word        (cal_word),
    .fab_request     (fab_request),
    .fab_write       (fab_write),
    .fab_address     (fab_address[14:2]),
    .fab_wdata       (fab_wdata),
    .fab_byte_enable (fab_byte_enable),
    .fab_ack         (fab_ack),
    .fab_rdata       (fab_rdata)
  );

  // ROW LANES
  logic [7:0]       pixel_valid;
  logic [7:0]       pixel_marker;
  logic [127:0]     pixels;
  logic [7:0][9:0]  pixel_column;

  for (genvar row = 0; row < 8; row++) begin : gen_lane
    sme_lane u_lane (
      .clk                (clk),
      .rst_n              (core_rst_n),
      .hold               (hold_west),
      .scan_en            (scan_en),
      .in_valid           (lane_valid),
      .in_marker          (lane_marker),
      .in_pixel           (lane_pixels[16*row +: 16]),
      .in_pixel_threshold (lane_pixel_threshold),
      .calib_pedestal     (cal_word[32*row +: 16]),
      .calib_gain         (cal_word[32*row+16 +: 16]),
      .in_column          (lane_column),
      .in_pad             (lane_pad),
      .out_valid          (pixel_valid[row]),
      .out_marker         (pixel_marker[row]),
      .out_pixel          (pixels[16*row +: 16]),
      .out_column         (pixel_column[row])
    );
  end

  // COLUMN SUM
  logic        bin_valid;
  logic        bin_marker;
  logic [23:0] bin;
  logic [9:0]  bin_column;
  logic        bin_last;

  sme_column_sum u_column_sum (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .hold               (hold_west),
    .scan_en            (scan_en),
    .pixel_valid        (pixel_valid[0]),
    .pixel_marker       (pixel_marker[0]),
    .pixels             (pixels),
    .pixel_column       (pixel_column[0]),
    .shot_normalization (shot_normalization),
    .bin_valid          (bin_valid),
    .bin_marker         (bin_marker),
    .bin                (bin),
    .bin_column         (bin_column),
    .bin_last           (bin_last)
  );

  // SPECTRUM EGRESS
  sme_spectrum_out u_spectrum_out (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .hold       (hold_east),
    .scan_en    (scan_en),
    .bin_valid  (bin_valid),
    .bin        (bin),
    .bin_last   (bin_last),
    .spec_ready (spec_ready),
    .spec_valid (spec_valid),
    .spec_last  (spec_last),
    .spec_data  (spec_data),
    .spec_stall (spec_stall)
  );

  // PAGER AND PROJECTION
  logic         page_write;
  logic [7:0]   page_write_address;
  logic [191:0] page_write_data;
  logic         page_read;
  logic [7:0]   page_read_address;
  logic [191:0] page_read_data;
  logic         sums_valid;
  logic         sums_page;
  logic [10:0]  sums_n;
  logic [19:0]  sums_sx;
  logic [29:0]  sums_sxx;
  logic [29:0]  sums_sy;
  logic [39:0]  sums_sxy;

  sme_pager u_pager (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .hold                 (hold_centre),
    .scan_en              (scan_en),
    .bin_valid            (bin_valid),
    .bin_marker           (bin_marker),
    .bin                  (bin),
    .bin_column           (bin_column),
    .bin_last             (bin_last),
    .store_window_a_first (store_window_a_first),
    .store_window_a_last  (store_window_a_last),
    .store_window_b_first (store_window_b_first),
    .store_window_b_last  (store_window_b_last),
    .page_write           (page_write),
    .page_write_address   (page_write_address),
    .page_write_data      (page_write_data),
    .sums_valid           (sums_valid),
    .sums_page            (sums_page),
    .sums_n               (sums_n),
    .sums_sx              (sums_sx),
    .sums_sxx             (sums_sxx),
    .sums_sy              (sums_sy),
    .sums_sxy             (sums_sxy)
  );

  sme_projection u_projection (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .hold               (hold_centre),
    .scan_en            (scan_en),
    .page_write         (page_write),
    .page_write_address (page_write_address),
    .page_write_data    (page_write_data),
    .page_read          (page_read),
    .page_read_address  (page_read_address),
    .page_read_data     (page_read_data)
  );

  // FIT
  logic             fit_job_valid;
  logic             fit_job_ready;
  logic [10:0]      fit_n;
  logic [19:0]      fit_sx;
  logic [29:0]      fit_sxx;
  logic [29:0]      fit_sy;
  logic [39:0]      fit_sxy;
  logic             fit_result_valid;
  logic [47:0]      fit_slope;
  logic [47:0]      fit_intercept;
  logic             fit_degenerate;
  logic             fit_saturated;
  logic [1:0]       result_valid;
  logic [1:0][47:0] result_slope;
  logic [1:0][47:0] result_intercept;
  logic [1:0]       result_degenerate;
  logic [1:0]       result_saturated;
  logic             result_taken;
  logic             result_taken_page;

  sme_fit u_fit (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .hold              (hold_centre),
    .scan_en           (scan_en),
    .sums_valid        (sums_valid),
    .sums_page         (sums_page),
    .sums_n            (sums_n),
    .sums_sx           (sums_sx),
    .sums_sxx          (sums_sxx),
    .sums_sy           (sums_sy),
    .sums_sxy          (sums_sxy),
    .fit_job_valid     (fit_job_valid),
    .fit_job_ready     (fit_job_ready),
    .fit_n             (fit_n),
    .fit_sx            (fit_sx),
    .fit_sxx           (fit_sxx),
    .fit_sy            (fit_sy),
    .fit_sxy           (fit_sxy),
    .fit_result_valid  (fit_result_valid),
    .fit_slope         (fit_slope),
    .fit_intercept     (fit_intercept),
    .fit_degenerate    (fit_degenerate),
    .fit_saturated     (fit_saturated),
    .result_valid      (result_valid),
    .result_slope      (result_slope),
    .result_intercept  (result_intercept),
    .result_degenerate (result_degenerate),
    .result_saturated  (result_saturated),
    .result_taken      (result_taken),
    .result_taken_page (result_taken_page)
  );

  // POST PASS
  logic        table_free;
  logic        post_valid;
  logic        post_first;
  logic        post_last;
  logic [9:0]  post_bin;
  logic [22:0] post_t0;
  logic [22:0] post_t1;
  logic        update_valid;
  logic [9:0]  update_bin;
  logic [23:0] update_value0;
  logic [23:0] update_value1;
  logic [3:0]  update_shift;
  logic        update_restart;
  logic [31:0] bank_shot_id;
  logic [47:0] bank_slope;
  logic [47:0] bank_intercept;
  logic        bank_fit_degenerate;
  logic        bank_fit_saturated;
  logic        bank_truncated;
  logic        bank_avg_restarted;

  sme_post u_post (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .hold                  (hold_centre),
    .scan_en               (scan_en),
    .result_valid          (result_valid),
    .result_slope          (result_slope),
    .result_intercept      (result_intercept),
    .result_degenerate     (result_degenerate),
    .result_saturated      (result_saturated),
    .result_taken          (result_taken),
    .result_taken_page     (result_taken_page),
    .store_shot_id         (store_shot_id),
    .store_spike_threshold (store_spike_threshold),
    .store_avg_shift       (store_avg_shift),
    .store_avg_restart     (store_avg_restart),
    .store_truncated       (store_truncated),
    .table_free            (table_free),
    .page_read             (page_read),
    .page_read_address     (page_read_address),
    .page_read_data        (page_read_data),
    .post_valid            (post_valid),
    .post_first            (post_first),
    .post_last             (post_last),
    .post_bin              (post_bin),
    .post_t0               (post_t0),
    .post_t1               (post_t1),
    .update_valid          (update_valid),
    .update_bin            (update_bin),
    .update_value0         (update_value0),
    .update_value1         (update_value1),
    .update_shift          (update_shift),
    .update_restart        (update_restart),
    .bank_shot_id          (bank_shot_id),
    .bank_slope            (bank_slope),
    .bank_intercept        (bank_intercept),
    .bank_fit_degenerate   (bank_fit_degenerate),
    .bank_fit_saturated    (bank_fit_saturated),
    .bank_truncated        (bank_truncated),
    .bank_avg_restarted    (bank_avg_restarted),
    .page_released         (page_released),
    .page_released_index   (page_released_index)
  );

  // RUNNING AVERAGE
  logic        avg_request;
  logic [9:0]  avg_bin;
  logic        avg_ack;
  logic [31:0] avg_rdata;

  sme_average u_average (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .hold           (hold_centre),
    .scan_en        (scan_en),
    .update_valid   (update_valid),
    .update_bin     (update_bin),
    .update_value0  (update_value0),
    .update_value1  (update_value1),
    .update_shift   (update_shift),
    .update_restart (update_restart),
    .avg_request    (avg_request),
    .avg_bin        (avg_bin),
    .avg_ack        (avg_ack),
    .avg_rdata      (avg_rdata)
  );

  // SEGMENTER AND SPIKE TABLE
  logic        spike_valid;
  logic [9:0]  spike_first_bin;
  logic [9:0]  spike_last_bin;
  logic [33:0] spike_s0;
  logic [43:0] spike_s1;
  logic [53:0] spike_s2;
  logic        spectrum_valid;
  logic [33:0] spectrum_s0;
  logic [43:0] spectrum_s1;
  logic [53:0] spectrum_s2;
  logic [9:0]  spectrum_found;
  logic        table_clear;
  logic        table_idle;
  logic [6:0]  table_count;
  logic [5:0]  table_read_index;
  logic [9:0]  table_read_first_bin;
  logic [9:0]  table_read_last_bin;
  logic [33:0] table_read_s0;
  logic [43:0] table_read_s1;
  logic [53:0] table_read_s2;

  sme_segmenter u_segmenter (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .hold            (hold_east),
    .scan_en         (scan_en),
    .post_valid      (post_valid),
    .post_first      (post_first),
    .post_last       (post_last),
    .post_bin        (post_bin),
    .post_t0         (post_t0),
    .post_t1         (post_t1),
    .spike_valid     (spike_valid),
    .spike_first_bin (spike_first_bin),
    .spike_last_bin  (spike_last_bin),
    .spike_s0        (spike_s0),
    .spike_s1        (spike_s1),
    .spike_s2        (spike_s2),
    .spectrum_valid  (spectrum_valid),
    .spectrum_s0     (spectrum_s0),
    .spectrum_s1     (spectrum_s1),
    .spectrum_s2     (spectrum_s2),
    .spectrum_found  (spectrum_found)
  );

  sme_spike_table #(
    .DEPTH (SPIKE_DEPTH)
  ) u_spike_table (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .hold                 (hold_east),
    .scan_en              (scan_en),
    .spike_valid          (spike_valid),
    .spike_first_bin      (spike_first_bin),
    .spike_last_bin       (spike_last_bin),
    .spike_s0             (spike_s0),
    .spike_s1             (spike_s1),
    .spike_s2             (spike_s2),
    .table_clear          (table_clear),
    .table_free           (table_free),
    .table_idle           (table_idle),
    .table_count          (table_count),
    .table_read_index     (table_read_index),
    .table_read_first_bin (table_read_first_bin),
    .table_read_last_bin  (table_read_last_bin),
    .table_read_s0        (table_read_s0),
    .table_read_s1        (table_read_s1),
    .table_read_s2        (table_read_s2)
  );

  // MOMENTS AND DIVIDER
  logic         mom_job_valid;
  logic         mom_job_ready;
  logic [6:0]   mom_job_tag;
  logic [33:0]  mom_s0;
  logic [43:0]  mom_s1;
  logic [53:0]  mom_s2;
  logic         mom_result_valid;
  logic [6:0]   mom_result_tag;
  logic [31:0]  mom_centroid;
  logic [31:0]  mom_variance;
  logic         mom_dark;
  logic         div_req_valid;
  logic [7:0]   div_req_tag;
  logic [101:0] div_req_dividend;
  logic [67:0]  div_req_divisor;
  logic         div_resp_valid;
  logic [7:0]   div_resp_tag;
  logic [47:0]  div_resp_quotient;
  logic         div_resp_saturated;
  logic         div_resp_divide_by_zero;

  sme_moments u_moments (
    .clk                     (clk),
    .rst_n                   (core_rst_n),
    .hold                    (hold_centre),
    .scan_en                 (scan_en),
    .fit_job_valid           (fit_job_valid),
    .fit_job_ready           (fit_job_ready),
    .fit_n                   (fit_n),
    .fit_sx                  (fit_sx),
    .fit_sxx                 (fit_sxx),
    .fit_sy                  (fit_sy),
    .fit_sxy                 (fit_sxy),
    .fit_result_valid        (fit_result_valid),
    .fit_slope               (fit_slope),
    .fit_intercept           (fit_intercept),
    .fit_degenerate          (fit_degenerate),
    .fit_saturated           (fit_saturated),
    .mom_job_valid           (mom_job_valid),
    .mom_job_ready           (mom_job_ready),
    .mom_job_tag             (mom_job_tag),
    .mom_s0                  (mom_s0),
    .mom_s1                  (mom_s1),
    .mom_s2                  (mom_s2),
    .mom_result_valid        (mom_result_valid),
    .mom_result_tag          (mom_result_tag),
    .mom_centroid            (mom_centroid),
    .mom_variance            (mom_variance),
    .mom_dark                (mom_dark),
    .div_req_valid           (div_req_valid),
    .div_req_tag             (div_req_tag),
    .div_req_dividend        (div_req_dividend),
    .div_req_divisor         (div_req_divisor),
    .div_resp_valid          (div_resp_valid),
    .div_resp_tag            (div_resp_tag),
    .div_resp_quotient       (div_resp_quotient),
    .div_resp_saturated      (div_resp_saturated),
    .div_resp_divide_by_zero (div_resp_divide_by_zero)
  );

  sme_divider u_divider (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .hold                (hold_centre),
    .scan_en             (scan_en),
    .req_valid           (div_req_valid),
    .req_tag             (div_req_tag),
    .req_dividend        (div_req_dividend),
    .req_divisor         (div_req_divisor),
    .resp_valid          (div_resp_valid),
    .resp_tag            (div_resp_tag),
    .resp_quotient       (div_resp_quotient),
    .resp_saturated      (div_resp_saturated),
    .resp_divide_by_zero (div_resp_divide_by_zero)
  );

  // RECORD EGRESS
  sme_record_out u_record_out (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .hold                 (hold_east),
    .scan_en              (scan_en),
    .bank_shot_id         (bank_shot_id),
    .bank_slope           (bank_slope),
    .bank_intercept       (bank_intercept),
    .bank_fit_degenerate  (bank_fit_degenerate),
    .bank_fit_saturated   (bank_fit_saturated),
    .bank_truncated       (bank_truncated),
    .bank_avg_restarted   (bank_avg_restarted),
    .spectrum_valid       (spectrum_valid),
    .spectrum_s0          (spectrum_s0),
    .spectrum_s1          (spectrum_s1),
    .spectrum_s2          (spectrum_s2),
    .spectrum_found       (spectrum_found),
    .table_idle           (table_idle),
    .table_count          (table_count),
    .table_read_index     (table_read_index),
    .table_read_first_bin (table_read_first_bin),
    .table_read_last_bin  (table_read_last_bin),
    .table_read_s0        (table_read_s0),
    .table_read_s1        (table_read_s1),
    .table_read_s2        (table_read_s2),
    .table_clear          (table_clear),
    .table_free           (table_free),
    .mom_job_valid        (mom_job_valid),
    .mom_job_ready        (mom_job_ready),
    .mom_job_tag          (mom_job_tag),
    .mom_s0               (mom_s0),
    .mom_s1               (mom_s1),
    .mom_s2               (mom_s2),
    .mom_result_valid     (mom_result_valid),
    .mom_result_tag       (mom_result_tag),
    .mom_centroid         (mom_centroid),
    .mom_variance         (mom_variance),
    .mom_dark             (mom_dark),
    .records_done         (records_done),
    .rec_valid            (rec_valid),
    .rec_last             (rec_last),
    .rec_data             (rec_data),
    .rec_ready            (rec_ready),
    .rec_stall            (rec_stall)
  );

  // FABRIC
  logic        core_reset_seen;
  logic        write_push;
  logic [14:2] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_byte_enable;
  logic        write_full;
  logic        write_empty;
  logic        request_start;
  logic        request_write;
  logic [15:2] request_address;
  logic [25:0] request_wdata;
  logic        request_idle;
  logic        request_done;
  logic [31:0] response_rdata;
  logic        entry_valid;
  logic [14:2] entry_address;
  logic [31:0] entry_data;
  logic [3:0]  entry_byte_enable;
  logic        entry_pop;
  logic        entry_taken;
  logic        command_valid;
  logic        command_write;
  logic [15:2] command_address;
  logic [25:0] command_wdata;
  logic        command_done;
  logic [31:0] command_rdata;

  sme_ahb u_ahb (
    .fab_clk           (fab_clk),
    .fab_rst_n         (fab_rst_n),
    .scan_en           (scan_en),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .core_reset_seen   (core_reset_seen),
    .write_push        (write_push),
    .write_address     (write_address),
    .write_data        (write_data),
    .write_byte_enable (write_byte_enable),
    .write_full        (write_full),
    .write_empty       (write_empty),
    .request_start     (request_start),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_wdata     (request_wdata),
    .request_idle      (request_idle),
    .request_done      (request_done),
    .response_rdata    (response_rdata)
  );

  sme_fabric_cdc u_fabric_cdc (
    .fab_clk           (fab_clk),
    .fab_rst_n         (fab_rst_n),
    .scan_en           (scan_en),
    .core_reset_seen   (core_reset_seen),
    .write_push        (write_push),
    .write_address     (write_address),
    .write_data        (write_data),
    .write_byte_enable (write_byte_enable),
    .write_full        (write_full),
    .write_empty       (write_empty),
    .request_start     (request_start),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_wdata     (request_wdata),
    .request_idle      (request_idle),
    .request_done      (request_done),
    .response_rdata    (response_rdata),
    .clk               (clk),
    .rst_n             (core_rst_n),
    .entry_valid       (entry_valid),
    .entry_address     (entry_address),
    .entry_data        (entry_data),
    .entry_byte_enable (entry_byte_enable),
    .entry_pop         (entry_pop),
    .entry_taken       (entry_taken),
    .command_valid     (command_valid),
    .command_write     (command_write),
    .command_address   (command_address),
    .command_wdata     (command_wdata),
    .command_done      (command_done),
    .command_rdata     (command_rdata)
  );

  sme_regs #(
    .TABLE_DEPTH (SPIKE_DEPTH)
  ) u_regs (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .pixel_threshold     (pixel_threshold),
    .spike_threshold     (spike_threshold),
    .avg_shift           (avg_shift),
    .window_a_first      (window_a_first),
    .window_a_last       (window_a_last),
    .window_b_first      (window_b_first),
    .window_b_last       (window_b_last),
    .avg_restart_pending (avg_restart_pending),
    .avg_restart_taken   (avg_restart_taken),
    .header_accepted     (header_accepted),
    .records_done        (records_done),
    .framing_dropped     (framing_dropped),
    .framing_truncated   (framing_truncated),
    .fab_request         (fab_request),
    .fab_write           (fab_write),
    .fab_address         (fab_address),
    .fab_wdata           (fab_wdata),
    .fab_byte_enable     (fab_byte_enable),
    .fab_ack             (fab_ack),
    .fab_rdata           (fab_rdata),
    .avg_request         (avg_request),
    .avg_bin             (avg_bin),
    .avg_ack             (avg_ack),
    .avg_rdata           (avg_rdata),
    .entry_valid         (entry_valid),
    .entry_address       (entry_address),
    .entry_data          (entry_data),
    .entry_byte_enable   (entry_byte_enable),
    .entry_pop           (entry_pop),
    .entry_taken         (entry_taken),
    .command_valid       (command_valid),
    .command_write       (command_write),
    .command_address     (command_address),
    .command_wdata       (command_wdata),
    .command_done        (command_done),
    .command_rdata       (command_rdata)
  );

  // SPARE CELLS
  // The groups are spread over the core by the floorplan, so that a metal-only change finds gates and registers
  // within reach of any unit.
  localparam int SPARE_GROUPS = 24;

  for (genvar group = 0; group < SPARE_GROUPS; group++) begin : gen_spare
    sme_spare_cells u_spare (
      .clk     (clk),
      .scan_en (scan_en)
    );
  end

endmodule
