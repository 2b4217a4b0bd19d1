// AHB-Lite slave for the calibration memory, the running average and the registers.
module sme_ahb (
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        scan_en,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  input  logic        core_reset_seen,
  output logic        write_push,
  output logic [14:2] write_address,
  output logic [31:0] write_data,
  output logic [3:0]  write_byte_enable,
  input  logic        write_full,
  input  logic        write_empty,
  output logic        request_start,
  output logic        request_write,
  output logic [15:2] request_address,
  output logic [25:0] request_wdata,
  input  logic        request_idle,
  input  logic        request_done,
  input  logic [31:0] response_rdata
);

  // ADDRESS DECODE
  logic       access;
  logic       in_calibration;
  logic       in_average;
  logic       in_registers;
  logic       register_writable;
  logic       access_error;
  logic [3:0] byte_enable;

  assign access         = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign in_calibration = ~ahb_haddr[15];
  assign in_average     = ahb_haddr[15:12] == 4'h8;
  assign in_registers   = ahb_haddr[15:8] == 8'hF0 && ahb_haddr[7:2] <= 6'h0A;

  // CONTROL, PIXEL_THRESHOLD, SPIKE_THRESHOLD, AVG_SHIFT, WINDOW_A, WINDOW_B
  assign register_writable = ahb_haddr[7:2] >= 6'h01 && ahb_haddr[7:2] <= 6'h06;

  assign access_error = core_reset_seen
                      | ~(in_calibration | in_average | in_registers)
                      | (ahb_hwrite & in_average)
                      | (ahb_hwrite & in_registers & ~register_writable);

  always_comb begin
    case (ahb_hsize)
      3'd0:    byte_enable = 4'b0001 << ahb_haddr[1:0];
      3'd1:    byte_enable = ahb_haddr[1] ? 4'b1100 : 4'b0011;
      default: byte_enable = 4'b1111;
    endcase
  end

  // ADDRESS PHASE
  logic        write_q;
  logic [15:2] address_q;
  logic [3:0]  byte_enable_q;
  logic        address_clk;

  sme_clock_gate u_gate_address (
    .clk         (fab_clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    write_q       <= ahb_hwrite;
    address_q     <= ahb_haddr[15:2];
    byte_enable_q <= byte_enable;
  end

  // DATA PHASE
  // One flop for each waiting or error state, none set in idle. The asynchronous fabric reset only clears
  // them, so it can cut a push or a request start but never begin one.
  logic fifo_write_q;
  logic wait_start_q;
  logic wait_ack_q;
  logic error_first_q;
  logic error_second_q;
  logic completing;
  logic accept;
  logic abort;

  assign completing = ~(wait_start_q | wait_ack_q | error_first_q)
                    & ~(fifo_write_q & (write_full | core_reset_seen));
  assign accept     = completing & access;
  assign abort      = core_reset_seen & (fifo_write_q | wait_start_q | wait_ack_q);

  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      fifo_write_q   <= 1'b0;
      wait_start_q   <= 1'b0;
      wait_ack_q     <= 1'b0;
      error_first_q  <= 1'b0;
      error_second_q <= 1'b0;
    end else begin
      fifo_write_q   <= (accept & ~access_error & ahb_hwrite & in_calibration)
                      | (fifo_write_q & write_full & ~core_reset_seen);
      wait_start_q   <= (accept & ~access_error & ~(ahb_hwrite & in_calibration))
                      | (wait_start_q & ~core_reset_seen & ~request_start);
      wait_ack_q     <= request_start
                      | (wait_ack_q & ~core_reset_seen & ~request_done);
      error_first_q  <= (accept & access_error) | abort;
      error_second_q <= error_first_q;
    end
  end

  assign ahb_hreadyout = completing;
  assign ahb_hresp     = error_first_q | error_second_q;
  assign ahb_hrdata    = response_rdata;

  // FIFO AND HANDSHAKE
  assign write_push        = fifo_write_q & completing;
  assign write_address     = address_q[14:2];
  assign write_data        = ahb_hwdata;
  assign write_byte_enable = byte_enable_q;

  assign request_start   = wait_start_q & ~core_reset_seen & write_empty & request_idle;
  assign request_write   = write_q;
  assign request_address = address_q;
  assign request_wdata   = ahb_hwdata[25:0];

endmodule
