`timescale 1ns/1ps

module saluda_sme_tb;

  import sme_model_pkg::*;

  // DESIGN CONSTANTS
  localparam int CAL_WORDS   = 8192;
  localparam longint NEVER   = 64'sh3FFF_FFFF_FFFF_FFFF;
  localparam real FAB_PERIOD_NS = 20.0;
  localparam real FAB_DRIVE_NS  = 4.0;
  localparam real RESET_MIN_NS  = 160.0;

  localparam logic [15:0] REG_ID        = 16'hF000;
  localparam logic [15:0] REG_CONTROL   = 16'hF004;
  localparam logic [15:0] REG_PIXEL     = 16'hF008;
  localparam logic [15:0] REG_SPIKE     = 16'hF00C;
  localparam logic [15:0] REG_SHIFT     = 16'hF010;
  localparam logic [15:0] REG_WINDOW_A  = 16'hF014;
  localparam logic [15:0] REG_WINDOW_B  = 16'hF018;
  localparam logic [15:0] REG_SHOTS     = 16'hF01C;
  localparam logic [15:0] REG_RECORDS   = 16'hF020;
  localparam logic [15:0] REG_FRAMING   = 16'hF024;
  localparam logic [31:0] ID_VALUE      = 32'h534D4501;

  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ    = 2'b11;

  // PORTS
  logic         clk = 1'b0;
  logic         fab_clk = 1'b0;
  logic         rst_n = 1'b1;       // both fall at time 0, so that the reset arrives as an edge
  logic         fab_rst_n = 1'b1;
  logic         in_valid = 1'b0;
  logic         in_first = 1'b0;
  logic [127:0] in_data = '0;
  logic         in_ready;
  logic         spec_ready = 1'b0;
  logic         spec_valid;
  logic         spec_last;
  logic [31:0]  spec_data;
  logic         rec_ready = 1'b0;
  logic         rec_valid;
  logic         rec_last;
  logic [63:0]  rec_data;
  logic         ahb_hsel = 1'b0;
  logic [15:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = HTRANS_IDLE;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

  // A second slave on the bus, so that ahb_hready also falls outside this slave's own transfers
  logic         other_phase = 1'b0;
  logic         other_ready = 1'b1;

  assign ahb_hready = other_phase ? other_ready : ahb_hreadyout;

  saluda_sme dut (
    .clk           (clk),
    .fab_clk       (fab_clk),
    .rst_n         (rst_n),
    .fab_rst_n     (fab_rst_n),
    .in_valid      (in_valid),
    .in_first      (in_first),
    .in_data       (in_data),
    .in_ready      (in_ready),
    .spec_ready    (spec_ready),
    .spec_valid    (spec_valid),
    .spec_last     (spec_last),
    .spec_data     (spec_data),
    .rec_ready     (rec_ready),
    .rec_valid     (rec_valid),
    .rec_last      (rec_last),
    .rec_data      (rec_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // RUN OPTIONS
  string  test_name = "workload";
  int     seed = 1;
  real    period_ns = 9.259;
  real    core_drive_ns = 2.3;

  // RANDOM STREAMS
  longint unsigned rng_stimulus = 64'h9E37_79B9_7F4A_7C15;
  longint unsigned rng_gaps     = 64'hD1B5_4A32_D192_ED03;
  longint unsigned rng_spec     = 64'h8CB9_2BA7_2F3D_8DD7;
  longint unsigned rng_rec      = 64'hA24B_AED4_963E_E407;
  longint unsigned rng_bus      = 64'h5851_F42D_4C95_7F2D;
  longint unsigned rng_junk     = 64'h1405_7B7E_F767_814F;
  longint unsigned rng_reset    = 64'h3C6E_F372_FE94_F82B;

  function automatic int unsigned next_random(inout longint unsigned state);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state[63:32];
  endfunction

  function automatic int random_between(inout longint unsigned state, input int low, input int high);
    int unsigned span = high - low + 1;
    return low + int'(next_random(state) % span);
  endfunction

  function automatic bit random_chance(inout longint unsigned state, input int percent);
    return int'(next_random(state) % 100) < percent;
  endfunction

  // ERRORS
  int     error_count = 0;
  int     error_limit = 20;
  longint core_cycle = 0;
  longint fab_cycle = 0;

  function automatic void fail(string message);
    if (error_count == 0)
      $display("BENCH FAIL");
    error_count++;
    $error("%0.3f ns, cycle %0d: %s", $realtime, core_cycle, message);
    if (error_count >= error_limit)
      $finish;
  endfunction

  // STIMULUS AND BUS STATE
  typedef struct {
    bit           first;
    logic [127:0] data;
    int           gap;
  } beat_t;

  beat_t  ingress_queue[$];
  bit     presenting = 1'b0;
  int     gap_left = -1;
  bit     ingress_saturated = 1'b0;      // no gaps, so every low in_ready is a held edge
  int     gap_percent = 0;
  int     gap_longest = 0;
  longint progress_limit = 60000;
  int     verbose = 0;

  typedef enum int {AHB_WRITE, AHB_READ, AHB_OTHER} ahb_kind_t;
  localparam int RESPONSE_OKAY = 0, RESPONSE_ERROR = 1, RESPONSE_EITHER = 2;

  typedef struct {
    int          id;
    ahb_kind_t   kind;
    logic [15:0] address;
    logic [2:0]  size;
    logic [31:0] data;            // the whole bus word for writes
    bit          sequential;
    int          other_waits;
    int          wait_limit;      // fabric cycles in the data phase
    longint      start_core;
    longint      start_fab;
    int          core_edges;      // fab_clk edges since rst_n rose, at the address phase
    int          fall_edges;      // fab_clk edges since rst_n fell, at the address phase
    bit          fence;
  } ahb_command_t;

  ahb_command_t ahb_queue[$];
  int           ahb_next_id = 1;
  bit           ahb_done[int];
  logic [31:0]  ahb_rdata_of[int];

  bit           address_active = 1'b0;
  ahb_command_t address_command;
  bit           data_active = 1'b0;
  ahb_command_t data_command;
  int           data_cycles = 0;
  bit           error_first = 1'b0;
  bit           slow_reported = 1'b0;
  int           other_waits_left = 0;
  int           register_writes_in_flight = 0;
  bit           fence_in_flight = 1'b0;
  bit           master_in_reset = 1'b1;   // the bench's bus master shares fab_rst_n with the slave
  bit           issue_held = 1'b0;        // no new address phase, so that the bus can go idle before a release
  bit           fence_held = 1'b0;        // no fence read, so that a run can place its own address phases
  int           first_access_id = 0;      // access that must be sampled on the first edge after a release
  bit           first_after_fabric = 1'b0;
  bit           first_after_core = 1'b0;
  int           first_access_count = 0;
  bit           first_access_sampled[int];
  int           first_access_okay = 0;
  int           first_access_error = 0;
  int           default_wait_limit = 1500;
  int           cancel_percent = 30;
  int           other_percent = 0;
  bit           checked_by_caller[int];   // reads whose data the run checks itself

  // core resets placed on a chosen fab_clk edge, and the transfers around them
  typedef struct {
    bit     queued;       // writes queued behind a shot
    real    fab_phase;    // rst_n falls this long after a fab_clk edge
    real    clk_phase;    // and this long after a clk edge
    longint fall_edge;    // fab_cycle of the last fab_clk edge before the fall, edge 0 of the trial
  } trial_t;

  trial_t       trials[$];
  int           trial_of[int];
  logic         response_of[int];
  longint       address_edge_of[int];
  int           word_of[int];

  // reset pins' last rise, for the spacing rule
  real          core_rise_ns = -1.0e9;
  real          fabric_rise_ns = -1.0e9;
  longint       clear_until_fab = -1;     // last fab_clk edge that can still fall in the FIFO clear's ERROR window

  // ======================================================================
  // REFERENCE STATE
  // ======================================================================

  sme_engine engine;

  // register file as the core holds it
  logic [15:0] reg_pixel_threshold;
  logic [22:0] reg_spike_threshold;
  logic [3:0]  reg_avg_shift;
  logic [9:0]  reg_a_first, reg_a_last, reg_b_first, reg_b_last;
  bit          reg_restart_pending;
  longint      reg_restart_changed = 0;
  bit          reg_uncertain = 1'b0;          // a register write fell into a fabric reset
  logic [15:0] uncertain_address = '0;
  logic [31:0] uncertain_data = '0;

  // counters, as the cycles of their events since the last core reset
  longint shots_events[$];
  longint records_events[$];
  longint dropped_events[$];
  longint truncated_events[$];

  // calibration shadow, one entry a row word
  logic [31:0] cal_intended[CAL_WORDS];
  logic [31:0] cal_after[CAL_WORDS];
  logic [31:0] cal_before[CAL_WORDS];
  logic [3:0]  cal_known_after[CAL_WORDS];     // bytes written since power-up
  logic [3:0]  cal_known_before[CAL_WORDS];
  longint      cal_issue[CAL_WORDS];
  longint      cal_commit[CAL_WORDS];
  longint      cal_commit_before[CAL_WORDS];
  int          cal_seq[CAL_WORDS];
  int          cal_pending[$];

  // running average snapshots, by shot index
  average_t    avg_snapshot[8][BINS];
  int          avg_first_shot = 0;          // first shot index since the last core reset
  longint      shot_end_cycle[int];
  longint      shot_records_cycle[int];

  // framing of the ingress stream
  bit             frame_in_shot = 1'b0;
  int             frame_column = 0;
  bit             first_shot_after_reset = 1'b1;
  shot_settings_t shot_settings;
  bin_t           shot_bins[BINS];
  int             shot_index = 0;               // shots completed by the model
  longint         column_read_from = 0;         // edge after which the calibration read of the next column is issued

  // expected egress
  typedef struct {
    logic [31:0] data;
    bit          last;
    longint      in_cycle;
    int          shot;
    int          column;
  } spec_item_t;

  typedef struct {
    logic [63:0] data;
    bit          last;
    int          shot;
    int          word;
  } record_item_t;

  spec_item_t   spec_expected[$];
  record_item_t record_expected[$];           // a shot's words for a table that keeps every spike, until word 0

  // The depth is set at synthesis and no port shows it, so the first shot that fills the table gives it, and
  // every later shot is held to it
  int depth_low  = DEPTH_MIN;
  int depth_high = DEPTH_MAX;
  int depth_shot = -1;

  // figures
  localparam int WORKLOAD_SHOTS = 8;
  longint header_cycles[$];
  longint rec_last_cycles[$];
  int     spikes_fewest = SPIKES_MAX;
  longint latency_worst = 0;
  longint latency_best = NEVER;
  int     held_edges = 0;
  int     backpressure_edges = 0;
  int     idle_first_edges = 0;        // in_first high with in_valid low
  bit     stream_watched = 1'b0;
  int     stream_idle_edges = 0;       // in_valid low while shots stream back to back
  longint last_progress = 0;
  longint core_reset_fall_fab = -1000;
  bit     outputs_defined = 1'b0;

  function automatic void set_register_defaults();
    reg_pixel_threshold = 16'd0;
    reg_spike_threshold = 23'd1;
    reg_avg_shift       = 4'd4;
    reg_a_first         = 10'd0;
    reg_a_last          = 10'd63;
    reg_b_first         = 10'd960;
    reg_b_last          = 10'd1023;
    reg_restart_pending = 1'b0;
    reg_restart_changed = core_cycle;
  endfunction

  function automatic int count_until(longint events[$], longint cycle);
    int count = 0;
    foreach (events[i])
      if (events[i] <= cycle)
        count++;
    return count;
  endfunction

  // ======================================================================
  // CALIBRATION SHADOW
  // ======================================================================

  function automatic void calibration_init();
    for (int w = 0; w < CAL_WORDS; w++) begin
      cal_intended[w]      = '0;
      cal_after[w]         = '0;
      cal_before[w]        = '0;
      cal_known_after[w]   = '0;
      cal_known_before[w]  = '0;
      cal_issue[w]         = -1;
      cal_commit[w]        = -1;
      cal_commit_before[w] = -1;
      cal_seq[w]           = 0;
    end
    cal_pending = {};
  endfunction

  function automatic void calibration_written(int w, logic [31:0] data, logic [31:0] mask, int seq);
    if (cal_commit[w] != NEVER) begin
      cal_before[w]        = cal_after[w];
      cal_known_before[w]  = cal_known_after[w];
      cal_commit_before[w] = cal_commit[w];
      cal_issue[w]         = core_cycle;
      cal_commit[w]        = NEVER;
      cal_pending.push_back(w);
    end
    cal_after[w]       = (cal_after[w] & ~mask) | (data & mask);
    cal_known_after[w] = cal_known_after[w] | {|mask[31:24], |mask[23:16], |mask[15:8], |mask[7:0]};
    cal_seq[w]         = seq;
  endfunction

  // Every crossing access waits until the write FIFO is empty, so its OKAY lands all earlier writes
  function automatic void calibration_fence(int seq);
    int keep[$];
    foreach (cal_pending[i]) begin
      int w = cal_pending[i];
      if (cal_seq[w] < seq)
        cal_commit[w] = core_cycle;
      else
        keep.push_back(w);
    end
    cal_pending = keep;
  endfunction

  function automatic void calibration_forget(int w);
    cal_known_after[w]  = '0;
    cal_known_before[w] = '0;
    cal_issue[w]        = core_cycle;
    cal_commit[w]       = core_cycle;
  endfunction

  function automatic void calibration_drop_pending();
    foreach (cal_pending[i])
      calibration_forget(cal_pending[i]);
    cal_pending = {};
  endfunction

  // Pending or unknown: a repair is still to come, so the ingress waits
  function automatic bit column_pending(int column);
    for (int r = 0; r < ROWS; r++)
      if (cal_commit[column*ROWS + r] == NEVER || cal_known_after[column*ROWS + r] != 4'hF)
        return 1'b1;
    return 1'b0;
  endfunction

  // The read of a column falls in (from, to]: a write that may land inside that window makes the bin undecidable
  function automatic bit calibration_column(int column, longint from, longint to,
                                            output logic [255:0] value, output bit known);
    value = '0;
    known = 1'b1;
    for (int r = 0; r < ROWS; r++) begin
      int w = column*ROWS + r;
      if (cal_commit[w] <= from) begin
        value[32*r +: 32] = cal_after[w];
        known &= &cal_known_after[w];
      end else if (cal_issue[w] >= to && cal_commit_before[w] <= from) begin
        value[32*r +: 32] = cal_before[w];
        known &= &cal_known_before[w];
      end else begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // ======================================================================
  // SHOT MODEL
  // ======================================================================

  function automatic void complete_shot();
    logic [63:0] words[$];
    engine.run_shot(shot_settings, shot_bins, words);
    foreach (words[i])
      record_expected.push_back('{data: words[i], last: 1'b0, shot: shot_index, word: i});
    for (int x = 0; x < BINS; x++)
      avg_snapshot[shot_index % 8][x] = engine.average[x];
    shot_end_cycle[shot_index] = core_cycle;
    if (engine.last_spikes.size() < spikes_fewest)
      spikes_fewest = engine.last_spikes.size();
    if (verbose > 1)
      for (int x = 0; x < BINS; x += 32)
        $display("  bins %4d: %0d %0d %0d %0d", x, shot_bins[x], shot_bins[x+1], shot_bins[x+2], shot_bins[x+3]);
    if (verbose)
      $display("[%0d] shot %0d id %h complete: slope %0d intercept %0d found %0d kept %0d flags %b",
               core_cycle, shot_index, shot_settings.shot_id, engine.last_fit.slope, engine.last_fit.intercept,
               engine.last_spikes.size(), (depth_low == depth_high) ? depth_low : -1, words[0][63:56]);
    shot_index++;
    frame_in_shot = 1'b0;
  endfunction

  function automatic void pad_shot();
    shot_settings.truncated = 1'b1;
    truncated_events.push_back(core_cycle);
    for (int c = frame_column; c < BINS; c++) begin
      shot_bins[c] = '0;
      spec_expected.push_back('{data: '0, last: (c == BINS - 1), in_cycle: -1, shot: shot_index, column: c});
    end
    complete_shot();
  endfunction

  function automatic void take_header(logic [127:0] data);
    if (frame_in_shot)
      pad_shot();
    shots_events.push_back(core_cycle);
    header_cycles.push_back(core_cycle);
    shot_settings = '{shot_id: data[31:0], normalization: data[47:32],
                      pixel_threshold: reg_pixel_threshold, spike_threshold: reg_spike_threshold,
                      avg_shift: reg_avg_shift,
                      window_a_first: reg_a_first, window_a_last: reg_a_last,
                      window_b_first: reg_b_first, window_b_last: reg_b_last,
                      restart: reg_restart_pending || first_shot_after_reset, truncated: 1'b0};
    if (reg_restart_pending)
      reg_restart_changed = core_cycle;
    reg_restart_pending    = 1'b0;
    first_shot_after_reset = 1'b0;
    frame_in_shot    = 1'b1;
    frame_column     = 0;
    column_read_from = core_cycle;
  endfunction

  function automatic void take_column(logic [127:0] data);
    logic [255:0] calibration;
    bit           known;
    bin_t         y;
    if (!frame_in_shot) begin
      dropped_events.push_back(core_cycle);
      return;
    end
    if (!calibration_column(frame_column, column_read_from, core_cycle, calibration, known))
      fail($sformatf("bench: a calibration write to column %0d may land during its read", frame_column));
    else if (!known)
      fail($sformatf("bench: calibration of column %0d is not known", frame_column));
    y = column_bin(data, calibration, shot_settings.pixel_threshold, shot_settings.normalization);
    shot_bins[frame_column] = y;
    spec_expected.push_back('{data: 32'(y), last: (frame_column == BINS - 1), in_cycle: core_cycle,
                              shot: shot_index, column: frame_column});
    frame_column++;
    column_read_from = core_cycle;
    if (frame_column == BINS)
      complete_shot();
  endfunction

  // The average memory keeps its words through a core reset, unless a shot was still on its way
  function automatic void core_reset_model();
    if (frame_in_shot || spec_expected.size() != 0 || record_expected.size() != 0)
      avg_first_shot = shot_index;
    spec_expected    = {};
    record_expected  = {};
    frame_in_shot    = 1'b0;
    frame_column     = 0;
    first_shot_after_reset = 1'b1;
    shots_events     = {};
    records_events   = {};
    dropped_events   = {};
    truncated_events = {};
    set_register_defaults();
    reg_uncertain    = 1'b0;
    engine.core_reset();
  endfunction

  // ======================================================================
  // CORE CLOCK DOMAIN: SAMPLE, CHECK, DRIVE
  // ======================================================================

  logic         s_rst_n = 1'b0;
  logic         s_in_valid = 1'b0, s_in_first = 1'b0, s_in_ready = 1'b0;
  logic [127:0] s_in_data = '0;
  logic         s_spec_ready = 1'b0, s_spec_valid = 1'b0, s_spec_last = 1'b0;
  logic [31:0]  s_spec_data = '0;
  logic         s_rec_ready = 1'b0, s_rec_valid = 1'b0, s_rec_last = 1'b0;
  logic [63:0]  s_rec_data = '0;

  logic         p_rst_n = 1'b0;
  logic         p_spec_ready = 1'b0, p_spec_valid = 1'b0, p_spec_last = 1'b0;
  logic [31:0]  p_spec_data = '0;
  logic         p_rec_ready = 1'b0, p_rec_valid = 1'b0, p_rec_last = 1'b0;
  logic [63:0]  p_rec_data = '0;

  bit           backpressure_1 = 1'b0;      // a port held a beat against a low ready one sample ago
  bit           backpressure_2 = 1'b0;      // two samples ago
  int           reset_quiet = 0;            // samples since the core reset pin was last low

  always @(negedge clk) begin
    s_rst_n      = rst_n;
    s_in_valid   = in_valid;
    s_in_first   = in_first;
    s_in_data    = in_data;
    s_in_ready   = in_ready;
    s_spec_ready = spec_ready;
    s_spec_valid = spec_valid;
    s_spec_last  = spec_last;
    s_spec_data  = spec_data;
    s_rec_ready  = rec_ready;
    s_rec_valid  = rec_valid;
    s_rec_last   = rec_last;
    s_rec_data   = rec_data;
  end

  initial begin
    forever begin
      @(posedge clk);
      #(core_drive_ns);
      core_cycle++;
      core_edge();
    end
  end

  function automatic void check_core_outputs();
    if (!s_rst_n) begin
      if (outputs_defined && (s_in_ready !== 1'b0 || s_spec_valid !== 1'b0 || s_rec_valid !== 1'b0))
        fail($sformatf("core reset: in_ready %b spec_valid %b rec_valid %b must be low",
                       s_in_ready, s_spec_valid, s_rec_valid));
      return;
    end
    if (!outputs_defined)
      return;
    if ($isunknown({s_in_ready, s_spec_valid, s_rec_valid}))
      fail($sformatf("undefined handshake output: in_ready %b spec_valid %b rec_valid %b",
                     s_in_ready, s_spec_valid, s_rec_valid));
    if (s_spec_valid === 1'b1 && $isunknown({s_spec_last, s_spec_data}))
      fail($sformatf("undefined spectrum beat %h last %b", s_spec_data, s_spec_last));
    if (s_rec_valid === 1'b1 && $isunknown({s_rec_last, s_rec_data}))
      fail($sformatf("undefined record word %h last %b", s_rec_data, s_rec_last));
    if (p_rst_n && p_spec_valid && !p_spec_ready &&
        (s_spec_valid !== 1'b1 || s_spec_data !== p_spec_data || s_spec_last !== p_spec_last))
      fail($sformatf("spectrum beat changed while held: was %h last %b, now valid %b %h last %b",
                     p_spec_data, p_spec_last, s_spec_valid, s_spec_data, s_spec_last));
    if (p_rst_n && p_rec_valid && !p_rec_ready &&
        (s_rec_valid !== 1'b1 || s_rec_data !== p_rec_data || s_rec_last !== p_rec_last))
      fail($sformatf("record word changed while held: was %h last %b, now valid %b %h last %b",
                     p_rec_data, p_rec_last, s_rec_valid, s_rec_data, s_rec_last));
  endfunction

  function automatic void spectrum_transfer();
    spec_item_t item;
    last_progress = core_cycle;
    if (spec_expected.size() == 0) begin
      fail($sformatf("spectrum beat with none expected: data %h last %b", s_spec_data, s_spec_last));
      return;
    end
    item = spec_expected.pop_front();
    if (s_spec_data !== item.data || s_spec_last !== item.last)
      fail($sformatf("spectrum shot %0d bin %0d: got %h last %b, expected %h last %b",
                     item.shot, item.column, s_spec_data, s_spec_last, item.data, item.last));
    if (item.in_cycle >= 0) begin
      longint latency = core_cycle - item.in_cycle;
      if (latency > latency_worst) latency_worst = latency;
      if (latency < latency_best)  latency_best  = latency;
    end
  endfunction

  function automatic int table_depth(int found, int kept, int shot);
    if (depth_low == depth_high || found <= depth_low)
      return depth_low;
    if (kept < found && kept >= depth_low && kept <= depth_high) begin
      depth_low  = kept;
      depth_high = kept;
      depth_shot = shot;
    end else if (kept == found && found <= depth_high) begin
      depth_low = found;
    end
    return depth_low;
  endfunction

  // Word 0 is the first of its shot to leave, and the rest of the shot's words are cut to the table's depth
  function automatic void cut_records(ref record_item_t first);
    logic [63:0] words[$];
    int depth = table_depth(found_of(first.data), kept_of(s_rec_data), first.shot);
    words.push_back(first.data);
    while (record_expected.size() != 0 && record_expected[0].shot == first.shot)
      words.push_back(record_expected.pop_front().data);
    cut_to_depth(words, depth);
    first.data = words[0];
    for (int i = words.size() - 1; i >= 1; i--)
      record_expected.push_front('{data: words[i], last: (i == words.size() - 1), shot: first.shot, word: i});
  endfunction

  function automatic void record_transfer();
    record_item_t item;
    last_progress = core_cycle;
    if (record_expected.size() == 0) begin
      fail($sformatf("record word with none expected: data %h last %b", s_rec_data, s_rec_last));
      return;
    end
    item = record_expected.pop_front();
    if (item.word == 0)
      cut_records(item);
    if (s_rec_data !== item.data || s_rec_last !== item.last)
      fail($sformatf("record shot %0d word %0d: got %h last %b, expected %h last %b",
                     item.shot, item.word, s_rec_data, s_rec_last, item.data, item.last));
    if (item.word == 0)
      shot_records_cycle[item.shot] = core_cycle;
    if (item.last) begin
      records_events.push_back(core_cycle);
      rec_last_cycles.push_back(core_cycle);
    end
  endfunction

  function automatic void core_edge();
    bit backpressure_now;
    bit window;

    check_core_outputs();
    reset_quiet = s_rst_n ? reset_quiet + 1 : 0;

    // Transfers at this edge. A reset that fell since the sample has already cleared the model.
    window = frame_in_shot;
    if (s_rst_n && rst_n && s_in_valid && s_in_ready === 1'b1) begin
      last_progress = core_cycle;
      if (s_in_first)
        take_header(s_in_data);
      else
        take_column(s_in_data);
    end
    if (s_rst_n && !s_in_valid && s_in_first)
      idle_first_edges++;
    if (stream_watched && header_cycles.size() != 0 && ingress_queue.size() != 0 && !s_in_valid)
      stream_idle_edges++;
    if (s_rst_n && rst_n && s_spec_valid === 1'b1 && s_spec_ready)
      spectrum_transfer();
    if (s_rst_n && rst_n && s_rec_valid === 1'b1 && s_rec_ready)
      record_transfer();

    // back-pressure: in_ready falls one edge after a ready pin is sampled low against a held beat
    backpressure_now = s_rst_n && ((s_spec_valid === 1'b1 && !s_spec_ready) || (s_rec_valid === 1'b1 && !s_rec_ready));
    if (reset_quiet >= 3 && backpressure_2 && s_in_ready !== 1'b0)
      fail("in_ready still high two edges after a ready pin was sampled low against a held beat");
    if (reset_quiet >= 3 && window && s_in_valid && ingress_saturated) begin
      if (!s_in_ready) held_edges++;
      if (backpressure_2) backpressure_edges++;
      if (!s_in_ready && !backpressure_2)
        fail("in_ready low inside a shot with no back-pressure two edges before");
    end
    backpressure_2 = backpressure_1;
    backpressure_1 = backpressure_now;

    if (core_cycle - last_progress > progress_limit) begin
      fail($sformatf("watchdog: no transfer for %0d cycles (%0d bins and %0d record words expected)",
                     progress_limit, spec_expected.size(), record_expected.size()));
      last_progress = core_cycle;
    end

    p_rst_n      = s_rst_n;
    p_spec_ready = s_spec_ready;
    p_spec_valid = s_spec_valid;
    p_spec_last  = s_spec_last;
    p_spec_data  = s_spec_data;
    p_rec_ready  = s_rec_ready;
    p_rec_valid  = s_rec_valid;
    p_rec_last   = s_rec_last;
    p_rec_data   = s_rec_data;

    drive_ingress();
    drive_egress();
  endfunction

  // ======================================================================
  // INGRESS STIMULUS
  // ======================================================================

  function automatic bit beat_allowed(beat_t beat);
    int next_column;
    if (beat.first) begin
      if (register_writes_in_flight != 0 || reg_uncertain)
        return 1'b0;
      next_column = 0;
    end else begin
      if (!frame_in_shot || frame_column >= BINS - 1)
        return 1'b1;
      next_column = frame_column + 1;
    end
    return !column_pending(next_column);
  endfunction

  function automatic void drive_ingress();
    if (presenting && s_rst_n && rst_n && s_in_valid && s_in_ready === 1'b1) begin
      void'(ingress_queue.pop_front());
      presenting = 1'b0;
      gap_left = -1;
    end
    if (!presenting && ingress_queue.size() != 0) begin
      if (gap_left < 0) begin
        gap_left = ingress_queue[0].gap;
        if (gap_percent != 0 && random_chance(rng_gaps, gap_percent))
          gap_left += random_between(rng_gaps, 1, gap_longest);
      end
      if (gap_left > 0)
        gap_left--;
      else if (beat_allowed(ingress_queue[0]))
        presenting = 1'b1;
    end
    if (presenting) begin
      in_valid = 1'b1;
      in_first = ingress_queue[0].first;
      in_data  = ingress_queue[0].data;
    end else begin
      in_valid = 1'b0;
      in_first = next_random(rng_junk) % 2;
      in_data  = {next_random(rng_junk), next_random(rng_junk), next_random(rng_junk), next_random(rng_junk)};
    end
  endfunction

  function automatic bit header_on_pins();
    return presenting && ingress_queue[0].first;
  endfunction

  // ======================================================================
  // EGRESS READY
  // ======================================================================

  typedef struct {
    int     percent_low;     // chance that a new run is a low one, 0 for always ready
    int     level;
    int     left;
    longint forced_low_until;
  } ready_pattern_t;

  ready_pattern_t spec_pattern = '{percent_low: 0, level: 1, left: 0, forced_low_until: 0};
  ready_pattern_t rec_pattern  = '{percent_low: 0, level: 1, left: 0, forced_low_until: 0};

  // Low runs are mostly one, two or three cycles long, with an occasional long one
  function automatic bit next_ready(ref ready_pattern_t pattern, inout longint unsigned state);
    if (core_cycle < pattern.forced_low_until)
      return 1'b0;
    if (pattern.percent_low == 0)
      return 1'b1;
    if (pattern.left == 0) begin
      int pick;
      pattern.level = !random_chance(state, pattern.percent_low);
      pick = random_between(state, 0, 99);
      if (pattern.level)
        pattern.left = (pick < 60) ? random_between(state, 1, 4) : random_between(state, 5, 40);
      else if (pick < 30) pattern.left = 1;
      else if (pick < 55) pattern.left = 2;
      else if (pick < 75) pattern.left = 3;
      else if (pick < 95) pattern.left = random_between(state, 4, 12);
      else pattern.left = random_between(state, 13, 90);
    end
    pattern.left--;
    return pattern.level;
  endfunction

  function automatic void drive_egress();
    spec_ready = next_ready(spec_pattern, rng_spec);
    rec_ready  = next_ready(rec_pattern, rng_rec);
  endfunction

  // ======================================================================
  // FABRIC CLOCK DOMAIN: AHB-LITE MASTER
  // ======================================================================

  logic         sf_hready = 1'b1, sf_hreadyout = 1'b1, sf_hresp = 1'b0;
  logic [31:0]  sf_hrdata = '0;

  // fab_clk edges since each reset pin rose (0 while it is low), and since rst_n fell. Both resets rise between
  // edges, so an edge counts the level that the slave saw on it.
  int           fab_release_edges = 0;
  int           core_release_edges = 0;
  int           core_fall_edges = 0;

  always @(posedge fab_clk) begin
    fab_release_edges  = fab_rst_n ? fab_release_edges + 1 : 0;
    core_release_edges = rst_n ? core_release_edges + 1 : 0;
    core_fall_edges    = rst_n ? 0 : core_fall_edges + 1;
  end

  always @(negedge fab_clk) begin
    sf_hready    = ahb_hready;
    sf_hreadyout = ahb_hreadyout;
    sf_hresp     = ahb_hresp;
    sf_hrdata    = ahb_hrdata;
  end

  initial begin
    forever begin
      @(posedge fab_clk);
      #(FAB_DRIVE_NS);
      fab_cycle++;
      fab_edge();
    end
  end

  function automatic logic [31:0] lane_mask(logic [15:0] address, logic [2:0] size);
    case (size)
      3'd0:    return 32'hFF << (8 * address[1:0]);
      3'd1:    return 32'hFFFF << (16 * address[1]);
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  function automatic bit is_register_write(ahb_command_t command);
    return command.kind == AHB_WRITE && command.address >= 16'hF000;
  endfunction

  function automatic bit can_issue(ahb_command_t command);
    if (is_register_write(command) && header_on_pins())
      return 1'b0;
    return 1'b1;
  endfunction

  function automatic int address_response(ahb_command_t command);
    logic [15:0] address = command.address;
    logic [7:0]  offset  = address[7:0] & 8'hFC;
    if (address < 16'h8000)
      return RESPONSE_OKAY;
    if (address < 16'h9000)
      return (command.kind == AHB_WRITE) ? RESPONSE_ERROR : RESPONSE_OKAY;
    if (address >= 16'hF000 && address <= 16'hF027) begin
      if (command.kind == AHB_READ)
        return RESPONSE_OKAY;
      return (offset >= 8'h04 && offset <= 8'h18) ? RESPONSE_OKAY : RESPONSE_ERROR;
    end
    return RESPONSE_ERROR;
  endfunction

  // The fabric sees the core reset through a synchronizer, so an address phase in the first five fab_clk cycles
  // after rst_n rises may still get ERROR, and one soon after rst_n falls may not get it yet. A reset of both
  // domains that empties the FIFO can answer ERROR longer, see mark_clear_window.
  function automatic int core_reset_view(ahb_command_t command);
    if (command.core_edges == 0)
      return (command.fall_edges >= 4 && !rst_n) ? RESPONSE_ERROR : RESPONSE_EITHER;
    if (core_reset_fall_fab >= command.start_fab || !rst_n)
      return RESPONSE_EITHER;
    if (command.start_fab <= clear_until_fab)
      return RESPONSE_EITHER;
    if (command.core_edges <= 5)
      return RESPONSE_EITHER;
    return RESPONSE_OKAY;
  endfunction

  function automatic int expected_response(ahb_command_t command);
    int view = core_reset_view(command);
    int decode = address_response(command);
    if (view == RESPONSE_ERROR || decode == RESPONSE_ERROR)
      return RESPONSE_ERROR;
    return view;
  endfunction

  function automatic void complete_transfer(ahb_command_t command, logic response, logic [31:0] rdata);
    int  expected;
    bit  reset_since_start;
    last_progress = core_cycle;
    if (command.kind == AHB_OTHER)
      return;
    if (is_register_write(command))
      register_writes_in_flight--;
    if (command.fence)
      fence_in_flight = 1'b0;
    expected = expected_response(command);
    if ($isunknown(response))
      fail($sformatf("AHB %s %h: undefined hresp", command.kind == AHB_WRITE ? "write" : "read", command.address));
    else if (expected == RESPONSE_OKAY && response)
      fail($sformatf("AHB %s %h size %0d: ERROR, expected OKAY%s",
                     command.kind == AHB_WRITE ? "write" : "read", command.address, command.size,
                     trial_note(command.id, command.start_fab)));
    else if (expected == RESPONSE_ERROR && !response)
      fail($sformatf("AHB %s %h size %0d: OKAY, expected ERROR%s",
                     command.kind == AHB_WRITE ? "write" : "read", command.address, command.size,
                     trial_note(command.id, command.start_fab)));
    if (verbose > 2 && command.address < 16'hF000)
      $display("[%0d f%0d] AHB %s %h data %h: %s", core_cycle, fab_cycle, command.kind == AHB_WRITE ? "write" : "read",
               command.address, command.kind == AHB_WRITE ? command.data : rdata, response ? "ERROR" : "OKAY");
    if (verbose && command.address >= 16'hF000 && !command.fence)
      $display("[%0d] AHB %s %h data %h: %s", core_cycle, command.kind == AHB_WRITE ? "write" : "read",
               command.address, command.kind == AHB_WRITE ? command.data : rdata, response ? "ERROR" : "OKAY");
    ahb_done[command.id]     = 1'b1;
    ahb_rdata_of[command.id] = rdata;
    response_of[command.id]  = response;
    if (trial_of.exists(command.id))
      address_edge_of[command.id] = command.start_fab;
    if (first_access_sampled.exists(command.id)) begin
      if (response === 1'b0) first_access_okay++;
      else first_access_error++;
    end
    if (response !== 1'b0)
      return;

    // A calibration write answered OKAY lands even when a core reset follows, and a calibration read answered OKAY
    // was served after every earlier write, so neither depends on a reset. Registers are reset with the core.
    reset_since_start = !rst_n || core_reset_fall_fab >= command.start_fab - 4;
    if (command.kind == AHB_WRITE) begin
      if (command.address < 16'h8000) begin
        calibration_written(command.address[14:2], command.data, lane_mask(command.address, command.size),
                            command.id);
      end else if (!reset_since_start) begin
        register_written(command.address, command.data);
        calibration_fence(command.id);
      end
    end else if (command.address < 16'h8000 || !reset_since_start) begin
      if (!checked_by_caller.exists(command.id))
        check_read(command, rdata);
      calibration_fence(command.id);
    end
  endfunction

  function automatic void register_written(logic [15:0] address, logic [31:0] data);
    case (address[7:0] & 8'hFC)
      8'h04: if (data[0]) begin
        reg_restart_pending = 1'b1;
        reg_restart_changed = core_cycle;
      end
      8'h08: reg_pixel_threshold = data[15:0];
      8'h0C: reg_spike_threshold = data[22:0];
      8'h10: reg_avg_shift = data[3:0];
      8'h14: begin reg_a_first = data[9:0]; reg_a_last = data[25:16]; end
      8'h18: begin reg_b_first = data[9:0]; reg_b_last = data[25:16]; end
      default: ;
    endcase
  endfunction

  function automatic void check_read(ahb_command_t command, logic [31:0] rdata);
    logic [31:0] lanes = lane_mask(command.address, command.size);
    logic [15:0] address = command.address;
    if (address < 16'h8000) begin
      int w = address[14:2];
      logic [31:0] known = {{8{cal_known_after[w][3]}}, {8{cal_known_after[w][2]}},
                            {8{cal_known_after[w][1]}}, {8{cal_known_after[w][0]}}};
      if (((rdata ^ cal_after[w]) & lanes & known) !== 0)
        fail($sformatf("calibration read %h (column %0d row %0d): got %h, expected %h%s",
                       address, w / 8, w % 8, rdata & lanes, cal_after[w] & lanes,
                       trial_note(command.id, command.start_fab)));
    end else if (address < 16'h9000) begin
      check_average_read(address[11:2], rdata, lanes, command.start_core, core_cycle);
    end else if ($isunknown(rdata & lanes)) begin
      fail($sformatf("AHB read %h: undefined data %h", address, rdata));
    end else begin
      check_register_read(address, rdata, lanes, command.start_core, core_cycle);
    end
  endfunction

  // A post pass has surely ended once its records leave. It updates two bins a cycle after its shot's last column,
  // so bin b cannot change within b/2 cycles of that column.
  function automatic void check_average_read(int bin, logic [31:0] rdata, logic [31:0] lanes, longint from, longint to);
    int newest_done = -1;
    int newest_possible = -1;
    string seen = "";
    for (int k = avg_first_shot; k < shot_index; k++) begin
      if (shot_records_cycle.exists(k) && shot_records_cycle[k] < from)
        newest_done = k;
      if (shot_end_cycle[k] + bin / 2 <= to)
        newest_possible = k;
    end
    if (newest_done < 0)
      return;
    if (newest_possible - newest_done >= 8) begin
      fail("bench: average snapshots overrun");
      return;
    end
    for (int k = newest_done; k <= newest_possible; k++) begin
      if (((rdata ^ avg_snapshot[k % 8][bin]) & lanes) === 0)
        return;
      seen = {seen, $sformatf(" %h (shot %0d)", avg_snapshot[k % 8][bin], k)};
    end
    fail($sformatf("average read of bin %0d: got %h, expected one of%s", bin, rdata & lanes, seen));
  endfunction

  // Counters are read across a crossing, so any value they held while the read was open is right
  function automatic bit counter_fits(longint events[$], logic [31:0] value, longint from, longint to, int width);
    int low  = count_until(events, from - 24);
    int high = count_until(events, to);
    longint limit = (longint'(1) << width) - 1;
    if (low > limit) low = limit;
    if (high > limit) high = limit;
    return value >= low && value <= high;
  endfunction

  function automatic logic [31:0] register_value(logic [15:0] address);
    case (address[7:0] & 8'hFC)
      8'h00:   return ID_VALUE;
      8'h04:   return {31'b0, reg_restart_pending};
      8'h08:   return {16'b0, reg_pixel_threshold};
      8'h0C:   return {9'b0, reg_spike_threshold};
      8'h10:   return {28'b0, reg_avg_shift};
      8'h14:   return {6'b0, reg_a_last, 6'b0, reg_a_first};
      8'h18:   return {6'b0, reg_b_last, 6'b0, reg_b_first};
      default: return '0;
    endcase
  endfunction

  // A write cut by a fabric reset either landed or never started, and the read tells which
  function automatic void resolve_uncertain(logic [31:0] rdata);
    logic [31:0] previous = register_value(uncertain_address);
    logic [31:0] updated;
    if (rdata == previous) begin
      reg_uncertain = 1'b0;
      return;
    end
    register_written(uncertain_address, uncertain_data);
    updated = register_value(uncertain_address);
    if (rdata != updated)
      fail($sformatf("register %h read %h after a write cut by a fabric reset, expected %h or %h",
                     uncertain_address, rdata, previous, updated));
    reg_uncertain = 1'b0;
  endfunction

  function automatic void check_register_read(logic [15:0] address, logic [31:0] rdata, logic [31:0] lanes,
                                              longint from, longint to);
    logic [31:0] expected = register_value(address);
    bit          exact = 1'b1;
    if (reg_uncertain && (address & 16'hFFFC) == uncertain_address && lanes == 32'hFFFF_FFFF) begin
      resolve_uncertain(rdata);
      return;
    end
    case (address[7:0] & 8'hFC)
      8'h00, 8'h08, 8'h0C, 8'h10, 8'h14, 8'h18: ;
      8'h04: begin
        if (reg_restart_changed >= from - 24)
          exact = 1'b0;
        if (!exact && rdata[31:1] != 0)
          fail($sformatf("CONTROL read %h: unused bits set", rdata));
      end
      8'h1C: begin
        exact = 1'b0;
        if (!counter_fits(shots_events, rdata, from, to, 32))
          fail($sformatf("SHOTS read %0d, expected %0d to %0d", rdata,
                         count_until(shots_events, from - 24), count_until(shots_events, to)));
      end
      8'h20: begin
        exact = 1'b0;
        if (!counter_fits(records_events, rdata, from, to, 32))
          fail($sformatf("RECORDS read %0d, expected %0d to %0d", rdata,
                         count_until(records_events, from - 24), count_until(records_events, to)));
      end
      8'h24: begin
        exact = 1'b0;
        if (!counter_fits(dropped_events, {16'b0, rdata[15:0]}, from, to, 16) ||
            !counter_fits(truncated_events, {16'b0, rdata[31:16]}, from, to, 16))
          fail($sformatf("FRAMING read dropped %0d truncated %0d, expected %0d to %0d and %0d to %0d",
                         rdata[15:0], rdata[31:16],
                         count_until(dropped_events, from - 24), count_until(dropped_events, to),
                         count_until(truncated_events, from - 24), count_until(truncated_events, to)));
      end
      default: begin
        exact = 1'b0;
        fail($sformatf("bench: read of unmapped register %h answered OKAY", address));
      end
    endcase
    if (exact && ((rdata ^ expected) & lanes) != 0)
      fail($sformatf("register %h read: got %h, expected %h", address, rdata & lanes, expected & lanes));
  endfunction

  function automatic void fabric_reset_model();
    if (address_active) begin
      if (is_register_write(address_command))
        register_writes_in_flight--;
      if (!address_command.fence)
        ahb_queue.push_front(address_command);
    end
    if (data_active && data_command.kind != AHB_OTHER) begin
      if (is_register_write(data_command)) begin
        register_writes_in_flight--;
        reg_uncertain     = 1'b1;
        uncertain_address = data_command.address & 16'hFFFC;
        uncertain_data    = data_command.data;
      end
      if (data_command.kind == AHB_WRITE && data_command.address < 16'h8000)
        calibration_forget(data_command.address[14:2]);
      if (data_command.fence)
        fence_in_flight = 1'b0;
      ahb_done[data_command.id] = 1'b1;
    end
    address_active = 1'b0;
    data_active    = 1'b0;
    error_first    = 1'b0;
    other_waits_left = 0;
  endfunction

  // Starts the address phase of the next queued access, of a fence read or of another slave's transfer
  function automatic void issue_next();
    if (issue_held)
      return;
    if (ahb_queue.size() != 0 && can_issue(ahb_queue[0])) begin
      address_command = ahb_queue.pop_front();
      address_active = 1'b1;
      if (is_register_write(address_command))
        register_writes_in_flight++;
    end else if (ahb_queue.size() == 0 && cal_pending.size() != 0 && !fence_in_flight && rst_n && !fence_held) begin
      address_command = '{id: ahb_next_id++, kind: AHB_READ, address: REG_ID, size: 3'd2, data: '0,
                          sequential: 1'b0, other_waits: 0, wait_limit: default_wait_limit,
                          start_core: 0, start_fab: 0, core_edges: 0, fall_edges: 0, fence: 1'b1};
      address_active = 1'b1;
      fence_in_flight = 1'b1;
    end else if (other_percent != 0 && random_chance(rng_bus, other_percent)) begin
      address_command = '{id: 0, kind: AHB_OTHER, address: 16'(next_random(rng_bus)), size: 3'd2,
                          data: '0, sequential: 1'b0, other_waits: random_between(rng_bus, 0, 3),
                          wait_limit: 100, start_core: 0, start_fab: 0, core_edges: 0, fall_edges: 0,
                          fence: 1'b0};
      address_active = 1'b1;
    end
  endfunction

  function automatic void check_first_access();
    if ((first_after_fabric && fab_release_edges != 1) || (first_after_core && core_release_edges != 1))
      fail($sformatf("bench: first access after a release sampled on edge %0d after fab_rst_n rose, %0d after rst_n",
                     fab_release_edges, core_release_edges));
    first_access_sampled[first_access_id] = 1'b1;
    first_access_id = 0;
    first_access_count++;
  endfunction

  function automatic void fab_edge();
    bit own_phase;

    // the bus master was in reset with the slave on this edge, so nothing was sampled
    if (fab_release_edges == 0) begin
      drive_bus();
      return;
    end

    own_phase = data_active && data_command.kind != AHB_OTHER;
    if ($isunknown({sf_hreadyout, sf_hresp}))
      fail($sformatf("undefined AHB response: hreadyout %b hresp %b", sf_hreadyout, sf_hresp));
    if (own_phase) begin
      if (!sf_hreadyout) begin
        if (sf_hresp) begin
          if (error_first)
            fail("AHB ERROR response: first cycle repeated");
          error_first = 1'b1;
          if (address_active && random_chance(rng_bus, cancel_percent)) begin
            if (is_register_write(address_command))
              register_writes_in_flight--;
            if (address_command.fence)
              fence_in_flight = 1'b0;
            else
              ahb_queue.push_front(address_command);
            address_active = 1'b0;
          end
        end else if (error_first) begin
          fail("AHB ERROR response: second cycle missing");
          error_first = 1'b0;
        end
      end else begin
        if (sf_hresp && !error_first)
          fail("AHB ERROR response without its first cycle");
        if (!sf_hresp && error_first)
          fail("AHB ERROR response: second cycle missing");
      end
    end else if (sf_hreadyout !== 1'b1 || sf_hresp !== 1'b0) begin
      fail($sformatf("AHB slave not ready with OKAY outside its transfers: hreadyout %b hresp %b",
                     sf_hreadyout, sf_hresp));
    end

    if (sf_hready) begin
      if (own_phase)
        complete_transfer(data_command, sf_hresp, sf_hrdata);
      data_active = 1'b0;
      error_first = 1'b0;
      if (address_active) begin
        if (first_access_id != 0 && address_command.id == first_access_id)
          check_first_access();
        data_active = 1'b1;
        data_command = address_command;
        data_command.start_core = core_cycle;
        data_command.start_fab  = fab_cycle;
        data_command.core_edges = core_release_edges;
        data_command.fall_edges = core_fall_edges;
        data_cycles = 0;
        slow_reported = 1'b0;
        other_waits_left = (data_command.kind == AHB_OTHER) ? data_command.other_waits : 0;
      end
      address_active = 1'b0;
      issue_next();
    end else begin
      data_cycles++;
      if (data_active && data_command.kind == AHB_OTHER && other_waits_left > 0)
        other_waits_left--;
      if (own_phase && data_cycles > data_command.wait_limit && !slow_reported) begin
        fail($sformatf("AHB %s %h waited more than %0d fabric cycles",
                       data_command.kind == AHB_WRITE ? "write" : "read", data_command.address,
                       data_command.wait_limit));
        slow_reported = 1'b1;
      end
    end
    drive_bus();
  endfunction

  function automatic void drive_bus();
    if (master_in_reset) begin
      ahb_hsel    = 1'b0;
      ahb_htrans  = HTRANS_IDLE;
      other_phase = 1'b0;
      other_ready = 1'b1;
      return;
    end
    if (address_active) begin
      ahb_hsel   = (address_command.kind != AHB_OTHER);
      ahb_htrans = address_command.sequential ? HTRANS_SEQ : HTRANS_NONSEQ;
      ahb_haddr  = address_command.address;
      ahb_hwrite = (address_command.kind == AHB_WRITE);
      ahb_hsize  = address_command.size;
    end else begin
      ahb_hsel   = next_random(rng_junk) % 2;
      ahb_htrans = HTRANS_IDLE;
      ahb_haddr  = 16'(next_random(rng_junk));
      ahb_hwrite = next_random(rng_junk) % 2;
      ahb_hsize  = 3'(next_random(rng_junk) % 3);
    end
    if (data_active && data_command.kind == AHB_WRITE)
      ahb_hwdata = data_command.data;
    else
      ahb_hwdata = next_random(rng_junk);
    other_phase = data_active && data_command.kind == AHB_OTHER;
    other_ready = (other_waits_left == 0);
  endfunction

  // ======================================================================
  // AHB TASKS FOR THE TEST SEQUENCES
  // ======================================================================

  function automatic int ahb_post(ahb_kind_t kind, logic [15:0] address, logic [31:0] data, logic [2:0] size,
                                  bit sequential = 1'b0, int wait_limit = 0);
    ahb_command_t command;
    logic [31:0] lanes = lane_mask(address, size);
    command = '{id: ahb_next_id++, kind: kind, address: address, size: size, data: data, sequential: sequential,
                other_waits: 0, wait_limit: (wait_limit == 0) ? default_wait_limit : wait_limit,
                start_core: 0, start_fab: 0, core_edges: 0, fall_edges: 0, fence: 1'b0};
    // bytes outside the lanes carry junk, except for registers, which take the whole word
    if (kind == AHB_WRITE && address < 16'hF000)
      command.data = (data & lanes) | (next_random(rng_junk) & ~lanes);
    ahb_queue.push_back(command);
    return command.id;
  endfunction

  task automatic ahb_wait(int id);
    while (!ahb_done.exists(id))
      @(posedge fab_clk);
  endtask

  task automatic ahb_write(logic [15:0] address, logic [31:0] data, logic [2:0] size = 3'd2);
    ahb_wait(ahb_post(AHB_WRITE, address, data, size));
  endtask

  task automatic ahb_read(logic [15:0] address, output logic [31:0] data, input logic [2:0] size = 3'd2,
                          input int wait_limit = 0);
    int id = ahb_post(AHB_READ, address, '0, size, 1'b0, wait_limit);
    ahb_wait(id);
    data = ahb_rdata_of[id];
  endtask

  task automatic ahb_idle();
    while (ahb_queue.size() != 0 || address_active || data_active || cal_pending.size() != 0)
      @(posedge fab_clk);
  endtask

  task automatic check_reads(logic [15:0] addresses[$]);
    logic [31:0] data;
    foreach (addresses[i])
      ahb_read(addresses[i], data);
  endtask

  task automatic read_all_registers();
    logic [15:0] addresses[$] = '{REG_ID, REG_CONTROL, REG_PIXEL, REG_SPIKE, REG_SHIFT, REG_WINDOW_A, REG_WINDOW_B,
                                  REG_SHOTS, REG_RECORDS, REG_FRAMING};
    check_reads(addresses);
  endtask

  // ERROR responses, each followed by a good access, and narrow register reads
  task automatic error_sweep();
    logic [15:0] writes[$] = '{REG_ID, REG_SHOTS, REG_RECORDS, REG_FRAMING, 16'h8000, 16'h8FFC, 16'h9000,
                               16'hEFFC, 16'hF028, 16'hF0FC, 16'hF100, 16'hFFFC};
    logic [15:0] reads[$]  = '{16'h9000, 16'hA5A4, 16'hEFFC, 16'hF028, 16'hF0FC, 16'hF100, 16'hFFFC};
    foreach (writes[i]) begin
      void'(ahb_post(AHB_WRITE, writes[i], next_random(rng_stimulus), 3'(random_between(rng_stimulus, 0, 2))));
      void'(ahb_post(AHB_READ, REG_ID, '0, 3'd2));
    end
    foreach (reads[i]) begin
      void'(ahb_post(AHB_READ, reads[i], '0, 3'd2));
      void'(ahb_post(AHB_READ, REG_WINDOW_B, '0, 3'd2));
    end
    for (int b = 0; b < 4; b++)
      void'(ahb_post(AHB_READ, REG_ID + 16'(b), '0, 3'd0));
    void'(ahb_post(AHB_READ, REG_WINDOW_A, '0, 3'd1));
    void'(ahb_post(AHB_READ, REG_WINDOW_A + 2, '0, 3'd1));
    void'(ahb_post(AHB_READ, REG_FRAMING + 2, '0, 3'd1));
    ahb_idle();
  endtask

  task automatic write_window(logic [15:0] address, int first, int last);
    ahb_write(address, {6'(next_random(rng_junk)), 10'(last), 6'(next_random(rng_junk)), 10'(first)});
  endtask

  task automatic read_average(int count);
    logic [31:0] data;
    for (int i = 0; i < count; i++)
      ahb_read(16'h8000 + 16'(4 * random_between(rng_stimulus, 0, BINS - 1)), data);
  endtask

  // ======================================================================
  // CALIBRATION AND SHOT DATA
  // ======================================================================

  localparam int CAL_UNIT   = 0;    // gain 1.0, fixed pedestal
  localparam int CAL_NORMAL = 1;    // gains 0.7 to 1.5, pedestals 40 to 900
  localparam int CAL_WIDE   = 2;    // any gain and pedestal

  function automatic logic [31:0] calibration_word(int kind, int w);
    case (kind)
      CAL_UNIT:   return {16'h4000, 16'd100};
      CAL_NORMAL: return {16'(random_between(rng_stimulus, 16'h2D00, 16'h6000)),
                          16'(random_between(rng_stimulus, 40, 900))};
      default:    return next_random(rng_stimulus);
    endcase
  endfunction

  // All 8,192 words, in bursts of word, halfword and byte writes
  task automatic load_calibration(int kind, bit mixed_sizes = 1'b0);
    for (int w = 0; w < CAL_WORDS; w++)
      cal_intended[w] = calibration_word(kind, w);
    for (int w = 0; w < CAL_WORDS; w++) begin
      logic [15:0] address = 16'(4 * w);
      if (mixed_sizes && w % 61 == 7) begin
        void'(ahb_post(AHB_WRITE, address, cal_intended[w], 3'd1));
        void'(ahb_post(AHB_WRITE, address + 2, cal_intended[w], 3'd1, 1'b1));
      end else if (mixed_sizes && w % 61 == 30) begin
        for (int b = 0; b < 4; b++)
          void'(ahb_post(AHB_WRITE, address + 16'(b), cal_intended[w], 3'd0, b != 0));
      end else begin
        void'(ahb_post(AHB_WRITE, address, cal_intended[w], 3'd2, (w % 16) != 0));
      end
    end
    ahb_idle();
  endtask

  task automatic repair_calibration();
    for (int w = 0; w < CAL_WORDS; w++)
      if (cal_known_after[w] != 4'hF || cal_after[w] != cal_intended[w])
        void'(ahb_post(AHB_WRITE, 16'(4 * w), cal_intended[w], 3'd2));
    ahb_idle();
  endtask

  int target_sum[BINS];          // wanted pixel sum of each column
  int noise_amplitude = 0;
  bit raw_samples = 1'b0;        // samples straight from the random stream

  function automatic logic [127:0] column_samples(int column);
    logic [127:0] samples;
    int total = target_sum[column];
    for (int r = 0; r < ROWS; r++) begin
      longint gain     = longint'(cal_intended[column*ROWS + r][31:16]);
      longint pedestal = longint'(cal_intended[column*ROWS + r][15:0]);
      longint share    = longint'(total / ROWS);
      longint raw;
      if (r < ((total < 0 ? -total : total) % ROWS))
        share += (total < 0) ? -1 : 1;
      if (noise_amplitude != 0)
        share += random_between(rng_stimulus, -noise_amplitude, noise_amplitude);
      raw = (gain == 0) ? pedestal : pedestal + (share * 16384 + gain / 2) / gain;
      if (raw < 0) raw = 0;
      if (raw > 65535) raw = 65535;
      samples[16*r +: 16] = raw_samples ? 16'(next_random(rng_stimulus)) : 16'(raw);
    end
    return samples;
  endfunction

  function automatic void flat_target(int level);
    for (int x = 0; x < BINS; x++)
      target_sum[x] = level;
  endfunction

  // Background line plus a set of triangular peaks
  function automatic void spectrum_target(int peaks, int height_low, int height_high);
    int offset = random_between(rng_stimulus, -40, 200);
    int slope_per_mille = random_between(rng_stimulus, -150, 150);
    for (int x = 0; x < BINS; x++)
      target_sum[x] = offset + (slope_per_mille * x) / 1000;
    for (int p = 0; p < peaks; p++) begin
      int centre = random_between(rng_stimulus, 70, 950);
      int width  = random_between(rng_stimulus, 0, 8);
      int height = random_between(rng_stimulus, height_low, height_high);
      for (int x = centre - width; x <= centre + width; x++)
        if (x >= 0 && x < BINS)
          target_sum[x] += height - (height * (x > centre ? x - centre : centre - x)) / (width + 1);
    end
  endfunction

  function automatic void queue_header(logic [31:0] shot_id, logic [15:0] normalization, int gap = 0);
    logic [127:0] data = {next_random(rng_stimulus), next_random(rng_stimulus), next_random(rng_stimulus),
                          next_random(rng_stimulus)};
    data[47:0] = {normalization, shot_id};
    ingress_queue.push_back('{first: 1'b1, data: data, gap: gap});
  endfunction

  function automatic void queue_columns(int first_column, int count, int gap = 0);
    for (int c = first_column; c < first_column + count; c++)
      ingress_queue.push_back('{first: 1'b0, data: column_samples(c % BINS), gap: (c == first_column) ? gap : 0});
  endfunction

  function automatic void queue_shot(logic [31:0] shot_id, logic [15:0] normalization, int columns = BINS,
                                     int gap = 0);
    queue_header(shot_id, normalization, gap);
    queue_columns(0, columns);
  endfunction

  // Both wait for at least one edge and return just after the bench has driven for it
  task automatic wait_core(int cycles);
    repeat ((cycles < 1) ? 1 : cycles) @(posedge clk);
    #(core_drive_ns + 0.1);
  endtask

  task automatic wait_fab(int cycles);
    repeat ((cycles < 1) ? 1 : cycles) @(posedge fab_clk);
    #(FAB_DRIVE_NS + 0.1);
  endtask

  task automatic wait_ingress_empty();
    while (ingress_queue.size() != 0)
      @(posedge clk);
    #(core_drive_ns + 0.1);
  endtask

  task automatic wait_column(int column);
    while (!(frame_in_shot && frame_column > column))
      @(posedge clk);
    #(core_drive_ns + 0.1);
  endtask

  // Ingress drained, every bin and record out, and the fabric idle
  task automatic wait_quiet();
    while (ingress_queue.size() != 0 || frame_in_shot || spec_expected.size() != 0 || record_expected.size() != 0)
      @(posedge clk);
    ahb_idle();
    wait_core(40);
  endtask

  // ======================================================================
  // RESETS
  // ======================================================================

  // A register write, a calibration write and a read of each, ahead of every queued access. The lead picks which
  // of the four is sampled on the first edge after the release.
  function automatic void queue_first_accesses(int lead, bit after_fabric, bit after_core);
    ahb_command_t accesses[4];
    int w = random_between(rng_stimulus, 0, CAL_WORDS - 1);
    void'(ahb_post(AHB_WRITE, REG_SPIKE, 32'(random_between(rng_stimulus, 200, 450)), 3'd2));
    void'(ahb_post(AHB_WRITE, 16'(4 * w), new_calibration(w), 3'd2));
    void'(ahb_post(AHB_READ, REG_SPIKE, '0, 3'd2));
    void'(ahb_post(AHB_READ, 16'(4 * w), '0, 3'd2));
    for (int i = 3; i >= 0; i--)
      accesses[i] = ahb_queue.pop_back();
    for (int i = 3; i >= 0; i--)
      ahb_queue.push_front(accesses[(i + lead) % 4]);
    if (first_access_id != 0)
      fail("bench: the first access after the last release was never sampled");
    first_access_id    = ahb_queue[0].id;
    first_after_fabric = after_fabric;
    first_after_core   = after_core;
  endfunction

  // The FIFO is emptied on a fab_clk edge no later than the first after fab_rst_n rises, and its ERROR window ends
  // eleven edges after that or after rst_n rises. Called as the later of the two resets rises, whose edge may not
  // be counted yet.
  function automatic void mark_clear_window();
    clear_until_fab = fab_cycle + 13;
  endfunction

  // fab_rst_n rises 0.1 to 9 ns after a fab_clk edge, as the chip releases it, and at least length_ns after it fell.
  // The bench's bus master leaves reset with it and puts its first address phase on the bus at once.
  task automatic release_fabric(real fall_time, real length_ns, bit with_core, int lead);
    real delay = real'(random_between(rng_reset, 1, 90)) / 10.0;
    do @(posedge fab_clk);
    while ($realtime + delay < fall_time + length_ns);
    #(delay);
    if (with_core) begin
      rst_n = 1'b1;
      core_rise_ns = $realtime;
    end
    fab_rst_n = 1'b1;
    fabric_rise_ns = $realtime;
    master_in_reset = 1'b0;
    if (with_core)
      mark_clear_window();
    if (lead >= 0)
      queue_first_accesses(lead, 1'b1, with_core);
    issue_next();
    drive_bus();
  endtask

  // rst_n rises at a random point of a fab_clk cycle. For first accesses the master stops issuing near the end of
  // the pulse, and once the bus is idle it starts the first of them in the cycle in which rst_n rises.
  task automatic release_core(real fall_time, real length_ns, int lead);
    real delay = real'(random_between(rng_reset, 1, 199)) / 10.0;
    if (lead >= 0) begin
      if (fall_time + length_ns - 40.0 > $realtime)
        #(fall_time + length_ns - 40.0 - $realtime);
      issue_held = 1'b1;
    end
    do @(posedge fab_clk);
    while ($realtime + delay < fall_time + length_ns || (lead >= 0 && (address_active || data_active)));
    if (lead >= 0) begin
      queue_first_accesses(lead, 1'b0, 1'b1);
      issue_held = 1'b0;
    end
    #(delay);
    rst_n = 1'b1;
    core_rise_ns = $realtime;
  endtask

  // Outside the offset sweep the runs use the two resets together or eight fab_clk cycles apart, so that the bench
  // knows whether the write FIFO is emptied
  function automatic void check_reset_spacing(bit core, bit fabric);
    if ((core && !fabric && !fab_rst_n) || (fabric && !core && !rst_n))
      fail("bench: one reset falls while the other is low");
    if (core && $realtime - fabric_rise_ns < RESET_MIN_NS)
      fail($sformatf("bench: rst_n falls %0.1f ns after fab_rst_n rose", $realtime - fabric_rise_ns));
    if (fabric && $realtime - core_rise_ns < RESET_MIN_NS)
      fail($sformatf("bench: fab_rst_n falls %0.1f ns after rst_n rose", $realtime - core_rise_ns));
  endfunction

  // A lead of 0 to 3 puts a write or a read on the bus for the first fab_clk edge after the release
  task automatic core_reset_pulse(real length_ns, int lead = -1);
    real fall_time;
    wait_core(0);
    check_reset_spacing(1'b1, 1'b0);
    rst_n = 1'b0;
    fall_time = $realtime;
    core_reset_fall_fab = fab_cycle;
    core_reset_model();
    release_core(fall_time, length_ns, lead);
  endtask

  task automatic fabric_reset_pulse(real length_ns, int lead = -1);
    real fall_time;
    wait_fab(0);
    if (verbose > 2)
      $display("[%0d f%0d] fabric reset, data phase %0d %h", core_cycle, fab_cycle, data_active, data_command.address);
    check_reset_spacing(1'b0, 1'b1);
    fab_rst_n = 1'b0;
    master_in_reset = 1'b1;
    fall_time = $realtime;
    fabric_reset_model();
    drive_bus();
    release_fabric(fall_time, length_ns, 1'b0, lead);
  endtask

  // The core reset drops whatever the fabric reset cut, so its model goes last. Only both resets together empty
  // the write FIFO, and a queued write may then be lost.
  task automatic both_reset_pulse(real length_ns, int lead = -1);
    real fall_time;
    wait_fab(0);
    check_reset_spacing(1'b1, 1'b1);
    rst_n = 1'b0;
    fab_rst_n = 1'b0;
    master_in_reset = 1'b1;
    fall_time = $realtime;
    core_reset_fall_fab = fab_cycle;
    fabric_reset_model();
    core_reset_model();
    calibration_drop_pending();
    drive_bus();
    release_fabric(fall_time, length_ns, 1'b1, lead);
  endtask

  // Settings back to what the model believes, after a reset left them uncertain
  task automatic restore_registers();
    ahb_write(REG_PIXEL, {16'b0, reg_pixel_threshold});
    ahb_write(REG_SPIKE, {9'b0, reg_spike_threshold});
    ahb_write(REG_SHIFT, {28'b0, reg_avg_shift});
    write_window(REG_WINDOW_A, reg_a_first, reg_a_last);
    write_window(REG_WINDOW_B, reg_b_first, reg_b_last);
    reg_uncertain = 1'b0;
  endtask

  // ======================================================================
  // RUN START AND END
  // ======================================================================

  // Both resets from time 0 for the minimum length, with both clocks running
  task automatic power_up();
    rst_n = 1'b0;
    fab_rst_n = 1'b0;
    release_fabric(0.0, RESET_MIN_NS, 1'b1, -1);
    wait_core(4);
    outputs_defined = 1'b1;
    wait_fab(12);
  endtask

  task automatic finish_run();
    spec_pattern.percent_low = 0;
    rec_pattern.percent_low = 0;
    wait_quiet();
    read_all_registers();
    wait_core(200);
    if (spec_expected.size() != 0 || record_expected.size() != 0)
      fail("bench: egress not drained at the end");
    if (idle_first_edges == 0)
      fail("bench: in_first never high while in_valid was low");
    if (first_access_id != 0)
      fail("bench: the first access after the last release was never sampled");
    if (depth_low == depth_high)
      $display("spike table depth %0d, first filled by shot %0d", depth_low, depth_shot);
    else
      $display("spike table depth %0d to %0d, no shot filled the table", depth_low, depth_high);
    if (first_access_count != 0)
      $display("first accesses after a release: %0d, each sampled on the first fab_clk edge, %0d OKAY, %0d ERROR",
               first_access_count, first_access_okay, first_access_error);
    $write("run %s: %0d shots, %0d core cycles, %0d fabric cycles, ", test_name, shot_index, core_cycle, fab_cycle);
    $display("latency %0d to %0d, %0d held edges, %0d back-pressure edges",
             latency_best, latency_worst, held_edges, backpressure_edges);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  function automatic longint worst_interval(longint cycles[$]);
    longint worst = 0;
    for (int i = 1; i < cycles.size(); i++)
      if (cycles[i] - cycles[i-1] > worst)
        worst = cycles[i] - cycles[i-1];
    return worst;
  endfunction

  // The shot period is the longer of the two intervals, so that records that fall behind count as well
  task automatic print_figures();
    longint header_worst = worst_interval(header_cycles);
    longint record_worst = worst_interval(rec_last_cycles);
    longint period = (header_worst > record_worst) ? header_worst : record_worst;
    if (header_cycles.size() < WORKLOAD_SHOTS || rec_last_cycles.size() < WORKLOAD_SHOTS)
      fail("bench: too few shots for the shot rate");
    $display("shot rate: %0d shots, worst interval %0d cycles between headers and %0d between last record words",
             rec_last_cycles.size(), header_worst, record_worst);
    $display("FIGURE cycles_per_shot %0d", period);
    $display("FIGURE latency_cycles %0d", latency_worst);
    if (period > 1040)
      fail($sformatf("shot period %0d cycles, the specification's limit is 1040", period));
    if (latency_worst > 13)
      fail($sformatf("latency %0d cycles, the specification's limit is 13", latency_worst));
  endtask

  // ======================================================================
  // RUNS
  // ======================================================================

  // RUN: WORKLOAD
  // Shots back to back at the full rate, each with more spikes than the deepest table, so that every shot sends
  // the most records
  localparam int TRAIN_FIRST = 80;           // peaks stay clear of the fit windows
  localparam int TRAIN_LAST  = 940;

  // Background line and a train of peaks at least two bins apart, so that each peak is one spike
  function automatic void spike_train_target(int peaks, int height_low, int height_high);
    int offset = random_between(rng_stimulus, -40, 200);
    int slope_per_mille = random_between(rng_stimulus, -150, 150);
    int spacing = (TRAIN_LAST - TRAIN_FIRST) / peaks;
    for (int x = 0; x < BINS; x++)
      target_sum[x] = offset + (slope_per_mille * x) / 1000;
    for (int p = 0; p < peaks; p++) begin
      int centre = TRAIN_FIRST + p * spacing + 2 + random_between(rng_stimulus, 0, spacing - 7);
      int width  = random_between(rng_stimulus, 0, 2);
      int height = random_between(rng_stimulus, height_low, height_high);
      for (int x = centre - width; x <= centre + width; x++)
        target_sum[x] += height - (height * (x > centre ? x - centre : centre - x)) / (width + 1);
    end
  endfunction

  task automatic write_shot_settings(int shot);
    ahb_write(REG_SPIKE, 32'(random_between(rng_stimulus, 250, 450)));
    ahb_write(REG_PIXEL, 32'(16'(random_between(rng_stimulus, -30, 5))));
    ahb_write(REG_SHIFT, 32'(random_between(rng_stimulus, 0, 7)));
    write_window(REG_WINDOW_A, 0, random_between(rng_stimulus, 40, 63));
    write_window(REG_WINDOW_B, random_between(rng_stimulus, 960, 990), 1023);
    if (shot == WORKLOAD_SHOTS / 2)
      ahb_write(REG_CONTROL, 32'h1);
  endtask

  task automatic run_workload();
    load_calibration(CAL_NORMAL);
    noise_amplitude = 6;
    write_shot_settings(0);
    for (int s = 0; s < WORKLOAD_SHOTS; s++) begin
      spike_train_target(random_between(rng_stimulus, 72, 100), 800, 6000);
      queue_shot(32'hA000_0000 + 32'(s * 977), 16'(random_between(rng_stimulus, 16'h6000, 16'hA000)));
    end
    stream_watched = 1'b1;

    // each shot's settings are written while the shot before it streams
    for (int s = 1; s < WORKLOAD_SHOTS; s++) begin
      wait_headers(s);
      wait_column(100);
      write_shot_settings(s);
    end
    wait_quiet();
    stream_watched = 1'b0;
    if (stream_idle_edges != 0)
      fail($sformatf("bench: in_valid low on %0d edges between the first header and the last column",
                     stream_idle_edges));
    if (spikes_fewest <= DEPTH_MAX)
      fail($sformatf("bench: a workload shot has only %0d spikes", spikes_fewest));
    print_figures();
    read_average(24);
  endtask

  task automatic run_backpressure();
    other_percent = 10;
    load_calibration(CAL_NORMAL, 1'b1);
    spec_pattern.percent_low = 35;
    rec_pattern.percent_low = 35;
    ahb_write(REG_SPIKE, 23'd200);
    for (int s = 0; s < 4; s++) begin
      spectrum_target(random_between(rng_stimulus, 20, 60), 300, 4000);
      noise_amplitude = 10;
      queue_shot(32'hB000_0000 + 32'(s), 16'(random_between(rng_stimulus, 16'h4000, 16'hC000)));
    end
    for (int i = 0; i < 12; i++) begin
      logic [31:0] data;
      wait_core(random_between(rng_stimulus, 100, 400));
      ahb_read(REG_SHOTS, data);
      ahb_read(REG_RECORDS, data);
      ahb_read(16'(4 * random_between(rng_stimulus, 0, CAL_WORDS - 1)), data);
      read_average(1);
    end
    wait_quiet();
    read_average(16);
  endtask

  task automatic run_gaps();
    other_percent = 10;
    load_calibration(CAL_NORMAL);
    gap_percent = 40;
    gap_longest = 6;
    spec_pattern.percent_low = 10;
    for (int s = 0; s < 4; s++) begin
      spectrum_target(10, 500, 5000);
      noise_amplitude = 4;
      queue_shot(32'hC000_0000 + 32'(s), 16'h8000, BINS, random_between(rng_stimulus, 0, 30));
      if (s == 1)
        gap_longest = 40;
    end
    wait_quiet();
    read_average(16);
  endtask

  task automatic wait_headers(int count);
    while (header_cycles.size() < count)
      @(posedge clk);
    #(core_drive_ns + 0.1);
  endtask

  function automatic logic [31:0] new_calibration(int w);
    cal_intended[w] = calibration_word(CAL_NORMAL, w);
    return cal_intended[w];
  endfunction

  // Writes new calibration words into a range of columns, and reads some of them back
  task automatic rewrite_columns(int first_column, int count, int reads = 4, int wait_limit = 0);
    for (int w = first_column * ROWS; w < (first_column + count) * ROWS; w++)
      void'(ahb_post(AHB_WRITE, 16'(4 * w), new_calibration(w), 3'd2, (w % 8) != 0, wait_limit));
    for (int i = 0; i < reads; i++)
      void'(ahb_post(AHB_READ,
                     16'(4 * random_between(rng_stimulus, first_column * ROWS, (first_column + count) * ROWS - 1)),
                     '0, 3'(random_between(rng_stimulus, 0, 2)), 1'b0, wait_limit));
  endtask

  // RUN: SETTINGS
  task automatic run_settings();
    logic [31:0] data;
    other_percent = 10;
    load_calibration(CAL_NORMAL);
    noise_amplitude = 5;

    spectrum_target(12, 400, 5000);
    queue_shot(32'h5E77_0000, 16'h8000);
    wait_quiet();
    read_all_registers();
    read_average(8);

    // new settings between shots, windows overlapping
    ahb_write(REG_PIXEL, 32'd25);
    ahb_write(REG_SPIKE, 32'd300);
    ahb_write(REG_SHIFT, 32'd0);
    write_window(REG_WINDOW_A, 100, 300);
    write_window(REG_WINDOW_B, 200, 400);
    read_all_registers();
    spectrum_target(20, 400, 5000);
    queue_shot(32'h5E77_0001, 16'h7000);

    // thresholds changed right after a header reach only the next shot
    spectrum_target(20, 400, 5000);
    queue_shot(32'h5E77_0002, 16'h9000);
    spectrum_target(20, 400, 5000);
    queue_shot(32'h5E77_0003, 16'h8800);
    wait_headers(3);
    ahb_write(REG_SPIKE, 32'd2500);
    ahb_write(REG_PIXEL, 32'h0000_FFD8);
    ahb_write(REG_SHIFT, 32'd15);
    write_window(REG_WINDOW_A, 1023, 0);
    write_window(REG_WINDOW_B, 10, 10);

    // average restart requested during a shot, taken by the next header
    wait_headers(4);
    ahb_write(REG_CONTROL, 32'h1);
    ahb_read(REG_CONTROL, data);
    ahb_write(REG_SHIFT, 32'h0000_0002, 3'd0);
    ahb_write(REG_SPIKE, 32'h0012_3456, 3'd1);
    write_window(REG_WINDOW_A, 0, 1023);
    write_window(REG_WINDOW_B, 1023, 0);
    read_all_registers();
    spectrum_target(8, 400, 5000);
    queue_shot(32'h5E77_0004, 16'h8000);
    wait_headers(5);
    ahb_read(REG_CONTROL, data);
    wait_quiet();
    read_average(16);

    error_sweep();

    // writing 0 to CONTROL requests nothing, and spike threshold 0 acts as 1
    ahb_write(REG_CONTROL, 32'h0);
    ahb_write(REG_SPIKE, 32'h0);
    ahb_write(REG_PIXEL, 32'h0000_8000);
    ahb_write(REG_SHIFT, 32'd15);
    write_window(REG_WINDOW_A, 500, 499);
    write_window(REG_WINDOW_B, 0, 1023);
    spectrum_target(8, 400, 5000);
    queue_shot(32'h5E77_0005, 16'h8000);
    wait_quiet();
    read_all_registers();
    read_average(16);

    // a restart request as the last access: only the first of the next two shots takes it
    ahb_write(REG_CONTROL, 32'h1);
    spectrum_target(8, 400, 5000);
    queue_shot(32'h5E77_0006, 16'h8000);
    spectrum_target(8, 400, 5000);
    queue_shot(32'h5E77_0007, 16'h8000);
    wait_quiet();
    ahb_read(REG_CONTROL, data);
  endtask

  // RUN: SPIKES
  task automatic run_spikes();
    int x;
    load_calibration(CAL_UNIT);
    ahb_write(REG_SPIKE, 32'd50);
    write_window(REG_WINDOW_A, 5, 4);
    write_window(REG_WINDOW_B, 7, 6);

    // table overflow with repeated intensities, and bins on either side of the threshold
    flat_target(0);
    x = 2;
    while (x < 1010) begin
      int width = random_between(rng_stimulus, 1, 4);
      int level = random_between(rng_stimulus, 0, 5);
      for (int i = 0; i < width && x < BINS; i++, x++)
        target_sum[x] = (level == 0) ? 60 : (level == 1) ? 80 : (level == 2) ? 50 : (level == 3) ? 1000
                      : random_between(rng_stimulus, 51, 4000);
      x += random_between(rng_stimulus, 1, 3);
    end
    target_sum[1] = 49;
    queue_shot(32'h5B1C_0000, 16'h8000);

    // equal intensities keep bin order
    flat_target(0);
    for (int k = 0; k < 60; k++)
      target_sum[3 + 7 * k] = 100;
    queue_shot(32'h5B1C_0001, 16'h8000);

    // runs at bins 0, 1021 and 1023, a single bin, a wide spike
    flat_target(0);
    target_sum[0] = 300;
    target_sum[1] = 200;
    target_sum[2] = 100;
    target_sum[500] = 1000;
    for (int b = 600; b <= 950; b++)
      target_sum[b] = 60 + (b % 17) * 3;
    target_sum[1021] = 77;
    target_sum[1023] = 77;
    queue_shot(32'h5B1C_0002, 16'h8000);

    // 512 spikes, one every other bin
    flat_target(0);
    for (int b = 0; b < BINS; b += 2)
      target_sum[b] = random_between(rng_stimulus, 50, 5000);
    queue_shot(32'h5B1C_0003, 16'h8000);

    // every other bin ending in the last pair
    flat_target(0);
    for (int b = 1; b < BINS; b += 2)
      target_sum[b] = 60 + (b % 5);
    queue_shot(32'h5B1C_0004, 16'h8000);
    wait_quiet();
    read_average(8);
  endtask

  // RUN: FIT EDGES
  task automatic run_fit_edges();
    load_calibration(CAL_UNIT);
    for (int w = 0; w < 2 * ROWS; w++)
      cal_intended[w] = {16'hFFFF, 16'h8000};
    for (int w = (BINS - 2) * ROWS; w < BINS * ROWS; w++)
      cal_intended[w] = {16'hFFFF, 16'h8000};
    repair_calibration();
    ahb_write(REG_PIXEL, 32'h0000_8000);

    // dark shot
    ahb_write(REG_SPIKE, 32'd5000);
    for (int b = 0; b < BINS; b++)
      target_sum[b] = random_between(rng_stimulus, -60, 60);
    queue_shot(32'hF17E_0000, 16'h8000);

    // both windows empty, then one-bin windows
    wait_headers(1);
    ahb_write(REG_SPIKE, 32'd200);
    write_window(REG_WINDOW_A, 1, 0);
    write_window(REG_WINDOW_B, 1023, 1022);
    spectrum_target(20, 300, 3000);
    queue_shot(32'hF17E_0001, 16'h8000);
    wait_headers(2);
    write_window(REG_WINDOW_A, 10, 10);
    write_window(REG_WINDOW_B, 10, 10);
    spectrum_target(20, 300, 3000);
    queue_shot(32'hF17E_0002, 16'h8000);

    // the steepest slopes, from two neighbouring bins, saturate the corrected bins far away
    wait_headers(3);
    write_window(REG_WINDOW_A, 0, 0);
    write_window(REG_WINDOW_B, 1, 1);
    ahb_write(REG_SPIKE, 32'd1);
    spectrum_target(20, 300, 3000);
    target_sum[0] = -1048576;
    target_sum[1] = 1048576;
    queue_shot(32'hF17E_0003, 16'hFFFF);
    wait_headers(4);
    ahb_write(REG_SPIKE, 32'h7F_FFFF);
    target_sum[0] = 1048576;
    target_sum[1] = -1048576;
    queue_shot(32'hF17E_0004, 16'hFFFF);

    // the last pair of bins extrapolated back to bin 0
    wait_headers(5);
    write_window(REG_WINDOW_A, 1022, 1022);
    write_window(REG_WINDOW_B, 1023, 1023);
    ahb_write(REG_SPIKE, 32'd1000);
    spectrum_target(5, 300, 3000);
    target_sum[1022] = 1048576;
    target_sum[1023] = -1048576;
    queue_shot(32'hF17E_0005, 16'h8000);

    // one window holding every bin
    wait_headers(6);
    write_window(REG_WINDOW_A, 0, 1023);
    write_window(REG_WINDOW_B, 0, 1023);
    spectrum_target(10, 300, 3000);
    queue_shot(32'hF17E_0006, 16'h8000);
    wait_quiet();
    read_average(8);
  endtask

  // RUN: FRAMING
  task automatic run_framing();
    logic [31:0] data;
    load_calibration(CAL_NORMAL);
    noise_amplitude = 3;
    spectrum_target(10, 300, 3000);
    queue_columns(0, 5);
    queue_shot(32'hF4A0_0000, 16'h8000);
    queue_columns(10, 3, 7);
    spectrum_target(10, 300, 3000);
    queue_shot(32'hF4A0_0001, 16'h8000, 700);
    spectrum_target(10, 300, 3000);
    queue_shot(32'hF4A0_0002, 16'h8000);
    queue_header(32'hF4A0_0003, 16'h8000);
    spectrum_target(10, 300, 3000);
    queue_shot(32'hF4A0_0004, 16'h8000);
    queue_shot(32'hF4A0_0005, 16'h8000, 1023);
    queue_shot(32'hF4A0_0006, 16'h8000, 1);
    queue_shot(32'hF4A0_0007, 16'h8000);
    wait_headers(3);
    ahb_read(REG_FRAMING, data);
    wait_quiet();
    read_average(8);

    // the dropped count saturates
    for (int i = 0; i < 65540; i++)
      ingress_queue.push_back('{first: 1'b0, data: {4{next_random(rng_stimulus)}}, gap: 0});
    wait_ingress_empty();
    ahb_read(REG_FRAMING, data);
    queue_shot(32'hF4A0_0008, 16'h8000);
    wait_quiet();
  endtask

  // RUN: SATURATION
  task automatic run_saturation();
    load_calibration(CAL_WIDE);
    raw_samples = 1'b1;
    queue_shot(32'h5A70_0000, 16'hFFFF);
    wait_headers(1);
    ahb_write(REG_PIXEL, 32'h0000_8000);
    queue_shot(32'h5A70_0001, 16'hFFFE);
    wait_headers(2);
    ahb_write(REG_PIXEL, 32'd1000);
    queue_shot(32'h5A70_0002, 16'h8001);
    wait_headers(3);
    ahb_write(REG_PIXEL, 32'h0000_FE0C);
    queue_shot(32'h5A70_0003, 16'h0001);
    wait_headers(4);
    ahb_write(REG_PIXEL, 32'h0000_7FFF);
    queue_shot(32'h5A70_0004, 16'hC000);
    wait_quiet();
    read_average(8);
  endtask

  // RUN: COLLISIONS
  task automatic wait_shots_complete(int count);
    while (shot_index < count)
      @(posedge clk);
    #(core_drive_ns + 0.1);
  endtask

  task automatic run_collisions();
    logic [31:0] data;
    other_percent = 5;
    load_calibration(CAL_NORMAL, 1'b1);
    ahb_write(REG_SPIKE, 32'd300);
    noise_amplitude = 5;
    spectrum_target(15, 400, 4000);
    queue_shot(32'hC011_0000, 16'h8000);
    spectrum_target(15, 400, 4000);
    queue_shot(32'hC011_0001, 16'h8000);

    // columns behind the running shot, used again by the next one
    wait_headers(1);
    wait_column(600);
    rewrite_columns(0, 32, 6);

    // columns ahead of the running shot, and settings for the next shot
    wait_headers(2);
    wait_column(100);
    rewrite_columns(900, 8, 4);
    ahb_write(REG_SPIKE, 32'd350);
    write_window(REG_WINDOW_A, 10, 90);
    ahb_read(REG_SHOTS, data);
    spectrum_target(15, 400, 4000);
    queue_shot(32'hC011_0002, 16'h8000);

    // average read while the post pass owns the port
    wait_shots_complete(2);
    wait_core(150);
    for (int i = 0; i < 3; i++)
      void'(ahb_post(AHB_READ, 16'h8000 + 16'(4 * random_between(rng_stimulus, 0, BINS - 1)), '0, 3'd2, 1'b0, 400));
    ahb_idle();

    // a long egress stall never holds the fabric
    wait_headers(3);
    wait_column(300);
    spec_pattern.forced_low_until = core_cycle + 3000;
    rec_pattern.forced_low_until  = core_cycle + 3000;
    wait_core(20);
    for (int i = 0; i < 4; i++) begin
      void'(ahb_post(AHB_READ, 16'h8000 + 16'(4 * random_between(rng_stimulus, 0, BINS - 1)), '0, 3'd2, 1'b0, 60));
      void'(ahb_post(AHB_READ, REG_RECORDS, '0, 3'd2, 1'b0, 60));
    end
    rewrite_columns(10, 4, 4, 60);
    ahb_idle();
    spectrum_target(15, 400, 4000);
    queue_shot(32'hC011_0003, 16'h8000);
    wait_quiet();
    read_average(16);
  endtask

  // RUN: RESETS ALONE
  task automatic run_resets_alone();
    int synchronized_edges;
    int bypassed_edges;
    load_calibration(CAL_NORMAL);
    noise_amplitude = 5;
    ahb_write(REG_SPIKE, 32'd250);
    write_window(REG_WINDOW_A, 0, 80);
    spectrum_target(15, 400, 4000);
    queue_shot(32'h2E5E_0000, 16'h8000);
    spectrum_target(15, 400, 4000);
    queue_shot(32'h2E5E_0001, 16'h8000);

    // core reset in a shot with accesses in flight, after which the rest of the shot is dropped, and a register
    // write on the first fab_clk edge after rst_n rises
    wait_headers(2);
    wait_column(500);
    void'(ahb_post(AHB_READ, REG_SHOTS, '0, 3'd2));
    void'(ahb_post(AHB_WRITE, REG_PIXEL, 32'd7, 3'd2));
    rewrite_columns(0, 2, 2);
    wait_fab(3);
    core_reset_pulse(300.0, 0);
    wait_ingress_empty();
    ahb_idle();
    read_all_registers();
    repair_calibration();
    ahb_write(REG_SPIKE, 32'd250);
    write_window(REG_WINDOW_A, 20, 120);
    write_window(REG_WINDOW_B, 800, 900);
    spectrum_target(15, 400, 4000);
    queue_shot(32'h2E5E_0002, 16'h8000);
    spectrum_target(15, 400, 4000);
    queue_shot(32'h2E5E_0003, 16'h8000);
    spectrum_target(15, 400, 4000);
    queue_shot(32'h2E5E_0004, 16'h8000);

    // fabric reset in a burst of writes and reads, while the core keeps its settings and shots, and a calibration
    // write on the first edge after the release
    wait_headers(4);
    wait_column(300);
    rewrite_columns(0, 8, 3);
    void'(ahb_post(AHB_WRITE, REG_PIXEL, 32'd3, 3'd2));
    void'(ahb_post(AHB_READ, 16'h8010, '0, 3'd2));
    wait_fab(random_between(rng_stimulus, 8, 30));
    fabric_reset_pulse(200.0, 1);
    wait_fab(40);
    ahb_idle();
    read_all_registers();
    for (int w = 0; w < 8 * ROWS; w += 3)
      void'(ahb_post(AHB_READ, 16'(4 * w), '0, 3'd2));
    repair_calibration();
    wait_quiet();

    // fabric reset while a calibration read waits for a free slot of the running shot, then new accesses at once
    spectrum_target(15, 400, 4000);
    queue_shot(32'h2E5E_0005, 16'h8000);
    spectrum_target(15, 400, 4000);
    queue_shot(32'h2E5E_0006, 16'h8000);
    wait_headers(6);
    wait_column(200);
    void'(ahb_post(AHB_READ, 16'(4 * random_between(rng_stimulus, 0, CAL_WORDS - 1)), '0, 3'd2));
    wait_fab(12);
    fabric_reset_pulse(RESET_MIN_NS, 2);
    void'(ahb_post(AHB_READ, REG_WINDOW_A, '0, 3'd2));
    void'(ahb_post(AHB_WRITE, REG_PIXEL, 32'd5, 3'd2));
    void'(ahb_post(AHB_READ, REG_PIXEL, '0, 3'd2));
    void'(ahb_post(AHB_READ, REG_SPIKE, '0, 3'd2));
    ahb_idle();
    wait_quiet();

    // core reset while idle: the settings return to reset values, the average memory keeps its words. The next
    // shot shows whether the write on the first edge after rst_n rose took effect.
    core_reset_pulse(200.0, 3);
    read_average(4);
    ahb_idle();
    read_all_registers();
    write_window(REG_WINDOW_B, 900, 1000);
    spectrum_target(15, 400, 4000);
    queue_shot(32'h2E5E_0007, 16'h8000);
    wait_quiet();
    read_average(16);

    test_mode_reset(1'b0, synchronized_edges);
    test_mode_reset(1'b1, bypassed_edges);
    $display("core reset release: in_ready high on clk edge %0d after rst_n rose, on edge %0d with test_mode high",
             synchronized_edges, bypassed_edges);
    if (bypassed_edges != synchronized_edges - 2)
      fail("test_mode high does not bypass the two synchronizer flops of the core reset");
    read_all_registers();
    spectrum_target(15, 400, 4000);
    queue_shot(32'h2E5E_0008, 16'h8000);
    wait_quiet();
    read_average(16);
  endtask

  // Scan capture state across a core reset: test_mode high with scan_en low bypasses the synchronizer, so the core
  // leaves reset as rst_n rises. rst_n rises half a clk cycle from an edge, as a tester releases it, and test_mode
  // falls once both synchronizer flops hold the release.
  task automatic test_mode_reset(bit bypass, output int edges);
    edges = 0;
    wait_quiet();
    test_mode = bypass;
    wait_core(4);
    check_reset_spacing(1'b1, 1'b0);
    rst_n = 1'b0;
    core_reset_fall_fab = fab_cycle;
    core_reset_model();
    #(RESET_MIN_NS);
    @(negedge clk);
    rst_n = 1'b1;
    core_rise_ns = $realtime;
    do begin
      @(posedge clk);
      edges++;
      #(0.1);
    end while (in_ready !== 1'b1 && edges < 10);
    wait_core(4);
    test_mode = 1'b0;
  endtask

  // RUN: RESET LENGTH
  localparam int RESET_FABRIC = 0, RESET_CORE = 1, RESET_BOTH = 2;

  task automatic reset_pulse(int which, int lead);
    case (which)
      RESET_FABRIC: fabric_reset_pulse(RESET_MIN_NS, lead);
      RESET_CORE:   core_reset_pulse(RESET_MIN_NS, lead);
      default:      both_reset_pulse(RESET_MIN_NS, lead);
    endcase
  endtask

  // The release is followed by first accesses, whose lead turns with the offset
  task automatic reset_in_crossing(bit write, int which, int offset);
    int id;
    if (write)
      id = ahb_post(AHB_WRITE, REG_SPIKE, 32'(random_between(rng_stimulus, 2, 8000)), 3'd2);
    else
      id = ahb_post(AHB_READ, REG_SPIKE, '0, 3'd2);
    while (!(data_active && data_command.id == id) && !ahb_done.exists(id))
      @(posedge fab_clk);
    #(FAB_DRIVE_NS + 0.1);
    for (int i = 0; i < offset && !ahb_done.exists(id); i++)
      wait_fab(1);
    reset_pulse(which, offset % 4);
    ahb_idle();
  endtask

  task automatic calibration_write_in_crossing(bit core, int offset);
    int w = random_between(rng_stimulus, 0, CAL_WORDS - 1);
    int id = ahb_post(AHB_WRITE, 16'(4 * w), new_calibration(w), 3'd2);
    ahb_wait(id);
    wait_fab(offset);
    if (core)
      core_reset_pulse(RESET_MIN_NS);
    else
      fabric_reset_pulse(RESET_MIN_NS);
    wait_fab(20);
    void'(ahb_post(AHB_READ, 16'(4 * w), '0, 3'd2));
    ahb_idle();
  endtask

  // Every violation is listed, so that the summaries of the entry trials and the offset sweep still print
  task automatic run_reset_length();
    int write_length;
    int read_length;
    int id;
    error_limit = 400;
    load_calibration(CAL_NORMAL);
    noise_amplitude = 5;
    spectrum_target(15, 400, 4000);
    queue_shot(32'h7E57_0000, 16'h8000);
    wait_quiet();

    // each reset alone and both together, at the minimum length, with a write or a read on the first fab_clk edge
    // after the release. The shot after each pair shows the effect of the spike threshold and calibration written.
    ahb_write(REG_SPIKE, 32'd321);
    write_window(REG_WINDOW_A, 30, 70);
    core_reset_pulse(RESET_MIN_NS, 2);
    read_average(4);
    ahb_idle();
    read_all_registers();
    write_window(REG_WINDOW_A, 40, 140);
    spectrum_target(15, 400, 4000);
    queue_shot(32'h7E57_0001, 16'h8000);
    wait_quiet();
    fabric_reset_pulse(RESET_MIN_NS, 0);
    ahb_idle();
    read_all_registers();
    fabric_reset_pulse(RESET_MIN_NS, 1);
    ahb_idle();
    read_all_registers();
    spectrum_target(15, 400, 4000);
    queue_shot(32'h7E57_0002, 16'h8000);
    wait_quiet();
    both_reset_pulse(RESET_MIN_NS, 3);
    ahb_idle();
    read_all_registers();
    repair_calibration();
    spectrum_target(15, 400, 4000);
    queue_shot(32'h7E57_0003, 16'h8000);
    wait_quiet();

    // length of each crossing
    id = ahb_post(AHB_WRITE, REG_SPIKE, 32'd77, 3'd2);
    while (!(data_active && data_command.id == id)) @(posedge fab_clk);
    write_length = 0;
    while (!ahb_done.exists(id)) begin
      @(posedge fab_clk);
      write_length++;
    end
    id = ahb_post(AHB_READ, REG_SPIKE, '0, 3'd2);
    while (!(data_active && data_command.id == id)) @(posedge fab_clk);
    read_length = 0;
    while (!ahb_done.exists(id)) begin
      @(posedge fab_clk);
      read_length++;
    end
    $display("crossing: write %0d, read %0d fabric cycles", write_length, read_length);

    // a reset in each cycle of a write crossing and of a read crossing
    for (int k = 0; k <= write_length + 1; k++)
      for (int which = RESET_FABRIC; which <= RESET_BOTH; which++)
        reset_in_crossing(1'b1, which, k);
    for (int k = 0; k <= read_length + 1; k++)
      for (int which = RESET_FABRIC; which <= RESET_BOTH; which++)
        reset_in_crossing(1'b0, which, k);
    for (int k = 0; k < 6; k++) begin
      calibration_write_in_crossing(1'b0, k);
      calibration_write_in_crossing(1'b1, k);
    end
    repair_calibration();
    ahb_write(REG_SPIKE, 32'd300);
    spectrum_target(15, 400, 4000);
    queue_shot(32'h7E57_0004, 16'h8000);
    spectrum_target(15, 400, 4000);
    queue_shot(32'h7E57_0005, 16'h8000);
    wait_quiet();
    read_average(16);

    reset_entry_trials();
    reset_offset_sweep();
  endtask

  // RUN: RESET ENTRY
  localparam int ENTRY_PHASES  = 6;      // rst_n phases for each edge and probe kind
  localparam int QUEUED_TRIALS = 8;
  localparam int KIND_CAL_WRITE = 0, KIND_READ = 1, KIND_REGISTER = 2, KIND_AFTER = 3;

  int  entry_word = 0;
  int  kind_of[int];
  int  lost_by_edge[int];
  int  queued_lost = 0;
  real clk_edge_ns = 0.0;

  always @(posedge clk)
    clk_edge_ns = $realtime;

  function automatic string edge_name(longint offset);
    return (offset > 0) ? $sformatf("+%0d", offset) : $sformatf("%0d", offset);
  endfunction

  function automatic string trial_note(int id, longint address_edge);
    trial_t trial;
    if (!trial_of.exists(id) || kind_of[id] == KIND_AFTER)
      return "";
    trial = trials[trial_of[id]];
    return $sformatf(", %s %0d, address phase on edge %s of the rst_n fall, rst_n %0.2f ns after a fab_clk edge and %0.2f ns after a clk edge",
                     trial.queued ? "queued trial" : "trial", trial_of[id], edge_name(address_edge - trial.fall_edge),
                     trial.fab_phase, trial.clk_phase);
  endfunction

  // Steps through every word, so that each trial writes words of its own
  function automatic int fresh_word();
    entry_word = (entry_word + 1031) % CAL_WORDS;
    return entry_word;
  endfunction

  function automatic int trial_post(int trial, int kind, ahb_kind_t direction, logic [15:0] address, logic [31:0] data,
                                    logic [2:0] size = 3'd2);
    int id = ahb_post(direction, address, data, size);
    trial_of[id] = trial;
    kind_of[id]  = kind;
    return id;
  endfunction

  // rst_n falls at fall_time, whatever the bus is doing, and rises on a random phase of fab_clk
  task automatic entry_core_reset(int trial, real fall_time, real length_ns);
    #(fall_time - $realtime);
    check_reset_spacing(1'b1, 1'b0);
    rst_n = 1'b0;
    trials[trial].clk_phase = $realtime - clk_edge_ns;
    core_reset_fall_fab = fab_cycle;
    core_reset_model();
    release_core(fall_time, length_ns, -1);
  endtask

  // Accesses just after a core reset may still get ERROR, which changes nothing, so they are repeated
  task automatic access_until_okay(int trial, ahb_kind_t direction, logic [15:0] address, logic [31:0] data,
                                   bit own_check, output logic [31:0] rdata);
    int id;
    for (int attempt = 0; attempt < 20; attempt++) begin
      id = trial_post(trial, KIND_AFTER, direction, address, data);
      if (own_check)
        checked_by_caller[id] = 1'b1;
      ahb_wait(id);
      if (response_of.exists(id) && response_of[id] === 1'b0) begin
        rdata = ahb_rdata_of[id];
        return;
      end
    end
    fail($sformatf("AHB access %h still answered ERROR after 20 attempts after a core reset", address));
    rdata = 'x;
  endtask

  // Every word written by the trial against the shadow, which holds exactly the writes answered OKAY in bus order.
  // A word that reads otherwise is written back, so that later shots see what the shadow holds.
  task automatic entry_read_back(int trial, int write_ids[$], int words[$], logic [31:0] earlier[$]);
    int wrong[$];
    foreach (words[i]) begin
      int          w = words[i];
      logic [31:0] rdata;
      logic [31:0] expected;
      string       writes = "";
      longint      last_edge = 0;          // of the last write answered OKAY, else of the last write
      bit          okay_seen = 1'b0;
      access_until_okay(trial, AHB_READ, 16'(4 * w), '0, 1'b1, rdata);
      expected = cal_after[w];
      if (rdata === expected)
        continue;
      foreach (write_ids[j]) begin
        int id = write_ids[j];
        if (!address_edge_of.exists(id) || word_of[id] != w)
          continue;
        if (!response_of[id] || !okay_seen)
          last_edge = address_edge_of[id] - trials[trial].fall_edge;
        okay_seen |= !response_of[id];
        writes = {writes, $sformatf(" write on edge %s %s,", edge_name(address_edge_of[id] - trials[trial].fall_edge),
                                    response_of[id] ? "ERROR" : "OKAY")};
      end
      fail($sformatf("reset entry: %s %0d, calibration %h reads %h, expected %h (%h before the trial);%s rst_n %0.2f ns after a fab_clk edge and %0.2f ns after a clk edge: %s",
                     trials[trial].queued ? "queued trial" : "trial", trial, 16'(4 * w), rdata, expected, earlier[i],
                     writes,
                     trials[trial].fab_phase, trials[trial].clk_phase,
                     (rdata === earlier[i]) ? "a write answered OKAY was lost" :
                     (expected === earlier[i]) ? "a write answered ERROR took effect" : "wrong value"));
      if (trials[trial].queued)
        queued_lost++;
      else
        lost_by_edge[last_edge] = lost_by_edge.exists(last_edge) ? lost_by_edge[last_edge] + 1 : 1;
      wrong.push_back(w);
    end
    foreach (wrong[i])
      ahb_write(16'(4 * wrong[i]), cal_after[wrong[i]]);
  endtask

  // A calibration write through the trial, remembered with the word's value before the trial
  function automatic int trial_write(int trial, int w, logic [15:0] address, logic [31:0] data, logic [2:0] size,
                                     ref int write_ids[$], ref int words[$], ref logic [31:0] earlier[$]);
    int id = trial_post(trial, KIND_CAL_WRITE, AHB_WRITE, address, data, size);
    bit seen = 1'b0;
    word_of[id] = w;
    write_ids.push_back(id);
    foreach (words[i])
      seen |= words[i] == w;
    if (!seen) begin
      words.push_back(w);
      earlier.push_back(cal_after[w]);
    end
    return id;
  endfunction

  // Writes before the probe run back to back up to the probe, or up to edge +1 when the probe comes later, so that
  // no ERROR holds the probe off its edge. Writes after it fall into the reset.
  task automatic entry_trial(int position, bit write_probe, int read_kind, real fab_phase);
    int          trial = trials.size();
    int          pre_count = random_between(rng_stimulus, 0, 3);
    int          post_count = random_between(rng_stimulus, 1, 3);
    int          last_pre = (position - 1 < 1) ? position - 1 : 1;
    int          write_ids[$];
    int          words[$];
    logic [31:0] earlier[$];
    logic [15:0] probe_register = '0;
    longint      fall_edge;
    real         fall_time;
    logic [31:0] rdata;

    ahb_idle();
    fence_held = 1'b1;
    wait_fab(1);
    fall_edge = fab_cycle + 8;
    fall_time = $realtime - FAB_DRIVE_NS - 0.1 + 8 * FAB_PERIOD_NS + fab_phase;
    trials.push_back('{queued: 1'b0, fab_phase: fab_phase, clk_phase: 0.0, fall_edge: fall_edge});

    fork
      entry_core_reset(trial, fall_time, RESET_MIN_NS + real'(random_between(rng_reset, 0, 1000)) / 10.0);
      begin
        wait_fab_until(fall_edge + last_pre - pre_count - 1);
        for (int i = 0; i < pre_count; i++) begin
          int w = fresh_word();
          void'(trial_write(trial, w, 16'(4 * w), new_calibration(w), 3'd2, write_ids, words, earlier));
        end
        wait_fab_until(fall_edge + position - 2);
        if (write_probe) begin
          if (pre_count != 0 && random_chance(rng_stimulus, 30)) begin
            int          w = words[words.size() - 1];
            logic [2:0]  size = 3'(random_between(rng_stimulus, 0, 1));
            logic [15:0] address = 16'(4 * w) + ((size == 3'd0) ? 16'(random_between(rng_stimulus, 0, 3))
                                                                 : 16'(2 * random_between(rng_stimulus, 0, 1)));
            void'(trial_write(trial, w, address, next_random(rng_stimulus), size, write_ids, words, earlier));
          end else begin
            int w = fresh_word();
            void'(trial_write(trial, w, 16'(4 * w), new_calibration(w), 3'd2, write_ids, words, earlier));
          end
        end else begin
          case (read_kind)
            0: void'(trial_post(trial, KIND_READ, AHB_READ,
                                16'(4 * ((pre_count != 0) ? words[words.size() - 1] : fresh_word())), '0));
            1: begin
              logic [15:0] registers[4] = '{REG_ID, REG_PIXEL, REG_SPIKE, REG_WINDOW_A};
              probe_register = registers[random_between(rng_stimulus, 0, 3)];
              void'(trial_post(trial, KIND_REGISTER, AHB_READ, probe_register, '0));
            end
            default: begin
              logic [15:0] registers[3] = '{REG_PIXEL, REG_SPIKE, REG_SHIFT};
              probe_register = registers[random_between(rng_stimulus, 0, 2)];
              void'(trial_post(trial, KIND_REGISTER, AHB_WRITE, probe_register,
                               32'(random_between(rng_stimulus, 2, 15))));
            end
          endcase
        end
        for (int i = 0; i < post_count; i++) begin
          int w = fresh_word();
          void'(trial_write(trial, w, 16'(4 * w), new_calibration(w), 3'd2, write_ids, words, earlier));
        end
      end
    join

    // the first access after the release already sees the queued writes
    entry_read_back(trial, write_ids, words, earlier);
    if (probe_register != '0)
      access_until_okay(trial, AHB_READ, probe_register, '0, 1'b0, rdata);
    fence_held = 1'b0;
    ahb_idle();
  endtask

  // A burst of writes queues behind a running shot, which holds the calibration memory, and rst_n falls during or
  // just after it. After the release one queued word is written again before all of them are read back.
  task automatic queued_trial(int count, bit read_after);
    int          trial = trials.size();
    int          headers = header_cycles.size();
    int          write_ids[$];
    int          words[$];
    logic [31:0] earlier[$];
    longint      fall_edge;
    real         fall_time;
    real         fab_phase = real'(random_between(rng_reset, 5, 1995)) / 100.0;
    logic [31:0] rdata;

    spectrum_target(15, 400, 4000);
    queue_shot(32'hE7E4_0000 + 32'(trial), 16'h8000);
    wait_headers(headers + 1);
    wait_column(random_between(rng_stimulus, 200, 600));
    fence_held = 1'b1;
    wait_fab(1);
    fall_edge = fab_cycle + random_between(rng_stimulus, 3, count + 4);
    fall_time = $realtime - FAB_DRIVE_NS - 0.1 + real'(fall_edge - fab_cycle) * FAB_PERIOD_NS + fab_phase;
    trials.push_back('{queued: 1'b1, fab_phase: fab_phase, clk_phase: 0.0, fall_edge: fall_edge});

    fork
      entry_core_reset(trial, fall_time, RESET_MIN_NS + real'(random_between(rng_reset, 0, 1000)) / 10.0);
      begin
        int behind = (frame_column - 16) * ROWS;
        for (int i = 0; i < count; i++) begin
          int w;
          bit taken;
          do begin
            w = random_between(rng_stimulus, 0, behind - 1);
            taken = 1'b0;
            foreach (words[j])
              taken |= words[j] == w;
          end while (taken);
          void'(trial_write(trial, w, 16'(4 * w), new_calibration(w), 3'd2, write_ids, words, earlier));
        end
        if (read_after)
          void'(trial_post(trial, KIND_READ, AHB_READ, 16'(4 * words[0]), '0));
      end
    join

    begin
      int w = words[random_between(rng_stimulus, 0, words.size() - 1)];
      access_until_okay(trial, AHB_WRITE, 16'(4 * w), new_calibration(w), 1'b0, rdata);
    end
    entry_read_back(trial, write_ids, words, earlier);
    fence_held = 1'b0;
    wait_ingress_empty();
    wait_quiet();
  endtask

  task automatic wait_fab_until(longint target);
    while (fab_cycle < target)
      wait_fab(1);
  endtask

  // Transfers of the trials by the edge of their address phase, and a check that every edge got its share
  task automatic entry_summary();
    int writes[int], reads[int], okay[int], error[int];
    int queued_writes = 0, queued_okay = 0, queued_error = 0;
    longint offsets[$];
    real fab_low = FAB_PERIOD_NS, fab_high = 0.0, clk_low = FAB_PERIOD_NS, clk_high = 0.0;
    foreach (trial_of[id]) begin
      trial_t trial = trials[trial_of[id]];
      longint offset;
      if (kind_of[id] == KIND_AFTER || !response_of.exists(id))
        continue;
      if (trial.queued) begin
        if (kind_of[id] == KIND_CAL_WRITE) begin
          queued_writes++;
          if (response_of[id]) queued_error++;
          else queued_okay++;
        end
        continue;
      end
      offset = address_edge_of[id] - trial.fall_edge;
      if (!writes.exists(offset)) begin
        writes[offset] = 0; reads[offset] = 0; okay[offset] = 0; error[offset] = 0;
      end
      if (kind_of[id] == KIND_CAL_WRITE) writes[offset]++;
      else reads[offset]++;
      if (response_of[id]) error[offset]++;
      else okay[offset]++;
    end
    foreach (trials[i]) begin
      if (trials[i].fab_phase < fab_low) fab_low = trials[i].fab_phase;
      if (trials[i].fab_phase > fab_high) fab_high = trials[i].fab_phase;
      if (trials[i].clk_phase < clk_low) clk_low = trials[i].clk_phase;
      if (trials[i].clk_phase > clk_high) clk_high = trials[i].clk_phase;
    end
    foreach (writes[offset])
      offsets.push_back(offset);
    offsets.sort();
    foreach (offsets[i]) begin
      longint offset = offsets[i];
      $display("reset entry: edge %s, %0d calibration writes and %0d reads or register accesses, %0d OKAY, %0d ERROR, %0d words wrong",
               edge_name(offset), writes[offset], reads[offset], okay[offset], error[offset],
               lost_by_edge.exists(offset) ? lost_by_edge[offset] : 0);
    end
    $display("reset entry: %0d trials with writes queued behind a shot, %0d writes, %0d OKAY, %0d ERROR, %0d words wrong",
             QUEUED_TRIALS, queued_writes, queued_okay, queued_error, queued_lost);
    $display("reset entry: %0d trials, rst_n fell %0.2f to %0.2f ns after a fab_clk edge and %0.2f to %0.2f ns after a clk edge",
             trials.size(), fab_low, fab_high, clk_low, clk_high);
    for (int offset = -3; offset <= 3; offset++)
      if (!writes.exists(offset) || writes[offset] < ENTRY_PHASES || reads[offset] < ENTRY_PHASES)
        fail($sformatf("bench: edge %s of the rst_n fall got too few address phases", edge_name(offset)));
    if (queued_okay < 2 * QUEUED_TRIALS)
      fail("bench: too few writes queued behind a shot");
  endtask

  task automatic reset_entry_trials();
    ahb_write(REG_SPIKE, 32'd250);
    entry_word = random_between(rng_stimulus, 0, CAL_WORDS - 1);

    // every edge from three before the fall to three after, with the fall spread over the fab_clk cycle
    for (int phase = 0; phase < ENTRY_PHASES; phase++)
      for (int position = -3; position <= 3; position++)
        for (int probe = 0; probe < 2; probe++) begin
          real fab_phase = (real'(phase) + real'(random_between(rng_reset, 1, 99)) / 100.0) * FAB_PERIOD_NS
                         / real'(ENTRY_PHASES);
          entry_trial(position, probe == 0, (phase + position + 3) % 3, fab_phase);
        end

    // two to eleven writes queued, the last ones waiting for a full FIFO
    for (int q = 0; q < QUEUED_TRIALS; q++)
      queued_trial(2 + (q * 9) / (QUEUED_TRIALS - 1), q % 2);
    entry_summary();
  endtask

  // RUN: RESET OFFSETS
  // The falls of the two resets lie up to OFFSET_CYCLES fab_clk cycles apart either way, at random phases of both
  // clocks and with random lengths, while calibration writes answered OKAY wait behind a running shot. The writes
  // that reach the memory must be the first k of those queued, in order and each once. Both pins low together for
  // EMPTY_OVERLAP_NS or more empties the FIFO. fab_rst_n rising before rst_n falls, or falling KEEP_GAP_NS or more
  // after rst_n rises, never does, and anything in between may go either way. The sweep places the resets itself,
  // outside the spacing rule of check_reset_spacing.
  localparam int  OFFSET_CYCLES    = 20;
  localparam int  OFFSET_PASSES    = 2;
  localparam int  OFFSET_POOL      = 16;         // words the trials write, in columns that every shot has passed
  localparam real EMPTY_OVERLAP_NS = 2.0 * FAB_PERIOD_NS;
  localparam real KEEP_GAP_NS      = 4.0 * FAB_PERIOD_NS;

  int offset_pool[$];
  int offset_emptied = 0;
  int offset_kept = 0;
  int offset_between = 0;
  int offset_between_partial = 0;

  function automatic bit in_list(int list[$], int value);
    foreach (list[i])
      if (list[i] == value)
        return 1'b1;
    return 1'b0;
  endfunction

  // Accesses in the first fab_clk cycles after a core reset may get ERROR, which changes nothing
  task automatic read_until_okay(logic [15:0] address, output logic [31:0] rdata);
    for (int attempt = 0; attempt < 20; attempt++) begin
      int id = ahb_post(AHB_READ, address, '0, 3'd2);
      checked_by_caller[id] = 1'b1;
      ahb_wait(id);
      if (response_of.exists(id) && response_of[id] === 1'b0) begin
        rdata = ahb_rdata_of[id];
        return;
      end
    end
    fail($sformatf("AHB read %h still answered ERROR after 20 attempts after a reset", address));
    rdata = 'x;
  endtask

  task automatic offset_core_reset(real fall_time, real length_ns);
    #(fall_time - $realtime);
    rst_n = 1'b0;
    core_reset_fall_fab = fab_cycle;
    core_reset_model();
    ingress_queue = {};
    presenting = 1'b0;
    gap_left = -1;
    release_core(fall_time, length_ns, -1);
  endtask

  task automatic offset_fabric_reset(real fall_time, real length_ns);
    #(fall_time - $realtime);
    fab_rst_n = 1'b0;
    master_in_reset = 1'b1;
    fabric_reset_model();
    drive_bus();
    release_fabric(fall_time, length_ns, 1'b0, -1);
  endtask

  task automatic offset_trial(int trial, int offset);
    int          headers = header_cycles.size();
    int          count = random_between(rng_stimulus, 2, 8);
    int          words[$];
    int          ids[$];
    int          written = 0;
    int          after_word;
    logic [31:0] queued[$];
    logic [31:0] earlier[$];
    logic [31:0] seen[$];
    real         core_length = RESET_MIN_NS + real'(random_between(rng_reset, 0, 1400)) / 10.0;
    real         fabric_length = RESET_MIN_NS + real'(random_between(rng_reset, 0, 1400)) / 10.0;
    real         offset_ns = real'(offset) * FAB_PERIOD_NS + real'(random_between(rng_reset, -99, 99)) / 10.0;
    real         start;
    real         core_fall;
    real         fabric_fall;
    real         overlap_ns;
    real         clk_phase;
    bit          kept_apart;
    string       where;

    // writes queued behind a shot, which holds the calibration port in every cycle
    spectrum_target(15, 400, 4000);
    queue_shot(32'h0FF5_0000 + 32'(trial), 16'h8000);
    wait_headers(headers + 1);
    wait_column(random_between(rng_stimulus, 100, 300));
    fence_held = 1'b1;
    for (int i = 0; i < count; i++) begin
      int          w;
      logic [31:0] value;
      do w = offset_pool[random_between(rng_stimulus, 0, OFFSET_POOL - 1)];
      while (in_list(words, w));
      do value = calibration_word(CAL_NORMAL, w);
      while (value == cal_after[w]);
      words.push_back(w);
      earlier.push_back(cal_after[w]);
      queued.push_back(value);
      ids.push_back(ahb_post(AHB_WRITE, 16'(4 * w), value, 3'd2));
    end
    foreach (ids[i])
      ahb_wait(ids[i]);
    issue_held = 1'b1;
    calibration_drop_pending();

    // both resets, in either order
    wait_fab(1);
    start = $realtime + real'(random_between(rng_reset, 10, 390)) / 10.0;
    core_fall   = (offset_ns >= 0.0) ? start : start - offset_ns;
    fabric_fall = (offset_ns >= 0.0) ? start + offset_ns : start;
    fork
      offset_core_reset(core_fall, core_length);
      offset_fabric_reset(fabric_fall, fabric_length);
    join
    kept_apart = fabric_rise_ns < core_fall || fabric_fall - core_rise_ns >= KEEP_GAP_NS;
    if (!kept_apart)
      mark_clear_window();
    clk_phase = core_fall - clk_edge_ns;
    while (clk_phase < 0.0)
      clk_phase += period_ns;
    overlap_ns = ((core_rise_ns < fabric_rise_ns) ? core_rise_ns : fabric_rise_ns)
               - ((core_fall > fabric_fall) ? core_fall : fabric_fall);
    where = $sformatf("trial %0d, fab_rst_n fell %0.1f ns after rst_n, rst_n low %0.1f ns from %0.2f ns after a clk edge, fab_rst_n low %0.1f ns, %s %0.1f ns",
                      trial, fabric_fall - core_fall, core_rise_ns - core_fall, clk_phase,
                      fabric_rise_ns - fabric_fall, (overlap_ns >= 0.0) ? "overlap" : "gap",
                      (overlap_ns >= 0.0) ? overlap_ns : -overlap_ns);

    // an access at once, then the queued words
    issue_held = 1'b0;
    do after_word = offset_pool[random_between(rng_stimulus, 0, OFFSET_POOL - 1)];
    while (in_list(words, after_word));
    void'(ahb_post(AHB_WRITE, 16'(4 * after_word), new_calibration(after_word), 3'd2));
    foreach (words[i]) begin
      logic [31:0] rdata;
      read_until_okay(16'(4 * words[i]), rdata);
      seen.push_back(rdata);
    end

    while (written < count && seen[written] === queued[written])
      written++;
    foreach (words[i]) begin
      if (seen[i] !== queued[i] && seen[i] !== earlier[i])
        fail($sformatf("reset offset: %s: queued write %0d of %0d, calibration %h reads %h, neither the queued %h nor the earlier %h",
                       where, i + 1, count, 16'(4 * words[i]), seen[i], queued[i], earlier[i]));
      else if (i > written && seen[i] === queued[i])
        fail($sformatf("reset offset: %s: queued write %0d of %0d landed, but write %0d did not",
                       where, i + 1, count, written + 1));
    end
    if (overlap_ns >= EMPTY_OVERLAP_NS) begin
      offset_emptied++;
      if (written != 0)
        fail($sformatf("reset offset: %s: %0d of %0d queued writes landed, none may", where, written, count));
    end else if (kept_apart) begin
      offset_kept++;
      if (written != count)
        fail($sformatf("reset offset: %s: %0d of %0d queued writes landed, all must", where, written, count));
    end else begin
      offset_between++;
      if (written != 0 && written != count)
        offset_between_partial++;
    end
    if (verbose)
      $display("[%0d] reset offset: %s, %0d of %0d queued writes landed", core_cycle, where, written, count);

    // the shadow takes what the memory holds, and every word of the pool is read against it
    foreach (words[i]) begin
      int w = words[i];
      cal_after[w]         = seen[i];
      cal_before[w]        = seen[i];
      cal_intended[w]      = seen[i];
      cal_known_after[w]   = 4'hF;
      cal_known_before[w]  = 4'hF;
      cal_issue[w]         = core_cycle;
      cal_commit[w]        = core_cycle;
      cal_commit_before[w] = core_cycle;
    end
    fence_held = 1'b0;
    foreach (offset_pool[i])
      void'(ahb_post(AHB_READ, 16'(4 * offset_pool[i]), '0, 3'd2));
    ahb_idle();
  endtask

  task automatic reset_offset_sweep();
    int trial = 0;
    int errors_before = error_count;
    while (offset_pool.size() < OFFSET_POOL) begin
      int w = random_between(rng_stimulus, 0, 32 * ROWS - 1);
      if (!in_list(offset_pool, w))
        offset_pool.push_back(w);
    end
    for (int pass = 0; pass < OFFSET_PASSES; pass++)
      for (int offset = -OFFSET_CYCLES; offset <= OFFSET_CYCLES; offset++)
        offset_trial(trial++, offset);
    $display("reset offset: %0d trials, falls up to %0d fab_clk cycles apart either way, 2 to 8 writes queued",
             trial, OFFSET_CYCLES);
    $display("reset offset: %0d overlaps of %0.0f ns or more, every one emptied the FIFO", offset_emptied,
             EMPTY_OVERLAP_NS);
    $display("reset offset: %0d with fab_rst_n up before rst_n fell or down %0.0f ns or more after rst_n rose, every queued write landed",
             offset_kept, KEEP_GAP_NS);
    $display("reset offset: %0d in between, %0d with only some of the queued writes landed", offset_between,
             offset_between_partial);
    $display("reset offset: %s", (error_count == errors_before) ? "every outcome a prefix of the queue" : "FAILED");
    if (offset_emptied == 0 || offset_kept == 0 || offset_between == 0)
      fail("bench: the reset offset sweep missed a class of trials");

    // every column through a shot, so that a write to a word outside the pool shows
    spectrum_target(15, 400, 4000);
    queue_shot(32'h0FF5_FFFF, 16'h8000);
    wait_quiet();
    read_average(16);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("verbose=%d", verbose));
    ingress_saturated = (test_name != "gaps" && test_name != "framing");
    core_drive_ns = period_ns / 4.0;
    rng_stimulus ^= 64'(seed) * 64'h2545_F491_4F6C_DD1D;
    rng_gaps     ^= 64'(seed) * 64'h9E37_79B9_7F4A_7C15;
    rng_spec     ^= 64'(seed) * 64'hBF58_476D_1CE4_E5B9;
    rng_rec      ^= 64'(seed) * 64'h94D0_49BB_1331_11EB;
    rng_bus      ^= 64'(seed) * 64'hD6E8_FEB8_6659_FD93;
    rng_junk     ^= 64'(seed) * 64'h8E4B_2D6C_1F35_A9E7;
    rng_reset    ^= 64'(seed) * 64'hC2B2_AE3D_27D4_EB4F;
    engine = new();
    calibration_init();
    set_register_defaults();
    core_reset_model();
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(real'(next_random(rng_bus) % 1000) / 100.0);
        forever begin
          fab_clk = 1'b1;
          #(FAB_PERIOD_NS / 2.0);
          fab_clk = 1'b0;
          #(FAB_PERIOD_NS / 2.0);
        end
      end
      begin
        #(5_000_000.0);
        fail("watchdog: time limit");
        $finish;
      end
    join_none
    power_up();
    case (test_name)
      "workload":     run_workload();
      "backpressure": run_backpressure();
      "gaps":         run_gaps();
      "resets_alone": run_resets_alone();
      "reset_length": run_reset_length();
      "collisions":   run_collisions();
      "settings":     run_settings();
      "spikes":       run_spikes();
      "fit_edges":    run_fit_edges();
      "framing":      run_framing();
      "saturation":   run_saturation();
      default:        fail($sformatf("bench: unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
