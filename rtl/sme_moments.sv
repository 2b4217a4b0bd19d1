// Shared multiplier and job sequencer that turns fit and moment sums into divider requests and collects the quotients.
module sme_moments (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hold,
  input  logic         scan_en,

  input  logic         fit_job_valid,
  output logic         fit_job_ready,
  input  logic [10:0]  fit_n,
  input  logic [19:0]  fit_sx,
  input  logic [29:0]  fit_sxx,
  input  logic [29:0]  fit_sy,
  input  logic [39:0]  fit_sxy,
  output logic         fit_result_valid,
  output logic [47:0]  fit_slope,
  output logic [47:0]  fit_intercept,
  output logic         fit_degenerate,
  output logic         fit_saturated,

  input  logic         mom_job_valid,
  output logic         mom_job_ready,
  input  logic [6:0]   mom_job_tag,
  input  logic [33:0]  mom_s0,
  input  logic [43:0]  mom_s1,
  input  logic [53:0]  mom_s2,
  output logic         mom_result_valid,
  output logic [6:0]   mom_result_tag,
  output logic [31:0]  mom_centroid,
  output logic [31:0]  mom_variance,
  output logic         mom_dark,

  output logic         div_req_valid,
  output logic [7:0]   div_req_tag,
  output logic [101:0] div_req_dividend,
  output logic [67:0]  div_req_divisor,
  input  logic         div_resp_valid,
  input  logic [7:0]   div_resp_tag,
  input  logic [47:0]  div_resp_quotient,
  input  logic         div_resp_saturated,
  input  logic         div_resp_divide_by_zero
);

  localparam logic [1:0] SCALE_16 = 2'd0;
  localparam logic [1:0] SCALE_8  = 2'd1;
  localparam logic [1:0] SCALE_12 = 2'd2;

  // What the combine stage does with one product
  typedef struct packed {
    logic       load;                   // keep as minuend
    logic       divisor;                // becomes the job's divisor
    logic       request;                // goes to the divider
    logic       subtract;               // minuend minus product
    logic [1:0] scale;
    logic       second;                 // second quotient of the job
    logic       fit;
    logic [6:0] tag;
  } token_t;

  // CLOCK GATES
  logic   busy;
  logic   job_fit;
  logic   take_fit;
  logic   take_mom;
  logic   operand_valid;
  logic   partial_valid;
  logic   product_valid;
  token_t product_token;

  logic control_clk;
  logic fit_job_clk;
  logic mom_job_clk;
  logic operand_clk;
  logic partial_clk;
  logic product_clk;
  logic minuend_clk;
  logic divisor_clk;
  logic request_clk;
  logic first_clk;

  sme_clock_gate u_gate_control (
    .clk         (clk),
    .enable      (~hold),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  sme_clock_gate u_gate_fit_job (
    .clk         (clk),
    .enable      (~hold & take_fit),
    .test_enable (scan_en),
    .gated_clk   (fit_job_clk)
  );

  sme_clock_gate u_gate_mom_job (
    .clk         (clk),
    .enable      (~hold & take_mom),
    .test_enable (scan_en),
    .gated_clk   (mom_job_clk)
  );

  sme_clock_gate u_gate_operand (
    .clk         (clk),
    .enable      (~hold & busy),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  sme_clock_gate u_gate_partial (
    .clk         (clk),
    .enable      (~hold & operand_valid),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  sme_clock_gate u_gate_product (
    .clk         (clk),
    .enable      (~hold & partial_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  sme_clock_gate u_gate_minuend (
    .clk         (clk),
    .enable      (~hold & product_valid & product_token.load),
    .test_enable (scan_en),
    .gated_clk   (minuend_clk)
  );

  sme_clock_gate u_gate_divisor (
    .clk         (clk),
    .enable      (~hold & product_valid & product_token.divisor),
    .test_enable (scan_en),
    .gated_clk   (divisor_clk)
  );

  sme_clock_gate u_gate_request (
    .clk         (clk),
    .enable      (~hold & product_valid & product_token.request),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  sme_clock_gate u_gate_first (
    .clk         (clk),
    .enable      (~hold & div_resp_valid & ~div_resp_tag[7]),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  // JOB SEQUENCER
  // A fit job takes six products and a moment job four. The next job is taken on the edge that issues the
  // last product of the current one, so the multiplier never idles between waiting jobs.
  logic [2:0] step;
  logic       last_step;
  logic       free;

  always_comb begin
    last_step     = busy & (job_fit ? step == 3'd5 : step == 3'd3);
    free          = ~busy | last_step;
    fit_job_ready = ~hold & free;
    mom_job_ready = ~hold & free & ~fit_job_valid;
    take_fit      = fit_job_valid & fit_job_ready;
    take_mom      = mom_job_valid & mom_job_ready;
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy    <= 1'b0;
      job_fit <= 1'b0;
      step    <= '0;
    end else if (take_fit | take_mom) begin
      busy    <= 1'b1;
      job_fit <= take_fit;
      step    <= '0;
    end else if (last_step) begin
      busy    <= 1'b0;
    end else if (busy) begin
      step    <= step + 3'd1;
    end
  end

  // JOB REGISTERS
  logic        [10:0] job_n;
  logic        [19:0] job_sx;
  logic        [29:0] job_sxx;
  logic signed [29:0] job_sy;
  logic signed [39:0] job_sxy;
  logic        [33:0] job_s0;
  logic        [43:0] job_s1;
  logic        [53:0] job_s2;
  logic        [6:0]  job_tag;

  always_ff @(posedge fit_job_clk) begin
    job_n   <= fit_n;
    job_sx  <= fit_sx;
    job_sxx <= fit_sxx;
    job_sy  <= fit_sy;
    job_sxy <= fit_sxy;
  end

  always_ff @(posedge mom_job_clk) begin
    job_s0  <= mom_s0;
    job_s1  <= mom_s1;
    job_s2  <= mom_s2;
    job_tag <= mom_job_tag;
  end

  // OPERAND SELECT
  // Fit: N*Sxx, Sx^2, N*Sxy, Sx*Sy, Sxx*Sy, Sx*Sxy. Moments: S0^2, S0*S1, S0*S2, S1^2. The centroid is
  // formed as S0*S1*2^16 / S0^2, which truncates exactly like S1*2^16 / S0, so both quotients of a job share
  // one divisor.
  logic signed [54:0] select_a;
  logic signed [44:0] select_b;
  token_t             select_token;

  always_comb begin
    select_a     = '0;
    select_b     = '0;
    select_token = '0;
    if (job_fit) begin
      case (step)
        3'd0: begin
          select_a = 55'(job_sxx);
          select_b = 45'(job_n);
          select_token.load = 1'b1;
        end
        3'd1: begin
          select_a = 55'(job_sx);
          select_b = 45'(job_sx);
          select_token.divisor  = 1'b1;
          select_token.subtract = 1'b1;
        end
        3'd2: begin
          select_a = 55'(job_sxy);
          select_b = 45'(job_n);
          select_token.load = 1'b1;
        end
        3'd3: begin
          select_a = 55'(job_sy);
          select_b = 45'(job_sx);
          select_token.request  = 1'b1;
          select_token.subtract = 1'b1;
          select_token.scale    = SCALE_16;
        end
        3'd4: begin
          select_a = 55'(job_sxx);
          select_b = 45'(job_sy);
          select_token.load = 1'b1;
        end
        default: begin
          select_a = 55'(job_sxy);
          select_b = 45'(job_sx);
          select_token.request  = 1'b1;
          select_token.subtract = 1'b1;
          select_token.scale    = SCALE_8;
          select_token.second   = 1'b1;
        end
      endcase
    end else begin
      case (step[1:0])
        2'd0: begin
          select_a = 55'(job_s0);
          select_b = 45'(job_s0);
          select_token.divisor = 1'b1;
        end
        2'd1: begin
          select_a = 55'(job_s1);
          select_b = 45'(job_s0);
          select_token.request = 1'b1;
          select_token.scale   = SCALE_16;
        end
        2'd2: begin
          select_a = 55'(job_s2);
          select_b = 45'(job_s0);
          select_token.load = 1'b1;
        end
        default: begin
          select_a = 55'(job_s1);
          select_b = 45'(job_s1);
          select_token.request  = 1'b1;
          select_token.subtract = 1'b1;
          select_token.scale    = SCALE_12;
          select_token.second   = 1'b1;
        end
      endcase
    end
    select_token.fit = job_fit;
    select_token.tag = job_tag;
  end

  // VALID CHAIN
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      partial_valid <= 1'b0;
      product_valid <= 1'b0;
      div_req_valid <= 1'b0;
    end else begin
      operand_valid <= busy;
      partial_valid <= operand_valid;
      product_valid <= partial_valid;
      div_req_valid <= product_valid & product_token.request;
    end
  end

  // OPERAND REGISTER
  logic signed [54:0] operand_a;
  logic signed [44:0] operand_b;
  token_t             operand_token;

  always_ff @(posedge operand_clk) begin
    operand_a     <= select_a;
    operand_b     <= select_b;
    operand_token <= select_token;
  end

  // PARTIAL PRODUCTS
  // The multiplier is cut into three 15-bit slices of operand B, each a 55x16 product within one cycle.
  logic signed [15:0] slice_low;
  logic signed [15:0] slice_middle;
  logic signed [14:0] slice_high;
  logic signed [69:0] product_low;
  logic signed [69:0] product_middle;
  logic signed [69:0] product_high;

  always_comb begin
    slice_low      = {1'b0, operand_b[14:0]};
    slice_middle   = {1'b0, operand_b[29:15]};
    slice_high     = operand_b[44:30];
    product_low    = operand_a * slice_low;
    product_middle = operand_a * slice_middle;
    product_high   = operand_a * slice_high;
  end

  logic signed [69:0] partial_low;
  logic signed [69:0] partial_middle;
  logic signed [69:0] partial_high;
  token_t             partial_token;

  always_ff @(posedge partial_clk) begin
    partial_low    <= product_low;
    partial_middle <= product_middle;
    partial_high   <= product_high;
    partial_token  <= operand_token;
  end

  // PRODUCT
  logic signed [99:0] product_sum;
  logic signed [99:0] product;

  always_comb begin
    product_sum = {partial_high, 30'd0}
                + {{15{partial_middle[69]}}, partial_middle, 15'd0}
                + {{30{partial_low[69]}}, partial_low};
  end

  always_ff @(posedge product_clk) begin
    product       <= product_sum;
    product_token <= partial_token;
  end

  // COMBINE
  // The widths of the specification's sums keep every scaled dividend below 2^101, so the bits cut off above
  // bit 101 are sign copies.
  logic signed [99:0]  minuend;
  logic signed [100:0] combined;
  logic signed [101:0] scaled;

  always_comb begin
    if (product_token.subtract) begin
      combined = {minuend[99], minuend} - {product[99], product};
    end else begin
      combined = {product[99], product};
    end
    case (product_token.scale)
      SCALE_8:  scaled = 102'({combined, 8'd0});
      SCALE_12: scaled = 102'({combined, 12'd0});
      default:  scaled = 102'({combined, 16'd0});
    endcase
  end

  always_ff @(posedge minuend_clk) begin
    minuend <= product;
  end

  // The divisor register feeds the divider directly. The next job writes it no earlier than the edge on
  // which the divider takes this job's last request.
  always_ff @(posedge divisor_clk) begin
    div_req_divisor <= combined[67:0];
  end

  // The first request of a job carries its kind, the second its tag.
  always_ff @(posedge request_clk) begin
    div_req_dividend <= scaled;
    div_req_tag      <= product_token.second ? {1'b1, product_token.tag} : {7'd0, product_token.fit};
  end

  // RESULTS
  // Requests of different jobs never interleave, so the second quotient that arrives always belongs to the
  // job of the first one kept here.
  logic [47:0] first_quotient;
  logic        first_saturated;
  logic        first_fit;

  always_ff @(posedge first_clk) begin
    first_quotient  <= div_resp_quotient;
    first_saturated <= div_resp_saturated;
    first_fit       <= div_resp_tag[0];
  end

  always_comb begin
    fit_result_valid = div_resp_valid & div_resp_tag[7] & first_fit;
    fit_slope        = first_quotient;
    fit_intercept    = div_resp_quotient;
    fit_degenerate   = div_resp_divide_by_zero;
    fit_saturated    = first_saturated | div_resp_saturated;
    mom_result_valid = div_resp_valid & div_resp_tag[7] & ~first_fit;
    mom_result_tag   = div_resp_tag[6:0];
    mom_centroid     = first_quotient[31:0];
    mom_variance     = div_resp_quotient[31:0];
    mom_dark         = div_resp_divide_by_zero;
  end

endmodule
