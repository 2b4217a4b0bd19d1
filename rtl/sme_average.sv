// Running average memory: two 256x64 macros as one 128-bit word, read-modify-write and fabric reads.
module sme_average (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hold,
  input  logic        scan_en,

  input  logic        update_valid,
  input  logic [9:0]  update_bin,
  input  logic [23:0] update_value0,
  input  logic [23:0] update_value1,
  input  logic [3:0]  update_shift,
  input  logic        update_restart,

  input  logic        avg_request,
  input  logic [9:0]  avg_bin,
  output logic        avg_ack,
  output logic [31:0] avg_rdata
);

  // UPDATE SCHEDULE

  // The first pair of word u arrives on moving edge n and starts its read, the second pair on n+1, the read
  // data is taken on n+2 and the new word is written on n+3. Reads and writes alternate, so every moving
  // edge of the post pass uses the port.
  logic        first_pair;
  logic        second_pair;
  logic        low_clk;
  logic        word_clk;
  logic [47:0] low_values;
  logic [95:0] word_values;
  logic [7:0]  word_index;
  logic [3:0]  word_shift;
  logic        word_restart;
  logic        write_wait;
  logic        write_due;
  logic        read_wait;
  logic        read_take;

  always_comb begin
    first_pair  = update_valid && !update_bin[1];
    second_pair = update_valid && update_bin[1];
  end

  sme_clock_gate u_gate_low (
    .clk         (clk),
    .enable      (!hold && first_pair),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  sme_clock_gate u_gate_word (
    .clk         (clk),
    .enable      (!hold && second_pair),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge low_clk) begin
    low_values <= {update_value1, update_value0};
  end

  always_ff @(posedge word_clk) begin
    word_values  <= {update_value1, update_value0, low_values};
    word_index   <= update_bin[9:2];
    word_shift   <= update_shift;
    word_restart <= update_restart;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_wait <= 1'b0;
      write_due  <= 1'b0;
      read_wait  <= 1'b0;
      read_take  <= 1'b0;
    end else if (!hold) begin
      write_wait <= second_pair;
      write_due  <= write_wait;
      read_wait  <= first_pair && !update_restart;
      read_take  <= read_wait;
    end
  end

  // PORT ARBITRATION

  logic       issue_read;
  logic       issue_write;
  logic       issue_fabric;
  logic       fabric_loaded;
  logic       fabric_fresh;
  logic [1:0] fabric_lane;

  always_comb begin
    issue_read   = !hold && first_pair && !update_restart;
    issue_write  = !hold && write_due;
    issue_fabric = !issue_read && !issue_write && avg_request && !fabric_loaded && !fabric_fresh && !avg_ack;
  end

  // NEW AVERAGE

  // Each lane forms a + (((v*2^8) - a) >>> shift) in 34 bits. The result lies between a and v*2^8, so its
  // low 32 bits are exact.
  logic [127:0] average_word;
  logic [127:0] new_word;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic signed [33:0] target;
      logic signed [33:0] current;
      logic signed [33:0] step;
      logic signed [33:0] sum;
      target  = 34'(signed'({word_values[24*k +: 24], 8'd0}));
      current = 34'(signed'(average_word[32*k +: 32]));
      step    = (target - current) >>> word_shift;
      sum     = current + step;
      new_word[32*k +: 32] = word_restart ? target[31:0] : sum[31:0];
    end
  end

  // MACRO PINS

  logic         macro_enable;
  logic         macro_write;
  logic         macro_read;
  logic [7:0]   macro_address;
  logic [127:0] macro_write_data;
  logic [127:0] macro_read_data;
  logic         address_clk;
  logic         write_data_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_enable <= 1'b0;
      macro_write  <= 1'b0;
      macro_read   <= 1'b0;
    end else begin
      macro_enable <= issue_read || issue_write || issue_fabric;
      macro_write  <= issue_write;
      macro_read   <= issue_read || issue_fabric;
    end
  end

  sme_clock_gate u_gate_address (
    .clk         (clk),
    .enable      (issue_read || issue_write || issue_fabric),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  sme_clock_gate u_gate_write_data (
    .clk         (clk),
    .enable      (issue_write),
    .test_enable (scan_en),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge address_clk) begin
    if (issue_read) begin
      macro_address <= update_bin[9:2];
    end else if (issue_write) begin
      macro_address <= word_index;
    end else begin
      macro_address <= avg_bin[9:2];
    end
  end

  always_ff @(posedge write_data_clk) begin
    macro_write_data <= new_word;
  end

  genvar m;
  generate
    for (m = 0; m < 2; m++) begin : gen_macro
      sme_sram_256x64 u_sram (
        .clk        (clk),
        .enable     (macro_enable),
        .write      (macro_write),
        .read       (macro_read),
        .address    (macro_address),
        .write_data (macro_write_data[64*m +: 64]),
        .write_mask ({64{1'b1}}),
        .read_data  (macro_read_data[64*m +: 64])
      );
    end
  endgenerate

  // READ DATA AND SAVE REGISTERS

  // The data of a pipeline read is taken two moving edges after its issue. If the edge after the read is
  // not that edge, the save register copies the data there, before a fabric read can replace it.
  logic         pipeline_read;
  logic         data_fresh;
  logic         save_valid;
  logic [127:0] save_data;
  logic         take;
  logic         save_clk;
  logic         average_clk;

  always_comb begin
    take = !hold && read_take;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipeline_read <= 1'b0;
      data_fresh    <= 1'b0;
      save_valid    <= 1'b0;
    end else begin
      pipeline_read <= issue_read;
      data_fresh    <= pipeline_read;
      if (take) begin
        save_valid <= 1'b0;
      end else if (data_fresh) begin
        save_valid <= 1'b1;
      end
    end
  end

  sme_clock_gate u_gate_save (
    .clk         (clk),
    .enable      (data_fresh && !take),
    .test_enable (scan_en),
    .gated_clk   (save_clk)
  );

  sme_clock_gate u_gate_average (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (average_clk)
  );

  always_ff @(posedge save_clk) begin
    save_data <= macro_read_data;
  end

  always_ff @(posedge average_clk) begin
    average_word <= save_valid ? save_data : macro_read_data;
  end

  // FABRIC READ
  logic fabric_data_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fabric_loaded <= 1'b0;
      fabric_fresh  <= 1'b0;
      fabric_lane   <= '0;
      avg_ack       <= 1'b0;
    end else begin
      fabric_loaded <= issue_fabric;
      fabric_fresh  <= fabric_loaded;
      avg_ack       <= fabric_fresh;
      if (issue_fabric) begin
        fabric_lane <= avg_bin[1:0];
      end
    end
  end

  sme_clock_gate u_gate_fabric_data (
    .clk         (clk),
    .enable      (fabric_fresh),
    .test_enable (scan_en),
    .gated_clk   (fabric_data_clk)
  );

  always_ff @(posedge fabric_data_clk) begin
    avg_rdata <= macro_read_data[32*fabric_lane +: 32];
  end

  // ASSERTIONS
  // The restart flag changes only when a post pass starts, which never falls between a word's second pair and
  // its write.
  restart_stable_until_write: assert property (@(posedge clk) disable iff (!rst_n || scan_en)
      write_wait || write_due |-> $stable(update_restart))
    else $error("average restart flag changed between a word's second pair and its write");

  // The core's command response samples avg_rdata on the edge after its load, so a load on any other edge would
  // reach no output. The data must still change only with a fabric read.
  fabric_data_with_read: assert property (@(posedge clk) disable iff (!rst_n || scan_en)
      !fabric_fresh |=> $stable(avg_rdata))
    else $error("average fabric read data changed on an edge that takes no fabric read");

endmodule
