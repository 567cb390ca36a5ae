module port_recorder (
  input logic         clk,
  input logic         rst_n,
  input logic         pclk,
  input logic         presetn,
  input logic [3:0]   axi_awid,
  input logic [14:0]  axi_awaddr,
  input logic [7:0]   axi_awlen,
  input logic [2:0]   axi_awsize,
  input logic [1:0]   axi_awburst,
  input logic         axi_awvalid,
  input logic         axi_awready,
  input logic [127:0] axi_wdata,
  input logic [15:0]  axi_wstrb,
  input logic         axi_wlast,
  input logic         axi_wvalid,
  input logic         axi_wready,
  input logic [3:0]   axi_bid,
  input logic [1:0]   axi_bresp,
  input logic         axi_bvalid,
  input logic         axi_bready,
  input logic [3:0]   axi_arid,
  input logic [14:0]  axi_araddr,
  input logic [7:0]   axi_arlen,
  input logic [2:0]   axi_arsize,
  input logic [1:0]   axi_arburst,
  input logic         axi_arvalid,
  input logic         axi_arready,
  input logic [3:0]   axi_rid,
  input logic [127:0] axi_rdata,
  input logic [1:0]   axi_rresp,
  input logic         axi_rlast,
  input logic         axi_rvalid,
  input logic         axi_rready,
  input logic         apb_psel,
  input logic         apb_penable,
  input logic         apb_pwrite,
  input logic [11:0]  apb_paddr,
  input logic [31:0]  apb_pwdata,
  input logic [31:0]  apb_prdata,
  input logic         apb_pready,
  input logic         apb_pslverr,
  input logic         done,
  input logic         irq,
  input logic         scan_mode,
  input logic         scan_en,
  input logic [7:0]   scan_in,
  input logic [7:0]   scan_out
);

  int record;
  string path;
  longint clk_cycle = 0;
  longint pclk_cycle = 0;
  longint clk_samples = 0;
  longint pclk_samples = 0;

  initial begin
    if (!$value$plusargs("port_record=%s", path))
      $fatal(1, "port_recorder: no +port_record=PATH");
    record = $fopen(path, "w");
    if (record == 0)
      $fatal(1, "port_recorder: cannot write %s", path);
    $fwrite(record, "ports clk rst_n pclk presetn axi_awid axi_awaddr axi_awlen axi_awsize axi_awburst");
    $fwrite(record, " axi_awvalid axi_awready axi_wdata axi_wstrb axi_wlast axi_wvalid axi_wready axi_bid");
    $fwrite(record, " axi_bresp axi_bvalid axi_bready axi_arid axi_araddr axi_arlen axi_arsize axi_arburst");
    $fwrite(record, " axi_arvalid axi_arready axi_rid axi_rdata axi_rresp axi_rlast axi_rvalid axi_rready");
    $fwrite(record, " apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_prdata apb_pready apb_pslverr");
    $fwrite(record, " done irq scan_mode scan_en scan_in scan_out\n");
  end

  // cycle n of a clock runs from its rising edge n, the first being 1
  always @(posedge clk)
    clk_cycle <= clk_cycle + 1;

  always @(posedge pclk)
    pclk_cycle <= pclk_cycle + 1;

  // a sample line starts with the clock whose edge took it and the cycle of each clock
  task automatic sample(input string clock);
    $fwrite(record, "%s %0d %0d %h %h %h %h %h %h %h %h %h", clock, clk_cycle, pclk_cycle,
            clk, rst_n, pclk, presetn, axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst);
    $fwrite(record, " %h %h %h %h %h %h %h %h", axi_awvalid, axi_awready, axi_wdata, axi_wstrb, axi_wlast,
            axi_wvalid, axi_wready, axi_bid);
    $fwrite(record, " %h %h %h %h %h %h %h %h", axi_bresp, axi_bvalid, axi_bready, axi_arid, axi_araddr,
            axi_arlen, axi_arsize, axi_arburst);
    $fwrite(record, " %h %h %h %h %h %h %h %h", axi_arvalid, axi_arready, axi_rid, axi_rdata, axi_rresp,
            axi_rlast, axi_rvalid, axi_rready);
    $fwrite(record, " %h %h %h %h %h %h %h %h", apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata,
            apb_prdata, apb_pready, apb_pslverr);
    $fwrite(record, " %h %h %h %h %h %h\n", done, irq, scan_mode, scan_en, scan_in, scan_out);
  endtask

  // samples are taken at each clock's falling edge. the block launches its outputs and the bench drives
  // its inputs just after rising edges, so every port holds its value for the cycle by mid-cycle, and
  // no sample races an edge
  always @(negedge clk) begin
    sample("clk");
    clk_samples++;
  end

  always @(negedge pclk) begin
    sample("pclk");
    pclk_samples++;
  end

  // the sample counts close the record, so a record cut short is told from a whole one
  final begin
    $fwrite(record, "end %0d %0d\n", clk_samples, pclk_samples);
    $fclose(record);
  end

endmodule

bind `PORT_RECORD_TARGET port_recorder u_port_recorder (.*);
