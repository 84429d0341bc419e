// Dambulla-OPA top-level testbench

module opa_tb;

  // Array and update timing
  localparam int ELEMENTS = 1024;
  localparam int SLICES = 8;
  localparam int SLICE_ELEMENTS = 128;
  localparam int TAPS = 15;
  localparam int REACH = 7;
  localparam int TURN = 4096;
  localparam int LANES = 5;
  localparam int ELEMENT_CYCLES = (TAPS + LANES - 1) / LANES;
  localparam int INTERVAL = SLICE_ELEMENTS * ELEMENT_CYCLES;
  localparam int LATENCY_LIMIT = INTERVAL + 40;
  localparam int FIRST_CODE_LIMIT = LATENCY_LIMIT - (SLICE_ELEMENTS - 1) * ELEMENT_CYCLES;

  // Reset and access limits
  localparam int CORE_RESET_CYCLES = 24;
  localparam int HOST_RESET_CYCLES = 16;
  localparam int READY_LIMIT = 64;
  localparam int DRIVE_STOP_LIMIT = 5;
  localparam int POWER_UP_SETTLE = 8;
  localparam int SLAVE_SEES_CYCLES = 4;
  localparam int INTERNAL_RESET_CYCLES = 3;
  localparam int ACCESS_LIMIT = 40;

  // Clocks
  localparam real CORE_PERIOD_DEFAULT = 0.943;
  localparam real HCLK_PERIOD = 4.0;
  localparam real HOST_DRIVE_DELAY = 1.0;

  // Register and memory map
  localparam logic [19:0] ID_ADDRESS = 20'h00000;
  localparam logic [19:0] STATUS_ADDRESS = 20'h00004;
  localparam logic [19:0] COUNT_ADDRESS = 20'h00008;
  localparam logic [19:0] CONFIG_ADDRESS = 20'h0000C;
  localparam logic [19:0] SCRATCH_ADDRESS = 20'h00010;
  localparam logic [19:0] MATRIX_BASE = 20'h10000;
  localparam logic [19:0] CALIBRATION_BASE = 20'h20000;
  localparam logic [19:0] BROADCAST_BIT = 20'h08000;
  localparam logic [31:0] ID_VALUE = 32'h4F50_4131;
  localparam logic [31:0] CONFIG_VALUE = (32'(INTERVAL) << 16) | 32'(LANES);
  localparam logic [31:0] STATUS_USED_BITS = 32'h0000_FF07;

  // AHB-Lite codes
  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_BUSY = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ = 2'b11;
  localparam logic [2:0] SIZE_WORD = 3'b010;

  // Reference search limits
  localparam int FIELD_LIMIT = 512;
  localparam int CHOICE_LIMIT = 4;
  localparam longint COMBINATION_LIMIT = 64'd65536;
  localparam int KIND_OFFSET = 15;
  localparam int KIND_SCALE = 16;
  localparam int KIND_CEILING = 17;

  // Receive patterns
  localparam int RECEIVE_QUIET = 0;
  localparam int RECEIVE_RANDOM = 1;
  localparam int RECEIVE_ISOLATED = 2;
  localparam int RECEIVE_EVERY = 3;

  // Error reporting
  localparam int ERROR_PRINT_LIMIT = 20;
  localparam int ERROR_STOP_LIMIT = 40;

  // Ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic hclk = 1'b0;
  logic hresetn = 1'b0;
  logic ahb_hsel = 1'b0;
  logic [19:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = TRANS_IDLE;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = SIZE_WORD;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic cmd_valid = 1'b0;
  logic [31:0] cmd_data = '0;
  logic cmd_ready;
  logic rx_in_valid = 1'b0;
  logic [255:0] rx_in_data = '0;
  logic rx_out_valid;
  logic [255:0] rx_out_data;
  logic [127:0] drv_code;
  logic [55:0] drv_index;
  logic [7:0] drv_valid;
  logic [9:0] scan_out;
  logic hready_hold = 1'b0;

  // The only slave on the bus, so HREADY follows its own HREADYOUT
  assign ahb_hready = ahb_hreadyout && !hready_hold;

  opa_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .cmd_valid     (cmd_valid),
    .cmd_data      (cmd_data),
    .cmd_ready     (cmd_ready),
    .rx_in_valid   (rx_in_valid),
    .rx_in_data    (rx_in_data),
    .rx_out_valid  (rx_out_valid),
    .rx_out_data   (rx_out_data),
    .drv_code      (drv_code),
    .drv_index     (drv_index),
    .drv_valid     (drv_valid),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (10'd0),
    .scan_out      (scan_out)
  );

  // Verdict
  string test_name = "workload";
  int error_count = 0;
  string first_error = "";

  function automatic void finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s, the first: %s", error_count, test_name, first_error);
      $error("%s", first_error);
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    error_count++;
    if (error_count == 1) begin
      first_error = message;
    end
    if (error_count <= ERROR_PRINT_LIMIT) begin
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    end
    if (error_count >= ERROR_STOP_LIMIT) begin
      finish_run();
    end
  endfunction

  // Random numbers
  longint unsigned random_state = 64'h0DA3_B011_5EED_0001;

  function automatic longint unsigned random64();
    longint unsigned value;
    random_state += 64'h9E37_79B9_7F4A_7C15;
    value = random_state;
    value = (value ^ (value >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    value = (value ^ (value >> 27)) * 64'h94D0_49BB_1331_11EB;
    return value ^ (value >> 31);
  endfunction

  function automatic int random_below(int count);
    return int'(random64() % 64'(count));
  endfunction

  function automatic int random_between(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic logic [31:0] random_word();
    longint unsigned value;
    value = random64();
    return value[31:0];
  endfunction

  function automatic logic [255:0] random_bus();
    logic [255:0] value;
    for (int part = 0; part < 4; part++) begin
      value[64 * part +: 64] = random64();
    end
    return value;
  endfunction

  // Clocks
  real core_period = CORE_PERIOD_DEFAULT;
  real core_drive_delay = CORE_PERIOD_DEFAULT / 4.0;
  realtime core_drive_time = -1.0;
  realtime host_drive_time = -1.0;

  task automatic run_core_clock();
    realtime origin;
    longint half;
    origin = $realtime;
    half = 0;
    forever begin
      half++;
      #(origin + half * core_period / 2.0 - $realtime);
      core_clk = ~core_clk;
    end
  endtask

  task automatic run_host_clock(real phase);
    #(phase);
    forever begin
      #(HCLK_PERIOD / 2.0);
      hclk = ~hclk;
    end
  endtask

  // Inputs change a fixed delay after the edge, never at it
  task automatic core_step(int cycles = 1);
    repeat (cycles) @(posedge core_clk);
    #(core_drive_delay);
    core_drive_time = $realtime;
  endtask

  task automatic core_align();
    if ($realtime != core_drive_time) begin
      core_step();
    end
  endtask

  task automatic host_step(int cycles = 1);
    repeat (cycles) @(posedge hclk);
    #(HOST_DRIVE_DELAY);
    host_drive_time = $realtime;
  endtask

  task automatic host_align();
    if ($realtime != host_drive_time) begin
      host_step();
    end
  endtask

  // Reference memory contents, decoded
  int coefficient [ELEMENTS][TAPS];
  int offset [ELEMENTS];
  int scale [ELEMENTS];
  int ceiling [ELEMENTS];
  int command_step = 0;
  int command_base = 0;

  // Reference arithmetic
  function automatic int square_root(longint value);
    longint low;
    longint high;
    longint middle;
    low = 0;
    high = 46341;
    while (low < high) begin
      middle = (low + high + 1) / 2;
      if (middle * middle <= value) begin
        low = middle;
      end else begin
        high = middle - 1;
      end
    end
    return int'(low);
  endfunction

  function automatic int element_phase(int element);
    return (command_base + element * command_step + offset[element]) % TURN;
  endfunction

  function automatic int element_code(int element);
    longint power;
    longint heat;
    int neighbour;
    int root;
    power = 0;
    for (int t = 0; t < TAPS; t++) begin
      neighbour = element + t - REACH;
      if (neighbour >= 0 && neighbour < ELEMENTS) begin
        power += longint'(coefficient[element][t]) * longint'(element_phase(neighbour));
      end
    end
    if (power < 0) begin
      power = 0;
    end
    heat = (power * longint'(scale[element])) >> 16;
    root = square_root(heat);
    return root < ceiling[element] ? root : ceiling[element];
  endfunction

  // Host writes in flight and on record
  typedef struct {
    realtime start_time;
    realtime rise_time;
    bit doubtful;
    bit calibration;
    bit broadcast;
    int slice_index;
    int element;
    int word;
    logic [31:0] data;
  } write_record_t;

  write_record_t write_log [$];
  write_record_t open_write;
  bit open_write_valid = 1'b0;
  logic [31:0] latest [int];
  logic [31:0] doubtful_old [int];
  logic [31:0] scratch_value = '0;
  bit scratch_known = 1'b1;

  function automatic write_record_t empty_record();
    write_record_t record;
    record.start_time = 0.0;
    record.rise_time = 0.0;
    record.doubtful = 1'b0;
    record.calibration = 1'b0;
    record.broadcast = 1'b0;
    record.slice_index = 0;
    record.element = 0;
    record.word = 0;
    record.data = '0;
    return record;
  endfunction

  function automatic logic [19:0] matrix_address(int slice_index, int element, int word, bit broadcast = 1'b0);
    return MATRIX_BASE | (broadcast ? BROADCAST_BIT : 20'h0) | 20'(slice_index << 12) | 20'(element << 5) | 20'(word << 2);
  endfunction

  function automatic logic [19:0] calibration_address(int slice_index, int element, int word, bit broadcast = 1'b0);
    return CALIBRATION_BASE | (broadcast ? BROADCAST_BIT : 20'h0) | 20'(slice_index << 12) | 20'(element << 5) | 20'(word << 2);
  endfunction

  function automatic int word_key(bit calibration, int slice_index, int element, int word);
    return int'(calibration ? calibration_address(slice_index, element, word) : matrix_address(slice_index, element, word));
  endfunction

  function automatic bit decode_memory(logic [19:0] address, output write_record_t record);
    record = empty_record();
    if (address[1:0] != 2'b00) begin
      return 1'b0;
    end
    if (address[19:16] == 4'h1) begin
      record.calibration = 1'b0;
      record.word = int'(address[4:2]);
    end else if (address[19:16] == 4'h2 && address[4:3] == 2'b00) begin
      record.calibration = 1'b1;
      record.word = int'(address[2]);
    end else begin
      return 1'b0;
    end
    record.broadcast = address[15];
    record.slice_index = int'(address[14:12]);
    record.element = int'(address[11:5]);
    return 1'b1;
  endfunction

  function automatic bit record_covers(write_record_t record, int key);
    for (int s = 0; s < SLICES; s++) begin
      if ((record.broadcast || s == record.slice_index) && word_key(record.calibration, s, record.element, record.word) == key) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic string word_name(int key);
    return $sformatf("%s slice %0d element %0d word %0d", key[17] ? "calibration" : "matrix", (key >> 12) & 7, (key >> 5) & 127,
                     key[17] ? (key >> 2) & 1 : (key >> 2) & 7);
  endfunction

  // Update the reference with a write that every later update sees
  function automatic void apply_write(write_record_t record);
    int element;
    for (int s = 0; s < SLICES; s++) begin
      if (!record.broadcast && s != record.slice_index) begin
        continue;
      end
      element = SLICE_ELEMENTS * s + record.element;
      if (record.calibration && record.word == 0) begin
        offset[element] = int'(record.data[11:0]);
        scale[element] = int'(record.data[31:16]);
      end else if (record.calibration) begin
        ceiling[element] = int'(record.data[15:0]);
      end else begin
        coefficient[element][2 * record.word] = int'($signed(record.data[15:0]));
        if (record.word < 7) begin
          coefficient[element][2 * record.word + 1] = int'($signed(record.data[31:16]));
        end
      end
    end
  endfunction

  function automatic void settle_doubtful(int key, bit took_effect, realtime when);
    for (int k = 0; k < write_log.size(); k++) begin
      if (write_log[k].doubtful && record_covers(write_log[k], key)) begin
        if (took_effect) begin
          write_log[k].doubtful = 1'b0;
          write_log[k].rise_time = when;
        end else begin
          write_log.delete(k);
        end
        break;
      end
    end
    doubtful_old.delete(key);
  endfunction

  function automatic void commit_write(write_record_t record);
    int key;
    write_log.push_back(record);
    for (int s = 0; s < SLICES; s++) begin
      if (!record.broadcast && s != record.slice_index) begin
        continue;
      end
      key = word_key(record.calibration, s, record.element, record.word);
      if (doubtful_old.exists(key)) begin
        settle_doubtful(key, 1'b1, record.rise_time);
      end
      latest[key] = record.data;
    end
  endfunction

  // A write that ended without a sure outcome stays open until a read settles it
  function automatic void note_doubtful(write_record_t record);
    int key;
    record.doubtful = 1'b1;
    write_log.push_back(record);
    for (int s = 0; s < SLICES; s++) begin
      if (!record.broadcast && s != record.slice_index) begin
        continue;
      end
      key = word_key(record.calibration, s, record.element, record.word);
      if (!doubtful_old.exists(key)) begin
        doubtful_old[key] = latest.exists(key) ? latest[key] : record.data;
      end
      latest[key] = record.data;
    end
  endfunction

  function automatic void check_memory_read(logic [19:0] address, logic [31:0] value, realtime when);
    write_record_t record;
    int key;
    if (!decode_memory(address, record) || record.broadcast) begin
      return;
    end
    key = word_key(record.calibration, record.slice_index, record.element, record.word);
    if (!latest.exists(key)) begin
      return;
    end
    if (doubtful_old.exists(key)) begin
      if (value == latest[key]) begin
        settle_doubtful(key, 1'b1, when);
      end else if (value == doubtful_old[key]) begin
        latest[key] = value;
        settle_doubtful(key, 1'b0, when);
      end else begin
        fail($sformatf("read of %s after an interrupted write gives %08x, expected the old %08x or the new %08x", word_name(key), value,
                       doubtful_old[key], latest[key]));
        settle_doubtful(key, 1'b0, when);
      end
    end else if (value != latest[key]) begin
      fail($sformatf("read of %s gives %08x, expected %08x", word_name(key), value, latest[key]));
    end
  endfunction

  // Core-side state seen by the monitors
  longint core_cycle = 0;
  longint fall_cycle = 0;
  longint rise_cycle = 0;
  realtime fall_time = 0.0;
  realtime rise_time = 0.0;
  longint cut_cycle = POWER_UP_SETTLE;
  bit cut_pending = 1'b1;
  bit ready_recovering = 1'b1;
  bit ready_sampled = 1'b0;
  longint ready_at = 0;
  longint ready_changes = 0;
  longint ready_delay_max = 0;
  longint ready_return_cycle = 0;
  longint last_accept_cycle = 0;
  longint reset_falls = 0;
  longint accept_total = 0;
  longint complete_total = 0;
  longint count_since_reset = 0;
  int last_tag = 0;
  int tag_history [$];
  longint accept_cycle_q [$];
  realtime accept_time_q [$];
  logic [31:0] accept_command_q [$];

  // Drive-code stream state
  int stream_index = 0;
  longint last_code_cycle = 0;
  longint first_code_latency = -1;
  int observed [ELEMENTS];
  longint previous_last_code = -1;
  longint previous_accept = -1;
  longint steady_interval = -1;
  longint latency_max = 0;
  int updates_checked = 0;
  int field_updates = 0;
  bit vectors_active = 1'b0;
  int vector_update = 0;
  logic [15:0] vector_codes [16 * ELEMENTS];

  // Receive checker state
  bit receive_history_valid [2];
  logic [255:0] receive_history_data [2];
  logic [255:0] receive_last = '0;
  bit receive_seen = 1'b0;
  longint receive_in_count = 0;
  longint receive_out_count = 0;

  // Track the core reset
  always @(negedge core_rst_n) begin
    fall_cycle = core_cycle;
    fall_time = $realtime;
    cut_cycle = core_cycle + DRIVE_STOP_LIMIT;
    cut_pending = 1'b1;
    ready_at = 0;
    reset_falls++;
    count_since_reset = 0;
    last_tag = 0;
    scratch_value = '0;
  end

  always @(posedge core_rst_n) begin
    rise_cycle = core_cycle;
    rise_time = $realtime;
    ready_recovering = 1'b1;
  end

  // Check the receive pass-through
  function automatic void check_receive();
    if (core_cycle >= 4) begin
      if (rx_out_valid !== receive_history_valid[1]) begin
        fail($sformatf("rx_out_valid is %0d at core cycle %0d, rx_in_valid two cycles earlier was %0d", rx_out_valid, core_cycle,
                       receive_history_valid[1]));
      end else if (rx_out_valid && rx_out_data !== receive_history_data[1]) begin
        fail($sformatf("rx_out_data at core cycle %0d is %h, expected %h", core_cycle, rx_out_data, receive_history_data[1]));
      end else if (!rx_out_valid && receive_seen && rx_out_data !== receive_last) begin
        fail($sformatf("rx_out_data changed to %h at core cycle %0d without rx_out_valid", rx_out_data, core_cycle));
      end
      if (receive_history_valid[1]) begin
        receive_last = receive_history_data[1];
        receive_seen = 1'b1;
        receive_out_count++;
      end
    end
    receive_history_valid[1] = receive_history_valid[0];
    receive_history_data[1] = receive_history_data[0];
    receive_history_valid[0] = rx_in_valid;
    receive_history_data[0] = rx_in_data;
    if (rx_in_valid) begin
      receive_in_count++;
    end
  endfunction

  // Reference search over fields that host writes change during an update
  int field_count = 0;
  int field_element [FIELD_LIMIT];
  int field_kind [FIELD_LIMIT];
  int field_choices [FIELD_LIMIT];
  int field_value [FIELD_LIMIT][CHOICE_LIMIT];
  int field_parent [FIELD_LIMIT];
  int element_field [ELEMENTS];
  logic [31:0] update_command = '0;

  function automatic int field_get(int element, int kind);
    case (kind)
      KIND_OFFSET: return offset[element];
      KIND_SCALE: return scale[element];
      KIND_CEILING: return ceiling[element];
      default: return coefficient[element][kind];
    endcase
  endfunction

  function automatic void field_set(int element, int kind, int value);
    case (kind)
      KIND_OFFSET: offset[element] = value;
      KIND_SCALE: scale[element] = value;
      KIND_CEILING: ceiling[element] = value;
      default: coefficient[element][kind] = value;
    endcase
  endfunction

  function automatic int field_root(int field);
    while (field_parent[field] != field) begin
      field = field_parent[field];
    end
    return field;
  endfunction

  function automatic void add_field(int element, int kind, int value);
    int found;
    found = -1;
    for (int f = 0; f < field_count; f++) begin
      if (field_element[f] == element && field_kind[f] == kind) begin
        found = f;
      end
    end
    if (found < 0) begin
      if (field_count == FIELD_LIMIT) begin
        fail("the bench cannot follow this many host writes during one update");
        return;
      end
      found = field_count;
      field_count++;
      field_element[found] = element;
      field_kind[found] = kind;
      field_choices[found] = 1;
      field_value[found][0] = field_get(element, kind);
      field_parent[found] = found;
    end
    for (int c = 0; c < field_choices[found]; c++) begin
      if (field_value[found][c] == value) begin
        return;
      end
    end
    if (field_choices[found] == CHOICE_LIMIT) begin
      fail("the bench cannot follow this many writes to one field during one update");
      return;
    end
    field_value[found][field_choices[found]] = value;
    field_choices[found]++;
  endfunction

  function automatic void add_write_fields(write_record_t record);
    int element;
    for (int s = 0; s < SLICES; s++) begin
      if (!record.broadcast && s != record.slice_index) begin
        continue;
      end
      element = SLICE_ELEMENTS * s + record.element;
      if (record.calibration && record.word == 0) begin
        add_field(element, KIND_OFFSET, int'(record.data[11:0]));
        add_field(element, KIND_SCALE, int'(record.data[31:16]));
      end else if (record.calibration) begin
        add_field(element, KIND_CEILING, int'(record.data[15:0]));
      end else begin
        add_field(element, 2 * record.word, int'($signed(record.data[15:0])));
        if (record.word < 7) begin
          add_field(element, 2 * record.word + 1, int'($signed(record.data[31:16])));
        end
      end
    end
  endfunction

  function automatic string code_message(int element, int expected, string note);
    return $sformatf("update %0d (cmd_data %08x): slice %0d element %0d gives code %0d, expected %0d%s", updates_checked, update_command,
                     element / SLICE_ELEMENTS, element % SLICE_ELEMENTS, observed[element], expected, note);
  endfunction

  // Find one choice of old and new field values that gives every observed code
  function automatic void check_group(int root);
    int members [$];
    int elements [$];
    longint combinations;
    longint rest;
    bit matched;
    int newest;
    int oldest;
    combinations = 1;
    for (int f = 0; f < field_count; f++) begin
      if (field_root(f) == root) begin
        members.push_back(f);
        combinations *= field_choices[f];
      end
    end
    for (int e = 0; e < ELEMENTS; e++) begin
      if (element_field[e] >= 0 && field_root(element_field[e]) == root) begin
        elements.push_back(e);
      end
    end
    if (combinations > COMBINATION_LIMIT) begin
      fail($sformatf("the bench cannot follow %0d combinations of host writes around element %0d", combinations, elements[0]));
      return;
    end
    field_updates++;
    for (longint combination = 0; combination < combinations; combination++) begin
      rest = combination;
      for (int m = 0; m < members.size(); m++) begin
        field_set(field_element[members[m]], field_kind[members[m]], field_value[members[m]][rest % field_choices[members[m]]]);
        rest = rest / field_choices[members[m]];
      end
      matched = 1'b1;
      for (int k = 0; k < elements.size(); k++) begin
        if (element_code(elements[k]) != observed[elements[k]]) begin
          matched = 1'b0;
          break;
        end
      end
      if (matched) begin
        break;
      end
    end
    if (!matched) begin
      for (int k = 0; k < elements.size(); k++) begin
        for (int m = 0; m < members.size(); m++) begin
          field_set(field_element[members[m]], field_kind[members[m]], field_value[members[m]][field_choices[members[m]] - 1]);
        end
        newest = element_code(elements[k]);
        for (int m = 0; m < members.size(); m++) begin
          field_set(field_element[members[m]], field_kind[members[m]], field_value[members[m]][0]);
        end
        oldest = element_code(elements[k]);
        if (observed[elements[k]] != newest && observed[elements[k]] != oldest) begin
          fail(code_message(elements[k], newest, $sformatf(" with the host's new values, %0d with the old ones", oldest)));
          break;
        end
      end
    end
    for (int m = 0; m < members.size(); m++) begin
      field_set(field_element[members[m]], field_kind[members[m]], field_value[members[m]][0]);
    end
  endfunction

  // Compare a finished update with the reference
  function automatic void evaluate_update(logic [31:0] command, realtime accept_time, realtime end_time);
    int low;
    int high;
    int expected;
    update_command = command;
    command_step = int'(command[11:0]);
    command_base = int'(command[23:12]);
    while (write_log.size() > 0 && !write_log[0].doubtful && write_log[0].rise_time < accept_time) begin
      apply_write(write_log.pop_front());
    end

    // Gather the fields that writes around this update change
    field_count = 0;
    foreach (write_log[k]) begin
      if (write_log[k].start_time <= end_time) begin
        add_write_fields(write_log[k]);
      end
    end
    if (open_write_valid && open_write.start_time <= end_time) begin
      add_write_fields(open_write);
    end
    for (int e = 0; e < ELEMENTS; e++) begin
      element_field[e] = -1;
    end
    for (int f = 0; f < field_count; f++) begin
      low = field_element[f];
      high = field_element[f];
      if (field_kind[f] == KIND_OFFSET) begin
        low = low - REACH < 0 ? 0 : low - REACH;
        high = high + REACH >= ELEMENTS ? ELEMENTS - 1 : high + REACH;
      end
      for (int e = low; e <= high; e++) begin
        if (element_field[e] < 0) begin
          element_field[e] = f;
        end else if (field_root(element_field[e]) != field_root(f)) begin
          field_parent[field_root(f)] = field_root(element_field[e]);
        end
      end
    end

    // Check the elements that no write touches, then each group that one does
    for (int e = 0; e < ELEMENTS; e++) begin
      if (element_field[e] < 0) begin
        expected = element_code(e);
        if (observed[e] != expected) begin
          fail(code_message(e, expected, ""));
        end
      end
    end
    for (int f = 0; f < field_count; f++) begin
      if (field_root(f) == f) begin
        check_group(f);
      end
    end
    updates_checked++;
  endfunction

  function automatic void compare_vectors();
    int expected;
    for (int e = 0; e < ELEMENTS; e++) begin
      expected = int'(vector_codes[vector_update * ELEMENTS + e]);
      if (observed[e] != expected) begin
        fail($sformatf("vector command %0d: slice %0d element %0d gives code %0d, the Python model gives %0d", vector_update,
                       e / SLICE_ELEMENTS, e % SLICE_ELEMENTS, observed[e], expected));
      end
    end
    vector_update++;
  endfunction

  function automatic void drop_update();
    void'(accept_cycle_q.pop_front());
    void'(accept_time_q.pop_front());
    void'(accept_command_q.pop_front());
    stream_index = 0;
    previous_last_code = -1;
  endfunction

  function automatic void finish_update();
    longint accept_cycle;
    realtime accept_time;
    logic [31:0] command;
    longint latency;
    accept_cycle = accept_cycle_q.pop_front();
    accept_time = accept_time_q.pop_front();
    command = accept_command_q.pop_front();

    // An update that ends inside the reset's stop window counts for nothing
    if (!core_rst_n) begin
      return;
    end
    latency = last_code_cycle - accept_cycle;
    if (latency > LATENCY_LIMIT) begin
      fail($sformatf("the last code of the update taken at core cycle %0d appears %0d cycles later, over %0d", accept_cycle, latency,
                     LATENCY_LIMIT));
    end
    if (latency > latency_max) begin
      latency_max = latency;
    end
    if (previous_last_code >= 0 && accept_cycle - previous_accept == INTERVAL) begin
      steady_interval = last_code_cycle - previous_last_code;
      if (steady_interval != INTERVAL) begin
        fail($sformatf("last codes of back-to-back updates are %0d cycles apart, not %0d", steady_interval, INTERVAL));
      end
    end
    previous_last_code = last_code_cycle;
    previous_accept = accept_cycle;
    complete_total++;
    count_since_reset++;
    last_tag = int'(command[31:24]);
    tag_history.push_back(last_tag);
    evaluate_update(command, accept_time, $realtime);
    if (vectors_active) begin
      compare_vectors();
    end
  endfunction

  // Check the drive-code streams
  function automatic void check_drive_codes();
    longint appear;
    longint latency;
    int index;
    appear = core_cycle - 1;
    if (cut_pending && core_cycle > cut_cycle) begin
      accept_cycle_q.delete();
      accept_time_q.delete();
      accept_command_q.delete();
      stream_index = 0;
      cut_pending = 1'b0;
      previous_last_code = -1;
    end
    if (drv_valid != 8'h00 && drv_valid != 8'hFF) begin
      if (!(cut_pending && accept_cycle_q.size() == 0)) begin
        fail($sformatf("drv_valid is %02x at core cycle %0d, the streams are not in the same cycles", drv_valid, core_cycle));
      end
      return;
    end
    if (drv_valid == 8'h00) begin
      if (cut_pending || accept_cycle_q.size() == 0) begin
        return;
      end
      if (stream_index > 0 && appear - last_code_cycle >= ELEMENT_CYCLES) begin
        fail($sformatf("no code for element %0d, %0d cycles after element %0d", stream_index, ELEMENT_CYCLES, stream_index - 1));
        drop_update();
      end else if (stream_index == 0) begin
        latency = appear - accept_cycle_q[0];
        if (latency > (first_code_latency >= 0 ? first_code_latency : FIRST_CODE_LIMIT)) begin
          fail($sformatf("no first code %0d cycles after the command taken at core cycle %0d", latency, accept_cycle_q[0]));
          drop_update();
        end
      end
      return;
    end

    // A code in every stream
    if (accept_cycle_q.size() == 0) begin
      if (!cut_pending && core_cycle - fall_cycle <= 2 * DRIVE_STOP_LIMIT) begin
        fail($sformatf("drv_valid is still 1 at core_clk edge %0d after core_rst_n fell (element %0d, core cycle %0d), past the limit of %0d cycles",
                       core_cycle - fall_cycle, drv_index[6:0], core_cycle, DRIVE_STOP_LIMIT));
      end else if (!cut_pending) begin
        fail($sformatf("drive codes at core cycle %0d with no update in progress (index %0d)", core_cycle, drv_index[6:0]));
      end
      return;
    end
    for (int s = 0; s < SLICES; s++) begin
      index = int'(drv_index[7 * s +: 7]);
      if (index != stream_index) begin
        fail($sformatf("stream %0d gives index %0d at core cycle %0d, expected %0d", s, index, core_cycle, stream_index));
      end
      observed[SLICE_ELEMENTS * s + stream_index] = int'(drv_code[16 * s +: 16]);
    end
    if (stream_index == 0) begin
      latency = appear - accept_cycle_q[0];
      if (first_code_latency < 0) begin
        first_code_latency = latency;
        $display("monitor: the first drive code appears %0d cycles after the acceptance edge", latency);
        if (latency > FIRST_CODE_LIMIT) begin
          fail($sformatf("the first code appears %0d cycles after acceptance, so the last cannot be within %0d", latency, LATENCY_LIMIT));
        end
      end else if (latency != first_code_latency) begin
        fail($sformatf("the first code appears %0d cycles after acceptance, earlier updates took %0d", latency, first_code_latency));
      end
    end else if (appear - last_code_cycle != ELEMENT_CYCLES) begin
      fail($sformatf("codes of elements %0d and %0d are %0d cycles apart, not %0d", stream_index - 1, stream_index,
                     appear - last_code_cycle, ELEMENT_CYCLES));
    end
    last_code_cycle = appear;
    stream_index++;
    if (stream_index == SLICE_ELEMENTS) begin
      stream_index = 0;
      finish_update();
    end
  endfunction

  // Check cmd_ready and take commands
  function automatic void check_command_port();
    string taken;
    if (cmd_ready != ready_sampled) begin
      ready_changes++;
    end
    ready_sampled = cmd_ready;

    // Require cmd_ready 0 from the first edge after the fall. An edge in the same time step as the fall is not after it, and the
    // first two edges after power-up come before the reset has acted.
    if (!core_rst_n) begin
      if (cmd_ready && core_cycle > 2 && $realtime != fall_time) begin
        taken = "";
        if (cmd_valid) begin
          taken = ", with cmd_valid 1, so the port takes a command during the reset";
        end
        fail($sformatf("cmd_ready is 1 at core_clk edge %0d after core_rst_n fell (core cycle %0d)%s", core_cycle - fall_cycle, core_cycle,
                       taken));
      end
      if (cmd_valid && cmd_ready) begin
        accept_cycle_q.push_back(core_cycle);
        accept_time_q.push_back($realtime);
        accept_command_q.push_back(cmd_data);
        accept_total++;
        last_accept_cycle = core_cycle;
      end
      return;
    end
    if (ready_recovering) begin
      if (!cmd_ready) begin
        if (core_cycle == rise_cycle + READY_LIMIT + 1) begin
          fail($sformatf("cmd_ready is still 0 %0d cycles after core_rst_n rose", READY_LIMIT));
        end
        return;
      end
      ready_recovering = 1'b0;
      ready_return_cycle = core_cycle;
      if (core_cycle - rise_cycle > ready_delay_max) begin
        ready_delay_max = core_cycle - rise_cycle;
      end
    end else if (core_cycle < ready_at) begin
      if (cmd_ready) begin
        fail($sformatf("cmd_ready is 1 %0d cycles after the acceptance at core cycle %0d, before %0d", core_cycle - (ready_at - INTERVAL),
                       ready_at - INTERVAL, INTERVAL));
      end
    end else if (!cmd_ready) begin
      fail($sformatf("cmd_ready is 0 at core cycle %0d, %0d cycles after the acceptance at %0d", core_cycle,
                     core_cycle - (ready_at - INTERVAL), ready_at - INTERVAL));
    end
    if (cmd_valid && cmd_ready) begin
      accept_cycle_q.push_back(core_cycle);
      accept_time_q.push_back($realtime);
      accept_command_q.push_back(cmd_data);
      accept_total++;
      last_accept_cycle = core_cycle;
      ready_at = core_cycle + INTERVAL;
    end
  endfunction

  always @(posedge core_clk) begin
    core_cycle++;
    check_receive();
    check_drive_codes();
    check_command_port();
  end

  // Check the slave's idle answer and its answer during hresetn
  longint hclk_cycle = 0;
  bit host_reset_sampled = 1'b1;
  bit host_data_phase = 1'b0;

  always @(posedge hclk) begin
    hclk_cycle++;
    if (hclk_cycle > 1 && (host_reset_sampled || !host_data_phase) && (!ahb_hreadyout || ahb_hresp)) begin
      fail($sformatf("hreadyout %0d and hresp %0d at hclk cycle %0d %s", ahb_hreadyout, ahb_hresp, hclk_cycle,
                     host_reset_sampled ? "during hresetn" : "with no transfer in progress"));
    end
    host_reset_sampled = !hresetn;
  end

  // Register checks against the state around an access
  typedef struct {
    longint accepts;
    longint completes;
    longint falls;
    longint ready_changes;
    bit ready;
    bit pending;
    int queued;
    bit in_reset;
    bit recovering;
    longint count;
    int tag;
  } snapshot_t;

  snapshot_t access_before;
  snapshot_t access_after;

  function automatic snapshot_t take_snapshot();
    snapshot_t now;
    now.accepts = accept_total;
    now.completes = complete_total;
    now.falls = reset_falls;
    now.ready_changes = ready_changes;
    now.ready = ready_sampled;
    now.pending = accept_cycle_q.size() > 0;
    now.queued = accept_cycle_q.size();
    now.in_reset = !core_rst_n;
    now.recovering = ready_recovering;
    now.count = count_since_reset;
    now.tag = last_tag;
    return now;
  endfunction

  function automatic bit core_quiet(snapshot_t before_access, snapshot_t after_access);
    return before_access.falls == after_access.falls && !before_access.in_reset && !after_access.in_reset;
  endfunction

  function automatic bit tag_allowed(int tag, snapshot_t before_access, snapshot_t after_access);
    if (tag == before_access.tag) begin
      return 1'b1;
    end
    for (longint k = before_access.completes; k < after_access.completes; k++) begin
      if (tag_history[k] == tag) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void check_status(logic [31:0] value, snapshot_t before_access, snapshot_t after_access);
    if ((value & ~STATUS_USED_BITS) != 0) begin
      fail($sformatf("STATUS %08x has unused bits set", value));
    end
    if (value[1] && !value[2]) begin
      fail($sformatf("STATUS %08x shows cmd_ready without loaded", value));
    end
    if (!core_quiet(before_access, after_access)) begin
      return;
    end
    if (before_access.accepts == after_access.accepts && before_access.completes == after_access.completes && value[0] != before_access.pending) begin
      fail($sformatf("STATUS %08x has busy %0d, expected %0d", value, value[0], before_access.pending));
    end

    // An update that was running before the access and had not ended after it keeps busy set throughout
    if (after_access.completes - before_access.completes < before_access.queued && !value[0]) begin
      fail($sformatf("STATUS %08x has busy 0 while %0d of %0d updates taken before the read were still running", value,
                     before_access.queued - (after_access.completes - before_access.completes), before_access.queued));
    end
    if (before_access.ready_changes == after_access.ready_changes && value[1] != before_access.ready) begin
      fail($sformatf("STATUS %08x has cmd_ready %0d while the port is %0d", value, value[1], before_access.ready));
    end
    if (!before_access.recovering && !value[2]) begin
      fail($sformatf("STATUS %08x has loaded 0 long after the core reset", value));
    end
    if (!tag_allowed(int'(value[15:8]), before_access, after_access)) begin
      fail($sformatf("STATUS %08x has last_tag %02x, expected %02x", value, value[15:8], before_access.tag));
    end
  endfunction

  function automatic void check_read_value(logic [19:0] address, logic [31:0] value, realtime when);
    case (address)
      ID_ADDRESS: begin
        if (value != ID_VALUE) begin
          fail($sformatf("ID reads %08x, expected %08x", value, ID_VALUE));
        end
      end
      CONFIG_ADDRESS: begin
        if (value != CONFIG_VALUE) begin
          fail($sformatf("CONFIG reads %08x, expected %08x", value, CONFIG_VALUE));
        end
      end
      STATUS_ADDRESS: begin
        check_status(value, access_before, access_after);
      end
      COUNT_ADDRESS: begin
        if (core_quiet(access_before, access_after) && (value < access_before.count || value > access_after.count)) begin
          fail($sformatf("UPDATE_COUNT reads %0d, expected %0d to %0d", value, access_before.count, access_after.count));
        end
      end
      SCRATCH_ADDRESS: begin
        if (!core_quiet(access_before, access_after) || !scratch_known) begin
          scratch_value = value;
          scratch_known = core_quiet(access_before, access_after);
        end else if (value != scratch_value) begin
          fail($sformatf("SCRATCH reads %08x, expected %08x", value, scratch_value));
        end
      end
      default: begin
        check_memory_read(address, value, when);
      end
    endcase
  endfunction

  // AHB-Lite master
  typedef struct {
    bit taken;
    bit done;
    bit error;
    logic [31:0] data;
    int cycles;
    realtime start_time;
    realtime rise_time;
  } transfer_t;

  bit host_bus_taken = 1'b0;
  longint transfer_total = 0;

  function automatic string outcome_text(transfer_t result);
    if (!result.taken) begin
      return "not taken";
    end
    if (!result.done) begin
      return $sformatf("abandoned after %0d cycles", result.cycles);
    end
    if (result.error) begin
      return $sformatf("ERROR after %0d cycles", result.cycles);
    end
    return $sformatf("OKAY after %0d cycles", result.cycles);
  endfunction

  // Requests to the host agent
  bit job_write = 1'b0;
  logic [19:0] job_address = '0;
  logic [31:0] job_data = '0;
  logic [2:0] job_size = SIZE_WORD;
  logic [1:0] job_trans = TRANS_NONSEQ;
  bit job_quiet = 1'b0;
  int job_number = 0;
  int answer_number = 0;
  transfer_t answer;

  // One transfer from a drive point. An ERROR on a quiet transfer means that it had no effect.
  task automatic host_transfer(input bit write, input logic [19:0] address, input logic [31:0] data, input logic [2:0] size,
                               input logic [1:0] trans, input bit quiet, output transfer_t result);
    int ticket;
    while (host_bus_taken) begin
      @(posedge hclk);
    end
    host_bus_taken = 1'b1;
    job_write = write;
    job_address = address;
    job_data = data;
    job_size = size;
    job_trans = trans;
    job_quiet = quiet;
    job_number++;
    ticket = job_number;
    while (answer_number != ticket) begin
      @(answer_number);
    end
    result = answer;
    host_bus_taken = 1'b0;
  endtask

  // The only process that drives the bus, so that the transfer sequence exists once
  task automatic perform_transfer(input bit write, input logic [19:0] address, input logic [31:0] data, input logic [2:0] size,
                                  input logic [1:0] trans, input bit quiet, output transfer_t result);
    write_record_t record;
    bit memory_write;
    bit error_started;
    result.taken = 1'b0;
    result.done = 1'b0;
    result.error = 1'b0;
    result.data = '0;
    result.cycles = 0;
    result.start_time = 0.0;
    result.rise_time = 0.0;
    error_started = 1'b0;
    host_align();
    memory_write = write && size == SIZE_WORD && decode_memory(address, record);
    record.data = data;
    access_before = take_snapshot();

    // Address phase
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = trans;
    ahb_hwrite = write;
    ahb_hsize = size;
    @(posedge hclk);
    result.start_time = $realtime;
    result.taken = hresetn && ahb_hready;
    if (memory_write && result.taken) begin
      record.start_time = $realtime;
      open_write = record;
      open_write_valid = 1'b1;
    end
    #(HOST_DRIVE_DELAY);
    host_drive_time = $realtime;
    ahb_hsel = 1'b0;
    ahb_htrans = TRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_haddr = 20'(random_word());
    ahb_hwdata = data;

    // Data phase
    if (result.taken) begin
      transfer_total++;
      host_data_phase = 1'b1;
      forever begin
        @(posedge hclk);
        if (!hresetn) begin
          break;
        end
        result.cycles++;
        if (ahb_hreadyout) begin
          result.done = 1'b1;
          result.error = ahb_hresp;
          result.data = ahb_hrdata;
          result.rise_time = $realtime - HCLK_PERIOD;
          if (ahb_hresp && !error_started) begin
            fail($sformatf("the ERROR response to %05x has no first cycle with hreadyout 0", address));
          end else if (!ahb_hresp && error_started) begin
            fail($sformatf("the response to %05x starts as ERROR and ends as OKAY", address));
          end
          break;
        end
        if (ahb_hresp) begin
          if (error_started) begin
            fail($sformatf("the ERROR response to %05x holds hreadyout 0 for more than one cycle", address));
          end
          error_started = 1'b1;
        end else if (error_started) begin
          fail($sformatf("the ERROR response to %05x drops hresp before hreadyout rises", address));
        end
        if (result.cycles > ACCESS_LIMIT) begin
          fail($sformatf("the %s of %05x has no answer after %0d hclk cycles", write ? "write" : "read", address, ACCESS_LIMIT));
          break;
        end
      end
      #(HOST_DRIVE_DELAY);
      host_drive_time = $realtime;
      host_data_phase = 1'b0;
    end
    access_after = take_snapshot();

    // Record what the write did
    if (memory_write && result.taken) begin
      open_write_valid = 1'b0;
      if (result.done && !result.error) begin
        record.rise_time = result.rise_time;
        commit_write(record);
      end else if (!(result.done && quiet)) begin
        record.rise_time = $realtime;
        note_doubtful(record);
      end
    end else if (write && address == SCRATCH_ADDRESS && size == SIZE_WORD && result.taken) begin
      if (result.done && !result.error) begin
        scratch_value = data;
        scratch_known = core_quiet(access_before, access_after);
      end else if (!(result.done && quiet)) begin
        scratch_known = 1'b0;
      end
    end
    if (!write && result.done && !result.error) begin
      check_read_value(address, result.data, $realtime);
    end
  endtask

  initial begin
    transfer_t result;
    forever begin
      wait (job_number != answer_number);
      perform_transfer(job_write, job_address, job_data, job_size, job_trans, job_quiet, result);
      answer = result;
      answer_number = job_number;
    end
  end

  task automatic host_write(logic [19:0] address, logic [31:0] data);
    transfer_t result;
    host_transfer(1'b1, address, data, SIZE_WORD, TRANS_NONSEQ, 1'b0, result);
    if (!result.done || result.error) begin
      fail($sformatf("write of %08x to %05x ended %s", data, address, outcome_text(result)));
    end
  endtask

  task automatic host_read(logic [19:0] address, output logic [31:0] data);
    transfer_t result;
    host_transfer(1'b0, address, '0, SIZE_WORD, TRANS_NONSEQ, 1'b0, result);
    data = result.data;
    if (!result.done || result.error) begin
      fail($sformatf("read of %05x ended %s", address, outcome_text(result)));
    end
  endtask

  task automatic host_check(logic [19:0] address);
    logic [31:0] data;
    host_read(address, data);
  endtask

  task automatic host_expect_error(bit write, logic [19:0] address, logic [2:0] size);
    transfer_t result;
    logic [31:0] data;
    data = random_word();
    host_transfer(write, address, data, size, TRANS_NONSEQ, 1'b1, result);
    if (!result.done || !result.error) begin
      fail($sformatf("%s of %05x with hsize %0d ended %s, expected ERROR", write ? "write" : "read", address, size, outcome_text(result)));
    end
  endtask

  // Command source
  logic [31:0] command_list [$];
  int next_tag = 1;
  bit stream_stop = 1'b0;
  bit stream_running = 1'b0;

  function automatic logic [31:0] next_command();
    logic [31:0] command;
    logic [7:0] tag;
    if (command_list.size() > 0) begin
      return command_list.pop_front();
    end
    // Rotate the count right by one, so that bit 7 of the tag alternates from command to command and every tag stays nonzero
    tag = 8'(next_tag);
    command = {{tag[0], tag[7:1]}, 12'(random_below(TURN)), 12'(random_below(TURN))};
    next_tag = next_tag % 255 + 1;
    return command;
  endfunction

  task automatic offer_command(logic [31:0] command);
    longint taken_before;
    core_align();
    taken_before = accept_total;
    cmd_valid = 1'b1;
    cmd_data = command;
    while (accept_total == taken_before) begin
      core_step();
    end
    cmd_valid = 1'b0;
  endtask

  // Hold cmd_valid for count commands, or until stopped when count is negative
  task automatic run_stream(int count);
    longint taken_before;
    core_align();
    stream_running = 1'b1;
    for (int k = 0; count < 0 ? !stream_stop : k < count; k++) begin
      taken_before = accept_total;
      cmd_valid = 1'b1;
      cmd_data = next_command();
      while (accept_total == taken_before) begin
        core_step();
      end
    end
    cmd_valid = 1'b0;
    stream_running = 1'b0;
  endtask

  task automatic wait_idle();
    int waited;
    waited = 0;
    core_align();
    while (accept_cycle_q.size() > 0 || cmd_valid) begin
      core_step();
      waited++;
      if (waited > 4 * LATENCY_LIMIT) begin
        fail("the updates in progress did not finish");
        break;
      end
    end
    core_step(4);
  endtask

  task automatic wait_command_ready();
    int waited;
    waited = 0;
    core_step();
    while (!(core_rst_n && !ready_recovering && ready_sampled)) begin
      core_step();
      waited++;
      if (waited > 2 * LATENCY_LIMIT + READY_LIMIT) begin
        fail("cmd_ready did not return");
        break;
      end
    end
  endtask

  task automatic wait_completions(int count);
    longint target;
    target = complete_total + count;
    while (complete_total < target) begin
      core_step();
    end
  endtask

  // Resets
  task automatic core_reset_pulse(real length);
    core_rst_n = 1'b0;
    #(length);
    core_rst_n = 1'b1;
  endtask

  task automatic core_reset_random_phase(int cycles);
    @(posedge core_clk);
    #(core_period * random_between(50, 950) / 1000.0);
    core_reset_pulse(cycles * core_period);
  endtask

  // From a host drive point, so that hresetn is sampled low at exactly the given number of edges
  task automatic host_reset_pulse(int cycles);
    hresetn = 1'b0;
    repeat (cycles) @(posedge hclk);
    #(HOST_DRIVE_DELAY);
    host_drive_time = $realtime;
    hresetn = 1'b1;
  endtask

  // Go to the first host drive point at which the slave must see the core out of reset
  task automatic wait_core_end_seen();
    realtime internal_end;
    internal_end = rise_time + INTERNAL_RESET_CYCLES * core_period;
    if ($realtime < internal_end) begin
      #(internal_end - $realtime);
    end
    host_step(SLAVE_SEES_CYCLES);
  endtask

  // Receive sample source
  int receive_mode = RECEIVE_QUIET;

  task automatic run_receive();
    int gap;
    gap = 0;
    forever begin
      @(posedge core_clk);
      #(core_drive_delay);
      case (receive_mode)
        RECEIVE_RANDOM: rx_in_valid = random_below(100) < 40;
        RECEIVE_ISOLATED: begin
          rx_in_valid = gap == 0;
          gap = gap == 0 ? random_between(1, 3) : gap - 1;
        end
        RECEIVE_EVERY: rx_in_valid = 1'b1;
        default: rx_in_valid = 1'b0;
      endcase
      if (rx_in_valid || random_below(4) == 0) begin
        rx_in_data = random_bus();
      end
    end
  endtask

  // Memory contents
  function automatic logic [255:0] random_row();
    logic [255:0] row;
    int kind;
    int centre;
    int pick;
    int distance;
    int value;
    row = '0;
    kind = random_below(100);
    centre = random_between(8192, 32767);
    pick = random_below(TAPS);
    for (int t = 0; t < TAPS; t++) begin
      distance = t > REACH ? t - REACH : REACH - t;
      if (kind < 50) begin
        value = distance == 0 ? centre : ((centre >> (distance + 1)) + random_below(64)) * (random_below(100) < 80 ? -1 : 1);
      end else if (kind < 80) begin
        value = random_between(-32768, 32767);
      end else if (kind < 90) begin
        value = t == pick ? random_between(-32768, 32767) : 0;
      end else begin
        value = random_between(-255, 255);
      end
      if (random_below(1000) < 15) begin
        value = random_below(2) == 0 ? -32768 : 32767;
      end
      row[16 * t +: 16] = 16'(value);
    end
    if (random_below(2) == 0) begin
      row[255:240] = 16'(random_word());
    end
    return row;
  endfunction

  function automatic logic [63:0] pack_calibration(int offset_value, int scale_value, int ceiling_value, logic [3:0] reserved_low = '0,
                                                   logic [15:0] reserved_high = '0);
    return {reserved_high, 16'(ceiling_value), 16'(scale_value), reserved_low, 12'(offset_value)};
  endfunction

  function automatic logic [63:0] random_calibration();
    int roll;
    int offset_value;
    int scale_value;
    int ceiling_value;
    roll = random_below(100);
    offset_value = roll < 20 ? random_between(4032, 4095) : roll < 25 ? 4095 : roll < 28 ? 0 : random_below(TURN);
    roll = random_below(100);
    scale_value = roll < 6 ? 0 : roll < 12 ? 65535 : roll < 15 ? 1 : random_below(65536);
    roll = random_below(100);
    ceiling_value = roll < 5 ? 0 : roll < 60 ? 65535 : roll < 80 ? random_between(1, 12000) : random_below(65536);
    return pack_calibration(offset_value, scale_value, ceiling_value, 4'(random_below(16)), random_below(2) == 0 ? 16'(random_word()) : 16'h0);
  endfunction

  task automatic write_row(int slice_index, int element, logic [255:0] row, bit broadcast = 1'b0);
    for (int k = 0; k < 8; k++) begin
      host_write(matrix_address(slice_index, element, k, broadcast), row[32 * k +: 32]);
    end
  endtask

  task automatic write_calibration(int slice_index, int element, logic [63:0] word, bit broadcast = 1'b0);
    for (int k = 0; k < 2; k++) begin
      host_write(calibration_address(slice_index, element, k, broadcast), word[32 * k +: 32]);
    end
  endtask

  function automatic int edge_element(int n);
    return n <= REACH ? n : SLICE_ELEMENTS - (2 * REACH + 1) + n;
  endfunction

  // Broadcast a base, then make the edge elements and a few rows differ per slice
  task automatic load_memory();
    logic [255:0] row;
    logic [63:0] word;
    int element;
    $display("load: broadcast rows and calibration words of %0d elements", SLICE_ELEMENTS);
    for (int j = 0; j < SLICE_ELEMENTS; j++) begin
      write_row(0, j, random_row(), 1'b1);
      write_calibration(0, j, random_calibration(), 1'b1);
    end
    $display("load: edge elements and some rows of each slice");
    for (int s = 0; s < SLICES; s++) begin
      for (int n = 0; n < 2 * REACH + 1; n++) begin
        element = edge_element(n);
        row = random_row();
        word = random_calibration();
        host_write(matrix_address(s, element, random_below(4)), row[31:0]);
        host_write(matrix_address(s, element, 4 + random_below(4)), row[63:32]);
        host_write(calibration_address(s, element, 0), word[31:0]);
      end
      for (int n = 0; n < 3; n++) begin
        element = random_between(REACH + 1, SLICE_ELEMENTS - REACH - 2);
        write_row(s, element, random_row());
        write_calibration(s, element, random_calibration());
      end
    end
    $display("load: done after %0d host transfers", transfer_total);
  endtask

  function automatic logic [19:0] random_memory_address(int edge_percent);
    int element;
    element = random_below(100) < edge_percent ? edge_element(random_below(2 * REACH + 1)) : random_below(SLICE_ELEMENTS);
    if (random_below(2) == 0) begin
      return calibration_address(random_below(SLICES), element, random_below(2));
    end
    return matrix_address(random_below(SLICES), element, random_below(8));
  endfunction

  // Idle register checks
  task automatic check_registers();
    host_check(ID_ADDRESS);
    host_check(CONFIG_ADDRESS);
    host_check(STATUS_ADDRESS);
    host_check(COUNT_ADDRESS);
    host_check(SCRATCH_ADDRESS);
  endtask

  task automatic expect_idle_status();
    logic [31:0] value;
    logic [31:0] expected;
    expected = {16'h0, 8'(last_tag), 8'h06};
    host_read(STATUS_ADDRESS, value);
    if (value != expected) begin
      fail($sformatf("STATUS reads %08x when idle, expected %08x", value, expected));
    end
    host_read(COUNT_ADDRESS, value);
    if (value != 32'(count_since_reset)) begin
      fail($sformatf("UPDATE_COUNT reads %0d when idle, expected %0d", value, count_since_reset));
    end
  endtask

  function automatic string pattern_name(int mode);
    case (mode)
      RECEIVE_RANDOM: return "random";
      RECEIVE_ISOLATED: return "isolated";
      RECEIVE_EVERY: return "continuous";
      default: return "no";
    endcase
  endfunction

  // Sustained back-to-back updates
  localparam int WORKLOAD_UPDATES = 24;

  task automatic test_workload();
    realtime start_time;
    longint taken_before;
    load_memory();
    receive_mode = RECEIVE_RANDOM;
    wait_command_ready();
    $display("workload: %0d back-to-back updates with cmd_valid held", WORKLOAD_UPDATES);
    start_time = $realtime;
    fork
      run_stream(WORKLOAD_UPDATES);
      begin
        wait_completions(2);
        for (int n = 0; n < 6; n++) begin
          host_check(STATUS_ADDRESS);
          host_check(COUNT_ADDRESS);
          core_step(random_between(100, 600));
        end

        // Read STATUS while the previous update finishes, when two updates are in flight
        $display("workload: STATUS read right after each of four acceptances");
        for (int n = 0; n < 4 && stream_running; n++) begin
          taken_before = accept_total;
          wait (accept_total != taken_before || !stream_running);
          if (stream_running) begin
            host_check(STATUS_ADDRESS);
          end
        end
      end
    join
    wait_idle();
    $display("FIGURE workload_start_ns %0.0f", start_time);
    $display("FIGURE workload_end_ns %0.0f", $realtime);
    if (steady_interval < 0) begin
      fail("the workload gave no interval between back-to-back updates");
    end
    $display("FIGURE update_cycles %0d", steady_interval);
    $display("FIGURE update_latency_cycles %0d", latency_max);
    expect_idle_status();
    check_registers();
  endtask

  // Phases, full-scale rows and mapper limits
  function automatic int aligned_offset(int element, logic [31:0] command, int phase);
    int value;
    value = (phase - int'(command[23:12]) - element * int'(command[11:0])) % TURN;
    return value < 0 ? value + TURN : value;
  endfunction

  function automatic logic [255:0] flat_row(int value);
    logic [255:0] row;
    row = '0;
    for (int t = 0; t < TAPS; t++) begin
      row[16 * t +: 16] = 16'(value);
    end
    return row;
  endfunction

  task automatic set_phase(int element, logic [31:0] command, int phase, int scale_value);
    host_write(calibration_address(element / SLICE_ELEMENTS, element % SLICE_ELEMENTS, 0),
               {16'(scale_value), 4'(random_below(16)), 12'(aligned_offset(element, command, phase))});
  endtask

  task automatic set_element(int element, logic [255:0] row, logic [31:0] command, int phase, int scale_value, int ceiling_value);
    write_row(element / SLICE_ELEMENTS, element % SLICE_ELEMENTS, row);
    write_calibration(element / SLICE_ELEMENTS, element % SLICE_ELEMENTS,
                      pack_calibration(aligned_offset(element, command, phase), scale_value, ceiling_value));
  endtask

  task automatic place_extremes(logic [31:0] command);
    int centres [4];
    centres = '{300, 384, 639, 1016};
    foreach (centres[c]) begin
      for (int e = centres[c] - REACH; e <= centres[c] + REACH && e < ELEMENTS; e++) begin
        set_phase(e, command, TURN - 1, random_below(65536));
      end
    end
    for (int e = 0; e <= REACH; e++) begin
      set_phase(e, command, TURN - 1, random_below(65536));
    end
    set_element(300, flat_row(32767), command, TURN - 1, 65535, 65535);
    set_element(384, flat_row(-32768), command, TURN - 1, 65535, 65535);
    set_element(639, flat_row(32767), command, TURN - 1, 65535, 65535);
    set_element(640, flat_row(32767), command, TURN - 1, 65535, 0);
    set_element(641, flat_row(32767), command, TURN - 1, 0, 65535);
    set_element(638, flat_row(32767), command, TURN - 1, 65535, 1000);
    set_element(637, flat_row(32767), command, TURN - 1, 1, 65535);
    set_element(0, flat_row(32767), command, TURN - 1, 65535, 65535);
    set_element(1, flat_row(-32768), command, TURN - 1, 65535, 65535);
    set_element(1023, flat_row(32767), command, TURN - 1, 65535, 65535);
  endtask

  task automatic write_then_command(logic [19:0] address, logic [31:0] data, logic [31:0] command);
    longint taken_before;
    taken_before = accept_total;
    fork
      host_write(address, data);
      begin
        wait (open_write_valid);
        do begin
          @(posedge core_clk);
        end while (!ahb_hreadyout);
        #(core_drive_delay);
        core_drive_time = $realtime;
        cmd_valid = 1'b1;
        cmd_data = command;
        while (accept_total == taken_before) begin
          core_step();
        end
        cmd_valid = 1'b0;
      end
    join
  endtask

  task automatic test_single();
    logic [31:0] command;
    logic [31:0] value;
    logic [19:0] address;
    load_memory();
    command = next_command();
    $display("single: extreme coefficients, phases and mapper limits for cmd_data %08x", command);
    place_extremes(command);
    wait_command_ready();
    core_step(random_between(10, 50));
    $display("single: one command after idle");
    offer_command(command);
    host_check(STATUS_ADDRESS);
    wait_idle();
    expect_idle_status();
    $display("single: codes %0d (full scale), %0d (negative power), %0d and %0d (array ends), %0d (ceiling 1000), %0d (ceiling 0), %0d (scale 0)",
             observed[300], observed[384], observed[0], observed[1023], observed[638], observed[640], observed[641]);

    $display("single: a one-cycle cmd_valid while cmd_ready is 0");
    offer_command(next_command());
    core_step(random_between(5, 300));
    cmd_valid = 1'b1;
    cmd_data = next_command();
    core_step();
    cmd_valid = 1'b0;
    wait_idle();

    $display("single: commands after random idle gaps");
    for (int n = 0; n < 4; n++) begin
      wait_command_ready();
      core_step(random_between(1, 60));
      offer_command(next_command());
    end
    wait_idle();

    $display("single: front calibration words written just before a command");
    for (int n = 0; n < 12; n++) begin
      address = calibration_address(random_below(SLICES), edge_element(random_below(2 * REACH + 1)), random_below(2));
      value = random_word();
      if (n % 2 == 0) begin
        wait_idle();
      end else begin
        offer_command(next_command());
        core_step(random_between(250, 380));
      end
      write_then_command(address, value, next_command());
    end
    wait_idle();
    expect_idle_status();
    check_registers();
  endtask

  // Host traffic while updates run
  localparam int TRAFFIC_UPDATES = 16;

  task automatic random_host_operation();
    int roll;
    logic [19:0] address;
    roll = random_below(100);
    address = random_memory_address(30);
    if (roll < 30) begin
      host_write(address, random_word());
    end else if (roll < 38) begin
      host_write(address | BROADCAST_BIT, random_word());
    end else if (roll < 44) begin
      host_write(address, random_word());
      host_write(address, random_word());
    end else if (roll < 74) begin
      host_check(address);
    end else if (roll < 82) begin
      host_write(SCRATCH_ADDRESS, random_word());
    end else if (roll < 88) begin
      host_check(SCRATCH_ADDRESS);
    end else begin
      host_check(20'(4 * random_below(4)));
    end
  endtask

  task automatic test_host_traffic();
    longint target;
    load_memory();
    receive_mode = RECEIVE_RANDOM;
    host_write(SCRATCH_ADDRESS, random_word());
    wait_command_ready();
    $display("host traffic: random reads and writes during %0d back-to-back updates", TRAFFIC_UPDATES);
    target = complete_total + TRAFFIC_UPDATES;
    fork
      run_stream(TRAFFIC_UPDATES);
      begin
        core_step(random_between(1, 50));
        while (complete_total < target) begin
          random_host_operation();
        end
      end
    join
    wait_idle();
    $display("host traffic: one more update after the last write");
    offer_command(next_command());
    wait_idle();
    expect_idle_status();
    check_registers();
  endtask

  // Register map, broadcast and error responses
  task automatic host_no_transfer(int kind);
    while (host_bus_taken) begin
      @(posedge hclk);
    end
    host_bus_taken = 1'b1;
    host_align();
    ahb_hsel = kind != 0;
    ahb_haddr = SCRATCH_ADDRESS;
    ahb_hwrite = 1'b1;
    ahb_hsize = SIZE_WORD;
    ahb_htrans = kind == 1 ? TRANS_IDLE : kind == 2 ? TRANS_BUSY : TRANS_NONSEQ;
    hready_hold = kind == 3;
    host_step();
    ahb_hsel = 1'b0;
    ahb_htrans = TRANS_IDLE;
    ahb_hwrite = 1'b0;
    hready_hold = 1'b0;
    ahb_hwdata = random_word();
    host_step(4);
    host_bus_taken = 1'b0;
    host_check(SCRATCH_ADDRESS);
  endtask

  task automatic check_error_pair(logic [19:0] address, logic [2:0] size);
    host_expect_error(1'b1, address, size);
    host_expect_error(1'b0, address, size);
  endtask

  task automatic test_regmap();
    logic [19:0] registers [5];
    logic [19:0] targets [$];
    logic [19:0] address;
    logic [31:0] value;
    transfer_t result;
    int element;
    registers = '{ID_ADDRESS, STATUS_ADDRESS, COUNT_ADDRESS, CONFIG_ADDRESS, SCRATCH_ADDRESS};
    load_memory();
    $display("regmap: values after reset");
    expect_idle_status();
    check_registers();

    $display("regmap: writes to read-only registers are ignored");
    for (int r = 0; r < 4; r++) begin
      host_write(registers[r], random_word());
    end
    expect_idle_status();
    check_registers();

    $display("regmap: SCRATCH, also with SEQ transfers");
    for (int n = 0; n < 4; n++) begin
      host_write(SCRATCH_ADDRESS, random_word());
      host_check(SCRATCH_ADDRESS);
    end
    value = random_word();
    host_transfer(1'b1, SCRATCH_ADDRESS, value, SIZE_WORD, TRANS_SEQ, 1'b0, result);
    if (!result.done || result.error || scratch_value != value) begin
      fail($sformatf("a SEQ write to SCRATCH ended %s", outcome_text(result)));
    end
    host_transfer(1'b0, SCRATCH_ADDRESS, '0, SIZE_WORD, TRANS_SEQ, 1'b0, result);
    if (!result.done || result.error) begin
      fail($sformatf("a SEQ read of SCRATCH ended %s", outcome_text(result)));
    end

    $display("regmap: unmapped addresses");
    foreach (registers[r]) begin
      targets.push_back(registers[r]);
    end
    for (int n = 0; n < 6; n++) begin
      targets.push_back(random_memory_address(30));
    end
    check_error_pair(20'h00014, SIZE_WORD);
    check_error_pair(20'h00018, SIZE_WORD);
    check_error_pair(20'h00020, SIZE_WORD);
    check_error_pair(20'h00100, SIZE_WORD);
    check_error_pair(20'h08000, SIZE_WORD);
    check_error_pair(20'h0FFFC, SIZE_WORD);
    check_error_pair(20'h30000, SIZE_WORD);
    check_error_pair(20'h38000, SIZE_WORD);
    check_error_pair(20'h40000, SIZE_WORD);
    check_error_pair(20'h80000, SIZE_WORD);
    check_error_pair(20'hFFFFC, SIZE_WORD);

    $display("regmap: calibration offsets with bits 4:3 set");
    for (int n = 1; n < 4; n++) begin
      address = calibration_address(random_below(SLICES), random_below(SLICE_ELEMENTS), random_below(2)) | 20'(n << 3);
      check_error_pair(address, SIZE_WORD);
      check_error_pair(address | BROADCAST_BIT, SIZE_WORD);
    end

    $display("regmap: unaligned addresses and other sizes");
    for (int t = 0; t < targets.size(); t++) begin
      check_error_pair(targets[t] | 20'(1 + t % 3), SIZE_WORD);
      for (int size = 0; size < 8; size++) begin
        if (size != SIZE_WORD && (t < 5 || size % 3 == t % 3)) begin
          check_error_pair(targets[t], 3'(size));
        end
      end
    end
    check_error_pair(SCRATCH_ADDRESS | 20'h1, 3'b000);
    check_error_pair(SCRATCH_ADDRESS | 20'h2, 3'b001);

    $display("regmap: broadcast reads");
    for (int n = 0; n < 4; n++) begin
      host_expect_error(1'b0, matrix_address(random_below(SLICES), random_below(SLICE_ELEMENTS), random_below(8), 1'b1), SIZE_WORD);
      host_expect_error(1'b0, calibration_address(random_below(SLICES), random_below(SLICE_ELEMENTS), random_below(2), 1'b1), SIZE_WORD);
    end

    $display("regmap: the refused writes changed nothing");
    expect_idle_status();
    check_registers();
    foreach (targets[t]) begin
      host_check(targets[t]);
    end

    $display("regmap: cycles with no transfer");
    for (int kind = 0; kind < 4; kind++) begin
      host_no_transfer(kind);
    end

    $display("regmap: broadcast writes reach every slice");
    for (int n = 0; n < 6; n++) begin
      element = n < 2 ? edge_element(random_below(2 * REACH + 1)) : random_below(SLICE_ELEMENTS);
      address = n % 2 == 0 ? matrix_address(random_below(SLICES), element, random_below(8), 1'b1)
                           : calibration_address(random_below(SLICES), element, random_below(2), 1'b1);
      host_write(address, random_word());
      for (int s = 0; s < SLICES; s++) begin
        host_check((address & ~(BROADCAST_BIT | 20'h07000)) | 20'(s << 12));
      end
    end

    $display("regmap: every word of a row and a calibration word in each slice");
    for (int s = 0; s < SLICES; s++) begin
      element = random_below(SLICE_ELEMENTS);
      write_row(s, element, random_row());
      write_calibration(s, element, random_calibration());
      for (int k = 0; k < 8; k++) begin
        host_check(matrix_address(s, element, k));
      end
      for (int k = 0; k < 2; k++) begin
        host_check(calibration_address(s, element, k));
      end
    end

    $display("regmap: an update over the new contents");
    wait_command_ready();
    offer_command(next_command());
    wait_idle();
    expect_idle_status();
    check_registers();
  endtask

  // Core reset
  realtime planned_rise_time = 0.0;

  task automatic core_reset_hold(int cycles);
    planned_rise_time = $realtime + cycles * core_period;
    core_reset_pulse(cycles * core_period);
  endtask

  task automatic core_reset_at_random_phase(int cycles);
    @(posedge core_clk);
    #(core_period * random_between(50, 950) / 1000.0);
    core_reset_hold(cycles);
  endtask

  // Transfers from the fall of core_rst_n until the slave must see its end
  task automatic host_during_core_reset();
    logic [19:0] address;
    logic [19:0] first_address;
    logic [19:0] second_address;
    transfer_t result;
    address = random_memory_address(20);
    first_address = random_memory_address(20);
    second_address = random_memory_address(20);
    while (first_address == address) begin
      first_address = random_memory_address(20);
    end
    while (second_address == address || second_address == first_address) begin
      second_address = random_memory_address(20);
    end
    wait (!core_rst_n);
    host_step(SLAVE_SEES_CYCLES);
    for (int n = 0; n < 2; n++) begin
      if ($realtime + HCLK_PERIOD - HOST_DRIVE_DELAY < planned_rise_time) begin
        host_transfer(n == 0, address, random_word(), SIZE_WORD, TRANS_NONSEQ, 1'b1, result);
        if (!result.done || !result.error || result.cycles != 2) begin
          fail($sformatf("a %s that starts while the slave sees the core reset ended %s, expected an immediate ERROR",
                         n == 0 ? "write" : "read", outcome_text(result)));
        end
      end
    end
    wait (core_rst_n);

    // First hclk cycle after the rise, where either answer is allowed
    host_step();
    host_transfer(1'b1, first_address, random_word(), SIZE_WORD, TRANS_NONSEQ, 1'b1, result);
    if (!result.done || (result.error && result.cycles != 2)) begin
      fail($sformatf("a write in the first hclk cycle after core_rst_n rose ended %s", outcome_text(result)));
    end
    $display("core reset: a write right after the rise ended %s", outcome_text(result));

    // First hclk cycle in which the slave must see the core out of reset
    wait_core_end_seen();
    host_write(second_address, random_word());
    host_check(second_address);
    host_check(first_address);
    host_check(address);
    host_check(SCRATCH_ADDRESS);
    host_check(COUNT_ADDRESS);
    host_check(STATUS_ADDRESS);
  endtask

  task automatic reset_during_writes();
    logic [19:0] addresses [4];
    transfer_t result;
    bit repeated;
    for (int k = 0; k < 4; k++) begin
      do begin
        addresses[k] = random_memory_address(20);
        repeated = 1'b0;
        for (int m = 0; m < k; m++) begin
          repeated |= addresses[m] == addresses[k];
        end
      end while (repeated);
    end
    host_align();
    fork
      begin
        for (int k = 0; k < 4; k++) begin
          host_transfer(1'b1, addresses[k], random_word(), SIZE_WORD, TRANS_NONSEQ, 1'b0, result);
        end
      end
      begin
        #(random_between(0, 130000) / 1000.0);
        core_reset_hold(random_between(CORE_RESET_CYCLES, 30));
      end
    join
    wait_core_end_seen();
    for (int k = 0; k < 4; k++) begin
      host_check(addresses[k]);
    end
    wait_command_ready();
  endtask

  task automatic test_core_reset();
    load_memory();
    receive_mode = RECEIVE_EVERY;
    host_write(SCRATCH_ADDRESS, random_word() | 32'h1);
    wait_command_ready();

    stream_stop = 1'b0;
    fork
      run_stream(-1);
    join_none
    for (int phase = 0; phase < ELEMENT_CYCLES; phase++) begin
      $display("core reset: in mid-update, %0d cycles after a drive code, with cmd_valid held through the reset", phase);
      wait_completions(2);
      core_step(random_between(20, 300));
      while (drv_valid != 8'hFF) begin
        core_step();
      end

      // Fall in the cycle that starts phase edges after the code was launched
      #((phase + random_between(300, 950) / 1000.0) * core_period - core_drive_delay);
      fork
        core_reset_hold(phase == 0 ? CORE_RESET_CYCLES : random_between(CORE_RESET_CYCLES, 40));
        host_during_core_reset();
      join
    end
    wait_completions(3);
    stream_stop = 1'b1;
    wait (!stream_running);
    wait_idle();
    expect_idle_status();
    check_registers();

    $display("core reset: at random phases during host writes");
    receive_mode = RECEIVE_ISOLATED;
    for (int n = 0; n < 12; n++) begin
      reset_during_writes();
    end
    $display("core reset: an update over the words written around the resets");
    offer_command(next_command());
    wait_idle();

    $display("core reset: a command offered from the first cycle after the reset");
    receive_mode = RECEIVE_RANDOM;
    for (int n = 0; n < 3; n++) begin
      core_reset_at_random_phase(n == 0 ? CORE_RESET_CYCLES : random_between(CORE_RESET_CYCLES, 50));
      core_step();
      offer_command(next_command());
      wait_idle();
      expect_idle_status();
    end
    check_registers();

    sweep_offers_around_fall();
  endtask

  // Commands offered around the fall of core_rst_n
  localparam int OFFER_FIRST = -3;
  localparam int OFFER_LAST = 8;
  localparam int FALL_LEAD = 4;
  localparam int FALL_PHASES = 5;

  int offer_cases = 0;
  int offer_updates = 0;

  function automatic string offer_name(real phase, int offer, bit hold);
    string source;
    string side;
    source = "offered for one cycle at";
    if (hold) begin
      source = "held from";
    end
    side = "after";
    if (offer < 0) begin
      side = "before";
    end
    return $sformatf("a command %s edge %0d %s a fall %0.2f ns after a core_clk edge", source, offer < 0 ? -offer : offer, side, phase);
  endfunction

  // Edge offer is counted from the fall, -1 being the last edge before it and 1 the first after it
  task automatic offer_around_fall(real phase, int offer, bit hold);
    logic [31:0] command;
    longint accepts_before;
    longint completes_before;
    longint expected_cycle;
    bit kept;
    int waited;
    string name;
    name = offer_name(phase, offer, hold);
    kept = hold && offer > 0;

    // Start idle, long after the last reload
    wait_idle();
    wait_command_ready();
    core_step(8);
    command = next_command();
    accepts_before = accept_total;
    completes_before = complete_total;
    fork
      begin
        repeat (FALL_LEAD) @(posedge core_clk);
        #(phase);
        core_reset_hold(CORE_RESET_CYCLES);
      end
      begin
        core_step(FALL_LEAD + (offer < 0 ? offer : offer - 1));
        cmd_valid = 1'b1;
        cmd_data = command;
        waited = 0;
        do begin
          core_step();
          waited++;
        end while (hold && accept_total == accepts_before && waited < OFFER_LAST + CORE_RESET_CYCLES + READY_LIMIT + 8);
        cmd_valid = 1'b0;
      end
    join
    wait_command_ready();
    wait_idle();

    // Compare the handshake with the edge at which the port must take the command
    expected_cycle = offer < 0 ? fall_cycle + offer + 1 : kept ? ready_return_cycle : -1;
    if (expected_cycle < 0 && accept_total != accepts_before) begin
      fail($sformatf("%s is taken at core_clk edge %0d after the fall, expected never", name, last_accept_cycle - fall_cycle));
    end else if (expected_cycle >= 0 && accept_total != accepts_before + 1) begin
      fail($sformatf("%s is taken %0d times, expected once", name, accept_total - accepts_before));
    end else if (expected_cycle >= 0 && last_accept_cycle != expected_cycle) begin
      fail($sformatf("%s is taken at core_clk edge %0d after the fall, expected at edge %0d", name, last_accept_cycle - fall_cycle,
                     expected_cycle - fall_cycle));
    end

    // Require the codes of the kept command's update and none of an interrupted one
    if (complete_total - completes_before != (kept ? 1 : 0)) begin
      fail($sformatf("%s gives %0d complete updates, expected %0d", name, complete_total - completes_before, kept ? 1 : 0));
    end
    if (count_since_reset != (kept ? 1 : 0) || (kept && last_tag != int'(command[31:24]))) begin
      fail($sformatf("%s leaves %0d updates since the reset with tag %02x, expected %0d", name, count_since_reset, last_tag, kept ? 1 : 0));
    end
    expect_idle_status();
    offer_cases++;
    offer_updates += kept;
  endtask

  task automatic sweep_offers_around_fall();
    real phases [FALL_PHASES];
    phases = '{0.1, 0.25, 0.4, 0.7, 0.9};
    receive_mode = RECEIVE_RANDOM;
    foreach (phases[p]) begin
      if (phases[p] >= core_period) begin
        continue;
      end
      $display("core reset: commands offered at edges %0d before to %0d after a fall %0.2f ns after a core_clk edge", -OFFER_FIRST,
               OFFER_LAST, phases[p]);
      for (int hold = 0; hold < 2; hold++) begin
        for (int offer = OFFER_FIRST; offer <= OFFER_LAST; offer++) begin
          if (offer != 0) begin
            offer_around_fall(phases[p], offer, hold == 1);
          end
        end
      end
    end
    $display("core reset: %0d cases around the fall, %0d commands kept through the reset and taken after the reload", offer_cases,
             offer_updates);
    check_registers();
  endtask

  // Host reset
  function automatic logic [19:0] other_address(logic [19:0] first, logic [19:0] second);
    logic [19:0] address;
    do begin
      address = random_memory_address(20);
    end while (address == first || address == second);
    return address;
  endfunction

  // Another word of the same memory in the same slice
  function automatic logic [19:0] sibling_address(logic [19:0] address);
    logic [19:0] sibling;
    do begin
      sibling = address[17] ? calibration_address(int'(address[14:12]), random_below(SLICE_ELEMENTS), random_below(2))
                            : matrix_address(int'(address[14:12]), random_below(SLICE_ELEMENTS), random_below(8));
    end while (sibling == address);
    return sibling;
  endfunction

  task automatic host_reset_during_access(int offset, bit write, int length);
    logic [19:0] address;
    logic [19:0] blocked_address;
    logic [19:0] first_address;
    transfer_t result;
    transfer_t blocked;
    address = random_memory_address(20);
    // Aim the refused write at the abandoned access's own SRAM, where a core half that took the refused transfer's fields for
    // the abandoned access would write
    blocked_address = sibling_address(address);
    first_address = other_address(address, blocked_address);
    host_align();
    fork
      begin
        host_transfer(write, address, random_word(), SIZE_WORD, TRANS_NONSEQ, 1'b0, result);
        if (!hresetn) begin
          host_transfer(1'b1, blocked_address, random_word(), SIZE_WORD, TRANS_NONSEQ, 1'b1, blocked);
        end
      end
      begin
        if (offset >= 0) begin
          host_step(offset + 1);
        end
        host_reset_pulse(length);
      end
    join

    // The master starts in the first hclk cycle after hresetn rises
    host_step();
    host_write(first_address, random_word());
    host_check(first_address);
    host_check(address);
    host_check(blocked_address);
    host_check(SCRATCH_ADDRESS);
  endtask

  task automatic test_host_reset();
    load_memory();
    receive_mode = RECEIVE_RANDOM;
    host_write(SCRATCH_ADDRESS, random_word());
    wait_command_ready();
    $display("host reset: swept across reads and writes while updates run back to back");
    stream_stop = 1'b0;
    fork
      run_stream(-1);
    join_none
    for (int offset = -1; offset < 14; offset++) begin
      host_reset_during_access(offset, 1'b1, offset == 3 ? HOST_RESET_CYCLES : random_between(HOST_RESET_CYCLES, 24));
      host_reset_during_access(offset, 1'b0, HOST_RESET_CYCLES);
    end
    stream_stop = 1'b1;
    wait (!stream_running);
    wait_idle();
    expect_idle_status();
    check_registers();
  endtask

  // Minimum-length resets swept across an access
  function automatic string reset_kind_name(int kind);
    case (kind)
      0: return "core reset";
      1: return "host reset";
      2: return "host then core reset";
      3: return "core then host reset";
      default: return "both resets together";
    endcase
  endfunction

  task automatic sweep_reset(int kind, int offset);
    logic [19:0] address;
    logic [19:0] first_address;
    transfer_t result;
    bit write;

    // Random start state
    case (random_below(3))
      0: begin
        if (ready_sampled && core_rst_n && !ready_recovering) begin
          offer_command(next_command());
          core_step(random_between(1, 400));
        end
      end
      1: begin
        receive_mode = random_below(4);
        core_step(random_between(1, 100));
      end
      default: ;
    endcase
    address = random_memory_address(20);
    first_address = other_address(address, address);
    write = random_below(2) == 0;
    host_align();
    fork
      host_transfer(write, address, random_word(), SIZE_WORD, TRANS_NONSEQ, 1'b0, result);
      begin
        if (offset >= 0) begin
          host_step(offset + 1);
        end
        case (kind)
          0: begin
            #(random_between(0, 3900) / 1000.0);
            core_reset_hold(CORE_RESET_CYCLES);
          end
          1: host_reset_pulse(HOST_RESET_CYCLES);
          2: fork
            host_reset_pulse(HOST_RESET_CYCLES);
            begin
              #(random_between(0, 60000) / 1000.0);
              core_reset_hold(CORE_RESET_CYCLES);
            end
          join
          3: fork
            begin
              #(random_between(0, 3900) / 1000.0);
              core_reset_hold(CORE_RESET_CYCLES);
            end
            begin
              host_step(random_between(1, 8));
              host_reset_pulse(HOST_RESET_CYCLES);
            end
          join
          default: fork
            host_reset_pulse(HOST_RESET_CYCLES);
            begin
              #(random_between(0, 3900) / 1000.0);
              core_reset_hold(CORE_RESET_CYCLES);
            end
          join
        endcase
      end
    join

    // First access once both ends are visible, then the words around it
    if (kind == 1) begin
      host_step();
    end else begin
      wait_core_end_seen();
    end
    host_write(first_address, random_word());
    host_check(first_address);
    host_check(address);
    host_check(SCRATCH_ADDRESS);
    wait_command_ready();
    if ((offset + kind) % 4 == 0) begin
      offer_command(next_command());
      wait_idle();
    end
  endtask

  task automatic test_reset_sweep();
    load_memory();
    host_write(SCRATCH_ADDRESS, random_word());
    wait_command_ready();
    for (int kind = 0; kind < 5; kind++) begin
      $display("reset sweep: %s at its minimum length, in each cycle of an access", reset_kind_name(kind));
      for (int offset = -1; offset < 14; offset++) begin
        sweep_reset(kind, offset);
      end
    end
    receive_mode = RECEIVE_QUIET;
    wait_command_ready();
    offer_command(next_command());
    wait_idle();
    expect_idle_status();
    check_registers();
  endtask

  // Python model vectors
  logic [255:0] vector_rows [ELEMENTS];
  logic [63:0] vector_calibration [ELEMENTS];
  logic [32:0] vector_commands [16];

  function automatic void decode_vectors();
    for (int e = 0; e < ELEMENTS; e++) begin
      for (int t = 0; t < TAPS; t++) begin
        coefficient[e][t] = int'($signed(vector_rows[e][16 * t +: 16]));
      end
      offset[e] = int'(vector_calibration[e][11:0]);
      scale[e] = int'(vector_calibration[e][31:16]);
      ceiling[e] = int'(vector_calibration[e][47:32]);
    end
  endfunction

  task automatic test_vectors();
    int count;
    int disagreements;
    bit same;
    logic [31:0] word;
    foreach (vector_commands[c]) begin
      vector_commands[c] = 33'h1_0000_0000;
    end
    $readmemh("tests/cases/vectors_matrix.hex", vector_rows);
    $readmemh("tests/cases/vectors_calib.hex", vector_calibration);
    $readmemh("tests/cases/vectors_commands.hex", vector_commands);
    $readmemh("tests/cases/vectors_codes.hex", vector_codes);
    count = 0;
    while (count < 16 && !vector_commands[count][32]) begin
      count++;
    end
    if (count == 0) begin
      fail("the vector files hold no command");
      return;
    end

    $display("vectors: the bench's reference against the Python model over %0d commands", count);
    decode_vectors();
    disagreements = 0;
    for (int c = 0; c < count; c++) begin
      command_step = int'(vector_commands[c][11:0]);
      command_base = int'(vector_commands[c][23:12]);
      for (int e = 0; e < ELEMENTS; e++) begin
        if (element_code(e) != int'(vector_codes[c * ELEMENTS + e])) begin
          disagreements++;
          if (disagreements <= 4) begin
            fail($sformatf("the bench's reference gives %0d for element %0d under command %0d, the Python model %0d", element_code(e), e, c,
                           vector_codes[c * ELEMENTS + e]));
          end
        end
      end
    end
    $display("vectors: %0d of %0d codes agree", count * ELEMENTS - disagreements, count * ELEMENTS);
    foreach (offset[e]) begin
      offset[e] = 0;
      scale[e] = 0;
      ceiling[e] = 0;
      for (int t = 0; t < TAPS; t++) begin
        coefficient[e][t] = 0;
      end
    end

    $display("vectors: loading %0d rows and calibration words through the slave", ELEMENTS);
    for (int j = 0; j < SLICE_ELEMENTS; j++) begin
      for (int k = 0; k < 10; k++) begin
        same = 1'b1;
        for (int s = 1; s < SLICES; s++) begin
          same &= k < 8 ? vector_rows[SLICE_ELEMENTS * s + j][32 * k +: 32] == vector_rows[j][32 * k +: 32]
                        : vector_calibration[SLICE_ELEMENTS * s + j][32 * (k - 8) +: 32] == vector_calibration[j][32 * (k - 8) +: 32];
        end
        for (int s = 0; s < (same ? 1 : SLICES); s++) begin
          word = k < 8 ? vector_rows[SLICE_ELEMENTS * s + j][32 * k +: 32] : vector_calibration[SLICE_ELEMENTS * s + j][32 * (k - 8) +: 32];
          host_write(k < 8 ? matrix_address(s, j, k, same) : calibration_address(s, j, k - 8, same), word);
        end
      end
    end
    $display("vectors: loaded with %0d host transfers; reading back a sample", transfer_total);
    for (int n = 0; n < 32; n++) begin
      host_check(random_memory_address(20));
    end

    $display("vectors: running the %0d commands back to back", count);
    for (int c = 0; c < count; c++) begin
      command_list.push_back(vector_commands[c][31:0]);
    end
    vectors_active = 1'b1;
    vector_update = 0;
    wait_command_ready();
    run_stream(count);
    wait_idle();
    vectors_active = 1'b0;
    if (vector_update != count) begin
      fail($sformatf("%0d of %0d vector updates were seen", vector_update, count));
    end
    expect_idle_status();
  endtask

  // Receive pass-through alone
  task automatic test_receive();
    receive_mode = RECEIVE_ISOLATED;
    $display("receive: isolated one-cycle samples");
    core_step(400);
    receive_mode = RECEIVE_EVERY;
    $display("receive: a sample every cycle");
    core_step(300);
    receive_mode = RECEIVE_RANDOM;
    $display("receive: random samples");
    core_step(300);
    for (int n = 0; n < 6; n++) begin
      receive_mode = n % 2 == 0 ? RECEIVE_EVERY : RECEIVE_ISOLATED;
      $display("receive: core reset %0d with %s samples", n, pattern_name(receive_mode));
      core_reset_random_phase(n < 3 ? CORE_RESET_CYCLES : random_between(CORE_RESET_CYCLES, 60));
      wait_command_ready();
      core_step(random_between(10, 100));
    end
    receive_mode = RECEIVE_EVERY;
    $display("receive: hresetn with a sample every cycle");
    host_align();
    host_reset_pulse(HOST_RESET_CYCLES);
    core_step(100);
    receive_mode = RECEIVE_QUIET;
    core_step(10);
    check_registers();
  endtask

  // Update over the memories' power-up contents
  // The run's +verilator+rand+reset+2 gives the SRAMs and the slices' edge buffers independent random start values, so that
  // the first update shows whether the slices loaded their buffers from the calibration SRAM.
  task automatic test_power_up();
    logic [31:0] value;
    logic [31:0] first_word;
    bit uniform;
    int element;

    // Leave every edge calibration word as it powered up, so that only the slices' own load fills their buffers
    $display("power-up: broadcast rows and inner calibration words, edge calibration words left untouched");
    for (int j = 0; j < SLICE_ELEMENTS; j++) begin
      write_row(0, j, random_row(), 1'b1);
      if (j > REACH && j < SLICE_ELEMENTS - REACH) begin
        write_calibration(0, j, random_calibration(), 1'b1);
      end
    end

    $display("power-up: reading back the edge calibration words of every slice");
    uniform = 1'b1;
    for (int s = 0; s < SLICES; s++) begin
      for (int n = 0; n < 2 * REACH + 1; n++) begin
        element = SLICE_ELEMENTS * s + edge_element(n);
        host_read(calibration_address(s, edge_element(n), 0), value);
        if (s == 0 && n == 0) begin
          first_word = value;
        end
        uniform &= value == first_word;
        offset[element] = int'(value[11:0]);
        scale[element] = int'(value[31:16]);
        host_read(calibration_address(s, edge_element(n), 1), value);
        ceiling[element] = int'(value[15:0]);
      end
    end
    // A gate-level run from all ones starts uniform; it cannot tell a loaded buffer from an unloaded one, but the update
    // over the words as read is still checked
    if (uniform) begin
      $display("power-up: every edge calibration word powered up as %08x, so this start cannot show the buffer load", first_word);
    end

    $display("power-up: one command over the words as read");
    wait_command_ready();
    offer_command(next_command());
    wait_idle();
    expect_idle_status();
    check_registers();
  endtask

  // Each test in a process of its own keeps every generated coroutine small
  bit tests_start = 1'b0;
  bit test_done = 1'b0;

  initial begin
    wait (tests_start);
    if (test_name == "workload") begin
      test_workload();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (tests_start);
    if (test_name == "single") begin
      test_single();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (tests_start);
    if (test_name == "host_traffic") begin
      test_host_traffic();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (tests_start);
    if (test_name == "regmap") begin
      test_regmap();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (tests_start);
    if (test_name == "core_reset") begin
      test_core_reset();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (tests_start);
    if (test_name == "host_reset") begin
      test_host_reset();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (tests_start);
    if (test_name == "reset_sweep") begin
      test_reset_sweep();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (tests_start);
    if (test_name == "receive") begin
      test_receive();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (tests_start);
    if (test_name == "vectors") begin
      test_vectors();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (tests_start);
    if (test_name == "power_up") begin
      test_power_up();
      test_done = 1'b1;
    end
  end

  // Power-up
  task automatic power_up();
    host_step(HOST_RESET_CYCLES + 4);
    hresetn = 1'b1;
    #(random_between(100, 3000) / 1000.0);
    core_rst_n = 1'b1;
    wait_command_ready();
    $display("power-up: cmd_ready after %0d core cycles", ready_delay_max);
  endtask

  function automatic longint unsigned name_hash(string name);
    longint unsigned hash;
    hash = 64'hCBF2_9CE4_8422_2325;
    for (int k = 0; k < name.len(); k++) begin
      hash = (hash ^ 64'(name[k])) * 64'h0000_0100_0000_01B3;
    end
    return hash;
  endfunction

  initial begin
    int seed;
    real host_phase;
    real watchdog_us;
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("period_ns=%f", core_period)) begin
      core_drive_delay = core_period / 4.0;
    end
    random_state = name_hash(test_name) ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    host_phase = random_below(4000) / 1000.0;
    watchdog_us = test_name == "vectors" ? 600.0 : 200.0;
    $display("opa_tb: test %s, seed %0d, core_clk %0.3f ns, hclk %0.1f ns from %0.3f ns", test_name, seed, core_period, HCLK_PERIOD,
             host_phase);
    foreach (observed[e]) begin
      observed[e] = 0;
    end
    fork
      run_core_clock();
      run_host_clock(host_phase);
      run_receive();
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, watchdog_us));
        finish_run();
      end
    join_none
    power_up();
    if (!(test_name inside {"workload", "single", "host_traffic", "regmap", "core_reset", "host_reset", "reset_sweep", "receive",
                            "vectors", "power_up"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
    tests_start = 1'b1;
    wait (test_done);
    if (updates_checked > 0 && test_name != "workload") begin
      $display("FIGURE update_latency_cycles %0d", latency_max);
    end
    core_step(8);
    $display("opa_tb: %0d updates checked (%0d element groups against host writes in flight), %0d host transfers, %0d receive samples",
             updates_checked, field_updates, transfer_total, receive_out_count);
    finish_run();
  end

endmodule
