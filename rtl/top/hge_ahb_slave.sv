// AHB-Lite slave

module hge_ahb_slave
  import hge_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  output logic        request,
  output logic [4:0]  request_select,
  output logic        request_write,
  output logic [8:0]  request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] core_rdata,
  input  logic        core_ready
);

  typedef enum logic [2:0] {
    IDLE,
    CHECK,
    WAIT_ACK_LOW,
    REQUEST,
    ERROR_FIRST,
    ERROR_SECOND
  } slave_state_t;

  slave_state_t state;
  slave_state_t state_next;

  logic ready_q;
  logic error_q;
  logic reset_error_first;
  logic reset_error_second;
  logic acknowledge_sync;
  logic core_ready_sync;

  logic address_phase;
  logic narrow_read;
  logic size_ok;
  logic hit_id;
  logic hit_status;
  logic hit_mbist;
  logic hit_level;
  logic local_read;
  logic core_access;
  logic address_error;
  logic [4:0] select_next;
  logic [31:0] local_rdata;
  logic [3:0] wdata_scale;
  logic wdata_dense;
  logic [3:0] wdata_hash_log;
  logic wdata_error;

  // Synchronize the acknowledge from core_clk. A fabric reset drops the request at once and the core clears
  // the acknowledge within about 5 ns, so a reset of the minimum 20 ns always ends on a low acknowledge.
  hge_sync u_acknowledge_sync (
    .clk(clk),
    .rst(rst),
    .d  (acknowledge),
    .q  (acknowledge_sync)
  );

  // Leave core_ready out of the fabric reset, so that the first access after that reset sees the core's real
  // state. A core reset of the minimum 20 ns keeps core_ready low for eight fabric cycles, more than the
  // synchronizer needs, so a pending request is dropped before the core leaves reset.
  hge_sync u_core_ready_sync (
    .clk(clk),
    .rst(1'b0),
    .d  (core_ready),
    .q  (core_ready_sync)
  );

  // Take byte and aligned halfword reads as word reads
  assign narrow_read = !ahb_hwrite && ((ahb_hsize == 3'd0) || ((ahb_hsize == 3'd1) && !ahb_haddr[0]));

  // Decode the address phase
  assign address_phase = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign size_ok = ((ahb_hsize == 3'd2) && (ahb_haddr[1:0] == 2'b00)) || narrow_read;
  assign hit_id = (ahb_haddr[11:2] == REG_ID[11:2]);
  assign hit_status = (ahb_haddr[11:2] == REG_STATUS[11:2]);
  assign hit_mbist = (ahb_haddr[11:2] == REG_MBIST_STATUS[11:2])
                  || (ahb_haddr[11:2] == REG_MBIST_FAIL0[11:2])
                  || (ahb_haddr[11:2] == REG_MBIST_FAIL1[11:2]);
  assign hit_level = (ahb_haddr[11:6] == REG_LEVEL_CFG[11:6]);
  assign local_read = (hit_id || hit_status) && !ahb_hwrite;
  assign core_access = (hit_mbist && !ahb_hwrite) || hit_level;
  assign address_error = !size_ok || !(local_read || core_access) || (core_access && !core_ready_sync);

  // Name the core register as {level, index}
  assign select_next = {hit_level, ahb_haddr[5:2]};

  assign local_rdata = hit_id ? ID_VALUE : {31'b0, core_ready_sync};

  // Range-check a LEVEL_CFG write in its data phase
  assign wdata_scale = ahb_hwdata[3:0];
  assign wdata_dense = ahb_hwdata[8];
  assign wdata_hash_log = ahb_hwdata[19:16];
  assign wdata_error = (wdata_hash_log < 4'(HASH_LOG_MIN))
                    || (wdata_hash_log > 4'(HASH_LOG_MAX))
                    || (wdata_dense && (wdata_scale > 4'(DENSE_SCALE_MAX)));

  // Step the transfer
  always_comb begin
    state_next = state;
    unique case (state)
      IDLE, ERROR_SECOND: begin
        if (!address_phase) begin
          state_next = IDLE;
        end else if (address_error) begin
          state_next = ERROR_FIRST;
        end else if (local_read) begin
          state_next = IDLE;
        end else if (ahb_hwrite) begin
          state_next = CHECK;
        end else if (acknowledge_sync) begin
          state_next = WAIT_ACK_LOW;
        end else begin
          state_next = REQUEST;
        end
      end
      CHECK: begin
        if (wdata_error || !core_ready_sync) begin
          state_next = ERROR_FIRST;
        end else if (acknowledge_sync) begin
          state_next = WAIT_ACK_LOW;
        end else begin
          state_next = REQUEST;
        end
      end
      WAIT_ACK_LOW: begin
        if (!core_ready_sync) begin
          state_next = ERROR_FIRST;
        end else if (!acknowledge_sync) begin
          state_next = REQUEST;
        end
      end
      REQUEST: begin
        if (acknowledge_sync) begin
          state_next = IDLE;
        end else if (!core_ready_sync) begin
          state_next = ERROR_FIRST;
        end
      end
      ERROR_FIRST: begin
        state_next = ERROR_SECOND;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      ready_q <= 1'b1;
      error_q <= 1'b0;
      request <= 1'b0;
    end else begin
      state <= state_next;
      ready_q <= (state_next == IDLE) || (state_next == ERROR_SECOND);
      error_q <= (state_next == ERROR_FIRST) || (state_next == ERROR_SECOND);
      request <= (state_next == REQUEST);
    end
  end

  // Hold the request payload
  always_ff @(posedge clk) begin
    if (rst) begin
      request_select <= '0;
      request_write <= 1'b0;
      request_wdata <= '0;
    end else begin
      if (((state == IDLE) || (state == ERROR_SECOND)) && address_phase) begin
        request_select <= select_next;
        request_write <= ahb_hwrite;
      end
      if (state == CHECK) begin
        request_wdata <= {wdata_hash_log, wdata_dense, wdata_scale};
      end
    end
  end

  // Load the read data
  always_ff @(posedge clk) begin
    if (rst) begin
      ahb_hrdata <= '0;
    end else if (((state == IDLE) || (state == ERROR_SECOND)) && address_phase && local_read) begin
      ahb_hrdata <= local_rdata;
    end else if ((state == REQUEST) && acknowledge_sync) begin
      ahb_hrdata <= core_rdata;
    end
  end

  // Answer ERROR for an address phase taken in reset, or for a transfer that the reset cuts short. These two
  // flops have no reset of their own and clear themselves, so the response never rests on the slave's reset.
  always_ff @(posedge clk) begin
    reset_error_first <= rst && (address_phase || (!ready_q && !error_q));
    reset_error_second <= reset_error_first || (rst && !ready_q && error_q);
  end

  assign ahb_hreadyout = ready_q && !reset_error_first;
  assign ahb_hresp = error_q || reset_error_first || reset_error_second;

endmodule
