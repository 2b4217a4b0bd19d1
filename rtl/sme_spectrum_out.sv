// Spectrum port at the east edge, with its skid buffer and stall request.
module sme_spectrum_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hold,
  input  logic        scan_en,
  input  logic        bin_valid,
  input  logic [23:0] bin,
  input  logic        bin_last,
  input  logic        spec_ready,
  output logic        spec_valid,
  output logic        spec_last,
  output logic [31:0] spec_data,
  output logic        spec_stall
);

  localparam int DEPTH = 3;  // output register and two skid entries

  logic        transport_clk;
  logic        transport_valid;
  logic [23:0] transport_bin;
  logic        transport_last;

  logic [DEPTH-1:0]       entry_valid;
  logic [DEPTH-1:0][23:0] entry_bin;
  logic [DEPTH-1:0]       entry_last;

  logic                   push;
  logic                   pop;
  logic [DEPTH-1:0]       shifted_valid;
  logic [DEPTH-1:0][23:0] shifted_bin;
  logic [DEPTH-1:0]       shifted_last;
  logic [DEPTH-1:0]       next_valid;
  logic [DEPTH-1:0][23:0] next_bin;
  logic [DEPTH-1:0]       next_last;

  // TRANSPORT REGISTER
  sme_clock_gate u_transport_gate (
    .clk         (clk),
    .enable      (~hold),
    .test_enable (scan_en),
    .gated_clk   (transport_clk)
  );

  always_ff @(posedge transport_clk or negedge rst_n) begin
    if (!rst_n) begin
      transport_valid <= 1'b0;
    end else begin
      transport_valid <= bin_valid;
    end
  end

  always_ff @(posedge transport_clk) begin
    transport_bin  <= bin;
    transport_last <= bin_last;
  end

  // QUEUE
  // The transport register keeps its beat over held edges, so the queue takes it on moving edges only.
  assign push = transport_valid & ~hold;
  assign pop  = entry_valid[0] & spec_ready;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (pop && i < DEPTH - 1) begin
        shifted_valid[i] = entry_valid[i+1];
        shifted_bin[i]   = entry_bin[i+1];
        shifted_last[i]  = entry_last[i+1];
      end else if (pop) begin
        shifted_valid[i] = 1'b0;
        shifted_bin[i]   = entry_bin[i];
        shifted_last[i]  = entry_last[i];
      end else begin
        shifted_valid[i] = entry_valid[i];
        shifted_bin[i]   = entry_bin[i];
        shifted_last[i]  = entry_last[i];
      end
    end

    for (int i = 0; i < DEPTH; i++) begin
      if (shifted_valid[i]) begin
        next_valid[i] = 1'b1;
        next_bin[i]   = shifted_bin[i];
        next_last[i]  = shifted_last[i];
      end else begin
        next_valid[i] = push && (i == 0 || shifted_valid[i-1]);
        next_bin[i]   = transport_bin;
        next_last[i]  = transport_last;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_last  <= '0;
    end else begin
      entry_valid <= next_valid;
      entry_last  <= next_last;
    end
  end

  always_ff @(posedge clk) begin
    entry_bin[0] <= next_bin[0];
  end

  // SKID ENTRIES
  // The bin of a skid entry is clocked only when the entry will hold a beat, so an empty one keeps a stale bin
  // instead of following the transport register. Only the output register drives the port while empty.
  for (genvar i = 1; i < DEPTH; i++) begin : gen_skid
    logic skid_clk;

    sme_clock_gate u_gate_skid (
      .clk         (clk),
      .enable      (next_valid[i] & (pop | ~entry_valid[i])),
      .test_enable (scan_en),
      .gated_clk   (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      entry_bin[i] <= next_bin[i];
    end
  end

  // PORT
  assign spec_valid = entry_valid[0];
  assign spec_last  = entry_last[0];
  assign spec_data  = {{8{entry_bin[0][23]}}, entry_bin[0]};

  // STALL REQUEST
  assign spec_stall = (entry_valid[0] & ~spec_ready) | next_valid[DEPTH-1];

endmodule
