--- a/tb/README.rst
+++ b/tb/README.rst
@@ -16,6 +16,11 @@
 follow the formulas of the interface page. Samples that come from the case files also
 carry the vector of the Python reference model, and the two must agree exactly.
 
+The narrow run drives AHB transfers back to back, each address phase in the data phase of
+the one before, as an AHB-Lite master does. The response of each transfer is predicted
+from the register map and the shadow at the edge that takes its address phase, so a read
+behind a LEVEL_CFG write expects the written value.
+
 Where the specification leaves an order free, the bench accepts each allowed outcome:
 
 * A corner read of a sample accepted before a table beat may return the old or the new
@@ -56,10 +61,16 @@
        fills and the credit count alone keeps it from overflowing, and beats and samples
        in the same cycle
    * - ``+test=config``
-     - register map, every ERROR case, transfers not meant for the slave, the LEVEL_CFG
+     - register map, byte and halfword reads of ID, every ERROR case, transfers not meant
+       for the slave, the LEVEL_CFG
        range checks (s = 0, 3, 4, 15 with dense set, t = 0 to 12) with read-back, a
        LEVEL_CFG write during a table load, and configuration writes against samples in
        flight
+   * - ``+test=narrow``
+     - byte and halfword reads of every register at every offset, the ERROR cases of size
+       and alignment with read-back, narrow reads in a core reset, just after a fabric
+       reset, while another slave holds ``ahb_hready`` low, behind LEVEL_CFG writes that
+       drain samples and back to back with word transfers, and both identifiers
    * - ``+test=tap``
      - IDCODE after ``trst_n``, Capture-IR, BYPASS and the unused codes, SCAN_CFG,
        scans that stop in Pause-DR and Pause-IR or leave Capture-DR and Capture-IR at once,
@@ -86,10 +97,13 @@
        after the reset ends, then each reset and all three together for 20 ns in every
        fabric cycle from 10 before a LEVEL_CFG write or read to its end
 
