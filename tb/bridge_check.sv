// the pclk half of the register bridge: the request lines that cross to the clk domain are cleared by
// a pclk reset, so none carries a stale access out of it, and the link comes up only after confirm has
// fallen again behind hold, as the bring-up after either reset requires
module bridge_check (
  input logic        pclk,
  input logic        rst,
  input logic        hold,
  input logic        up,
  input logic        confirm_sync,
  input logic        req,
  input logic        req_write,
  input logic [11:0] req_addr,
  input logic [31:0] req_wdata
);

  // nothing is known of the lines before the first edge
  logic started = 1'b0;
  logic in_reset;

  always_ff @(posedge pclk) begin
    started <= 1'b1;
    in_reset <= rst;
  end

  request_reset: assert property (@(posedge pclk)
      (started && in_reset) |-> (!req && !req_write && req_addr == '0 && req_wdata == '0))
    else $error("request lines of %m hold a value after a pclk reset (req %b, write %b, address %h)",
             $sampled(req), $sampled(req_write), $sampled(req_addr));

  link_after_confirm: assert property (@(posedge pclk)
      (started && $rose(up)) |-> $past(!hold && !confirm_sync))
    else $error("link of %m up before confirm fell behind hold");

endmodule

bind reg_bridge_pclk bridge_check u_bridge_check (
  .pclk         (pclk),
  .rst          (rst),
  .hold         (hold),
  .up           (up),
  .confirm_sync (confirm_sync),
  .req          (req),
  .req_write    (req_write),
  .req_addr     (req_addr),
  .req_wdata    (req_wdata)
);
