// Spike table that keeps the strongest spikes of a shot sorted by decreasing intensity.
module sme_spike_table #(
  parameter int DEPTH = 48
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hold,
  input  logic        scan_en,

  input  logic        spike_valid,
  input  logic [9:0]  spike_first_bin,
  input  logic [9:0]  spike_last_bin,
  input  logic [33:0] spike_s0,
  input  logic [43:0] spike_s1,
  input  logic [53:0] spike_s2,

  input  logic        table_clear,
  input  logic        table_free,
  output logic        table_idle,
  output logic [6:0]  table_count,

  input  logic [5:0]  table_read_index,
  output logic [9:0]  table_read_first_bin,
  output logic [9:0]  table_read_last_bin,
  output logic [33:0] table_read_s0,
  output logic [43:0] table_read_s1,
  output logic [53:0] table_read_s2
);

  localparam int QUARTER = (DEPTH + 3) / 4;

  typedef struct packed {
    logic [9:0]  first_bin;
    logic [9:0]  last_bin;
    logic [33:0] s0;
    logic [43:0] s1;
    logic [53:0] s2;
  } spike_t;

  // CLOCK GATES
  logic [3:0] insert_valid;   // one copy per quarter
  logic       control_clk;
  logic       broadcast_clk;
  logic       occupancy_clk;
  logic       read_clk;

  sme_clock_gate u_gate_control (
    .clk         (clk),
    .enable      (~hold),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  sme_clock_gate u_gate_broadcast (
    .clk         (clk),
    .enable      (~hold & spike_valid),
    .test_enable (scan_en),
    .gated_clk   (broadcast_clk)
  );

  // BROADCAST REGISTERS
  // Each quarter of the slots compares against its own copy of the new spike to keep the fanout of one copy small.
  spike_t insert_spike [4];

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      insert_valid <= 4'd0;
    end else begin
      insert_valid <= {4{spike_valid}};
    end
  end

  always_ff @(posedge broadcast_clk) begin
    for (int q = 0; q < 4; q++) begin
      insert_spike[q] <= {spike_first_bin, spike_last_bin, spike_s0, spike_s1, spike_s2};
    end
  end

  assign table_idle = ~insert_valid[0];

  // PLACE OF THE NEW SPIKE
  // Valid entries form a prefix sorted by decreasing S0, so the entries that stay ahead of the new spike form a
  // prefix too. A clear on the insertion edge empties the table first.
  spike_t           slot [DEPTH];
  logic [DEPTH-1:0] slot_valid;
  logic [DEPTH-1:0] slot_live;   // valid and not cleared on this edge
  logic [DEPTH-1:0] stays;       // entry stays ahead of the new spike
  logic [DEPTH-1:1] behind;      // the slot ahead stays
  logic [DEPTH-1:0] live_ahead;
  logic [DEPTH-1:0] valid_next;

  assign slot_live = slot_valid & {DEPTH{~table_clear}};
  assign behind = stays[DEPTH-2:0];
  assign live_ahead = {slot_live[DEPTH-2:0], 1'b1};

  // SLOTS
  // Each slot has its own clock gate, opened only when the slot takes the new spike or its neighbour's entry.
  // Entries ahead of the new spike are not clocked, so a slot needs a two-way select instead of three.
  for (genvar i = 0; i < DEPTH; i++) begin : gen_slot
    localparam int Q = i / QUARTER;

    spike_t entry;
    logic   slot_clk;

    assign slot[i] = entry;
    assign stays[i] = slot_live[i] && entry.s0 >= insert_spike[Q].s0;
    assign valid_next[i] = slot_live[i] | (insert_valid[Q] & live_ahead[i]);

    sme_clock_gate u_gate (
      .clk         (clk),
      .enable      (~hold & insert_valid[Q] & ~stays[i]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    if (i == 0) begin : gen_head
      always_ff @(posedge slot_clk) begin
        entry <= insert_spike[Q];
      end
    end else begin : gen_body
      always_ff @(posedge slot_clk) begin
        entry <= behind[i] ? insert_spike[Q] : slot[i-1];
      end
    end
  end

  // OCCUPANCY
  // The valid flags and the count change only on an insertion or a clear. Their gate also opens during reset,
  // because a simulation that starts with the reset already low gives them no falling edge, only clock edges.
  logic [6:0] count_kept;

  assign count_kept = table_clear ? 7'd0 : table_count;

  sme_clock_gate u_gate_occupancy (
    .clk         (clk),
    .enable      (~hold & ((|insert_valid) | table_clear | ~rst_n)),
    .test_enable (scan_en),
    .gated_clk   (occupancy_clk)
  );

  always_ff @(posedge occupancy_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
      table_count <= 7'd0;
    end else begin
      slot_valid <= valid_next;
      table_count <= count_kept + {6'd0, insert_valid[0] & ~slot_live[DEPTH-1]};
    end
  end

  // READ PORT
  // An index past the kept entries reads zeros, because the slot contents have no reset. The record unit reads
  // the table only while it holds it with table_free low, and asks for no read on the edge that frees it, so the
  // read word moves only then.
  spike_t      read_source [64];
  logic [63:0] read_live;
  spike_t      read_word;

  for (genvar i = 0; i < 64; i++) begin : gen_read
    if (i < DEPTH) begin : gen_used
      assign read_source[i] = slot[i];
      assign read_live[i] = slot_valid[i];
    end else begin : gen_unused
      assign read_source[i] = '0;
      assign read_live[i] = 1'b0;
    end
  end

  sme_clock_gate u_gate_read (
    .clk         (clk),
    .enable      (~hold & ~table_free),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_word <= read_live[table_read_index] ? read_source[table_read_index] : '0;
  end

  assign table_read_first_bin = read_word.first_bin;
  assign table_read_last_bin = read_word.last_bin;
  assign table_read_s0 = read_word.s0;
  assign table_read_s1 = read_word.s1;
  assign table_read_s2 = read_word.s2;

  // ASSERTIONS
  // A read asked for while the table is free would find the read word's gate shut.
  read_while_held: assert property (@(posedge clk) disable iff (!rst_n || scan_en) $changed(table_read_index) |-> !table_free)
    else $error("spike table read index moved while the table is free, index %0d", table_read_index);

endmodule
