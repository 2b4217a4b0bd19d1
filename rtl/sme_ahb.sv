// AHB-Lite slave for the calibration memory, the running average and the registers.
module sme_ahb (
  input  logic        fab_clk,
  input  logic        fab_reset,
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

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_FIFO_WRITE,
    STATE_WAIT_START,
    STATE_WAIT_ACK,
    STATE_RESPONSE,
    STATE_ERROR_FIRST,
    STATE_ERROR_SECOND
  } state_t;

  state_t state;
  state_t state_next;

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
  assign in_registers   = ahb_haddr[15:8] == 8'hF0 && ahb_haddr[7:2] <= 6'h09;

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

  always_ff @(posedge fab_clk) begin
    if (access) begin
      write_q       <= ahb_hwrite;
      address_q     <= ahb_haddr[15:2];
      byte_enable_q <= byte_enable;
    end
  end

  // DATA PHASE
  logic completing;

  always_comb begin
    completing = 1'b0;
    case (state)
      STATE_IDLE:         completing = 1'b1;
      STATE_FIFO_WRITE:   completing = ~write_full & ~core_reset_seen;
      STATE_RESPONSE:     completing = 1'b1;
      STATE_ERROR_SECOND: completing = 1'b1;
      default:            completing = 1'b0;
    endcase
  end

  always_comb begin
    state_next = state;
    case (state)
      STATE_FIFO_WRITE: begin
        if (core_reset_seen) begin
          state_next = STATE_ERROR_FIRST;
        end
      end
      STATE_WAIT_START: begin
        if (core_reset_seen) begin
          state_next = STATE_ERROR_FIRST;
        end else if (write_empty && request_idle) begin
          state_next = STATE_WAIT_ACK;
        end
      end
      STATE_WAIT_ACK: begin
        if (core_reset_seen) begin
          state_next = STATE_ERROR_FIRST;
        end else if (request_done) begin
          state_next = STATE_RESPONSE;
        end
      end
      STATE_ERROR_FIRST: begin
        state_next = STATE_ERROR_SECOND;
      end
      default: begin
      end
    endcase

    if (completing) begin
      if (!access) begin
        state_next = STATE_IDLE;
      end else if (access_error) begin
        state_next = STATE_ERROR_FIRST;
      end else if (ahb_hwrite && in_calibration) begin
        state_next = STATE_FIFO_WRITE;
      end else begin
        state_next = STATE_WAIT_START;
      end
    end
  end

  always_ff @(posedge fab_clk) begin
    if (fab_reset) begin
      state <= STATE_IDLE;
    end else begin
      state <= state_next;
    end
  end

  assign ahb_hreadyout = completing;
  assign ahb_hresp     = state == STATE_ERROR_FIRST || state == STATE_ERROR_SECOND;
  assign ahb_hrdata    = response_rdata;

  // FIFO AND HANDSHAKE
  assign write_push        = state == STATE_FIFO_WRITE && completing;
  assign write_address     = address_q[14:2];
  assign write_data        = ahb_hwdata;
  assign write_byte_enable = byte_enable_q;

  assign request_start   = state == STATE_WAIT_START && !core_reset_seen && write_empty && request_idle;
  assign request_write   = write_q;
  assign request_address = address_q;
  assign request_wdata   = ahb_hwdata[25:0];

endmodule
