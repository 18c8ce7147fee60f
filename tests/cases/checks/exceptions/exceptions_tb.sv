// Exception assertions on good and bad port activity

`timescale 1ns / 1ps

module exceptions_tb;

  localparam int CHAINS = 2;

  // core_clk period of the functional modes, defined by the run
  localparam real CORE_PERIOD_NS = `HGE_CORE_PERIOD_NS;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic fabric_rst_n = 1'b1;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out = '0;
  logic core_rst = 1'b0;
  logic smp_valid = 1'b0;
  logic res_valid = 1'b0;
  logic scan_ram_bypass = 1'b0;
  string name;

  hge_tb_exceptions #(
    .CHAINS(CHAINS),
    .RESETS(1'b1),
    .BYPASS(1'b1),
    .CORE_PERIOD_NS(CORE_PERIOD_NS)
  ) exceptions (.*);

  // one core_clk cycle of the given period, low phase first. The high phase takes an odd picosecond, because two
  // halves of 454.5 ps would each round up and stretch 0.909 ns to 0.910 ns.
  task automatic core_cycle(real period_ns);
    real low_ns = $floor(period_ns * 500.0) / 1000.0;
    #(low_ns) core_clk = 1'b1;
    #(period_ns - low_ns) core_clk = 1'b0;
  endtask

  task automatic fabric_cycle(real period_ns);
    #(period_ns / 2.0) fabric_clk = 1'b1;
    #(period_ns / 2.0) fabric_clk = 1'b0;
  endtask

  // shift at 100 MHz, scan_out moving just after the falling edge and scan_in in the low phase
  task automatic shift_cycles(int count);
    repeat (count) begin
      #0.2 scan_out = ~scan_out;
      #0.8 scan_in = ~scan_in;
      #4.0 core_clk = 1'b1;
      #5.0 core_clk = 1'b0;
    end
  endtask

  initial begin
    if (!$value$plusargs("case=%s", name)) begin
      name = "good";
    end
    $display("case %s at core_clk %0.3f ns", name, CORE_PERIOD_NS);
    if (name == "core_reset_fast") begin
      core_rst_n = 1'b0;
    end
    repeat (4) core_cycle(10.0);

    case (name)
      // Functional traffic at the core period with scan_en low, a shift, then scan_mode with steady resets
      "good": begin
        repeat (20) begin
          scan_out = ~scan_out;
          core_cycle(CORE_PERIOD_NS);
        end
        scan_mode = 1'b1;
        repeat (2) core_cycle(10.0);
        scan_en = 1'b1;
        shift_cycles(20);
        scan_en = 1'b0;
        repeat (20) core_cycle(CORE_PERIOD_NS);
        repeat (8) fabric_cycle(2.5);
        smp_valid = 1'b1;
        core_cycle(CORE_PERIOD_NS);
        smp_valid = 1'b0;
        repeat (20) core_cycle(CORE_PERIOD_NS);
        res_valid = 1'b1;
        core_cycle(CORE_PERIOD_NS);
        res_valid = 1'b0;
        scan_ram_bypass = 1'b1;
        repeat (4) core_cycle(CORE_PERIOD_NS);
      end

      // Shift at the core period, so scan_in is taken one cycle after it moved
      "scan_in_fast": begin
        scan_mode = 1'b1;
        scan_en = 1'b1;
        repeat (4) begin
          #0.2 scan_in = ~scan_in;
          core_cycle(CORE_PERIOD_NS);
        end
      end

      // Unload strobe one core cycle after the capture pulse that changed scan_out
      "scan_out_fast": begin
        scan_mode = 1'b1;
        core_cycle(CORE_PERIOD_NS);
        #0.2 scan_out = ~scan_out;
        scan_en = 1'b1;
        core_cycle(CORE_PERIOD_NS);
      end

      // core_rst_n released in scan_mode just before three capture pulses
      "core_reset_fast": begin
        scan_mode = 1'b1;
        repeat (12) core_cycle(CORE_PERIOD_NS);
        #0.2 core_rst_n = 1'b1;
        repeat (3) core_cycle(CORE_PERIOD_NS);
      end

      // fabric_rst_n released in scan_mode one fabric_clk cycle before an edge
      "fabric_reset_fast": begin
        scan_mode = 1'b1;
        repeat (6) fabric_cycle(2.5);
        #0.2 fabric_rst_n = 1'b0;
        repeat (2) fabric_cycle(2.5);
      end

      // RAM bypass switched in scan_mode while a sample is in the slice
      "bypass_in_flight": begin
        scan_mode = 1'b1;
        smp_valid = 1'b1;
        core_cycle(CORE_PERIOD_NS);
        smp_valid = 1'b0;
        repeat (4) core_cycle(CORE_PERIOD_NS);
        scan_ram_bypass = 1'b1;
        repeat (4) core_cycle(CORE_PERIOD_NS);
      end

      default: $fatal(1, "no case %s", name);
    endcase
    $display("case %s done", name);
    $finish;
  end

endmodule
