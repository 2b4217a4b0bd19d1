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

  // CLOCK GATES
  // The stage registers move while a bin, a marker or a last flag is in flight, and while the copies of the page
  // still differ from it, which they also do after reset. The products and their operands are loaded only for
  // bins inside a window, because the sums read nothing else from them.
  // Gates of registers with an asynchronous reset are also open while rst_n is low. A reset that is already low
  // when simulation starts has no falling edge, so those registers take it on a clock edge.
  logic page;
  logic stage_clk;
  logic marker_clk;
  logic word_clk;
  logic operand_clk;
  logic product_clk;
  logic sums_clk;
  logic in_window;
  logic a_valid;
  logic a_marker;
  logic a_in_window;
  logic b_marker;
  logic b_last;
  logic b_in_window;

  sme_clock_gate u_gate_stage (
    .clk         (clk),
    .enable      (~hold & (bin_valid | bin_marker | a_valid | a_marker | b_marker | b_last | b_in_window |
                           sums_valid | (page ^ sums_page) | ~rst_n)),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  sme_clock_gate u_gate_marker (
    .clk         (clk),
    .enable      (~hold & (bin_marker | ~rst_n)),
    .test_enable (scan_en),
    .gated_clk   (marker_clk)
  );

  sme_clock_gate u_gate_word (
    .clk         (clk),
    .enable      (~hold & (bin_valid | ~rst_n)),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  sme_clock_gate u_gate_operand (
    .clk         (clk),
    .enable      (~hold & bin_valid & in_window),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  sme_clock_gate u_gate_product (
    .clk         (clk),
    .enable      (~hold & a_in_window),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  sme_clock_gate u_gate_sums (
    .clk         (clk),
    .enable      (~hold & (b_marker | b_in_window | ~rst_n)),
    .test_enable (scan_en),
    .gated_clk   (sums_clk)
  );

  // PAGE AND WINDOWS

  logic [9:0] window_a_first;
  logic [9:0] window_a_last;
  logic [9:0] window_b_first;
  logic [9:0] window_b_last;

  // The page resets to 1 so that the first marker after reset selects page 0.
  always_ff @(posedge marker_clk or negedge rst_n) begin
    if (!rst_n) begin
      page           <= 1'b1;
      window_a_first <= '0;
      window_a_last  <= '0;
      window_b_first <= '0;
      window_b_last  <= '0;
    end else begin
      page           <= ~page;
      window_a_first <= store_window_a_first[~page];
      window_a_last  <= store_window_a_last[~page];
      window_b_first <= store_window_b_first[~page];
      window_b_last  <= store_window_b_last[~page];
    end
  end

  always_comb begin
    in_window = ((bin_column >= window_a_first) && (bin_column <= window_a_last)) ||
                ((bin_column >= window_b_first) && (bin_column <= window_b_last));
  end

  // WORD PACKING

  // Bins shift in from the top, so after bin 8w+7 the register holds bin 8w+k at [24k+23:24k]. The word
  // stays in place for the edge on which the projection takes it.
  always_ff @(posedge word_clk) begin
    if (bin_valid) begin
      page_write_data <= {bin, page_write_data[191:24]};
    end
  end

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      page_write <= 1'b0;
    end else begin
      page_write <= bin_valid && (bin_column[2:0] == 3'd7);
    end
  end

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      page_write_address <= '0;
    end else begin
      page_write_address <= {page, bin_column[9:3]};
    end
  end

  // STAGE A: INPUT REGISTER

  logic        a_last;
  logic        a_page;
  logic [9:0]  a_x;
  logic [23:0] a_y;

  always_ff @(posedge stage_clk or negedge rst_n) begin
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

  always_ff @(posedge operand_clk) begin
    a_x <= bin_column;
    a_y <= bin;
  end

  // STAGE B: PRODUCTS

  logic               b_page;
  logic [9:0]         b_x;
  logic signed [23:0] b_y;
  logic [19:0]        b_xx;
  logic signed [33:0] b_xy;

  always_ff @(posedge stage_clk or negedge rst_n) begin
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

  always_ff @(posedge product_clk) begin
    b_x  <= a_x;
    b_y  <= a_y;
    b_xx <= a_x * a_x;
    b_xy <= product_xy;
  end

  // STAGE C: ACCUMULATORS

  always_ff @(posedge sums_clk or negedge rst_n) begin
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
    end else begin
      sums_n   <= sums_n + 11'd1;
      sums_sx  <= sums_sx + 20'(b_x);
      sums_sxx <= sums_sxx + 30'(b_xx);
      sums_sy  <= sums_sy + 30'(b_y);
      sums_sxy <= sums_sxy + 40'(b_xy);
    end
  end

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      sums_valid <= 1'b0;
      sums_page  <= 1'b0;
    end else begin
      sums_valid <= b_last;
      sums_page  <= b_page;
    end
  end

endmodule
