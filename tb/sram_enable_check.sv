// the chip enable at the macro pin, against the accesses that the memory port asked for in the cycle
// before: a thread row read for slot R, a write-back for slot W, a load beat or a drain beat
module sram_enable_check (
  input logic clk,
  input logic rst,
  input logic access,
  input logic chip_enable
);

  // nothing is known of the pin before the first edge
  logic started = 1'b0;
  logic in_reset;
  logic accessing;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    in_reset <= rst;
    accessing <= access;
  end

  low_in_reset: assert property (@(posedge clk) (started && in_reset) |-> !chip_enable)
    else $error("chip enable of %m high while the port is in reset");

  low_when_idle: assert property (@(posedge clk) (started && !in_reset && !accessing) |-> !chip_enable)
    else $error("chip enable of %m high in an idle cycle");

endmodule

bind memory_port sram_enable_check u_sram_enable_check (
  .clk         (clk),
  .rst         (rst),
  .access      (((phase == 2'd0) && read_valid) || ((phase == 2'd3) && write_valid) || load_go || drain_go),
  .chip_enable (u_sram.u_macro.ce_in)
);
