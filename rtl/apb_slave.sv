module apb_slave (
  input  logic        pclk,
  input  logic        rst,
  input  logic        presetn,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        start,
  output logic        write,
  output logic [11:0] addr,
  output logic [31:0] wdata,
  input  logic        idle,
  input  logic        clk_down,
  input  logic        complete,
  input  logic [31:0] rdata,
  input  logic        err
);

  logic pready_q;
  logic forwarded;
  logic respond;

  // The access is forwarded from its setup phase on; with the clk side in
  // reset it is answered with an error in its first access cycle.
  assign start = apb_psel & ~pready_q & ~forwarded & ~clk_down;
  assign write = apb_pwrite;
  assign addr = apb_paddr;
  assign wdata = apb_pwdata;
  assign respond = apb_psel & ~pready_q & (clk_down | (forwarded & complete));

  always_ff @(posedge pclk) begin
    if (rst) begin
      forwarded <= 1'b0;
    end else if (clk_down || complete) begin
      forwarded <= 1'b0;
    end else if (start && idle) begin
      forwarded <= 1'b1;
    end
  end

  always_ff @(posedge pclk) begin
    if (rst) begin
      pready_q <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      pready_q <= respond;
      if (respond) begin
        apb_pslverr <= clk_down | err;
        apb_prdata <= clk_down ? 32'd0 : rdata;
      end
    end
  end

  // a presetn pulse can end before the next edge clears pready_q
  assign apb_pready = pready_q & presetn & ~rst;

endmodule
