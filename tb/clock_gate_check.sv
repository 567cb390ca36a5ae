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

// every clock_gate instance: a gated edge needs enable or scan_en at the gate's own inputs, which the
// cell latches while clk is low, so their values sampled at the edge are the ones that let it through
module gate_pulse_check (
  input logic enable,
  input logic scan_en,
  input logic gated_clk
);

  pulses_when_enabled: assert property (@(posedge gated_clk) enable || scan_en)
    else $error("gated clock of %m pulsed with neither enable nor scan_en set (enable %b, scan_en %b)",
             $sampled(enable), $sampled(scan_en));

endmodule

bind clock_gate gate_pulse_check u_gate_pulse_check (
  .enable    (enable),
  .scan_en   (scan_en),
  .gated_clk (gated_clk)
);
