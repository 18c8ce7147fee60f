// Exception assertions on good and bad port activity

`timescale 1ns / 1ps

module exceptions_tb;

  localparam int CHAINS = 2;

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

  hge_tb_exceptions #(.CHAINS(CHAINS), .RESETS(1'b1), .BYPASS(1'b1)) exceptions (.*);

  // one core_clk cycle of the given period, rising at its middle
  task automatic core_cycle(real period_ns);
    #(period_ns / 2.0) core_clk = 1'b1;
    #(period_ns / 2.0) core_clk = 1'b0;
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
    $display("case %s", name);
    if (name == "core_reset_fast") begin
      core_rst_n = 1'b0;
    end
    repeat (4) core_cycle(10.0);

    case (name)
      // Functional traffic at 1 GHz with scan_en low, a shift, then scan_mode with steady resets
      "good": begin
        repeat (20) begin
          scan_out = ~scan_out;
          core_cycle(1.0);
        end
        scan_mode = 1'b1;
        repeat (2) core_cycle(10.0);
        scan_en = 1'b1;
        shift_cycles(20);
        scan_en = 1'b0;
        repeat (20) core_cycle(1.0);
        repeat (8) fabric_cycle(2.5);
        smp_valid = 1'b1;
        core_cycle(1.0);
        smp_valid = 1'b0;
        repeat (20) core_cycle(1.0);
        res_valid = 1'b1;
        core_cycle(1.0);
        res_valid = 1'b0;
        scan_ram_bypass = 1'b1;
        repeat (4) core_cycle(1.0);
      end

      // Shift at 1 GHz, so scan_in is taken one cycle after it moved
      "scan_in_fast": begin
        scan_mode = 1'b1;
        scan_en = 1'b1;
        repeat (4) begin
          #0.2 scan_in = ~scan_in;
          core_cycle(1.0);
        end
      end

      // Unload strobe one 1 GHz cycle after the capture pulse that changed scan_out
      "scan_out_fast": begin
        scan_mode = 1'b1;
        core_cycle(1.0);
        #0.2 scan_out = ~scan_out;
        scan_en = 1'b1;
        core_cycle(1.0);
      end

      // core_rst_n released in scan_mode just before three capture pulses
      "core_reset_fast": begin
        scan_mode = 1'b1;
        repeat (12) core_cycle(1.0);
        #0.2 core_rst_n = 1'b1;
        repeat (3) core_cycle(1.0);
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
        core_cycle(1.0);
        smp_valid = 1'b0;
        repeat (4) core_cycle(1.0);
        scan_ram_bypass = 1'b1;
        repeat (4) core_cycle(1.0);
      end

      default: $fatal(1, "no case %s", name);
    endcase
    $display("case %s done", name);
    $finish;
  end

endmodule
