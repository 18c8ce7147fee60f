// Reset synchronizer

module hge_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst
);

  logic stage;

  // Take assertion through both stages as well, because no ASAP7 scan flop has an asynchronous reset.
  // Feed the port to the last stage in scan_mode, so that the tester drives the reset as a synchronous input.
  always_ff @(posedge clk) begin
    stage <= !rst_n_in;
    rst <= scan_mode ? !rst_n_in : stage;
  end

endmodule
