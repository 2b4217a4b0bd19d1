// Record formatter that collects the shot's moments from the spike table and sends its record words east.
module sme_record_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hold,
  input  logic        scan_en,

  input  logic [31:0] bank_shot_id,
  input  logic [47:0] bank_slope,
  input  logic [47:0] bank_intercept,
  input  logic        bank_fit_degenerate,
  input  logic        bank_fit_saturated,
  input  logic        bank_truncated,
  input  logic        bank_avg_restarted,

  input  logic        spectrum_valid,
  input  logic [33:0] spectrum_s0,
  input  logic [43:0] spectrum_s1,
  input  logic [53:0] spectrum_s2,
  input  logic [9:0]  spectrum_found,

  input  logic        table_idle,
  input  logic [6:0]  table_count,
  output logic [5:0]  table_read_index,
  input  logic [9:0]  table_read_first_bin,
  input  logic [9:0]  table_read_last_bin,
  input  logic [33:0] table_read_s0,
  input  logic [43:0] table_read_s1,
  input  logic [53:0] table_read_s2,
  output logic        table_clear,
  output logic        table_free,

  output logic        mom_job_valid,
  input  logic        mom_job_ready,
  output logic [6:0]  mom_job_tag,
  output logic [33:0] mom_s0,
  output logic [43:0] mom_s1,
  output logic [53:0] mom_s2,
  input  logic        mom_result_valid,
  input  logic [6:0]  mom_result_tag,
  input  logic [31:0] mom_centroid,
  input  logic [31:0] mom_variance,
  input  logic        mom_dark,

  output logic        records_done,
  output logic        rec_valid,
  output logic        rec_last,
  output logic [63:0] rec_data,
  input  logic        rec_ready,
  output logic        rec_stall
);

  localparam logic [6:0] SPECTRUM_TAG = 7'd127;

  // CLOCK GATES
  logic        start;
  logic        job_load;
  logic        side_load;
  logic        word_load;

  logic        control_clk;
  logic        job_clk;
  logic        side_clk;
  logic        word_clk;

  // Every control register is still from the edge after a shot's last word until its spectrum arrives. The
  // table clear pulse is the one that moves on that edge, and a shot is waiting or running until then.
  // Gates of registers with an asynchronous reset are also open while rst_n is low. A reset that is already low
  // when simulation starts has no falling edge, so those registers take it on a clock edge.
  logic        waiting;
  logic        running;

  sme_clock_gate u_gate_control (
    .clk         (clk),
    .enable      (~hold & (spectrum_valid | waiting | running | table_clear | ~rst_n)),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  sme_clock_gate u_gate_job (
    .clk         (clk),
    .enable      (~hold & job_load),
    .test_enable (scan_en),
    .gated_clk   (job_clk)
  );

  sme_clock_gate u_gate_side (
    .clk         (clk),
    .enable      (~hold & side_load),
    .test_enable (scan_en),
    .gated_clk   (side_clk)
  );

  sme_clock_gate u_gate_word (
    .clk         (clk),
    .enable      (~hold & word_load),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  // SHOT CONTROL
  // The shot starts once the table has inserted its last spike. It ends on the edge that forms the last word,
  // and only then is the table cleared and released for the next post pass.
  logic [6:0] kept;
  logic [1:0] header_step;
  logic       finish;

  assign start = waiting & table_idle;

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting     <= 1'b0;
      running     <= 1'b0;
      kept        <= '0;
      header_step <= '0;
      table_free  <= 1'b1;
      table_clear <= 1'b0;
    end else begin
      table_clear <= finish;
      if (spectrum_valid & ~running) begin
        waiting    <= 1'b1;
        table_free <= 1'b0;
      end
      if (start) begin
        waiting     <= 1'b0;
        running     <= 1'b1;
        kept        <= table_count;
        header_step <= 2'd1;
      end else if (header_step != 2'd0) begin
        header_step <= header_step == 2'd2 ? 2'd0 : 2'd2;
      end
      if (finish) begin
        running    <= 1'b0;
        table_free <= 1'b1;
      end
    end
  end

  // TABLE READS
  // Job operands and the bins of the next spike to be written share the table's read port. A read is answered
  // on the second edge after its index is set, and the bins always win because their word is due first.
  logic [6:0] issue_index;
  logic       issue_inflight;
  logic [6:0] side_index;
  logic       side_valid;
  logic       side_inflight;
  logic       job_taken;
  logic       side_want;
  logic       issue_want;
  logic       side_asked;
  logic       issue_asked;
  logic       side_answered;
  logic       issue_answered;
  logic       side_used;

  always_comb begin
    job_taken  = mom_job_valid & mom_job_ready;
    side_want  = running & ~side_valid & ~side_inflight & (side_index < kept);
    issue_want = running & (~mom_job_valid | job_taken) & ~issue_inflight & (issue_index < kept);
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      table_read_index <= '0;
      side_asked       <= 1'b0;
      issue_asked      <= 1'b0;
      side_answered    <= 1'b0;
      issue_answered   <= 1'b0;
      side_inflight    <= 1'b0;
      issue_inflight   <= 1'b0;
      side_valid       <= 1'b0;
      side_index       <= '0;
      issue_index      <= '0;
    end else begin
      if (side_want) begin
        table_read_index <= side_index[5:0];
      end else if (issue_want) begin
        table_read_index <= issue_index[5:0];
      end
      side_asked     <= side_want;
      issue_asked    <= issue_want & ~side_want;
      side_answered  <= side_asked;
      issue_answered <= issue_asked;

      if (start) begin
        side_index <= '0;
        side_valid <= 1'b0;
      end else if (side_used) begin
        side_index <= side_index + 7'd1;
        side_valid <= 1'b0;
      end else if (side_answered) begin
        side_valid <= 1'b1;
      end
      side_inflight <= side_want | (side_inflight & ~side_answered);

      if (start) begin
        issue_index <= '0;
      end else if (issue_answered) begin
        issue_index <= issue_index + 7'd1;
      end
      issue_inflight <= (issue_want & ~side_want) | (issue_inflight & ~issue_answered);
    end
  end

  // MOMENT JOBS
  // The spectrum goes first with its own tag, then every kept spike in table order.
  assign job_load = start | issue_answered;

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      mom_job_valid <= 1'b0;
    end else if (job_load) begin
      mom_job_valid <= 1'b1;
    end else if (job_taken) begin
      mom_job_valid <= 1'b0;
    end
  end

  always_ff @(posedge job_clk) begin
    if (start) begin
      mom_job_tag <= SPECTRUM_TAG;
      mom_s0      <= spectrum_s0;
      mom_s1      <= spectrum_s1;
      mom_s2      <= spectrum_s2;
    end else begin
      mom_job_tag <= issue_index;
      mom_s0      <= table_read_s0;
      mom_s1      <= table_read_s1;
      mom_s2      <= table_read_s2;
    end
  end

  // SPIKE BINS
  logic [9:0]  side_first_bin;
  logic [9:0]  side_last_bin;
  logic [33:0] side_s0;

  assign side_load = side_answered;

  always_ff @(posedge side_clk) begin
    side_first_bin <= table_read_first_bin;
    side_last_bin  <= table_read_last_bin;
    side_s0        <= table_read_s0;
  end

  // WORD SELECT
  // Moment results come at least four edges apart, so the second word of a pair never meets the next result.
  // The same spacing leaves the next spike's bins exactly enough time to arrive from the table.
  logic        spectrum_tail;
  logic        spike_tail;
  logic        side_is_last;
  logic [7:0]  flags;
  logic [63:0] word;
  logic        word_last;

  always_comb begin
    side_is_last = side_index + 7'd1 == kept;
    flags        = {2'b00,
                    bank_avg_restarted,
                    spectrum_found > 10'(table_count),
                    bank_truncated,
                    spectrum_s0 == '0,
                    bank_fit_saturated,
                    bank_fit_degenerate};
    word      = '0;
    word_last = 1'b0;
    word_load = 1'b1;
    side_used = 1'b0;
    finish    = 1'b0;
    if (start) begin
      word = {flags, 1'b0, table_count, 6'd0, spectrum_found, bank_shot_id};
    end else if (header_step == 2'd1) begin
      word = {{16{bank_slope[47]}}, bank_slope};
    end else if (header_step == 2'd2) begin
      word = {{16{bank_intercept[47]}}, bank_intercept};
    end else if (mom_result_valid) begin
      word = {mom_variance, mom_centroid};
    end else if (spectrum_tail) begin
      word      = {30'd0, spectrum_s0};
      word_last = kept == '0;
      finish    = kept == '0;
    end else if (spike_tail) begin
      word      = {side_s0, 4'd0, side_last_bin, 6'd0, side_first_bin};
      word_last = side_is_last;
      finish    = side_is_last;
      side_used = 1'b1;
    end else begin
      word_load = 1'b0;
    end
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      spectrum_tail <= 1'b0;
      spike_tail    <= 1'b0;
    end else begin
      spectrum_tail <= mom_result_valid & (mom_result_tag == SPECTRUM_TAG);
      spike_tail    <= mom_result_valid & (mom_result_tag != SPECTRUM_TAG);
    end
  end

  // FORMATTER REGISTER
  logic        word_valid;
  logic [63:0] word_data;
  logic        word_data_last;

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= word_load;
    end
  end

  always_ff @(posedge word_clk) begin
    word_data      <= word;
    word_data_last <= word_last;
  end

  // EAST QUEUE
  // Output register and two skid entries on the free-running clock. They take the formatter's word only on a
  // moving edge, so a word held in the formatter register is never taken twice.
  logic [64:0] output_entry;
  logic [64:0] skid_near;
  logic [64:0] skid_far;
  logic [2:0]  queue_valid;
  logic        queue_take;
  logic        queue_fire;
  logic [1:0]  queue_count;
  logic [1:0]  queue_remain;
  logic [1:0]  queue_next;
  logic [64:0] incoming;
  logic        output_load;
  logic        near_load;
  logic        far_load;
  logic        output_clk;
  logic        near_clk;
  logic        far_clk;

  always_comb begin
    incoming     = {word_data_last, word_data};
    queue_take   = word_valid & ~hold;
    queue_fire   = queue_valid[0] & rec_ready;
    queue_count  = 2'(queue_valid[0]) + 2'(queue_valid[1]) + 2'(queue_valid[2]);
    queue_remain = queue_count - 2'(queue_fire);
    queue_next   = queue_remain + 2'(queue_take);
    rec_stall    = (queue_valid[0] & ~rec_ready) | (queue_next == 2'd3);
    records_done = queue_take & word_data_last;
    output_load  = (queue_take & (queue_remain == 2'd0)) | queue_fire;
    near_load    = (queue_take & (queue_remain == 2'd1)) | queue_fire;
    far_load     = queue_take & (queue_remain == 2'd2);
  end

  sme_clock_gate u_gate_output (
    .clk         (clk),
    .enable      (output_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  sme_clock_gate u_gate_near (
    .clk         (clk),
    .enable      (near_load),
    .test_enable (scan_en),
    .gated_clk   (near_clk)
  );

  sme_clock_gate u_gate_far (
    .clk         (clk),
    .enable      (far_load),
    .test_enable (scan_en),
    .gated_clk   (far_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= '0;
    end else begin
      queue_valid <= {queue_next == 2'd3, queue_next >= 2'd2, queue_next != 2'd0};
    end
  end

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      output_entry <= '0;
    end else if (queue_take && queue_remain == 2'd0) begin
      output_entry <= incoming;
    end else begin
      output_entry <= skid_near;
    end
  end

  always_ff @(posedge near_clk) begin
    if (queue_take && queue_remain == 2'd1) begin
      skid_near <= incoming;
    end else begin
      skid_near <= skid_far;
    end
  end

  always_ff @(posedge far_clk) begin
    skid_far <= incoming;
  end

  assign rec_valid = queue_valid[0];
  assign rec_last  = output_entry[64];
  assign rec_data  = output_entry[63:0];

endmodule
