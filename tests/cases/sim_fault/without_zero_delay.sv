// Simulator scheduling case without the zero delay: the bad input of the fault check
//
// The same flip-flop and the same task as the zero-delay case, but the task drives the pin with
// no delay before it. Every simulator here clears the flip-flop, so the fault check must fail on
// this case. The case prints one line, "CASE <either_rst_n> <q>".
`timescale 1ns/1ps
module sim_fault_case;
  logic clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic fab_rst_n = 1'b1;
  wire either_rst_n = core_rst_n & fab_rst_n;
  logic q;

  always @(posedge clk or negedge either_rst_n)
    if (!either_rst_n)
      q <= 1'b0;
    else
      q <= 1'b1;

  initial forever #5 clk = ~clk;

  task automatic assert_pin(input bit fabric);
    if (fabric)
      fab_rst_n = 1'b0;
    else
      core_rst_n = 1'b0;
  endtask

  initial begin
    #22;
    assert_pin(0);
    #2;
    $display("CASE %b %b", either_rst_n, q);
    $finish;
  end
endmodule
