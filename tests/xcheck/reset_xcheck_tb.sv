`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam realtime CORE_PERIOD = 9.259;
  localparam realtime FABRIC_PERIOD = 20.0;
  localparam realtime DRIVE_DELAY = 4.0;    // after the fab_clk edge
  localparam int RESET_CYCLES = 8;          // fab_clk cycles, the specification's minimum
  localparam int SETTLE_CYCLES = 8;         // fab_clk cycles from release to the first check
  localparam int IDLE_CYCLES = 300;         // fab_clk cycles before and after the read
  localparam int READ_TIMEOUT = 500;        // fab_clk cycles
  localparam logic [15:0] ID_ADDRESS = 16'hF000;
  localparam logic [31:0] ID_VALUE = 32'h534D4501;

  // PORTS
  logic         clk = 1'b0;
  logic         fab_clk = 1'b0;
  logic         rst_n;                      // unknown until asserted
  logic         fab_rst_n;
  logic         in_ready;
  logic         spec_valid;
  logic         spec_last;
  logic [31:0]  spec_data;
  logic         rec_valid;
  logic         rec_last;
  logic [63:0]  rec_data;
  logic         ahb_hsel = 1'b0;
  logic [15:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic [8:0]   scan_out;

  assign ahb_hready = ahb_hreadyout;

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
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (9'd0),
    .scan_out      (scan_out)
  );

  // CLOCKS
  always #(CORE_PERIOD / 2) clk = ~clk;
  always #(FABRIC_PERIOD / 2) fab_clk = ~fab_clk;

  // CONTROL OUTPUTS
  bit in_reset = 1'b0;
  bit checking = 1'b0;
  int core_cycles = 0;
  int fabric_cycles = 0;
  int reset_cycles = 0;
  int faults = 0;
  int fault_count [string];

  // Each kind of fault is printed once, at its first sample.
  function automatic void fault(string message);
    faults++;
    if (!fault_count.exists(message))
      $display("fault: %s at %0.3f ns", message, $realtime);
    fault_count[message]++;
  endfunction

  function automatic void check(string name, bit unknown);
    if (unknown)
      fault({"X on ", name});
  endfunction

  // No port accepts a transfer during a core reset.
  always @(negedge clk) begin
    if (in_reset) begin
      reset_cycles++;
      if (in_ready !== 1'b0) fault("in_ready not low in reset");
      if (spec_valid !== 1'b0) fault("spec_valid not low in reset");
      if (rec_valid !== 1'b0) fault("rec_valid not low in reset");
    end
  end

  always @(negedge clk) begin
    if (checking) begin
      core_cycles++;
      check("in_ready", $isunknown(in_ready));
      check("spec_valid", $isunknown(spec_valid));
      check("spec_last", $isunknown(spec_last));
      check("rec_valid", $isunknown(rec_valid));
      check("rec_last", $isunknown(rec_last));
      check("scan_out", $isunknown(scan_out));
      check("spec_data", spec_valid === 1'b1 && $isunknown(spec_data));
      check("rec_data", rec_valid === 1'b1 && $isunknown(rec_data));
    end
  end

  always @(negedge fab_clk) begin
    if (checking) begin
      fabric_cycles++;
      check("ahb_hreadyout", $isunknown(ahb_hreadyout));
      check("ahb_hresp", $isunknown(ahb_hresp));
      check("scan_out", $isunknown(scan_out));
    end
  end

  // SEQUENCE
  initial begin
    logic [31:0] read_data;
    logic read_error;
    bit read_done;
    int wait_cycles;
    string failure;

    // Both resets fall after time 0, so that they arrive as an edge from the unknown state.
    #1;
    rst_n = 1'b0;
    fab_rst_n = 1'b0;
    in_reset = 1'b1;
    #(RESET_CYCLES * FABRIC_PERIOD);
    in_reset = 1'b0;
    rst_n = 1'b1;
    fab_rst_n = 1'b1;

    repeat (SETTLE_CYCLES) @(posedge fab_clk);
    checking = 1'b1;

    repeat (IDLE_CYCLES) @(posedge fab_clk);

    // ID REGISTER READ
    #(DRIVE_DELAY);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = ID_ADDRESS;
    wait_cycles = 0;
    do begin
      @(posedge fab_clk);
      wait_cycles++;
    end while (ahb_hreadyout !== 1'b1 && wait_cycles < READ_TIMEOUT);
    #(DRIVE_DELAY);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = '0;
    read_done = 1'b0;
    while (!read_done && wait_cycles < READ_TIMEOUT) begin
      @(posedge fab_clk);
      wait_cycles++;
      if (ahb_hreadyout === 1'b1) begin
        read_done = 1'b1;
        read_data = ahb_hrdata;
        read_error = ahb_hresp;
      end
    end

    repeat (IDLE_CYCLES) @(posedge fab_clk);
    checking = 1'b0;

    // RESULTS
    failure = "";
    if (faults != 0)
      failure = $sformatf("%0d faulty control samples", faults);
    else if (core_cycles == 0 || fabric_cycles == 0 || reset_cycles == 0)
      failure = "no cycles checked";
    else if (!read_done)
      failure = $sformatf("ID read not answered in %0d fab_clk cycles", READ_TIMEOUT);
    else if (read_error !== 1'b0 || read_data !== ID_VALUE)
      failure = $sformatf("ID read gave %h with response %b", read_data, read_error);

    if (failure == "") begin
      $display("xcheck: PASS, %0d clk cycles in reset, %0d clk and %0d fab_clk cycles after, ID read in %0d cycles",
               reset_cycles, core_cycles, fabric_cycles, wait_cycles);
      $finish;
    end else begin
      $display("xcheck: FAIL, %s", failure);
      $fatal(1, "xcheck failed");
    end
  end

endmodule
