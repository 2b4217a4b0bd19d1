// Shared divider of a signed dividend by an unsigned divisor, twelve interleaved units of two quotient bits a cycle.
module sme_divider (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hold,
  input  logic         scan_en,

  input  logic         req_valid,
  input  logic [7:0]   req_tag,
  input  logic [101:0] req_dividend,
  input  logic [67:0]  req_divisor,

  output logic         resp_valid,
  output logic [7:0]   resp_tag,
  output logic [47:0]  resp_quotient,
  output logic         resp_saturated,
  output logic         resp_divide_by_zero
);

  // Requests are at least two cycles apart and a unit holds a job for 24 edges, so twelve units taken in turn
  // are always free when their turn comes, which an assertion checks on every load.
  localparam int UNITS = 12;
  localparam int STEPS = 24;                  // two quotient bits each

  localparam logic [47:0] QUOTIENT_MAX = 48'h7FFF_FFFF_FFFF;

  // CLOCK GATES
  logic load;
  logic control_clk;
  logic magnitude_clk;

  sme_clock_gate u_gate_control (
    .clk         (clk),
    .enable      (~hold),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  sme_clock_gate u_gate_magnitude (
    .clk         (clk),
    .enable      (~hold & req_valid),
    .test_enable (scan_en),
    .gated_clk   (magnitude_clk)
  );

  // MAGNITUDE STAGE
  logic [101:0] magnitude;
  logic [67:0]  magnitude_divisor;
  logic         magnitude_negative;
  logic         magnitude_by_zero;
  logic [7:0]   magnitude_tag;

  always_ff @(posedge magnitude_clk) begin
    magnitude          <= req_dividend[101] ? -req_dividend : req_dividend;
    magnitude_divisor  <= req_divisor;
    magnitude_negative <= req_dividend[101];
    magnitude_by_zero  <= req_divisor == '0;
    magnitude_tag      <= req_tag;
  end

  // UNIT SELECT
  // The turn is a one-hot ring, and each unit's load is a flop of its own that is set on the edge that takes the
  // request into the magnitude stage. A decode of a binary pointer in front of the 184-bit start select was the
  // block's worst setup path.
  logic [UNITS-1:0] turn;
  logic [UNITS-1:0] next_turn;
  logic [UNITS-1:0] unit_load;
  logic [UNITS-1:0] unit_busy;
  logic [UNITS-1:0] unit_finished;

  assign next_turn = load ? {turn[UNITS-2:0], turn[UNITS-1]} : turn;

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      load      <= 1'b0;
      turn      <= UNITS'(1);
      unit_load <= '0;
    end else begin
      load      <= req_valid;
      turn      <= next_turn;
      unit_load <= next_turn & {UNITS{req_valid}};
    end
  end

  // UNITS
  // Each unit runs 48 restoring steps from the top 54 bits of the magnitude. The first quotient bit is set
  // exactly when the quotient reaches 2^47, so it is the saturation flag, and the remainder may then overflow
  // in later steps whose bits are discarded.
  logic [UNITS-1:0][47:0] unit_quotient;
  logic [UNITS-1:0]       unit_negative;
  logic [UNITS-1:0]       unit_by_zero;
  logic [UNITS-1:0][7:0]  unit_tag;

  for (genvar u = 0; u < UNITS; u++) begin : gen_unit
    logic        step_clk;
    logic        job_clk;
    logic [4:0]  step;
    logic [67:0] remainder;
    logic [47:0] shifter;
    logic [67:0] divisor;
    logic [67:0] start_remainder;
    logic [47:0] start_shifter;
    logic [67:0] start_divisor;
    logic [68:0] first_partial;
    logic [68:0] first_difference;
    logic [67:0] first_remainder;
    logic [68:0] second_partial;
    logic [68:0] second_difference;

    sme_clock_gate u_gate_step (
      .clk         (clk),
      .enable      (~hold & (unit_load[u] | unit_busy[u] | ~rst_n)),
      .test_enable (scan_en),
      .gated_clk   (step_clk)
    );

    sme_clock_gate u_gate_job (
      .clk         (clk),
      .enable      (~hold & unit_load[u]),
      .test_enable (scan_en),
      .gated_clk   (job_clk)
    );

    // Busy and step change only while the step gate is open, so they share its clock, on which an edge without
    // a load is a busy unit's step. The gate also opens during reset, because a simulation that starts with the
    // reset already low gives them only clock edges.
    always_ff @(posedge step_clk or negedge rst_n) begin
      if (!rst_n) begin
        unit_busy[u] <= 1'b0;
        step         <= '0;
      end else if (unit_load[u]) begin
        unit_busy[u] <= 1'b1;
        step         <= 5'd1;
      end else begin
        unit_busy[u] <= step != 5'(STEPS - 1);
        step         <= step + 5'd1;
      end
    end

    always_ff @(posedge control_clk or negedge rst_n) begin
      if (!rst_n) begin
        unit_finished[u] <= 1'b0;
      end else begin
        unit_finished[u] <= unit_busy[u] & step == 5'(STEPS - 1);
      end
    end

    // The load edge already does the first two steps from the magnitude stage.
    always_comb begin
      if (unit_load[u]) begin
        start_remainder = {14'd0, magnitude[101:48]};
        start_shifter   = magnitude[47:0];
        start_divisor   = magnitude_divisor;
      end else begin
        start_remainder = remainder;
        start_shifter   = shifter;
        start_divisor   = divisor;
      end
      first_partial     = {start_remainder, start_shifter[47]};
      first_difference  = first_partial - {1'b0, start_divisor};
      first_remainder   = first_difference[68] ? first_partial[67:0] : first_difference[67:0];
      second_partial    = {first_remainder, start_shifter[46]};
      second_difference = second_partial - {1'b0, start_divisor};
    end

    always_ff @(posedge step_clk) begin
      remainder <= second_difference[68] ? second_partial[67:0] : second_difference[67:0];
      shifter   <= {start_shifter[45:0], ~first_difference[68], ~second_difference[68]};
    end

    always_ff @(posedge job_clk) begin
      divisor          <= magnitude_divisor;
      unit_negative[u] <= magnitude_negative;
      unit_by_zero[u]  <= magnitude_by_zero;
      unit_tag[u]      <= magnitude_tag;
    end

    assign unit_quotient[u] = shifter;
  end

  // RESULT STAGE
  // Units finish on distinct edges, so at most one flag is set.
  logic        result_clk;
  logic        any_finished;
  logic [47:0] finished_quotient;
  logic        finished_negative;
  logic        finished_by_zero;
  logic [7:0]  finished_tag;
  logic [47:0] magnitude_quotient;
  logic [47:0] quotient;

  always_comb begin
    any_finished      = |unit_finished;
    finished_quotient = '0;
    finished_negative = 1'b0;
    finished_by_zero  = 1'b0;
    finished_tag      = '0;
    for (int u = 0; u < UNITS; u++) begin
      finished_quotient = finished_quotient | (unit_quotient[u] & {48{unit_finished[u]}});
      finished_negative = finished_negative | (unit_negative[u] & unit_finished[u]);
      finished_by_zero  = finished_by_zero | (unit_by_zero[u] & unit_finished[u]);
      finished_tag      = finished_tag | (unit_tag[u] & {8{unit_finished[u]}});
    end
    magnitude_quotient = finished_quotient[47] ? QUOTIENT_MAX : {1'b0, finished_quotient[46:0]};
    if (finished_by_zero) begin
      quotient = '0;
    end else if (finished_negative) begin
      quotient = -magnitude_quotient;
    end else begin
      quotient = magnitude_quotient;
    end
  end

  sme_clock_gate u_gate_result (
    .clk         (clk),
    .enable      (~hold & any_finished),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    resp_quotient       <= quotient;
    resp_saturated      <= finished_quotient[47] & ~finished_by_zero;
    resp_divide_by_zero <= finished_by_zero;
    resp_tag            <= finished_tag;
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      resp_valid <= 1'b0;
    end else begin
      resp_valid <= any_finished;
    end
  end

  // ASSERTIONS
  // The divider has no ready, so the unit whose turn it is must have finished its last job.
  unit_free_on_load: assert property (@(posedge clk) disable iff (!rst_n || scan_en) (unit_load & unit_busy) == '0)
    else $error("divider unit loaded while busy, units %b", $sampled(unit_load & unit_busy));

  turn_one_hot: assert property (@(posedge clk) disable iff (!rst_n || scan_en) $onehot(turn))
    else $error("divider turn is not one-hot: %b", $sampled(turn));

  unit_load_follows_load: assert property (@(posedge clk) disable iff (!rst_n || scan_en) (unit_load != '0) == load)
    else $error("divider unit load %b against load %b", $sampled(unit_load), $sampled(load));

endmodule
