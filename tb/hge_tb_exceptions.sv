// Timing exception assertions

`timescale 1ns / 1ps

module hge_tb_exceptions #(
  parameter int  CHAINS              = 76,
  parameter bit  RESETS              = 1'b1,
  parameter bit  BYPASS              = 1'b0,
  parameter real CORE_PERIOD_NS      = 0.909,
  parameter real FABRIC_PERIOD_NS    = 2.5,
  parameter int  SCAN_CYCLES         = 10,
  parameter int  CORE_RESET_CYCLES   = 10,
  parameter int  FABRIC_RESET_CYCLES = 4
) (
  input logic              core_clk,
  input logic              fabric_clk,
  input logic              core_rst_n,
  input logic              fabric_rst_n,
  input logic              scan_en,
  input logic              scan_mode,
  input logic [CHAINS-1:0] scan_in,
  input logic [CHAINS-1:0] scan_out,
  input logic              core_rst,
  input logic              smp_valid,
  input logic              res_valid,
  input logic              scan_ram_bypass
);

  // Each window is the multicycle path's setup count in periods of the constrained clock, not of the bench's clock.
  // A change is counted from the last rising edge before it, which launched it.
  localparam real SCAN_WINDOW_NS         = SCAN_CYCLES * CORE_PERIOD_NS;
  localparam real CORE_RESET_WINDOW_NS   = CORE_RESET_CYCLES * CORE_PERIOD_NS;
  localparam real FABRIC_RESET_WINDOW_NS = FABRIC_RESET_CYCLES * FABRIC_PERIOD_NS;
  localparam real TOLERANCE_NS           = 0.001;
  localparam real LONG_AGO_NS            = -1.0e9;

  // scan data, taken by the chain heads and by the tester at edges with scan_en high
  realtime core_edge = LONG_AGO_NS;
  bit core_started = 1'b0;
  logic [CHAINS-1:0] scan_in_seen;
  logic [CHAINS-1:0] scan_out_seen;
  realtime scan_in_launch [CHAINS];
  realtime scan_out_launch [CHAINS];
  int scan_edges = 0;
  int scan_in_misses = 0;
  int scan_out_misses = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in_launch[chain] = LONG_AGO_NS;
      scan_out_launch[chain] = LONG_AGO_NS;
    end
  end

  always @(posedge core_clk) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (core_started && scan_in[chain] !== scan_in_seen[chain]) begin
        scan_in_launch[chain] = core_edge;
      end
      if (core_started && scan_out[chain] !== scan_out_seen[chain]) begin
        scan_out_launch[chain] = core_edge;
      end
    end
    scan_in_seen = scan_in;
    scan_out_seen = scan_out;

    if (scan_en === 1'b1) begin
      scan_edges++;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in_held : assert ($realtime - scan_in_launch[chain] >= SCAN_WINDOW_NS - TOLERANCE_NS)
          else begin
            scan_in_misses++;
            $error("EXCEPTIONS %m: scan_in[%0d] taken at %0.3f ns, %0.3f ns after its launching edge, under %0.1f ns",
                   chain, $realtime, $realtime - scan_in_launch[chain], SCAN_WINDOW_NS);
          end
        scan_out_held : assert ($realtime - scan_out_launch[chain] >= SCAN_WINDOW_NS - TOLERANCE_NS)
          else begin
            scan_out_misses++;
            $error("EXCEPTIONS %m: scan_out[%0d] taken at %0.3f ns, %0.3f ns after its launching edge, under %0.1f ns",
                   chain, $realtime, $realtime - scan_out_launch[chain], SCAN_WINDOW_NS);
          end
      end
    end
    core_edge = $realtime;
    core_started = 1'b1;
  end

  // resets in scan_mode, taken by the last stages of the reset synchronizers
  int core_reset_edges = 0;
  int fabric_reset_edges = 0;
  int core_reset_misses = 0;
  int fabric_reset_misses = 0;

  if (RESETS) begin : g_resets
    logic core_reset_seen;
    logic fabric_reset_seen;
    realtime core_reset_launch = LONG_AGO_NS;
    realtime fabric_reset_launch = LONG_AGO_NS;
    realtime reset_core_edge = LONG_AGO_NS;
    realtime fabric_edge = LONG_AGO_NS;
    bit reset_core_started = 1'b0;
    bit fabric_started = 1'b0;

    // Keep this block's own edge time, because the scan block updates its own at the same edge.
    always @(posedge core_clk) begin
      if (reset_core_started && core_rst_n !== core_reset_seen) begin
        core_reset_launch = reset_core_edge;
      end
      core_reset_seen = core_rst_n;
      if (scan_mode === 1'b1) begin
        core_reset_edges++;
        core_reset_held : assert ($realtime - core_reset_launch >= CORE_RESET_WINDOW_NS - TOLERANCE_NS)
          else begin
            core_reset_misses++;
            $error("EXCEPTIONS %m: core_rst_n taken in scan_mode at %0.3f ns, %0.3f ns after its launching edge, under %0.1f ns",
                   $realtime, $realtime - core_reset_launch, CORE_RESET_WINDOW_NS);
          end
      end
      reset_core_edge = $realtime;
      reset_core_started = 1'b1;
    end

    always @(posedge fabric_clk) begin
      if (fabric_started && fabric_rst_n !== fabric_reset_seen) begin
        fabric_reset_launch = fabric_edge;
      end
      fabric_reset_seen = fabric_rst_n;
      if (scan_mode === 1'b1) begin
        fabric_reset_edges++;
        fabric_reset_held : assert ($realtime - fabric_reset_launch >= FABRIC_RESET_WINDOW_NS - TOLERANCE_NS)
          else begin
            fabric_reset_misses++;
            $error("EXCEPTIONS %m: fabric_rst_n taken in scan_mode at %0.3f ns, %0.3f ns after its launching edge, under %0.1f ns",
                   $realtime, $realtime - fabric_reset_launch, FABRIC_RESET_WINDOW_NS);
          end
      end
      fabric_edge = $realtime;
      fabric_started = 1'b1;
    end
  end

  // RAM bypass of a slice, which its SDC holds by case analysis
  int bypass_changes = 0;
  int bypass_misses = 0;

  if (BYPASS) begin : g_bypass
    logic bypass_seen;
    int in_flight = 0;
    bit bypass_started = 1'b0;

    // A sample needs several cycles to reach the read-data multiplexers, so a change is safe while the slice
    // holds no sample, whatever it accepts at the same edge.
    always @(posedge core_clk) begin
      if (bypass_started && scan_mode === 1'b1 && scan_ram_bypass !== bypass_seen) begin
        bypass_changes++;
        bypass_held : assert (in_flight == 0)
          else begin
            bypass_misses++;
            $error("EXCEPTIONS %m: scan_ram_bypass changed in scan_mode at %0.3f ns with %0d samples in the slice",
                   $realtime, in_flight);
          end
      end
      bypass_seen = scan_ram_bypass;
      bypass_started = 1'b1;
      if (core_rst === 1'b1) begin
        in_flight = 0;
      end else begin
        in_flight += int'(smp_valid === 1'b1) - int'(res_valid === 1'b1);
      end
    end
  end

  // Print how often each assertion was checked, so that a run which never reached a mode shows it.
  final begin
    $display("EXCEPTIONS %m: scan ports checked at %0d core_clk edges with scan_en high (%0d scan_in and %0d scan_out misses)",
             scan_edges, scan_in_misses, scan_out_misses);
    if (RESETS) begin
      $display("EXCEPTIONS %m: resets checked at %0d core_clk and %0d fabric_clk edges in scan_mode (%0d and %0d misses)",
               core_reset_edges, fabric_reset_edges, core_reset_misses, fabric_reset_misses);
    end
    if (BYPASS) begin
      $display("EXCEPTIONS %m: RAM bypass checked at %0d changes in scan_mode (%0d misses)", bypass_changes,
               bypass_misses);
    end
  end

endmodule
