// Core configuration registers

module hge_cfg_regs
  import hge_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               scan_en,

  input  logic                               request,
  input  logic [4:0]                         request_select,
  input  logic                               request_write,
  input  logic [8:0]                         request_wdata,
  output logic                               acknowledge,
  output logic [31:0]                        core_rdata,
  output logic                               core_ready,

  output logic                               cfg_drain_req,
  input  logic                               cfg_drained,
  output logic [NUM_LEVELS*SCALE_W-1:0]      level_scale,
  output logic [NUM_LEVELS-1:0]              level_dense,
  output logic [NUM_LEVELS*HASH_LOG_W-1:0]   level_hash_log,

  input  logic                               mbist_running,
  input  logic                               mbist_done,
  input  logic [MBIST_MACROS-1:0]            mbist_fail
);

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    DRAIN,
    APPLY,
    ACKNOWLEDGE
  } core_state_t;

  core_state_t state;
  core_state_t state_next;

  logic request_sync;
  logic [4:0] select;
  logic write;
  logic [SCALE_W-1:0] wdata_scale;
  logic wdata_dense;
  logic [HASH_LOG_W-1:0] wdata_hash_log;
  logic [3:0] level;
  logic apply;
  logic rdata_load;
  logic [31:0] rdata_next;
  logic payload_load;
  logic payload_clk;
  logic config_clk;
  logic rdata_clk;

  // Synchronize the request from fabric_clk
  hge_sync u_request_sync (
    .clk(clk),
    .rst(rst),
    .d  (request),
    .q  (request_sync)
  );

  // Flag the core as out of reset
  always_ff @(posedge clk) begin
    if (rst) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= 1'b1;
    end
  end

  // Step the handshake, dropping a write whose request falls during the drain
  always_comb begin
    state_next = state;
    unique case (state)
      IDLE: begin
        if (request_sync) begin
          state_next = DECODE;
        end
      end
      DECODE: begin
        state_next = write ? DRAIN : ACKNOWLEDGE;
      end
      DRAIN: begin
        if (!request_sync) begin
          state_next = IDLE;
        end else if (cfg_drained) begin
          state_next = APPLY;
        end
      end
      APPLY: begin
        state_next = ACKNOWLEDGE;
      end
      ACKNOWLEDGE: begin
        if (!request_sync) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      apply <= 1'b0;
      rdata_load <= 1'b0;
      acknowledge <= 1'b0;
      cfg_drain_req <= 1'b0;
    end else begin
      state <= state_next;
      apply <= (state_next == APPLY);
      rdata_load <= (state_next == DECODE);
      acknowledge <= (state_next == ACKNOWLEDGE);
      cfg_drain_req <= (state_next == DRAIN) || (state_next == APPLY);
    end
  end

  // Copy the payload once the request is seen, so that a fabric reset cannot change it under the drain
  // Each group below is clocked only in the cycles that load or reset it, since it holds for long stretches.
  assign payload_load = (state == IDLE) && request_sync;

  hge_clock_gate u_payload_gate (
    .clk        (clk),
    .enable     (rst || payload_load),
    .test_enable(scan_en),
    .gated_clk  (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    if (rst) begin
      select <= '0;
      write <= 1'b0;
      wdata_scale <= '0;
      wdata_dense <= 1'b0;
      wdata_hash_log <= '0;
    end else begin
      select <= request_select;
      write <= request_write;
      wdata_scale <= request_wdata[3:0];
      wdata_dense <= request_wdata[4];
      wdata_hash_log <= request_wdata[8:5];
    end
  end

  // Apply a LEVEL_CFG write in the cycle after the drain, with cfg_drain_req still high. The extra cycle keeps
  // cfg_drained off the enables of all 144 configuration bits.
  assign level = select[3:0];

  hge_clock_gate u_config_gate (
    .clk        (clk),
    .enable     (rst || apply),
    .test_enable(scan_en),
    .gated_clk  (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (rst) begin
      for (int l = 0; l < NUM_LEVELS; l++) begin
        level_scale[l*SCALE_W +: SCALE_W] <= SCALE_W'(l);
        level_dense[l] <= (l < NUM_SLICES);
        level_hash_log[l*HASH_LOG_W +: HASH_LOG_W] <= HASH_LOG_W'(HASH_LOG_MAX);
      end
    end else begin
      for (int l = 0; l < NUM_LEVELS; l++) begin
        if (level == 4'(l)) begin
          level_scale[l*SCALE_W +: SCALE_W] <= wdata_scale;
          level_dense[l] <= wdata_dense;
          level_hash_log[l*HASH_LOG_W +: HASH_LOG_W] <= wdata_hash_log;
        end
      end
    end
  end

  // Select the read data
  always_comb begin
    rdata_next = '0;
    if (select[4]) begin
      for (int l = 0; l < NUM_LEVELS; l++) begin
        if (level == 4'(l)) begin
          rdata_next[3:0] = level_scale[l*SCALE_W +: SCALE_W];
          rdata_next[8] = level_dense[l];
          rdata_next[19:16] = level_hash_log[l*HASH_LOG_W +: HASH_LOG_W];
        end
      end
    end else if (select[1:0] == 2'd0) begin
      rdata_next[0] = mbist_running;
      rdata_next[1] = mbist_done;
    end else if (select[1:0] == 2'd1) begin
      rdata_next = mbist_fail[31:0];
    end else begin
      rdata_next[7:0] = mbist_fail[39:32];
    end
  end

  // Hold the read data through a core reset, because the fabric side can still take it under an acknowledge
  // that the reset has already cleared. It is read only behind that acknowledge.
  hge_clock_gate u_rdata_gate (
    .clk        (clk),
    .enable     (rdata_load),
    .test_enable(scan_en),
    .gated_clk  (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    core_rdata <= rdata_next;
  end

endmodule
