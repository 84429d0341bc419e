diff --git a/rtl/opa_access_fabric.sv b/rtl/opa_access_fabric.sv
index 1628982..85e627d 100644
--- a/rtl/opa_access_fabric.sv
+++ b/rtl/opa_access_fabric.sv
@@ -18,6 +18,7 @@ module opa_access_fabric #(
   input  logic         loaded,
   input  logic [7:0]   last_tag,
   input  logic [31:0]  update_count,
+  output logic [7:0]   drive_mask,
   output logic [7:0]   acc_req_valid,
   output logic [COPIES-1:0]        acc_req_write,
   output logic [COPIES-1:0][10:0]  acc_req_addr,
@@ -64,6 +65,7 @@ module opa_access_fabric #(
       3'd1: register_rdata = {16'd0, last_tag, 5'd0, loaded, cmd_ready, busy};
       3'd2: register_rdata = update_count;
       3'd3: register_rdata = {6'd0, 10'(INTERVAL), 12'd0, 4'(LANES)};
+      3'd5, 3'd7: register_rdata = {24'd0, drive_mask};
       default: register_rdata = scratch;
     endcase
   end
@@ -77,6 +79,15 @@ module opa_access_fabric #(
     end
   end
 
+  // Write the drive mask (release 1.3); writes to bits 31:8 are dropped
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      drive_mask <= 8'd0;
+    end else if (request_valid & ~slice_access & request_write & (register_select == 3'd5)) begin
+      drive_mask <= request_wdata[7:0];
+    end
+  end
+
   // Send slice requests through two stages, the second at the slice pins
   always_ff @(posedge clk) begin
     if (!reset_n) begin
diff --git a/rtl/opa_ahb_slave.sv b/rtl/opa_ahb_slave.sv
index 635ce35..6bd9b70 100644
--- a/rtl/opa_ahb_slave.sv
+++ b/rtl/opa_ahb_slave.sv
@@ -35,7 +35,7 @@ module opa_ahb_slave (
   assign transfer = ahb_hsel & ahb_htrans_active & ahb_hready;
 
   // Decode the map
-  assign register_hit = (ahb_haddr[19:5] == 15'd0) & (ahb_haddr[4:2] <= 3'd4);
+  assign register_hit = (ahb_haddr[19:5] == 15'd0) & (ahb_haddr[4:2] <= 3'd5);
   assign matrix_hit = ahb_haddr[19:16] == 4'd1;
   assign calibration_hit = (ahb_haddr[19:16] == 4'd2) & (ahb_haddr[4:3] == 2'd0);
   assign broadcast_read = ahb_haddr[15] & ~ahb_hwrite;
diff --git a/rtl/opa_top.sv b/rtl/opa_top.sv
index 6576407..ee5c39f 100644
--- a/rtl/opa_top.sv
+++ b/rtl/opa_top.sv
@@ -74,6 +74,8 @@ module opa_top (
   logic [255:0] acc_rsp_rdata;
   logic [83:0]  halo_west_out [8];
   logic [83:0]  halo_east_out [8];
+  logic [7:0]   drive_mask;
+  logic [7:0]   slice_valid;
   logic         rx_middle_valid;
   logic [255:0] rx_middle_data;
 
@@ -156,6 +158,7 @@ module opa_top (
     .loaded          (loaded),
     .last_tag        (last_tag),
     .update_count    (update_count),
+    .drive_mask      (drive_mask),
     .acc_req_valid   (acc_req_valid),
     .acc_req_write   (acc_req_write),
     .acc_req_addr    (acc_req_addr),
@@ -186,7 +189,7 @@ module opa_top (
     .command_data    (command_data),
     .ready_allowed   (ready_allowed),
     .seq_ready       (seq_ready),
-    .first_drv_valid (drv_valid[0]),
+    .first_drv_valid (slice_valid[0]),
     .first_drv_index (drv_index[6:0]),
     .seq_start       (seq_start),
     .seq_step        (seq_step),
@@ -197,6 +200,10 @@ module opa_top (
     .update_count    (update_count)
   );
 
+  // Hold masked streams off at the ports (release 1.3), after the point
+  // where the sequencer watches slice 0's stream
+  assign drv_valid = slice_valid & ~drive_mask;
+
   // Receive bus, two stages across the die
   opa_rx_stage u_rx_stage_0 (
     .clk       (core_clk),
@@ -237,7 +244,7 @@ module opa_top (
     .halo_e_in_phase  (halo_west_out[1]),
     .drv_code         (drv_code[15:0]),
     .drv_index        (drv_index[6:0]),
-    .drv_valid        (drv_valid[0]),
+    .drv_valid        (slice_valid[0]),
     .scan_en          (scan_en),
     .scan_mode        (scan_mode),
     .scan_in          (scan_in[0]),
@@ -264,7 +271,7 @@ module opa_top (
     .halo_e_in_phase  (halo_west_out[2]),
     .drv_code         (drv_code[31:16]),
     .drv_index        (drv_index[13:7]),
-    .drv_valid        (drv_valid[1]),
+    .drv_valid        (slice_valid[1]),
     .scan_en          (scan_en),
     .scan_mode        (scan_mode),
     .scan_in          (scan_in[1]),
@@ -291,7 +298,7 @@ module opa_top (
     .halo_e_in_phase  (halo_west_out[3]),
     .drv_code         (drv_code[47:32]),
     .drv_index        (drv_index[20:14]),
-    .drv_valid        (drv_valid[2]),
+    .drv_valid        (slice_valid[2]),
     .scan_en          (scan_en),
     .scan_mode        (scan_mode),
     .scan_in          (scan_in[2]),
@@ -318,7 +325,7 @@ module opa_top (
     .halo_e_in_phase  (halo_west_out[4]),
     .drv_code         (drv_code[63:48]),
     .drv_index        (drv_index[27:21]),
-    .drv_valid        (drv_valid[3]),
+    .drv_valid        (slice_valid[3]),
     .scan_en          (scan_en),
     .scan_mode        (scan_mode),
     .scan_in          (scan_in[3]),
@@ -345,7 +352,7 @@ module opa_top (
     .halo_e_in_phase  (halo_west_out[5]),
     .drv_code         (drv_code[79:64]),
     .drv_index        (drv_index[34:28]),
-    .drv_valid        (drv_valid[4]),
+    .drv_valid        (slice_valid[4]),
     .scan_en          (scan_en),
     .scan_mode        (scan_mode),
     .scan_in          (scan_in[4]),
@@ -372,7 +379,7 @@ module opa_top (
     .halo_e_in_phase  (halo_west_out[6]),
     .drv_code         (drv_code[95:80]),
     .drv_index        (drv_index[41:35]),
-    .drv_valid        (drv_valid[5]),
+    .drv_valid        (slice_valid[5]),
     .scan_en          (scan_en),
     .scan_mode        (scan_mode),
     .scan_in          (scan_in[5]),
@@ -399,7 +406,7 @@ module opa_top (
     .halo_e_in_phase  (halo_west_out[7]),
     .drv_code         (drv_code[111:96]),
     .drv_index        (drv_index[48:42]),
-    .drv_valid        (drv_valid[6]),
+    .drv_valid        (slice_valid[6]),
     .scan_en          (scan_en),
     .scan_mode        (scan_mode),
     .scan_in          (scan_in[6]),
@@ -426,7 +433,7 @@ module opa_top (
     .halo_e_in_phase  (84'd0),
     .drv_code         (drv_code[127:112]),
     .drv_index        (drv_index[55:49]),
-    .drv_valid        (drv_valid[7]),
+    .drv_valid        (slice_valid[7]),
     .scan_en          (scan_en),
     .scan_mode        (scan_mode),
     .scan_in          (scan_in[7]),
diff --git a/design.json b/design.json
index 1befa3e..e22b26b 100644
--- a/design.json
+++ b/design.json
@@ -61,12 +61,10 @@
       "+test=workload",
       "+test=single",
       "+test=host_traffic",
-      "+test=host_traffic +seed=2",
       "+test=regmap",
       "+test=core_reset",
       "+test=host_reset",
       "+test=reset_sweep",
-      "+test=reset_sweep +seed=2",
       "+test=receive",
       "+test=vectors",
       "+test=power_up +verilator+rand+reset+2"
diff --git a/model/opa_model.py b/model/opa_model.py
index b040253..c6ecd0a 100644
--- a/model/opa_model.py
+++ b/model/opa_model.py
@@ -17,6 +17,7 @@ LANE_CHOICES = (3, 4, 5, 8)
 LATENCY_MARGIN = 40
 
 # Memory map
+DRIVE_MASK_ADDRESS = 0x00014
 MATRIX_BASE = 0x10000
 CALIBRATION_BASE = 0x20000
 BROADCAST = 0x8000
@@ -24,6 +25,7 @@ ROW_WORDS = 8
 CALIBRATION_WORDS = 2
 
 Calibration = namedtuple("Calibration", "offset scale ceiling")
+Port = namedtuple("Port", "cycle valid indexes codes")
 Command = namedtuple("Command", "step base tag")
 Mapping = namedtuple("Mapping", "clamped heat root code")
 
@@ -217,3 +219,37 @@ def frame_steps(command, rows, calibration):
 def frame(command, rows, calibration):
     _, _, mappings = frame_steps(command, rows, calibration)
     return [mapping.code for mapping in mappings]
+
+
+# Keep the mask bits of a DRIVE_MASK write
+def drive_mask_value(write_data):
+    check_range("DRIVE_MASK write data", write_data, 0, 0xFFFFFFFF)
+    return write_data & ((1 << SLICES) - 1)
+
+
+# Show one update's codes at the ports
+def drive_streams(codes, mask=0, lanes=LANES):
+    """Return the ports in each code cycle of one update, counted from its first code.
+
+    mask is the DRIVE_MASK value, or a function that gives the value holding at
+    the ports in a cycle. A masked stream keeps its code and index and loses
+    only its valid bit, so its code is dropped and no cycle moves.
+    """
+    if len(codes) != ELEMENTS:
+        raise ValueError(f"an update has {ELEMENTS} codes, not {len(codes)}")
+    mask_at = mask if callable(mask) else lambda cycle: mask
+    step = cycles_per_element(lanes)
+    ports = []
+    for j in range(SLICE_ELEMENTS):
+        cycle = step * j
+        held = mask_at(cycle)
+        check_range("DRIVE_MASK", held, 0, (1 << SLICES) - 1)
+        indexes = [j] * SLICES
+        stream_codes = [codes[element_index(s, j)] for s in range(SLICES)]
+        ports.append(Port(cycle, ~held & ((1 << SLICES) - 1), indexes, stream_codes))
+    return ports
+
+
+# Count the codes that each stream shows
+def shown_codes(ports):
+    return [sum(port.valid >> s & 1 for port in ports) for s in range(SLICES)]
diff --git a/model/test_opa_model.py b/model/test_opa_model.py
index f10106f..b807360 100644
--- a/model/test_opa_model.py
+++ b/model/test_opa_model.py
@@ -235,6 +235,57 @@ def test_slices_with_halos():
                 expect(codes[i], model.map_code(total, field.scale, field.ceiling), f"slice {s} element {j}")
 
 
+# Drive mask
+def test_drive_mask_value():
+    expect(model.drive_mask_value(0xFFFFFFFF), 0xFF, "bits 31:8 ignored")
+    expect(model.drive_mask_value(0x12345600), 0x00, "only bits 7:0 kept")
+    expect(model.drive_mask_value(0x000000A5), 0xA5, "mask bits")
+    expect_error(model.drive_mask_value, 1 << 32)
+
+
+def test_streams_unmasked():
+    codes = list(range(model.ELEMENTS))
+    ports = model.drive_streams(codes)
+    expect(len(ports), model.SLICE_ELEMENTS, "code cycles")
+    for j, port in enumerate(ports):
+        expect(port.cycle, model.cycles_per_element() * j, f"cycle of element {j}")
+        expect(port.valid, 0xFF, f"valid of element {j}")
+        expect(port.indexes, [j] * model.SLICES, f"indexes of element {j}")
+        expect(port.codes, [codes[128 * s + j] for s in range(model.SLICES)], f"codes of element {j}")
+    expect(model.shown_codes(ports), [128] * model.SLICES, "codes shown")
+
+
+def test_each_slice_masked_alone():
+    codes = [(7 * i) & 0xFFFF for i in range(model.ELEMENTS)]
+    plain = model.drive_streams(codes)
+    for s in range(model.SLICES):
+        ports = model.drive_streams(codes, 1 << s)
+        expect([port.valid for port in ports], [0xFF ^ (1 << s)] * model.SLICE_ELEMENTS, f"valid with slice {s} masked")
+        expect([(port.cycle, port.indexes, port.codes) for port in ports], [(port.cycle, port.indexes, port.codes) for port in plain],
+               f"cycles, indexes and codes with slice {s} masked")
+        expect(model.shown_codes(ports)[s], 0, f"codes shown by stream {s}")
+
+
+def test_all_masked_keeps_the_update():
+    codes = [i & 0xFFFF for i in range(model.ELEMENTS)]
+    ports = model.drive_streams(codes, 0xFF)
+    expect(model.shown_codes(ports), [0] * model.SLICES, "codes shown")
+    expect(ports[-1].cycle, model.drive_streams(codes)[-1].cycle, "cycle of element 127")
+    expect(ports[-1].indexes, [127] * model.SLICES, "index of the last code")
+    expect_error(model.drive_streams, codes, 0x100)
+
+
+def test_mask_changed_during_an_update():
+    codes = [i & 0xFFFF for i in range(model.ELEMENTS)]
+    switch = model.cycles_per_element() * 100 + 1
+    ports = model.drive_streams(codes, lambda cycle: 0x01 if cycle >= switch else 0x00)
+    expect(model.shown_codes(ports), [101] + [128] * 7, "codes shown when slice 0 is masked after element 100")
+    expect(ports[100].valid, 0xFF, "element 100, before the switch")
+    expect(ports[101].valid, 0xFE, "element 101, after the switch")
+    ports = model.drive_streams(codes, lambda cycle: 0x00 if cycle >= switch else 0xFF)
+    expect(model.shown_codes(ports), [27] * model.SLICES, "codes shown when the mask clears after element 100")
+
+
 # Vector files
 def test_vector_format():
     shapes = {
diff --git a/tb/opa_tb.sv b/tb/opa_tb.sv
index e5af8f2..5b8db09 100644
--- a/tb/opa_tb.sv
+++ b/tb/opa_tb.sv
@@ -36,6 +36,7 @@ module opa_tb;
   localparam logic [19:0] COUNT_ADDRESS = 20'h00008;
   localparam logic [19:0] CONFIG_ADDRESS = 20'h0000C;
   localparam logic [19:0] SCRATCH_ADDRESS = 20'h00010;
+  localparam logic [19:0] DRIVE_MASK_ADDRESS = 20'h00014;
   localparam logic [19:0] MATRIX_BASE = 20'h10000;
   localparam logic [19:0] CALIBRATION_BASE = 20'h20000;
   localparam logic [19:0] BROADCAST_BIT = 20'h08000;
@@ -507,6 +508,24 @@ module opa_tb;
   int vector_update = 0;
   logic [15:0] vector_codes [16 * ELEMENTS];
 
+  // Drive mask values that may hold at the ports, oldest first
+  logic [7:0] mask_values [$];
+  bit mask_write_open = 1'b0;
+  bit mask_end_known = 1'b0;
+  realtime mask_end_time = 0.0;
+  bit mask_doubtful = 1'b0;
+  longint mask_start_cycle = 0;
+  longint mask_hold_cycle = 0;
+  int mask_hold_checks = 0;
+  int mask_late_switches = 0;
+
+  // First sight of a newly written mask
+  bit mask_watch = 1'b0;
+  logic [7:0] mask_watch_value = '0;
+  longint mask_switch_cycle = -1;
+  int mask_switch_element = -1;
+  int shown_codes [SLICES];
+
   // Receive checker state
   bit receive_history_valid [2];
   logic [255:0] receive_history_data [2];
@@ -526,6 +545,7 @@ module opa_tb;
     count_since_reset = 0;
     last_tag = 0;
     scratch_value = '0;
+    mask_values.push_back(8'h00);
   end
 
   always @(posedge core_rst_n) begin
@@ -836,12 +856,57 @@ module opa_tb;
     end
   endfunction
 
+  // Match drv_valid to a mask that may hold, the oldest first
+  function automatic int mask_choice(logic [7:0] valid);
+    for (int k = 0; k < mask_values.size(); k++) begin
+      if (valid == ~mask_values[k]) begin
+        return k;
+      end
+    end
+    return -1;
+  endfunction
+
+  function automatic string allowed_valid_text();
+    string text;
+    text = "";
+    foreach (mask_values[k]) begin
+      if (k > 0) begin
+        text = {text, " or "};
+      end
+      text = {text, $sformatf("%02x", ~mask_values[k])};
+    end
+    return text;
+  endfunction
+
+  // A code of the oldest update is due in this cycle
+  function automatic bit code_due(longint appear);
+    if (accept_cycle_q.size() == 0) begin
+      return 1'b0;
+    end
+    if (stream_index == 0) begin
+      return first_code_latency >= 0 && appear - accept_cycle_q[0] == first_code_latency;
+    end
+    return appear - last_code_cycle == ELEMENT_CYCLES;
+  endfunction
+
   // Check the drive-code streams
   function automatic void check_drive_codes();
     longint appear;
     longint latency;
     int index;
+    int choice;
+    bit hold_edge;
     appear = core_cycle - 1;
+
+    // Only the newest mask holds from the first edge after the write's answer
+    hold_edge = 1'b0;
+    if (mask_end_known && $realtime > mask_end_time) begin
+      hold_edge = 1'b1;
+      mask_values = '{mask_values[$]};
+      mask_end_known = 1'b0;
+      mask_doubtful = 1'b0;
+      mask_hold_cycle = core_cycle;
+    end
     if (cut_pending && core_cycle > cut_cycle) begin
       accept_cycle_q.delete();
       accept_time_q.delete();
@@ -849,14 +914,25 @@ module opa_tb;
       stream_index = 0;
       cut_pending = 1'b0;
       previous_last_code = -1;
+      mask_values = '{8'h00};
+      mask_end_known = 1'b0;
+      mask_doubtful = 1'b0;
     end
-    if (drv_valid != 8'h00 && drv_valid != 8'hFF) begin
+    choice = mask_choice(drv_valid);
+    if (drv_valid != 8'h00 && choice < 0) begin
       if (!(cut_pending && accept_cycle_q.size() == 0)) begin
-        fail($sformatf("drv_valid is %02x at core cycle %0d, the streams are not in the same cycles", drv_valid, core_cycle));
+        if (mask_values.size() == 1 && mask_values[0] == 8'h00) begin
+          fail($sformatf("drv_valid is %02x at core cycle %0d, the streams are not in the same cycles", drv_valid, core_cycle));
+        end else begin
+          fail($sformatf("drv_valid is %02x at core cycle %0d (element %0d), the drive mask allows only %s", drv_valid, core_cycle,
+                         stream_index, allowed_valid_text()));
+        end
       end
       return;
     end
-    if (drv_valid == 8'h00) begin
+
+    // A cycle with no code shown, unless a full mask holds a due code off
+    if (drv_valid == 8'h00 && !(choice >= 0 && code_due(appear))) begin
       if (cut_pending || accept_cycle_q.size() == 0) begin
         return;
       end
@@ -873,7 +949,7 @@ module opa_tb;
       return;
     end
 
-    // A code in every stream
+    // A code in every stream, shown or held off by the mask
     if (accept_cycle_q.size() == 0) begin
       if (!cut_pending && core_cycle - fall_cycle <= 2 * DRIVE_STOP_LIMIT) begin
         fail($sformatf("drv_valid is still 1 at core_clk edge %0d after core_rst_n fell (element %0d, core cycle %0d), past the limit of %0d cycles",
@@ -883,6 +959,25 @@ module opa_tb;
       end
       return;
     end
+
+    // Drop the masks older than the one shown, which never return
+    repeat (choice) begin
+      void'(mask_values.pop_front());
+    end
+    if (hold_edge) begin
+      mask_hold_checks++;
+    end
+    if (mask_watch && mask_values[0] == mask_watch_value) begin
+      mask_watch = 1'b0;
+      mask_switch_cycle = core_cycle;
+      mask_switch_element = stream_index;
+      mask_late_switches += hold_edge;
+    end
+    for (int s = 0; s < SLICES; s++) begin
+      if (drv_valid[s]) begin
+        shown_codes[s]++;
+      end
+    end
     for (int s = 0; s < SLICES; s++) begin
       index = int'(drv_index[7 * s +: 7]);
       if (index != stream_index) begin
@@ -985,6 +1080,14 @@ module opa_tb;
     host_reset_sampled = !hresetn;
   end
 
+  // Answer of a DRIVE_MASK write
+  always @(posedge ahb_hreadyout) begin
+    if (mask_write_open && hresetn && !ahb_hresp) begin
+      mask_end_time = $realtime;
+      mask_end_known = 1'b1;
+    end
+  end
+
   // Register checks against the state around an access
   typedef struct {
     longint accepts;
@@ -1065,6 +1168,30 @@ module opa_tb;
     end
   endfunction
 
+  // A read settles a write that a host reset abandoned
+  function automatic void check_mask_read(logic [31:0] value);
+    int found;
+    if (value[31:8] != 24'h0) begin
+      fail($sformatf("DRIVE_MASK reads %08x, bits 31:8 are not 0", value));
+    end
+    if (!core_quiet(access_before, access_after) || mask_write_open || mask_end_known) begin
+      return;
+    end
+    found = -1;
+    foreach (mask_values[k]) begin
+      if (mask_values[k] == value[7:0]) begin
+        found = k;
+      end
+    end
+    if (found < 0 || (!mask_doubtful && found != mask_values.size() - 1)) begin
+      fail($sformatf("DRIVE_MASK reads %02x, expected %02x%s", value[7:0], mask_values[$],
+                     mask_doubtful ? $sformatf(" or %02x", mask_values[0]) : ""));
+    end else if (mask_doubtful) begin
+      mask_values = '{value[7:0]};
+      mask_doubtful = 1'b0;
+    end
+  endfunction
+
   function automatic void check_read_value(logic [19:0] address, logic [31:0] value, realtime when);
     case (address)
       ID_ADDRESS: begin
@@ -1085,6 +1212,9 @@ module opa_tb;
           fail($sformatf("UPDATE_COUNT reads %0d, expected %0d to %0d", value, access_before.count, access_after.count));
         end
       end
+      DRIVE_MASK_ADDRESS: begin
+        check_mask_read(value);
+      end
       SCRATCH_ADDRESS: begin
         if (!core_quiet(access_before, access_after) || !scratch_known) begin
           scratch_value = value;
@@ -1165,6 +1295,7 @@ module opa_tb;
                                   input logic [1:0] trans, input bit quiet, output transfer_t result);
     write_record_t record;
     bit memory_write;
+    bit mask_write;
     bit error_started;
     result.taken = 1'b0;
     result.done = 1'b0;
@@ -1176,6 +1307,7 @@ module opa_tb;
     error_started = 1'b0;
     host_align();
     memory_write = write && size == SIZE_WORD && decode_memory(address, record);
+    mask_write = write && size == SIZE_WORD && address == DRIVE_MASK_ADDRESS;
     record.data = data;
     access_before = take_snapshot();
 
@@ -1193,6 +1325,15 @@ module opa_tb;
       open_write = record;
       open_write_valid = 1'b1;
     end
+    if (mask_write && result.taken) begin
+      mask_values.push_back(data[7:0]);
+      mask_write_open = 1'b1;
+      mask_start_cycle = core_cycle;
+      mask_watch = 1'b1;
+      mask_watch_value = data[7:0];
+      mask_switch_cycle = -1;
+      mask_switch_element = -1;
+    end
     #(HOST_DRIVE_DELAY);
     host_drive_time = $realtime;
     ahb_hsel = 1'b0;
@@ -1243,6 +1384,17 @@ module opa_tb;
     access_after = take_snapshot();
 
     // Record what the write did
+    if (mask_write && result.taken) begin
+      mask_write_open = 1'b0;
+      if (!result.done) begin
+        mask_doubtful = 1'b1;
+      end else if (result.error && !cut_pending) begin
+        // The core reset cleared the mask, and a write refused after its stop had no effect
+        mask_values = '{8'h00};
+        mask_end_known = 1'b0;
+        mask_doubtful = 1'b0;
+      end
+    end
     if (memory_write && result.taken) begin
       open_write_valid = 1'b0;
       if (result.done && !result.error) begin
@@ -1424,10 +1576,15 @@ module opa_tb;
   // Receive sample source
   int receive_mode = RECEIVE_QUIET;
 
+  // Sleep while quiet, since a wake-up in every core cycle adds a simulation step to each memory load
   task automatic run_receive();
     int gap;
     gap = 0;
     forever begin
+      if (receive_mode == RECEIVE_QUIET) begin
+        rx_in_valid = 1'b0;
+        wait (receive_mode != RECEIVE_QUIET);
+      end
       @(posedge core_clk);
       #(core_drive_delay);
       case (receive_mode)
@@ -1559,6 +1716,7 @@ module opa_tb;
     host_check(STATUS_ADDRESS);
     host_check(COUNT_ADDRESS);
     host_check(SCRATCH_ADDRESS);
+    host_check(DRIVE_MASK_ADDRESS);
   endtask
 
   task automatic expect_idle_status();
@@ -1575,6 +1733,54 @@ module opa_tb;
     end
   endtask
 
+  // Drive mask
+  function automatic logic [7:0] partial_mask();
+    logic [7:0] mask;
+    do begin
+      mask = 8'(random_below(256));
+    end while (mask == 8'h00 || mask == 8'hFF);
+    return mask;
+  endfunction
+
+  // Bits 31:8 are written at random, since the register ignores them
+  task automatic write_drive_mask(logic [7:0] mask);
+    host_write(DRIVE_MASK_ADDRESS, (random_word() & 32'hFFFF_FF00) | 32'(mask));
+  endtask
+
+  task automatic expect_drive_mask(logic [7:0] expected, string when);
+    logic [31:0] value;
+    host_read(DRIVE_MASK_ADDRESS, value);
+    if (value != 32'(expected)) begin
+      fail($sformatf("DRIVE_MASK reads %08x %s, expected %08x", value, when, 32'(expected)));
+    end
+  endtask
+
+  function automatic void clear_shown_codes();
+    foreach (shown_codes[s]) begin
+      shown_codes[s] = 0;
+    end
+  endfunction
+
+  function automatic string shown_codes_text();
+    string text;
+    text = "";
+    foreach (shown_codes[s]) begin
+      text = {text, $sformatf(" %0d", shown_codes[s])};
+    end
+    text = text.substr(1, text.len() - 1);
+    return text;
+  endfunction
+
+  // Each stream shows every code of the updates, or none while masked
+  function automatic void check_shown_codes(logic [7:0] mask, int updates);
+    for (int s = 0; s < SLICES; s++) begin
+      if (shown_codes[s] != (mask[s] ? 0 : SLICE_ELEMENTS * updates)) begin
+        fail($sformatf("stream %0d showed %0d codes in %0d updates under DRIVE_MASK %02x, expected %0d", s, shown_codes[s], updates, mask,
+                       mask[s] ? 0 : SLICE_ELEMENTS * updates));
+      end
+    end
+  endfunction
+
   function automatic string pattern_name(int mode);
     case (mode)
       RECEIVE_RANDOM: return "random";
@@ -1626,6 +1832,46 @@ module opa_tb;
     $display("FIGURE update_latency_cycles %0d", latency_max);
     expect_idle_status();
     check_registers();
+    workload_drive_mask();
+  endtask
+
+  // Slice 0 stays masked, since the sequencer watches its stream ahead of the mask
+  localparam int MASKED_WORKLOAD_UPDATES = 8;
+
+  task automatic workload_drive_mask();
+    logic [7:0] mask;
+    longint interval;
+    longint latency;
+    interval = steady_interval;
+    latency = latency_max;
+    mask = 8'h01 | (partial_mask() & 8'h7E);
+    $display("workload: %0d back-to-back updates under DRIVE_MASK %02x", MASKED_WORKLOAD_UPDATES, mask);
+    write_drive_mask(mask);
+    steady_interval = -1;
+    latency_max = 0;
+    previous_last_code = -1;
+    clear_shown_codes();
+    wait_command_ready();
+    fork
+      run_stream(MASKED_WORKLOAD_UPDATES);
+      begin
+        wait_completions(2);
+        host_check(STATUS_ADDRESS);
+        host_check(COUNT_ADDRESS);
+      end
+    join
+    wait_idle();
+    check_shown_codes(mask, MASKED_WORKLOAD_UPDATES);
+    $display("workload: codes shown per stream: %s", shown_codes_text());
+    $display("FIGURE masked_update_cycles %0d", steady_interval);
+    $display("FIGURE masked_update_latency_cycles %0d", latency_max);
+    if (steady_interval != interval || latency_max != latency) begin
+      fail($sformatf("under DRIVE_MASK %02x updates are %0d cycles apart with latency %0d, without it %0d and %0d", mask, steady_interval,
+                     latency_max, interval, latency));
+    end
+    expect_idle_status();
+    write_drive_mask(8'h00);
+    check_registers();
   endtask
 
   // Phases, full-scale rows and mapper limits
@@ -1700,6 +1946,109 @@ module opa_tb;
     join
   endtask
 
+  // Mask writes during back-to-back updates
+  localparam int MASK_WRITES_MOST = 48;
+  localparam int MASK_HOLD_CHECKS_WANTED = 8;
+  localparam int SLICE_ZERO_SWEEP = 12;
+  int mask_delay_estimate = ACCESS_LIMIT;
+
+  task automatic single_drive_mask_window();
+    logic [7:0] mask;
+    int writes;
+    int shown_first;
+    int shown_last;
+    int hold_first;
+    int hold_last;
+    longint delay_total;
+    int seen;
+    $display("single: DRIVE_MASK written during back-to-back updates, each new mask checked at the first edge after hreadyout rises");
+    writes = 0;
+    seen = 0;
+    delay_total = 0;
+    shown_first = 1000;
+    shown_last = 0;
+    hold_first = 1000;
+    hold_last = 0;
+    mask_hold_checks = 0;
+    mask_late_switches = 0;
+    while (writes < MASK_WRITES_MOST && (writes < 16 || mask_hold_checks < MASK_HOLD_CHECKS_WANTED)) begin
+      case (writes % 6)
+        0: mask = 8'hFF;
+        3: mask = 8'h00;
+        default: mask = 8'(random_below(256));
+      endcase
+      if (mask == mask_values[$]) begin
+        mask = ~mask;
+      end
+      host_step(random_between(0, 3));
+      write_drive_mask(mask);
+      writes++;
+      core_step(ELEMENT_CYCLES + 1);
+      hold_first = int'(mask_hold_cycle - mask_start_cycle) < hold_first ? int'(mask_hold_cycle - mask_start_cycle) : hold_first;
+      hold_last = int'(mask_hold_cycle - mask_start_cycle) > hold_last ? int'(mask_hold_cycle - mask_start_cycle) : hold_last;
+      if (mask_switch_cycle >= 0) begin
+        seen++;
+        delay_total += mask_switch_cycle - mask_start_cycle;
+        shown_first = int'(mask_switch_cycle - mask_start_cycle) < shown_first ? int'(mask_switch_cycle - mask_start_cycle) : shown_first;
+        shown_last = int'(mask_switch_cycle - mask_start_cycle) > shown_last ? int'(mask_switch_cycle - mask_start_cycle) : shown_last;
+      end
+    end
+    $display("single: %0d mask writes. The new mask must hold %0d to %0d core cycles after the address phase and was first shown %0d to %0d cycles after it.",
+             writes, hold_first, hold_last, shown_first, shown_last);
+    $display("single: in %0d writes a code fell on that edge, and in %0d of them the new mask showed first there", mask_hold_checks,
+             mask_late_switches);
+    if (seen == 0) begin
+      fail("no mask write during the updates was seen at the ports");
+    end
+    if (mask_hold_checks == 0) begin
+      fail("no code fell on the edge at which a new mask must hold, so that edge went unchecked");
+    end
+    mask_delay_estimate = seen > 0 ? int'(delay_total / seen) : ACCESS_LIMIT;
+  endtask
+
+  // Move each write so that its mask switches at slice 0's element 127
+  task automatic single_drive_mask_slice_zero();
+    logic [7:0] mask;
+    longint target;
+    int delay;
+    int offset;
+    int near;
+    string action;
+    string update_name;
+    delay = mask_delay_estimate;
+    near = 0;
+    $display("single: slice 0 masked and unmasked around its element 127, the code that the sequencer watches");
+    write_drive_mask(8'h00);
+    for (int n = 0; n < SLICE_ZERO_SWEEP; n++) begin
+      mask = n % 2 == 0 ? 8'h01 : 8'h00;
+      target = accept_cycle_q[$] + first_code_latency + (SLICE_ELEMENTS - 1) * ELEMENT_CYCLES + 1;
+      while (target - delay < core_cycle + 2) begin
+        target += INTERVAL;
+      end
+      while (core_cycle < target - delay + random_between(-2, 2)) begin
+        core_step();
+      end
+      write_drive_mask(mask);
+      core_step(ELEMENT_CYCLES + 1);
+      if (mask_switch_cycle < 0) begin
+        fail($sformatf("slice 0's DRIVE_MASK write %0d was not seen at the ports", n));
+        continue;
+      end
+      offset = int'(mask_switch_cycle - target);
+      near += offset >= -ELEMENT_CYCLES && offset <= ELEMENT_CYCLES;
+      action = mask[0] ? "masked" : "unmasked";
+      update_name = offset > 0 ? "the next" : "that";
+      $display("single: slice 0 %s from element %0d of %s update", action, mask_switch_element, update_name);
+      host_check(STATUS_ADDRESS);
+      host_check(COUNT_ADDRESS);
+      delay += offset;
+    end
+    $display("single: %0d of %0d slice 0 switches fell on element 126, 127 or the next update's element 0", near, SLICE_ZERO_SWEEP);
+    if (near == 0) begin
+      fail("no slice 0 switch fell within one code of element 127");
+    end
+  endtask
+
   task automatic test_single();
     logic [31:0] command;
     logic [31:0] value;
@@ -1750,6 +2099,20 @@ module opa_tb;
     wait_idle();
     expect_idle_status();
     check_registers();
+
+    stream_stop = 1'b0;
+    fork
+      run_stream(-1);
+    join_none
+    wait_completions(1);
+    single_drive_mask_window();
+    single_drive_mask_slice_zero();
+    stream_stop = 1'b1;
+    wait (!stream_running);
+    wait_idle();
+    write_drive_mask(8'h00);
+    expect_idle_status();
+    check_registers();
   endtask
 
   // Host traffic while updates run
@@ -1778,29 +2141,35 @@ module opa_tb;
     end
   endtask
 
+  // Two passes share one load of the memories
+  localparam int TRAFFIC_PASSES = 2;
+
   task automatic test_host_traffic();
     longint target;
     load_memory();
     receive_mode = RECEIVE_RANDOM;
     host_write(SCRATCH_ADDRESS, random_word());
-    wait_command_ready();
-    $display("host traffic: random reads and writes during %0d back-to-back updates", TRAFFIC_UPDATES);
-    target = complete_total + TRAFFIC_UPDATES;
-    fork
-      run_stream(TRAFFIC_UPDATES);
-      begin
-        core_step(random_between(1, 50));
-        while (complete_total < target) begin
-          random_host_operation();
+    for (int pass = 1; pass <= TRAFFIC_PASSES; pass++) begin
+      wait_command_ready();
+      $display("host traffic: pass %0d of %0d, random reads and writes during %0d back-to-back updates", pass, TRAFFIC_PASSES,
+               TRAFFIC_UPDATES);
+      target = complete_total + TRAFFIC_UPDATES;
+      fork
+        run_stream(TRAFFIC_UPDATES);
+        begin
+          core_step(random_between(1, 50));
+          while (complete_total < target) begin
+            random_host_operation();
+          end
         end
-      end
-    join
-    wait_idle();
-    $display("host traffic: one more update after the last write");
-    offer_command(next_command());
-    wait_idle();
-    expect_idle_status();
-    check_registers();
+      join
+      wait_idle();
+      $display("host traffic: one more update after the last write");
+      offer_command(next_command());
+      wait_idle();
+      expect_idle_status();
+      check_registers();
+    end
   endtask
 
   // Register map, broadcast and error responses
@@ -1832,14 +2201,58 @@ module opa_tb;
     host_expect_error(1'b0, address, size);
   endtask
 
+  task automatic regmap_drive_mask_access();
+    logic [31:0] value;
+    logic [7:0] mask;
+    $display("regmap: DRIVE_MASK ends OKAY, reads 0 after reset, and its bits 31:8 read 0 and ignore writes");
+    expect_drive_mask(8'h00, "after reset");
+    host_write(DRIVE_MASK_ADDRESS, 32'hFFFF_FFFF);
+    expect_drive_mask(8'hFF, "after a write of ffffffff");
+    host_write(DRIVE_MASK_ADDRESS, 32'hFFFF_FF00);
+    expect_drive_mask(8'h00, "after a write of ffffff00");
+    for (int n = 0; n < 4; n++) begin
+      value = random_word();
+      host_write(DRIVE_MASK_ADDRESS, value);
+      expect_drive_mask(value[7:0], $sformatf("after a write of %08x", value));
+    end
+
+    $display("regmap: SCRATCH and DRIVE_MASK writes leave each other alone");
+    for (int n = 0; n < 3; n++) begin
+      host_write(SCRATCH_ADDRESS, random_word());
+      mask = partial_mask();
+      write_drive_mask(mask);
+      host_check(SCRATCH_ADDRESS);
+      host_write(SCRATCH_ADDRESS, random_word());
+      expect_drive_mask(mask, "after a SCRATCH write");
+    end
+  endtask
+
+  // One update under each mask
+  task automatic regmap_drive_mask_streams();
+    logic [7:0] mask;
+    $display("regmap: each slice masked alone, then all and none, one update each");
+    for (int n = 0; n < SLICES + 2; n++) begin
+      mask = n < SLICES ? 8'(1 << n) : n == SLICES ? 8'hFF : 8'h00;
+      write_drive_mask(mask);
+      expect_drive_mask(mask, "before the update");
+      clear_shown_codes();
+      wait_command_ready();
+      offer_command(next_command());
+      wait_idle();
+      check_shown_codes(mask, 1);
+      $display("regmap: DRIVE_MASK %02x, codes shown per stream: %s", mask, shown_codes_text());
+      expect_idle_status();
+    end
+  endtask
+
   task automatic test_regmap();
-    logic [19:0] registers [5];
+    logic [19:0] registers [6];
     logic [19:0] targets [$];
     logic [19:0] address;
     logic [31:0] value;
     transfer_t result;
     int element;
-    registers = '{ID_ADDRESS, STATUS_ADDRESS, COUNT_ADDRESS, CONFIG_ADDRESS, SCRATCH_ADDRESS};
+    registers = '{ID_ADDRESS, STATUS_ADDRESS, COUNT_ADDRESS, CONFIG_ADDRESS, SCRATCH_ADDRESS, DRIVE_MASK_ADDRESS};
     load_memory();
     $display("regmap: values after reset");
     expect_idle_status();
@@ -1866,6 +2279,7 @@ module opa_tb;
     if (!result.done || result.error) begin
       fail($sformatf("a SEQ read of SCRATCH ended %s", outcome_text(result)));
     end
+    regmap_drive_mask_access();
 
     $display("regmap: unmapped addresses");
     foreach (registers[r]) begin
@@ -1874,8 +2288,12 @@ module opa_tb;
     for (int n = 0; n < 6; n++) begin
       targets.push_back(random_memory_address(30));
     end
-    check_error_pair(20'h00014, SIZE_WORD);
     check_error_pair(20'h00018, SIZE_WORD);
+    check_error_pair(20'h0001C, SIZE_WORD);
+    check_error_pair(20'h00034, SIZE_WORD);
+    check_error_pair(20'h00414, SIZE_WORD);
+    check_error_pair(20'h08014, SIZE_WORD);
+    check_error_pair(20'h80014, SIZE_WORD);
     check_error_pair(20'h00020, SIZE_WORD);
     check_error_pair(20'h00100, SIZE_WORD);
     check_error_pair(20'h08000, SIZE_WORD);
@@ -1897,7 +2315,7 @@ module opa_tb;
     for (int t = 0; t < targets.size(); t++) begin
       check_error_pair(targets[t] | 20'(1 + t % 3), SIZE_WORD);
       for (int size = 0; size < 8; size++) begin
-        if (size != SIZE_WORD && (t < 5 || size % 3 == t % 3)) begin
+        if (size != SIZE_WORD && (t < $size(registers) || size % 3 == t % 3)) begin
           check_error_pair(targets[t], 3'(size));
         end
       end
@@ -1953,6 +2371,8 @@ module opa_tb;
     wait_idle();
     expect_idle_status();
     check_registers();
+    regmap_drive_mask_streams();
+    check_registers();
   endtask
 
   // Core reset
@@ -1970,11 +2390,15 @@ module opa_tb;
   endtask
 
   // Transfers from the fall of core_rst_n until the slave must see its end
-  task automatic host_during_core_reset();
+  task automatic host_during_core_reset(bit mask_access, bit mask_write);
     logic [19:0] address;
     logic [19:0] first_address;
     logic [19:0] second_address;
+    logic [31:0] value;
+    logic [7:0] expected;
+    string kind;
     transfer_t result;
+    kind = mask_write ? "write" : "read";
     address = random_memory_address(20);
     first_address = random_memory_address(20);
     second_address = random_memory_address(20);
@@ -1999,14 +2423,32 @@ module opa_tb;
 
     // First hclk cycle after the rise, where either answer is allowed
     host_step();
-    host_transfer(1'b1, first_address, random_word(), SIZE_WORD, TRANS_NONSEQ, 1'b1, result);
-    if (!result.done || (result.error && result.cycles != 2)) begin
-      fail($sformatf("a write in the first hclk cycle after core_rst_n rose ended %s", outcome_text(result)));
+    expected = 8'h00;
+    if (mask_access) begin
+      value = (random_word() & 32'hFFFF_FF00) | 32'(partial_mask());
+      host_transfer(mask_write, DRIVE_MASK_ADDRESS, value, SIZE_WORD, TRANS_NONSEQ, 1'b1, result);
+      if (!result.done || (result.error && result.cycles != 2)) begin
+        fail($sformatf("a DRIVE_MASK %s in the first hclk cycle after core_rst_n rose ended %s", kind, outcome_text(result)));
+      end
+      if (mask_write && result.done && !result.error) begin
+        expected = value[7:0];
+      end else if (!mask_write && result.done && !result.error && result.data != 32'h0) begin
+        fail($sformatf("DRIVE_MASK reads %08x right after a core reset, expected 0", result.data));
+      end
+      $display("core reset: a DRIVE_MASK %s right after the rise ended %s", kind, outcome_text(result));
+    end else begin
+      host_transfer(1'b1, first_address, random_word(), SIZE_WORD, TRANS_NONSEQ, 1'b1, result);
+      if (!result.done || (result.error && result.cycles != 2)) begin
+        fail($sformatf("a write in the first hclk cycle after core_rst_n rose ended %s", outcome_text(result)));
+      end
+      $display("core reset: a write right after the rise ended %s", outcome_text(result));
     end
-    $display("core reset: a write right after the rise ended %s", outcome_text(result));
 
     // First hclk cycle in which the slave must see the core out of reset
     wait_core_end_seen();
+    if (mask_access) begin
+      expect_drive_mask(expected, "in the first cycle in which the slave sees the core out of reset");
+    end
     host_write(second_address, random_word());
     host_check(second_address);
     host_check(first_address);
@@ -2014,6 +2456,7 @@ module opa_tb;
     host_check(SCRATCH_ADDRESS);
     host_check(COUNT_ADDRESS);
     host_check(STATUS_ADDRESS);
+    host_check(DRIVE_MASK_ADDRESS);
   endtask
 
   task automatic reset_during_writes();
@@ -2049,6 +2492,8 @@ module opa_tb;
   endtask
 
   task automatic test_core_reset();
+    logic [7:0] mask;
+    string access;
     load_memory();
     receive_mode = RECEIVE_EVERY;
     host_write(SCRATCH_ADDRESS, random_word() | 32'h1);
@@ -2058,19 +2503,26 @@ module opa_tb;
     fork
       run_stream(-1);
     join_none
-    for (int phase = 0; phase < ELEMENT_CYCLES; phase++) begin
-      $display("core reset: in mid-update, %0d cycles after a drive code, with cmd_valid held through the reset", phase);
+    for (int round = 0; round < 2 * ELEMENT_CYCLES; round++) begin
+      mask = partial_mask();
+      write_drive_mask(mask);
+      access = "";
+      if (round >= ELEMENT_CYCLES) begin
+        access = round % 2 == 0 ? ", then written at once" : ", then read at once";
+      end
+      $display("core reset: in mid-update, %0d cycles after a drive code, with cmd_valid held through the reset and DRIVE_MASK %02x%s",
+               round % ELEMENT_CYCLES, mask, access);
       wait_completions(2);
       core_step(random_between(20, 300));
-      while (drv_valid != 8'hFF) begin
+      while (drv_valid == 8'h00) begin
         core_step();
       end
 
       // Fall in the cycle that starts phase edges after the code was launched
-      #((phase + random_between(300, 950) / 1000.0) * core_period - core_drive_delay);
+      #((round % ELEMENT_CYCLES + random_between(300, 950) / 1000.0) * core_period - core_drive_delay);
       fork
-        core_reset_hold(phase == 0 ? CORE_RESET_CYCLES : random_between(CORE_RESET_CYCLES, 40));
-        host_during_core_reset();
+        core_reset_hold(round == 0 ? CORE_RESET_CYCLES : random_between(CORE_RESET_CYCLES, 40));
+        host_during_core_reset(round >= ELEMENT_CYCLES, round % 2 == 0);
       join
     end
     wait_completions(3);
@@ -2089,13 +2541,16 @@ module opa_tb;
     offer_command(next_command());
     wait_idle();
 
-    $display("core reset: a command offered from the first cycle after the reset");
+    $display("core reset: a command offered from the first cycle after the reset, each reset clearing a DRIVE_MASK");
     receive_mode = RECEIVE_RANDOM;
     for (int n = 0; n < 3; n++) begin
+      write_drive_mask(n == 0 ? 8'hFF : partial_mask());
       core_reset_at_random_phase(n == 0 ? CORE_RESET_CYCLES : random_between(CORE_RESET_CYCLES, 50));
       core_step();
+      clear_shown_codes();
       offer_command(next_command());
       wait_idle();
+      check_shown_codes(8'h00, 1);
       expect_idle_status();
     end
     check_registers();
@@ -2142,14 +2597,60 @@ module opa_tb;
     host_check(address);
     host_check(blocked_address);
     host_check(SCRATCH_ADDRESS);
+    host_check(DRIVE_MASK_ADDRESS);
+  endtask
+
+  // A DRIVE_MASK write cut by hresetn, then DRIVE_MASK in the first cycle after it
+  int mask_writes_completed = 0;
+  int mask_writes_abandoned = 0;
+  int mask_writes_kept = 0;
+
+  task automatic host_reset_during_mask_write(int offset, bit first_read);
+    logic [7:0] mask;
+    logic [31:0] value;
+    transfer_t result;
+    do begin
+      mask = partial_mask();
+    end while (mask == mask_values[$]);
+    host_align();
+    fork
+      host_transfer(1'b1, DRIVE_MASK_ADDRESS, (random_word() & 32'hFFFF_FF00) | 32'(mask), SIZE_WORD, TRANS_NONSEQ, 1'b0, result);
+      begin
+        if (offset >= 0) begin
+          host_step(offset + 1);
+        end
+        host_reset_pulse(HOST_RESET_CYCLES);
+      end
+    join
+    if (result.done) begin
+      mask_writes_completed++;
+    end else if (result.taken) begin
+      mask_writes_abandoned++;
+    end
+
+    // The master starts in the first hclk cycle after hresetn rises
+    host_step();
+    if (first_read) begin
+      host_read(DRIVE_MASK_ADDRESS, value);
+      if (result.taken && !result.done && value[7:0] == mask) begin
+        mask_writes_kept++;
+      end
+    end else begin
+      write_drive_mask(partial_mask());
+    end
+    host_check(DRIVE_MASK_ADDRESS);
+    host_check(SCRATCH_ADDRESS);
   endtask
 
   task automatic test_host_reset();
+    logic [7:0] mask;
     load_memory();
     receive_mode = RECEIVE_RANDOM;
     host_write(SCRATCH_ADDRESS, random_word());
+    mask = partial_mask();
+    write_drive_mask(mask);
     wait_command_ready();
-    $display("host reset: swept across reads and writes while updates run back to back");
+    $display("host reset: swept across reads and writes while updates run back to back under DRIVE_MASK %02x", mask);
     stream_stop = 1'b0;
     fork
       run_stream(-1);
@@ -2158,6 +2659,14 @@ module opa_tb;
       host_reset_during_access(offset, 1'b1, offset == 3 ? HOST_RESET_CYCLES : random_between(HOST_RESET_CYCLES, 24));
       host_reset_during_access(offset, 1'b0, HOST_RESET_CYCLES);
     end
+    expect_drive_mask(mask, "after 30 host resets");
+
+    $display("host reset: swept across DRIVE_MASK writes, with DRIVE_MASK read or written in the first cycle after each");
+    for (int offset = -1; offset < 14; offset++) begin
+      host_reset_during_mask_write(offset, offset % 2 != 0);
+    end
+    $display("host reset: %0d DRIVE_MASK writes ended before hresetn, %0d were abandoned and %0d of those read back as written",
+             mask_writes_completed, mask_writes_abandoned, mask_writes_kept);
     stream_stop = 1'b1;
     wait (!stream_running);
     wait_idle();
@@ -2257,14 +2766,20 @@ module opa_tb;
     end
   endtask
 
+  // Two sweeps share one load of the memories
+  localparam int SWEEP_PASSES = 2;
+
   task automatic test_reset_sweep();
     load_memory();
     host_write(SCRATCH_ADDRESS, random_word());
     wait_command_ready();
-    for (int kind = 0; kind < 5; kind++) begin
-      $display("reset sweep: %s at its minimum length, in each cycle of an access", reset_kind_name(kind));
-      for (int offset = -1; offset < 14; offset++) begin
-        sweep_reset(kind, offset);
+    for (int pass = 1; pass <= SWEEP_PASSES; pass++) begin
+      for (int kind = 0; kind < 5; kind++) begin
+        $display("reset sweep: pass %0d of %0d, %s at its minimum length, in each cycle of an access", pass, SWEEP_PASSES,
+                 reset_kind_name(kind));
+        for (int offset = -1; offset < 14; offset++) begin
+          sweep_reset(kind, offset);
+        end
       end
     end
     receive_mode = RECEIVE_QUIET;
@@ -2570,6 +3085,7 @@ module opa_tb;
     foreach (observed[e]) begin
       observed[e] = 0;
     end
+    mask_values = '{8'h00};
     fork
       run_core_clock();
       run_host_clock(host_phase);
