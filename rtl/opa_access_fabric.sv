// Host access fabric

module opa_access_fabric #(
  parameter int LANES    = 5,
  parameter int INTERVAL = 384,
  parameter int COPIES   = 4
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         request_valid,
  input  logic         request_write,
  input  logic [15:0]  request_address,
  input  logic [31:0]  request_wdata,
  output logic         response_valid,
  output logic [31:0]  response_rdata,
  input  logic         busy,
  input  logic         cmd_ready,
  input  logic         loaded,
  input  logic [7:0]   last_tag,
  input  logic [31:0]  update_count,
  output logic [7:0]   acc_req_valid,
  output logic [COPIES-1:0]        acc_req_write,
  output logic [COPIES-1:0][10:0]  acc_req_addr,
  output logic [COPIES-1:0][31:0]  acc_req_wdata,
  input  logic [7:0]   acc_rsp_valid,
  input  logic [255:0] acc_rsp_rdata
);

  localparam logic [31:0] DESIGN_ID = 32'h4F504131;

  logic        slice_access;
  logic        broadcast;
  logic [2:0]  slice_select;
  logic [2:0]  register_select;
  logic [7:0]  target_slices;
  logic [7:0]  request_stage;
  logic [31:0] scratch;
  logic [31:0] register_rdata;
  logic [31:0] answer_merge;
  logic [7:0]  answer_seen;
  logic [31:0] answer_data;
  logic [7:0]  waiting;
  logic [7:0]  still_waiting;

  // Split the word address
  assign slice_access = |request_address[15:14];
  assign broadcast = request_address[13];
  assign slice_select = request_address[12:10];
  assign register_select = request_address[2:0];

  // Address one slice, or all eight for a broadcast
  always_comb begin
    if (broadcast) begin
      target_slices = 8'hFF;
    end else begin
      target_slices = 8'd1 << slice_select;
    end
  end

  // Read the registers
  always_comb begin
    case (register_select)
      3'd0: register_rdata = DESIGN_ID;
      3'd1: register_rdata = {16'd0, last_tag, 5'd0, loaded, cmd_ready, busy};
      3'd2: register_rdata = update_count;
      3'd3: register_rdata = {6'd0, 10'(INTERVAL), 12'd0, 4'(LANES)};
      default: register_rdata = scratch;
    endcase
  end

  // Write the scratch register; writes to the others are dropped
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      scratch <= 32'd0;
    end else if (request_valid & ~slice_access & request_write & (register_select == 3'd4)) begin
      scratch <= request_wdata;
    end
  end

  // Send slice requests through two stages, the second at the slice pins
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_stage <= 8'd0;
      acc_req_valid <= 8'd0;
    end else begin
      request_stage <= (request_valid & slice_access) ? target_slices : 8'd0;
      acc_req_valid <= request_stage;
    end
  end

  // Keep the request fields at the slice pins; the bridge holds them
  // Each copy serves one group of slices and is placed over it.
  for (genvar c = 0; c < COPIES; c++) begin : g_request_copy
    always_ff @(posedge clk) begin
      acc_req_write[c] <= request_write;
      acc_req_addr[c] <= {request_address[15], request_address[9:0]};
      acc_req_wdata[c] <= request_wdata;
    end
  end

  // Merge the answers of all slices
  always_comb begin
    answer_merge = 32'd0;
    for (int s = 0; s < 8; s++) begin
      answer_merge = answer_merge | (acc_rsp_rdata[32*s +: 32] & {32{acc_rsp_valid[s]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      answer_seen <= 8'd0;
    end else begin
      answer_seen <= acc_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    answer_data <= answer_merge;
  end

  // Wait until every addressed slice has answered
  assign still_waiting = waiting & ~answer_seen;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      waiting <= 8'd0;
    end else if (request_valid & slice_access) begin
      waiting <= target_slices;
    end else begin
      waiting <= still_waiting;
    end
  end

  // Answer the bridge
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= (request_valid & ~slice_access) | ((waiting != 8'd0) & (still_waiting == 8'd0));
    end
  end

  // Hold the read data until the next answer, without reset, because the
  // host side may still be sampling it when a core reset arrives
  always_ff @(posedge clk) begin
    if (request_valid & ~slice_access) begin
      response_rdata <= register_rdata;
    end else if ((waiting & answer_seen) != 8'd0) begin
      response_rdata <= answer_data;
    end
  end

endmodule
