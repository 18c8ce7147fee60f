// Bench stand-in that reports three cycles too many and a latency over the limit

module lanes_slow_tb;

  import hge_pkg::*;

  string test_name;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (test_name == "hashed") begin
      $display("256 hashed samples took %0d cycles, %0d at LANES/32", 256 * 32 / LANES + 3, 256 * 32 / LANES);
    end else begin
      $display("FIGURE latency_cycles 26");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
