`timescale 1ns/1ps

// file lists without the bench's defines, such as the clock gating check's, build the five-stage bench
`ifndef BENCH_STAGES
`define BENCH_STAGES 5
`endif
`ifndef BENCH_CASES
`define BENCH_CASES tests/cases
`endif

module chaco_cgra_tb;

`include "tb/chaco_cgra_bench.svh"

  chaco_cgra dut (.*);

endmodule
