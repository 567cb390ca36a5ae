// gates of registers with a synchronous reset: the gate must be open in every cycle of rst, or the
// registers behind it keep their old values through the reset
module register_gate_check (
  input logic clk,
  input logic rst,
  input logic gate_enable
);

  open_in_reset: assert property (@(posedge clk) rst |-> gate_enable)
    else $error("register clock gate of %m closed during rst");

endmodule

bind stage_config register_gate_check u_shadow_gate_check (
  .clk         (clk),
  .rst         (rst),
  .gate_enable (u_shadow_gate.enable)
);
