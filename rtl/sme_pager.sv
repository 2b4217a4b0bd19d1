// Packs the bin stream into projection words and sums the fit terms over both windows.
module sme_pager (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             hold,
  input  logic             scan_en,

  input  logic             bin_valid,
  input  logic             bin_marker,
  input  logic [23:0]      bin,
  input  logic [9:0]       bin_column,
  input  logic             bin_last,

  input  logic [1:0][9:0]  store_window_a_first,
  input  logic [1:0][9:0]  store_window_a_last,
  input  logic [1:0][9:0]  store_window_b_first,
  input  logic [1:0][9:0]  store_window_b_last,

  output logic             page_write,
  output logic [7:0]       page_write_address,
  output logic [191:0]     page_write_data,

  output logic             sums_valid,
  output logic             sums_page,
  output logic [10:0]      sums_n,
  output logic [19:0]      sums_sx,
  output logic [29:0]      sums_sxx,
  output logic [29:0]      sums_sy,
  output logic [39:0]      sums_sxy
);

  logic pipeline_clk;

  sme_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (~hold),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  // PAGE AND WINDOWS

  // The page resets to 1 so that the first marker after reset selects page 0.
  logic       page;
  logic [9:0] window_a_first;
  logic [9:0] window_a_last;
  logic [9:0] window_b_first;
  logic [9:0] window_b_last;

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      page           <= 1'b1;
      window_a_first <= '0;
      window_a_last  <= '0;
      window_b_first <= '0;
      window_b_last  <= '0;
    end else if (bin_marker) begin
      page           <= ~page;
      window_a_first <= store_window_a_first[~page];
      window_a_last  <= store_window_a_last[~page];
      window_b_first <= store_window_b_first[~page];
      window_b_last  <= store_window_b_last[~page];
    end
  end

  logic in_window;

  always_comb begin
    in_window = ((bin_column >= window_a_first) && (bin_column <= window_a_last)) ||
                ((bin_column >= window_b_first) && (bin_column <= window_b_last));
  end

  // WORD PACKING

  // Bins shift in from the top, so after bin 8w+7 the register holds bin 8w+k at [24k+23:24k]. The word
  // stays in place for the edge on which the projection takes it.
  always_ff @(posedge pipeline_clk) begin
    if (bin_valid) begin
      page_write_data <= {bin, page_write_data[191:24]};
    end
  end

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      page_write         <= 1'b0;
      page_write_address <= '0;
    end else begin
      page_write <= bin_valid && (bin_column[2:0] == 3'd7);
      if (bin_valid) begin
        page_write_address <= {page, bin_column[9:3]};
      end
    end
  end

  // STAGE A: INPUT REGISTER

  logic        a_valid;
  logic        a_marker;
  logic        a_last;
  logic        a_page;
  logic        a_in_window;
  logic [9:0]  a_x;
  logic [23:0] a_y;

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid     <= 1'b0;
      a_marker    <= 1'b0;
      a_last      <= 1'b0;
      a_page      <= 1'b0;
      a_in_window <= 1'b0;
    end else begin
      a_valid     <= bin_valid;
      a_marker    <= bin_marker;
      a_last      <= bin_valid && bin_last;
      a_page      <= page;
      a_in_window <= bin_valid && in_window;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    if (bin_valid) begin
      a_x <= bin_column;
      a_y <= bin;
    end
  end

  // STAGE B: PRODUCTS

  logic               b_marker;
  logic               b_last;
  logic               b_page;
  logic               b_in_window;
  logic [9:0]         b_x;
  logic signed [23:0] b_y;
  logic [19:0]        b_xx;
  logic signed [33:0] b_xy;

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      b_marker    <= 1'b0;
      b_last      <= 1'b0;
      b_page      <= 1'b0;
      b_in_window <= 1'b0;
    end else begin
      b_marker    <= a_marker;
      b_last      <= a_last;
      b_page      <= a_page;
      b_in_window <= a_in_window;
    end
  end

  logic signed [33:0] product_xy;

  always_comb begin
    product_xy = 34'(signed'({1'b0, a_x})) * 34'(signed'(a_y));
  end

  always_ff @(posedge pipeline_clk) begin
    if (a_valid) begin
      b_x  <= a_x;
      b_y  <= a_y;
      b_xx <= a_x * a_x;
      b_xy <= product_xy;
    end
  end

  // STAGE C: ACCUMULATORS

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      sums_n   <= '0;
      sums_sx  <= '0;
      sums_sxx <= '0;
      sums_sy  <= '0;
      sums_sxy <= '0;
    end else if (b_marker) begin
      sums_n   <= '0;
      sums_sx  <= '0;
      sums_sxx <= '0;
      sums_sy  <= '0;
      sums_sxy <= '0;
    end else if (b_in_window) begin
      sums_n   <= sums_n + 11'd1;
      sums_sx  <= sums_sx + 20'(b_x);
      sums_sxx <= sums_sxx + 30'(b_xx);
      sums_sy  <= sums_sy + 30'(b_y);
      sums_sxy <= sums_sxy + 40'(b_xy);
    end
  end

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      sums_valid <= 1'b0;
      sums_page  <= 1'b0;
    end else begin
      sums_valid <= b_last;
      sums_page  <= b_page;
    end
  end

endmodule
