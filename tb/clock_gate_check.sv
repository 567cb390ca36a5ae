// Clock gating rule of the stage datapath, checked in every stage by binding:
// the gate is forced open while rst is asserted and for the two cycles after it
// (design review finding DR-18), and otherwise it opens only for the stage's own
// read, issue, compute or merge cycles, so an idle stage takes no datapath clock.
module clock_gate_check (
  input logic clk,
  input logic rst,
  input logic working,
  input logic gate_enable
);

  logic [1:0] after_reset = 2'b11;

  always_ff @(posedge clk) begin
    after_reset <= {after_reset[0], rst};
  end

  open_in_reset: assert property (@(posedge clk)
      (rst || after_reset != 2'b00) |-> gate_enable)
    else $error("clock gate of %m closed during rst or the two cycles after it");

  closed_when_idle: assert property (@(posedge clk)
      (!rst && after_reset == 2'b00 && !working) |-> !gate_enable)
    else $error("clock gate of %m open in an idle cycle outside the reset window");

endmodule

bind stage clock_gate_check u_clock_gate_check (
  .clk         (clk),
  .rst         (rst),
  .working     (read_valid || issue_valid || compute_valid || merge_valid),
  .gate_enable (datapath_enable)
);
