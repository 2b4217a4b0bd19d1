// Shot ingress at the west edge, from the input pins to the lanes.
module sme_ingress (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 hold,
  input  logic                 scan_en,

  input  logic                 in_valid,
  input  logic                 in_first,
  input  logic [127:0]         in_data,
  output logic                 in_ready,

  input  logic                 stall_request,

  input  logic [15:0]          pixel_threshold,
  input  logic [22:0]          spike_threshold,
  input  logic [3:0]           avg_shift,
  input  logic [9:0]           window_a_first,
  input  logic [9:0]           window_a_last,
  input  logic [9:0]           window_b_first,
  input  logic [9:0]           window_b_last,
  input  logic                 avg_restart_pending,
  output logic                 avg_restart_taken,
  output logic                 header_accepted,
  output logic                 framing_dropped,
  output logic                 framing_truncated,

  input  logic                 page_released,
  input  logic                 page_released_index,

  output logic                 lane_valid,
  output logic                 lane_marker,
  output logic [127:0]         lane_pixels,
  output logic [9:0]           lane_column,
  output logic                 lane_pad,
  output logic [15:0]          lane_pixel_threshold,
  output logic [15:0]          shot_normalization,

  output logic                 cal_read,
  output logic [9:0]           cal_read_column,
  output logic                 cal_read_next,
  output logic                 cal_consume,

  output logic [1:0][31:0]     store_shot_id,
  output logic [1:0][22:0]     store_spike_threshold,
  output logic [1:0][3:0]      store_avg_shift,
  output logic [1:0]           store_avg_restart,
  output logic [1:0][9:0]      store_window_a_first,
  output logic [1:0][9:0]      store_window_a_last,
  output logic [1:0][9:0]      store_window_b_first,
  output logic [1:0][9:0]      store_window_b_last,
  output logic [1:0]           store_truncated
);

  localparam logic [9:0] LAST_COLUMN = 10'd1023;

  logic         stage1_clk;
  logic         stage1_valid;
  logic         stage1_first;
  logic [127:0] stage1_data;

  logic         pipeline_clk;
  logic         column_clk;
  logic         header_clk;
  logic         in_shot;               // header taken, columns of the shot still to come
  logic [9:0]   column_count;          // index of the next column to emit
  logic         header_waiting;        // header parked until padding ends and its page is free
  logic [31:0]  waiting_shot_id;
  logic [15:0]  waiting_normalization;
  logic         next_page;
  logic         first_shot;
  logic [1:0]   page_busy;

  logic         stage1_header;
  logic         stage1_column;
  logic         header_present;
  logic         emit_pad;
  logic         emit_marker;
  logic         emit_column;
  logic         emit_bin;
  logic         drop_column;
  logic         park_header;
  logic         truncate;
  logic         last_column;
  logic         header_waiting_next;
  logic [31:0]  marker_shot_id;
  logic [15:0]  marker_normalization;

  logic         stage2_valid;
  logic         stage2_marker;
  logic         stage2_pad;
  logic [9:0]   stage2_column;
  logic [127:0] stage2_pixels;
  logic         stage3_valid;
  logic         stage3_marker;
  logic         stage3_pad;
  logic [9:0]   stage3_column;
  logic [127:0] stage3_pixels;

  logic         read_wanted;
  logic         read_waiting;

  // INPUT REGISTER
  // The register stops while a parked header waits, and in_ready is low on those edges.
  sme_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (~hold & ~header_waiting),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= in_valid & in_ready;
    end
  end

  always_ff @(posedge stage1_clk) begin
    stage1_first <= in_first;
    stage1_data  <= in_data;
  end

  // FRAMING
  assign stage1_header  = stage1_valid & stage1_first;
  assign stage1_column  = stage1_valid & ~stage1_first;
  assign header_present = header_waiting | stage1_header;
  assign last_column    = column_count == LAST_COLUMN;

  assign emit_pad    = header_present & in_shot;
  assign emit_marker = header_present & ~in_shot & ~page_busy[next_page];
  assign emit_column = ~header_present & stage1_column & in_shot;
  assign drop_column = ~header_present & stage1_column & ~in_shot;
  assign emit_bin    = emit_pad | emit_column;
  assign park_header = stage1_header & ~header_waiting & ~emit_marker;
  assign truncate    = stage1_header & ~header_waiting & in_shot;

  assign header_waiting_next = hold ? header_waiting : header_present & ~emit_marker;

  assign marker_shot_id       = header_waiting ? waiting_shot_id : stage1_data[31:0];
  assign marker_normalization = header_waiting ? waiting_normalization : stage1_data[47:32];

  // PIPELINE
  sme_clock_gate u_pipeline_gate (
    .clk         (clk),
    .enable      (~hold),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      header_waiting <= 1'b0;
      stage2_valid   <= 1'b0;
      stage2_marker  <= 1'b0;
      stage3_valid   <= 1'b0;
      stage3_marker  <= 1'b0;
    end else begin
      header_waiting <= header_present & ~emit_marker;
      stage2_valid   <= emit_bin;
      stage2_marker  <= emit_marker;
      stage3_valid   <= stage2_valid;
      stage3_marker  <= stage2_marker;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    stage2_pad    <= emit_pad;
    stage2_pixels <= stage1_data;
    stage3_pad    <= stage2_pad;
    stage3_pixels <= stage2_pixels;
  end

  // COLUMN COUNT AND SHOT STATE
  // The column copies are read only behind their valid flags and the read column only behind cal_read, so they
  // move with the count and the stage behind it rather than on every edge. The gate also opens during reset,
  // because a simulation that starts with the reset already low gives the reset flops no falling edge.
  sme_clock_gate u_column_gate (
    .clk         (clk),
    .enable      (~hold & (emit_marker | emit_bin | stage2_valid | ~rst_n)),
    .test_enable (scan_en),
    .gated_clk   (column_clk)
  );

  always_ff @(posedge column_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_shot         <= 1'b0;
      column_count    <= '0;
      next_page       <= 1'b0;
      first_shot      <= 1'b1;
      store_truncated <= '0;
    end else begin
      if (emit_marker) begin
        in_shot <= 1'b1;
      end else if (emit_bin && last_column) begin
        in_shot <= 1'b0;
      end

      if (emit_bin) begin
        column_count <= column_count + 10'd1;
      end

      if (emit_marker) begin
        next_page                  <= ~next_page;
        first_shot                 <= 1'b0;
        store_truncated[next_page] <= 1'b0;
      end

      if (truncate) begin
        store_truncated[~next_page] <= 1'b1;
      end
    end
  end

  always_ff @(posedge column_clk) begin
    // Equal to column_count after this edge, which is the column the next read is for
    cal_read_column <= column_count + {9'd0, emit_bin};

    stage2_column <= column_count;
    stage3_column <= stage2_column;
  end

  // HEADER COPIES
  sme_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (~hold & (emit_marker | park_header)),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    if (park_header) begin
      waiting_shot_id       <= stage1_data[31:0];
      waiting_normalization <= stage1_data[47:32];
    end

    if (emit_marker) begin
      lane_pixel_threshold <= pixel_threshold;
      shot_normalization   <= marker_normalization;
    end
  end

  assign lane_valid  = stage3_valid;
  assign lane_marker = stage3_marker;
  assign lane_pad    = stage3_pad;
  assign lane_column = stage3_column;
  assign lane_pixels = stage3_pixels;

  // SETTINGS STORE
  for (genvar p = 0; p < 2; p++) begin : gen_store
    logic        store_clk;
    logic [31:0] shot_id;
    logic [22:0] spike_threshold_copy;
    logic [3:0]  avg_shift_copy;
    logic        avg_restart;
    logic [9:0]  window_a_first_copy;
    logic [9:0]  window_a_last_copy;
    logic [9:0]  window_b_first_copy;
    logic [9:0]  window_b_last_copy;

    sme_clock_gate u_store_gate (
      .clk         (clk),
      .enable      (~hold & emit_marker & (next_page == 1'(p))),
      .test_enable (scan_en),
      .gated_clk   (store_clk)
    );

    always_ff @(posedge store_clk) begin
      shot_id              <= marker_shot_id;
      spike_threshold_copy <= spike_threshold;
      avg_shift_copy       <= avg_shift;
      avg_restart          <= avg_restart_pending | first_shot;
      window_a_first_copy  <= window_a_first;
      window_a_last_copy   <= window_a_last;
      window_b_first_copy  <= window_b_first;
      window_b_last_copy   <= window_b_last;
    end

    assign store_shot_id[p]         = shot_id;
    assign store_spike_threshold[p] = spike_threshold_copy;
    assign store_avg_shift[p]       = avg_shift_copy;
    assign store_avg_restart[p]     = avg_restart;
    assign store_window_a_first[p]  = window_a_first_copy;
    assign store_window_a_last[p]   = window_a_last_copy;
    assign store_window_b_first[p]  = window_b_first_copy;
    assign store_window_b_last[p]   = window_b_last_copy;
  end

  // PAGE INTERLOCK
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      page_busy <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (!hold && emit_marker && next_page == 1'(p)) begin
          page_busy[p] <= 1'b1;
        end else if (page_released && page_released_index == 1'(p)) begin
          page_busy[p] <= 1'b0;
        end
      end
    end
  end

  // INPUT HANDSHAKE
  // in_ready takes the stall request on the same edge as the hold copies, so it never admits a beat on a held edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= ~stall_request & ~header_waiting_next;
    end
  end

  // CALIBRATION READ
  // A read that falls on a held edge waits for the next moving edge, so each column is read once.
  assign read_wanted   = (~hold & (emit_marker | (emit_bin & ~last_column))) | read_waiting;
  assign cal_read_next = read_wanted & ~stall_request;
  assign cal_consume   = ~hold & stage2_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_waiting <= 1'b0;
    end else begin
      read_waiting <= read_wanted & stall_request;
    end
  end

  // Drives A_MEN and A_REN of the calibration macros, so it resets synchronously
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cal_read <= 1'b0;
    end else begin
      cal_read <= cal_read_next;
    end
  end

  // EVENTS
  assign header_accepted   = ~hold & emit_marker;
  assign avg_restart_taken = ~hold & emit_marker & avg_restart_pending;
  assign framing_dropped   = ~hold & drop_column;
  assign framing_truncated = ~hold & truncate;

  // ASSERTIONS
  // The header of shot s+2 comes at least 2,050 moving edges after that of shot s, and page s is released about
  // 1,600 edges after its header, so the interlock never holds a header.
  page_interlock_never_waits: assert property (@(posedge clk) disable iff (!rst_n || scan_en)
      header_present && !in_shot |-> !page_busy[next_page])
    else $error("page interlock: header waits for projection page %0d", next_page);

endmodule
