// Stall request register and its copies for the west, centre and east regions.
module sme_stall (
  input  logic clk,
  input  logic rst_n,
  input  logic spec_stall,
  input  logic rec_stall,
  output logic stall_request,
  output logic hold_west,
  output logic hold_centre,
  output logic hold_east
);

  // Every copy is loaded from the same register, so all regions hold on the same edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stall_request <= 1'b0;
      hold_west     <= 1'b0;
      hold_centre   <= 1'b0;
      hold_east     <= 1'b0;
    end else begin
      stall_request <= spec_stall | rec_stall;
      hold_west     <= stall_request;
      hold_centre   <= stall_request;
      hold_east     <= stall_request;
    end
  end

endmodule
