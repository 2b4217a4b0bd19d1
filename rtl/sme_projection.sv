// Projection memory: three 256x64 macros as one 192-bit word, with the pager's write buffer.
module sme_projection (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hold,
  input  logic         scan_en,

  input  logic         page_write,
  input  logic [7:0]   page_write_address,
  input  logic [191:0] page_write_data,

  input  logic         page_read,
  input  logic [7:0]   page_read_address,
  output logic [191:0] page_read_data
);

  // WRITE BUFFER

  logic         buffer_valid;
  logic [7:0]   buffer_address;
  logic [191:0] buffer_data;

  logic issue_read;
  logic issue_write;
  logic buffer_clk;

  always_comb begin
    issue_read  = !hold && page_read;
    issue_write = !hold && !page_read && (buffer_valid || page_write);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_valid <= 1'b0;
    end else if (!hold) begin
      if (page_read) begin
        buffer_valid <= buffer_valid || page_write;
      end else begin
        buffer_valid <= buffer_valid && page_write;
      end
    end
  end

  sme_clock_gate u_gate_buffer (
    .clk         (clk),
    .enable      (!hold && page_write && (page_read || buffer_valid)),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    buffer_address <= page_write_address;
    buffer_data    <= page_write_data;
  end

  // MACRO PINS

  // Pipeline accesses are loaded on moving edges only and run on the following edge, which may be held.
  logic         macro_enable;
  logic         macro_write;
  logic         macro_read;
  logic [7:0]   macro_address;
  logic [191:0] macro_write_data;
  logic [191:0] macro_read_data;
  logic         address_clk;
  logic         write_data_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_enable <= 1'b0;
      macro_write  <= 1'b0;
      macro_read   <= 1'b0;
    end else begin
      macro_enable <= issue_read || issue_write;
      macro_write  <= issue_write;
      macro_read   <= issue_read;
    end
  end

  sme_clock_gate u_gate_address (
    .clk         (clk),
    .enable      (issue_read || issue_write),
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
      macro_address <= page_read_address;
    end else begin
      macro_address <= buffer_valid ? buffer_address : page_write_address;
    end
  end

  always_ff @(posedge write_data_clk) begin
    macro_write_data <= buffer_valid ? buffer_data : page_write_data;
  end

  genvar m;
  generate
    for (m = 0; m < 3; m++) begin : gen_macro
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

  // READ DATA REGISTER

  // A read loaded on moving edge m is taken on moving edge m+2. Its data reaches the macro outputs on the
  // edge after m and stays there through any hold, because only a read changes them and the next read is
  // loaded no earlier than m+2. A save register is therefore not needed here.
  logic read_wait;
  logic read_take;
  logic read_data_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_wait <= 1'b0;
      read_take <= 1'b0;
    end else if (!hold) begin
      read_wait <= page_read;
      read_take <= read_wait;
    end
  end

  sme_clock_gate u_gate_read_data (
    .clk         (clk),
    .enable      (!hold && read_take),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    page_read_data <= macro_read_data;
  end

endmodule
