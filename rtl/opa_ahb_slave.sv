// AHB-Lite slave

module opa_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic [19:0] ahb_haddr,
  input  logic        ahb_htrans_active,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        access_wait,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_wdata,
  input  logic        core_running,
  input  logic        answer_ok,
  input  logic        answer_error,
  input  logic [31:0] answer_rdata
);

  logic transfer;
  logic register_hit;
  logic matrix_hit;
  logic calibration_hit;
  logic broadcast_read;
  logic address_ok;
  logic first_data_phase;

  // Take a transfer in its address phase
  assign transfer = ahb_hsel & ahb_htrans_active & ahb_hready;

  // Decode the map
  assign register_hit = (ahb_haddr[19:5] == 15'd0) & (ahb_haddr[4:2] <= 3'd4);
  assign matrix_hit = ahb_haddr[19:16] == 4'd1;
  assign calibration_hit = (ahb_haddr[19:16] == 4'd2) & (ahb_haddr[4:3] == 2'd0);
  assign broadcast_read = ahb_haddr[15] & ~ahb_hwrite;

  // Refuse other addresses, broadcast reads and anything but aligned words
  assign address_ok = (register_hit | ((matrix_hit | calibration_hit) & ~broadcast_read)) &
                      (ahb_hsize == 3'b010) &
                      (ahb_haddr[1:0] == 2'd0);

  // Step through data phases: hreadyout and hresp together hold the state,
  // low and low while an access waits for its answer
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      first_data_phase <= 1'b0;
    end else begin
      first_data_phase <= 1'b0;
      if (access_wait) begin
        if (answer_error) begin
          ahb_hresp <= 1'b1;
        end else if (answer_ok) begin
          ahb_hreadyout <= 1'b1;
        end
      end else if (!ahb_hreadyout) begin
        ahb_hreadyout <= 1'b1;
      end else if (transfer) begin
        ahb_hreadyout <= 1'b0;
        ahb_hresp <= ~(address_ok & core_running);
        first_data_phase <= address_ok & core_running;
      end else begin
        ahb_hresp <= 1'b0;
      end
    end
  end

  assign access_wait = ~ahb_hreadyout & ~ahb_hresp;

  // Hold the address of the access
  always_ff @(posedge hclk) begin
    if (transfer & ahb_hreadyout) begin
      access_write <= ahb_hwrite;
      access_address <= ahb_haddr[17:2];
    end
  end

  // Take the write data in the first data phase cycle
  always_ff @(posedge hclk) begin
    if (first_data_phase) begin
      access_wdata <= ahb_hwdata;
    end
  end

  // Take the read data with the answer
  always_ff @(posedge hclk) begin
    if (answer_ok) begin
      ahb_hrdata <= answer_rdata;
    end
  end

endmodule
