// Update sequencer

module opa_sequencer #(
  parameter int INTERVAL = 384,
  parameter int COPIES   = 4
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        command_taken,
  input  logic [31:0] command_data,
  output logic        ready_allowed,
  input  logic [7:0]  seq_ready,
  input  logic        first_drv_valid,
  input  logic [6:0]  first_drv_index,
  output logic [COPIES-1:0]       seq_start,
  output logic [COPIES-1:0][11:0] seq_step,
  output logic [COPIES-1:0][11:0] seq_base,
  output logic        busy,
  output logic        loaded,
  output logic [7:0]  last_tag,
  output logic [31:0] update_count
);

  localparam int COUNT_WIDTH = $clog2(INTERVAL);

  logic                   loaded_west;
  logic                   loaded_east;
  logic [COUNT_WIDTH-1:0] hold_count;
  logic                   start_stage;
  logic [11:0]            step_stage;
  logic [11:0]            base_stage;
  logic                   update_done;
  logic [1:0]             in_flight;
  logic [7:0]             tag_head;
  logic [7:0]             tag_tail;
  logic                   head_takes_new;

  // Collect the slices' ready flags over two stages
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      loaded_west <= 1'b0;
      loaded_east <= 1'b0;
      loaded <= 1'b0;
    end else begin
      loaded_west <= &seq_ready[3:0];
      loaded_east <= &seq_ready[7:4];
      loaded <= loaded_west & loaded_east;
    end
  end

  // Count down the interval after each command. Loading INTERVAL - 3 makes
  // cmd_ready rise at edge a + INTERVAL - 1, so edge a + INTERVAL can take
  // the next command.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hold_count <= '0;
    end else if (command_taken) begin
      hold_count <= COUNT_WIDTH'(INTERVAL - 3);
    end else if (hold_count != '0) begin
      hold_count <= hold_count - 1'b1;
    end
  end

  // Allow cmd_ready once the count has ended and the slices are loaded. The
  // count is not loaded yet in the cycle after an acceptance, hence the mask.
  assign ready_allowed = loaded & ~command_taken & (hold_count == '0);

  // Send the start through two distribution stages
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      start_stage <= 1'b0;
    end else begin
      start_stage <= command_taken;
    end
  end

  // Send the command fields along with the start
  always_ff @(posedge clk) begin
    if (command_taken) begin
      step_stage <= command_data[11:0];
      base_stage <= command_data[23:12];
    end
  end

  // Copy the second stage once for each group of slices, placed over it
  for (genvar c = 0; c < COPIES; c++) begin : g_start_copy
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        seq_start[c] <= 1'b0;
      end else begin
        seq_start[c] <= start_stage;
      end
      seq_step[c] <= step_stage;
      seq_base[c] <= base_stage;
    end
  end

  // Spot the last drive code of an update on slice 0. The flag is registered
  // once on its way up, because slice 0's drive-code pins are at the south
  // edge, a slice height away from this logic.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      update_done <= 1'b0;
    end else begin
      update_done <= first_drv_valid & (&first_drv_index);
    end
  end

  // Count updates in flight
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_flight <= 2'd0;
    end else if (command_taken & ~update_done) begin
      in_flight <= in_flight + 2'd1;
    end else if (update_done & ~command_taken) begin
      in_flight <= in_flight - 2'd1;
    end
  end

  assign busy = command_taken | (in_flight != 2'd0);

  // Queue the tags of the updates in flight, oldest at the head
  assign head_takes_new = (in_flight == 2'd0) | (update_done & (in_flight == 2'd1));

  always_ff @(posedge clk) begin
    if (command_taken & head_takes_new) begin
      tag_head <= command_data[31:24];
    end else if (update_done) begin
      tag_head <= tag_tail;
    end
    if (command_taken) begin
      tag_tail <= command_data[31:24];
    end
  end

  // Record each completed update
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last_tag <= 8'd0;
      update_count <= 32'd0;
    end else if (update_done) begin
      last_tag <= tag_head;
      update_count <= update_count + 32'd1;
    end
  end

endmodule
