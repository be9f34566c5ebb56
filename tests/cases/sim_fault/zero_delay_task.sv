// Simulator scheduling case: a reset pin driven by a task after a zero delay
//
// This is the pattern of the locked bench's aligned core reset: after a delay of the skew, which
// is 0.0 ns for a reset of the core alone, a task drives one of the two reset pins, chosen by its
// argument. A continuous assignment ANDs the pins into the asynchronous reset of a flip-flop. Two
// nanoseconds after the pin falls, the flip-flop must be in reset. The case prints one line,
// "CASE <either_rst_n> <q>", which must read "CASE 0 0" in a simulator that follows the standard.
`timescale 1ns/1ps
module sim_fault_case;
  logic clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic fab_rst_n = 1'b1;
  real skew = 0.0;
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
    #(skew);
    assert_pin(0);
    #2;
    $display("CASE %b %b", either_rst_n, q);
    $finish;
  end
endmodule
