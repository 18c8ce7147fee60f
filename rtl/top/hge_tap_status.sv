// MBIST status for the TAP, on core_clk

module hge_tap_status
  import hge_pkg::*;
(
  input  logic                    clk,
  input  logic                    poll,
  input  logic                    mbist_running,
  input  logic                    mbist_done,
  input  logic [MBIST_MACROS-1:0] mbist_fail,
  output logic                    reply,
  output logic [MBIST_DR_W-1:0]   status
);

  logic poll_sync;

  // Bring the TAP's poll to core_clk. No flop of this handshake has a reset: a core reset that changed the
  // copy or the reply while the TAP takes the copy could tear it. They follow the poll from its first change.
  hge_sync u_poll_sync (
    .clk(clk),
    .rst(1'b0),
    .d  (poll),
    .q  (poll_sync)
  );

  // Answer each change of the poll. Copy running, done and the fail bits together at the edge that returns the
  // poll as the reply, so that the copy is the status of one edge. It then holds until the poll changes again,
  // which the TAP does only after it has taken the copy.
  always_ff @(posedge clk) begin
    reply <= poll_sync;
    if (poll_sync != reply) begin
      status <= {mbist_fail, mbist_done, mbist_running};
    end
  end

endmodule
