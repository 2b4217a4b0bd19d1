// Sum of the eight corrected pixels of a column and its normalization to a bin.
module sme_column_sum (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hold,
  input  logic         scan_en,

  input  logic         pixel_valid,
  input  logic         pixel_marker,
  input  logic [127:0] pixels,
  input  logic [9:0]   pixel_column,
  input  logic [15:0]  shot_normalization,

  output logic         bin_valid,
  output logic         bin_marker,
  output logic [23:0]  bin,
  output logic [9:0]   bin_column,
  output logic         bin_last
);

  localparam logic [9:0] LAST_COLUMN = 10'd1023;

  logic                    sum_clk;
  logic                    column_clk;
  logic                    normalization_clk;

  logic                    half_valid;
  logic                    half_marker;
  logic [9:0]              half_column;
  logic [1:0][17:0]        half_sum;

  logic                    product_valid;
  logic                    product_marker;
  logic [9:0]              product_column;
  logic signed [27:0]      product_low;      // sum * normalization[7:0] + 2^14
  logic signed [27:0]      product_high;     // sum * normalization[15:8]

  logic [15:0]             normalization;
  logic [1:0][17:0]        half_sum_next;
  logic signed [18:0]      column_sum;
  logic signed [23:0]      bin_next;

  sme_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (~hold),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  // VALID AND MARKER
  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      half_valid     <= 1'b0;
      half_marker    <= 1'b0;
      product_valid  <= 1'b0;
      product_marker <= 1'b0;
      bin_valid      <= 1'b0;
      bin_marker     <= 1'b0;
      bin_last       <= 1'b0;
    end else begin
      half_valid     <= pixel_valid;
      half_marker    <= pixel_marker;
      product_valid  <= half_valid;
      product_marker <= half_marker;
      bin_valid      <= product_valid;
      bin_marker     <= product_marker;
      bin_last       <= product_valid & (product_column == LAST_COLUMN);
    end
  end

  // SUM OF FOUR ROWS PER HALF
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      half_sum_next[h] = 18'(signed'(pixels[64*h +: 16]))
                       + 18'(signed'(pixels[64*h + 16 +: 16]))
                       + 18'(signed'(pixels[64*h + 32 +: 16]))
                       + 18'(signed'(pixels[64*h + 48 +: 16]));
    end
  end

  always_ff @(posedge sum_clk) begin
    half_sum <= half_sum_next;
  end

  // SUM OF EIGHT AND FIRST NORMALIZATION STAGE
  // The copy is loaded as the marker enters this stage, so the columns ahead of it keep the old normalization.
  sme_clock_gate u_normalization_gate (
    .clk         (clk),
    .enable      (~hold & half_marker),
    .test_enable (scan_en),
    .gated_clk   (normalization_clk)
  );

  always_ff @(posedge normalization_clk) begin
    normalization <= shot_normalization;
  end

  assign column_sum = 19'(signed'(half_sum[0])) + 19'(signed'(half_sum[1]));

  always_ff @(posedge sum_clk) begin
    product_low  <= column_sum * $signed({1'b0, normalization[7:0]}) + 28'sd16384;
    product_high <= column_sum * $signed({1'b0, normalization[15:8]});
  end

  // SECOND NORMALIZATION STAGE WITH ROUNDING
  assign bin_next = 24'(((36'(product_high) <<< 8) + 36'(product_low)) >>> 15);

  always_ff @(posedge sum_clk) begin
    bin <= bin_next;
  end

  // COLUMN COPIES
  // The columns are read only behind their valid flags, so they move only while a column is in the stages.
  sme_clock_gate u_column_gate (
    .clk         (clk),
    .enable      (~hold & (pixel_valid | half_valid | product_valid)),
    .test_enable (scan_en),
    .gated_clk   (column_clk)
  );

  always_ff @(posedge column_clk) begin
    half_column    <= pixel_column;
    product_column <= half_column;
    bin_column     <= product_column;
  end

endmodule
