// Table macro model, 256 x 128, with bit 100 of the read data stuck at 0

module fakeram_256x128_stuck (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] memory [256];

  // replace the whole word on a write
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
  end

  // return the old word with bit 100 cleared
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in] & ~(128'd1 << 100);
    end
  end

endmodule
