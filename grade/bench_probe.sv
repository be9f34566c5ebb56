// Bench scheduling probe

// Wake the simulator every 0.1 ns, reading nothing and driving nothing, so that every
// continuous assignment is brought up to date between clock edges.
module rbd_bench_probe;
  initial forever #0.1;
endmodule

bind rbd_tb rbd_bench_probe u_bench_probe ();
