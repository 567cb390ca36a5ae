module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst
);

  logic [1:0] release_stages;

  // asynchronous assertion, release after two edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_stages <= 2'b00;
    end else begin
      release_stages <= {release_stages[0], 1'b1};
    end
  end

  // scan bypass keeps the reset controllable from the pin
  // the pin's term stays on its own net, so that scan_mode at 0 cuts every path from the pin
  (* keep *) logic pin_reset;

  assign pin_reset = scan_mode & ~rst_n;
  assign rst = pin_reset | (~scan_mode & ~release_stages[1]);

endmodule
