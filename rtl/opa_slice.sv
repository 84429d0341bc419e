// Array slice of 128 elements

module opa_slice #(
  parameter int LANES = 5
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [2:0]   slice_index,

  input  logic         seq_start,
  input  logic [11:0]  seq_step,
  input  logic [11:0]  seq_base,
  output logic         seq_ready,

  input  logic         acc_req_valid,
  input  logic         acc_req_write,
  input  logic [10:0]  acc_req_addr,
  input  logic [31:0]  acc_req_wdata,
  output logic         acc_rsp_valid,
  output logic [31:0]  acc_rsp_rdata,

  output logic [83:0]  halo_w_out_phase,
  output logic [83:0]  halo_e_out_phase,
  input  logic [83:0]  halo_w_in_phase,
  input  logic [83:0]  halo_e_in_phase,

  output logic [15:0]  drv_code,
  output logic [6:0]   drv_index,
  output logic         drv_valid,

  // Scan enable and scan input reach flops only once the chain is stitched.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic         scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         scan_out
);

  logic reset;

  // Register the reset once more; every reset in the slice comes from here
  always_ff @(posedge core_clk) begin
    reset <= ~core_rst_n;
  end

  // Tie off the scan output until the layout stitches the chain
  assign scan_out = 1'b0;

  logic         cal_read;
  logic [6:0]   cal_address;
  logic         even_read;
  logic         odd_read;
  logic [5:0]   row_address;
  logic         through_valid;
  logic [3:0]   through_entry;
  logic [43:0]  through_data;
  logic         edge_load;
  logic [179:0] edge_phase;
  logic         halo_capture;
  logic [3:0]   tail_select;
  logic [11:0]  tail_phase;
  logic [179:0] window_data;
  logic         row_load;
  logic         row_select;
  logic         window_load;
  logic         window_shift;
  logic [11:0]  shift_phase;
  logic         element_start;
  logic [38:0]  side;

  logic         even_ce;
  logic         even_we;
  logic [5:0]   even_addr;
  logic         odd_ce;
  logic         odd_we;
  logic [5:0]   odd_addr;
  logic [255:0] row_wd;
  logic [255:0] even_rd;
  logic [255:0] odd_rd;
  logic         cal_ce;
  logic         cal_we;
  logic [6:0]   cal_addr;
  logic [63:0]  cal_wd;
  logic [63:0]  cal_rd;

  opa_phase_gen #(
    .LANES (LANES)
  ) u_phase_gen (
    .clk           (core_clk),
    .reset         (reset),
    .scan_mode     (scan_mode),
    .slice_index   (slice_index),
    .seq_start     (seq_start),
    .seq_step      (seq_step),
    .seq_base      (seq_base),
    .seq_ready     (seq_ready),
    .cal_read      (cal_read),
    .cal_address   (cal_address),
    .cal_rd_data   (cal_rd),
    .even_read     (even_read),
    .odd_read      (odd_read),
    .row_address   (row_address),
    .through_valid (through_valid),
    .through_entry (through_entry),
    .through_data  (through_data),
    .edge_load     (edge_load),
    .edge_phase    (edge_phase),
    .halo_capture  (halo_capture),
    .tail_select   (tail_select),
    .tail_phase    (tail_phase),
    .row_load      (row_load),
    .row_select    (row_select),
    .window_load   (window_load),
    .window_shift  (window_shift),
    .shift_phase   (shift_phase),
    .element_start (element_start),
    .side          (side)
  );

  opa_halo u_halo (
    .clk              (core_clk),
    .scan_mode        (scan_mode),
    .edge_load        (edge_load),
    .edge_phase       (edge_phase),
    .capture          (halo_capture),
    .halo_w_in_phase  (halo_w_in_phase),
    .halo_e_in_phase  (halo_e_in_phase),
    .halo_w_out_phase (halo_w_out_phase),
    .halo_e_out_phase (halo_e_out_phase),
    .window_data      (window_data),
    .tail_select      (tail_select),
    .tail_phase       (tail_phase)
  );

  opa_slice_access u_access (
    .clk           (core_clk),
    .reset         (reset),
    .scan_mode     (scan_mode),
    .acc_req_valid (acc_req_valid),
    .acc_req_write (acc_req_write),
    .acc_req_addr  (acc_req_addr),
    .acc_req_wdata (acc_req_wdata),
    .acc_rsp_valid (acc_rsp_valid),
    .acc_rsp_rdata (acc_rsp_rdata),
    .even_read     (even_read),
    .odd_read      (odd_read),
    .row_address   (row_address),
    .cal_read      (cal_read),
    .cal_address   (cal_address),
    .even_ce       (even_ce),
    .even_we       (even_we),
    .even_addr     (even_addr),
    .odd_ce        (odd_ce),
    .odd_we        (odd_we),
    .odd_addr      (odd_addr),
    .row_wd        (row_wd),
    .even_rd       (even_rd),
    .odd_rd        (odd_rd),
    .cal_ce        (cal_ce),
    .cal_we        (cal_we),
    .cal_addr      (cal_addr),
    .cal_wd        (cal_wd),
    .cal_rd        (cal_rd),
    .through_valid (through_valid),
    .through_entry (through_entry),
    .through_data  (through_data)
  );

  // Connect the memories
  opa_sram_64x256 u_matrix_even (
    .clk     (core_clk),
    .ce_in   (even_ce),
    .we_in   (even_we),
    .addr_in (even_addr),
    .wd_in   (row_wd),
    .rd_out  (even_rd)
  );

  opa_sram_64x256 u_matrix_odd (
    .clk     (core_clk),
    .ce_in   (odd_ce),
    .we_in   (odd_we),
    .addr_in (odd_addr),
    .wd_in   (row_wd),
    .rd_out  (odd_rd)
  );

  opa_sram_128x64 u_calibration (
    .clk     (core_clk),
    .ce_in   (cal_ce),
    .we_in   (cal_we),
    .addr_in (cal_addr),
    .wd_in   (cal_wd),
    .rd_out  (cal_rd)
  );

  // Form the band product and the drive code
  logic         power_valid;
  logic [31:0]  power;
  logic [38:0]  power_side;

  opa_mac #(
    .LANES (LANES)
  ) u_mac (
    .clk           (core_clk),
    .reset         (reset),
    .scan_mode     (scan_mode),
    .row_load      (row_load),
    .row_data      (row_select ? odd_rd : even_rd),
    .window_load   (window_load),
    .window_data   (window_data),
    .window_shift  (window_shift),
    .shift_phase   (shift_phase),
    .element_start (element_start),
    .side_in       (side),
    .power_valid   (power_valid),
    .power         (power),
    .side_out      (power_side)
  );

  opa_mapper u_mapper (
    .clk         (core_clk),
    .reset       (reset),
    .scan_mode   (scan_mode),
    .power_valid (power_valid),
    .power       (power),
    .side        (power_side),
    .drv_valid   (drv_valid),
    .drv_code    (drv_code),
    .drv_index   (drv_index)
  );

endmodule
