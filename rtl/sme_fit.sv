// Holds the fit sums of a shot, issues its fit job and keeps the result of each page.
module sme_fit (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             hold,
  input  logic             scan_en,

  input  logic             sums_valid,
  input  logic             sums_page,
  input  logic [10:0]      sums_n,
  input  logic [19:0]      sums_sx,
  input  logic [29:0]      sums_sxx,
  input  logic [29:0]      sums_sy,
  input  logic [39:0]      sums_sxy,

  output logic             fit_job_valid,
  input  logic             fit_job_ready,
  output logic [10:0]      fit_n,
  output logic [19:0]      fit_sx,
  output logic [29:0]      fit_sxx,
  output logic [29:0]      fit_sy,
  output logic [39:0]      fit_sxy,

  input  logic             fit_result_valid,
  input  logic [47:0]      fit_slope,
  input  logic [47:0]      fit_intercept,
  input  logic             fit_degenerate,
  input  logic             fit_saturated,

  output logic [1:0]       result_valid,
  output logic [1:0][47:0] result_slope,
  output logic [1:0][47:0] result_intercept,
  output logic [1:0]       result_degenerate,
  output logic [1:0]       result_saturated,
  input  logic             result_taken,
  input  logic             result_taken_page
);

  // CLOCK GATES
  // The control gate is also open while rst_n is low. A reset that is already low when simulation starts has no
  // falling edge, so its registers take the reset on a clock edge.
  logic job_page;
  logic job_accept;

  logic control_clk;
  logic sums_clk;
  logic result_clk;

  always_comb begin
    job_accept = fit_job_valid && fit_job_ready;
  end

  sme_clock_gate u_gate_control (
    .clk         (clk),
    .enable      (~hold & (sums_valid | job_accept | fit_result_valid | result_taken | ~rst_n)),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  sme_clock_gate u_gate_sums (
    .clk         (clk),
    .enable      (~hold & sums_valid),
    .test_enable (scan_en),
    .gated_clk   (sums_clk)
  );

  sme_clock_gate u_gate_result (
    .clk         (clk),
    .enable      (~hold & fit_result_valid),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  // JOB REGISTER

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_job_valid <= 1'b0;
      job_page      <= 1'b0;
    end else if (sums_valid) begin
      fit_job_valid <= 1'b1;
      job_page      <= sums_page;
    end else if (job_accept) begin
      fit_job_valid <= 1'b0;
    end
  end

  always_ff @(posedge sums_clk) begin
    fit_n   <= sums_n;
    fit_sx  <= sums_sx;
    fit_sxx <= sums_sxx;
    fit_sy  <= sums_sy;
    fit_sxy <= sums_sxy;
  end

  // PAGES OF ACCEPTED JOBS

  // Results return in job order, so a two-entry queue of pages tags each result.
  logic [1:0] queue_page;
  logic       queue_write;
  logic       queue_read;
  logic       result_page;

  always_comb begin
    result_page = queue_page[queue_read];
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_page  <= '0;
      queue_write <= 1'b0;
      queue_read  <= 1'b0;
    end else begin
      if (job_accept) begin
        queue_page[queue_write] <= job_page;
        queue_write             <= ~queue_write;
      end
      if (fit_result_valid) begin
        queue_read <= ~queue_read;
      end
    end
  end

  // RESULTS BY PAGE

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (fit_result_valid && (result_page == p[0])) begin
          result_valid[p] <= 1'b1;
        end else if (result_taken && (result_taken_page == p[0])) begin
          result_valid[p] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge result_clk) begin
    result_slope[result_page]      <= fit_slope;
    result_intercept[result_page]  <= fit_intercept;
    result_degenerate[result_page] <= fit_degenerate;
    result_saturated[result_page]  <= fit_saturated;
  end

  // ASSERTIONS
  // The multiplier is busy only with moment jobs, which end about 800 edges after a shot's last column, so it is
  // free whenever the next fit job is offered. Bins stay below 2^19, which keeps both fit quotients far inside the
  // 48-bit clamp.
  fit_job_never_waits: assert property (@(posedge clk) disable iff (!rst_n || scan_en)
      fit_job_valid && !hold |-> fit_job_ready)
    else $error("fit job offered while the shared multiplier is busy");

  fit_never_saturates: assert property (@(posedge clk) disable iff (!rst_n || scan_en)
      fit_result_valid |-> !fit_saturated)
    else $error("fit quotient clamped to 48 bits, FIT_SATURATED set");

  // No bench run offers a fit result on a held edge, so the result gate's hold term is checked here instead.
  fit_result_still_when_held: assert property (@(posedge clk) disable iff (!rst_n || scan_en)
      hold |=> {result_slope, result_intercept, result_degenerate, result_saturated} ===
               $past({result_slope, result_intercept, result_degenerate, result_saturated}))
    else $error("fit result changed on a held edge");

endmodule
