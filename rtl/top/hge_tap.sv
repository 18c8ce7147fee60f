// Test access port

module hge_tap
  import hge_pkg::*;
(
  input  logic                    tck,
  input  logic                    trst_n,
  input  logic                    tms,
  input  logic                    tdi,
  output logic                    tdo,
  input  logic                    mbist_running,
  input  logic                    mbist_done,
  input  logic [MBIST_MACROS-1:0] mbist_fail,
  output logic                    start_request,
  output logic                    scan_ram_bypass
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'hf,
    RUN_TEST_IDLE    = 4'hc,
    SELECT_DR        = 4'h7,
    CAPTURE_DR       = 4'h6,
    SHIFT_DR         = 4'h2,
    EXIT1_DR         = 4'h1,
    PAUSE_DR         = 4'h3,
    EXIT2_DR         = 4'h0,
    UPDATE_DR        = 4'h5,
    SELECT_IR        = 4'h4,
    CAPTURE_IR       = 4'he,
    SHIFT_IR         = 4'ha,
    EXIT1_IR         = 4'h9,
    PAUSE_IR         = 4'hb,
    EXIT2_IR         = 4'h8,
    UPDATE_IR        = 4'hd
  } tap_state_t;

  tap_state_t state;
  tap_state_t state_next;

  logic [IR_W-1:0] ir_shift;
  logic [IR_W-1:0] instruction;
  logic [MBIST_DR_W-1:0] dr_shift;
  logic [MBIST_DR_W-1:0] dr_capture;
  logic running_sync;
  logic done_sync;
  logic [MBIST_MACROS-1:0] fail_taken;
  logic [MBIST_MACROS-1:0] fail_held;
  logic select_idcode;
  logic select_mbist;
  logic select_scan_cfg;
  logic select_one_bit;

  // Step the controller
  always_comb begin
    unique case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // Instruction register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= '0;
      instruction <= IR_IDCODE;
    end else begin
      if (state == CAPTURE_IR) begin
        ir_shift <= 4'b0001;
      end else if (state == SHIFT_IR) begin
        ir_shift <= {tdi, ir_shift[IR_W-1:1]};
      end

      if (state == TEST_LOGIC_RESET) begin
        instruction <= IR_IDCODE;
      end else if (state == UPDATE_IR) begin
        instruction <= ir_shift;
      end
    end
  end

  // Decode the instruction, every unused code selecting BYPASS
  assign select_idcode = (instruction == IR_IDCODE);
  assign select_mbist = (instruction == IR_MBIST);
  assign select_scan_cfg = (instruction == IR_SCAN_CFG);
  assign select_one_bit = !select_idcode && !select_mbist;

  // Synchronize running and done from core_clk, each through two flops. A change passes the second flop by the
  // third rising tck edge after it, so that a capture at the fourth edge or later reads it.
  hge_sync u_running_sync (
    .clk(tck),
    .rst(1'b0),
    .d  (mbist_running),
    .q  (running_sync)
  );

  // The start request clears the done synchronizer at the edge after Update-DR, and Test-Logic-Reset clears it at
  // each edge in that state. The synchronized done is therefore low after every start, also where tck stopped or
  // slowed while the run went on or trst_n cut the start request short, and it rises only with the done of a later
  // core_clk edge. The core clears done within 6 core_clk cycles of the edge that leaves Update-DR, long before the
  // first flop samples done again at the second edge after it. After Test-Logic-Reset the MBIST instruction must be
  // loaded again, which takes more than three tck edges, so the synchronizer has taken done before a capture can come.
  hge_sync u_done_sync (
    .clk(tck),
    .rst(start_request || (state == TEST_LOGIC_RESET)),
    .d  (mbist_done),
    .q  (done_sync)
  );

  // Take the fail bits on every edge while the synchronized done is low, and hold them while it is high, so
  // that a capture pairs done with the fail bits of the run that set it. The core changes the fail bits on the
  // edge that changes done, so the last load is a tck period or more after they settled. Before that the
  // register can change with the bits, and the capture passes it only with done.
  always_ff @(posedge tck) begin
    if (!done_sync) begin
      fail_taken <= mbist_fail;
    end
  end

  assign fail_held = done_sync ? fail_taken : '0;

  // Select the capture value
  always_comb begin
    dr_capture = '0;
    if (select_idcode) begin
      dr_capture[31:0] = IDCODE_VALUE;
    end else if (select_mbist) begin
      dr_capture = {fail_held, done_sync, running_sync};
    end else if (select_scan_cfg) begin
      dr_capture[0] = scan_ram_bypass;
    end
  end

  // Data registers, sharing one shift path that tdi enters at the selected length
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      dr_shift <= dr_capture;
    end else if (state == SHIFT_DR) begin
      dr_shift <= {tdi, dr_shift[MBIST_DR_W-1:1]};
      if (select_idcode) begin
        dr_shift[31] <= tdi;
      end
      if (select_one_bit) begin
        dr_shift[0] <= tdi;
      end
    end
  end

  // Update the MBIST start and the scan configuration. The start is a level for one tck cycle, not a toggle,
  // because trst_n clearing a toggle would look like a start on core_clk.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      start_request <= 1'b0;
      scan_ram_bypass <= 1'b0;
    end else begin
      start_request <= (state == UPDATE_DR) && select_mbist && dr_shift[0];

      if (state == TEST_LOGIC_RESET) begin
        scan_ram_bypass <= 1'b0;
      end else if ((state == UPDATE_DR) && select_scan_cfg) begin
        scan_ram_bypass <= dr_shift[0];
      end
    end
  end

  // Drive tdo on the falling edge, low outside the shift states
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
