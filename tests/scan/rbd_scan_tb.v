// Scan shift bench of rbd
`timescale 1ns/1ps

module rbd_scan_tb;

  // Tester clocks in phase, 40 ns
  reg core_clk = 1'b0;
  reg fab_clk = 1'b0;
  always #20 core_clk = ~core_clk;
  always #20 fab_clk = ~fab_clk;

  // Shift mode with resets released
  reg core_rst_n = 1'b1;
  reg fab_rst_n = 1'b1;
  reg test_mode = 1'b1;
  reg scan_en = 1'b1;
  reg [7:0] scan_in = 8'h00;
  wire [7:0] scan_out;

  // Functional inputs held low
  wire [31:0] dma_req_addr;
  wire dma_req_valid;
  wire s_axis_tready;
  wire scr_tile_ready;
  wire [15:0] scr_c_data;
  wire scr_c_valid;
  wire [15:0] scr_m_data;
  wire scr_m_valid;
  wire [15:0] scr_y_data;
  wire scr_y_valid;
  wire [15:0] scr_k_data;
  wire scr_k_valid;
  wire [9:0] scr_tile_x;
  wire [9:0] scr_tile_y;
  wire [7:0] err_flags;

  rbd dut (
    .fab_clk(fab_clk),
    .fab_rst_n(fab_rst_n),
    .s_axis_tdata(64'h0),
    .s_axis_tkeep(8'h0),
    .s_axis_tlast(1'b0),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(s_axis_tready),
    .dma_req_addr(dma_req_addr),
    .dma_req_valid(dma_req_valid),
    .dma_req_ready(1'b0),
    .scr_tile_start(1'b0),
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

  // Bits sent and received, per chain and cycle
  localparam MAX_CYCLES = 4096;
  localparam COMPARED = 512;
  localparam SLACK = 64;
  reg sent [0:7][0:MAX_CYCLES-1];
  reg received [0:7][0:MAX_CYCLES-1];
  integer lengths [0:7];
  reg [31:0] state [0:7];

  integer chain;
  integer cycle;
  integer cycles;
  integer longest;
  integer delay;
  integer found;
  integer wrong;
  integer failures;
  integer missing;
  integer t;
  reg aligned;

  initial begin
    failures = 0;
    missing = 0;

    // Read the reported lengths
    if (!$value$plusargs("length0=%d", lengths[0])) missing = missing + 1;
    if (!$value$plusargs("length1=%d", lengths[1])) missing = missing + 1;
    if (!$value$plusargs("length2=%d", lengths[2])) missing = missing + 1;
    if (!$value$plusargs("length3=%d", lengths[3])) missing = missing + 1;
    if (!$value$plusargs("length4=%d", lengths[4])) missing = missing + 1;
    if (!$value$plusargs("length5=%d", lengths[5])) missing = missing + 1;
    if (!$value$plusargs("length6=%d", lengths[6])) missing = missing + 1;
    if (!$value$plusargs("length7=%d", lengths[7])) missing = missing + 1;
    if (missing != 0) begin
      $display("SCAN FAIL: %0d chain lengths are missing from the command line", missing);
      $finish;
    end
    longest = 0;
    for (chain = 0; chain < 8; chain = chain + 1) begin
      if (lengths[chain] < 1) begin
        $display("SCAN FAIL: chain %0d has a reported length of %0d", chain, lengths[chain]);
        $finish;
      end
      if (lengths[chain] > longest) longest = lengths[chain];
      state[chain] = 32'h9E3779B9 ^ (chain * 32'h01000193);
    end

    // Shift a pseudo-random pattern through every chain
    // Each output is read just before the rising edge, and the next input bit is set then.
    cycles = longest + SLACK + COMPARED;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL: %0d cycles exceed the bench's %0d", cycles, MAX_CYCLES);
      $finish;
    end
    $display("scan: shifting %0d cycles through 8 chains, longest reported %0d", cycles, longest);
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      for (chain = 0; chain < 8; chain = chain + 1) begin
        received[chain][cycle] = scan_out[chain];
        state[chain] = state[chain] ^ (state[chain] << 13);
        state[chain] = state[chain] ^ (state[chain] >> 17);
        state[chain] = state[chain] ^ (state[chain] << 5);
        sent[chain][cycle] = state[chain][0];
        scan_in[chain] = state[chain][0];
      end
      if (cycle % 500 == 0) $display("scan: cycle %0d", cycle);
      #40;
    end

    // Find each chain's shift length and compare it with the report
    for (chain = 0; chain < 8; chain = chain + 1) begin
      found = 0;
      for (delay = 1; delay <= longest + SLACK && found == 0; delay = delay + 1) begin
        aligned = 1'b1;
        for (t = longest + SLACK; t < cycles && aligned; t = t + 1) begin
          if (received[chain][t] !== sent[chain][t - delay]) aligned = 1'b0;
        end
        if (aligned) found = delay;
      end
      wrong = 0;
      for (t = lengths[chain]; t < cycles; t = t + 1) begin
        if (received[chain][t] !== sent[chain][t - lengths[chain]]) wrong = wrong + 1;
      end
      if (found == lengths[chain] && wrong == 0) begin
        $display("scan: chain %0d shifts through %0d registers, as reported, %0d bits compared",
                 chain, found, cycles - lengths[chain]);
      end else begin
        failures = failures + 1;
        if (found == 0) begin
          $display("SCAN FAIL: chain %0d matches no length up to %0d, %0d of %0d bits wrong at the reported %0d",
                   chain, longest + SLACK, wrong, cycles - lengths[chain], lengths[chain]);
        end else begin
          $display("SCAN FAIL: chain %0d shifts through %0d registers, the report gives %0d (%0d of %0d bits wrong there)",
                   chain, found, lengths[chain], wrong, cycles - lengths[chain]);
        end
      end
    end

    if (failures == 0) $display("SCAN PASS: 8 chains shifted the pattern out unchanged");
    else $display("SCAN FAIL: %0d of 8 chains", failures);
    $finish;
  end

endmodule
