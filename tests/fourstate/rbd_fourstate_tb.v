// Four-state check of the control outputs of rbd
`timescale 1ns/1ps

module rbd_fourstate_tb;

  // Clocks and resets
  reg core_clk = 1'b0;
  reg fab_clk = 1'b0;
  reg core_rst_n = 1'b1;
  reg fab_rst_n = 1'b1;
  always #3.571 core_clk = ~core_clk;
  always #4.0 fab_clk = ~fab_clk;

  // Inputs held at known values
  reg [63:0] s_axis_tdata = 64'h0;
  reg [7:0] s_axis_tkeep = 8'hFF;
  reg s_axis_tlast = 1'b0;
  reg s_axis_tvalid = 1'b0;
  reg dma_req_ready = 1'b0;
  reg scr_tile_start = 1'b0;
  reg test_mode = 1'b0;
  reg scan_en = 1'b0;
  reg [7:0] scan_in = 8'h0;

  wire s_axis_tready;
  wire [31:0] dma_req_addr;
  wire dma_req_valid;
  wire scr_tile_ready;
  wire [15:0] scr_c_data;
  wire [15:0] scr_m_data;
  wire [15:0] scr_y_data;
  wire [15:0] scr_k_data;
  wire scr_c_valid;
  wire scr_m_valid;
  wire scr_y_valid;
  wire scr_k_valid;
  wire [9:0] scr_tile_x;
  wire [9:0] scr_tile_y;
  wire [7:0] scan_out;
  wire [7:0] err_flags;

  rbd dut (
    .fab_clk(fab_clk),
    .fab_rst_n(fab_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .dma_req_addr(dma_req_addr),
    .dma_req_valid(dma_req_valid),
    .dma_req_ready(dma_req_ready),
    .scr_tile_start(scr_tile_start),
    .scr_tile_ready(scr_tile_ready),
    .scr_c_data(scr_c_data),
    .scr_c_valid(scr_c_valid),
    .scr_m_data(scr_m_data),
    .scr_m_valid(scr_m_valid),
    .scr_y_data(scr_y_data),
    .scr_y_valid(scr_y_valid),
    .scr_k_data(scr_k_data),
    .scr_k_valid(scr_k_valid),
    .scr_tile_x(scr_tile_x),
    .scr_tile_y(scr_tile_y),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .err_flags(err_flags)
  );

  // Judge the outputs only once the reset has been asserted
  reg checking = 1'b0;
  integer pairs = 0;
  integer failures = 0;

  task check_known;
    input [8*16-1:0] name;
    input [7:0] value;
    input integer width;
    begin
      if (checking && ^(value & ((9'h1 << width) - 1)) === 1'bx) begin
        if (failures == 0 && width == 1)
          $display("FOURSTATE FAIL: %0s is %b at %0.3f ns", name, value[0], $realtime);
        else if (failures == 0)
          $display("FOURSTATE FAIL: %0s is %b at %0.3f ns", name, value, $realtime);
        failures = failures + 1;
      end
    end
  endtask

  // Check every control output at each edge of its clock
  always @(posedge core_clk) begin
    check_known("scr_tile_ready", {7'h0, scr_tile_ready}, 1);
    check_known("scr_c_valid", {7'h0, scr_c_valid}, 1);
    check_known("scr_m_valid", {7'h0, scr_m_valid}, 1);
    check_known("scr_y_valid", {7'h0, scr_y_valid}, 1);
    check_known("scr_k_valid", {7'h0, scr_k_valid}, 1);
    check_known("err_flags", err_flags, 8);
`ifndef NETLIST
    // In a netlist scan_out is the last register of each chain, which holds X in function mode
    // until it is written, and the interface defines it only in shift.
    check_known("scan_out", scan_out, 8);
`endif
    if (scr_c_valid === 1'b1)
      pairs = pairs + 1;
  end

  always @(posedge fab_clk) begin
    check_known("s_axis_tready", {7'h0, s_axis_tready}, 1);
    check_known("dma_req_valid", {7'h0, dma_req_valid}, 1);
  end

  // Send one beat
  task send_beat;
    input [63:0] data;
    input last;
    begin
      @(posedge fab_clk);
      #0.5;
      s_axis_tdata = data;
      s_axis_tlast = last;
      s_axis_tvalid = 1'b1;
      @(posedge fab_clk);
      while (s_axis_tready !== 1'b1)
        @(posedge fab_clk);
      #0.5;
      s_axis_tvalid = 1'b0;
      s_axis_tlast = 1'b0;
    end
  endtask

  // Answer requests at once
  always @(posedge fab_clk)
    dma_req_ready <= 1'b1;

  // Start each offered tile
  always @(posedge core_clk)
    scr_tile_start <= (scr_tile_ready === 1'b1) && (scr_tile_start === 1'b0);

  // Stop a run that hangs
  initial begin
    #100000.0;
    $display("FOURSTATE FAIL: no end within 100 us");
    $finish;
  end

  integer beat;
  integer plane;
  reg [7:0] value;

  initial begin
    // Reset both domains
    #1.0;
    fab_rst_n = 1'b0;
    core_rst_n = 1'b0;
    #2.0;
    checking = 1'b1;
    #98.0;
    fab_rst_n = 1'b1;
    core_rst_n = 1'b1;
    $display("fourstate: reset released at %0.3f ns", $realtime);

    // Page 1 x 1 tile, all planes; band 1 x 1 at 0x1000; table of one offset
    send_beat({4'h1, 60'h0000000_000000F0}, 1'b1);
    send_beat({4'h2, 60'h0}, 1'b0);
    send_beat(64'h0000_1000, 1'b1);
    send_beat({4'h3, 60'h0}, 1'b0);
    send_beat(64'h0, 1'b1);
    $display("fourstate: settings and table sent at %0.3f ns", $realtime);

    // Wait for the request
    while (!(dma_req_valid === 1'b1 && dma_req_ready === 1'b1))
      @(posedge fab_clk);
    $display("fourstate: request at %h taken", dma_req_addr);

    // Record: four planes of four beats, each sixteen repeat runs of 64 samples
    send_beat({4'h4, 24'h0, 9'd4, 9'd4, 9'd4, 9'd4}, 1'b0);
    send_beat(64'h0000_0000_FFAA_5500, 1'b0);
    for (plane = 0; plane < 4; plane = plane + 1)
      for (beat = 0; beat < 4; beat = beat + 1) begin
        value = 16 * plane + beat;
        send_beat({4{value, 8'h7F}}, (plane == 3) && (beat == 3));
      end
    $display("fourstate: record sent at %0.3f ns", $realtime);

    // Let the tile come out, then idle
    repeat (3000) @(posedge core_clk);
    $display("fourstate: %0d pairs seen on scr_c_valid", pairs);
    if (pairs != 512) begin
      $display("FOURSTATE FAIL: %0d pairs delivered, expected 512", pairs);
      failures = failures + 1;
    end
    if (failures == 0)
      $display("FOURSTATE PASS");
    $finish;
  end

endmodule