-The sign-off run list in ``design.json`` and ``designs/hge_slice.json`` holds these twelve
-runs. The fault runs of ``+test=faults`` are not in it, because they reach into the macro
-models (see "Fault runs"). The times come from the bench check of the slice's sign-off run
-in the run record "Bench and mutants of the slice", which builds the bench in Verilator.
+The sign-off run list of revision 2 in ``eco/design.json`` holds these twelve runs. It has
+``+test=narrow +seed=11`` in place of the second config run of release 1.1
+(``+test=config +seed=11``), whose deterministic part repeats ``+test=config +seed=6`` and
+whose random configuration writes in traffic the narrow run also makes. The fault runs of
+``+test=faults`` are not in the list, because they reach into the macro models (see "Fault
+runs"). The times come from the bench check of revision 2's sign-off configuration, which
+builds the bench in Verilator.
 
 .. list-table::
    :header-rows: 1
@@ -99,43 +113,43 @@
      - wall time
    * - ``+test=workload``
      - 11 us
-     - 0.33 s
+     - 0.72 s
    * - ``+test=hashed +seed=2``
      - 6 us
-     - 0.26 s
+     - 0.63 s
    * - ``+test=stalls +seed=3``
      - 11 us
-     - 0.43 s
+     - 0.78 s
    * - ``+test=stalls +seed=4``
      - 11 us
-     - 0.52 s
+     - 0.77 s
    * - ``+test=tables +seed=5``
      - 19 us
-     - 0.60 s
+     - 1.28 s
    * - ``+test=config +seed=6``
      - 27 us
-     - 0.54 s
+     - 1.25 s
    * - ``+test=tap +seed=7``
      - 22 us
-     - 0.47 s
+     - 1.14 s
    * - ``+test=mbist +seed=8``
      - 50 us
-     - 1.79 s
+     - 2.01 s
    * - ``+test=resets +seed=9``
      - 33 us
-     - 0.82 s
+     - 1.29 s
    * - ``+test=tables +seed=10``
      - 19 us
-     - 0.50 s
-   * - ``+test=config +seed=11``
-     - 27 us
-     - 0.84 s
+     - 0.89 s
+   * - ``+test=narrow +seed=11``
+     - 29 us
+     - 1.00 s
    * - ``+test=resets +seed=12``
      - 33 us
-     - 0.96 s
+     - 1.17 s
 
-The twelve runs took 8.1 s together, against the 40 s that sign-off allows. Wall
-times vary by about a third with the load of the machine.
+The twelve runs took 12.9 s together, against the 40 s that sign-off allows. Wall
+times vary with the load of the machine, which was high during these runs.
 
 Every run starts with core_rst_n, fabric_rst_n and trst_n asserted from time 0 for
 60 ns, with core_clk, fabric_clk and TCK running, so that the TAP sees three TCK edges
@@ -179,6 +193,9 @@
   after the reset began, in which case it holds the written value.
 * Up to 3 vectors may wait past the reorder buffer, in the output register and skid
   buffer, so at most 67 samples are in flight.
+* A transfer whose address phase comes 8 or more fabric cycles (20 ns, the minimum reset
+  length) after ``fabric_rst_n`` rises must be served normally. One that comes earlier may
+  get the two-cycle ERROR response.
 * A write cut by a fabric reset may take effect when it is answered ERROR, as the
   interface page allows. A write answered OKAY must have taken effect. A write answered
   ERROR whose address phase came after the fabric reset began must not.
@@ -416,6 +433,10 @@
 is caught by the run with the RAM bypass in scan_mode. No run fails on the RTL, so the
 bench lists no miss against the specification.
 
+The mutant check of revision 2, with ``+test=narrow +seed=11`` in the list, drew the same
+mutants at the top and left the same survivors, 26 of 30 and 18 of 20 control mutants
+caught.
+
 Running it
 ----------
 
--- a/tb/hge_tb.sv
+++ b/tb/hge_tb.sv
@@ -293,6 +293,12 @@
   real ahb_address_ns = 0.0;
   real ahb_done_ns = 0.0;
   real reset_pulse_ns = 0.0;
+  bit core_ready_now = 1'b1;
+  logic [1:0] mbist_status_now = '0;
+  logic [SPEC_MBIST_MACROS-1:0] mbist_fail_now = '0;
+  int narrow_reads = 0;
+  string response_log = "";
+  int errors_checked = 0;
   bit hold_feat_valid = 1'b0;
   logic [VECTOR_W-1:0] hold_feat_data = '0;
   logic [15:0] hold_feat_tag = '0;
@@ -596,6 +602,8 @@
       cfg_now = cfgs_at_reset();
       cfg_next = cfg_now;
       mbist_busy = 1'b0;
+      mbist_status_now = '0;
+      mbist_fail_now = '0;
       hold_feat_valid = 1'b0;
     end
 
@@ -923,6 +931,188 @@
     end
   endtask
 
+  // expected value of a register, whatever the byte offset
+  function automatic logic [31:0] register_word(logic [11:0] address);
+    logic [11:0] word = {address[11:2], 2'b00};
+    case (word)
+      SPEC_REG_ID: return SPEC_ID;
+      SPEC_REG_STATUS: return {31'd0, core_ready_now};
+      SPEC_REG_MBIST_STATUS: return {30'd0, mbist_status_now};
+      SPEC_REG_MBIST_FAIL0: return mbist_fail_now[31:0];
+      SPEC_REG_MBIST_FAIL1: return {24'd0, mbist_fail_now[39:32]};
+      default: return cfg_word(cfg_now[(word - SPEC_REG_LEVEL_CFG) >> 2]);
+    endcase
+  endfunction
+
+  function automatic bit expect_error(ahb_request_t request);
+    if (!shape_allowed(request.write, request.address, request.size) || !register_mapped(request.address)) begin
+      return 1'b1;
+    end
+    if (register_in_core(request.address) && !core_ready_now) begin
+      return 1'b1;
+    end
+    if (request.write) begin
+      return !register_writable(request.address) || !cfg_allowed(request.data);
+    end
+    return 1'b0;
+  endfunction
+
+  function automatic ahb_request_t ahb_request(bit write, logic [11:0] address, logic [2:0] size, logic [31:0] data = '0);
+    return ahb_request_t'{1'b1, 2'b10, write, address, size, data, 4'd0, 1'b0};
+  endfunction
+
+  // byte reads at offsets 0 to 3, then halfword reads at 0 and 2
+  function automatic ahb_request_t narrow_read(logic [11:0] word, int form);
+    if (form < 4) begin
+      return ahb_request(1'b0, word + 12'(form), 3'd0);
+    end
+    return ahb_request(1'b0, word + 12'(2 * (form - 4)), 3'd1);
+  endfunction
+
+  function automatic ahb_request_t random_narrow_read(logic [11:0] word);
+    return narrow_read(word, random_below(6));
+  endfunction
+
+  function automatic ahb_request_t other_slave_transfer(int waits);
+    return ahb_request_t'{1'b0, 2'b10, 1'(random32()), 12'(random32()), 3'(random_below(3)), random32(), 4'(waits), 1'b0};
+  endfunction
+
+  function automatic ahb_request_t idle_transfer();
+    return ahb_request_t'{1'b1, 2'b00, 1'(random32()), 12'(random32()), 3'(random_below(3)), random32(), 4'd0, 1'b0};
+  endfunction
+
+  task automatic drive_address(bit valid, ahb_request_t request);
+    ahb_hsel = valid && request.select;
+    ahb_htrans = valid ? request.trans : 2'b00;
+    ahb_haddr = request.address;
+    ahb_hwrite = request.write;
+    ahb_hsize = request.size;
+  endtask
+
+  // judge a data phase that ends at this edge and apply its effect to the shadow
+  function automatic void judge_response(ahb_request_t request, bit predicted_error, logic [31:0] predicted_word,
+                                         bit error_first, int waited);
+    bit error = ahb_hresp === 1'b1;
+    if (request.select && request.trans[1]) begin
+      response_log = {response_log, error ? "E" : "O"};
+    end
+    if (!request.select || !request.trans[1]) begin
+      if (error || waited > 0) begin
+        fail($sformatf("slave answered %s with %0d wait states to a transfer that was not for it", error ? "ERROR" : "OKAY",
+                       waited));
+      end
+      return;
+    end
+    if (error && !error_first) begin
+      fail($sformatf("ERROR response to the %s did not take two cycles", access_text(request)));
+    end else if (!error && error_first) begin
+      fail($sformatf("OKAY to the %s after a first ERROR cycle", access_text(request)));
+    end
+    if (error != predicted_error && !(error && request.error_allowed)) begin
+      fail($sformatf("%s answered %s", access_text(request), error ? "ERROR" : "OKAY"));
+    end else if (!error && !request.write && ahb_hrdata !== predicted_word) begin
+      fail($sformatf("%s gave %h, expected %h", access_text(request), ahb_hrdata, predicted_word));
+    end else if (!error && !request.write && request.size != 3'd2) begin
+      narrow_reads++;
+    end else if (error) begin
+      errors_checked++;
+    end
+    if (request.write && !error && !predicted_error) begin
+      cfg_now = cfg_next;
+    end
+    cfg_window = 1'b0;
+  endfunction
+
+  // Run transfers back to back, each address phase in the data phase of the one before. After the first cycle of an
+  // ERROR response the next transfer may be cancelled to IDLE and sent again, as AHB-Lite allows.
+  task automatic ahb_pipeline(ahb_request_t requests[$], bit cancel_after_error = 1'b0);
+    ahb_request_t address_request;
+    ahb_request_t data_request;
+    bit address_valid;
+    bit data_valid = 1'b0;
+    bit predicted_error = 1'b0;
+    logic [31:0] predicted_word = '0;
+    bit error_first = 1'b0;
+    int waited = 0;
+    int other_left = 0;
+    address_valid = requests.size() > 0;
+    if (address_valid) begin
+      address_request = requests.pop_front();
+    end
+    @(negedge fabric_clk);
+    drive_address(address_valid, address_request);
+    while (address_valid || data_valid) begin
+      @(posedge fabric_clk);
+      if (ahb_hready === 1'b1) begin
+        if (data_valid) begin
+          judge_response(data_request, predicted_error, predicted_word, error_first, waited);
+        end
+
+        // take the address phase on the bus
+        data_valid = address_valid;
+        data_request = address_request;
+        error_first = 1'b0;
+        waited = 0;
+        if (data_valid) begin
+          ahb_address_ns = $realtime;
+          predicted_error = expect_error(data_request);
+          predicted_word = register_word(data_request.address);
+          if (data_request.select && data_request.trans[1] && data_request.write && !predicted_error) begin
+            cfg_next = cfg_now;
+            cfg_next[(data_request.address - SPEC_REG_LEVEL_CFG) >> 2] = cfg_from_word(data_request.data);
+            beats_in_window = 0;
+            cfg_window = 1'b1;
+          end
+        end
+        address_valid = requests.size() > 0;
+        if (address_valid) begin
+          address_request = requests.pop_front();
+        end
+        @(negedge fabric_clk);
+        drive_address(address_valid, address_request);
+        ahb_hwdata = data_valid && data_request.write ? data_request.data : random32();
+        other_left = data_valid && !data_request.select && data_request.trans[1] ? int'(data_request.other_waits) : 0;
+        other_slave_waits = other_left > 0;
+      end else if (data_valid && !data_request.select) begin
+        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
+          fail("slave drove a wait state or ERROR in the data phase of another slave");
+        end
+        other_left--;
+        @(negedge fabric_clk);
+        other_slave_waits = other_left > 0;
+      end else if (data_valid) begin
+        if (error_first) begin
+          fail($sformatf("ERROR response to the %s held for more than its first cycle", access_text(data_request)));
+        end
+        error_first = ahb_hresp === 1'b1;
+        waited++;
+        if (waited >= AHB_TIMEOUT) begin
+          fail($sformatf("%s hung", access_text(data_request)));
+          break;
+        end
+        if (error_first && cancel_after_error && address_valid && address_request.select && chance(50)) begin
+          requests.push_front(address_request);
+          address_request = idle_transfer();
+          @(negedge fabric_clk);
+          drive_address(1'b1, address_request);
+        end
+      end else begin
+        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
+          fail("slave drove a wait state or ERROR while another slave held ahb_hready low");
+        end
+        waited++;
+        if (waited >= AHB_TIMEOUT) begin
+          fail("ahb_hready stayed low");
+          break;
+        end
+      end
+    end
+    ahb_done_ns = $realtime;
+    @(negedge fabric_clk);
+    drive_address(1'b0, address_request);
+    other_slave_waits = 1'b0;
+  endtask
+
   // write LEVEL_CFG and follow it in the shadow
   task automatic write_level(int level, logic [31:0] word, output bit error);
     logic [31:0] read_data;
@@ -1340,7 +1530,9 @@
           fail($sformatf("write with hsize %0d answered OKAY", size));
         end
         ahb_transfer(1'b0, SPEC_REG_ID, '0, 3'(size), error, read_data);
-        if (!error) begin
+        if (size < 2 && (error || read_data !== SPEC_ID)) begin
+          fail($sformatf("read of ID with hsize %0d answered %s with %h", size, error ? "ERROR" : "OKAY", read_data));
+        end else if (size > 2 && !error) begin
           fail($sformatf("read with hsize %0d answered OKAY", size));
         end
       end
@@ -1415,6 +1607,375 @@
     $display("%0d vectors checked", vectors_checked);
   endtask
 
+  // registers of the map in order, LEVEL_CFG last
+  localparam int MAP_REGISTERS = 5 + NUM_LEVELS;
+
+  // The interface gives no settling time after fabric_rst_n, so ERROR is allowed for one minimum reset length.
+  localparam int FABRIC_SETTLE_CYCLES = 8;
+
+  // A core register access must lie inside a core reset by more than four fabric cycles to be sure of ERROR.
+  localparam int CORE_READY_MARGIN = 10;
+
+  typedef ahb_request_t ahb_queue_t[$];
+
+  function automatic logic [11:0] map_word(int index);
+    logic [11:0] fixed [5] = '{SPEC_REG_ID, SPEC_REG_STATUS, SPEC_REG_MBIST_STATUS, SPEC_REG_MBIST_FAIL0, SPEC_REG_MBIST_FAIL1};
+    return index < 5 ? fixed[index] : SPEC_REG_LEVEL_CFG + 12'(4 * (index - 5));
+  endfunction
+
+  function automatic ahb_queue_t map_reads(int first);
+    ahb_queue_t requests;
+    for (int index = first; index < MAP_REGISTERS; index++) begin
+      for (int form = 0; form < 6; form++) begin
+        requests.push_back(narrow_read(map_word(index), form));
+      end
+    end
+    return requests;
+  endfunction
+
+  function automatic logic [31:0] random_level_word();
+    level_cfg_t cfg;
+    cfg.dense = chance(40);
+    cfg.scale = cfg.dense ? 4'(random_below(4)) : 4'(random_below(16));
+    cfg.hash_log = 4'(SPEC_HASH_LOG_MIN + random_below(SPEC_HASH_LOG_MAX - SPEC_HASH_LOG_MIN + 1));
+    return cfg_word(cfg) | (chance(30) ? random32() & 32'hFFF0_FEF0 : 32'd0);
+  endfunction
+
+  function automatic ahb_request_t level_write(int level, logic [31:0] word);
+    return ahb_request(1'b1, SPEC_REG_LEVEL_CFG + 12'(4 * level), 3'd2, word);
+  endfunction
+
+  // one transfer of the random mix, OKAY and ERROR cases together
+  function automatic ahb_request_t random_transfer();
+    int pick = random_below(100);
+    logic [11:0] word = map_word(random_below(MAP_REGISTERS));
+    logic [31:0] data;
+    if (pick < 35) begin
+      return random_narrow_read(word);
+    end else if (pick < 50) begin
+      return ahb_request(1'b0, word, 3'd2);
+    end else if (pick < 65) begin
+      return level_write(random_below(NUM_LEVELS), random_level_word());
+    end else if (pick < 70) begin
+      data = random_level_word();
+      data[19:16] = chance(50) ? 4'(random_below(SPEC_HASH_LOG_MIN)) : 4'(SPEC_HASH_LOG_MAX + 1 + random_below(4));
+      return level_write(random_below(NUM_LEVELS), data);
+    end else if (pick < 75) begin
+      return ahb_request(1'b1, word + 12'(random_below(4)), chance(50) ? 3'd0 : 3'd1, random_level_word());
+    end else if (pick < 85) begin
+      if (chance(50)) begin
+        return ahb_request(1'b0, word + 12'(1 + random_below(3)), 3'd2);
+      end
+      return ahb_request(1'b0, word + 12'(random_below(4)), 3'(3 + random_below(5)));
+    end else if (pick < 90) begin
+      return random_narrow_read(chance(50) ? 12'h008 + 12'(4 * random_below(2)) : SPEC_REG_LEVEL_CFG + 12'(4 * NUM_LEVELS));
+    end else if (pick < 95) begin
+      return other_slave_transfer(random_below(4));
+    end
+    return idle_transfer();
+  endfunction
+
+  task automatic wait_in_flight(int count);
+    int waited = 0;
+    while (in_flight.size() < count && waited < 2000) begin
+      @(posedge core_clk);
+      waited++;
+    end
+  endtask
+
+  // Poll MBIST_STATUS with narrow reads until done, which must follow running with nothing else between. After a few
+  // ERROR responses the word polls of wait_mbist_done take over, so that the rest of the run still has its tables.
+  task automatic wait_mbist_narrow();
+    bit error;
+    logic [31:0] read_data;
+    ahb_request_t request;
+    real done_ns;
+    int polls = 0;
+    int running_polls = 0;
+    int refused = 0;
+    do begin
+      repeat (20) begin
+        @(posedge fabric_clk);
+      end
+      request = random_narrow_read(SPEC_REG_MBIST_STATUS);
+      ahb_transfer(1'b0, request.address, '0, request.size, error, read_data);
+      polls++;
+      if (error || (read_data !== 32'd1 && read_data !== 32'd2)) begin
+        fail($sformatf("%s during a run answered %s with %h", access_text(request), error ? "ERROR" : "OKAY", read_data));
+        refused++;
+      end else if (read_data == 32'd1) begin
+        running_polls++;
+      end
+      narrow_reads += !error;
+    end while (read_data !== 32'd2 && polls < 4000 && refused < 4);
+    $display("MBIST_STATUS read %0d times with narrow reads, %0d of them while running", polls, running_polls);
+    if (running_polls == 0) begin
+      fail("no narrow read of MBIST_STATUS saw the run");
+    end
+    if (refused > 0 || polls >= 4000) begin
+      wait_mbist_done(done_ns);
+    end else begin
+      clear_tables();
+      mbist_busy = 1'b0;
+    end
+  endtask
+
+  // narrow reads of revision 2 and the hazards around them
+  task automatic test_narrow();
+    ahb_queue_t requests;
+    logic [63:0] out;
+    logic [SPEC_IR_W-1:0] captured;
+    logic [31:0] word;
+    logic [31:0] read_data;
+    logic bit_out;
+    bit error;
+    string first_responses;
+    int level;
+    int polls;
+    int in_flight_at_write;
+    real start_ns;
+    start_up();
+    tck_enable = 1'b1;
+
+    $display("identifiers through the TAP and AHB");
+    tap_idle(2);
+    tap_data(32, '0, out);
+    if (out[31:0] !== SPEC_IDCODE) begin
+      fail($sformatf("IDCODE read %h after trst_n, expected %h", out[31:0], SPEC_IDCODE));
+    end
+    requests = {ahb_request(1'b0, SPEC_REG_ID, 3'd2)};
+    for (int form = 0; form < 6; form++) begin
+      requests.push_back(narrow_read(SPEC_REG_ID, form));
+    end
+    ahb_pipeline(requests);
+
+    // Release the reset just after an edge, so that delay 0 puts the address phase on the first edge after it.
+    $display("narrow reads from the first fabric cycle after fabric_rst_n");
+    first_responses = "";
+    for (int delay = 0; delay <= FABRIC_SETTLE_CYCLES; delay++) begin
+      @(posedge fabric_clk);
+      fabric_rst_n = 1'b0;
+      #(RESET_NS - 1.0);
+      @(posedge fabric_clk);
+      #0.3;
+      fabric_rst_n = 1'b1;
+      repeat (delay) begin
+        @(posedge fabric_clk);
+      end
+      requests = {random_narrow_read(map_word(random_below(MAP_REGISTERS))), ahb_request(1'b0, SPEC_REG_STATUS, 3'd2),
+                  random_narrow_read(map_word(5 + random_below(NUM_LEVELS)))};
+      foreach (requests[index]) begin
+        requests[index].error_allowed = delay < FABRIC_SETTLE_CYCLES;
+      end
+      response_log = "";
+      ahb_pipeline(requests);
+      first_responses = {first_responses, response_log.substr(0, 0)};
+    end
+    $display("first narrow read 0 to %0d cycles after fabric_rst_n rose: %s", FABRIC_SETTLE_CYCLES, first_responses);
+
+    $display("narrow reads of the register map at reset values");
+    ahb_pipeline(map_reads(0));
+
+    $display("narrow reads of new LEVEL_CFG values");
+    for (level = 0; level < NUM_LEVELS; level++) begin
+      write_level(level, random_level_word(), error);
+    end
+    ahb_pipeline(map_reads(5));
+
+    // Offer a legal value that differs from the register, so that only the size or the offset can make it ERROR.
+    $display("narrow and misaligned writes");
+    for (int round = 0; round < 2; round++) begin
+      level = random_below(NUM_LEVELS);
+      word = cfg_word(cfg_now[level]);
+      word[19:16] = word[19:16] == 4'(SPEC_HASH_LOG_MAX) ? word[19:16] - 4'd1 : word[19:16] + 4'd1;
+      requests = {};
+      for (int size = 0; size < 8; size++) begin
+        for (int offset = 0; offset < 4; offset++) begin
+          if (size != 2 || offset != 0) begin
+            requests.push_back(ahb_request(1'b1, SPEC_REG_LEVEL_CFG + 12'(4 * level + offset), 3'(size), word));
+          end
+        end
+      end
+      requests.push_back(ahb_request(1'b0, SPEC_REG_LEVEL_CFG + 12'(4 * level), 3'd2));
+      requests.push_back(random_narrow_read(SPEC_REG_LEVEL_CFG + 12'(4 * level)));
+      requests.push_back(level_write(level, word));
+      requests.push_back(random_narrow_read(SPEC_REG_LEVEL_CFG + 12'(4 * level)));
+      ahb_pipeline(requests, 1'b1);
+    end
+    requests = {};
+    for (int index = 0; index < 5; index++) begin
+      for (int size = 0; size < 2; size++) begin
+        requests.push_back(ahb_request(1'b1, map_word(index) + 12'(random_below(4)), 3'(size), 32'hFFFF_FFFF));
+      end
+      requests.push_back(random_narrow_read(map_word(index)));
+    end
+    ahb_pipeline(requests, 1'b1);
+
+    $display("misaligned reads, hsize above 2 and unmapped addresses");
+    requests = {};
+    for (int index = 0; index < MAP_REGISTERS; index++) begin
+      requests.push_back(ahb_request(1'b0, map_word(index) + 12'd1, 3'd1));
+      requests.push_back(ahb_request(1'b0, map_word(index) + 12'd3, 3'd1));
+      for (int offset = 1; offset < 4; offset++) begin
+        requests.push_back(ahb_request(1'b0, map_word(index) + 12'(offset), 3'd2));
+      end
+      for (int size = 3; size < 8; size++) begin
+        requests.push_back(ahb_request(1'b0, map_word(index) + 12'(random_below(4)), 3'(size)));
+      end
+      requests.push_back(random_narrow_read(map_word(index)));
+    end
+    for (int index = 0; index < 8; index++) begin
+      requests.push_back(ahb_request(1'b0, 12'h008 + 12'(index), 3'd0));
+    end
+    requests.push_back(ahb_request(1'b0, 12'h01C, 3'd1));
+    requests.push_back(ahb_request(1'b0, 12'h0FF, 3'd0));
+    requests.push_back(ahb_request(1'b0, 12'h0FE, 3'd1));
+    requests.push_back(ahb_request(1'b0, SPEC_REG_LEVEL_CFG + 12'(4 * NUM_LEVELS), 3'd0));
+    requests.push_back(ahb_request(1'b0, SPEC_REG_LEVEL_CFG + 12'(4 * NUM_LEVELS + 2), 3'd1));
+    requests.push_back(ahb_request(1'b0, 12'h800, 3'd0));
+    requests.push_back(ahb_request(1'b0, 12'hFFF, 3'd0));
+    requests.push_back(random_narrow_read(SPEC_REG_ID));
+    ahb_pipeline(requests, 1'b1);
+
+    // Hold ahb_hready low from the cycle before the first address phase, so that it waits on the bus for hold edges.
+    $display("ahb_hready held low by another slave around narrow reads");
+    for (int hold = 1; hold <= 4; hold++) begin
+      requests = {random_narrow_read(map_word(random_below(MAP_REGISTERS))), ahb_request(1'b0, map_word(random_below(MAP_REGISTERS)), 3'd2),
+                  random_narrow_read(map_word(5 + random_below(NUM_LEVELS)))};
+      @(negedge fabric_clk);
+      other_slave_waits = 1'b1;
+      fork
+        ahb_pipeline(requests);
+        begin
+          @(negedge fabric_clk);
+          repeat (hold) begin
+            @(posedge fabric_clk);
+          end
+          @(negedge fabric_clk);
+          other_slave_waits = 1'b0;
+        end
+      join
+    end
+    for (int round = 0; round < 6; round++) begin
+      level = random_below(NUM_LEVELS);
+      requests = {other_slave_transfer(1 + random_below(3)), random_narrow_read(map_word(random_below(MAP_REGISTERS))),
+                  other_slave_transfer(random_below(4)), random_narrow_read(map_word(2 + random_below(MAP_REGISTERS - 2))),
+                  level_write(level, random_level_word()), other_slave_transfer(1 + random_below(3)),
+                  random_narrow_read(SPEC_REG_LEVEL_CFG + 12'(4 * level)), other_slave_transfer(1),
+                  ahb_request(1'b1, SPEC_REG_LEVEL_CFG + 12'(4 * level), 3'd0, random_level_word()),
+                  random_narrow_read(SPEC_REG_LEVEL_CFG + 12'(4 * level))};
+      ahb_pipeline(requests, 1'b1);
+    end
+
+    // A LEVEL_CFG write holds its data phase until the slices drain, with the next address phase waiting behind it.
+    $display("narrow reads behind LEVEL_CFG writes that drain samples in flight");
+    load_tables();
+    sample_rate = 100;
+    feat_rate = 60;
+    beat_rate = 30;
+    for (int round = 0; round < 6; round++) begin
+      queue_random_samples(80);
+      queue_random_beats(10);
+      wait_in_flight(4);
+      wait_cycles(random_below(20));
+      in_flight_at_write = in_flight.size();
+      level = random_below(NUM_LEVELS);
+      requests = {level_write(level, random_level_word()), random_narrow_read(SPEC_REG_LEVEL_CFG + 12'(4 * level)),
+                  random_narrow_read(SPEC_REG_MBIST_STATUS), random_narrow_read(map_word(5 + random_below(NUM_LEVELS))),
+                  ahb_request(1'b0, SPEC_REG_LEVEL_CFG + 12'(4 * level), 3'd2), random_narrow_read(SPEC_REG_ID)};
+      start_ns = $realtime;
+      response_log = "";
+      ahb_pipeline(requests);
+      $display("LEVEL_CFG[%0d] write with %0d samples in flight, responses %s in %0.1f ns", level, in_flight_at_write,
+               response_log, $realtime - start_ns);
+      if (in_flight_at_write == 0) begin
+        fail("no sample was in flight at a LEVEL_CFG write");
+      end
+    end
+    stop_beats();
+    wait_drained();
+
+    $display("narrow reads back to back with word reads and writes in traffic");
+    feat_rate = 70;
+    beat_rate = 50;
+    for (int round = 0; round < 3; round++) begin
+      queue_random_samples(60);
+      queue_random_beats(10);
+      wait_cycles(random_below(40));
+      requests = {};
+      repeat (40) begin
+        requests.push_back(random_transfer());
+      end
+      ahb_pipeline(requests, 1'b1);
+    end
+    stop_beats();
+    wait_drained();
+    feat_rate = 100;
+
+    // In bypass every macro fails, so the fail registers read all ones in every byte lane.
+    $display("MBIST in RAM bypass, MBIST_STATUS polled with narrow reads");
+    tap_instruction(SPEC_IR_SCAN_CFG, captured);
+    tap_data(1, 64'd1, out);
+    set_scan_mode(1'b1);
+    start_mbist();
+    wait_mbist_narrow();
+    mbist_status_now = 2'b10;
+    mbist_fail_now = '1;
+    ahb_pipeline(map_reads(0));
+    expect_mbist('1 ^ 42'b01, "after a run in RAM bypass");
+    tap_instruction(SPEC_IR_SCAN_CFG, captured);
+    tap_data(1, 64'd0, out);
+    set_scan_mode(1'b0);
+
+    $display("narrow reads of core registers while core_ready is low");
+    @(negedge core_clk);
+    core_rst_n = 1'b0;
+    repeat (CORE_READY_MARGIN) begin
+      @(posedge fabric_clk);
+    end
+    core_ready_now = 1'b0;
+    requests = {};
+    for (int index = 0; index < MAP_REGISTERS; index++) begin
+      requests.push_back(random_narrow_read(map_word(index)));
+      requests.push_back(random_narrow_read(map_word(index)));
+    end
+    ahb_pipeline(requests);
+    repeat (CORE_READY_MARGIN) begin
+      @(posedge fabric_clk);
+    end
+    @(negedge core_clk);
+    core_rst_n = 1'b1;
+
+    // STATUS may read 0 until core_ready has crossed, and then 1 for good.
+    polls = 0;
+    do begin
+      ahb_transfer(1'b0, SPEC_REG_STATUS + 12'(random_below(4)), '0, 3'd0, error, read_data);
+      polls++;
+      if (error || read_data > 32'd1) begin
+        fail($sformatf("byte read of STATUS after the core reset answered %s with %h", error ? "ERROR" : "OKAY", read_data));
+      end
+    end while (read_data !== 32'd1 && polls < 40);
+    $display("core_ready read 1 after %0d byte reads of STATUS", polls);
+    core_ready_now = 1'b1;
+    ahb_pipeline(map_reads(0));
+
+    $display("identifiers after trst_n");
+    @(negedge tck);
+    pulse_resets(1'b0, 1'b0, 1'b1);
+    tap_clock(1'b0, 1'b0, bit_out);
+    tap_data(32, '0, out);
+    if (out[31:0] !== SPEC_IDCODE) begin
+      fail($sformatf("IDCODE read %h after trst_n, expected %h", out[31:0], SPEC_IDCODE));
+    end
+    requests = {ahb_request(1'b0, SPEC_REG_ID, 3'd2)};
+    for (int form = 0; form < 6; form++) begin
+      requests.push_back(narrow_read(SPEC_REG_ID, form));
+    end
+    ahb_pipeline(requests);
+    $display("%0d narrow reads and %0d ERROR responses checked, %0d vectors checked", narrow_reads, errors_checked,
+             vectors_checked);
+  endtask
+
   // switch scan_mode between samples
   task automatic set_scan_mode(logic value);
     wait_drained();
@@ -2324,6 +2885,7 @@
       "stalls": test_stalls();
       "tables": test_tables();
       "config": test_config();
+      "narrow": test_narrow();
       "tap": test_tap();
       "mbist": test_mbist();
       "faults": test_faults();
--- a/tb/hge_tb_pkg.sv
+++ b/tb/hge_tb_pkg.sv
@@ -5,8 +5,8 @@
   import hge_pkg::*;
 
   // values from the interface specification, kept apart from the RTL package
-  localparam logic [31:0] SPEC_ID = 32'h4847_0001;
-  localparam logic [31:0] SPEC_IDCODE = 32'h1484_7001;
+  localparam logic [31:0] SPEC_ID = 32'h4847_0002;
+  localparam logic [31:0] SPEC_IDCODE = 32'h2484_7001;
   localparam int SPEC_IR_W = 4;
   localparam logic [3:0] SPEC_IR_IDCODE = 4'b0001;
   localparam logic [3:0] SPEC_IR_MBIST = 4'b1000;
@@ -74,6 +74,19 @@
     logic [63:0] new_word;
   } table_write_t;
 
+  // One AHB-Lite transfer. A transfer with select low goes to another slave, which holds ahb_hready low for
+  // other_waits cycles of its data phase.
+  typedef struct packed {
+    logic select;
+    logic [1:0] trans;
+    logic write;
+    logic [11:0] address;
+    logic [2:0] size;
+    logic [31:0] data;
+    logic [3:0] other_waits;
+    logic error_allowed;
+  } ahb_request_t;
+
   // Faults planted into the macro models. A coupled cell is set to 1 when the same bit of its aggressor word falls.
   typedef enum logic [1:0] {
     STUCK_AT_0,
@@ -150,6 +163,55 @@
     return !(cfg.dense && int'(cfg.scale) > SPEC_DENSE_SCALE_MAX);
   endfunction
 
+  // register map and transfer shapes
+  function automatic bit register_mapped(logic [11:0] address);
+    logic [11:0] word = {address[11:2], 2'b00};
+    if (word == SPEC_REG_ID || word == SPEC_REG_STATUS || word == SPEC_REG_MBIST_STATUS) begin
+      return 1'b1;
+    end
+    if (word == SPEC_REG_MBIST_FAIL0 || word == SPEC_REG_MBIST_FAIL1) begin
+      return 1'b1;
+    end
+    return word >= SPEC_REG_LEVEL_CFG && word < SPEC_REG_LEVEL_CFG + 12'(4 * NUM_LEVELS);
+  endfunction
+
+  function automatic bit register_in_core(logic [11:0] address);
+    logic [11:0] word = {address[11:2], 2'b00};
+    return register_mapped(address) && word != SPEC_REG_ID && word != SPEC_REG_STATUS;
+  endfunction
+
+  function automatic bit register_writable(logic [11:0] address);
+    logic [11:0] word = {address[11:2], 2'b00};
+    return register_mapped(address) && word >= SPEC_REG_LEVEL_CFG;
+  endfunction
+
+  // Revision 2 reads bytes at any offset and aligned halfwords, and still writes whole words alone.
+  function automatic bit shape_allowed(logic write, logic [11:0] address, logic [2:0] size);
+    if (write) begin
+      return size == 3'd2 && address[1:0] == 2'b00;
+    end
+    case (size)
+      3'd0: return 1'b1;
+      3'd1: return !address[0];
+      3'd2: return address[1:0] == 2'b00;
+      default: return 1'b0;
+    endcase
+  endfunction
+
+  function automatic string access_text(ahb_request_t request);
+    string shape;
+    case (request.size)
+      3'd0: shape = "byte";
+      3'd1: shape = "halfword";
+      3'd2: shape = "word";
+      default: shape = $sformatf("hsize %0d", request.size);
+    endcase
+    if (request.write) begin
+      return $sformatf("%s write of %h", shape, request.address);
+    end
+    return $sformatf("%s read of %h", shape, request.address);
+  endfunction
+
   // level scaler
   function automatic int scaled_corner(logic [15:0] coordinate, logic [3:0] scale);
     return int'(coordinate) >> (16 - int'(scale));
