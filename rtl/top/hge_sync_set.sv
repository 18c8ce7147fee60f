// Two-flop synchronizer that an asynchronous reset sets

module hge_sync_set (
  input  logic clk,
  input  logic set_n,
  input  logic d,
  output logic q
);

  logic stage;

  always_ff @(posedge clk or negedge set_n) begin
    if (!set_n) begin
      stage <= 1'b1;
      q <= 1'b1;
    end else begin
      stage <= d;
      q <= stage;
    end
  end

endmodule
