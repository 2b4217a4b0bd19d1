// Calibration memory with its read-data and save registers and the fabric access slots.
module sme_calib (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         cal_read,
  input  logic [9:0]   cal_read_column,
  input  logic         cal_read_next,
  input  logic         cal_consume,
  output logic [255:0] cal_word,

  input  logic         fab_request,
  input  logic         fab_write,
  input  logic [14:2]  fab_address,
  input  logic [31:0]  fab_wdata,
  input  logic [3:0]   fab_byte_enable,
  output logic         fab_ack,
  output logic [31:0]  fab_rdata
);

  logic [3:0][63:0] macro_data;
  logic             macro_enable;
  logic             macro_write;
  logic             macro_read;
  logic [9:0]       macro_address;
  logic [3:0][63:0] macro_mask;
  logic [63:0]      byte_mask;

  logic             fabric_go;
  logic             fabric_busy;
  logic             fabric_write;      // drives A_WEN while rst_n is high
  logic             fabric_read;       // drives A_REN with cal_read
  logic             fabric_done;
  logic             fabric_capture;
  logic             request_clk;
  logic [9:0]       fabric_column;
  logic [2:0]       fabric_row;
  logic [31:0]      fabric_wdata;
  logic [3:0]       fabric_byte_enable;
  logic             fabric_data_clk;
  logic [3:0][31:0] fabric_read_data;

  logic             data_fresh;        // the macros show the result of the last pipeline read
  logic             save_load;
  logic             save_valid;
  logic             save_clk;
  logic [255:0]     save_data;
  logic             read_clk;
  logic [255:0]     read_data;

  // FABRIC SLOT
  // A fabric access takes an edge with no pipeline read, whatever the hold, so a stall never blocks the fabric.
  assign fabric_go = fab_request & ~fabric_busy & ~cal_read_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fabric_write <= 1'b0;
      fabric_read  <= 1'b0;
    end else begin
      fabric_write <= fabric_go & fab_write;
      fabric_read  <= fabric_go & ~fab_write;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fabric_busy    <= 1'b0;
      fabric_done    <= 1'b0;
      fabric_capture <= 1'b0;
      fab_ack        <= 1'b0;
    end else begin
      fabric_busy    <= (fabric_busy | fabric_go) & ~fab_ack;
      fabric_done    <= fabric_write | fabric_read;
      fabric_capture <= fabric_read;
      fab_ack        <= fabric_done;
    end
  end

  sme_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (fabric_go),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  // No reset, so a core reset never moves the address or data of a write in flight
  always_ff @(posedge request_clk) begin
    fabric_column      <= fab_address[14:5];
    fabric_row         <= fab_address[4:2];
    fabric_wdata       <= fab_wdata;
    fabric_byte_enable <= fab_byte_enable;
  end

  // MACROS
  // A core reset in the setup window of the edge that starts a fabric access can cut the request clock gate and
  // still leave fabric_write set, with a mixed address. The write is therefore qualified with the reset level,
  // which is low on the next edge because every reset lasts its minimum length. Reads are left unqualified, so a
  // reset never cuts a pipeline read.
  assign macro_write   = fabric_write & rst_n;
  assign macro_enable  = cal_read | fabric_read | macro_write;
  assign macro_read    = cal_read | fabric_read;
  assign macro_address = cal_read ? cal_read_column : fabric_column;

  for (genvar b = 0; b < 4; b++) begin : gen_byte_mask
    assign byte_mask[8*b +: 8]      = {8{fabric_byte_enable[b] & ~fabric_row[0]}};
    assign byte_mask[32 + 8*b +: 8] = {8{fabric_byte_enable[b] & fabric_row[0]}};
  end

  for (genvar m = 0; m < 4; m++) begin : gen_macro
    assign macro_mask[m] = (fabric_row[2:1] == 2'(m)) ? byte_mask : 64'd0;

    sme_sram_1024x64 u_sram (
      .clk        (clk),
      .enable     (macro_enable),
      .write      (macro_write),
      .read       (macro_read),
      .address    (macro_address),
      .write_data ({fabric_wdata, fabric_wdata}),
      .write_mask (macro_mask[m]),
      .read_data  (macro_data[m])
    );
  end

  // FABRIC READ DATA
  // One register per macro keeps a single 2:1 mux between the macro outputs and the flops.
  sme_clock_gate u_fabric_data_gate (
    .clk         (clk),
    .enable      (fabric_capture),
    .test_enable (scan_en),
    .gated_clk   (fabric_data_clk)
  );

  for (genvar m = 0; m < 4; m++) begin : gen_fabric_data
    always_ff @(posedge fabric_data_clk) begin
      fabric_read_data[m] <= fabric_row[0] ? macro_data[m][63:32] : macro_data[m][31:0];
    end
  end

  assign fab_rdata = fabric_read_data[fabric_row[2:1]];

  // SAVE REGISTER
  // A pipeline read not consumed on the next edge is saved there, so the macros are free until the column arrives.
  assign save_load = data_fresh & ~cal_consume;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_fresh <= 1'b0;
      save_valid <= 1'b0;
    end else begin
      data_fresh <= cal_read;
      if (cal_consume) begin
        save_valid <= 1'b0;
      end else if (save_load) begin
        save_valid <= 1'b1;
      end
    end
  end

  sme_clock_gate u_save_gate (
    .clk         (clk),
    .enable      (save_load),
    .test_enable (scan_en),
    .gated_clk   (save_clk)
  );

  always_ff @(posedge save_clk) begin
    save_data <= macro_data;
  end

  // READ-DATA REGISTER
  sme_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (cal_consume),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= save_valid ? save_data : macro_data;
  end

  assign cal_word = read_data;

endmodule
