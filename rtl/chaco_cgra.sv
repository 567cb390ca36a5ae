module chaco_cgra #(
  parameter int STAGE_COUNT = 5
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic [3:0]   axi_awid,
  input  logic [14:0]  axi_awaddr,
  input  logic [7:0]   axi_awlen,
  input  logic [2:0]   axi_awsize,
  input  logic [1:0]   axi_awburst,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [127:0] axi_wdata,
  input  logic [15:0]  axi_wstrb,
  input  logic         axi_wlast,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  output logic [3:0]   axi_bid,
  output logic [1:0]   axi_bresp,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  input  logic [3:0]   axi_arid,
  input  logic [14:0]  axi_araddr,
  input  logic [7:0]   axi_arlen,
  input  logic [2:0]   axi_arsize,
  input  logic [1:0]   axi_arburst,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  output logic [3:0]   axi_rid,
  output logic [127:0] axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast,
  output logic         axi_rvalid,
  input  logic         axi_rready,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  output logic         done,
  output logic         irq,

  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // chains are stitched after placement
  assign scan_out = 8'd0;

  // reset synchronizers
  logic rst;
  logic prst;

  reset_sync u_rst_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst       (rst)
  );

  reset_sync u_prst_sync (
    .clk       (pclk),
    .rst_n     (presetn),
    .scan_mode (scan_mode),
    .rst       (prst)
  );

  // APB slave and register bridge
  logic        apb_start;
  logic        apb_write;
  logic [11:0] apb_addr;
  logic [31:0] apb_wdata;
  logic        bridge_idle;
  logic        bridge_clk_down;
  logic        bridge_complete;
  logic [31:0] bridge_rdata;
  logic        bridge_err;

  apb_slave u_apb_slave (
    .pclk        (pclk),
    .rst         (prst),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .start       (apb_start),
    .write       (apb_write),
    .addr        (apb_addr),
    .wdata       (apb_wdata),
    .idle        (bridge_idle),
    .clk_down    (bridge_clk_down),
    .complete    (bridge_complete),
    .rdata       (bridge_rdata),
    .err         (bridge_err)
  );

  logic        cross_req;
  logic        cross_hold;
  logic        cross_write;
  logic [11:0] cross_addr;
  logic [31:0] cross_wdata;
  logic        cross_ack;
  logic        cross_confirm;
  logic [31:0] cross_rdata;
  logic        cross_err;

  reg_bridge_pclk u_reg_bridge_pclk (
    .pclk      (pclk),
    .rst       (prst),
    .clk_rst_n (rst_n),
    .scan_mode (scan_mode),
    .start     (apb_start),
    .write     (apb_write),
    .addr      (apb_addr),
    .wdata     (apb_wdata),
    .idle      (bridge_idle),
    .clk_down  (bridge_clk_down),
    .complete  (bridge_complete),
    .rdata     (bridge_rdata),
    .err       (bridge_err),
    .req       (cross_req),
    .hold      (cross_hold),
    .req_write (cross_write),
    .req_addr  (cross_addr),
    .req_wdata (cross_wdata),
    .ack       (cross_ack),
    .confirm   (cross_confirm),
    .ack_rdata (cross_rdata),
    .ack_err   (cross_err)
  );

  logic        reg_req;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_err;

  reg_bridge_clk u_reg_bridge_clk (
    .clk        (clk),
    .rst        (rst),
    .pclk_rst_n (presetn),
    .scan_mode  (scan_mode),
    .req        (cross_req),
    .hold       (cross_hold),
    .req_write  (cross_write),
    .req_addr   (cross_addr),
    .req_wdata  (cross_wdata),
    .ack        (cross_ack),
    .confirm    (cross_confirm),
    .ack_rdata  (cross_rdata),
    .ack_err    (cross_err),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .reg_err    (reg_err)
  );

  // AXI slave
  logic         load_valid;
  logic         load_ready;
  logic [2:0]   load_stage;
  logic [7:0]   load_row;
  logic [127:0] load_data;
  logic         load_done;
  logic         drain_valid;
  logic         drain_ready;
  logic [2:0]   drain_stage;
  logic [7:0]   drain_row;
  logic         drain_rvalid;
  logic [127:0] drain_rdata;

  axi_slave #(.STAGE_COUNT(STAGE_COUNT)) u_axi_slave (
    .clk          (clk),
    .rst          (rst),
    .rst_n        (rst_n),
    .axi_awid     (axi_awid),
    .axi_awaddr   (axi_awaddr),
    .axi_awlen    (axi_awlen),
    .axi_awsize   (axi_awsize),
    .axi_awburst  (axi_awburst),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_bid      (axi_bid),
    .axi_bresp    (axi_bresp),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_arid     (axi_arid),
    .axi_araddr   (axi_araddr),
    .axi_arlen    (axi_arlen),
    .axi_arsize   (axi_arsize),
    .axi_arburst  (axi_arburst),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_rid      (axi_rid),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .axi_rlast    (axi_rlast),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .load_valid   (load_valid),
    .load_ready   (load_ready),
    .load_stage   (load_stage),
    .load_row     (load_row),
    .load_data    (load_data),
    .load_done    (load_done),
    .drain_valid  (drain_valid),
    .drain_ready  (drain_ready),
    .drain_stage  (drain_stage),
    .drain_row    (drain_row),
    .drain_rvalid (drain_rvalid),
    .drain_rdata  (drain_rdata)
  );

  // stages, operand network, local memories and control
  cgra_array #(.STAGE_COUNT(STAGE_COUNT)) u_array (
    .clk          (clk),
    .rst          (rst),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .reg_err      (reg_err),
    .load_valid   (load_valid),
    .load_ready   (load_ready),
    .load_stage   (load_stage),
    .load_row     (load_row),
    .load_data    (load_data),
    .load_done    (load_done),
    .drain_valid  (drain_valid),
    .drain_ready  (drain_ready),
    .drain_stage  (drain_stage),
    .drain_row    (drain_row),
    .drain_rvalid (drain_rvalid),
    .drain_rdata  (drain_rdata),
    .done         (done),
    .irq          (irq)
  );

endmodule
