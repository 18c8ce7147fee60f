// Table-load router

module hge_table_router
  import hge_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        ready_rst,
  input  logic                        scan_en,

  input  logic                        tbl_valid,
  output logic                        tbl_ready,
  input  logic [TBL_ADDR_W-1:0]       tbl_addr,
  input  logic [TBL_BEAT_W-1:0]       tbl_data,

  input  logic                        samples_in_flight,
  input  logic                        bist_running,
  output logic                        idle,

  output logic [NUM_SLICES-1:0]       slice_valid,
  output logic [SLICE_TBL_ADDR_W-1:0] slice_addr,
  output logic [TBL_BEAT_W-1:0]       slice_data
);

  localparam int WAIT_W = 4;

  logic                  valid_in;
  logic                  ready_seen;
  logic [TBL_ADDR_W-1:0] addr_in;
  logic [TBL_BEAT_W-1:0] data_in;
  logic                  accept;
  logic [WAIT_W-1:0]     beat_wait;
  logic [1:0]            owner;
  logic                  port_clk;
  logic                  route_clk;

  // Register the port
  // The port registers and the routed beat are clocked only for an offered and an accepted beat.
  hge_clock_gate u_port_gate (
    .clk        (clk),
    .enable     (tbl_valid),
    .test_enable(scan_en),
    .gated_clk  (port_clk)
  );

  always_ff @(posedge port_clk) begin
    addr_in <= tbl_addr;
    data_in <= tbl_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_in <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      valid_in <= tbl_valid;
      ready_seen <= tbl_ready;
    end
  end

  assign accept = valid_in && ready_seen;

  // Route the beat to the slice that owns its level
  // The address keeps {slot, bank field, word} and drops the owner bits, level[1:0], which sit above the bank field.
  assign owner = addr_in[TBL_ADDR_W-3 -: 2];

  hge_clock_gate u_route_gate (
    .clk        (clk),
    .enable     (accept),
    .test_enable(scan_en),
    .gated_clk  (route_clk)
  );

  always_ff @(posedge route_clk) begin
    slice_addr <= {addr_in[TBL_ADDR_W-1 -: 2], addr_in[SLICE_TBL_ADDR_W-3:0]};
    slice_data <= data_in;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slice_valid <= '0;
    end else begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        slice_valid[s] <= accept && (owner == 2'(s));
      end
    end
  end

  // Pace beats while samples are in flight
  // Every cycle with tbl_ready high counts as a beat, so that ready stays low for the
  // 15 cycles after it whether or not the source took it.
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_wait <= '0;
    end else if (tbl_ready) begin
      beat_wait <= WAIT_W'(TBL_BEAT_INTERVAL - 2);
    end else if (beat_wait != '0) begin
      beat_wait <= beat_wait - WAIT_W'(1);
    end
  end

  // ready_rst clears ready an edge before rst reaches the port registers, so that no beat is taken into
  // logic in reset
  always_ff @(posedge clk) begin
    if (ready_rst) begin
      tbl_ready <= 1'b0;
    end else begin
      tbl_ready <= !bist_running && (!samples_in_flight || (beat_wait == '0 && !tbl_ready));
    end
  end

  assign idle = !tbl_ready && beat_wait == '0;

endmodule
