// Testbench with faults in the macro models

`timescale 1ns / 1ps

module hge_tb_faults;

  import hge_pkg::*;
  import hge_tb_pkg::*;

  hge_tb bench ();

  // let the bench run its fault cases
  initial begin
    bench.fault_planter = 1'b1;
  end

  // Apply the bench's faults to one macro model on every falling core_clk edge. That edge falls between the model's
  // write at the rising edge and its next read, so a stuck cell reads stuck even right after a write to its word.
  // Forget the aggressor bits whenever the bench changes its list.
  `define HGE_PLANT_FAULTS(MEMORY, MACRO) \
    logic aggressor_before [FAULT_SLOTS]; \
    int version_seen = -1; \
    always @(negedge bench.core_clk) begin \
      fault_t fault; \
      logic aggressor_bit; \
      if (bench.fault_version != version_seen) begin \
        version_seen = bench.fault_version; \
        foreach (aggressor_before[index]) begin \
          aggressor_before[index] = 1'bx; \
        end \
      end \
      for (int index = 0; index < bench.fault_count; index++) begin \
        fault = bench.faults[index]; \
        if (int'(fault.macro) == (MACRO)) begin \
          case (fault.kind) \
            STUCK_AT_0: MEMORY[fault.address][fault.bit_index] = 1'b0; \
            STUCK_AT_1: MEMORY[fault.address][fault.bit_index] = 1'b1; \
            default: begin \
              aggressor_bit = MEMORY[fault.aggressor][fault.bit_index]; \
              if (aggressor_before[index] === 1'b1 && aggressor_bit === 1'b0) begin \
                MEMORY[fault.address][fault.bit_index] = 1'b1; \
              end \
              aggressor_before[index] = aggressor_bit; \
            end \
          endcase \
        end \
      end \
    end

  // table banks, fail bit 8s+b
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_slice0
    `HGE_PLANT_FAULTS(bench.dut.u_slice0.g_bank[bank].sram.macro.memory, bank)
  end

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_slice1
    `HGE_PLANT_FAULTS(bench.dut.u_slice1.g_bank[bank].sram.macro.memory, NUM_BANKS + bank)
  end

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_slice2
    `HGE_PLANT_FAULTS(bench.dut.u_slice2.g_bank[bank].sram.macro.memory, 2 * NUM_BANKS + bank)
  end

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_slice3
    `HGE_PLANT_FAULTS(bench.dut.u_slice3.g_bank[bank].sram.macro.memory, 3 * NUM_BANKS + bank)
  end

  // reorder-buffer macros, fail bit 32+m for macro m, which is macro m mod 2 of slice m/2
  for (genvar macro = 0; macro < 2 * NUM_SLICES; macro++) begin : g_reorder
    `HGE_PLANT_FAULTS(bench.dut.u_reorder.g_ram[macro].u_ram.u_ram.memory, SPEC_FIRST_REORDER_BIT + macro)
  end

  `undef HGE_PLANT_FAULTS

endmodule
