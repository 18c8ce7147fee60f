// Test access port

module hge_tap
  import hge_pkg::*;
(
  input  logic                    tck,
  input  logic                    trst_n,
  input  logic                    tms,
  input  logic                    tdi,
  output logic                    tdo,
  output logic                    status_poll,
  input  logic                    status_reply,
  input  logic [MBIST_DR_W-1:0]   status_copy,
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
  logic reply_sync;
  logic status_ready;
  logic [MBIST_DR_W-1:0] status_taken;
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

  // Take the MBIST status from core_clk by a poll and reply handshake. A change of the poll asks the core for a
  // copy of running, done and the fail bits, made at one core_clk edge, and the reply returns the poll's value at
  // that edge. Once the reply has passed the synchronizer, the copy has been held for a tck period or more, and the
  // TAP takes it and changes the poll again at the same edge, so the core holds the copy until after it is taken.
  // A capture therefore reads the three together as they stood at one edge, whatever tck did since the start.
  // trst_n clears the poll and sets the synchronizer, so that the TAP takes no copy in the first two tck cycles
  // after the reset, by which time the core has answered any change of the poll that the reset made.
  hge_sync_set u_reply_sync (
    .clk  (tck),
    .set_n(trst_n),
    .d    (status_reply),
    .q    (reply_sync)
  );

  assign status_ready = (reply_sync == status_poll);

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      status_poll <= 1'b0;
    end else if (status_ready) begin
      status_poll <= !status_poll;
    end
  end

  always_ff @(posedge tck) begin
    if (status_ready) begin
      status_taken <= status_copy;
    end
  end

  // Select the capture value
  always_comb begin
    dr_capture = '0;
    if (select_idcode) begin
      dr_capture[31:0] = IDCODE_VALUE;
    end else if (select_mbist) begin
      dr_capture = status_taken;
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
