module reg_bridge_clk (
  input  logic        clk,
  input  logic        rst,
  input  logic        pclk_rst_n,
  input  logic        scan_mode,

  input  logic        req,
  input  logic        hold,
  input  logic        req_write,
  input  logic [11:0] req_addr,
  input  logic [31:0] req_wdata,
  output logic        ack,
  output logic        confirm,
  output logic [31:0] ack_rdata,
  output logic        ack_err,

  output logic        reg_req,
  output logic        reg_write,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  input  logic        reg_err
);

  // pclk reset seen here: asynchronous capture, then two clk flops
  logic pclk_rst_capture;
  logic pclk_rst;

  reset_sync u_pclk_rst_capture (
    .clk       (clk),
    .rst_n     (pclk_rst_n),
    .scan_mode (scan_mode),
    .rst       (pclk_rst_capture)
  );

  sync_2ff u_pclk_rst_sync (
    .clk (clk),
    .d   (pclk_rst_capture),
    .q   (pclk_rst)
  );

  // handshake lines from the pclk half
  logic req_sync;
  logic hold_sync;

  sync_2ff #(.WIDTH(2)) u_line_sync (
    .clk (clk),
    .d   ({req, hold}),
    .q   ({req_sync, hold_sync})
  );

  logic bridge_rst;

  assign bridge_rst = rst | pclk_rst;

  // link bring-up, led by the pclk half: confirm answers every rise of hold and takes this half
  // down, and the half is up once hold has fallen behind its confirm. a reset of the pclk half can
  // reach it after this half has left a reset of its own and gone up on an older hold, so a hold
  // that rises while up is answered too
  logic up;

  always_ff @(posedge clk) begin
    if (bridge_rst) begin
      confirm <= 1'b0;
      up <= 1'b0;
    end else if (hold_sync && !confirm) begin
      confirm <= 1'b1;
      up <= 1'b0;
    end else if (confirm && !hold_sync) begin
      confirm <= 1'b0;
      up <= 1'b1;
    end
  end

  // one register access per request, ack held until req falls
  logic busy;
  logic start;

  assign start = up & req_sync & ~busy;

  always_ff @(posedge clk) begin
    if (bridge_rst) begin
      busy <= 1'b0;
      ack <= 1'b0;
      reg_req <= 1'b0;
    end else begin
      reg_req <= start;
      if (start) begin
        busy <= 1'b1;
      end else if (ack && !req_sync) begin
        busy <= 1'b0;
      end
      if (busy && reg_ack) begin
        ack <= 1'b1;
      end else if (!req_sync) begin
        ack <= 1'b0;
      end
    end
  end

  // request fields are stable while req_sync is high
  always_ff @(posedge clk) begin
    if (rst) begin
      reg_write <= 1'b0;
      reg_addr <= '0;
      reg_wdata <= '0;
    end else if (start) begin
      reg_write <= req_write;
      reg_addr <= req_addr;
      reg_wdata <= req_wdata;
    end
  end

  // result for the pclk half, loaded only where ack rises and never cleared, because the pclk half
  // can still take it on an ack in its synchronizer after a reset has cut the access
  always_ff @(posedge clk) begin
    if (!bridge_rst && busy && reg_ack) begin
      ack_rdata <= reg_rdata;
      ack_err <= reg_err;
    end
  end

endmodule
