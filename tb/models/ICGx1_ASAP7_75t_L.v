// Behavioral model of the ASAP7 integrated clock gate: the enable (ENA or the
// test enable SE) is latched while CLK is low and gates the high phase.
module ICGx1_ASAP7_75t_L (GCLK, ENA, SE, CLK);
   output GCLK;
   input  ENA;
   input  SE;
   input  CLK;

   reg enable_latch;

   /* verilator lint_off LATCH */
   always @(CLK or ENA or SE) begin
      if (!CLK)
         enable_latch = ENA | SE;
   end

   /* verilator lint_on LATCH */

   assign GCLK = CLK & enable_latch;
endmodule
