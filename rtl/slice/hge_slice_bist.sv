// Slice March C- engine

module hge_slice_bist
  import hge_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic                                   scan_en,
  input  logic                                   bist_start,
  input  logic [NUM_BANKS-1:0][TABLE_WORD_W-1:0] read_data,
  output logic [NUM_BANKS-1:0]                   bist_enable,
  output logic [NUM_BANKS-1:0]                   bist_ce,
  output logic [NUM_BANKS-1:0]                   bist_we,
  output logic [NUM_BANKS-1:0][TABLE_ADDR_W-1:0] bist_addr,
  output logic [NUM_BANKS-1:0]                   bist_background,
  output logic                                   bist_done,
  output logic [NUM_BANKS-1:0]                   bist_fail
);

  localparam int GROUPS = 8;
  localparam int GROUP_W = TABLE_WORD_W / GROUPS;

  logic                              start;
  logic                              running;
  logic                              draining;
  logic [1:0]                        drain_count;
  logic [2:0]                        element;
  logic                              phase;
  logic [TABLE_ADDR_W-1:0]           address;
  logic                              read_op;
  logic                              write_op;
  logic                              descending;
  logic                              paired;
  logic                              step;
  logic                              last_address;
  logic                              port_read;
  logic                              port_expect;
  logic                              read_pending;
  logic                              read_expect;
  logic                              compare_valid;
  logic [NUM_BANKS-1:0][GROUPS-1:0]  mismatch;
  logic                              data_clk;
  logic                              fail_clk;

  // decode the March C- element
  // Writes use bit 0 of the element number as the background, and reads expect its complement.
  assign paired = element >= 3'd1 && element <= 3'd4;
  assign descending = element == 3'd3 || element == 3'd4;
  assign read_op = running && !draining && (element == 3'd5 || (paired && !phase));
  assign write_op = running && !draining && (element == 3'd0 || (paired && phase));
  assign step = read_op || write_op;
  assign last_address = descending ? address == '0 : address == '1;

  // drive each bank from its own port register
  always_ff @(posedge clk) begin
    if (rst) begin
      bist_enable <= '0;
      bist_ce <= '0;
      bist_we <= '0;
      port_read <= 1'b0;
    end else begin
      bist_enable <= {NUM_BANKS{running}};
      bist_ce <= {NUM_BANKS{step}};
      bist_we <= {NUM_BANKS{write_op}};
      port_read <= read_op;
    end
  end

  // Clock the address, background and compare registers only while the engine runs
  // Every read is compared within the three drain cycles that follow the last step, so running covers it.
  hge_clock_gate data_gate (
    .clk        (clk),
    .enable     (running),
    .test_enable(scan_en),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk) begin
    bist_addr <= {NUM_BANKS{address}};
    bist_background <= {NUM_BANKS{element[0]}};
    port_expect <= !element[0];
  end

  // register the start pulse
  always_ff @(posedge clk) begin
    if (rst) begin
      start <= 1'b0;
    end else begin
      start <= bist_start;
    end
  end

  // walk the elements and addresses
  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      draining <= 1'b0;
      drain_count <= '0;
      element <= '0;
      phase <= 1'b0;
      address <= '0;
      bist_done <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      draining <= 1'b0;
      element <= '0;
      phase <= 1'b0;
      address <= '0;
      bist_done <= 1'b0;
    end else if (draining) begin
      if (drain_count == '0) begin
        running <= 1'b0;
        draining <= 1'b0;
        bist_done <= 1'b1;
      end else begin
        drain_count <= drain_count - 1'b1;
      end
    end else if (step) begin
      if (paired) begin
        phase <= !phase;
      end
      if (!paired || phase) begin
        if (last_address) begin
          if (element == 3'd5) begin
            draining <= 1'b1;
            drain_count <= 2'd3;
          end else begin
            element <= element + 1'b1;
            address <= (element == 3'd2 || element == 3'd3) ? '1 : '0;
          end
        end else if (descending) begin
          address <= address - 1'b1;
        end else begin
          address <= address + 1'b1;
        end
      end
    end
  end

  // compare reads in two steps, tapping the banks directly
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      compare_valid <= 1'b0;
    end else begin
      read_pending <= port_read;
      compare_valid <= read_pending;
    end
  end

  always_ff @(posedge data_clk) begin
    read_expect <= port_expect;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      for (int group = 0; group < GROUPS; group++) begin
        mismatch[bank][group] <= |(read_data[bank][GROUP_W*group +: GROUP_W] ^ {GROUP_W{read_expect}});
      end
    end
  end

  // hold a failing bank until the next start
  hge_clock_gate fail_gate (
    .clk        (clk),
    .enable     (rst || start || compare_valid),
    .test_enable(scan_en),
    .gated_clk  (fail_clk)
  );

  always_ff @(posedge fail_clk) begin
    if (rst || start) begin
      bist_fail <= '0;
    end else if (compare_valid) begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        if (mismatch[bank] != '0) begin
          bist_fail[bank] <= 1'b1;
        end
      end
    end
  end

endmodule
