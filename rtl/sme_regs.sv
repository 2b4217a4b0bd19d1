// Control and status registers and the core end of every fabric access.
module sme_regs #(
  parameter int TABLE_DEPTH = 33
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic [15:0] pixel_threshold,
  output logic [22:0] spike_threshold,
  output logic [3:0]  avg_shift,
  output logic [9:0]  window_a_first,
  output logic [9:0]  window_a_last,
  output logic [9:0]  window_b_first,
  output logic [9:0]  window_b_last,
  output logic        avg_restart_pending,
  input  logic        avg_restart_taken,
  input  logic        header_accepted,
  input  logic        records_done,
  input  logic        framing_dropped,
  input  logic        framing_truncated,
  output logic        fab_request,
  output logic        fab_write,
  output logic [14:0] fab_address,
  output logic [31:0] fab_wdata,
  output logic [3:0]  fab_byte_enable,
  input  logic        fab_ack,
  input  logic [31:0] fab_rdata,
  output logic        avg_request,
  output logic [9:0]  avg_bin,
  input  logic        avg_ack,
  input  logic [31:0] avg_rdata,
  input  logic        entry_valid,
  input  logic [14:2] entry_address,
  input  logic [31:0] entry_data,
  input  logic [3:0]  entry_byte_enable,
  output logic        entry_pop,
  output logic        entry_taken,
  input  logic        command_valid,
  input  logic        command_write,
  input  logic [15:2] command_address,
  input  logic [25:0] command_wdata,
  output logic        command_done,
  output logic [31:0] command_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h534D_4501;
  localparam logic [3:0]  METAL_REVISION = 4'd0;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_CAL_WRITE,
    STATE_CAL_READ,
    STATE_AVG_READ
  } state_t;

  state_t state;

  // ACCESS DECODE
  logic       start_drain;
  logic       start_command;
  logic       command_calibration;
  logic       command_average;
  logic       register_access;
  logic       register_write;
  logic [3:0] register_index;

  assign start_drain         = state == STATE_IDLE && entry_valid;
  assign start_command       = state == STATE_IDLE && !entry_valid && command_valid;
  assign command_calibration = ~command_address[15];
  assign command_average     = command_address[15] & ~command_address[14];
  assign register_access     = start_command & command_address[15] & command_address[14];
  assign register_write      = register_access & command_write;
  assign register_index      = command_address[5:2];

  // MEMORY ACCESSES
  logic access_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= STATE_IDLE;
      fab_request <= 1'b0;
      avg_request <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (start_drain) begin
            state       <= STATE_CAL_WRITE;
            fab_request <= 1'b1;
          end else if (start_command && command_calibration) begin
            state       <= STATE_CAL_READ;
            fab_request <= 1'b1;
          end else if (start_command && command_average) begin
            state       <= STATE_AVG_READ;
            avg_request <= 1'b1;
          end
        end
        STATE_CAL_WRITE,
        STATE_CAL_READ: begin
          if (fab_ack) begin
            state       <= STATE_IDLE;
            fab_request <= 1'b0;
          end
        end
        default: begin
          if (avg_ack) begin
            state       <= STATE_IDLE;
            avg_request <= 1'b0;
          end
        end
      endcase
    end
  end

  // Every gate in this unit also opens while rst_n is low, so that its registers are reset on a clock edge
  // even when rst_n starts low and never falls.
  sme_clock_gate u_gate_access (
    .clk         (clk),
    .enable      (start_drain | start_command | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      fab_write       <= 1'b0;
      fab_address     <= '0;
      fab_wdata       <= '0;
      fab_byte_enable <= '0;
      avg_bin         <= '0;
    end else if (start_drain) begin
      fab_write       <= 1'b1;
      fab_address     <= {entry_address, 2'b00};
      fab_wdata       <= entry_data;
      fab_byte_enable <= entry_byte_enable;
    end else if (start_command && command_calibration) begin
      fab_write   <= 1'b0;
      fab_address <= {command_address[14:2], 2'b00};
    end else if (start_command && command_average) begin
      avg_bin <= command_address[11:2];
    end
  end

  assign entry_pop   = state == STATE_CAL_WRITE && fab_ack;
  assign entry_taken = state == STATE_CAL_WRITE;

  // SETTINGS
  logic settings_clk;

  sme_clock_gate u_gate_settings (
    .clk         (clk),
    .enable      (register_write | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_threshold <= 16'd0;
      spike_threshold <= 23'd1;
      avg_shift       <= 4'd4;
      window_a_first  <= 10'd0;
      window_a_last   <= 10'd63;
      window_b_first  <= 10'd960;
      window_b_last   <= 10'd1023;
    end else begin
      case (register_index)
        4'h2: pixel_threshold <= command_wdata[15:0];
        4'h3: spike_threshold <= command_wdata[22:0];
        4'h4: avg_shift <= command_wdata[3:0];
        4'h5: begin
          window_a_first <= command_wdata[9:0];
          window_a_last  <= command_wdata[25:16];
        end
        4'h6: begin
          window_b_first <= command_wdata[9:0];
          window_b_last  <= command_wdata[25:16];
        end
        default: begin
        end
      endcase
    end
  end

  // A new request wins over a header that takes the old one in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      avg_restart_pending <= 1'b0;
    end else if (register_write && register_index == 4'h1 && command_wdata[0]) begin
      avg_restart_pending <= 1'b1;
    end else if (avg_restart_taken) begin
      avg_restart_pending <= 1'b0;
    end
  end

  // COUNTERS
  // The event pulses are registered first, so the counters take no path from the neighbours' logic
  logic        header_accepted_q;
  logic        records_done_q;
  logic        framing_dropped_q;
  logic        framing_truncated_q;
  logic [31:0] shots;
  logic [31:0] records;
  logic [15:0] dropped;
  logic [15:0] truncated;
  logic        counters_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_accepted_q   <= 1'b0;
      records_done_q      <= 1'b0;
      framing_dropped_q   <= 1'b0;
      framing_truncated_q <= 1'b0;
    end else begin
      header_accepted_q   <= header_accepted;
      records_done_q      <= records_done;
      framing_dropped_q   <= framing_dropped;
      framing_truncated_q <= framing_truncated;
    end
  end

  sme_clock_gate u_gate_counters (
    .clk         (clk),
    .enable      (header_accepted_q | records_done_q | framing_dropped_q | framing_truncated_q | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (counters_clk)
  );

  always_ff @(posedge counters_clk or negedge rst_n) begin
    if (!rst_n) begin
      shots     <= '0;
      records   <= '0;
      dropped   <= '0;
      truncated <= '0;
    end else begin
      if (header_accepted_q) begin
        shots <= shots + 32'd1;
      end
      if (records_done_q) begin
        records <= records + 32'd1;
      end
      if (framing_dropped_q && dropped != 16'hFFFF) begin
        dropped <= dropped + 16'd1;
      end
      if (framing_truncated_q && truncated != 16'hFFFF) begin
        truncated <= truncated + 16'd1;
      end
    end
  end

  // READ DATA
  logic [31:0] register_rdata;

  always_comb begin
    case (register_index)
      4'h0:    register_rdata = ID_VALUE;
      4'h1:    register_rdata = {31'd0, avg_restart_pending};
      4'h2:    register_rdata = {16'd0, pixel_threshold};
      4'h3:    register_rdata = {9'd0, spike_threshold};
      4'h4:    register_rdata = {28'd0, avg_shift};
      4'h5:    register_rdata = {6'd0, window_a_last, 6'd0, window_a_first};
      4'h6:    register_rdata = {6'd0, window_b_last, 6'd0, window_b_first};
      4'h7:    register_rdata = shots;
      4'h8:    register_rdata = records;
      4'h9:    register_rdata = {truncated, dropped};
      4'hA:    register_rdata = {20'd0, METAL_REVISION, 1'b0, 7'(TABLE_DEPTH)};
      default: register_rdata = 32'd0;
    endcase
  end

  always_comb begin
    case (state)
      STATE_CAL_READ: command_rdata = fab_rdata;
      STATE_AVG_READ: command_rdata = avg_rdata;
      default:        command_rdata = register_rdata;
    endcase
  end

  assign command_done = register_access
                      | (state == STATE_CAL_READ && fab_ack)
                      | (state == STATE_AVG_READ && avg_ack);

endmodule
