// Slice host access port

module opa_slice_access (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_mode,

  input  logic         acc_req_valid,
  input  logic         acc_req_write,
  input  logic [10:0]  acc_req_addr,
  input  logic [31:0]  acc_req_wdata,
  output logic         acc_rsp_valid,
  output logic [31:0]  acc_rsp_rdata,

  input  logic         even_read,
  input  logic         odd_read,
  input  logic [5:0]   row_address,
  input  logic         cal_read,
  input  logic [6:0]   cal_address,

  output logic         even_ce,
  output logic         even_we,
  output logic [5:0]   even_addr,
  output logic         odd_ce,
  output logic         odd_we,
  output logic [5:0]   odd_addr,
  output logic [255:0] row_wd,
  input  logic [255:0] even_rd,
  input  logic [255:0] odd_rd,

  output logic         cal_ce,
  output logic         cal_we,
  output logic [6:0]   cal_addr,
  output logic [63:0]  cal_wd,
  input  logic [63:0]  cal_rd,

  output logic         through_valid,
  output logic [3:0]   through_entry,
  output logic [43:0]  through_data
);

  typedef enum logic [2:0] {
    IDLE,
    READ,
    CAPTURE,
    WRITE,
    ANSWER
  } access_state_t;

  access_state_t state;

  logic         request_write_q;
  logic [10:0]  request_addr_q;
  logic [31:0]  request_wdata_q;
  logic         request_clk;

  // Hold the request
  opa_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (acc_req_valid),
    .test_enable (scan_mode),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write_q <= acc_req_write;
    request_addr_q <= acc_req_addr;
    request_wdata_q <= acc_req_wdata;
  end

  // Decode the target
  logic        is_cal;
  logic        is_odd;
  logic [6:0]  element;
  logic [2:0]  word;
  logic        target_busy;
  logic        go;
  logic        write_go;
  logic        answer;

  assign is_cal = request_addr_q[10];
  assign element = request_addr_q[9:3];
  assign is_odd = element[0];
  assign word = is_cal ? {2'b00, request_addr_q[0]} : request_addr_q[2:0];

  // Wait while the update holds the SRAM; it never does so two cycles running
  assign target_busy = is_cal ? cal_read : (is_odd ? odd_read : even_read);
  assign go = ((state == READ) | (state == WRITE)) & ~target_busy;
  assign write_go = go & (state == WRITE);
  assign answer = (state == ANSWER) | write_go;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (acc_req_valid) begin
            state <= READ;
          end
        end
        READ: begin
          if (go) begin
            state <= CAPTURE;
          end
        end
        CAPTURE: begin
          if (request_write_q) begin
            state <= WRITE;
          end else begin
            state <= ANSWER;
          end
        end
        WRITE: begin
          if (go) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Drive the SRAM ports, update first
  assign even_ce = even_read | (go & ~is_cal & ~is_odd);
  assign even_we = write_go & ~is_cal & ~is_odd;
  assign even_addr = even_read ? row_address : element[6:1];
  assign odd_ce = odd_read | (go & ~is_cal & is_odd);
  assign odd_we = write_go & ~is_cal & is_odd;
  assign odd_addr = odd_read ? row_address : element[6:1];
  assign cal_ce = cal_read | (go & is_cal);
  assign cal_we = write_go & is_cal;
  assign cal_addr = cal_read ? cal_address : element;

  // Merge the write data into the stored row or word
  logic [255:0] stored;
  logic [255:0] merge_q;
  logic         merge_clk;

  assign stored[255:64] = is_odd ? odd_rd[255:64] : even_rd[255:64];
  assign stored[63:0] = is_cal ? cal_rd : (is_odd ? odd_rd[63:0] : even_rd[63:0]);

  opa_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (state == CAPTURE),
    .test_enable (scan_mode),
    .gated_clk   (merge_clk)
  );

  for (genvar k = 0; k < 8; k++) begin : g_merge
    always_ff @(posedge merge_clk) begin
      merge_q[32*k +: 32] <= (request_write_q & (word == 3'(k))) ? request_wdata_q : stored[32*k +: 32];
    end
  end

  assign row_wd = merge_q;
  assign cal_wd = merge_q[63:0];

  // Copy writes of words 0 to 7 and 121 to 127 into the edge buffer
  assign through_valid = write_go & is_cal & ((element < 7'd8) | (element > 7'd120));
  assign through_entry = (element < 7'd8) ? element[3:0] : 4'(element - 7'd113);
  assign through_data = {merge_q[47:32], merge_q[31:16], merge_q[11:0]};

  // Answer the host
  logic        rsp_valid_q;
  logic [31:0] rsp_rdata_q;
  logic        rsp_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_valid_q <= 1'b0;
    end else begin
      rsp_valid_q <= answer;
    end
  end

  opa_clock_gate u_rsp_gate (
    .clk         (clk),
    .enable      (answer),
    .test_enable (scan_mode),
    .gated_clk   (rsp_clk)
  );

  always_ff @(posedge rsp_clk) begin
    rsp_rdata_q <= request_write_q ? 32'd0 : merge_q[32*word +: 32];
  end

  assign acc_rsp_valid = rsp_valid_q;
  assign acc_rsp_rdata = rsp_rdata_q;

endmodule
