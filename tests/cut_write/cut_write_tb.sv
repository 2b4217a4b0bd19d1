`timescale 1ns/1ps

module cut_write_tb;

  localparam realtime PERIOD = 9.259;
  localparam realtime DRIVE_DELAY = 2.0;    // after the clk edge
  localparam realtime RACE_DELAY = 0.1;     // after the edge that starts the write
  localparam int RESET_CYCLES = 18;         // clk cycles, at least eight fab_clk cycles
  localparam int SETTLE_CYCLES = 4;
  localparam int ACK_TIMEOUT = 16;          // clk cycles
  localparam int WORDS = 8192;
  localparam int TRIALS = 1024;

  typedef struct packed {
    logic [9:0]  column;
    logic [2:0]  row;
    logic [31:0] wdata;
    logic [3:0]  byte_enable;
  } request_t;

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         fab_request = 1'b0;
  logic         fab_write = 1'b0;
  logic [14:2]  fab_address = '0;
  logic [31:0]  fab_wdata = '0;
  logic [3:0]   fab_byte_enable = '0;
  logic         fab_ack;
  logic [31:0]  fab_rdata;
  logic [255:0] cal_word;

  sme_calib dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .cal_read        (1'b0),
    .cal_read_column (10'd0),
    .cal_read_next   (1'b0),
    .cal_consume     (1'b0),
    .cal_word        (cal_word),
    .fab_request     (fab_request),
    .fab_write       (fab_write),
    .fab_address     (fab_address),
    .fab_wdata       (fab_wdata),
    .fab_byte_enable (fab_byte_enable),
    .fab_ack         (fab_ack),
    .fab_rdata       (fab_rdata)
  );

  always #(PERIOD / 2) clk = ~clk;

  // MEMORY MODEL
  logic [31:0] expected [WORDS];

  function automatic logic [31:0] merge(logic [31:0] word, logic [31:0] data, logic [3:0] byte_enable);
    for (int b = 0; b < 4; b++)
      if (byte_enable[b])
        word[8*b +: 8] = data[8*b +: 8];
    return word;
  endfunction

  // The word as the macro holds it, read without an access
  function automatic logic [31:0] stored(logic [12:0] address);
    logic [63:0] line;
    case (address[2:1])
      2'd0: line = dut.gen_macro[0].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address[12:3]];
      2'd1: line = dut.gen_macro[1].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address[12:3]];
      2'd2: line = dut.gen_macro[2].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address[12:3]];
      default: line = dut.gen_macro[3].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address[12:3]];
    endcase
    return address[0] ? line[63:32] : line[31:0];
  endfunction

  // FAULTS
  int faults = 0;
  int fault_count [string];

  // Each kind of fault is printed once, at its first sample.
  function automatic void fault(string kind, string detail);
    faults++;
    if (!fault_count.exists(kind))
      $display("fault: %s, %s at %0.3f ns", kind, detail, $realtime);
    fault_count[kind]++;
  endfunction

  // FABRIC ACCESS
  // Driven as the register block drives it, which keeps the data and byte enables of the last write on a read.
  task automatic access(input bit write, input logic [12:0] address, input logic [31:0] data,
                        input logic [3:0] byte_enable, output logic [31:0] read_data);
    int cycles;

    @(posedge clk);
    #(DRIVE_DELAY);
    fab_request = 1'b1;
    fab_write = write;
    fab_address = address;
    if (write) begin
      fab_wdata = data;
      fab_byte_enable = byte_enable;
      expected[address] = merge(expected[address], data, byte_enable);
    end

    cycles = 0;
    do begin
      @(posedge clk);
      #(DRIVE_DELAY);
      cycles++;
    end while (fab_ack !== 1'b1 && cycles < ACK_TIMEOUT);
    if (fab_ack !== 1'b1)
      fault("access not acknowledged", $sformatf("word 0x%04h", address));
    read_data = fab_rdata;
    fab_request = 1'b0;
  endtask

  // RACE
  int mode_trials [3];
  int exposed = 0;
  int mode_failures [3];
  string mode_name [3] = '{"all old", "all new", "mixed"};
  request_t deposit;                        // held by force while the reset falls

  // The reset falls just after the starting edge, so fabric_write and the request registers take the values of a
  // clean start, and the registers are then overwritten with the mix that a fall inside the setup window can leave
  // behind the clock gate. A zero-delay simulation cannot produce that mix by itself.
  task automatic race(input int trial, input int mode);
    logic [12:0] address;
    logic [31:0] data;
    logic [3:0]  byte_enable;
    logic [31:0] old_word;
    logic [31:0] new_word;
    logic [12:0] mixed_address;
    logic [31:0] word;
    logic [31:0] unused;
    logic [48:0] choice;
    request_t    old_request;
    request_t    new_request;
    request_t    mixed_request;
    bit          failed;

    address = 13'($urandom);
    data = $urandom;
    byte_enable = 4'($urandom_range(1, 15));
    old_word = expected[address];
    new_word = merge(old_word, data, byte_enable);

    old_request = {dut.fabric_column, dut.fabric_row, dut.fabric_wdata, dut.fabric_byte_enable};
    new_request = {address, data, byte_enable};
    choice = {$urandom, $urandom};
    case (mode)
      0: mixed_request = old_request;
      1: mixed_request = new_request;
      default: mixed_request = (new_request & choice) | (old_request & ~choice);
    endcase
    mode_trials[mode]++;

    // A write of the mixed request would show in another word
    mixed_address = {mixed_request.column, mixed_request.row};
    if (mixed_address != address
        && merge(expected[mixed_address], mixed_request.wdata, mixed_request.byte_enable) !== expected[mixed_address])
      exposed++;

    // Starting edge
    @(posedge clk);
    #(DRIVE_DELAY);
    fab_request = 1'b1;
    fab_write = 1'b1;
    fab_address = address;
    fab_wdata = data;
    fab_byte_enable = byte_enable;
    @(negedge clk);
    if (dut.fabric_go !== 1'b1)
      fault("race not set up", $sformatf("trial %0d, no access starts", trial));

    @(posedge clk);
    #(RACE_DELAY);
    if (dut.fabric_write !== 1'b1)
      fault("race not set up", $sformatf("trial %0d, fabric_write not captured", trial));
    rst_n = 1'b0;
    fab_request = 1'b0;
    fab_write = 1'b0;
    fab_address = '0;
    fab_wdata = '0;
    fab_byte_enable = '0;
    deposit = mixed_request;
    force dut.fabric_column = deposit.column;
    force dut.fabric_row = deposit.row;
    force dut.fabric_wdata = deposit.wdata;
    force dut.fabric_byte_enable = deposit.byte_enable;

    @(negedge clk);
    release dut.fabric_column;
    release dut.fabric_row;
    release dut.fabric_wdata;
    release dut.fabric_byte_enable;
    if ({dut.fabric_column, dut.fabric_row, dut.fabric_wdata, dut.fabric_byte_enable} !== mixed_request)
      fault("race not set up", $sformatf("trial %0d, request registers not deposited", trial));

    // Reset of minimum length
    repeat (RESET_CYCLES) @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk);

    // Every word against the model
    failed = 1'b0;
    for (int a = 0; a < WORDS; a++) begin
      word = stored(13'(a));
      if (a == address) begin
        if (word === new_word) begin
          expected[a] = new_word;
        end else if (word !== old_word) begin
          fault("written word neither old nor new", $sformatf("trial %0d (%s), word 0x%04h holds %h, old %h, new %h",
                trial, mode_name[mode], a, word, old_word, new_word));
          expected[a] = word;
          failed = 1'b1;
        end
      end else if (word !== expected[a]) begin
        fault("another word changed", $sformatf("trial %0d (%s) writing word 0x%04h, word 0x%04h holds %h for %h",
              trial, mode_name[mode], address, a, word, expected[a]));
        expected[a] = word;
        failed = 1'b1;
      end
    end
    if (failed)
      mode_failures[mode]++;

    // The cut write is repeated after the reset, as the write FIFO does.
    access(1'b1, address, data, byte_enable, unused);
  endtask

  // SEQUENCE
  initial begin
    int seed;
    logic [31:0] unused;
    logic [31:0] read_data;
    string failure;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    process::self().srandom(seed);

    repeat (RESET_CYCLES) @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk);

    // Known pattern
    for (int a = 0; a < WORDS; a++)
      access(1'b1, 13'(a), {3'b101, 13'(a), ~16'(a * 40503)}, 4'hF, unused);
    for (int a = 0; a < WORDS; a++)
      if (stored(13'(a)) !== expected[a])
        fault("pattern not loaded", $sformatf("word 0x%04h holds %h for %h", a, stored(13'(a)), expected[a]));

    // Trials, each after an access that leaves its own values in the request registers
    for (int trial = 0; trial < TRIALS; trial++) begin
      if ($urandom_range(0, 1))
        access(1'b0, 13'($urandom), 32'd0, 4'h0, unused);
      else
        access(1'b1, 13'($urandom), $urandom, 4'($urandom_range(1, 15)), unused);
      race(trial, trial % 4 < 2 ? trial % 4 : 2);
    end

    // Read-back through the fabric port
    for (int a = 0; a < WORDS; a++) begin
      access(1'b0, 13'(a), 32'd0, 4'h0, read_data);
      if (read_data !== expected[a])
        fault("read-back differs", $sformatf("word 0x%04h reads %h for %h", a, read_data, expected[a]));
    end

    // RESULTS
    failure = "";
    if (mode_failures.sum() != 0)
      failure = $sformatf("%0d of %0d trials (%0d %s, %0d %s, %0d %s) changed another word or left the written one mixed",
                          mode_failures.sum(), TRIALS, mode_failures[0], mode_name[0], mode_failures[1], mode_name[1],
                          mode_failures[2], mode_name[2]);
    else if (faults != 0)
      failure = $sformatf("%0d faults", faults);
    else if (exposed == 0)
      failure = "no trial left the request registers on another word";

    if (failure == "") begin
      $display("cut write: PASS, %0d trials (%0d %s, %0d %s, %0d %s), %0d with the request registers on another word, %0d words read back",
               TRIALS, mode_trials[0], mode_name[0], mode_trials[1], mode_name[1], mode_trials[2], mode_name[2],
               exposed, WORDS);
      $finish;
    end else begin
      $display("cut write: FAIL, %s", failure);
      $fatal(1, "cut write failed");
    end
  end

endmodule
