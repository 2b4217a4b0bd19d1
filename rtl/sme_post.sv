// Post pass: page read, baseline subtraction, clamp, threshold and the average update stream.
module sme_post (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             hold,
  input  logic             scan_en,

  input  logic [1:0]       result_valid,
  input  logic [1:0][47:0] result_slope,
  input  logic [1:0][47:0] result_intercept,
  input  logic [1:0]       result_degenerate,
  input  logic [1:0]       result_saturated,
  output logic             result_taken,
  output logic             result_taken_page,

  input  logic [1:0][31:0] store_shot_id,
  input  logic [1:0][22:0] store_spike_threshold,
  input  logic [1:0][3:0]  store_avg_shift,
  input  logic [1:0]       store_avg_restart,
  input  logic [1:0]       store_truncated,

  input  logic             table_free,

  output logic             page_read,
  output logic [7:0]       page_read_address,
  input  logic [191:0]     page_read_data,

  output logic             post_valid,
  output logic             post_first,
  output logic             post_last,
  output logic [9:0]       post_bin,
  output logic [22:0]      post_t0,
  output logic [22:0]      post_t1,

  output logic             update_valid,
  output logic [9:0]       update_bin,
  output logic [23:0]      update_value0,
  output logic [23:0]      update_value1,
  output logic [3:0]       update_shift,
  output logic             update_restart,

  output logic [31:0]      bank_shot_id,
  output logic [47:0]      bank_slope,
  output logic [47:0]      bank_intercept,
  output logic             bank_fit_degenerate,
  output logic             bank_fit_saturated,
  output logic             bank_truncated,
  output logic             bank_avg_restarted,

  output logic             page_released,
  output logic             page_released_index
);

  // SCHEDULE

  logic       pass_active;
  logic       awaiting_records;
  logic       pass_page;
  logic       start;
  logic [3:0] start_delay;
  logic       pairing;
  logic [8:0] pair_count;
  logic       pair_take;
  logic       p1_valid;
  logic       p2_valid;
  logic       p2_last;

  always_comb begin
    start     = !pass_active && !awaiting_records && result_valid[pass_page] && table_free;
    pair_take = start_delay[3] || pairing;
  end

  // CLOCK GATES
  // The control registers of a pass change only from its start until the edge after its last P3 output, and
  // awaiting_records covers that edge. Every other group is gated by the condition that loads it.
  // Gates of registers with an asynchronous reset are also open while rst_n is low. A reset that is already low
  // when simulation starts has no falling edge, so those registers take it on a clock edge.
  logic pass_clk;
  logic bank_clk;
  logic pair_clk;
  logic baseline_clk;
  logic update_clk;
  logic output_clk;

  sme_clock_gate u_gate_pass (
    .clk         (clk),
    .enable      (~hold & (start | pass_active | awaiting_records | ~rst_n)),
    .test_enable (scan_en),
    .gated_clk   (pass_clk)
  );

  sme_clock_gate u_gate_bank (
    .clk         (clk),
    .enable      (~hold & (start | ~rst_n)),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  sme_clock_gate u_gate_pair (
    .clk         (clk),
    .enable      (~hold & pair_take),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  sme_clock_gate u_gate_baseline (
    .clk         (clk),
    .enable      (~hold & (start_delay[0] | p1_valid)),
    .test_enable (scan_en),
    .gated_clk   (baseline_clk)
  );

  sme_clock_gate u_gate_update (
    .clk         (clk),
    .enable      (~hold & p1_valid),
    .test_enable (scan_en),
    .gated_clk   (update_clk)
  );

  sme_clock_gate u_gate_output (
    .clk         (clk),
    .enable      (~hold & p2_valid),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_active         <= 1'b0;
      awaiting_records    <= 1'b0;
      pass_page           <= 1'b0;
      start_delay         <= '0;
      result_taken        <= 1'b0;
      result_taken_page   <= 1'b0;
      page_released       <= 1'b0;
      page_released_index <= 1'b0;
    end else begin
      start_delay       <= {start_delay[2:0], start};
      result_taken      <= start;
      result_taken_page <= pass_page;
      page_released     <= pair_take && (pair_count == 9'd511);
      if (pair_take && (pair_count == 9'd511)) begin
        page_released_index <= pass_page;
        pass_page           <= ~pass_page;
      end
      if (start) begin
        pass_active <= 1'b1;
      end else if (p2_valid && p2_last) begin
        pass_active <= 1'b0;
      end

      // The record unit drops table_free only once the segmenter has finished the shot, a few edges after the
      // last pair, so the next pass waits until it has seen that happen.
      if (p2_valid && p2_last) begin
        awaiting_records <= 1'b1;
      end else if (!table_free) begin
        awaiting_records <= 1'b0;
      end
    end
  end

  // BACK BANK

  logic [22:0] bank_threshold;
  logic [3:0]  bank_avg_shift;

  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_shot_id        <= '0;
      bank_slope          <= '0;
      bank_intercept      <= '0;
      bank_fit_degenerate <= 1'b0;
      bank_fit_saturated  <= 1'b0;
      bank_truncated      <= 1'b0;
      bank_avg_restarted  <= 1'b0;
      bank_threshold      <= 23'd1;
      bank_avg_shift      <= '0;
    end else begin
      bank_shot_id        <= store_shot_id[pass_page];
      bank_slope          <= result_slope[pass_page];
      bank_intercept      <= result_intercept[pass_page];
      bank_fit_degenerate <= result_degenerate[pass_page];
      bank_fit_saturated  <= result_saturated[pass_page];
      bank_truncated      <= store_truncated[pass_page];
      bank_avg_restarted  <= store_avg_restart[pass_page];
      bank_threshold      <= (store_spike_threshold[pass_page] == '0) ? 23'd1 : store_spike_threshold[pass_page];
      bank_avg_shift      <= store_avg_shift[pass_page];
    end
  end

  // PAGE READ

  // One word every four moving edges, word w requested on t = 4w.
  logic       reading;
  logic [1:0] read_phase;
  logic [6:0] read_word;

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      reading           <= 1'b0;
      read_phase        <= '0;
      read_word         <= '0;
      page_read         <= 1'b0;
      page_read_address <= '0;
    end else if (start) begin
      reading           <= 1'b1;
      read_phase        <= '0;
      read_word         <= '0;
      page_read         <= 1'b1;
      page_read_address <= {pass_page, 7'd0};
    end else if (reading) begin
      read_phase <= read_phase + 2'd1;
      page_read  <= (read_phase == 2'd3) && (read_word != 7'd127);
      if (read_phase == 2'd3) begin
        read_word                <= read_word + 7'd1;
        page_read_address[6:0]   <= read_word + 7'd1;
        reading                  <= (read_word != 7'd127);
      end
    end else begin
      page_read <= 1'b0;
    end
  end

  // P1: UNPACK

  // Word w sits in the read-data register from t = 4w+3 to 4w+7, and pair j of it is taken on t = 4w+4+j.
  logic        p1_first;
  logic        p1_last;
  logic [9:0]  p1_bin;
  logic [23:0] p1_y0;
  logic [23:0] p1_y1;

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      pairing    <= 1'b0;
      pair_count <= '0;
      p1_valid   <= 1'b0;
      p1_first   <= 1'b0;
      p1_last    <= 1'b0;
    end else begin
      p1_valid <= pair_take;
      p1_first <= pair_take && (pair_count == 9'd0);
      p1_last  <= pair_take && (pair_count == 9'd511);
      if (pair_take) begin
        pairing    <= (pair_count != 9'd511);
        pair_count <= pair_count + 9'd1;
      end
    end
  end

  always_ff @(posedge pair_clk) begin
    p1_bin <= {pair_count, 1'b0};
    p1_y0  <= page_read_data[48*pair_count[1:0] +: 24];
    p1_y1  <= page_read_data[48*pair_count[1:0] + 24 +: 24];
  end

  // BASELINE

  // The accumulators hold C*2^8 + M*x + 2^15 for the even and odd bin of the pair in P1. The sum stays
  // below 2^58 in magnitude, so 60 bits carry it exactly.
  logic signed [59:0] baseline_even;
  logic signed [59:0] baseline_odd;
  logic signed [59:0] slope_wide;
  logic signed [59:0] baseline_origin;

  always_comb begin
    slope_wide      = 60'(signed'(bank_slope));
    baseline_origin = (60'(signed'(bank_intercept)) <<< 8) + 60'sd32768;
  end

  always_ff @(posedge baseline_clk) begin
    if (start_delay[0]) begin
      baseline_even <= baseline_origin;
      baseline_odd  <= baseline_origin + slope_wide;
    end else begin
      baseline_even <= baseline_even + (slope_wide <<< 1);
      baseline_odd  <= baseline_odd + (slope_wide <<< 1);
    end
  end

  // P2: CORRECTED BINS

  logic signed [44:0] difference0;
  logic signed [44:0] difference1;
  logic [23:0]        corrected0;
  logic [23:0]        corrected1;

  function automatic logic [23:0] saturate_24(input logic signed [44:0] value);
    if (value > 45'sd8388607) begin
      saturate_24 = 24'h7FFFFF;
    end else if (value < -45'sd8388608) begin
      saturate_24 = 24'h800000;
    end else begin
      saturate_24 = value[23:0];
    end
  endfunction

  always_comb begin
    difference0 = 45'(signed'(p1_y0)) - 45'(signed'(baseline_even[59:16]));
    difference1 = 45'(signed'(p1_y1)) - 45'(signed'(baseline_odd[59:16]));
    corrected0  = saturate_24(difference0);
    corrected1  = saturate_24(difference1);
  end

  logic p2_first;

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      p2_valid <= 1'b0;
      p2_first <= 1'b0;
      p2_last  <= 1'b0;
    end else begin
      p2_valid <= p1_valid;
      p2_first <= p1_first;
      p2_last  <= p1_last;
    end
  end

  always_ff @(posedge update_clk) begin
    update_bin    <= p1_bin;
    update_value0 <= corrected0;
    update_value1 <= corrected1;
  end

  always_comb begin
    update_valid   = p2_valid;
    update_shift   = bank_avg_shift;
    update_restart = bank_avg_restarted;
  end

  // P3: THRESHOLD AND OUTPUT

  logic pass0;
  logic pass1;

  always_comb begin
    pass0 = !update_value0[23] && (update_value0[22:0] >= bank_threshold);
    pass1 = !update_value1[23] && (update_value1[22:0] >= bank_threshold);
  end

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      post_valid <= 1'b0;
      post_first <= 1'b0;
      post_last  <= 1'b0;
    end else begin
      post_valid <= p2_valid;
      post_first <= p2_first;
      post_last  <= p2_last;
    end
  end

  always_ff @(posedge output_clk) begin
    post_bin <= update_bin;
    post_t0  <= pass0 ? update_value0[22:0] : '0;
    post_t1  <= pass1 ? update_value1[22:0] : '0;
  end

endmodule
