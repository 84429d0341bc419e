// Slice phase generator

module opa_phase_gen #(
  parameter int LANES = 5
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_mode,
  input  logic [2:0]   slice_index,

  input  logic         seq_start,
  input  logic [11:0]  seq_step,
  input  logic [11:0]  seq_base,
  output logic         seq_ready,

  output logic         cal_read,
  output logic [6:0]   cal_address,
  // The reserved bits of a calibration word are only read by the host.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  cal_rd_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic         even_read,
  output logic         odd_read,
  output logic [5:0]   row_address,

  input  logic         through_valid,
  input  logic [3:0]   through_entry,
  input  logic [43:0]  through_data,

  output logic         edge_load,
  output logic [179:0] edge_phase,
  output logic         halo_capture,
  output logic [3:0]   tail_select,
  input  logic [11:0]  tail_phase,

  output logic         row_load,
  output logic         row_select,
  output logic         window_load,
  output logic         window_shift,
  output logic [11:0]  shift_phase,
  output logic         element_start,
  output logic [38:0]  side
);

  localparam int ELEMENT_CYCLES = (15 + LANES - 1) / LANES;
  localparam logic [2:0] LAST_SUB = 3'(ELEMENT_CYCLES - 1);
  localparam logic [2:0] READ_SUB = 3'(ELEMENT_CYCLES - 2);

  logic        seq_ready_q;
  logic        start_d1;
  logic        start_d2;
  logic        start_d3;
  logic [11:0] step_q;
  logic [11:0] base_q;
  logic [2:0]  index_q;
  logic        command_clk;

  // Register the command at the slice edge
  always_ff @(posedge clk) begin
    if (reset) begin
      start_d1 <= 1'b0;
      start_d2 <= 1'b0;
      start_d3 <= 1'b0;
    end else begin
      start_d1 <= seq_start & seq_ready_q;
      start_d2 <= start_d1;
      start_d3 <= start_d2;
    end
  end

  opa_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (seq_start),
    .test_enable (scan_mode),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    step_q <= seq_step;
    base_q <= seq_base;
  end

  always_ff @(posedge clk) begin
    index_q <= slice_index;
  end

  logic        lead_active;
  logic [6:0]  lead_element;
  logic [2:0]  lead_sub;
  logic        lead_pulse;
  logic        lead_cal;

  // Step through the elements
  always_ff @(posedge clk) begin
    if (reset) begin
      lead_active <= 1'b0;
      lead_element <= 7'd0;
      lead_sub <= 3'd0;
    end else if (start_d1) begin
      lead_active <= 1'b1;
      lead_element <= 7'd0;
      lead_sub <= 3'd0;
    end else if (lead_active) begin
      if (lead_sub == LAST_SUB) begin
        lead_sub <= 3'd0;
        lead_element <= lead_element + 7'd1;
        if (lead_element == 7'd127) begin
          lead_active <= 1'b0;
        end
      end else begin
        lead_sub <= lead_sub + 3'd1;
      end
    end
  end

  assign lead_pulse = lead_active & (lead_sub == 3'd0);

  // Read word m + 8 in time for the shift into element m + 1's window
  assign lead_cal = lead_active & (lead_sub == READ_SUB) & (lead_element < 7'd113);

  logic [3:0]  fill_count;
  logic        fill_issue;
  logic [6:0]  fill_word;
  logic        cal_read_q;
  logic        cal_fill_q;
  logic [6:0]  cal_address_q;
  logic [3:0]  cal_entry_q;
  logic        return_valid_q;
  logic        return_fill_q;
  logic [3:0]  return_entry_q;
  logic        fill_load_q;
  logic [3:0]  fill_entry_q;
  logic [43:0] cal_data_q;
  logic        cal_data_clk;

  // Fill the edge buffer after reset. The fifteen reads run back to back
  // from the first cycle after reset and the host waits behind them, so no
  // host write can fall between a fill read and its load into the buffer.
  assign fill_issue = fill_count != 4'd15;
  assign fill_word = (fill_count < 4'd8) ? {3'd0, fill_count} : 7'(fill_count) + 7'd113;

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_count <= 4'd0;
    end else if (fill_issue) begin
      fill_count <= fill_count + 4'd1;
    end
  end

  // Issue calibration reads, fill or update
  always_ff @(posedge clk) begin
    if (reset) begin
      cal_read_q <= 1'b0;
      cal_fill_q <= 1'b0;
      return_valid_q <= 1'b0;
      return_fill_q <= 1'b0;
      fill_load_q <= 1'b0;
      seq_ready_q <= 1'b0;
    end else begin
      cal_read_q <= fill_issue | lead_cal;
      cal_fill_q <= fill_issue;
      return_valid_q <= cal_read_q;
      return_fill_q <= cal_fill_q;
      fill_load_q <= return_fill_q;
      seq_ready_q <= ~fill_issue & ~cal_fill_q & ~return_fill_q & ~fill_load_q;
    end
  end

  always_ff @(posedge clk) begin
    cal_address_q <= fill_issue ? fill_word : lead_element + 7'd8;
    cal_entry_q <= fill_count;
    return_entry_q <= cal_entry_q;
    fill_entry_q <= return_entry_q;
  end

  assign cal_read = cal_read_q;
  assign cal_address = cal_address_q;
  assign seq_ready = seq_ready_q;

  // Register the calibration word next to the SRAM
  opa_clock_gate u_cal_data_gate (
    .clk         (clk),
    .enable      (return_valid_q),
    .test_enable (scan_mode),
    .gated_clk   (cal_data_clk)
  );

  always_ff @(posedge cal_data_clk) begin
    cal_data_q <= {cal_rd_data[47:32], cal_rd_data[31:16], cal_rd_data[11:0]};
  end

  // Keep words 0 to 7 and 121 to 127 in the edge buffer

  logic [43:0] buffer_word [15];
  logic [43:0] buffer_input;

  // Fill and write-through never load in the same cycle
  assign buffer_input = through_valid ? through_data : cal_data_q;

  for (genvar e = 0; e < 15; e++) begin : g_buffer
    logic        through_hit;
    logic        fill_hit;
    logic        entry_clk;
    logic [43:0] entry_word;

    assign through_hit = through_valid & (through_entry == 4'(e));
    assign fill_hit = fill_load_q & (fill_entry_q == 4'(e));

    opa_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (through_hit | fill_hit),
      .test_enable (scan_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_word <= buffer_input;
    end

    assign buffer_word[e] = entry_word;
  end

  // Form the ramp terms
  logic [4:0]  index_product;
  logic [4:0]  west_high;
  logic [4:0]  east_high;
  logic [11:0] ramp_west_q;
  logic [11:0] ramp_east_q;
  logic [11:0] step_times3_q;
  logic [11:0] step_times5_q;
  logic [11:0] step_times7_q;
  logic        ramp_clk;

  // Only the low five bits of index * step survive the shift by 7
  assign index_product = 5'(index_q * step_q[4:0]);
  assign west_high = base_q[11:7] + index_product;
  assign east_high = west_high + step_q[4:0];

  opa_clock_gate u_ramp_gate (
    .clk         (clk),
    .enable      (start_d1),
    .test_enable (scan_mode),
    .gated_clk   (ramp_clk)
  );

  always_ff @(posedge ramp_clk) begin
    ramp_west_q <= {west_high, base_q[6:0]};
    ramp_east_q <= {east_high, base_q[6:0]};
    step_times3_q <= step_q + {step_q[10:0], 1'b0};
    step_times5_q <= step_q + {step_q[9:0], 2'b00};
    step_times7_q <= {step_q[8:0], 3'b000} - step_q;
  end

  // Form the fifteen edge phases
  logic [11:0] multiple [8];

  assign multiple[0] = 12'd0;
  assign multiple[1] = step_q;
  assign multiple[2] = {step_q[10:0], 1'b0};
  assign multiple[3] = step_times3_q;
  assign multiple[4] = {step_q[9:0], 2'b00};
  assign multiple[5] = step_times5_q;
  assign multiple[6] = {step_times3_q[10:0], 1'b0};
  assign multiple[7] = step_times7_q;

  for (genvar k = 0; k < 8; k++) begin : g_west_phase
    assign edge_phase[12*k +: 12] = ramp_west_q + multiple[k] + buffer_word[k][11:0];
  end

  // Element 121 + k sits 7 - k steps below the next slice's element 0
  for (genvar k = 0; k < 7; k++) begin : g_east_phase
    assign edge_phase[96 + 12*k +: 12] = ramp_east_q - multiple[7-k] + buffer_word[8+k][11:0];
  end

  assign edge_load = start_d2;
  assign halo_capture = start_d3;

  // Pipeline each element: row read, row and window load, start

  logic        s1_valid;
  logic [6:0]  s1_element;
  logic        even_read_q;
  logic        odd_read_q;
  logic [5:0]  row_address_q;
  logic        s2_valid;
  logic [6:0]  s2_element;
  logic        window_load_q;
  logic        window_shift_q;
  logic        element_start_q;
  logic        s1_ramp;
  logic        s1_shift;

  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
      even_read_q <= 1'b0;
      odd_read_q <= 1'b0;
      s2_valid <= 1'b0;
      window_load_q <= 1'b0;
      window_shift_q <= 1'b0;
      element_start_q <= 1'b0;
    end else begin
      s1_valid <= lead_pulse;
      even_read_q <= lead_pulse & ~lead_element[0];
      odd_read_q <= lead_pulse & lead_element[0];
      s2_valid <= s1_valid;
      window_load_q <= s1_valid & (s1_element == 7'd0);
      window_shift_q <= s1_shift;
      element_start_q <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_element <= lead_element;
    row_address_q <= lead_element[6:1];
    s2_element <= s1_element;
  end

  assign even_read = even_read_q;
  assign odd_read = odd_read_q;
  assign row_address = row_address_q;

  assign row_load = s2_valid;
  assign row_select = s2_element[0];
  assign window_load = window_load_q;
  assign window_shift = window_shift_q;
  assign element_start = element_start_q;

  // Form phases 8 to 120 in order
  logic [11:0] ramp_q;
  logic [11:0] ramp_next;
  logic        ramp_step_clk;
  logic [11:0] shift_phase_q;
  logic        shift_clk;

  assign s1_shift = s1_valid & (s1_element != 7'd0);
  assign s1_ramp = s1_shift & (s1_element < 7'd114);
  assign tail_select = 4'(s1_element - 7'd114);

  assign ramp_next = start_d2 ? ramp_west_q + {step_q[8:0], 3'b000} : ramp_q + step_q;

  opa_clock_gate u_ramp_step_gate (
    .clk         (clk),
    .enable      (start_d2 | s1_ramp),
    .test_enable (scan_mode),
    .gated_clk   (ramp_step_clk)
  );

  always_ff @(posedge ramp_step_clk) begin
    ramp_q <= ramp_next;
  end

  // Take 121 to 127 and the east neighbour's phases from the halo registers
  opa_clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (s1_shift),
    .test_enable (scan_mode),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    shift_phase_q <= s1_ramp ? ramp_q + cal_data_q[11:0] : tail_phase;
  end

  assign shift_phase = shift_phase_q;

  // Queue scale and ceiling of 8 to 120 until their element starts
  logic [31:0] queue_word [8];
  logic [2:0]  queue_slot;

  assign queue_slot = s1_element[2:0] + 3'd7;

  for (genvar q = 0; q < 8; q++) begin : g_queue
    logic        slot_clk;
    logic [31:0] slot_word;

    opa_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (s1_ramp & (queue_slot == 3'(q))),
      .test_enable (scan_mode),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_word <= cal_data_q[43:12];
    end

    assign queue_word[q] = slot_word;
  end

  // Pick scale and ceiling for the starting element
  logic        s2_front;
  logic [3:0]  s2_entry;
  logic [31:0] s2_fields;
  logic [38:0] side_q;
  logic        side_clk;

  assign s2_front = (s2_element < 7'd8) | (s2_element > 7'd120);
  assign s2_entry = (s2_element < 7'd8) ? s2_element[3:0] : 4'(s2_element - 7'd113);
  assign s2_fields = s2_front ? buffer_word[s2_entry][43:12] : queue_word[s2_element[2:0]];

  opa_clock_gate u_side_gate (
    .clk         (clk),
    .enable      (s2_valid),
    .test_enable (scan_mode),
    .gated_clk   (side_clk)
  );

  always_ff @(posedge side_clk) begin
    side_q <= {s2_element, s2_fields};
  end

  assign side = side_q;

endmodule
