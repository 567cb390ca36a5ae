`timescale 1ns/1ps
module scan_shift_tb;

  localparam int MAX_CYCLES = 65536;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic [7:0] scan_in = 8'd0;
  wire  [7:0] scan_out;

  // pclk lags clk by a share of the high phase, as a clock tree of its own may, so that the lockup
  // latch between the domains is needed to keep chain 0 in step
  real pclk_lag = 2.0;

  always #5 clk = ~clk;

  always @(clk) pclk <= #(pclk_lag) clk;

  // the level's top, given by the check (chaco_cgra or chaco_cgra_s6)
  `DESIGN_TOP u_dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .pclk        (pclk),
    .presetn     (1'b1),
    .axi_awid    (4'd0),
    .axi_awaddr  (15'd0),
    .axi_awlen   (8'd0),
    .axi_awsize  (3'd0),
    .axi_awburst (2'd0),
    .axi_awvalid (1'b0),
    .axi_awready (),
    .axi_wdata   (128'd0),
    .axi_wstrb   (16'd0),
    .axi_wlast   (1'b0),
    .axi_wvalid  (1'b0),
    .axi_wready  (),
    .axi_bid     (),
    .axi_bresp   (),
    .axi_bvalid  (),
    .axi_bready  (1'b0),
    .axi_arid    (4'd0),
    .axi_araddr  (15'd0),
    .axi_arlen   (8'd0),
    .axi_arsize  (3'd0),
    .axi_arburst (2'd0),
    .axi_arvalid (1'b0),
    .axi_arready (),
    .axi_rid     (),
    .axi_rdata   (),
    .axi_rresp   (),
    .axi_rlast   (),
    .axi_rvalid  (),
    .axi_rready  (1'b0),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .done        (),
    .irq         (),
    .scan_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  logic [7:0] pattern [MAX_CYCLES];

  initial begin
    string pattern_file;
    string dump_file;
    int cycles;
    int dump;

    if (!$value$plusargs("pattern=%s", pattern_file)) $fatal(1, "scan_shift_tb: no +pattern");
    if (!$value$plusargs("dump=%s", dump_file)) $fatal(1, "scan_shift_tb: no +dump");
    if (!$value$plusargs("cycles=%d", cycles)) $fatal(1, "scan_shift_tb: no +cycles");
    if (cycles > MAX_CYCLES) $fatal(1, "scan_shift_tb: %0d cycles is over %0d", cycles, MAX_CYCLES);
    void'($value$plusargs("pclk_lag=%f", pclk_lag));
    $readmemh(pattern_file, pattern, 0, cycles - 1);
    dump = $fopen(dump_file, "w");
    if (dump == 0) $fatal(1, "scan_shift_tb: can't write %s", dump_file);

    // scan_out is read at each falling edge, and the next bit goes in for the rising edge after it
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      $fwrite(dump, "%b\n", scan_out);
      scan_in = pattern[cycle];
    end
    $fclose(dump);
    $finish;
  end

endmodule
