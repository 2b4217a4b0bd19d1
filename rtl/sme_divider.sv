// Shared pipelined divider, a signed dividend by an unsigned divisor, one quotient bit per stage.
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

  localparam int QUOTIENT_BITS = 47;
  localparam int STAGES = QUOTIENT_BITS + 3;

  localparam logic [47:0] QUOTIENT_MAX = 48'h7FFF_FFFF_FFFF;

  // VALID CHAIN
  // Stage 0 holds the magnitudes, stage 1 the overflow check, stages 2 to 48 one quotient bit each and stage 49
  // the signed result.
  logic [STAGES-1:0] valid;
  logic              control_clk;

  sme_clock_gate u_gate_control (
    .clk         (clk),
    .enable      (~hold),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-2:0], req_valid};
    end
  end

  // MAGNITUDE STAGE
  logic         magnitude_clk;
  logic [101:0] magnitude;
  logic [67:0]  magnitude_divisor;
  logic         magnitude_negative;
  logic [7:0]   magnitude_tag;

  sme_clock_gate u_gate_magnitude (
    .clk         (clk),
    .enable      (~hold & req_valid),
    .test_enable (scan_en),
    .gated_clk   (magnitude_clk)
  );

  always_ff @(posedge magnitude_clk) begin
    magnitude          <= req_dividend[101] ? -req_dividend : req_dividend;
    magnitude_divisor  <= req_divisor;
    magnitude_negative <= req_dividend[101];
    magnitude_tag      <= req_tag;
  end

  // OVERFLOW STAGE
  // The quotient reaches 2^47 exactly when the dividend's bits above 46 are not below the divisor. Those bits
  // are then also the first partial remainder.
  logic                     overflow_clk;
  logic [54:0]              leading;
  logic [QUOTIENT_BITS-1:0] overflow_shifter;
  logic [67:0]              overflow_divisor;
  logic                     overflow_negative;
  logic                     overflow_saturated;
  logic                     overflow_by_zero;
  logic [7:0]               overflow_tag;

  sme_clock_gate u_gate_overflow (
    .clk         (clk),
    .enable      (~hold & valid[0]),
    .test_enable (scan_en),
    .gated_clk   (overflow_clk)
  );

  always_ff @(posedge overflow_clk) begin
    leading            <= magnitude[101:QUOTIENT_BITS];
    overflow_shifter   <= magnitude[QUOTIENT_BITS-1:0];
    overflow_divisor   <= magnitude_divisor;
    overflow_negative  <= magnitude_negative;
    overflow_saturated <= {13'd0, magnitude[101:QUOTIENT_BITS]} >= magnitude_divisor;
    overflow_by_zero   <= magnitude_divisor == '0;
    overflow_tag       <= magnitude_tag;
  end

  // STAGE VIEWS
  // Entry i is the input of quotient stage i, entry 47 feeds the result stage.
  logic [67:0]              remainder [QUOTIENT_BITS+1];
  logic [QUOTIENT_BITS-1:0] shifter [QUOTIENT_BITS+1];
  logic [67:0]              divisor [QUOTIENT_BITS+1];
  logic                     negative [QUOTIENT_BITS+1];
  logic                     saturated [QUOTIENT_BITS+1];
  logic                     by_zero [QUOTIENT_BITS+1];
  logic [7:0]               tag [QUOTIENT_BITS+1];

  assign remainder[0] = {13'd0, leading};
  assign shifter[0]   = overflow_shifter;
  assign divisor[0]   = overflow_divisor;
  assign negative[0]  = overflow_negative;
  assign saturated[0] = overflow_saturated;
  assign by_zero[0]   = overflow_by_zero;
  assign tag[0]       = overflow_tag;

  // QUOTIENT STAGES
  // The shifter carries the unused dividend bits at its top and collects quotient bits at its bottom.
  for (genvar i = 0; i < QUOTIENT_BITS; i++) begin : gen_stage
    logic                     stage_clk;
    logic [68:0]              partial;
    logic [68:0]              difference;
    logic [67:0]              stage_remainder;
    logic [QUOTIENT_BITS-1:0] stage_shifter;
    logic [67:0]              stage_divisor;
    logic                     stage_negative;
    logic                     stage_saturated;
    logic                     stage_by_zero;
    logic [7:0]               stage_tag;

    sme_clock_gate u_gate_stage (
      .clk         (clk),
      .enable      (~hold & valid[i+1]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_comb begin
      partial    = {remainder[i], shifter[i][QUOTIENT_BITS-1]};
      difference = partial - {1'b0, divisor[i]};
    end

    always_ff @(posedge stage_clk) begin
      stage_remainder <= difference[68] ? partial[67:0] : difference[67:0];
      stage_shifter   <= {shifter[i][QUOTIENT_BITS-2:0], ~difference[68]};
      stage_divisor   <= divisor[i];
      stage_negative  <= negative[i];
      stage_saturated <= saturated[i];
      stage_by_zero   <= by_zero[i];
      stage_tag       <= tag[i];
    end

    assign remainder[i+1] = stage_remainder;
    assign shifter[i+1]   = stage_shifter;
    assign divisor[i+1]   = stage_divisor;
    assign negative[i+1]  = stage_negative;
    assign saturated[i+1] = stage_saturated;
    assign by_zero[i+1]   = stage_by_zero;
    assign tag[i+1]       = stage_tag;
  end

  // RESULT STAGE
  logic        result_clk;
  logic [47:0] magnitude_quotient;
  logic [47:0] quotient;

  sme_clock_gate u_gate_result (
    .clk         (clk),
    .enable      (~hold & valid[STAGES-2]),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_comb begin
    magnitude_quotient = saturated[QUOTIENT_BITS] ? QUOTIENT_MAX : {1'b0, shifter[QUOTIENT_BITS]};
    if (by_zero[QUOTIENT_BITS]) begin
      quotient = '0;
    end else if (negative[QUOTIENT_BITS]) begin
      quotient = -magnitude_quotient;
    end else begin
      quotient = magnitude_quotient;
    end
  end

  always_ff @(posedge result_clk) begin
    resp_quotient       <= quotient;
    resp_saturated      <= saturated[QUOTIENT_BITS] & ~by_zero[QUOTIENT_BITS];
    resp_divide_by_zero <= by_zero[QUOTIENT_BITS];
    resp_tag            <= tag[QUOTIENT_BITS];
  end

  assign resp_valid = valid[STAGES-1];

endmodule
