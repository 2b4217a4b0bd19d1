`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam int MARGIN = 64;              // shifts past the longest chain
  localparam realtime SHIFT_PERIOD = 40.0;

  // PORTS
  logic         clk = 1'b0;
  logic         fab_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         fab_rst_n = 1'b1;
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;
  logic         in_ready;
  logic         spec_valid;
  logic         spec_last;
  logic [31:0]  spec_data;
  logic         rec_valid;
  logic         rec_last;
  logic [63:0]  rec_data;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;

  saluda_sme dut (
    .clk           (clk),
    .fab_clk       (fab_clk),
    .rst_n         (rst_n),
    .fab_rst_n     (fab_rst_n),
    .in_valid      (1'b0),
    .in_first      (1'b0),
    .in_data       (128'd0),
    .in_ready      (in_ready),
    .spec_ready    (1'b0),
    .spec_valid    (spec_valid),
    .spec_last     (spec_last),
    .spec_data     (spec_data),
    .rec_ready     (1'b0),
    .rec_valid     (rec_valid),
    .rec_last      (rec_last),
    .rec_data      (rec_data),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (16'd0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CLOCKS
  // Both clocks run in phase at the shift period. No chain mixes domains, so their phase does not matter.
  always #(SHIFT_PERIOD / 2) clk = ~clk;
  always #(SHIFT_PERIOD / 2) fab_clk = ~fab_clk;

  int length [CHAINS];
  bit inverted [CHAINS];
  int shifts;
  bit stream [CHAINS][];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  logic first_seen [CHAINS];
  logic first_expected [CHAINS];

  initial begin
    int failed;

    // CHAIN LENGTHS
    shifts = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", k), length[k]) || length[k] < 1 ||
          !$value$plusargs($sformatf("chain_inverted_%0d=%%d", k), inverted[k])) begin
        $display("scan shift: FAIL, no length for chain %0d", k);
        $fatal(1, "scan shift failed");
      end
      if (length[k] + MARGIN > shifts)
        shifts = length[k] + MARGIN;
    end

    // PATTERN
    // Each chain gets a 15-bit LFSR sequence from a seed of its own, so a chain that delivers another chain's bits,
    // or delivers them one shift early or late, cannot match.
    for (int k = 0; k < CHAINS; k++) begin
      logic [14:0] state;
      state = 15'h1 + 15'(k * 3301);
      stream[k] = new[shifts];
      for (int t = 0; t < shifts; t++) begin
        stream[k][t] = state[14];
        state = {state[13:0], state[14] ^ state[13]};
      end
      mismatches[k] = 0;
      first_mismatch[k] = -1;
      scan_in[k] = stream[k][0];
    end

    // SHIFT AND COMPARE
    // scan_out is sampled, and scan_in changes, 1 ns before each falling edge.
    for (int n = 1; n <= shifts; n++) begin
      @(posedge clk);
      #(SHIFT_PERIOD / 2 - 1.0);
      for (int k = 0; k < CHAINS; k++) begin
        if (n >= length[k]) begin
          logic expected;
          expected = stream[k][n - length[k]] ^ inverted[k];
          if (scan_out[k] !== expected) begin
            if (mismatches[k] == 0) begin
              first_mismatch[k] = n;
              first_seen[k] = scan_out[k];
              first_expected[k] = expected;
            end
            mismatches[k]++;
          end
        end
        if (n < shifts)
          scan_in[k] = stream[k][n];
      end
    end

    // RESULTS
    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (mismatches[k] == 0) begin
        $display("chain %0d: PASS, %0d flops, %0d bits out after %0d shifts", k, length[k],
                 shifts - length[k] + 1, length[k]);
      end else begin
        $display("chain %0d: FAIL, %0d flops, %0d of %0d bits wrong, first at shift %0d (%b, expected %b)", k,
                 length[k], mismatches[k], shifts - length[k] + 1, first_mismatch[k], first_seen[k],
                 first_expected[k]);
        failed++;
      end
    end

    if (failed == 0) begin
      $display("scan shift: PASS, %0d chains, %0d shifts", CHAINS, shifts);
      $finish;
    end else begin
      $display("scan shift: FAIL, %0d of %0d chains", failed, CHAINS);
      $fatal(1, "scan shift failed");
    end
  end

endmodule
