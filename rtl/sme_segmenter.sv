// Segmenter that splits the thresholded spectrum into spikes and sums the moments of each spike and of the shot.
module sme_segmenter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hold,
  input  logic        scan_en,

  input  logic        post_valid,
  input  logic        post_first,
  input  logic        post_last,
  input  logic [9:0]  post_bin,
  input  logic [22:0] post_t0,
  input  logic [22:0] post_t1,

  output logic        spike_valid,
  output logic [9:0]  spike_first_bin,
  output logic [9:0]  spike_last_bin,
  output logic [33:0] spike_s0,
  output logic [43:0] spike_s1,
  output logic [53:0] spike_s2,

  output logic        spectrum_valid,
  output logic [33:0] spectrum_s0,
  output logic [43:0] spectrum_s1,
  output logic [53:0] spectrum_s2,
  output logic [9:0]  spectrum_found
);

  // CLOCK GATES
  logic input_valid;
  logic linear_valid;
  logic quadratic_valid;
  logic quadratic_last;
  logic emit_before;
  logic emit_after;
  logic held_valid;

  logic control_clk;
  logic input_clk;
  logic linear_clk;
  logic quadratic_clk;
  logic run_clk;
  logic result_clk;
  logic spike_clk;

  sme_clock_gate u_gate_control (
    .clk         (clk),
    .enable      (~hold),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  sme_clock_gate u_gate_input (
    .clk         (clk),
    .enable      (~hold & post_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  sme_clock_gate u_gate_linear (
    .clk         (clk),
    .enable      (~hold & input_valid),
    .test_enable (scan_en),
    .gated_clk   (linear_clk)
  );

  sme_clock_gate u_gate_quadratic (
    .clk         (clk),
    .enable      (~hold & linear_valid),
    .test_enable (scan_en),
    .gated_clk   (quadratic_clk)
  );

  sme_clock_gate u_gate_run (
    .clk         (clk),
    .enable      (~hold & quadratic_valid),
    .test_enable (scan_en),
    .gated_clk   (run_clk)
  );

  sme_clock_gate u_gate_result (
    .clk         (clk),
    .enable      (~hold & quadratic_valid & quadratic_last),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  sme_clock_gate u_gate_spike (
    .clk         (clk),
    .enable      (~hold & (emit_before | emit_after | held_valid)),
    .test_enable (scan_en),
    .gated_clk   (spike_clk)
  );

  // VALID CHAIN
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      linear_valid <= 1'b0;
      quadratic_valid <= 1'b0;
    end else begin
      input_valid <= post_valid;
      linear_valid <= input_valid;
      quadratic_valid <= linear_valid;
    end
  end

  // INPUT REGISTER
  logic        input_first;
  logic        input_last;
  logic [8:0]  input_pair;   // bin x / 2
  logic [22:0] input_t0;
  logic [22:0] input_t1;

  always_ff @(posedge input_clk) begin
    input_first <= post_first;
    input_last <= post_last;
    input_pair <= post_bin[9:1];
    input_t0 <= post_t0;
    input_t1 <= post_t1;
  end

  // T TIMES X
  logic        linear_first;
  logic        linear_last;
  logic [8:0]  linear_pair;
  logic [22:0] linear_t0;
  logic [22:0] linear_t1;
  logic [31:0] linear_tx0;   // t0 * x / 2
  logic [32:0] linear_tx1;

  always_ff @(posedge linear_clk) begin
    linear_first <= input_first;
    linear_last <= input_last;
    linear_pair <= input_pair;
    linear_t0 <= input_t0;
    linear_t1 <= input_t1;
    linear_tx0 <= 32'(input_t0) * 32'(input_pair);
    linear_tx1 <= 33'(input_t1) * 33'({input_pair, 1'b1});
  end

  // T TIMES X SQUARED
  logic        quadratic_first;
  logic        quadratic_kept0;
  logic        quadratic_kept1;
  logic [8:0]  quadratic_pair;
  logic [22:0] quadratic_t0;
  logic [22:0] quadratic_t1;
  logic [31:0] quadratic_tx0;
  logic [32:0] quadratic_tx1;
  logic [40:0] quadratic_txx0;   // t0 * x * x / 4
  logic [42:0] quadratic_txx1;

  always_ff @(posedge quadratic_clk) begin
    quadratic_first <= linear_first;
    quadratic_last <= linear_last;
    quadratic_kept0 <= |linear_t0;
    quadratic_kept1 <= |linear_t1;
    quadratic_pair <= linear_pair;
    quadratic_t0 <= linear_t0;
    quadratic_t1 <= linear_t1;
    quadratic_tx0 <= linear_tx0;
    quadratic_tx1 <= linear_tx1;
    quadratic_txx0 <= 41'(linear_tx0) * 41'(linear_pair);
    quadratic_txx1 <= 43'(linear_tx1) * 43'({linear_pair, 1'b1});
  end

  // RUN DECISION
  // Within a pair at most one run can end (at x-1 when bin x is zero, or at x when bin x+1 is zero). The last
  // pair can also end a run at bin 1023, so it alone can give two spikes.
  logic        run_open;   // bin x-1 is kept
  logic [9:0]  run_first_bin;
  logic [33:0] run_s0;
  logic [43:0] run_s1;
  logic [53:0] run_s2;
  logic        continues;
  logic [9:0]  sum_first_bin;
  logic [9:0]  sum_last_bin;
  logic [9:0]  before_last_bin;
  logic [33:0] sum_s0;
  logic [43:0] sum_s1;
  logic [53:0] sum_s2;

  assign continues = run_open & ~quadratic_first & quadratic_kept0;
  assign emit_before = quadratic_valid & run_open & ~quadratic_first & ~quadratic_kept0;
  assign emit_after = quadratic_valid & (quadratic_last ? (quadratic_kept0 | quadratic_kept1) : (quadratic_kept0 & ~quadratic_kept1));

  always_comb begin
    if (continues) begin
      sum_first_bin = run_first_bin;
    end else if (quadratic_kept0) begin
      sum_first_bin = {quadratic_pair, 1'b0};
    end else begin
      sum_first_bin = {quadratic_pair, 1'b1};
    end
  end

  assign sum_last_bin = {quadratic_pair, quadratic_kept1};
  assign before_last_bin = {quadratic_pair - 9'd1, 1'b1};

  // Zero bins have zero products, so the pair adds in whole whatever its flags.
  assign sum_s0 = (continues ? run_s0 : 34'd0) + 34'(quadratic_t0) + 34'(quadratic_t1);
  assign sum_s1 = (continues ? run_s1 : 44'd0) + 44'({quadratic_tx0, 1'b0}) + 44'(quadratic_tx1);
  assign sum_s2 = (continues ? run_s2 : 54'd0) + 54'({quadratic_txx0, 2'b00}) + 54'(quadratic_txx1);

  // RUN AND SPECTRUM SUMS
  logic [33:0] total_s0;
  logic [43:0] total_s1;
  logic [53:0] total_s2;
  logic [9:0]  found;
  logic [33:0] total_s0_next;
  logic [43:0] total_s1_next;
  logic [53:0] total_s2_next;
  logic [9:0]  found_next;

  assign total_s0_next = (quadratic_first ? 34'd0 : total_s0) + 34'(quadratic_t0) + 34'(quadratic_t1);
  assign total_s1_next = (quadratic_first ? 44'd0 : total_s1) + 44'({quadratic_tx0, 1'b0}) + 44'(quadratic_tx1);
  assign total_s2_next = (quadratic_first ? 54'd0 : total_s2) + 54'({quadratic_txx0, 2'b00}) + 54'(quadratic_txx1);
  assign found_next = (quadratic_first ? 10'd0 : found) + 10'(emit_before) + 10'(emit_after);

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      run_open <= 1'b0;
    end else begin
      run_open <= quadratic_kept1 & ~quadratic_last;
    end
  end

  always_ff @(posedge run_clk) begin
    run_first_bin <= sum_first_bin;
    run_s0 <= sum_s0;
    run_s1 <= sum_s1;
    run_s2 <= sum_s2;
    total_s0 <= total_s0_next;
    total_s1 <= total_s1_next;
    total_s2 <= total_s2_next;
    found <= found_next;
  end

  always_ff @(posedge result_clk) begin
    spectrum_s0 <= total_s0_next;
    spectrum_s1 <= total_s1_next;
    spectrum_s2 <= total_s2_next;
    spectrum_found <= found_next;
  end

  // SPIKE REGISTER AND HELD SPIKE
  // The held spike is loaded on every spike edge but only counts when both runs end in the last pair.
  logic [9:0]  held_first_bin;
  logic [9:0]  held_last_bin;
  logic [33:0] held_s0;
  logic [43:0] held_s1;
  logic [53:0] held_s2;

  always_ff @(posedge spike_clk) begin
    if (held_valid) begin
      spike_first_bin <= held_first_bin;
      spike_last_bin <= held_last_bin;
      spike_s0 <= held_s0;
      spike_s1 <= held_s1;
      spike_s2 <= held_s2;
    end else if (emit_before) begin
      spike_first_bin <= run_first_bin;
      spike_last_bin <= before_last_bin;
      spike_s0 <= run_s0;
      spike_s1 <= run_s1;
      spike_s2 <= run_s2;
    end else begin
      spike_first_bin <= sum_first_bin;
      spike_last_bin <= sum_last_bin;
      spike_s0 <= sum_s0;
      spike_s1 <= sum_s1;
      spike_s2 <= sum_s2;
    end
    held_first_bin <= sum_first_bin;
    held_last_bin <= sum_last_bin;
    held_s0 <= sum_s0;
    held_s1 <= sum_s1;
    held_s2 <= sum_s2;
  end

  // SPECTRUM DONE
  logic done_pending;

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      spike_valid <= 1'b0;
      held_valid <= 1'b0;
      done_pending <= 1'b0;
      spectrum_valid <= 1'b0;
    end else begin
      spike_valid <= held_valid | emit_before | emit_after;
      held_valid <= emit_before & emit_after;
      done_pending <= (quadratic_valid & quadratic_last) | (done_pending & held_valid);
      spectrum_valid <= done_pending & ~held_valid;
    end
  end

  // CHECKS
  // The schedule starts the next shot only after the table is released, so a new spike never meets a held one.
  // Both checks are off while scan_en is high, since every clock gate is then open.
  post_pair_even: assert property (@(posedge control_clk) disable iff (!rst_n || scan_en)
      post_valid |-> !post_bin[0])
    else $error("post pass pair starts on odd bin %0d", post_bin);

  held_spike_alone: assert property (@(posedge control_clk) disable iff (!rst_n || scan_en)
      held_valid |-> !(emit_before || emit_after))
    else $error("segmenter closed a spike while another was held");

endmodule
