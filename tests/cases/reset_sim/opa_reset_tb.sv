// Four-state reset testbench

`timescale 1ns/1ps

module opa_reset_tb;

  // Clocks and reset lengths
  localparam real CORE_PERIOD = 0.943;
  localparam real HOST_PERIOD = 4.0;
  localparam real HOST_PHASE = 0.7;
  localparam real HOST_DRIVE_DELAY = 1.0;
  localparam int CORE_RESET_CYCLES = 24;
  localparam int HOST_RESET_CYCLES = 16;

  // Checked window
  localparam int RECEIVE_DEFINED_EDGE = 3;
  localparam int IDLE_CORE_CYCLES = 200;
  localparam int IDLE_HOST_CYCLES = 32;
  localparam int REPORT_LIMIT = 10;

  // Ports
  logic         core_clk = 1'b0;
  logic         core_rst_n;
  logic         hclk = 1'b0;
  logic         hresetn;
  logic         ahb_hsel = 1'b0;
  logic [19:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'b010;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b1;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         cmd_valid = 1'b0;
  logic [31:0]  cmd_data = '0;
  logic         cmd_ready;
  logic         rx_in_valid = 1'b0;
  logic [255:0] rx_in_data = '0;
  logic         rx_out_valid;
  logic [255:0] rx_out_data;
  logic [127:0] drv_code;
  logic [55:0]  drv_index;
  logic [7:0]   drv_valid;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [9:0]   scan_in = '0;
  logic [9:0]   scan_out;

  opa_top dut (.*);

  // Run both clocks from time zero, hclk out of phase
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #(HOST_PHASE);
    forever #(HOST_PERIOD / 2) hclk = ~hclk;
  end

  // Drive a known receive stream from time zero, since rx_in cannot be refused
  int unsigned seed = 32'd7;

  always @(posedge core_clk) begin
    rx_in_valid <= #(CORE_PERIOD / 4) 1'($urandom(seed) % 2);
    rx_in_data <= #(CORE_PERIOD / 4) {8{$urandom(seed)}};
  end

  // Count edges
  int core_edges = 0;
  int host_edges = 0;

  always @(posedge core_clk) core_edges++;
  always @(posedge hclk) host_edges++;

  // Hold each reset for its minimum length
  bit core_checked = 1'b0;
  bit host_checked = 1'b0;
  bit core_released = 1'b0;
  bit host_released = 1'b0;

  initial begin
    core_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES - 1) @(posedge core_clk);
    core_checked = 1'b1;
    @(posedge core_clk);
    #(CORE_PERIOD / 4);
    core_rst_n = 1'b1;
    core_released = 1'b1;
    $display("reset_sim: core_rst_n released at %0.3f ns after %0d core_clk edges", $realtime, core_edges);
  end

  initial begin
    hresetn = 1'b0;
    repeat (HOST_RESET_CYCLES - 1) @(posedge hclk);
    host_checked = 1'b1;
    @(posedge hclk);
    #(HOST_DRIVE_DELAY);
    hresetn = 1'b1;
    host_released = 1'b1;
    $display("reset_sim: hresetn released at %0.3f ns after %0d hclk edges", $realtime, host_edges);
  end

  // Report an unknown control output
  int failures = 0;
  int samples = 0;

  task automatic expect_known(input string name, input logic [7:0] value, input string text);
    samples++;
    if ($isunknown(value)) begin
      failures++;
      if (failures <= REPORT_LIMIT) begin
        $display("reset_sim: ERROR %s = %s at %0.3f ns (core_clk edge %0d, hclk edge %0d)",
                 name, text, $realtime, core_edges, host_edges);
      end
    end
  endtask

  // Sample mid-cycle, from the last cycle of each reset on
  always @(negedge core_clk) begin
    if (core_checked) begin
      expect_known("cmd_ready", 8'(cmd_ready), $sformatf("%b", cmd_ready));
      expect_known("drv_valid", drv_valid, $sformatf("%b", drv_valid));
    end
    if (core_edges >= RECEIVE_DEFINED_EDGE) begin
      expect_known("rx_out_valid", 8'(rx_out_valid), $sformatf("%b", rx_out_valid));
    end
  end

  always @(negedge hclk) begin
    if (host_checked) begin
      expect_known("ahb_hreadyout", 8'(ahb_hreadyout), $sformatf("%b", ahb_hreadyout));
      expect_known("ahb_hresp", 8'(ahb_hresp), $sformatf("%b", ahb_hresp));
    end
  end

  // Stay idle after both releases, then judge
  initial begin
    wait (core_released && host_released);
    $display("reset_sim: both resets released, idle with cmd_valid = 0 and no AHB-Lite transfer");
    fork
      repeat (IDLE_CORE_CYCLES) @(posedge core_clk);
      repeat (IDLE_HOST_CYCLES) @(posedge hclk);
    join
    $display("reset_sim: %0d core_clk and %0d hclk edges, %0d samples of the control outputs", core_edges, host_edges, samples);
    $display("reset_sim: at the end cmd_ready = %b, drv_valid = %b, rx_out_valid = %b, ahb_hreadyout = %b, ahb_hresp = %b",
             cmd_ready, drv_valid, rx_out_valid, ahb_hreadyout, ahb_hresp);
    if (failures == 0 && samples > 0) begin
      $display("reset_sim: RESULT PASS");
    end else begin
      $display("reset_sim: RESULT FAIL, %0d unknown samples", failures);
    end
    $finish;
  end

endmodule
