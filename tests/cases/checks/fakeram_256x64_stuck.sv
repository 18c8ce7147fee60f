// Table macro model with bit 5 of the read data stuck at 0

module fakeram_256x64_stuck (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [256];

  // replace the whole word on a write
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
  end

  // return the old word with bit 5 cleared
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in] & ~64'h20;
    end
  end

endmodule
