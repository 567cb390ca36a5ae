`timescale 1ns/1ps
module xprop_tb;

  localparam int TIMEOUT = 2000;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n;
  logic presetn;

  always #0.588 clk = ~clk;
  always #5 pclk = ~pclk;

  logic [3:0]   axi_awid = '0;
  logic [14:0]  axi_awaddr = '0;
  logic [7:0]   axi_awlen = '0;
  logic [2:0]   axi_awsize = '0;
  logic [1:0]   axi_awburst = '0;
  logic         axi_awvalid = 1'b0;
  wire          axi_awready;
  logic [127:0] axi_wdata = '0;
  logic [15:0]  axi_wstrb = '0;
  logic         axi_wlast = 1'b0;
  logic         axi_wvalid = 1'b0;
  wire          axi_wready;
  wire  [3:0]   axi_bid;
  wire  [1:0]   axi_bresp;
  wire          axi_bvalid;
  logic         axi_bready = 1'b0;
  logic [3:0]   axi_arid = '0;
  logic [14:0]  axi_araddr = '0;
  logic [7:0]   axi_arlen = '0;
  logic [2:0]   axi_arsize = '0;
  logic [1:0]   axi_arburst = '0;
  logic         axi_arvalid = 1'b0;
  wire          axi_arready;
  wire  [3:0]   axi_rid;
  wire  [127:0] axi_rdata;
  wire  [1:0]   axi_rresp;
  wire          axi_rlast;
  wire          axi_rvalid;
  logic         axi_rready = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire          done;
  wire          irq;
  wire  [7:0]   scan_out;

  // the level's top, given by the check (chaco_cgra or chaco_cgra_s6)
  `DESIGN_TOP u_dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .axi_awid    (axi_awid),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awsize  (axi_awsize),
    .axi_awburst (axi_awburst),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bid     (axi_bid),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .done        (done),
    .irq         (irq),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  // control outputs, watched at both clocks' falling edges once the resets are released
  wire [21:0] control = {done, irq, axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid, axi_rlast,
                         axi_bresp, axi_rresp, apb_pready, apb_pslverr, scan_out};
  bit watching = 1'b0;
  int samples = 0;
  int unknown = 0;
  int faults = 0;

  localparam int OUTPUTS = 12;
  localparam string NAMES [OUTPUTS] = '{"done", "irq", "axi_awready", "axi_wready", "axi_arready", "axi_bvalid",
                                         "axi_rvalid", "axi_rlast", "axi_bresp", "axi_rresp", "apb_pready", "apb_pslverr"};
  int unknown_by_output [OUTPUTS + 1];

  task automatic sample(string clock);
    logic unknown_now [OUTPUTS + 1];
    if (!watching) return;
    samples++;
    unknown_now = '{$isunknown(done), $isunknown(irq), $isunknown(axi_awready), $isunknown(axi_wready),
                    $isunknown(axi_arready), $isunknown(axi_bvalid), $isunknown(axi_rvalid), $isunknown(axi_rlast),
                    $isunknown(axi_bresp), $isunknown(axi_rresp), $isunknown(apb_pready), $isunknown(apb_pslverr),
                    $isunknown(scan_out)};
    foreach (unknown_now[index]) begin
      if (unknown_now[index]) unknown_by_output[index]++;
    end
    if ($isunknown(control)) begin
      unknown++;
      if (unknown <= 10) begin
        $display("four_state: unknown at %0.3f ns (%s): done %b irq %b awready %b wready %b arready %b bvalid %b rvalid %b rlast %b bresp %b rresp %b pready %b pslverr %b scan_out %b",
                 $realtime, clock, done, irq, axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid, axi_rlast,
                 axi_bresp, axi_rresp, apb_pready, apb_pslverr, scan_out);
      end
    end
  endtask

  always @(negedge clk) sample("clk");
  always @(negedge pclk) sample("pclk");

  task automatic fault(string text);
    faults++;
    $display("four_state: fault: %s", text);
  endtask

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data);
    int cycles;
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge pclk);
    apb_penable <= 1'b1;
    cycles = 0;
    do begin
      @(posedge pclk);
      cycles++;
    end while (apb_pready !== 1'b1 && cycles < TIMEOUT);
    if (cycles >= TIMEOUT) fault($sformatf("APB %s of %03h not answered", write ? "write" : "read", address));
    else $display("four_state: APB %s %03h: prdata %h pslverr %b", write ? "write" : "read", address, apb_prdata, apb_pslverr);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic axi_write(input logic [14:0] address, input int beats);
    int cycles;
    @(posedge clk);
    axi_awid <= 4'd3;
    axi_awaddr <= address;
    axi_awlen <= 8'(beats - 1);
    axi_awsize <= 3'd4;
    axi_awburst <= 2'd1;
    axi_awvalid <= 1'b1;
    cycles = 0;
    do begin
      @(posedge clk);
      cycles++;
    end while (axi_awready !== 1'b1 && cycles < TIMEOUT);
    axi_awvalid <= 1'b0;
    if (cycles >= TIMEOUT) fault("AXI write address not taken");
    for (int beat = 0; beat < beats; beat++) begin
      axi_wdata <= {4{32'h1000_0000 + 32'(beat)}};
      axi_wstrb <= '1;
      axi_wlast <= beat == beats - 1;
      axi_wvalid <= 1'b1;
      cycles = 0;
      do begin
        @(posedge clk);
        cycles++;
      end while (axi_wready !== 1'b1 && cycles < TIMEOUT);
      if (cycles >= TIMEOUT) fault("AXI write beat not taken");
    end
    axi_wvalid <= 1'b0;
    axi_wlast <= 1'b0;
    axi_bready <= 1'b1;
    cycles = 0;
    do begin
      @(posedge clk);
      cycles++;
    end while (axi_bvalid !== 1'b1 && cycles < TIMEOUT);
    if (cycles >= TIMEOUT) fault("AXI write response missing");
    else $display("four_state: AXI write %h, %0d beats: bresp %b", address, beats, axi_bresp);
    axi_bready <= 1'b0;
  endtask

  task automatic axi_read(input logic [14:0] address, input int beats);
    int cycles;
    int received;
    @(posedge clk);
    axi_arid <= 4'd5;
    axi_araddr <= address;
    axi_arlen <= 8'(beats - 1);
    axi_arsize <= 3'd4;
    axi_arburst <= 2'd1;
    axi_arvalid <= 1'b1;
    cycles = 0;
    do begin
      @(posedge clk);
      cycles++;
    end while (axi_arready !== 1'b1 && cycles < TIMEOUT);
    axi_arvalid <= 1'b0;
    if (cycles >= TIMEOUT) fault("AXI read address not taken");
    axi_rready <= 1'b1;
    received = 0;
    cycles = 0;
    while (received < beats && cycles < TIMEOUT) begin
      @(posedge clk);
      cycles++;
      if (axi_rvalid === 1'b1) begin
        received++;
        $display("four_state: AXI read beat %0d: rresp %b rlast %b rdata %h", received, axi_rresp, axi_rlast, axi_rdata);
      end
    end
    if (received < beats) fault("AXI read beats missing");
    axi_rready <= 1'b0;
  endtask

  initial begin
    bit skip_presetn;
    skip_presetn = $test$plusargs("skip_presetn");

    // everything starts unknown, the resets included
    rst_n = 1'bx;
    presetn = 1'bx;
    #40;
    rst_n = 1'b0;
    if (!skip_presetn) presetn = 1'b0;
    #100;
    rst_n = 1'b1;
    presetn = 1'b1;
    watching = 1'b1;
    $display("four_state: resets released at %0.3f ns%s", $realtime, skip_presetn ? ", presetn never asserted" : "");

    // idle inputs
    repeat (300) @(posedge clk);

    // a few accesses on each port
    apb_access(1'b0, 12'h000, 32'd0);
    apb_access(1'b1, 12'h010, 32'd3);
    apb_access(1'b0, 12'h010, 32'd0);
    apb_access(1'b0, 12'h008, 32'd0);
    apb_access(1'b0, 12'hffc, 32'd0);
    axi_write(15'h0000, 2);
    axi_write(15'h1020, 1);
    axi_read(15'h0000, 2);
    axi_read(15'h7000, 1);
    repeat (100) @(posedge clk);

    foreach (unknown_by_output[index]) begin
      if (unknown_by_output[index] != 0) begin
        $display("four_state: %s unknown in %0d samples", index < OUTPUTS ? NAMES[index] : "scan_out", unknown_by_output[index]);
      end
    end
    $display("four_state: %0d samples of the control outputs, %0d unknown, %0d faults", samples, unknown, faults);
    if (unknown != 0 || faults != 0) $error("four_state: control outputs unknown or accesses lost");
    $finish;
  end

endmodule
