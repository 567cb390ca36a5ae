`timescale 1ns/1ps

module chaco_cgra_s6_lp_tb;

`include "tb/chaco_cgra_bench.svh"

  chaco_cgra_s6_lp dut (.*);

endmodule
