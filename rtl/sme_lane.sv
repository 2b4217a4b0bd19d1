// Pixel correction of one detector row.
module sme_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hold,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic        in_marker,
  input  logic [15:0] in_pixel,
  input  logic [15:0] in_pixel_threshold,
  input  logic [15:0] calib_pedestal,
  input  logic [15:0] calib_gain,
  input  logic [9:0]  in_column,
  input  logic        in_pad,

  output logic        out_valid,
  output logic        out_marker,
  output logic [15:0] out_pixel,
  output logic [9:0]  out_column
);

  logic               lane_clk;
  logic               threshold_clk;

  logic               subtract_valid;
  logic               subtract_marker;
  logic               subtract_pad;
  logic [9:0]         subtract_column;
  logic signed [16:0] subtract_difference;
  logic [15:0]        subtract_gain;

  logic               product_valid;
  logic               product_marker;
  logic               product_pad;
  logic [9:0]         product_column;
  logic signed [25:0] product_low;       // difference * gain[7:0] + 2^13
  logic signed [25:0] product_high;      // difference * gain[15:8]

  logic               scaled_valid;
  logic               scaled_marker;
  logic               scaled_pad;
  logic [9:0]         scaled_column;
  logic signed [18:0] scaled_pixel;

  logic signed [15:0] pixel_threshold;
  logic signed [18:0] scaled_pixel_next;
  logic signed [15:0] saturated_pixel;
  logic               pixel_pass;

  sme_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (~hold),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // VALID AND MARKER
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      subtract_valid  <= 1'b0;
      subtract_marker <= 1'b0;
      product_valid   <= 1'b0;
      product_marker  <= 1'b0;
      scaled_valid    <= 1'b0;
      scaled_marker   <= 1'b0;
      out_valid       <= 1'b0;
      out_marker      <= 1'b0;
    end else begin
      subtract_valid  <= in_valid;
      subtract_marker <= in_marker;
      product_valid   <= subtract_valid;
      product_marker  <= subtract_marker;
      scaled_valid    <= product_valid;
      scaled_marker   <= product_marker;
      out_valid       <= scaled_valid;
      out_marker      <= scaled_marker;
    end
  end

  // PEDESTAL SUBTRACT
  always_ff @(posedge lane_clk) begin
    subtract_pad        <= in_pad;
    subtract_column     <= in_column;
    subtract_difference <= $signed({1'b0, in_pixel}) - $signed({1'b0, calib_pedestal});
    subtract_gain       <= calib_gain;
  end

  // GAIN MULTIPLY, PARTIAL PRODUCTS
  always_ff @(posedge lane_clk) begin
    product_pad    <= subtract_pad;
    product_column <= subtract_column;
    product_low    <= subtract_difference * $signed({1'b0, subtract_gain[7:0]}) + 26'sd8192;
    product_high   <= subtract_difference * $signed({1'b0, subtract_gain[15:8]});
  end

  // GAIN MULTIPLY, SUM AND ROUND
  assign scaled_pixel_next = 19'(((34'(product_high) <<< 8) + 34'(product_low)) >>> 14);

  always_ff @(posedge lane_clk) begin
    scaled_pad    <= product_pad;
    scaled_column <= product_column;
    scaled_pixel  <= scaled_pixel_next;
  end

  // SATURATE AND THRESHOLD
  // The copy is loaded as the marker enters this stage, so the columns ahead of it keep the old threshold.
  sme_clock_gate u_threshold_gate (
    .clk         (clk),
    .enable      (~hold & scaled_marker),
    .test_enable (scan_en),
    .gated_clk   (threshold_clk)
  );

  always_ff @(posedge threshold_clk) begin
    pixel_threshold <= in_pixel_threshold;
  end

  always_comb begin
    if (scaled_pixel[18:15] == {4{scaled_pixel[18]}}) begin
      saturated_pixel = scaled_pixel[15:0];
    end else if (scaled_pixel[18]) begin
      saturated_pixel = -16'sd32768;
    end else begin
      saturated_pixel = 16'sd32767;
    end
  end

  assign pixel_pass = ~scaled_pad & (saturated_pixel >= pixel_threshold);

  always_ff @(posedge lane_clk) begin
    out_column <= scaled_column;
    out_pixel  <= pixel_pass ? saturated_pixel : 16'd0;
  end

endmodule
