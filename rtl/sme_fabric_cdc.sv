// Write FIFO and request handshake between fab_clk and the core clock.
module sme_fabric_cdc (
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        scan_en,
  output logic        core_reset_seen,
  input  logic        write_push,
  input  logic [14:2] write_address,
  input  logic [31:0] write_data,
  input  logic [3:0]  write_byte_enable,
  output logic        write_full,
  output logic        write_empty,
  input  logic        request_start,
  input  logic        request_write,
  input  logic [15:2] request_address,
  input  logic [25:0] request_wdata,
  output logic        request_idle,
  output logic        request_done,
  output logic [31:0] response_rdata,

  input  logic        clk,
  input  logic        rst_n,
  output logic        entry_valid,
  output logic [14:2] entry_address,
  output logic [31:0] entry_data,
  output logic [3:0]  entry_byte_enable,
  input  logic        entry_pop,
  input  logic        entry_taken,
  output logic        command_valid,
  output logic        command_write,
  output logic [15:2] command_address,
  output logic [25:0] command_wdata,
  input  logic        command_done,
  input  logic [31:0] command_rdata
);

  localparam int ENTRY_WIDTH = 13 + 32 + 4;

  // CORE RESET LEVEL
  // The fabric-side synchronizers have no reset, so they keep tracking the core through a fabric reset
  logic core_running;

  sme_sync #(.WIDTH(1)) u_core_reset_sync (
    .clk   (fab_clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (core_running)
  );

  // FABRIC RESET LEVEL
  logic fabric_running;

  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      fabric_running <= 1'b0;
    end else begin
      fabric_running <= 1'b1;
    end
  end

  // FIFO CLEAR HANDSHAKE
  // Only a reset of both domains empties the FIFO, and the fabric side alone decides it, on an edge at which it
  // sees both resets. The core clears its pointer once no write is in flight and acknowledges; the fabric then
  // clears its own. Every access gets ERROR until the acknowledge has fallen again.
  logic clear_request;
  logic clear_ack;
  logic clear_ack_seen;
  logic clear_request_seen;

  sme_sync #(.WIDTH(1)) u_clear_ack_sync (
    .clk   (fab_clk),
    .rst_n (1'b1),
    .d     (clear_ack),
    .q     (clear_ack_seen)
  );

  always_ff @(posedge fab_clk) begin
    clear_request <= ~clear_ack_seen & ((~fabric_running & ~core_running) | clear_request);
  end

  assign core_reset_seen = ~core_running | clear_request | clear_ack_seen;

  // FIFO WRITE SIDE
  // A reset of one domain alone leaves the pointers and the storage alone, so every write answered OKAY reaches
  // the memory, including one taken before the fabric side has seen the core reset. The pointer is kept in Gray
  // code only, so a push cut by the asynchronous fabric reset can leave it only at its old or its new value. The
  // free slot at the pointer is written on every edge for the same reason, and the core reads a slot only after
  // the pointer has passed it. The pointers power up anywhere, so the FIFO counts as full from eight entries up:
  // the core then drains the stale entries, and no push can overwrite one or wrap the count to empty.
  logic [7:0][ENTRY_WIDTH-1:0] storage;
  logic [3:0]                  write_pointer_gray;
  logic [3:0]                  write_pointer;
  logic [3:0]                  write_pointer_next;
  logic [3:0]                  read_pointer_seen;
  logic [3:0]                  read_pointer_seen_binary;
  logic [3:0]                  fill_level;
  logic [3:0]                  read_pointer_gray;

  assign write_pointer[3] = write_pointer_gray[3];
  assign write_pointer[2] = write_pointer[3] ^ write_pointer_gray[2];
  assign write_pointer[1] = write_pointer[2] ^ write_pointer_gray[1];
  assign write_pointer[0] = write_pointer[1] ^ write_pointer_gray[0];
  assign write_pointer_next = write_pointer + 4'd1;

  // No push can fall on the clearing edge, because the slave answers ERROR throughout the handshake
  always_ff @(posedge fab_clk) begin
    if (clear_request && clear_ack_seen) begin
      write_pointer_gray <= '0;
    end else if (write_push) begin
      write_pointer_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // Each slot is loaded on a clock of its own. The storage is a packed array, so that it is read as flops and
  // not as a memory with eight write clocks.
  for (genvar slot = 0; slot < 8; slot++) begin : gen_slot
    logic slot_clk;

    sme_clock_gate u_gate_slot (
      .clk         (fab_clk),
      .enable      (!write_full && write_pointer[2:0] == 3'(slot)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      storage[slot] <= {write_address, write_data, write_byte_enable};
    end
  end

  sme_sync #(.WIDTH(4)) u_read_pointer_sync (
    .clk   (fab_clk),
    .rst_n (1'b1),
    .d     (read_pointer_gray),
    .q     (read_pointer_seen)
  );

  assign read_pointer_seen_binary[3] = read_pointer_seen[3];
  assign read_pointer_seen_binary[2] = read_pointer_seen_binary[3] ^ read_pointer_seen[2];
  assign read_pointer_seen_binary[1] = read_pointer_seen_binary[2] ^ read_pointer_seen[1];
  assign read_pointer_seen_binary[0] = read_pointer_seen_binary[1] ^ read_pointer_seen[0];
  assign fill_level = write_pointer - read_pointer_seen_binary;

  assign write_full  = fill_level[3];
  assign write_empty = write_pointer_gray == read_pointer_seen;

  // FIFO READ SIDE
  // The read pointer is kept in Gray code only, because the core reset can cut a pop.
  logic [3:0] read_pointer;
  logic [3:0] write_pointer_seen;
  logic [3:0] read_pointer_next;
  logic       clear_take;
  logic       awaiting_zero;

  sme_sync #(.WIDTH(4)) u_write_pointer_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (write_pointer_gray),
    .q     (write_pointer_seen)
  );

  sme_sync #(.WIDTH(1)) u_clear_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (clear_request),
    .q     (clear_request_seen)
  );

  // An entry taken for a calibration write is popped before the pointer is cleared
  assign clear_take = clear_request_seen & ~clear_ack & ~entry_taken;

  // The core reset clears the acknowledge, so clear_take then holds and clears the pointer on every edge until
  // the core leaves reset. A reset in the setup window of an edge can disturb the pointer for that edge only.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_ack <= 1'b0;
    end else begin
      clear_ack <= clear_request_seen & (clear_ack | ~entry_taken);
    end
  end

  assign read_pointer[3] = read_pointer_gray[3];
  assign read_pointer[2] = read_pointer[3] ^ read_pointer_gray[2];
  assign read_pointer[1] = read_pointer[2] ^ read_pointer_gray[1];
  assign read_pointer[0] = read_pointer[1] ^ read_pointer_gray[0];
  assign read_pointer_next = read_pointer + 4'd1;

  always_ff @(posedge clk) begin
    if (clear_take) begin
      read_pointer_gray <= '0;
    end else if (entry_pop) begin
      read_pointer_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  // The core compares the pointers again only once it has seen the cleared write pointer, so it never takes a
  // stale or half-changed one. The core reset ends the wait, because the synchronizer follows the write pointer
  // throughout the reset, and a clear still in progress sets it again through clear_take.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      awaiting_zero <= 1'b0;
    end else if (clear_take) begin
      awaiting_zero <= 1'b1;
    end else if (!clear_request_seen && write_pointer_seen == 4'd0) begin
      awaiting_zero <= 1'b0;
    end
  end

  assign entry_valid = read_pointer_gray != write_pointer_seen && !clear_request_seen && !awaiting_zero;
  assign {entry_address, entry_data, entry_byte_enable} = storage[read_pointer[2:0]];

  // REQUEST SIDE
  logic        request;
  logic        request_write_q;
  logic [15:2] request_address_q;
  logic [25:0] request_wdata_q;
  logic        busy_seen;
  logic        ack_seen;
  logic        busy;
  logic        ack;
  logic [31:0] response;
  logic        request_clk;
  logic        response_rdata_clk;

  sme_sync #(.WIDTH(1)) u_busy_sync (
    .clk   (fab_clk),
    .rst_n (1'b1),
    .d     (busy),
    .q     (busy_seen)
  );

  sme_sync #(.WIDTH(1)) u_ack_sync (
    .clk   (fab_clk),
    .rst_n (1'b1),
    .d     (ack),
    .q     (ack_seen)
  );

  assign request_idle = ~request & ~busy_seen & ~ack_seen;
  assign request_done = request & ack_seen;

  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      request <= 1'b0;
    end else if (core_reset_seen) begin
      request <= 1'b0;
    end else if (request_start) begin
      request <= 1'b1;
    end else if (request_done) begin
      request <= 1'b0;
    end
  end

  sme_clock_gate u_gate_request (
    .clk         (fab_clk),
    .enable      (request_start),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  // Held from request_start until the core has answered and let busy fall
  always_ff @(posedge request_clk) begin
    request_write_q   <= request_write;
    request_address_q <= request_address;
    request_wdata_q   <= request_wdata;
  end

  // The gate also opens while the fabric reset is held and on the edge after its release, so that the register
  // is reset on a clock edge even when fab_rst_n starts low and never falls. The pin itself stays out of the
  // enable, so that it is timed as a reset only.
  logic response_clear;

  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      response_clear <= 1'b1;
    end else begin
      response_clear <= 1'b0;
    end
  end

  sme_clock_gate u_gate_response_rdata (
    .clk         (fab_clk),
    .enable      (request_done | response_clear),
    .test_enable (scan_en),
    .gated_clk   (response_rdata_clk)
  );

  always_ff @(posedge response_rdata_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      response_rdata <= '0;
    end else if (response_clear) begin
      response_rdata <= '0;
    end else begin
      response_rdata <= response;
    end
  end

  // COMMAND SIDE
  // busy covers the whole service, so a fabric side that dropped its request in a fabric reset waits for the
  // core to finish before it starts the next one.
  logic request_seen;
  logic command_clk;
  logic response_clk;

  sme_sync #(.WIDTH(1)) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy          <= 1'b0;
      ack           <= 1'b0;
      command_valid <= 1'b0;
    end else begin
      if (request_seen && !busy) begin
        busy          <= 1'b1;
        command_valid <= 1'b1;
      end
      if (command_valid && command_done) begin
        command_valid <= 1'b0;
        ack           <= 1'b1;
      end
      if (ack && !request_seen) begin
        ack  <= 1'b0;
        busy <= 1'b0;
      end
    end
  end

  sme_clock_gate u_gate_command (
    .clk         (clk),
    .enable      (request_seen && !busy),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_write   <= request_write_q;
    command_address <= request_address_q;
    command_wdata   <= request_wdata_q;
  end

  sme_clock_gate u_gate_response (
    .clk         (clk),
    .enable      (command_valid && command_done),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  // The fabric side samples this after ack is seen, so the core reset leaves it alone
  always_ff @(posedge response_clk) begin
    response <= command_rdata;
  end

  // ASSERTIONS
  // A register that the other clock samples changes only while the handshake keeps that side away from it, and
  // a register that samples one loads only behind the synchronized level. A load on another edge could take a
  // value while it changes. The checks are off while scan_en is high, since every clock gate is then open.
  request_held_for_core: assert property (@(posedge fab_clk) disable iff (!fab_rst_n || scan_en)
      !request_idle |=> $stable({request_write_q, request_address_q, request_wdata_q}))
    else $error("fabric request fields changed while the core may sample them");

  command_behind_request: assert property (@(posedge clk) disable iff (!rst_n || scan_en)
      !(request_seen && !busy) |=> $stable({command_write, command_address, command_wdata}))
    else $error("core command fields loaded without a newly seen request");

  response_behind_ack: assert property (@(posedge fab_clk) disable iff (!fab_rst_n || scan_en)
      !request_done |=> $stable(response_rdata))
    else $error("fabric response loaded without a seen acknowledge");

endmodule
