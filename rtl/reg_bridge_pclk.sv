module reg_bridge_pclk (
  input  logic        pclk,
  input  logic        rst,
  input  logic        clk_rst_n,
  input  logic        scan_mode,

  input  logic        start,
  input  logic        write,
  input  logic [11:0] addr,
  input  logic [31:0] wdata,
  output logic        idle,
  output logic        clk_down,
  output logic        complete,
  output logic [31:0] rdata,
  output logic        err,

  output logic        req,
  output logic        hold,
  output logic        req_write,
  output logic [11:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic        confirm,
  input  logic [31:0] ack_rdata,
  input  logic        ack_err
);

  // clk reset seen here: asynchronous capture, then two pclk flops
  logic clk_rst_capture;
  logic clk_rst;

  reset_sync u_clk_rst_capture (
    .clk       (pclk),
    .rst_n     (clk_rst_n),
    .scan_mode (scan_mode),
    .rst       (clk_rst_capture)
  );

  sync_2ff u_clk_rst_sync (
    .clk (pclk),
    .d   (clk_rst_capture),
    .q   (clk_rst)
  );

  // handshake lines from the clk half
  logic ack_sync;
  logic confirm_sync;

  sync_2ff #(.WIDTH(2)) u_line_sync (
    .clk (pclk),
    .d   ({ack, confirm}),
    .q   ({ack_sync, confirm_sync})
  );

  logic bridge_rst;

  assign bridge_rst = rst | clk_rst;

  // link bring-up after either reset: hold stays high until confirm_sync shows confirm, and the
  // link is up once confirm has fallen behind hold. a confirm raised before a reset of the clk half
  // can still drop hold, but the capture of that reset follows within two pclk edges and raises it
  // again, and an access taken meanwhile ends with an error. the first confirm read after this
  // half's last reset is sampled 9.5 ns or more after a presetn release and 20 ns or more after an
  // rst_n release, when the clk half (at most six clk cycles) has left both of its resets
  logic up;
  logic link_up;

  always_ff @(posedge pclk) begin
    if (bridge_rst) begin
      hold <= 1'b1;
      up <= 1'b0;
    end else if (hold && confirm_sync) begin
      hold <= 1'b0;
    end else if (!hold && !up && !confirm_sync) begin
      up <= 1'b1;
    end
  end

  assign link_up = ~clk_rst & (up | (~hold & ~confirm_sync));

  // APB answers with an error from the clk reset until the link is up again
  logic clk_down_seen;

  always_ff @(posedge pclk) begin
    if (rst) begin
      clk_down_seen <= 1'b0;
    end else if (clk_rst) begin
      clk_down_seen <= 1'b1;
    end else if (link_up) begin
      clk_down_seen <= 1'b0;
    end
  end

  assign clk_down = clk_rst | (clk_down_seen & ~link_up);

  // Four-phase request: req rises with the held access, the clk half raises
  // ack with the result, req falls, ack falls. A new request waits for ack low.
  assign idle = link_up & ~req & ~ack_sync;
  assign complete = req & ack_sync;
  assign rdata = ack_rdata;
  assign err = ack_err;

  always_ff @(posedge pclk) begin
    if (bridge_rst) begin
      req <= 1'b0;
    end else if (start && idle) begin
      req <= 1'b1;
    end else if (complete) begin
      req <= 1'b0;
    end
  end

  // held stable from req high until ack returns
  always_ff @(posedge pclk) begin
    if (rst) begin
      req_write <= 1'b0;
      req_addr <= '0;
      req_wdata <= '0;
    end else if (start && idle) begin
      req_write <= write;
      req_addr <= addr;
      req_wdata <= wdata;
    end
  end

endmodule
