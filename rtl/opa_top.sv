// Dambulla-OPA top level

module opa_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         ahb_hsel,
  input  logic [19:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  input  logic         cmd_valid,
  input  logic [31:0]  cmd_data,
  output logic         cmd_ready,
  input  logic         rx_in_valid,
  input  logic [255:0] rx_in_data,
  output logic         rx_out_valid,
  output logic [255:0] rx_out_data,
  output logic [127:0] drv_code,
  output logic [55:0]  drv_index,
  output logic [7:0]   drv_valid,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [9:0]   scan_in,
  output logic [9:0]   scan_out
);

  // Must equal the slice's default, which the top does not override
  localparam int LANES = 5;
  localparam int ELEMENT_CYCLES = (15 + LANES - 1) / LANES;
  localparam int INTERVAL = 128 * ELEMENT_CYCLES;

  // Copies of the north distribution registers, one for each pair of slices
  localparam int COPIES = 4;

  logic         core_reset_n;
  logic         core_early_reset_n;
  logic [COPIES-1:0]        slice_reset_n;
  logic         access_wait;
  logic         access_write;
  logic [15:0]  access_address;
  logic [31:0]  access_wdata;
  logic         core_running;
  logic         answer_ok;
  logic         answer_error;
  logic [31:0]  answer_rdata;
  logic         request_valid;
  logic         request_write;
  logic [15:0]  request_address;
  logic [31:0]  request_wdata;
  logic         response_valid;
  logic [31:0]  response_rdata;
  logic         ready_allowed;
  logic         command_taken;
  logic [31:0]  command_data;
  logic [COPIES-1:0]        seq_start;
  logic [COPIES-1:0][11:0]  seq_step;
  logic [COPIES-1:0][11:0]  seq_base;
  logic [7:0]   seq_ready;
  logic         busy;
  logic         loaded;
  logic [7:0]   last_tag;
  logic [31:0]  update_count;
  logic [7:0]   acc_req_valid;
  logic [COPIES-1:0]        acc_req_write;
  logic [COPIES-1:0][10:0]  acc_req_addr;
  logic [COPIES-1:0][31:0]  acc_req_wdata;
  logic [7:0]   acc_rsp_valid;
  logic [255:0] acc_rsp_rdata;
  logic [83:0]  halo_west_out [8];
  logic [83:0]  halo_east_out [8];
  logic         rx_middle_valid;
  logic [255:0] rx_middle_data;

  // Synchronize the core reset
  opa_reset_sync u_core_reset_sync (
    .clk           (core_clk),
    .async_reset_n (core_rst_n),
    .early_reset_n (core_early_reset_n),
    .reset_n       (core_reset_n)
  );

  // Register the reset once more, once for each pair of slices
  for (genvar c = 0; c < COPIES; c++) begin : g_reset_copy
    always_ff @(posedge core_clk) begin
      slice_reset_n[c] <= core_reset_n;
    end
  end

  // Host side
  opa_ahb_slave u_ahb_slave (
    .hclk              (hclk),
    .hresetn           (hresetn),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans_active (ahb_htrans[1]),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .access_wait       (access_wait),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_wdata      (access_wdata),
    .core_running      (core_running),
    .answer_ok         (answer_ok),
    .answer_error      (answer_error),
    .answer_rdata      (answer_rdata)
  );

  // Crossing between hclk and core_clk
  opa_access_bridge u_access_bridge (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .access_wait     (access_wait),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_wdata    (access_wdata),
    .core_running    (core_running),
    .answer_ok       (answer_ok),
    .answer_error    (answer_error),
    .answer_rdata    (answer_rdata),
    .core_clk        (core_clk),
    .core_reset_n    (core_reset_n),
    .request_valid   (request_valid),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .response_valid  (response_valid),
    .response_rdata  (response_rdata)
  );

  // Registers and slice accesses
  opa_access_fabric #(
    .LANES    (LANES),
    .INTERVAL (INTERVAL),
    .COPIES   (COPIES)
  ) u_access_fabric (
    .clk             (core_clk),
    .reset_n         (core_reset_n),
    .request_valid   (request_valid),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .response_valid  (response_valid),
    .response_rdata  (response_rdata),
    .busy            (busy),
    .cmd_ready       (cmd_ready),
    .loaded          (loaded),
    .last_tag        (last_tag),
    .update_count    (update_count),
    .acc_req_valid   (acc_req_valid),
    .acc_req_write   (acc_req_write),
    .acc_req_addr    (acc_req_addr),
    .acc_req_wdata   (acc_req_wdata),
    .acc_rsp_valid   (acc_rsp_valid),
    .acc_rsp_rdata   (acc_rsp_rdata)
  );

  // Steering commands
  opa_cmd_port u_cmd_port (
    .clk           (core_clk),
    .reset_n       (core_reset_n),
    .early_reset_n (core_early_reset_n),
    .cmd_valid     (cmd_valid),
    .cmd_data      (cmd_data),
    .cmd_ready     (cmd_ready),
    .ready_allowed (ready_allowed),
    .command_taken (command_taken),
    .command_data  (command_data)
  );

  opa_sequencer #(
    .INTERVAL (INTERVAL),
    .COPIES   (COPIES)
  ) u_sequencer (
    .clk             (core_clk),
    .reset_n         (core_reset_n),
    .command_taken   (command_taken),
    .command_data    (command_data),
    .ready_allowed   (ready_allowed),
    .seq_ready       (seq_ready),
    .first_drv_valid (drv_valid[0]),
    .first_drv_index (drv_index[6:0]),
    .seq_start       (seq_start),
    .seq_step        (seq_step),
    .seq_base        (seq_base),
    .busy            (busy),
    .loaded          (loaded),
    .last_tag        (last_tag),
    .update_count    (update_count)
  );

  // Receive bus, two stages across the die
  opa_rx_stage u_rx_stage_0 (
    .clk       (core_clk),
    .scan_mode (scan_mode),
    .in_valid  (rx_in_valid),
    .in_data   (rx_in_data),
    .out_valid (rx_middle_valid),
    .out_data  (rx_middle_data)
  );

  opa_rx_stage u_rx_stage_1 (
    .clk       (core_clk),
    .scan_mode (scan_mode),
    .in_valid  (rx_middle_valid),
    .in_data   (rx_middle_data),
    .out_valid (rx_out_valid),
    .out_data  (rx_out_data)
  );

  // Slices, west to east; the outer halo inputs see zero phases
  opa_slice u_slice_0 (
    .core_clk         (core_clk),
    .core_rst_n       (slice_reset_n[0]),
    .slice_index      (3'd0),
    .seq_start        (seq_start[0]),
    .seq_step         (seq_step[0]),
    .seq_base         (seq_base[0]),
    .seq_ready        (seq_ready[0]),
    .acc_req_valid    (acc_req_valid[0]),
    .acc_req_write    (acc_req_write[0]),
    .acc_req_addr     (acc_req_addr[0]),
    .acc_req_wdata    (acc_req_wdata[0]),
    .acc_rsp_valid    (acc_rsp_valid[0]),
    .acc_rsp_rdata    (acc_rsp_rdata[31:0]),
    .halo_w_out_phase (halo_west_out[0]),
    .halo_e_out_phase (halo_east_out[0]),
    .halo_w_in_phase  (84'd0),
    .halo_e_in_phase  (halo_west_out[1]),
    .drv_code         (drv_code[15:0]),
    .drv_index        (drv_index[6:0]),
    .drv_valid        (drv_valid[0]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[0]),
    .scan_out         (scan_out[0])
  );

  opa_slice u_slice_1 (
    .core_clk         (core_clk),
    .core_rst_n       (slice_reset_n[0]),
    .slice_index      (3'd1),
    .seq_start        (seq_start[0]),
    .seq_step         (seq_step[0]),
    .seq_base         (seq_base[0]),
    .seq_ready        (seq_ready[1]),
    .acc_req_valid    (acc_req_valid[1]),
    .acc_req_write    (acc_req_write[0]),
    .acc_req_addr     (acc_req_addr[0]),
    .acc_req_wdata    (acc_req_wdata[0]),
    .acc_rsp_valid    (acc_rsp_valid[1]),
    .acc_rsp_rdata    (acc_rsp_rdata[63:32]),
    .halo_w_out_phase (halo_west_out[1]),
    .halo_e_out_phase (halo_east_out[1]),
    .halo_w_in_phase  (halo_east_out[0]),
    .halo_e_in_phase  (halo_west_out[2]),
    .drv_code         (drv_code[31:16]),
    .drv_index        (drv_index[13:7]),
    .drv_valid        (drv_valid[1]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[1]),
    .scan_out         (scan_out[1])
  );

  opa_slice u_slice_2 (
    .core_clk         (core_clk),
    .core_rst_n       (slice_reset_n[1]),
    .slice_index      (3'd2),
    .seq_start        (seq_start[1]),
    .seq_step         (seq_step[1]),
    .seq_base         (seq_base[1]),
    .seq_ready        (seq_ready[2]),
    .acc_req_valid    (acc_req_valid[2]),
    .acc_req_write    (acc_req_write[1]),
    .acc_req_addr     (acc_req_addr[1]),
    .acc_req_wdata    (acc_req_wdata[1]),
    .acc_rsp_valid    (acc_rsp_valid[2]),
    .acc_rsp_rdata    (acc_rsp_rdata[95:64]),
    .halo_w_out_phase (halo_west_out[2]),
    .halo_e_out_phase (halo_east_out[2]),
    .halo_w_in_phase  (halo_east_out[1]),
    .halo_e_in_phase  (halo_west_out[3]),
    .drv_code         (drv_code[47:32]),
    .drv_index        (drv_index[20:14]),
    .drv_valid        (drv_valid[2]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[2]),
    .scan_out         (scan_out[2])
  );

  opa_slice u_slice_3 (
    .core_clk         (core_clk),
    .core_rst_n       (slice_reset_n[1]),
    .slice_index      (3'd3),
    .seq_start        (seq_start[1]),
    .seq_step         (seq_step[1]),
    .seq_base         (seq_base[1]),
    .seq_ready        (seq_ready[3]),
    .acc_req_valid    (acc_req_valid[3]),
    .acc_req_write    (acc_req_write[1]),
    .acc_req_addr     (acc_req_addr[1]),
    .acc_req_wdata    (acc_req_wdata[1]),
    .acc_rsp_valid    (acc_rsp_valid[3]),
    .acc_rsp_rdata    (acc_rsp_rdata[127:96]),
    .halo_w_out_phase (halo_west_out[3]),
    .halo_e_out_phase (halo_east_out[3]),
    .halo_w_in_phase  (halo_east_out[2]),
    .halo_e_in_phase  (halo_west_out[4]),
    .drv_code         (drv_code[63:48]),
    .drv_index        (drv_index[27:21]),
    .drv_valid        (drv_valid[3]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[3]),
    .scan_out         (scan_out[3])
  );

  opa_slice u_slice_4 (
    .core_clk         (core_clk),
    .core_rst_n       (slice_reset_n[2]),
    .slice_index      (3'd4),
    .seq_start        (seq_start[2]),
    .seq_step         (seq_step[2]),
    .seq_base         (seq_base[2]),
    .seq_ready        (seq_ready[4]),
    .acc_req_valid    (acc_req_valid[4]),
    .acc_req_write    (acc_req_write[2]),
    .acc_req_addr     (acc_req_addr[2]),
    .acc_req_wdata    (acc_req_wdata[2]),
    .acc_rsp_valid    (acc_rsp_valid[4]),
    .acc_rsp_rdata    (acc_rsp_rdata[159:128]),
    .halo_w_out_phase (halo_west_out[4]),
    .halo_e_out_phase (halo_east_out[4]),
    .halo_w_in_phase  (halo_east_out[3]),
    .halo_e_in_phase  (halo_west_out[5]),
    .drv_code         (drv_code[79:64]),
    .drv_index        (drv_index[34:28]),
    .drv_valid        (drv_valid[4]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[4]),
    .scan_out         (scan_out[4])
  );

  opa_slice u_slice_5 (
    .core_clk         (core_clk),
    .core_rst_n       (slice_reset_n[2]),
    .slice_index      (3'd5),
    .seq_start        (seq_start[2]),
    .seq_step         (seq_step[2]),
    .seq_base         (seq_base[2]),
    .seq_ready        (seq_ready[5]),
    .acc_req_valid    (acc_req_valid[5]),
    .acc_req_write    (acc_req_write[2]),
    .acc_req_addr     (acc_req_addr[2]),
    .acc_req_wdata    (acc_req_wdata[2]),
    .acc_rsp_valid    (acc_rsp_valid[5]),
    .acc_rsp_rdata    (acc_rsp_rdata[191:160]),
    .halo_w_out_phase (halo_west_out[5]),
    .halo_e_out_phase (halo_east_out[5]),
    .halo_w_in_phase  (halo_east_out[4]),
    .halo_e_in_phase  (halo_west_out[6]),
    .drv_code         (drv_code[95:80]),
    .drv_index        (drv_index[41:35]),
    .drv_valid        (drv_valid[5]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[5]),
    .scan_out         (scan_out[5])
  );

  opa_slice u_slice_6 (
    .core_clk         (core_clk),
    .core_rst_n       (slice_reset_n[3]),
    .slice_index      (3'd6),
    .seq_start        (seq_start[3]),
    .seq_step         (seq_step[3]),
    .seq_base         (seq_base[3]),
    .seq_ready        (seq_ready[6]),
    .acc_req_valid    (acc_req_valid[6]),
    .acc_req_write    (acc_req_write[3]),
    .acc_req_addr     (acc_req_addr[3]),
    .acc_req_wdata    (acc_req_wdata[3]),
    .acc_rsp_valid    (acc_rsp_valid[6]),
    .acc_rsp_rdata    (acc_rsp_rdata[223:192]),
    .halo_w_out_phase (halo_west_out[6]),
    .halo_e_out_phase (halo_east_out[6]),
    .halo_w_in_phase  (halo_east_out[5]),
    .halo_e_in_phase  (halo_west_out[7]),
    .drv_code         (drv_code[111:96]),
    .drv_index        (drv_index[48:42]),
    .drv_valid        (drv_valid[6]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[6]),
    .scan_out         (scan_out[6])
  );

  opa_slice u_slice_7 (
    .core_clk         (core_clk),
    .core_rst_n       (slice_reset_n[3]),
    .slice_index      (3'd7),
    .seq_start        (seq_start[3]),
    .seq_step         (seq_step[3]),
    .seq_base         (seq_base[3]),
    .seq_ready        (seq_ready[7]),
    .acc_req_valid    (acc_req_valid[7]),
    .acc_req_write    (acc_req_write[3]),
    .acc_req_addr     (acc_req_addr[3]),
    .acc_req_wdata    (acc_req_wdata[3]),
    .acc_rsp_valid    (acc_rsp_valid[7]),
    .acc_rsp_rdata    (acc_rsp_rdata[255:224]),
    .halo_w_out_phase (halo_west_out[7]),
    .halo_e_out_phase (halo_east_out[7]),
    .halo_w_in_phase  (halo_east_out[6]),
    .halo_e_in_phase  (84'd0),
    .drv_code         (drv_code[127:112]),
    .drv_index        (drv_index[55:49]),
    .drv_valid        (drv_valid[7]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[7]),
    .scan_out         (scan_out[7])
  );

  // Leave the top's own chains to the scan flow
  assign scan_out[9:8] = 2'b00;

endmodule
