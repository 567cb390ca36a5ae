`timescale 1ns/1ps

module chaco_cgra_s6_1g_tb;

`include "tb/chaco_cgra_bench.svh"

  chaco_cgra_s6_1g dut (.*);

endmodule
