// the case folder comes as a bare path and is quoted here, because a file list drops the quotes
// of a string define
`define BENCH_STRING(text) `"text`"

  localparam int STAGES = `BENCH_STAGES;
  localparam string CASES = `BENCH_STRING(`BENCH_CASES);
  localparam int THREADS = 4;

  localparam logic [11:0] REG_INFO = 12'h000;
  localparam logic [11:0] REG_START = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ = 12'h00c;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] REG_STAGE_ENABLE = 12'h014;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] FIXED = 2'b00;
  localparam logic [1:0] INCR = 2'b01;
  localparam logic [1:0] WRAP = 2'b10;

  // inputs change this long after the edge that they follow
  localparam real CLK_SKEW = 0.1;
  localparam real PCLK_SKEW = 0.5;

  // clocks
  real clk_period = 1.176;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.176;
    #0.4;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // 3.337 ns offset keeps the two clocks' edges apart
  initial begin
    #3.337;
    forever #5.0 pclk = ~pclk;
  end

  // design
  logic [3:0] axi_awid = '0;
  logic [14:0] axi_awaddr = '0;
  logic [7:0] axi_awlen = '0;
  logic [2:0] axi_awsize = '0;
  logic [1:0] axi_awburst = '0;
  logic axi_awvalid = 1'b0;
  wire axi_awready;
  logic [127:0] axi_wdata = '0;
  logic [15:0] axi_wstrb = '0;
  logic axi_wlast = 1'b0;
  logic axi_wvalid = 1'b0;
  wire axi_wready;
  wire [3:0] axi_bid;
  wire [1:0] axi_bresp;
  wire axi_bvalid;
  logic axi_bready = 1'b0;
  logic [3:0] axi_arid = '0;
  logic [14:0] axi_araddr = '0;
  logic [7:0] axi_arlen = '0;
  logic [2:0] axi_arsize = '0;
  logic [1:0] axi_arburst = '0;
  logic axi_arvalid = 1'b0;
  wire axi_arready;
  wire [3:0] axi_rid;
  wire [127:0] axi_rdata;
  wire [1:0] axi_rresp;
  wire axi_rlast;
  wire axi_rvalid;
  logic axi_rready = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire done;
  wire irq;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  // results
  string test_name = "";

  // stop at the first mismatch so that BENCH FAIL stays the last line in every simulator
  function automatic void fail(string reason);
    $display("BENCH FAIL %s (%0.3f ns)", reason, $realtime);
    $error("%s", reason);
    $finish;
  endfunction

  task automatic finish_run();
    $display("BENCH PASS");
    $finish;
  endtask

  // watchdog
  real watchdog_ns = 200000.0;

  initial begin
    forever begin
      #1000;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: test still running after %0.0f ns", watchdog_ns));
      end
    end
  end

  // cycle count and monitors
  longint cycle = 0;
  longint done_rise_count = 0;
  longint last_done_rise = -1;
  longint done_high_runs[$];
  longint done_high_length = 0;
  longint write_handshakes = 0;
  logic done_previous = 1'b0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // values read at an edge are the ones before it, so an edge's index is cycle + 1
  always @(posedge clk) begin
    if (axi_wvalid === 1'b1 && axi_wready === 1'b1)
      write_handshakes++;
    if (rst_n === 1'b1 && done === 1'b1 && done_previous !== 1'b1) begin
      done_rise_count++;
      last_done_rise = cycle;
    end
    if (done === 1'b1)
      done_high_length++;
    else if (done_high_length > 0) begin
      done_high_runs.push_back(done_high_length);
      done_high_length = 0;
    end
    done_previous = done;
  end

  // edges since rst_n rose; the checks of the clk side wait for four of them
  int clk_up_edges = 0;
  logic clk_side_up;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      clk_up_edges <= 0;
    else if (clk_up_edges < 4)
      clk_up_edges <= clk_up_edges + 1;

  assign clk_side_up = rst_n && clk_up_edges >= 4;

  int pclk_up_edges = 0;
  logic pclk_side_up;

  always @(posedge pclk or negedge presetn)
    if (!presetn)
      pclk_up_edges <= 0;
    else if (pclk_up_edges < 4)
      pclk_up_edges <= pclk_up_edges + 1;

  assign pclk_side_up = presetn && pclk_up_edges >= 4;

  // handshake rules on the outputs
  b_held: assert property (@(posedge clk) disable iff (!clk_side_up)
    axi_bvalid && !axi_bready |=> axi_bvalid && $stable(axi_bid) && $stable(axi_bresp))
    else fail("axi_bvalid fell or bid/bresp changed before axi_bready");

  r_held: assert property (@(posedge clk) disable iff (!clk_side_up)
    axi_rvalid && !axi_rready |=> axi_rvalid && $stable(axi_rid) && $stable(axi_rdata) && $stable(axi_rresp) && $stable(axi_rlast))
    else fail("axi_rvalid fell or the read payload changed before axi_rready");

  clk_outputs_known: assert property (@(posedge clk) disable iff (!clk_side_up)
    !$isunknown({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid, done, irq}))
    else fail("unknown value on an AXI handshake output, done or irq");

  b_payload_known: assert property (@(posedge clk) disable iff (!clk_side_up)
    axi_bvalid |-> !$isunknown({axi_bid, axi_bresp}))
    else fail("unknown bid or bresp with axi_bvalid");

  r_payload_known: assert property (@(posedge clk) disable iff (!clk_side_up)
    axi_rvalid |-> !$isunknown({axi_rid, axi_rresp, axi_rlast}))
    else fail("unknown rid, rresp or rlast with axi_rvalid");

  pclk_outputs_known: assert property (@(posedge pclk) disable iff (!pclk_side_up)
    !$isunknown(apb_pready) && (apb_pready -> !$isunknown(apb_pslverr)))
    else fail("unknown apb_pready or apb_pslverr");

  // no handshake output is high while its reset pin is low
  always @(posedge clk)
    if (rst_n === 1'b0 && $realtime > 1.0)
      if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0 || axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0)
        fail("AXI ready or valid output not low at a clk edge while rst_n is low");

  always @(negedge rst_n) begin
    #0.001;
    if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0 || axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0)
      fail("AXI ready and valid outputs did not fall with rst_n");
  end

  always @(posedge pclk)
    if (presetn === 1'b0 && $realtime > 1.0 && apb_pready !== 1'b0)
      fail("apb_pready not low at a pclk edge while presetn is low");

  always @(negedge presetn) begin
    #0.001;
    if (apb_pready !== 1'b0)
      fail("apb_pready did not fall with presetn");
  end

  task automatic wait_clk(input int count);
    repeat (count) @(posedge clk);
    #(CLK_SKEW);
  endtask

  task automatic wait_pclk(input int count);
    repeat (count) @(posedge pclk);
    #(PCLK_SKEW);
  endtask

  // APB master
  bit apb_abort = 0;
  int apb_wait_states = 0;
  realtime apb_setup_time = 0;
  bit figure_armed = 0;
  bit start_edge_pending = 0;
  longint start_edge = -1;

  always @(posedge clk)
    if (start_edge_pending) begin
      start_edge = cycle + 1;
      start_edge_pending = 0;
    end

  bit apb_access_request = 0;
  bit apb_access_write;
  logic [11:0] apb_access_addr;
  logic [31:0] apb_access_wdata;
  logic [31:0] apb_access_rdata;
  logic apb_access_error;
  bit apb_access_completed;

  always begin
    wait (apb_access_request);
    apb_access_body(apb_access_write, apb_access_addr, apb_access_wdata, apb_access_rdata, apb_access_error, apb_access_completed);
    apb_access_request = 0;
  end

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata, output logic [31:0] rdata, output logic error, output bit completed);
    if (apb_access_request)
      fail("bench: overlapping apb_access requests");
    apb_access_write = write;
    apb_access_addr = addr;
    apb_access_wdata = wdata;
    apb_access_request = 1;
    wait (!apb_access_request);
    rdata = apb_access_rdata;
    error = apb_access_error;
    completed = apb_access_completed;
  endtask

  task automatic apb_access_body(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error, output bit completed);
    int edges;
    @(posedge pclk);
    #(PCLK_SKEW);
    apb_setup_time = $realtime;
    if (write && addr[11:2] == REG_START[11:2] && wdata[0] && figure_armed && start_edge < 0)
      start_edge_pending = 1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = write ? wdata : $urandom;
    @(posedge pclk);
    #(PCLK_SKEW);
    apb_penable = 1'b1;
    edges = 0;
    completed = 0;
    forever begin
      @(posedge pclk);
      edges++;
      if (apb_pready === 1'b1) begin
        completed = 1;
        break;
      end
      if (apb_abort || edges > 500)
        break;
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    apb_wait_states = edges - 1;
    #(PCLK_SKEW);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    if (!completed && !apb_abort)
      fail($sformatf("APB access to %h: no apb_pready in 500 pclk cycles", addr));
  endtask

  bit apb_write_request = 0;
  logic [11:0] apb_write_addr;
  logic [31:0] apb_write_data;

  always begin
    wait (apb_write_request);
    apb_write_body(apb_write_addr, apb_write_data);
    apb_write_request = 0;
  end

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data);
    if (apb_write_request)
      fail("bench: overlapping apb_write requests");
    apb_write_addr = addr;
    apb_write_data = data;
    apb_write_request = 1;
    wait (!apb_write_request);
  endtask

  task automatic apb_write_body(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    logic error;
    bit completed;
    apb_access(1, addr, data, rdata, error, completed);
    if (completed && error !== 1'b0)
      fail($sformatf("APB write %h <= %h: apb_pslverr %b, expected 0", addr, data, error));
  endtask

  bit apb_write_error_request = 0;
  logic [11:0] apb_write_error_addr;
  logic [31:0] apb_write_error_data;

  always begin
    wait (apb_write_error_request);
    apb_write_error_body(apb_write_error_addr, apb_write_error_data);
    apb_write_error_request = 0;
  end

  task automatic apb_write_error(input logic [11:0] addr, input logic [31:0] data);
    if (apb_write_error_request)
      fail("bench: overlapping apb_write_error requests");
    apb_write_error_addr = addr;
    apb_write_error_data = data;
    apb_write_error_request = 1;
    wait (!apb_write_error_request);
  endtask

  task automatic apb_write_error_body(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    logic error;
    bit completed;
    apb_access(1, addr, data, rdata, error, completed);
    if (completed && error !== 1'b1)
      fail($sformatf("APB write %h <= %h: apb_pslverr %b, expected 1", addr, data, error));
  endtask

  bit apb_read_request = 0;
  logic [11:0] apb_read_addr;
  logic [31:0] apb_read_data;

  always begin
    wait (apb_read_request);
    apb_read_body(apb_read_addr, apb_read_data);
    apb_read_request = 0;
  end

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
    if (apb_read_request)
      fail("bench: overlapping apb_read requests");
    apb_read_addr = addr;
    apb_read_request = 1;
    wait (!apb_read_request);
    data = apb_read_data;
  endtask

  task automatic apb_read_body(input logic [11:0] addr, output logic [31:0] data);
    logic error;
    bit completed;
    apb_access(0, addr, 32'h0, data, error, completed);
    if (completed && error !== 1'b0)
      fail($sformatf("APB read %h: apb_pslverr %b, expected 0", addr, error));
  endtask

  bit apb_check_request = 0;
  logic [11:0] apb_check_addr;
  logic [31:0] apb_check_expected;
  logic [31:0] apb_check_mask;

  always begin
    wait (apb_check_request);
    apb_check_body(apb_check_addr, apb_check_expected, apb_check_mask);
    apb_check_request = 0;
  end

  task automatic apb_check(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask = 32'hffff_ffff);
    if (apb_check_request)
      fail("bench: overlapping apb_check requests");
    apb_check_addr = addr;
    apb_check_expected = expected;
    apb_check_mask = mask;
    apb_check_request = 1;
    wait (!apb_check_request);
  endtask

  task automatic apb_check_body(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    apb_read(addr, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("APB read %h: got %h, expected %h under mask %h", addr, data, expected, mask));
  endtask

  // AXI master
  bit axi_abort = 0;
  int write_gap_pct = 0;
  int read_gap_pct = 0;
  logic [127:0] write_beats [0:255];
  logic [15:0] write_strobes [0:255];
  bit write_early_last [0:255];
  longint write_beat_cycle [0:255];
  logic [127:0] read_beats [0:255];
  logic [1:0] read_resps [0:255];
  logic read_lasts [0:255];
  longint read_beat_cycle [0:255];
  longint write_address_cycle;
  longint read_address_cycle;

  function automatic bit gap(input int pct);
    return pct > 0 && $urandom_range(99) < pct;
  endfunction

  bit axi_send_aw_request = 0;
  logic [3:0] axi_send_aw_id;
  logic [14:0] axi_send_aw_addr;
  int axi_send_aw_beats;
  logic [2:0] axi_send_aw_size;
  logic [1:0] axi_send_aw_burst;
  bit axi_send_aw_accepted;

  always begin
    wait (axi_send_aw_request);
    axi_send_aw_body(axi_send_aw_id, axi_send_aw_addr, axi_send_aw_beats, axi_send_aw_size, axi_send_aw_burst, axi_send_aw_accepted);
    axi_send_aw_request = 0;
  end

  task automatic axi_send_aw(input logic [3:0] id, input logic [14:0] addr, input int beats, input logic [2:0] size, input logic [1:0] burst, output bit accepted);
    if (axi_send_aw_request)
      fail("bench: overlapping axi_send_aw requests");
    axi_send_aw_id = id;
    axi_send_aw_addr = addr;
    axi_send_aw_beats = beats;
    axi_send_aw_size = size;
    axi_send_aw_burst = burst;
    axi_send_aw_request = 1;
    wait (!axi_send_aw_request);
    accepted = axi_send_aw_accepted;
  endtask

  task automatic axi_send_aw_body(input logic [3:0] id, input logic [14:0] addr, input int beats,
                             input logic [2:0] size, input logic [1:0] burst, output bit accepted);
    int edges;
    while (gap(write_gap_pct))
      wait_clk(1);
    axi_awid = id;
    axi_awaddr = addr;
    axi_awlen = 8'(beats - 1);
    axi_awsize = size;
    axi_awburst = burst;
    axi_awvalid = 1'b1;
    edges = 0;
    do begin
      @(posedge clk);
      edges++;
    end while (axi_awready !== 1'b1 && !axi_abort && edges < 100000);
    accepted = axi_awready === 1'b1;
    write_address_cycle = cycle;
    if (!accepted && !axi_abort)
      fail("write address not accepted in 100000 cycles");
    #(CLK_SKEW);
    axi_awvalid = 1'b0;
    axi_awaddr = 15'($urandom);
  endtask

  bit axi_send_w_request = 0;
  int axi_send_w_beats;
  int axi_send_w_sent;

  always begin
    wait (axi_send_w_request);
    axi_send_w_body(axi_send_w_beats, axi_send_w_sent);
    axi_send_w_request = 0;
  end

  task automatic axi_send_w(input int beats, output int sent);
    if (axi_send_w_request)
      fail("bench: overlapping axi_send_w requests");
    axi_send_w_beats = beats;
    axi_send_w_request = 1;
    wait (!axi_send_w_request);
    sent = axi_send_w_sent;
  endtask

  task automatic axi_send_w_body(input int beats, output int sent);
    int edges;
    sent = 0;
    for (int i = 0; i < beats; i++) begin
      while (gap(write_gap_pct) && !axi_abort) begin
        axi_wvalid = 1'b0;
        axi_wdata = {4{$urandom}};
        wait_clk(1);
      end
      if (axi_abort)
        break;
      axi_wdata = write_beats[i];
      axi_wstrb = write_strobes[i];
      axi_wlast = i == beats - 1 || write_early_last[i];
      axi_wvalid = 1'b1;
      edges = 0;
      do begin
        @(posedge clk);
        edges++;
      end while (axi_wready !== 1'b1 && !axi_abort && edges < 100000);
      if (axi_wready !== 1'b1) begin
        if (!axi_abort)
          fail($sformatf("write beat %0d not accepted in 100000 cycles", i));
        break;
      end
      write_beat_cycle[i] = cycle;
      sent++;
      #(CLK_SKEW);
    end
    #(CLK_SKEW);
    axi_wvalid = 1'b0;
    axi_wlast = 1'b0;
    axi_wdata = {4{$urandom}};
  endtask

  bit axi_receive_b_request = 0;
  logic [3:0] axi_receive_b_id;
  logic [1:0] axi_receive_b_resp;
  bit axi_receive_b_received;

  always begin
    wait (axi_receive_b_request);
    axi_receive_b_body(axi_receive_b_id, axi_receive_b_resp, axi_receive_b_received);
    axi_receive_b_request = 0;
  end

  task automatic axi_receive_b(input logic [3:0] id, output logic [1:0] resp, output bit received);
    if (axi_receive_b_request)
      fail("bench: overlapping axi_receive_b requests");
    axi_receive_b_id = id;
    axi_receive_b_request = 1;
    wait (!axi_receive_b_request);
    resp = axi_receive_b_resp;
    received = axi_receive_b_received;
  endtask

  task automatic axi_receive_b_body(input logic [3:0] id, output logic [1:0] resp, output bit received);
    int edges = 0;
    received = 0;
    resp = 2'bxx;
    forever begin
      axi_bready = !gap(read_gap_pct);
      @(posedge clk);
      edges++;
      if (axi_bvalid === 1'b1 && axi_bready) begin
        received = 1;
        resp = axi_bresp;
        if (axi_bid !== id)
          fail($sformatf("axi_bid %h, expected %h", axi_bid, id));
        break;
      end
      if (axi_abort)
        break;
      if (edges > 100000) begin
        fail("no write response in 100000 cycles");
        break;
      end
      #(CLK_SKEW);
    end
    #(CLK_SKEW);
    axi_bready = 1'b0;
  endtask

  bit axi_send_ar_request = 0;
  logic [3:0] axi_send_ar_id;
  logic [14:0] axi_send_ar_addr;
  int axi_send_ar_beats;
  logic [2:0] axi_send_ar_size;
  logic [1:0] axi_send_ar_burst;
  bit axi_send_ar_accepted;

  always begin
    wait (axi_send_ar_request);
    axi_send_ar_body(axi_send_ar_id, axi_send_ar_addr, axi_send_ar_beats, axi_send_ar_size, axi_send_ar_burst, axi_send_ar_accepted);
    axi_send_ar_request = 0;
  end

  task automatic axi_send_ar(input logic [3:0] id, input logic [14:0] addr, input int beats, input logic [2:0] size, input logic [1:0] burst, output bit accepted);
    if (axi_send_ar_request)
      fail("bench: overlapping axi_send_ar requests");
    axi_send_ar_id = id;
    axi_send_ar_addr = addr;
    axi_send_ar_beats = beats;
    axi_send_ar_size = size;
    axi_send_ar_burst = burst;
    axi_send_ar_request = 1;
    wait (!axi_send_ar_request);
    accepted = axi_send_ar_accepted;
  endtask

  task automatic axi_send_ar_body(input logic [3:0] id, input logic [14:0] addr, input int beats,
                             input logic [2:0] size, input logic [1:0] burst, output bit accepted);
    int edges;
    while (gap(read_gap_pct))
      wait_clk(1);
    axi_arid = id;
    axi_araddr = addr;
    axi_arlen = 8'(beats - 1);
    axi_arsize = size;
    axi_arburst = burst;
    axi_arvalid = 1'b1;
    edges = 0;
    do begin
      @(posedge clk);
      edges++;
    end while (axi_arready !== 1'b1 && !axi_abort && edges < 100000);
    accepted = axi_arready === 1'b1;
    read_address_cycle = cycle;
    if (!accepted && !axi_abort)
      fail("read address not accepted in 100000 cycles");
    #(CLK_SKEW);
    axi_arvalid = 1'b0;
    axi_araddr = 15'($urandom);
  endtask

  bit axi_receive_r_request = 0;
  logic [3:0] axi_receive_r_id;
  int axi_receive_r_beats;
  int axi_receive_r_received;

  always begin
    wait (axi_receive_r_request);
    axi_receive_r_body(axi_receive_r_id, axi_receive_r_beats, axi_receive_r_received);
    axi_receive_r_request = 0;
  end

  task automatic axi_receive_r(input logic [3:0] id, input int beats, output int received);
    if (axi_receive_r_request)
      fail("bench: overlapping axi_receive_r requests");
    axi_receive_r_id = id;
    axi_receive_r_beats = beats;
    axi_receive_r_request = 1;
    wait (!axi_receive_r_request);
    received = axi_receive_r_received;
  endtask

  task automatic axi_receive_r_body(input logic [3:0] id, input int beats, output int received);
    int edges = 0;
    received = 0;
    while (received < beats) begin
      axi_rready = !gap(read_gap_pct);
      @(posedge clk);
      edges++;
      if (axi_rvalid === 1'b1 && axi_rready) begin
        read_beats[received] = axi_rdata;
        read_resps[received] = axi_rresp;
        read_lasts[received] = axi_rlast;
        read_beat_cycle[received] = cycle;
        if (axi_rid !== id)
          fail($sformatf("axi_rid %h, expected %h", axi_rid, id));
        received++;
      end
      if (axi_abort)
        break;
      if (edges > 100000) begin
        fail("read burst not finished in 100000 cycles");
        break;
      end
      #(CLK_SKEW);
    end
    #(CLK_SKEW);
    axi_rready = 1'b0;
  endtask

  task automatic axi_write(input logic [3:0] id, input logic [14:0] addr, input int beats,
                           input logic [2:0] size, input logic [1:0] burst,
                           output logic [1:0] resp, output bit completed);
    bit accepted;
    bit received;
    int sent;
    fork
      axi_send_aw(id, addr, beats, size, burst, accepted);
      axi_send_w(beats, sent);
    join
    completed = 0;
    resp = 2'bxx;
    if (!accepted || sent != beats)
      return;
    axi_receive_b(id, resp, received);
    completed = received;
  endtask

  task automatic axi_read(input logic [3:0] id, input logic [14:0] addr, input int beats,
                          input logic [2:0] size, input logic [1:0] burst, output bit completed);
    bit accepted;
    int received;
    fork
      axi_send_ar(id, addr, beats, size, burst, accepted);
      axi_receive_r(id, beats, received);
    join
    completed = accepted && received == beats;
  endtask

  function automatic logic [14:0] row_addr(input int stage, input int row);
    return {stage[2:0], row[7:0], 4'h0};
  endfunction

  // local memory scoreboard
  int stage_count = STAGES;
  logic [127:0] memory_model [0:7][0:255];
  bit memory_known [0:7][0:255];

  function automatic logic [127:0] random_row();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // full INCR write of the rows in write_beats; expects OKAY and records the rows
  bit write_rows_request = 0;
  int write_rows_stage;
  int write_rows_row;
  int write_rows_beats;

  always begin
    wait (write_rows_request);
    write_rows_body(write_rows_stage, write_rows_row, write_rows_beats);
    write_rows_request = 0;
  end

  task automatic write_rows(input int stage, input int row, input int beats);
    if (write_rows_request)
      fail("bench: overlapping write_rows requests");
    write_rows_stage = stage;
    write_rows_row = row;
    write_rows_beats = beats;
    write_rows_request = 1;
    wait (!write_rows_request);
  endtask

  task automatic write_rows_body(input int stage, input int row, input int beats);
    logic [1:0] resp;
    bit completed;
    for (int i = 0; i < beats; i++) begin
      write_strobes[i] = 16'hffff;
      write_early_last[i] = 0;
    end
    axi_write(4'($urandom), row_addr(stage, row), beats, 3'd4, INCR, resp, completed);
    if (!completed)
      fail($sformatf("write burst to stage %0d row %0d did not complete", stage, row));
    else if (resp !== OKAY)
      fail($sformatf("write burst to stage %0d row %0d: bresp %b, expected OKAY", stage, row, resp));
    for (int i = 0; i < beats; i++) begin
      memory_model[stage][row + i] = write_beats[i];
      memory_known[stage][row + i] = 1;
    end
  endtask

  task automatic load_random_rows(input int stage, input int row, input int beats);
    for (int i = 0; i < beats; i++)
      write_beats[i] = random_row();
    write_rows(stage, row, beats);
  endtask

  function automatic void check_read_beats(input int stage, input int row, input int beats, input string what);
    for (int i = 0; i < beats; i++) begin
      if (read_resps[i] !== OKAY)
        fail($sformatf("%s: stage %0d row %0d rresp %b, expected OKAY", what, stage, row + i, read_resps[i]));
      if (read_lasts[i] !== (i == beats - 1))
        fail($sformatf("%s: stage %0d row %0d rlast %b on beat %0d of %0d", what, stage, row + i, read_lasts[i], i, beats));
      if (memory_known[stage][row + i] && read_beats[i] !== memory_model[stage][row + i])
        fail($sformatf("%s: stage %0d row %0d read %h, expected %h", what, stage, row + i, read_beats[i], memory_model[stage][row + i]));
    end
  endfunction

  bit check_rows_request = 0;
  int check_rows_stage;
  int check_rows_row;
  int check_rows_beats;
  string check_rows_what;

  always begin
    wait (check_rows_request);
    check_rows_body(check_rows_stage, check_rows_row, check_rows_beats, check_rows_what);
    check_rows_request = 0;
  end

  task automatic check_rows(input int stage, input int row, input int beats, input string what = "read back");
    if (check_rows_request)
      fail("bench: overlapping check_rows requests");
    check_rows_stage = stage;
    check_rows_row = row;
    check_rows_beats = beats;
    check_rows_what = what;
    check_rows_request = 1;
    wait (!check_rows_request);
  endtask

  task automatic check_rows_body(input int stage, input int row, input int beats, input string what);
    bit completed;
    axi_read(4'($urandom), row_addr(stage, row), beats, 3'd4, INCR, completed);
    if (!completed)
      fail($sformatf("%s: read burst of stage %0d row %0d did not complete", what, stage, row));
    else
      check_read_beats(stage, row, beats, what);
  endtask

  task automatic fill_all_memories();
    for (int s = 0; s < stage_count; s++)
      load_random_rows(s, 0, 256);
  endtask

  task automatic check_all_memories(input string what);
    for (int s = 0; s < stage_count; s++)
      check_rows(s, 0, 256, what);
  endtask

  // configuration kept by the bench, as written to the shadows
  typedef struct packed {
    logic [7:0] loop0_last;
    logic [7:0] loop1_last;
    logic [7:0] delay;
    logic [7:0] rbase;
    logic [7:0] rstride0;
    logic [7:0] rstride1;
    logic [7:0] wbase;
    logic [7:0] wstride1;
    logic wb_target;
    logic [3:0][31:0] opcfg;
    logic [3:0][31:0] imm;
  } stage_config_t;

  stage_config_t stage_config [0:7];
  logic [7:0] stage_enable_config = '0;
  logic [127:0] memory_word [0:7];
  bit memory_word_known [0:7];

  function automatic logic [11:0] stage_reg(input int stage, input int offset);
    return 12'((stage + 1) * 'h100 + offset);
  endfunction

  function automatic logic [31:0] opcfg(input int op, input int src_a, input int src_b, input int src_c,
                                        input int add_sel, input int init0_sel, input int init1_sel,
                                        input int wb_mode, input bit half_a = 0, input bit half_b = 0);
    return {6'h0, 2'(wb_mode), 2'(init1_sel), 2'(init0_sel), 2'(add_sel), half_b, half_a,
            4'(src_c), 4'(src_b), 4'(src_a), 4'(op)};
  endfunction

  task automatic write_stage_config(input int stage);
    stage_config_t c;
    c = stage_config[stage];
    apb_write(stage_reg(stage, 'h00), {16'h0, c.loop1_last, c.loop0_last});
    apb_write(stage_reg(stage, 'h04), {24'h0, c.delay});
    apb_write(stage_reg(stage, 'h08), {8'h0, c.rstride1, c.rstride0, c.rbase});
    apb_write(stage_reg(stage, 'h0c), {15'h0, c.wb_target, c.wstride1, c.wbase});
    for (int t = 0; t < THREADS; t++) begin
      apb_write(stage_reg(stage, 'h10 + 'h10 * t), c.opcfg[t]);
      apb_write(stage_reg(stage, 'h14 + 'h10 * t), c.imm[t]);
    end
  endtask

  task automatic write_all_config();
    for (int s = 0; s < stage_count; s++)
      write_stage_config(s);
    apb_write(REG_STAGE_ENABLE, {24'h0, stage_enable_config});
  endtask

  // every stage reads rows 0..count-1 of its own memory and writes lane + IMM to rows dest..
  function automatic void copy_nest(input int count, input int source, input int dest);
    /*verilator unroll_disable*/
    for (int s = 0; s < 8; s++) begin
      stage_config[s] = '0;
      stage_config[s].loop1_last = 8'(count - 1);
      stage_config[s].rbase = 8'(source);
      stage_config[s].rstride1 = 8'd1;
      stage_config[s].wbase = 8'(dest);
      stage_config[s].wstride1 = 8'd1;
      stage_config[s].wb_target = 1'b1;
      for (int t = 0; t < THREADS; t++) begin
        stage_config[s].opcfg[t] = opcfg(1, 1, 14, 15, 1, 1, 1, 1);
        stage_config[s].imm[t] = $urandom;
      end
    end
    stage_enable_config = 8'((1 << stage_count) - 1);
  endfunction

  function automatic int nest_length(input int stage);
    return (int'(stage_config[stage].loop0_last) + 1) * (int'(stage_config[stage].loop1_last) + 1);
  endfunction

  function automatic int read_row(input int stage, input int j);
    stage_config_t c;
    int n0;
    c = stage_config[stage];
    n0 = int'(c.loop0_last) + 1;
    return (int'(c.rbase) + (j % n0) * int'(c.rstride0) + (j / n0) * int'(c.rstride1)) % 256;
  endfunction

  function automatic logic [31:0] alu(input logic [3:0] op, input logic [31:0] a, input logic [31:0] b, input logic [31:0] addend);
    logic [31:0] sad;
    case (op)
      4'd1: return a + b + addend;
      4'd2: return a - b + addend;
      4'd3: return a & b;
      4'd4: return a | b;
      4'd5: return a ^ b;
      4'd6: return a << b[4:0];
      4'd7: return a >> b[4:0];
      4'd8: return $unsigned($signed(a) >>> b[4:0]);
      4'd9: begin
        sad = addend;
        for (int i = 0; i < 4; i++)
          sad += a[8 * i +: 8] > b[8 * i +: 8] ? 32'(a[8 * i +: 8] - b[8 * i +: 8]) : 32'(b[8 * i +: 8] - a[8 * i +: 8]);
        return sad;
      end
      4'd10: return a;
      default: return 32'h0;
    endcase
  endfunction

  // the memory read word of a stage as seen in rotation r of the nest being predicted
  function automatic logic [31:0] source_memory_word(input int stage, input int rotation, input int thread, output bit known);
    int j;
    int n;
    n = nest_length(stage);
    if (stage_enable_config[stage] && rotation >= int'(stage_config[stage].delay)) begin
      j = rotation - int'(stage_config[stage].delay);
      if (j > n - 1)
        j = n - 1;
      known = memory_known[stage][read_row(stage, j)];
      return memory_model[stage][read_row(stage, j)][32 * thread +: 32];
    end
    known = memory_word_known[stage];
    return memory_word[stage][32 * thread +: 32];
  endfunction

  function automatic logic [31:0] operand(input int stage, input int thread, input int code, input int rotation, output bit known);
    int k;
    known = 1;
    if (code < 2 * stage_count) begin
      k = code / 2;
      if (code % 2 == 0) begin
        known = 0;
        return 32'h0;
      end
      return source_memory_word((stage - k + stage_count) % stage_count, rotation, thread, known);
    end
    if (code == 14)
      return stage_config[stage].imm[thread];
    return 32'h0;
  endfunction

  // bench reference for nests of integer operations whose read rows are not written by the nest;
  // the memory model takes the nest's writes and the expected result rows
  bit nest_model_error = 0;

  bit predict_nest_request = 0;


  always begin
    wait (predict_nest_request);
    predict_nest_body();
    predict_nest_request = 0;
  end

  task automatic predict_nest();
    if (predict_nest_request)
      fail("bench: overlapping predict_nest requests");
    predict_nest_request = 1;
    wait (!predict_nest_request);
  endtask

  function automatic void predict_nest_body();
    logic [127:0] writes [0:7][0:255];
    bit written [0:7][0:255];
    logic [127:0] next_word [0:7];
    bit next_known [0:7];
    for (int s = 0; s < 8; s++)
      for (int r = 0; r < 256; r++)
        written[s][r] = 0;
    for (int s = 0; s < stage_count; s++) begin
      stage_config_t c;
      int n0;
      int n;
      logic [31:0] previous [0:3];
      c = stage_config[s];
      n0 = int'(c.loop0_last) + 1;
      n = nest_length(s);
      next_word[s] = memory_word[s];
      next_known[s] = memory_word_known[s];
      if (!stage_enable_config[s])
        continue;
      for (int j = 0; j < n; j++) begin
        int i0;
        int i1;
        int row;
        int rotation;
        logic [31:0] result [0:3];
        bit selected [0:3];
        bit any_selected;
        logic [127:0] line;
        i0 = j % n0;
        i1 = j / n0;
        row = read_row(s, j);
        rotation = int'(c.delay) + j;
        any_selected = 0;
        for (int t = 0; t < THREADS; t++) begin
          logic [31:0] word;
          logic [31:0] a;
          logic [31:0] b;
          logic [31:0] addend;
          bit known_a;
          bit known_b;
          bit known_c;
          int select;
          int mode;
          word = c.opcfg[t];
          a = operand(s, t, int'(word[7:4]), rotation, known_a);
          b = operand(s, t, int'(word[11:8]), rotation, known_b);
          addend = operand(s, t, int'(word[15:12]), rotation, known_c);
          select = j == 0 ? int'(word[23:22]) : i0 == 0 ? int'(word[21:20]) : int'(word[19:18]);
          if (select == 1 || select == 3)
            addend = 32'h0;
          else if (select == 2) begin
            if (j == 0)
              nest_model_error = 1;
            addend = previous[t];
          end
          else if (!known_c && word[3:0] inside {4'd1, 4'd2, 4'd9})
            nest_model_error = 1;
          if (word[3:0] == 4'd0 || !known_a || (!known_b && !(word[3:0] inside {4'd10})))
            nest_model_error = 1;
          result[t] = alu(word[3:0], a, b, addend);
          previous[t] = result[t];
          mode = int'(word[25:24]);
          selected[t] = mode == 1 || (mode == 2 && i0 == n0 - 1);
          any_selected |= selected[t] && !c.wb_target;
        end
        if (c.wb_target) begin
          if (selected[0]) begin
            int wrow;
            wrow = (int'(c.wbase) + i1 * int'(c.wstride1)) % 256;
            writes[s][wrow] = {result[3], result[2], result[1], result[0]};
            written[s][wrow] = 1;
          end
        end
        else if (any_selected) begin
          line = memory_model[s][row];
          for (int t = 0; t < THREADS; t++)
            if (selected[t])
              line[32 * t +: 32] = result[t];
          writes[s][row] = line;
          written[s][row] = 1;
        end
      end
      next_word[s] = memory_model[s][read_row(s, n - 1)];
      next_known[s] = memory_known[s][read_row(s, n - 1)];
    end
    for (int s = 0; s < stage_count; s++) begin
      memory_word[s] = next_word[s];
      memory_word_known[s] = next_known[s];
      for (int r = 0; r < 256; r++)
        if (written[s][r]) begin
          memory_model[s][r] = writes[s][r];
          memory_known[s][r] = 1;
        end
    end
    if (nest_model_error)
      fail("bench reference: nest configuration outside what the bench can predict");
  endfunction

  bit wait_done_request = 0;
  int wait_done_max_cycles;
  string wait_done_what;

  always begin
    wait (wait_done_request);
    wait_done_body(wait_done_max_cycles, wait_done_what);
    wait_done_request = 0;
  end

  task automatic wait_done(input int max_cycles, input string what);
    if (wait_done_request)
      fail("bench: overlapping wait_done requests");
    wait_done_max_cycles = max_cycles;
    wait_done_what = what;
    wait_done_request = 1;
    wait (!wait_done_request);
  endtask

  task automatic wait_done_body(input int max_cycles, input string what);
    int edges = 0;
    forever begin
      @(posedge clk);
      if (done === 1'b1)
        break;
      edges++;
      if (edges > max_cycles) begin
        fail($sformatf("%s: done not high after %0d cycles", what, max_cycles));
        break;
      end
    end
    #(CLK_SKEW);
  endtask

  // waits for count more rising edges of done, then for done to be high
  bit wait_nests_request = 0;
  longint wait_nests_base;
  int wait_nests_count;
  int wait_nests_max_cycles;
  string wait_nests_what;

  always begin
    wait (wait_nests_request);
    wait_nests_body(wait_nests_base, wait_nests_count, wait_nests_max_cycles, wait_nests_what);
    wait_nests_request = 0;
  end

  task automatic wait_nests(input longint base, input int count, input int max_cycles, input string what);
    if (wait_nests_request)
      fail("bench: overlapping wait_nests requests");
    wait_nests_base = base;
    wait_nests_count = count;
    wait_nests_max_cycles = max_cycles;
    wait_nests_what = what;
    wait_nests_request = 1;
    wait (!wait_nests_request);
  endtask

  task automatic wait_nests_body(input longint base, input int count, input int max_cycles, input string what);
    int edges = 0;
    forever begin
      @(posedge clk);
      if (done_rise_count >= base + count && done === 1'b1)
        break;
      edges++;
      if (edges > max_cycles) begin
        fail($sformatf("%s: %0d nests not done after %0d cycles", what, count, max_cycles));
        break;
      end
    end
    #(CLK_SKEW);
  endtask

  // resets

  // rst_n alone: falls fall_delay after the call, between clk edges, stays low for low_cycles
  // clk cycles and rises 0.3 ns after the last of them; fell_at is when it fell
  task automatic pulse_rst_n(input realtime fall_delay, input int low_cycles, output realtime fell_at);
    #(fall_delay);
    rst_n = 1'b0;
    fell_at = $realtime;
    wait_clk(low_cycles);
    #0.3;
    rst_n = 1'b1;
  endtask

  task automatic apply_reset();
    rst_n = 1'b1;
    presetn = 1'b1;
    #0.2;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (10) @(posedge clk);
    repeat (2) @(posedge pclk);
    #2.71;
    rst_n = 1'b1;
    #1.37;
    presetn = 1'b1;
    wait_pclk(12);
    for (int s = 0; s < 8; s++) begin
      memory_word[s] = '0;
      memory_word_known[s] = 1;
    end
  endtask

  task automatic check_info();
    logic [31:0] info;
    apb_read(REG_INFO, info);
    if (info !== {24'h0, 4'd4, 4'(STAGES)})
      fail($sformatf("INFO %h, expected %h", info, {24'h0, 4'd4, 4'(STAGES)}));
  endtask

  // command files
  function automatic void split(input string line, ref string words[$]);
    string word;
    words.delete();
    word = "";
    for (int i = 0; i < line.len(); i++) begin
      if (line[i] == " " || line[i] == "\t" || line[i] == "\n" || line[i] == "\r") begin
        if (word.len() > 0)
          words.push_back(word);
        word = "";
      end
      else
        word = {word, string'(line[i])};
    end
    if (word.len() > 0)
      words.push_back(word);
  endfunction

  function automatic logic [127:0] hex(input string text, output bit ok);
    logic [127:0] value;
    value = '0;
    ok = text.len() > 0 && text.len() <= 32;
    for (int i = 0; i < text.len(); i++) begin
      byte c;
      logic [3:0] digit;
      c = text[i];
      if (c >= "0" && c <= "9")
        digit = 4'(c - "0");
      else if (c >= "a" && c <= "f")
        digit = 4'(c - "a" + 10);
      else if (c >= "A" && c <= "F")
        digit = 4'(c - "A" + 10);
      else begin
        digit = 4'h0;
        ok = 0;
      end
      value = {value[123:0], digit};
    end
    return value;
  endfunction

  longint useful_fmas = -1;
  int player_gap_pct = 0;

  // reads the next line that is not blank or a comment; returns 0 at the end of the file
  function automatic bit next_line(input int fd, ref int line_number, ref string words[$]);
    string line;
    while (!$feof(fd)) begin
      line = "";
      if ($fgets(line, fd) == 0)
        continue;
      line_number++;
      split(line, words);
      if (words.size() == 0 || words[0][0] == "#")
        continue;
      return 1;
    end
    return 0;
  endfunction

  bit play_request = 0;
  string play_path;

  always begin
    wait (play_request);
    play_body(play_path);
    play_request = 0;
  end

  task automatic play(input string path);
    if (play_request)
      fail("bench: overlapping play requests");
    play_path = path;
    play_request = 1;
    wait (!play_request);
  endtask

  task automatic play_body(input string path);
    int fd;
    int line_number = 0;
    string words[$];
    string where;
    bit ended = 0;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    $display("playing %s", path);
    write_gap_pct = player_gap_pct;
    read_gap_pct = player_gap_pct;
    while (!ended && next_line(fd, line_number, words)) begin
      string command;
      logic [127:0] field [0:3];
      bit ok [0:3];
      bit all_ok;
      command = words[0];
      where = $sformatf("%s:%0d %s", path, line_number, command);
      all_ok = 1;
      for (int i = 0; i < 4; i++) begin
        field[i] = '0;
        if (i + 1 < words.size())
          field[i] = hex(words[i + 1], ok[i]);
        else
          ok[i] = 0;
      end
      case (command)
        "APBW", "APBWE": begin
          if (words.size() != 3 || !ok[0] || !ok[1])
            all_ok = 0;
          else if (command == "APBW")
            apb_write(field[0][11:0], field[1][31:0]);
          else
            apb_write_error(field[0][11:0], field[1][31:0]);
        end
        "APBR": begin
          if (words.size() != 4 || !ok[0] || !ok[1] || !ok[2])
            all_ok = 0;
          else begin
            logic [31:0] data;
            apb_read(field[0][11:0], data);
            if ((data & field[2][31:0]) !== field[1][31:0])
              fail($sformatf("%s %h: got %h, expected %h under mask %h", where, field[0][11:0], data, field[1][31:0], field[2][31:0]));
          end
        end
        "POLL": begin
          if (words.size() != 5 || !ok[0] || !ok[1] || !ok[2] || !ok[3])
            all_ok = 0;
          else begin
            logic [31:0] data;
            bit matched = 0;
            for (longint i = 0; i < longint'(field[3]); i++) begin
              apb_read(field[0][11:0], data);
              if ((data & field[2][31:0]) === field[1][31:0]) begin
                matched = 1;
                break;
              end
            end
            if (!matched)
              fail($sformatf("%s %h: last read %h, expected %h under mask %h within %0d reads", where, field[0][11:0], data, field[1][31:0], field[2][31:0], field[3]));
          end
        end
        "WRITE", "READ": begin
          int beats;
          int row;
          int stage;
          beats = int'(field[1]);
          if (words.size() != 3 || !ok[0] || !ok[1] || beats < 1 || beats > 256)
            all_ok = 0;
          else begin
            for (int i = 0; i < beats; i++) begin
              string beat_words[$];
              bit beat_ok;
              if (!next_line(fd, line_number, beat_words) || beat_words.size() != 1) begin
                all_ok = 0;
                break;
              end
              if (command == "WRITE")
                write_beats[i] = hex(beat_words[0], beat_ok);
              else
                read_beats[i] = hex(beat_words[0], beat_ok);
              if (!beat_ok)
                all_ok = 0;
            end
          end
          if (all_ok) begin
            stage = int'(field[0][14:12]);
            row = int'(field[0][11:4]);
            if (command == "WRITE") begin
              logic [1:0] resp;
              bit completed;
              for (int i = 0; i < beats; i++) begin
                write_strobes[i] = 16'hffff;
                write_early_last[i] = 0;
              end
              axi_write(4'($urandom), field[0][14:0], beats, 3'd4, INCR, resp, completed);
              if (!completed || resp !== OKAY)
                fail($sformatf("%s %h: completed %0d bresp %b, expected OKAY", where, field[0][14:0], completed, resp));
            end
            else begin
              logic [127:0] expected [0:255];
              bit completed;
              for (int i = 0; i < beats; i++)
                expected[i] = read_beats[i];
              axi_read(4'($urandom), field[0][14:0], beats, 3'd4, INCR, completed);
              if (!completed)
                fail($sformatf("%s %h: read burst did not complete", where, field[0][14:0]));
              else
                for (int i = 0; i < beats; i++) begin
                  if (read_beats[i] !== expected[i])
                    fail($sformatf("%s %h beat %0d (stage %0d row %0d): got %h, expected %h", where, field[0][14:0], i, stage, row + i, read_beats[i], expected[i]));
                  if (read_resps[i] !== OKAY || read_lasts[i] !== (i == beats - 1))
                    fail($sformatf("%s %h beat %0d: rresp %b rlast %b", where, field[0][14:0], i, read_resps[i], read_lasts[i]));
                end
            end
          end
        end
        "WAITDONE", "WAITIRQ": begin
          if (words.size() != 2 || !ok[0])
            all_ok = 0;
          else begin
            longint edges = 0;
            forever begin
              @(posedge clk);
              if ((command == "WAITDONE" ? done : irq) === 1'b1)
                break;
              edges++;
              if (edges > longint'(field[0])) begin
                fail($sformatf("%s: not high after %0d cycles", where, field[0]));
                break;
              end
            end
            #(CLK_SKEW);
          end
        end
        "IDLE": begin
          if (words.size() != 2 || !ok[0])
            all_ok = 0;
          else
            wait_clk(int'(field[0]));
        end
        "MARK": begin
          $display("MARK %s", words.size() > 1 ? words[1] : "");
        end
        "USEFUL": begin
          if (words.size() != 2 || !ok[0])
            all_ok = 0;
          else
            useful_fmas = longint'(field[0]);
        end
        "END": ended = 1;
        default: all_ok = 0;
      endcase
      if (!all_ok) begin
        fail($sformatf("%s: line not understood", where));
        break;
      end
    end
    $fclose(fd);
    if (!ended)
      fail($sformatf("%s: no END", path));
    write_gap_pct = 0;
    read_gap_pct = 0;
  endtask

  // sustained convolution
  longint beats_at_start = 0;
  longint beats_at_rise[$];
  longint cycles_at_rise[$];

  logic done_previous_for_beats = 1'b0;

  always @(posedge clk)
    done_previous_for_beats <= done;

  always @(posedge clk)
    if (start_edge >= 0 && rst_n === 1'b1 && done === 1'b1 && done_previous_for_beats !== 1'b1) begin
      beats_at_rise.push_back(write_handshakes);
      cycles_at_rise.push_back(cycle);
    end

  // efficiency window: the tile's first load beat to the last drain beat of the last output channel
  longint first_load_edge = -1;

  always @(posedge clk)
    if (figure_armed && axi_wvalid === 1'b1 && axi_wready === 1'b1 && first_load_edge < 0)
      first_load_edge = cycle + 1;

  // register writes at the APB pins, and the configuration that each start takes
  typedef struct packed {
    logic [7:0] enable;
    logic [7:0][31:0] loop;
    logic [7:0][31:0] raddr;
    logic [7:0][31:0] waddr;
    logic [7:0][3:0][31:0] opcfg;
  } start_record_t;

  logic [31:0] register_mirror [0:1023];
  start_record_t starts_taken[$];

  function automatic start_record_t start_record();
    start_record_t record;
    record.enable = register_mirror[REG_STAGE_ENABLE[11:2]][7:0];
    for (int s = 0; s < 8; s++) begin
      record.loop[s] = register_mirror[stage_reg(s, 'h00) >> 2];
      record.raddr[s] = register_mirror[stage_reg(s, 'h08) >> 2];
      record.waddr[s] = register_mirror[stage_reg(s, 'h0c) >> 2];
      for (int t = 0; t < THREADS; t++)
        record.opcfg[s][t] = register_mirror[stage_reg(s, 'h10 + 'h10 * t) >> 2];
    end
    return record;
  endfunction

  always @(negedge rst_n)
    for (int i = 0; i < 1024; i++)
      register_mirror[i] = '0;

  // a held start takes the shadows as they stand when it is taken, and the host leaves them alone until then
  always @(posedge pclk)
    if (apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1 && apb_pwrite === 1'b1 && apb_pslverr === 1'b0) begin
      register_mirror[apb_paddr[11:2]] = apb_pwdata;
      if (figure_armed && apb_paddr[11:2] == REG_START[11:2] && apb_pwdata[0])
        starts_taken.push_back(start_record());
    end

  // every read beat at the AXI pins, with its stage and row
  typedef struct packed {
    longint edge_index;
    logic [2:0] stage;
    logic [7:0] row;
  } read_beat_t;

  logic [14:0] read_addresses[$];
  int read_beat_index = 0;
  read_beat_t workload_read_beats[$];

  always @(posedge clk)
    if (figure_armed && rst_n === 1'b1) begin
      if (axi_arvalid === 1'b1 && axi_arready === 1'b1)
        read_addresses.push_back(axi_araddr);
      if (axi_rvalid === 1'b1 && axi_rready === 1'b1 && read_addresses.size() > 0) begin
        workload_read_beats.push_back('{cycle + 1, read_addresses[0][14:12], 8'(read_addresses[0][11:4] + read_beat_index)});
        read_beat_index++;
        if (axi_rlast === 1'b1) begin
          void'(read_addresses.pop_front());
          read_beat_index = 0;
        end
      end
    end

  // rows that a nest writes back, taken from its start's configuration
  function automatic int result_rows(input start_record_t record, ref bit rows[0:7][0:255]);
    int count = 0;
    for (int s = 0; s < 8; s++)
      for (int r = 0; r < 256; r++)
        rows[s][r] = 0;
    for (int s = 0; s < stage_count; s++) begin
      int n0;
      int n1;
      bit every_iteration;
      bit last_iteration;
      if (!record.enable[s])
        continue;
      every_iteration = 0;
      last_iteration = 0;
      for (int t = 0; t < THREADS; t++) begin
        every_iteration |= record.opcfg[s][t][25:24] == 2'd1;
        last_iteration |= record.opcfg[s][t][25:24] == 2'd2;
      end
      if (!every_iteration && !last_iteration)
        continue;
      n0 = int'(record.loop[s][7:0]) + 1;
      n1 = int'(record.loop[s][15:8]) + 1;
      for (int i1 = 0; i1 < n1; i1++)
        for (int i0 = 0; i0 < n0; i0++) begin
          int row;
          if (!every_iteration && i0 != n0 - 1)
            continue;
          if (record.waddr[s][16])
            row = (int'(record.waddr[s][7:0]) + i1 * int'(record.waddr[s][15:8])) % 256;
          else
            row = (int'(record.raddr[s][7:0]) + i0 * int'(record.raddr[s][15:8]) + i1 * int'(record.raddr[s][23:16])) % 256;
          if (!rows[s][row])
            count++;
          rows[s][row] = 1;
        end
    end
    return count;
  endfunction

  function automatic longint issued_fmas();
    longint total = 0;
    foreach (starts_taken[i])
      for (int s = 0; s < stage_count; s++)
        if (starts_taken[i].enable[s])
          for (int t = 0; t < THREADS; t++)
            if (starts_taken[i].opcfg[s][t][3:0] == 4'd0)
              total += (longint'(starts_taken[i].loop[s][7:0]) + 1) * (longint'(starts_taken[i].loop[s][15:8]) + 1);
    return total;
  endfunction

  task automatic run_workload();
    longint cycles;
    longint nest_cycles;
    longint previous;
    longint last_drain_edge;
    longint issued;
    bit last_rows [0:7][0:255];
    int rows_left;
    int last_rows_count;
    string beats;
    string spacing;
    string path;
    watchdog_ns = 400000.0;
    if (!$value$plusargs("case=%s", path))
      path = {CASES, "/conv.txt"};
    figure_armed = 1;
    fork
      begin
        wait (start_edge >= 0);
        beats_at_start = write_handshakes;
      end
    join_none
    play(path);

    // the last output channel's drain: the first read of every row that the last nest wrote back, after its done
    last_drain_edge = -1;
    last_rows_count = 0;
    if (starts_taken.size() > 0) begin
      last_rows_count = result_rows(starts_taken[starts_taken.size() - 1], last_rows);
      rows_left = last_rows_count;
      foreach (workload_read_beats[i])
        if (rows_left > 0 && workload_read_beats[i].edge_index > last_done_rise
            && last_rows[workload_read_beats[i].stage][workload_read_beats[i].row]) begin
          last_rows[workload_read_beats[i].stage][workload_read_beats[i].row] = 0;
          rows_left--;
          if (rows_left == 0)
            last_drain_edge = workload_read_beats[i].edge_index;
        end
    end
    issued = issued_fmas();

    if (start_edge < 0 || last_done_rise <= start_edge)
      fail("workload: no start followed by done");
    else if (starts_taken.size() != beats_at_rise.size())
      fail($sformatf("workload: %0d starts taken and %0d nests ended", starts_taken.size(), beats_at_rise.size()));
    else if (first_load_edge < 0 || first_load_edge > start_edge)
      fail("workload: no load beat before the first start");
    else if (last_rows_count == 0 || last_drain_edge < 0)
      fail($sformatf("workload: the %0d result rows of the last nest were not all drained after its done", last_rows_count));
    else if (useful_fmas <= 0)
      fail("workload: the command file gives no USEFUL count");
    else if (useful_fmas > issued)
      fail($sformatf("workload: %0d useful FMAs given, but the started nests issue only %0d FMAs", useful_fmas, issued));
    else begin
      cycles = last_drain_edge - first_load_edge + 1;
      nest_cycles = last_done_rise - start_edge;
      beats = "";
      previous = beats_at_start;
      foreach (beats_at_rise[i]) begin
        beats = {beats, $sformatf(" %0d", beats_at_rise[i] - previous)};
        previous = beats_at_rise[i];
      end
      spacing = "";
      for (int i = 1; i < cycles_at_rise.size(); i++)
        spacing = {spacing, $sformatf(" %0d", cycles_at_rise[i] - cycles_at_rise[i - 1])};
      $display("conv: %0d useful FMAs of %0d issued on %0d stages in %0d cycles from the first load beat to the last drain beat, %0d nests, load beats before the first start %0d, per nest%s",
               useful_fmas, issued, stage_count, cycles, beats_at_rise.size(), beats_at_start, beats);
      $display("conv: first load beat at cycle %0d, first start at %0d, last done at %0d, last of the %0d result rows of the last nest drained at %0d, %0d cycles from the first start to the last done",
               first_load_edge, start_edge, last_done_rise, last_rows_count, last_drain_edge, nest_cycles);
      $display("conv: cycles between the ends of successive nests%s", spacing);
      $display("FIGURE cycles %0d", cycles);
      $display("FIGURE conv_efficiency_pct %0.2f", 100.0 * real'(useful_fmas) / (real'(stage_count) * real'(cycles)));
      $display("FIGURE conv_fma_per_cycle %0.3f", real'(useful_fmas) / real'(cycles));
    end
  endtask

  // AXI rates, DR-12, DR-13 and ordering
  function automatic longint write_span(input int beats);
    return write_beat_cycle[beats - 1] - write_beat_cycle[0] + 1;
  endfunction

  function automatic longint read_span(input int beats);
    return read_beat_cycle[beats - 1] - read_beat_cycle[0] + 1;
  endfunction

  // two write bursts whose addresses go out back to back; write_beats holds both bursts' beats
  task automatic write_burst_pair(input int stage, input int row_first, input int beats_first,
                                  input int row_second, input int beats_second);
    bit accepted [0:1];
    int sent;
    logic [1:0] resp;
    bit received;
    for (int i = 0; i < beats_first + beats_second; i++) begin
      write_strobes[i] = 16'hffff;
      write_early_last[i] = i == beats_first - 1;
    end
    fork
      begin
        axi_send_aw(4'h3, row_addr(stage, row_first), beats_first, 3'd4, INCR, accepted[0]);
        axi_send_aw(4'h5, row_addr(stage, row_second), beats_second, 3'd4, INCR, accepted[1]);
      end
      axi_send_w(beats_first + beats_second, sent);
      begin
        axi_receive_b(4'h3, resp, received);
        if (!received || resp !== OKAY)
          fail($sformatf("first of two write bursts: bresp %b", resp));
        axi_receive_b(4'h5, resp, received);
        if (!received || resp !== OKAY)
          fail($sformatf("second of two write bursts: bresp %b", resp));
      end
    join
    write_early_last[beats_first - 1] = 0;
    if (!accepted[0] || !accepted[1] || sent != beats_first + beats_second)
      fail("back-to-back write bursts not accepted");
    for (int i = 0; i < beats_first; i++)
      memory_model[stage][row_first + i] = write_beats[i];
    for (int i = 0; i < beats_second; i++)
      memory_model[stage][row_second + i] = write_beats[beats_first + i];
  endtask

  task automatic read_burst_pair(input int stage, input int row_first, input int beats_first,
                                 input int row_second, input int beats_second);
    bit accepted [0:1];
    int received;
    longint first_cycle;
    logic [127:0] first_beats [0:255];
    logic [1:0] first_resps [0:255];
    logic first_lasts [0:255];
    fork
      begin
        axi_send_ar(4'h6, row_addr(stage, row_first), beats_first, 3'd4, INCR, accepted[0]);
        axi_send_ar(4'h9, row_addr(stage, row_second), beats_second, 3'd4, INCR, accepted[1]);
      end
      begin
        axi_receive_r(4'h6, beats_first, received);
        for (int i = 0; i < beats_first; i++) begin
          first_beats[i] = read_beats[i];
          first_resps[i] = read_resps[i];
          first_lasts[i] = read_lasts[i];
        end
        first_cycle = read_beat_cycle[0];
        axi_receive_r(4'h9, beats_second, received);
      end
    join
    if (!accepted[0] || !accepted[1])
      fail("back-to-back read bursts not accepted");
    if (read_beat_cycle[beats_second - 1] - first_cycle + 1 != beats_first + beats_second)
      fail($sformatf("back-to-back read bursts of %0d beats took %0d cycles", beats_first + beats_second,
                     read_beat_cycle[beats_second - 1] - first_cycle + 1));
    check_read_beats(stage, row_second, beats_second, "second of two read bursts");
    for (int i = 0; i < beats_first; i++) begin
      read_beats[i] = first_beats[i];
      read_resps[i] = first_resps[i];
      read_lasts[i] = first_lasts[i];
    end
    check_read_beats(stage, row_first, beats_first, "first of two read bursts");
  endtask

  task automatic run_axi_rate();
    longint load_span;
    longint drain_span;
    longint read_latency;
    longint first;
    longint last;
    watchdog_ns = 60000.0;

    // one burst each way to an idle array
    for (int i = 0; i < 256; i++)
      write_beats[i] = random_row();
    write_rows(0, 0, 256);
    load_span = write_span(256);
    check_rows(0, 0, 256, "256-beat read burst");
    drain_span = read_span(256);
    read_latency = read_beat_cycle[0] - read_address_cycle;
    $display("256-beat bursts: load %0d cycles, drain %0d cycles, first read beat %0d cycles after its address", load_span, drain_span, read_latency);
    $display("FIGURE axi_load_beat_pct %0.2f", 100.0 * 256.0 / real'(load_span));
    $display("FIGURE axi_drain_beat_pct %0.2f", 100.0 * 256.0 / real'(drain_span));
    if (load_span != 256 || drain_span != 256)
      fail($sformatf("idle array: 256-beat bursts took %0d (load) and %0d (drain) cycles, expected 256", load_span, drain_span));

    // write and read at once to two stages
    for (int i = 0; i < 256; i++)
      write_beats[i] = random_row();
    fork
      write_rows(1, 0, 256);
      check_rows(0, 0, 256, "read beside a write to another stage");
    join
    if (write_span(256) != 256 || read_span(256) != 256)
      fail($sformatf("write to stage 1 and read of stage 0 at once: %0d and %0d cycles for 256 beats, expected 256 each",
                     write_span(256), read_span(256)));
    check_rows(1, 0, 256, "stage 1 after a write beside a read");

    // write and read at once to one stage take turns; the memory is busy every cycle
    load_random_rows(2, 128, 128);
    for (int i = 0; i < 128; i++)
      write_beats[i] = random_row();
    fork
      write_rows(2, 0, 128);
      check_rows(2, 128, 128, "read beside a write to the same stage");
    join
    first = write_beat_cycle[0] < read_beat_cycle[0] ? write_beat_cycle[0] : read_beat_cycle[0];
    last = write_beat_cycle[127] > read_beat_cycle[127] ? write_beat_cycle[127] : read_beat_cycle[127];
    $display("write and read of one stage: write %0d cycles, read %0d cycles, both %0d cycles for 256 beats",
             write_span(128), read_span(128), last - first + 1);
    if (write_span(128) > 258 || read_span(128) > 258 || last - first + 1 > 258 + read_latency)
      fail($sformatf("write and read of one stage at once: %0d and %0d cycles for 128 beats each, %0d in all, expected alternate cycles",
                     write_span(128), read_span(128), last - first + 1));
    check_rows(2, 0, 128, "stage 2 after a write beside a read");

    // rows written again with other data (DR-13)
    for (int i = 0; i < 32; i++)
      write_beats[i] = ~memory_model[0][i];
    write_rows(0, 0, 32);
    check_rows(0, 0, 32, "rows written twice");
    for (int i = 0; i < 32; i++)
      write_beats[i] = memory_model[0][i] & random_row();
    write_rows(0, 0, 32);
    check_rows(0, 0, 32, "rows written three times");

    // bursts whose addresses overlap the data of the burst before
    for (int i = 0; i < 16; i++)
      write_beats[i] = random_row();
    write_burst_pair(3, 40, 8, 44, 8);
    if (write_span(16) != 16)
      fail($sformatf("back-to-back write bursts of 16 beats took %0d cycles", write_span(16)));
    check_rows(3, 40, 12, "overlapping write bursts");
    read_burst_pair(3, 40, 12, 0, 20);

    // random bursts both ways with gaps on every channel
    fill_all_memories();
    write_gap_pct = 30;
    read_gap_pct = 30;
    for (int i = 0; i < 24; i++) begin
      int write_stage;
      int read_stage;
      int write_row;
      int read_row;
      int write_beats_count;
      int read_beats_count;
      write_stage = $urandom_range(stage_count - 1);
      read_stage = i % 3 == 0 ? write_stage : $urandom_range(stage_count - 1);
      write_beats_count = $urandom_range(1, 40);
      read_beats_count = $urandom_range(1, 40);
      write_row = $urandom_range(0, 127 - write_beats_count);
      read_row = $urandom_range(128, 255 - read_beats_count);
      for (int b = 0; b < write_beats_count; b++)
        write_beats[b] = random_row();
      fork
        write_rows(write_stage, write_row, write_beats_count);
        check_rows(read_stage, read_row, read_beats_count, "random read burst with gaps");
      join
    end
    write_gap_pct = 0;
    read_gap_pct = 0;
    check_all_memories("after random bursts with gaps");
  endtask

  // FMA results that the special-value rules fix alone, and exact products with a zero addend;
  // known is 0 where rounding would decide
  function automatic logic [31:0] fma_expected(input logic [15:0] a, input logic [15:0] b, input logic [31:0] c, output bit known);
    bit a_nan;
    bit b_nan;
    bit c_nan;
    bit a_inf;
    bit b_inf;
    bit c_inf;
    bit a_zero;
    bit b_zero;
    bit c_zero;
    bit sign;
    logic [15:0] product;
    int exponent;
    a_nan = a[14:7] == 8'hff && a[6:0] != 0;
    b_nan = b[14:7] == 8'hff && b[6:0] != 0;
    c_nan = c[30:23] == 8'hff && c[22:0] != 0;
    a_inf = a[14:7] == 8'hff && a[6:0] == 0;
    b_inf = b[14:7] == 8'hff && b[6:0] == 0;
    c_inf = c[30:23] == 8'hff && c[22:0] == 0;
    a_zero = a[14:7] == 8'h00;
    b_zero = b[14:7] == 8'h00;
    c_zero = c[30:23] == 8'h00;
    sign = a[15] ^ b[15];
    known = 1;
    if (a_nan || b_nan || c_nan || (a_inf && b_zero) || (a_zero && b_inf))
      return 32'h7fc0_0000;
    if (a_inf || b_inf)
      return c_inf && c[31] != sign ? 32'h7fc0_0000 : {sign, 8'hff, 23'h0};
    if (c_inf)
      return c;
    if (a_zero || b_zero) begin
      if (!c_zero)
        return c;
      return {sign & c[31], 31'h0};
    end
    if (!c_zero) begin
      known = 0;
      return 32'h0;
    end
    product = 16'({1'b1, a[6:0]}) * 16'({1'b1, b[6:0]});
    exponent = int'(a[14:7]) + int'(b[14:7]) - 127 + int'(product[15]);
    if (exponent < 1 || exponent > 254) begin
      known = 0;
      return 32'h0;
    end
    return product[15] ? {sign, 8'(exponent), product[14:0], 8'h0} : {sign, 8'(exponent), product[13:0], 9'h0};
  endfunction

  // every stage takes NaNs, infinities, zeros and exact products, each pair with each addend;
  // then shifts by amounts that set and clear every bit of B[4:0]
  task automatic special_operations();
    logic [15:0] a_values [0:15];
    logic [15:0] b_values [0:15];
    logic [31:0] addends [0:4];
    logic [31:0] amounts [0:7];
    logic [3:0] shifts [0:2];
    longint rises;
    a_values = '{16'h7fc1, 16'h3f80, 16'h4000, 16'h7f80, 16'h8000, 16'h7f80, 16'hff80, 16'h3f80,
                 16'h3f80, 16'h4040, 16'h7f80, 16'h7f80, 16'hc000, 16'h7f81, 16'h0000, 16'h3f80};
    b_values = '{16'h3f80, 16'hff81, 16'h4040, 16'h0000, 16'hff80, 16'h4000, 16'h4000, 16'h7f80,
                 16'hff80, 16'hff80, 16'h7f80, 16'hff80, 16'h3fc0, 16'h7f80, 16'h40a0, 16'hbf80};
    addends = '{32'h0000_0000, 32'h7f80_0000, 32'hff80_0000, 32'h7fa0_0000, 32'h3f80_0000};
    for (int s = 0; s < stage_count; s++) begin
      for (int r = 0; r < 4; r++)
        for (int t = 0; t < THREADS; t++)
          write_beats[r][32 * t +: 32] = {a_values[4 * r + t], b_values[4 * r + t]};
      write_rows(s, 230, 4);
      stage_config[s] = '0;
      stage_config[s].loop1_last = 8'd3;
      stage_config[s].rbase = 8'd230;
      stage_config[s].rstride1 = 8'd1;
      stage_config[s].wbase = 8'd240;
      stage_config[s].wstride1 = 8'd1;
      stage_config[s].wb_target = 1'b1;
      for (int t = 0; t < THREADS; t++)
        stage_config[s].opcfg[t] = opcfg(0, 1, 1, 14, 0, 0, 0, 1, 1, 0);
    end
    stage_enable_config = 8'((1 << stage_count) - 1);
    write_all_config();
    /*verilator unroll_disable*/
    for (int n = 0; n < 5; n++) begin
      for (int s = 0; s < stage_count; s++)
        for (int t = 0; t < THREADS; t++) begin
          stage_config[s].imm[t] = addends[(t + n) % 5];
          apb_write(imm_reg(s, t), stage_config[s].imm[t]);
        end
      rises = done_rise_count;
      apb_write(REG_START, 32'h1);
      wait_nests(rises, 1, 2000, "FMA special values");
      /*verilator unroll_disable*/
      for (int s = 0; s < stage_count; s++) begin
        for (int r = 0; r < 4; r++)
          memory_known[s][240 + r] = 0;
        check_rows(s, 240, 4, "FMA special values");
        for (int r = 0; r < 4; r++) begin
          for (int t = 0; t < THREADS; t++) begin
            logic [31:0] expected;
            bit known;
            expected = fma_expected(a_values[4 * r + t], b_values[4 * r + t], addends[(t + n) % 5], known);
            if (known && read_beats[r][32 * t +: 32] !== expected)
              fail($sformatf("stage %0d: FMA of %h and %h plus %h gave %h, expected %h", s, a_values[4 * r + t],
                             b_values[4 * r + t], addends[(t + n) % 5], read_beats[r][32 * t +: 32], expected));
          end
          memory_model[s][240 + r] = read_beats[r];
          memory_known[s][240 + r] = 1;
        end
      end
    end

    amounts = '{32'h0, 32'h1f, 32'h15, 32'h0a, 32'h1, 32'h2, 32'h4, 32'h10};
    shifts = '{4'd6, 4'd7, 4'd8};
    /*verilator unroll_disable*/
    for (int n = 0; n < 6; n++) begin
      for (int s = 0; s < stage_count; s++)
        load_random_rows(s, 230, 8);
      copy_nest(8, 230, 244);
      for (int s = 0; s < stage_count; s++)
        for (int t = 0; t < THREADS; t++) begin
          stage_config[s].opcfg[t] = opcfg(shifts[n % 3], 1, 14, 15, 1, 1, 1, 1);
          stage_config[s].imm[t] = amounts[4 * (n / 3) + t] | (32'($urandom) & 32'hffff_ffe0);
        end
      write_all_config();
      rises = done_rise_count;
      apb_write(REG_START, 32'h1);
      wait_nests(rises, 1, 2000, "shifts");
      predict_nest();
      for (int s = 0; s < stage_count; s++)
        check_rows(s, 244, 8, $sformatf("shift %0d", shifts[n % 3]));
    end
  endtask

  // start delays of one to S rotations before nests whose inner loop has one or two iterations,
  // so that a stage waiting for its first iteration must not move its rows on
  task automatic delayed_nests();
    longint rises;
    for (int s = 0; s < stage_count; s++)
      load_random_rows(s, 0, 32);
    /*verilator unroll_disable*/
    for (int n = 0; n < 2; n++) begin
      copy_nest(8, 0, 100);
      for (int s = 0; s < stage_count; s++) begin
        stage_config[s].delay = 8'(1 + (s + n) % stage_count);
        stage_config[s].loop0_last = 8'(n);
        stage_config[s].loop1_last = 8'(n == 0 ? 7 : 3);
        stage_config[s].rstride0 = 8'd1;
        stage_config[s].rstride1 = 8'(3 + n);
        for (int t = 0; t < THREADS; t++)
          stage_config[s].opcfg[t] = opcfg(1, 1, 14, 15, 1, 1, 1, 1 + n);
      end
      write_all_config();
      rises = done_rise_count;
      apb_write(REG_START, 32'h1);
      wait_nests(rises, 1, 2000, "delayed nests");
      predict_nest();
      for (int s = 0; s < stage_count; s++)
        check_rows(s, 100, 8, $sformatf("nest delayed by %0d rotations", 1 + (s + n) % stage_count));
    end
  endtask

  // write responses held back by bready: the slave stops taking bursts once it holds as many
  // responses as it can, keeps bid and bresp while bvalid waits, and returns them all in order;
  // then read beats held back by rready fill the read buffer
  task automatic responses_held_back();
    int saved_write_gap;
    int saved_read_gap;
    saved_write_gap = write_gap_pct;
    saved_read_gap = read_gap_pct;
    write_gap_pct = 0;
    /*verilator unroll_disable*/
    for (int k = 0; k < 2; k++) begin
      read_gap_pct = 40 * k;
      fork
        /*verilator unroll_disable*/
        for (int i = 0; i < 10; i++) begin
          bit accepted;
          int sent;
          write_beats[0] = random_row();
          write_strobes[0] = 16'hffff;
          write_early_last[0] = 0;
          fork
            axi_send_aw(4'(3 * i + k), row_addr(i % stage_count, 150 + 10 * k + i), 1, 3'd4, i % 3 == 2 ? FIXED : INCR, accepted);
            axi_send_w(1, sent);
          join
          if (i % 3 != 2)
            memory_model[i % stage_count][150 + 10 * k + i] = write_beats[0];
        end
        begin
          wait_clk(200);
          /*verilator unroll_disable*/
          for (int i = 0; i < 10; i++) begin
            logic [1:0] resp;
            bit received;
            axi_receive_b(4'(3 * i + k), resp, received);
            if (!received || resp !== (i % 3 == 2 ? SLVERR : OKAY))
              fail($sformatf("write response %0d of 10 held back by bready: received %0d bresp %b", i, received, resp));
          end
        end
      join
    end
    for (int s = 0; s < stage_count; s++)
      check_rows(s, 150, 20, "bursts whose responses were held back");

    /*verilator unroll_disable*/
    for (int k = 0; k < 3; k++) begin
      read_gap_pct = k == 0 ? 0 : k == 1 ? 40 : 85;
      fork
        begin
          bit accepted;
          axi_send_ar(4'(5 + k), row_addr(k, 16 * k), 40, 3'd4, INCR, accepted);
        end
        begin
          int received;
          wait_clk(60);
          axi_receive_r(4'(5 + k), 40, received);
          if (received != 40)
            fail($sformatf("read burst held back by rready: %0d of 40 beats", received));
        end
      join
      check_read_beats(k, 16 * k, 40, "read burst held back by rready");
    end
    write_gap_pct = saved_write_gap;
    read_gap_pct = saved_read_gap;
  endtask

  // command files of the reference model, with directed nests after them
  task automatic run_ops();
    watchdog_ns = 300000.0;
    player_gap_pct = 25;
    play({CASES, "/ops.txt"});
    special_operations();
  endtask

  task automatic run_review();
    string cases;
    string names[$];
    watchdog_ns = 400000.0;
    if (!$value$plusargs("cases=%s", cases))
      cases = {CASES, "/review.txt,", CASES, "/shadows.txt"};
    names.delete();
    begin
      string name = "";
      for (int i = 0; i < cases.len(); i++)
        if (cases[i] == ",") begin
          names.push_back(name);
          name = "";
        end
        else
          name = {name, string'(cases[i])};
      names.push_back(name);
    end
    foreach (names[i]) begin
      if (i > 0) begin
        axi_abort = 0;
        apply_reset();
      end
      play(names[i]);
    end
    delayed_nests();
  endtask
  // illegal and partial requests
  bit illegal_write_request = 0;
  string illegal_write_what;
  logic [14:0] illegal_write_addr;
  int illegal_write_beats;
  logic [2:0] illegal_write_size;
  logic [1:0] illegal_write_burst;

  always begin
    wait (illegal_write_request);
    illegal_write_body(illegal_write_what, illegal_write_addr, illegal_write_beats, illegal_write_size, illegal_write_burst);
    illegal_write_request = 0;
  end

  task automatic illegal_write(input string what, input logic [14:0] addr, input int beats, input logic [2:0] size, input logic [1:0] burst);
    if (illegal_write_request)
      fail("bench: overlapping illegal_write requests");
    illegal_write_what = what;
    illegal_write_addr = addr;
    illegal_write_beats = beats;
    illegal_write_size = size;
    illegal_write_burst = burst;
    illegal_write_request = 1;
    wait (!illegal_write_request);
  endtask

  task automatic illegal_write_body(input string what, input logic [14:0] addr, input int beats,
                               input logic [2:0] size, input logic [1:0] burst);
    logic [1:0] resp;
    bit completed;
    for (int i = 0; i < beats; i++) begin
      write_beats[i] = random_row();
      write_strobes[i] = 16'hffff;
      write_early_last[i] = 0;
    end
    axi_write(4'($urandom), addr, beats, size, burst, resp, completed);
    if (!completed)
      fail($sformatf("%s write burst at %h: not every beat accepted, or no response", what, addr));
    else if (resp !== SLVERR)
      fail($sformatf("%s write burst at %h: bresp %b, expected SLVERR", what, addr, resp));
  endtask

  bit illegal_read_request = 0;
  string illegal_read_what;
  logic [14:0] illegal_read_addr;
  int illegal_read_beats;
  logic [2:0] illegal_read_size;
  logic [1:0] illegal_read_burst;

  always begin
    wait (illegal_read_request);
    illegal_read_body(illegal_read_what, illegal_read_addr, illegal_read_beats, illegal_read_size, illegal_read_burst);
    illegal_read_request = 0;
  end

  task automatic illegal_read(input string what, input logic [14:0] addr, input int beats, input logic [2:0] size, input logic [1:0] burst);
    if (illegal_read_request)
      fail("bench: overlapping illegal_read requests");
    illegal_read_what = what;
    illegal_read_addr = addr;
    illegal_read_beats = beats;
    illegal_read_size = size;
    illegal_read_burst = burst;
    illegal_read_request = 1;
    wait (!illegal_read_request);
  endtask

  task automatic illegal_read_body(input string what, input logic [14:0] addr, input int beats,
                              input logic [2:0] size, input logic [1:0] burst);
    bit completed;
    axi_read(4'($urandom), addr, beats, size, burst, completed);
    if (!completed)
      fail($sformatf("%s read burst at %h: %0d beats not returned", what, addr, beats));
    else
      for (int i = 0; i < beats; i++)
        if (read_beats[i] !== 128'h0 || read_resps[i] !== SLVERR || read_lasts[i] !== (i == beats - 1))
          fail($sformatf("%s read burst at %h beat %0d: data %h rresp %b rlast %b, expected zero, SLVERR, rlast %0d",
                         what, addr, i, read_beats[i], read_resps[i], read_lasts[i], i == beats - 1));
  endtask

  task automatic run_axi_errors();
    logic [15:0] strobes [0:5];
    logic [1:0] resp;
    bit completed;
    watchdog_ns = 80000.0;
    fill_all_memories();
    write_gap_pct = 20;
    read_gap_pct = 20;

    // illegal write bursts write nothing
    illegal_write("FIXED", row_addr(1, 10), 4, 3'd4, FIXED);
    illegal_write("single-beat FIXED", row_addr(2, 5), 1, 3'd4, FIXED);
    illegal_write("WRAP", row_addr(1, 20), 4, 3'd4, WRAP);
    illegal_write("16-beat WRAP", row_addr(2, 32), 16, 3'd4, WRAP);
    illegal_write("8-byte", row_addr(1, 30), 4, 3'd3, INCR);
    illegal_write("4-byte", row_addr(1, 34), 4, 3'd2, INCR);
    illegal_write("1-byte", row_addr(1, 38), 2, 3'd0, INCR);
    illegal_write("unaligned", row_addr(1, 40) + 15'd4, 4, 3'd4, INCR);
    illegal_write("unaligned", row_addr(1, 50) + 15'd8, 4, 3'd4, INCR);
    illegal_write("unaligned", row_addr(3, 60) + 15'd1, 1, 3'd4, INCR);
    for (int s = stage_count; s < 8; s++)
      illegal_write($sformatf("stage %0d", s), row_addr(s, 70 + s), 4, 3'd4, INCR);
    check_all_memories("after illegal write bursts");

    // partial strobes: good beats are written, the others are not
    strobes = '{16'hffff, 16'hfffe, 16'hffff, 16'h0000, 16'h7fff, 16'hffff};
    for (int i = 0; i < 6; i++) begin
      write_beats[i] = random_row();
      write_strobes[i] = strobes[i];
      write_early_last[i] = 0;
    end
    axi_write(4'ha, row_addr(2, 100), 6, 3'd4, INCR, resp, completed);
    if (!completed || resp !== SLVERR)
      fail($sformatf("burst with partial strobes: completed %0d bresp %b, expected SLVERR", completed, resp));
    for (int i = 0; i < 6; i++)
      if (strobes[i] == 16'hffff)
        memory_model[2][100 + i] = write_beats[i];
    write_beats[0] = random_row();
    write_strobes[0] = 16'hfeff;
    axi_write(4'hb, row_addr(4, 200), 1, 3'd4, INCR, resp, completed);
    if (!completed || resp !== SLVERR)
      fail($sformatf("single beat with a clear strobe: completed %0d bresp %b, expected SLVERR", completed, resp));
    check_rows(2, 96, 16, "burst with partial strobes");
    check_rows(4, 200, 1, "single beat with a clear strobe");

    // wlast before the last beat is ignored
    for (int i = 0; i < 4; i++) begin
      write_beats[i] = random_row();
      write_strobes[i] = 16'hffff;
      write_early_last[i] = i == 1;
    end
    axi_write(4'hc, row_addr(stage_count - 1, 9), 4, 3'd4, INCR, resp, completed);
    write_early_last[1] = 0;
    if (!completed || resp !== OKAY)
      fail($sformatf("burst with an early wlast: completed %0d bresp %b, expected OKAY", completed, resp));
    for (int i = 0; i < 4; i++)
      memory_model[stage_count - 1][9 + i] = write_beats[i];
    check_rows(stage_count - 1, 8, 6, "burst with an early wlast");

    // illegal read bursts return zero with SLVERR
    illegal_read("FIXED", row_addr(1, 10), 4, 3'd4, FIXED);
    illegal_read("WRAP", row_addr(1, 20), 4, 3'd4, WRAP);
    illegal_read("8-byte", row_addr(1, 30), 3, 3'd3, INCR);
    illegal_read("1-byte", row_addr(1, 30), 1, 3'd0, INCR);
    illegal_read("unaligned", row_addr(1, 40) + 15'd4, 4, 3'd4, INCR);
    for (int s = stage_count; s < 8; s++)
      illegal_read($sformatf("stage %0d", s), row_addr(s, 3), 5, 3'd4, INCR);
    check_all_memories("after illegal read bursts");

    responses_held_back();
  endtask

  // an idle stage's datapath clock is gated, so its result word and memory read word
  // clear on rst_n only if the gate is held open through the reset
  task automatic idle_stage_reset();
    logic [31:0] held_result [0:7];
    int codes [$];
    longint rises;
    realtime fell_at;

    // every stage leaves lane + IMM of row 200 in its result word and row 200 in its memory read word
    for (int s = 0; s < stage_count; s++) begin
      for (int t = 0; t < THREADS; t++)
        write_beats[0][32 * t +: 32] = ($urandom & 32'h7fff_ffff) | 32'h1;
      for (int i = 1; i < 8; i++)
        write_beats[i] = '0;
      write_rows(s, 200, 8);
      stage_config[s] = '0;
      stage_config[s].rbase = 8'd200;
      stage_config[s].wbase = 8'd201;
      stage_config[s].wb_target = 1'b1;
      for (int t = 0; t < THREADS; t++) begin
        stage_config[s].opcfg[t] = opcfg(1, 1, 14, 15, 1, 1, 1, 1);
        stage_config[s].imm[t] = ($urandom & 32'h7fff_ffff) | 32'h1;
        memory_model[s][201][32 * t +: 32] = memory_model[s][200][32 * t +: 32] + stage_config[s].imm[t];
      end
      held_result[s] = memory_model[s][201][127:96];
    end
    stage_enable_config = 8'((1 << stage_count) - 1);
    write_all_config();
    rises = done_rise_count;
    apb_write(REG_START, 32'h1);
    wait_nests(rises, 1, 2000, "nest leaving nonzero words in every stage");
    for (int s = 0; s < stage_count; s++)
      check_rows(s, 201, 1, "nest leaving nonzero words in every stage");

    // stage 0 alone sees the held words of two idle stages
    apb_write(REG_STAGE_ENABLE, 32'h1);
    apb_write(stage_reg(0, 'h08), 32'd207);
    apb_write(stage_reg(0, 'h0c), {15'h0, 1'b1, 8'h0, 8'd202});
    apb_write(stage_reg(0, 'h10), opcfg(10, 2, 15, 15, 1, 1, 1, 1));
    apb_write(stage_reg(0, 'h20), opcfg(10, 3, 15, 15, 1, 1, 1, 1));
    apb_write(stage_reg(0, 'h30), opcfg(10, 2 * stage_count - 2, 15, 15, 1, 1, 1, 1));
    apb_write(stage_reg(0, 'h40), opcfg(10, 2 * stage_count - 1, 15, 15, 1, 1, 1, 1));
    rises = done_rise_count;
    apb_write(REG_START, 32'h1);
    wait_nests(rises, 1, 2000, "stage 0 copying idle stages before rst_n");
    memory_model[0][202] = {memory_model[1][200][127:96], held_result[1],
                            memory_model[stage_count - 1][200][63:32], held_result[stage_count - 1]};
    check_rows(0, 202, 1, "stage 0 copying idle stages before rst_n");

    // same nest again, so that stage 0 holds nonzero words too
    write_stage_config(0);
    apb_write(REG_STAGE_ENABLE, {24'h0, stage_enable_config});
    rises = done_rise_count;
    apb_write(REG_START, 32'h1);
    wait_nests(rises, 1, 2000, "second nest leaving nonzero words in every stage");
    wait_clk(20);
    if (done !== 1'b1)
      fail("array not idle before the rst_n pulse");

    pulse_rst_n(0.27, 6, fell_at);
    wait_pclk(12);

    // each stage alone: its own result first, then the words of every other stage, all 0;
    // the enabled stage reads the zero row 207, so that it holds only zeros for the later copies
    for (int k = 1; k < stage_count; k++) begin
      codes.push_back(2 * k);
      codes.push_back(2 * k + 1);
    end
    /*verilator unroll_disable*/
    for (int d = 0; d < stage_count; d++) begin
      apb_write(REG_STAGE_ENABLE, 32'(1 << d));
      apb_write(stage_reg(d, 'h08), 32'd207);
      /*verilator unroll_disable*/
      for (int m = 0; m <= codes.size(); m++) begin
        apb_write(stage_reg(d, 'h0c), {15'h0, 1'b1, 8'h0, 8'(208 + m)});
        for (int t = 0; t < THREADS; t++)
          apb_write(stage_reg(d, 'h10 + 'h10 * t),
                    m == 0 ? opcfg(1, 15, 15, 15, 2, 2, 2, 1) : opcfg(10, codes[(m - 1 + t) % codes.size()], 15, 15, 1, 1, 1, 1));
        rises = done_rise_count;
        apb_write(REG_START, 32'h1);
        wait_nests(rises, 1, 2000, $sformatf("stage %0d nest %0d after rst_n", d, m));
      end
      for (int m = 0; m <= codes.size(); m++)
        memory_known[d][208 + m] = 0;
      check_rows(d, 208, codes.size() + 1, "rows copied after rst_n");
      /*verilator unroll_disable*/
      for (int m = 0; m <= codes.size(); m++) begin
        for (int t = 0; t < THREADS; t++) begin
          int code;
          logic [31:0] word;
          string source;
          word = read_beats[m][32 * t +: 32];
          if (m == 0 && word !== 32'h0)
            fail($sformatf("stage %0d thread %0d: own result in iteration 0 after rst_n gave %h, expected 0", d, t, word));
          else if (m > 0 && word !== 32'h0) begin
            code = codes[(m - 1 + t) % codes.size()];
            source = code % 2 == 0 ? "result word" : "memory read word";
            fail($sformatf("stage %0d thread %0d: %s of idle stage %0d (code %0d) after rst_n is %h, expected 0",
                           d, t, source, (d - code / 2 + stage_count) % stage_count, code, word));
          end
        end
        memory_model[d][208 + m] = '0;
        memory_known[d][208 + m] = 1;
      end
    end
  endtask

  // orders of two resets close together
  localparam int PRESETN_THEN_RST_N = 0;
  localparam int RST_N_THEN_PRESETN = 1;
  localparam int RST_N_TWICE = 2;

  // resets of the clk domain
  task automatic run_reset_clk();
    logic [127:0] old_rows [0:63];
    logic [127:0] new_rows [0:63];
    longint handshakes_before;
    int accepted;
    int strange;
    realtime release_time;
    realtime start_time;
    realtime reset_time;
    realtime fell_at;
    bit normal_seen;
    bit written [0:11];
    longint rises;
    int issued;
    watchdog_ns = 300000.0;

    // bursts cut by rst_n between edges; the master keeps its valids up for three edges
    load_random_rows(0, 0, 64);
    load_random_rows(1, 0, 64);
    for (int i = 0; i < 64; i++) begin
      old_rows[i] = memory_model[1][i];
      new_rows[i] = random_row();
      write_beats[i] = new_rows[i];
      write_strobes[i] = 16'hffff;
      write_early_last[i] = 0;
    end
    handshakes_before = write_handshakes;
    fork
      begin
        logic [1:0] resp;
        bit completed;
        axi_write(4'h1, row_addr(1, 0), 64, 3'd4, INCR, resp, completed);
        if (completed)
          fail("write burst cut by rst_n completed");
      end
      begin
        bit completed;
        axi_read(4'h2, row_addr(0, 0), 64, 3'd4, INCR, completed);
        if (completed)
          fail("read burst cut by rst_n completed");
      end
      begin
        wait_clk(24);
        #0.23;
        rst_n = 1'b0;
        repeat (3) @(posedge clk);
        #(CLK_SKEW);
        axi_abort = 1;
      end
    join
    accepted = int'(write_handshakes - handshakes_before);
    $display("rst_n fell after %0d of 64 write beats", accepted);
    axi_abort = 0;
    wait_clk(6);
    #0.31;
    rst_n = 1'b1;
    #0.05;

    // requests in the first cycle after the release wait for the synchronizer
    for (int i = 0; i < 4; i++)
      write_beats[i] = random_row();
    fork
      write_rows(1, 100, 4);
      check_rows(0, 0, 4, "read presented in the first cycle after rst_n rose");
      begin
        for (int e = 1; e <= 2; e++) begin
          @(posedge clk);
          if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0)
            fail($sformatf("AXI ready high at edge %0d after rst_n rose", e));
        end
      end
    join
    check_rows(1, 100, 4, "write presented in the first cycle after rst_n rose");

    // memory after the cut: rows beyond the accepted beats are old, at most one row is neither
    if (accepted < 1 || accepted >= 64)
      fail($sformatf("rst_n did not fall inside the write burst (%0d beats accepted)", accepted));
    for (int i = 0; i < 64; i++)
      memory_known[1][i] = 0;
    check_rows(1, 0, 64, "stage 1 after the cut burst");
    strange = 0;
    /*verilator unroll_disable*/
    for (int i = 0; i < 64; i++) begin
      if (i >= accepted && read_beats[i] !== old_rows[i])
        fail($sformatf("stage 1 row %0d, beyond the %0d beats accepted before rst_n, changed to %h", i, accepted, read_beats[i]));
      else if (read_beats[i] !== old_rows[i] && read_beats[i] !== new_rows[i])
        strange++;
      memory_model[1][i] = read_beats[i];
      memory_known[1][i] = 1;
    end
    if (strange > 1)
      fail($sformatf("%0d rows of the cut burst hold neither the old nor the new data", strange));
    check_rows(0, 0, 64, "stage 0 after rst_n");

    // rst_n while a write response and read data wait for their ready
    for (int i = 0; i < 4; i++)
      write_beats[i] = random_row();
    fork
      begin
        bit accepted;
        axi_send_aw(4'h7, row_addr(2, 0), 4, 3'd4, INCR, accepted);
      end
      begin
        int sent;
        axi_send_w(4, sent);
      end
      begin
        bit accepted;
        axi_send_ar(4'h8, row_addr(0, 0), 4, 3'd4, INCR, accepted);
      end
    join
    wait_clk(30);
    if (axi_bvalid !== 1'b1 || axi_rvalid !== 1'b1)
      fail("no write response or read data waiting after 30 cycles");
    pulse_rst_n(0.21, 4, fell_at);
    axi_bready = 1'b1;
    axi_rready = 1'b1;
    for (int i = 0; i < 40; i++) begin
      @(posedge clk);
      if (axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0)
        fail("write response or read data from before rst_n returned after it");
    end
    #(CLK_SKEW);
    axi_bready = 1'b0;
    axi_rready = 1'b0;
    wait_pclk(12);
    memory_known[2][0] = 0;
    memory_known[2][1] = 0;
    memory_known[2][2] = 0;
    memory_known[2][3] = 0;

    // rst_n during an APB write, held long
    apb_write(REG_IRQ_ENABLE, 32'h3);
    apb_write(stage_reg(0, 'h14), 32'h1234_5678);
    fork
      begin
        logic [31:0] data;
        logic error;
        bit completed;
        apb_access(1, stage_reg(0, 'h44), 32'hcafe_f00d, data, error, completed);
        if (!completed)
          fail("APB write in flight when rst_n fell did not complete");
      end
      begin
        wait (apb_penable === 1'b1);
        #3.3;
        rst_n = 1'b0;
      end
    join

    // the pclk side answers at once with pslverr
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++) begin
      logic [31:0] data;
      logic error;
      bit completed;
      logic [11:0] addr;
      addr = i == 0 ? REG_IRQ_ENABLE : i == 1 ? REG_STATUS : i == 2 ? REG_START : stage_reg(1, 'h44);
      apb_access(i != 1, addr, i == 0 ? 32'h3 : i == 2 ? 32'h1 : 32'h7777_0000, data, error, completed);
      if (!completed || error !== 1'b1 || apb_wait_states != 0)
        fail($sformatf("APB access to %h while rst_n is low: completed %0d pslverr %b after %0d wait states, expected pslverr without wait states",
                       addr, completed, error, apb_wait_states));
    end
    if (done !== 1'b0 || irq !== 1'b0)
      fail("done or irq high while rst_n is low");
    wait_clk(3);
    #0.37;
    rst_n = 1'b1;
    release_time = $realtime;

    // accesses from the first pclk cycle after the release: pslverr without effect, then normal
    normal_seen = 0;
    /*verilator unroll_disable*/
    for (int i = 0; i < 12; i++) begin
      logic [31:0] data;
      logic error;
      bit completed;
      apb_access(1, stage_reg(i % stage_count, 'h14 + 'h10 * (i / stage_count)), 32'h5a00_0000 + i, data, error, completed);
      written[i] = completed && error === 1'b0;
      if (!completed)
        fail($sformatf("APB access %0d after the rst_n release did not complete", i));
      else if (error !== 1'b0) begin
        if (normal_seen)
          fail($sformatf("APB access %0d after the rst_n release ended with pslverr after a normal one", i));
        if (apb_setup_time - release_time > 80.0)
          fail($sformatf("APB access %0d, %0.1f ns after the rst_n release, still ended with pslverr", i, apb_setup_time - release_time));
        if (apb_wait_states != 0)
          fail($sformatf("APB access %0d after the rst_n release ended with pslverr after %0d wait states, expected none", i, apb_wait_states));
      end
      else
        normal_seen = 1;
    end
    /*verilator unroll_disable*/
    for (int i = 0; i < 12; i++)
      apb_check(stage_reg(i % stage_count, 'h14 + 'h10 * (i / stage_count)), written[i] ? 32'h5a00_0000 + i : 32'h0);
    apb_check(stage_reg(0, 'h44), 32'h0);
    apb_check(stage_reg(1, 'h44), 32'h0);
    apb_check(REG_IRQ_ENABLE, 32'h0);
    apb_check(REG_STATUS, 32'h0);
    apb_check(REG_IRQ, 32'h0);
    if (done !== 1'b0 || irq !== 1'b0)
      fail("done or irq high after rst_n with no nest run");

    // rst_n during a running nest
    for (int s = 0; s < stage_count; s++)
      load_random_rows(s, 0, 128);
    copy_nest(64, 0, 64);
    write_all_config();
    apb_write(REG_START, 32'h1);
    start_time = apb_setup_time;
    wait_clk(60);
    pulse_rst_n(0.27, 5, reset_time);
    wait_pclk(12);
    rises = done_rise_count;
    apb_check(REG_STATUS, 32'h0);
    apb_check(REG_IRQ, 32'h0);
    wait_clk(400);
    if (done_rise_count != rises || done !== 1'b0 || irq !== 1'b0)
      fail("the nest went on after rst_n");
    issued = int'((reset_time - start_time) / (4.0 * clk_period)) + 2;
    for (int s = 0; s < stage_count; s++) begin
      for (int i = 0; i < 64; i++)
        memory_known[s][64 + i] = 0;
      check_rows(s, 64, 64, "write-back rows after rst_n in a nest");
      strange = 0;
      /*verilator unroll_disable*/
      for (int j = 0; j < 64; j++) begin
        logic [127:0] expected;
        for (int t = 0; t < THREADS; t++)
          expected[32 * t +: 32] = memory_model[s][j][32 * t +: 32] + stage_config[s].imm[t];
        if (j > issued && read_beats[j] !== memory_model[s][64 + j])
          fail($sformatf("stage %0d row %0d written by iteration %0d, after rst_n stopped the nest", s, 64 + j, j));
        else if (read_beats[j] !== memory_model[s][64 + j] && read_beats[j] !== expected)
          strange++;
        memory_model[s][64 + j] = read_beats[j];
        memory_known[s][64 + j] = 1;
      end
      if (strange > 1)
        fail($sformatf("stage %0d: %0d write-back rows hold neither the old value nor a result", s, strange));
    end
    for (int s = 0; s < stage_count; s++)
      check_rows(s, 0, 64, "rows read by the nest cut by rst_n");

    // short rst_n pulses while a START write is in flight
    /*verilator unroll_disable*/
    for (int k = 0; k < 10; k++) begin
      fork
        begin
          logic [31:0] data;
          logic error;
          bit completed;
          apb_access(1, REG_START, 32'h1, data, error, completed);
          if (!completed)
            fail("START write across a short rst_n pulse did not complete");
        end
        begin
          wait (apb_psel === 1'b1);
          #(1.3 + 4.1 * k);
          rst_n = 1'b0;
          #(2.0 * clk_period);
          rst_n = 1'b1;
          repeat (4) @(posedge clk);
          rises = done_rise_count;
        end
      join
      wait_pclk(12);
      apb_check(REG_STATUS, 32'h0);
      wait_clk(100);
      if (done_rise_count != rises || done !== 1'b0)
        fail($sformatf("START write with a rst_n pulse %0.1f ns into it started the array after the pulse", 1.3 + 4.1 * k));
      apb_check(REG_STATUS, 32'h0);
    end

    idle_stage_reset();

    // rst_n at every point of APB accesses and inside AXI bursts, in pairs and swept across whole
    // accesses, then a nest on a new configuration
    resets_in_apb_accesses(1);
    resets_in_bursts(1);
    reset_pairs(RST_N_TWICE);
    rst_n_across_accesses();
    run_after_resets("nest after the rst_n cases", 1);
  endtask

  // resets of the pclk domain
  always @(posedge presetn)
    if ($realtime > 1.0)
      for (int e = 1; e <= 2; e++) begin
        @(posedge pclk);
        if (apb_pready !== 1'b0)
          fail($sformatf("apb_pready high at pclk edge %0d after presetn rose", e));
      end

  task automatic run_reset_pclk();
    logic [31:0] status;
    int nests;
    longint rises;
    watchdog_ns = 300000.0;
    apb_write(REG_IRQ_ENABLE, 32'h1);

    // a long presetn across AXI traffic and a running nest
    for (int s = 0; s < stage_count; s++)
      load_random_rows(s, 0, 128);
    copy_nest(64, 0, 64);
    write_all_config();
    apb_write(REG_START, 32'h1);
    for (int i = 0; i < 64; i++)
      write_beats[i] = random_row();
    fork
      write_rows(0, 128, 64);
      check_rows(1, 0, 64, "read across presetn");
      begin
        wait_clk(30);
        #0.41;
        presetn = 1'b0;
        wait_pclk(4);
        #1.9;
        presetn = 1'b1;
        apb_check(stage_reg(0, 'h14), stage_config[0].imm[0]);
      end
    join
    wait_done(2000, "nest across presetn");
    predict_nest();
    check_all_memories("after the nest across presetn");
    apb_check(REG_STATUS, 32'h0000_0104, 32'h0000_ff07);
    apb_check(REG_IRQ, 32'h1);
    apb_check(REG_IRQ_ENABLE, 32'h1);
    if (irq !== 1'b1)
      fail("irq low after a nest run across presetn");
    apb_write(REG_IRQ, 32'h3);

    // presetn while a START write is in flight: long, then shorter than a clk period
    apb_write(REG_STAGE_ENABLE, 32'h0);
    /*verilator unroll_disable*/
    for (int k = 0; k < 17; k++) begin
      real offset;
      offset = 0.9 + 3.7 * (k % 8);
      apb_read(REG_STATUS, status);
      nests = int'(status[15:8]);
      fork
        begin
          logic [31:0] data;
          logic error;
          bit completed;
          apb_access(1, REG_START, 32'h1, data, error, completed);
        end
        begin
          wait (apb_psel === 1'b1);
          if (k == 16) begin
            wait (apb_pready === 1'b1);
            #0.7;
          end
          else
            #(offset);
          presetn = 1'b0;
          if (k >= 8) begin
            apb_abort = 1;
            #0.8;
            presetn = 1'b1;
          end
          else begin
            repeat (2) @(posedge pclk);
            #(PCLK_SKEW);
            apb_abort = 1;
            #2.3;
            presetn = 1'b1;
          end
        end
      join
      apb_abort = 0;
      apb_read(REG_STATUS, status);
      $display("presetn %s %s into a START write: %0d nests", k >= 8 ? "pulse of 0.8 ns" : "held 2 pclk cycles",
               k == 16 ? "0.7 ns after apb_pready rose" : $sformatf("%0.1f ns", offset), (int'(status[15:8]) - nests) & 255);
      if (((int'(status[15:8]) - nests) & 255) > 1)
        fail($sformatf("START write across a presetn pulse %0.1f ns into it ran %0d nests", offset, (int'(status[15:8]) - nests) & 255));
      nests = int'(status[15:8]);
      rises = done_rise_count;
      wait_clk(150);
      apb_read(REG_STATUS, status);
      if (int'(status[15:8]) != nests || done_rise_count != rises)
        fail($sformatf("a nest started after a presetn pulse %0.1f ns into a START write", offset));
    end

    // presetn with no access in flight invents none
    apb_write(REG_START, 32'h1);
    apb_read(REG_STATUS, status);
    nests = int'(status[15:8]);
    rises = done_rise_count;
    wait_pclk(1);
    #2.2;
    presetn = 1'b0;
    #0.8;
    presetn = 1'b1;
    wait_pclk(3);
    #3.1;
    presetn = 1'b0;
    wait_pclk(3);
    presetn = 1'b1;
    wait_clk(150);
    apb_read(REG_STATUS, status);
    if (int'(status[15:8]) != nests || done_rise_count != rises)
      fail("a nest started after presetn pulses with no APB access in flight");
    apb_check(stage_reg(0, 'h14), stage_config[0].imm[0]);
    apb_check(REG_IRQ_ENABLE, 32'h1);

    // presetn and rst_n close together, in both orders
    reset_pairs(PRESETN_THEN_RST_N);
    reset_pairs(RST_N_THEN_PRESETN);

    // presetn at every point of APB accesses and inside AXI bursts, then a nest on the
    // configuration written across them
    copy_nest(8, 0, 160);
    write_all_config();
    resets_in_apb_accesses(0);
    resets_in_bursts(0);
    run_after_resets("nest after the presetn cases", 0);
  endtask

  // resets placed in APB accesses: in the setup cycle, in each access cycle with apb_pready low,
  // in the cycle where apb_pready is high, and in the cycles after, while the bridge returns to idle
  localparam int APB_SETUP = 0;
  localparam int APB_WAITING = 1;
  localparam int APB_READY = 2;
  localparam int APB_AFTER = 3;

  int point_phase[$];
  int point_cycle[$];
  real point_offset[$];

  function automatic void add_apb_point(input int phase, input int cycle, input real offset);
    point_phase.push_back(phase);
    point_cycle.push_back(cycle);
    point_offset.push_back(offset);
  endfunction

  // the wait states of a plain access set the points of the access phase
  task automatic list_apb_points();
    logic [31:0] data;
    int waits;
    apb_read(REG_STATUS, data);
    waits = apb_wait_states;
    if (waits < 1)
      fail($sformatf("APB access with %0d wait states, expected the bridge to take some", waits));
    point_phase = {};
    point_cycle = {};
    point_offset = {};
    add_apb_point(APB_SETUP, 0, 1.0);
    add_apb_point(APB_SETUP, 0, 8.5);
    for (int c = 0; c < waits; c++) begin
      add_apb_point(APB_WAITING, c, 1.0);
      add_apb_point(APB_WAITING, c, 6.0);
    end
    add_apb_point(APB_READY, 0, 0.7);
    add_apb_point(APB_READY, 0, 6.0);
    for (int c = 0; c < 3; c++)
      add_apb_point(APB_AFTER, c, 1.0);
  endtask

  // called at the start of an access, returns at point p of it
  task automatic wait_apb_point(input int p);
    wait (apb_psel === 1'b1);
    case (point_phase[p])
      APB_WAITING: begin
        wait (apb_penable === 1'b1);
        #(10.0 * point_cycle[p]);
      end
      APB_READY:
        wait (apb_pready === 1'b1);
      APB_AFTER: begin
        wait (apb_psel === 1'b0);
        #(10.0 * point_cycle[p]);
      end
      default: ;
    endcase
    #(point_offset[p]);
  endtask

  function automatic string apb_state();
    if (apb_psel !== 1'b1)
      return "no access";
    if (apb_penable !== 1'b1)
      return "setup";
    return apb_pready === 1'b1 ? "access, pready high" : "access, pready low";
  endfunction

  function automatic logic [11:0] imm_reg(input int stage, input int thread);
    return stage_reg(stage, 'h14 + 'h10 * thread);
  endfunction

  // every register of a stage, and STAGE_ENABLE, against the bench's configuration
  task automatic check_stage_registers(input int stage, input string what);
    stage_config_t c;
    logic [31:0] data;
    c = stage_config[stage];
    apb_read(stage_reg(stage, 'h00), data);
    if (data !== {16'h0, c.loop1_last, c.loop0_last})
      fail($sformatf("%s: stage %0d LOOP %h, expected %h", what, stage, data, {16'h0, c.loop1_last, c.loop0_last}));
    apb_read(stage_reg(stage, 'h04), data);
    if (data !== {24'h0, c.delay})
      fail($sformatf("%s: stage %0d DELAY %h, expected %h", what, stage, data, {24'h0, c.delay}));
    apb_read(stage_reg(stage, 'h08), data);
    if (data !== {8'h0, c.rstride1, c.rstride0, c.rbase})
      fail($sformatf("%s: stage %0d RADDR %h, expected %h", what, stage, data, {8'h0, c.rstride1, c.rstride0, c.rbase}));
    apb_read(stage_reg(stage, 'h0c), data);
    if (data !== {15'h0, c.wb_target, c.wstride1, c.wbase})
      fail($sformatf("%s: stage %0d WADDR %h, expected %h", what, stage, data, {15'h0, c.wb_target, c.wstride1, c.wbase}));
    for (int t = 0; t < THREADS; t++) begin
      apb_read(stage_reg(stage, 'h10 + 'h10 * t), data);
      if (data !== c.opcfg[t])
        fail($sformatf("%s: stage %0d OPCFG%0d %h, expected %h", what, stage, t, data, c.opcfg[t]));
      apb_read(imm_reg(stage, t), data);
      if (data !== c.imm[t])
        fail($sformatf("%s: stage %0d IMM%0d %h, expected %h", what, stage, t, data, c.imm[t]));
    end
    apb_read(REG_STAGE_ENABLE, data);
    if (data !== {24'h0, stage_enable_config})
      fail($sformatf("%s: STAGE_ENABLE %h, expected %h", what, data, {24'h0, stage_enable_config}));
  endtask

  // presetn at point p of a write or a read of one IMM register: a write takes effect or not, a
  // completed one has, and no access is replayed or invented after the reset. The access before
  // is to another register, and the first one after, in the first pclk cycle after the release,
  // is a read of a third, so that a stale address, data or direction shows.
  task automatic presetn_in_access(input bit write, input int stage, input int thread, input int p, input bit short_pulse);
    logic [11:0] addr;
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] data;
    int other;
    bit completed;
    string what;
    other = (stage + 1) % stage_count;
    addr = imm_reg(stage, thread);
    old_value = stage_config[stage].imm[thread];
    value = $urandom;
    if (value == old_value)
      value = ~value;
    stage_config[other].imm[(thread + 1) % THREADS] = $urandom;
    apb_write(imm_reg(other, (thread + 1) % THREADS), stage_config[other].imm[(thread + 1) % THREADS]);
    what = "";
    fork
      begin
        logic error;
        apb_access(write, addr, value, data, error, completed);
        if (completed && error !== 1'b0)
          fail($sformatf("APB access to %h across presetn ended with pslverr", addr));
        if (completed && !write && data !== old_value)
          fail($sformatf("APB read of %h completed across presetn with %h, expected %h", addr, data, old_value));
      end
      begin
        wait_apb_point(p);
        what = $sformatf("presetn %s in an APB %s of stage %0d IMM%0d (%s, %0.1f ns after setup)",
                         short_pulse ? "pulse of 0.8 ns" : "low for a pclk cycle", write ? "write" : "read",
                         stage, thread, apb_state(), $realtime - apb_setup_time);
        presetn = 1'b0;
        if (short_pulse) begin
          apb_abort = 1;
          #0.8;
          presetn = 1'b1;
        end
        else begin
          @(posedge pclk);
          #(PCLK_SKEW);
          apb_abort = 1;
          @(posedge pclk);
          #(PCLK_SKEW + 1.8);
          presetn = 1'b1;
        end
      end
    join
    apb_abort = 0;
    if (completed && write)
      stage_config[stage].imm[thread] = value;

    apb_read(imm_reg(other, thread), data);
    if (data !== stage_config[other].imm[thread])
      fail($sformatf("%s: first read after it gave %h, expected %h", what, data, stage_config[other].imm[thread]));
    apb_read(addr, data);
    if (data !== stage_config[stage].imm[thread] && !(write && !completed && data === value))
      fail($sformatf("%s: the register holds %h, expected %h%s", what, data, stage_config[stage].imm[thread],
                     write && !completed ? $sformatf(" or %h", value) : ""));
    $display("%s: %s", what, !write ? "unchanged" : data === value ? "written" : "not written");
    stage_config[stage].imm[thread] = data;
    check_stage_registers(stage, what);
    apb_check(imm_reg(other, (thread + 1) % THREADS), stage_config[other].imm[(thread + 1) % THREADS]);
  endtask

  // rst_n at point p of a write or a read of one IMM register, low for a few pclk cycles or for two
  // clk periods only: the access completes, a read without pslverr with the value before the reset,
  // every register is at its reset value afterwards, so a write done again after the release shows,
  // and the first access after the release, in its first pclk cycle, ends with pslverr and no effect,
  // or normally. A pulse shorter than a pclk period reaches the pclk half two pclk edges late, so that
  // access may already wait when it is refused.
  task automatic rst_n_in_access(input bit write, input int stage, input int thread, input int p, input bit short_pulse);
    logic [11:0] addr;
    logic [11:0] next_addr;
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] next_value;
    logic [31:0] data;
    logic error;
    bit completed;
    int other;
    string what;
    other = (stage + 1) % stage_count;
    addr = imm_reg(stage, thread);
    next_addr = imm_reg(other, thread);
    old_value = $urandom | 32'h1;
    value = ~old_value;
    next_value = $urandom | 32'h1;
    apb_write(addr, old_value);
    apb_write(imm_reg(other, (thread + 1) % THREADS), $urandom);
    what = "";
    fork
      begin
        logic [31:0] rdata;
        logic rerror;
        bit done_access;
        apb_access(write, addr, value, rdata, rerror, done_access);
        if (!done_access)
          fail($sformatf("APB access to %h across rst_n did not complete", addr));
        if (!write && rerror === 1'b0 && rdata !== old_value)
          fail($sformatf("APB read of %h across rst_n ended without pslverr with %h, expected %h", addr, rdata, old_value));
      end
      begin
        wait_apb_point(p);
        what = $sformatf("rst_n %s in an APB %s of stage %0d IMM%0d (%s, %0.1f ns after setup)",
                         short_pulse ? "pulse of two clk periods" : "low for four pclk cycles", write ? "write" : "read",
                         stage, thread, apb_state(), $realtime - apb_setup_time);
        rst_n = 1'b0;
        if (short_pulse)
          #(2.0 * clk_period);
        else
          wait_pclk(4);
        rst_n = 1'b1;
      end
    join
    clear_clk_side_model();

    apb_access(1, next_addr, next_value, data, error, completed);
    if (!completed)
      fail($sformatf("%s: the first access after the release did not complete", what));
    else if (error === 1'b0)
      stage_config[other].imm[thread] = next_value;
    else if (apb_wait_states != 0 && !short_pulse)
      fail($sformatf("%s: the first access after the release ended with pslverr after %0d wait states, expected none", what, apb_wait_states));
    wait_pclk(12);
    apb_read(addr, data);
    if (data !== 32'h0)
      fail($sformatf("%s: the register holds %h after the release, expected its reset value 0", what, data));
    check_stage_registers(stage, what);
    apb_check(next_addr, stage_config[other].imm[thread]);
    apb_check(imm_reg(other, (thread + 1) % THREADS), 32'h0);
    apb_check(REG_STATUS, 32'h0);
    apb_check(REG_IRQ_ENABLE, 32'h0);
    $display("%s: next access %s", what, error === 1'b0 ? "normal" : "refused");
  endtask

  // every point of an access, writes with both reset lengths and reads with one
  task automatic resets_in_apb_accesses(input bit clk_side);
    int n;
    list_apb_points();
    n = 0;
    /*verilator unroll_disable*/
    for (int p = 0; p < point_phase.size(); p++) begin
      /*verilator unroll_disable*/
      for (int k = 0; k < 3; k++) begin
        if (clk_side)
          rst_n_in_access(k < 2, n % stage_count, n % THREADS, p, k == 1 || (k == 2 && p % 2 == 1));
        else
          presetn_in_access(k < 2, n % stage_count, n % THREADS, p, k == 1 || (k == 2 && p % 2 == 1));
        n++;
      end
    end
    for (int s = 0; s < stage_count; s++)
      check_stage_registers(s, clk_side ? "after the rst_n cases" : "after the presetn cases");
  endtask

  // two resets close together, from presetn then rst_n, rst_n then presetn, or rst_n twice, with the
  // bridge idle. presetn falls and rises a fraction of a ns after a pclk edge, as from a pclk register,
  // and rst_n at any time. An access whose setup phase is at the ninth pclk edge after the later
  // release must complete normally, and so must a write and its read-back after it.
  task automatic reset_pair(input int order, input real rst_length, input real gap, input real second_length,
                            input int presetn_periods, input real presetn_fall, input real presetn_rise,
                            input real phase, input logic [31:0] info, input int index);
    realtime start;
    realtime target;
    realtime presetn_low;
    realtime presetn_high;
    realtime rst_low [0:1];
    realtime rst_high [0:1];
    logic [11:0] addr;
    logic [31:0] value;
    logic [31:0] data;
    logic error;
    bit completed;
    string what;
    int stage;
    int thread;

    @(posedge pclk);
    start = $realtime;
    rst_low[1] = 0.0;
    rst_high[1] = 0.0;
    case (order)
      PRESETN_THEN_RST_N: begin
        #(presetn_fall);
        presetn = 1'b0;
        presetn_low = $realtime;
        repeat (presetn_periods) @(posedge pclk);
        #(presetn_rise);
        presetn = 1'b1;
        presetn_high = $realtime;
        #(gap);
        rst_n = 1'b0;
        rst_low[0] = $realtime;
        #(rst_length);
        rst_n = 1'b1;
        rst_high[0] = $realtime;
      end
      RST_N_THEN_PRESETN: begin
        target = start + 10.0 * $ceil((rst_length + gap) / 10.0) + 10.0 + presetn_fall;
        #(target - rst_length - gap - $realtime);
        rst_n = 1'b0;
        rst_low[0] = $realtime;
        #(rst_length);
        rst_n = 1'b1;
        rst_high[0] = $realtime;
        #(target - $realtime);
        presetn = 1'b0;
        presetn_low = $realtime;
        repeat (presetn_periods) @(posedge pclk);
        #(presetn_rise);
        presetn = 1'b1;
        presetn_high = $realtime;
      end
      default: begin
        #(phase);
        rst_n = 1'b0;
        rst_low[0] = $realtime;
        #(rst_length);
        rst_n = 1'b1;
        rst_high[0] = $realtime;
        #(gap);
        rst_n = 1'b0;
        rst_low[1] = $realtime;
        #(second_length);
        rst_n = 1'b1;
        rst_high[1] = $realtime;
      end
    endcase
    clear_clk_side_model();

    // times from the pclk edge before the first pulse
    if (order == RST_N_TWICE)
      what = $sformatf("rst_n low %0.3f to %0.3f ns and %0.3f to %0.3f ns", rst_low[0] - start, rst_high[0] - start,
                       rst_low[1] - start, rst_high[1] - start);
    else
      what = $sformatf("presetn low %0.3f to %0.3f ns, rst_n low %0.3f to %0.3f ns", presetn_low - start,
                       presetn_high - start, rst_low[0] - start, rst_high[0] - start);
    what = $sformatf("%s after the pclk edge at %0.3f ns", what, start);

    // apb_access drives psel after the eighth edge, so the ninth takes the setup phase
    repeat (7) @(posedge pclk);
    apb_access(0, REG_INFO, 32'h0, data, error, completed);
    if (error !== 1'b0 || data !== info)
      fail($sformatf("%s: INFO read with its setup phase at the ninth pclk edge after the later release gave %h with apb_pslverr %b, expected %h",
                     what, data, error, info));
    if (index % 2 == 0)
      return;

    stage = index % stage_count;
    thread = (index / stage_count) % THREADS;
    addr = imm_reg(stage, thread);
    value = $urandom;
    apb_access(1, addr, value, data, error, completed);
    if (error !== 1'b0)
      fail($sformatf("%s: write of %h after the INFO read ended with apb_pslverr", what, addr));
    apb_access(0, addr, 32'h0, data, error, completed);
    if (error !== 1'b0 || data !== value)
      fail($sformatf("%s: read-back of %h gave %h with apb_pslverr %b, expected %h", what, addr, data, error, value));
    stage_config[stage].imm[thread] = value;
  endtask

  // gaps of 0.4 to 49.9 ns in steps of 2.75 ns, rst_n pulses of 1.1 to 39.8 ns, and presetn pulses of
  // 1, 2 or 4 pclk periods, exact or up to 0.4 ns shorter or longer
  task automatic reset_pairs(input int order);
    real lengths [$];
    real first_lengths [$];
    real second_lengths [$];
    real offsets [3];
    logic [31:0] info;
    int cases;
    apb_read(REG_INFO, info);
    lengths = '{1.1, 3.0, 6.4, 11.1, 16.7, 24.9, 39.8};
    first_lengths = '{3.0, 3.0, 3.0, 3.0, 1.1, 7.7, 17.3, 39.8, 5.1};
    second_lengths = '{1.2, 4.7, 9.8, 14.2, 6.1, 2.4, 11.6, 3.3, 39.2};
    offsets = '{0.2, 0.45, 0.05};
    cases = 0;

    // presetn for one period, then rst_n 15 ns after its release for 3 ns
    if (order == PRESETN_THEN_RST_N) begin
      reset_pair(order, 3.0, 15.0, 0.0, 1, 0.2, 0.2, 0.0, info, cases);
      cases++;
    end

    // rst_n for 3 ns, then a short pulse 30 to 50 ns after its release
    if (order == RST_N_TWICE) begin
      reset_pair(order, 3.0, 30.0, 3.0, 0, 0.0, 0.0, 0.2, info, 0);
      reset_pair(order, 3.0, 41.0, 9.0, 0, 0.0, 0.0, 4.4, info, 1);
      reset_pair(order, 3.0, 49.6, 14.0, 0, 0.0, 0.0, 7.9, info, 2);
      cases = 3;
    end

    /*verilator unroll_disable*/
    for (int g = 0; g < 19; g++) begin
      real gap;
      gap = 0.4 + 2.75 * g;
      if (order == RST_N_TWICE) begin
        /*verilator unroll_disable*/
        for (int i = 0; i < first_lengths.size(); i++) begin
          reset_pair(order, first_lengths[i], gap, second_lengths[i], 0, 0.0, 0.0, 0.15 + 1.3 * ((7 * g + 3 * i) % 8), info, cases);
          cases++;
        end
      end
      else begin
        /*verilator unroll_disable*/
        for (int i = 0; i < lengths.size(); i++) begin
          int periods;
          periods = (g + i) % 3 == 2 ? 4 : (g + i) % 3 + 1;
          reset_pair(order, lengths[i], gap, 0.0, periods, offsets[(g + 2 * i) % 3], offsets[(2 * g + i) % 3], 0.0, info,
                     cases);
          cases++;
        end
      end
    end
    if (order == PRESETN_THEN_RST_N)
      $display("%0d pairs of resets, presetn then rst_n, each access after them normal", cases);
    else if (order == RST_N_THEN_PRESETN)
      $display("%0d pairs of resets, rst_n then presetn, each access after them normal", cases);
    else
      $display("%0d pairs of resets, rst_n twice, each access after them normal", cases);
  endtask

  // an rst_n pulse placed from before the setup phase of an access to after its end, with the access a
  // read of INFO or a read or write of an unlisted address. The access ends, with apb_pslverr or
  // normally with INFO's value, never normally at the unlisted address, and the bridge comes back.
  localparam logic [11:0] REG_UNLISTED = 12'h018;

  int cut_okay = 0;
  int cut_refused = 0;

  task automatic rst_n_across_access(input int kind, input real offset, input real length, input logic [31:0] info);
    logic [11:0] addr;
    logic [31:0] data;
    logic error;
    bit completed;
    realtime setup_edge;
    string what;
    addr = kind == 0 ? REG_INFO : REG_UNLISTED;
    @(posedge pclk);
    setup_edge = $realtime + 20.0;
    what = $sformatf("rst_n low %0.3f to %0.3f ns after the setup edge (%0.3f ns) of an APB", offset, offset + length, setup_edge);
    if (kind == 2)
      what = $sformatf("%s write of %h", what, addr);
    else
      what = $sformatf("%s read of %h", what, addr);
    fork
      apb_access(kind == 2, addr, $urandom, data, error, completed);
      begin
        #(setup_edge + offset - $realtime);
        rst_n = 1'b0;
        #(length);
        rst_n = 1'b1;
      end
    join
    clear_clk_side_model();
    if (apb_setup_time + 9.5 - setup_edge > 0.01 || setup_edge - apb_setup_time - 9.5 > 0.01)
      fail($sformatf("bench: setup phase at %0.3f ns, expected %0.3f ns", apb_setup_time, setup_edge - 9.5));

    if (!completed)
      fail($sformatf("%s: the access did not end", what));
    else if (error !== 1'b0 && error !== 1'b1)
      fail($sformatf("%s: apb_pslverr %b", what, error));
    else if (error === 1'b0 && kind != 0)
      fail($sformatf("%s: ended without apb_pslverr", what));
    else if (error === 1'b0 && data !== info)
      fail($sformatf("%s: ended without apb_pslverr with %h, expected %h", what, data, info));
    if (error === 1'b0)
      cut_okay++;
    else
      cut_refused++;

    repeat (7) @(posedge pclk);
    apb_access(0, REG_INFO, 32'h0, data, error, completed);
    if (error !== 1'b0 || data !== info)
      fail($sformatf("%s: INFO read with its setup phase at the ninth pclk edge after the release or later gave %h with apb_pslverr %b, expected %h",
                     what, data, error, info));
  endtask

  // falls every 2.9 ns from 14 ns before the setup edge to 50 ns after it, each with two lengths
  task automatic rst_n_across_accesses();
    real lengths [4];
    logic [31:0] info;
    apb_read(REG_INFO, info);
    lengths = '{5.2, 12.7, 21.4, 39.5};
    cut_okay = 0;
    cut_refused = 0;
    /*verilator unroll_disable*/
    for (int i = 0; i < 23; i++) begin
      /*verilator unroll_disable*/
      for (int kind = 0; kind < 3; kind++) begin
        rst_n_across_access(kind, -14.0 + 2.9 * i, lengths[(i + kind) % 4], info);
        rst_n_across_access(kind, -14.0 + 2.9 * i, lengths[(i + kind + 2) % 4], info);
      end
    end
    $display("rst_n across APB accesses: %0d ended normally, %0d with apb_pslverr", cut_okay, cut_refused);
  endtask

  // AXI handshakes at the pins, for resets placed by beat
  longint write_address_handshakes = 0;
  longint read_address_handshakes = 0;
  longint read_handshakes = 0;

  always @(posedge clk) begin
    if (axi_awvalid === 1'b1 && axi_awready === 1'b1)
      write_address_handshakes++;
    if (axi_arvalid === 1'b1 && axi_arready === 1'b1)
      read_address_handshakes++;
    if (axi_rvalid === 1'b1 && axi_rready === 1'b1)
      read_handshakes++;
  end

  // a write burst to one stage and a read burst from another, with a reset of either domain once
  // `count` handshakes of one channel have passed (0: its address). rst_n cuts both bursts: rows
  // beyond the beats accepted keep their data, at most one row holds neither the old nor the new
  // data, beats read before it are right, nothing returns after it and no row of either stage is
  // written afterwards. presetn leaves both bursts as they are.
  task automatic reset_in_bursts(input bit clk_side, input int write_stage, input int read_stage, input int row,
                                 input int beats, input bit on_read, input int count, input bit short_pulse);
    logic [127:0] old_rows [0:255];
    logic [127:0] new_rows [0:255];
    longint base_addresses;
    longint base_beats;
    longint base_read_beats;
    bit write_completed;
    bit read_completed;
    logic [1:0] resp;
    int accepted;
    int received;
    int strange;
    string what;
    for (int i = 0; i < beats; i++) begin
      old_rows[i] = memory_model[write_stage][(row + i) % 256];
      new_rows[i] = random_row();
      write_beats[i] = new_rows[i];
      write_strobes[i] = 16'hffff;
      write_early_last[i] = 0;
    end
    base_addresses = on_read ? read_address_handshakes : write_address_handshakes;
    base_beats = write_handshakes;
    base_read_beats = read_handshakes;
    what = "";
    fork
      axi_write(4'h3, row_addr(write_stage, row), beats, 3'd4, INCR, resp, write_completed);
      axi_read(4'h4, row_addr(read_stage, row), beats, 3'd4, INCR, read_completed);
      begin
        if (count == 0)
          wait ((on_read ? read_address_handshakes : write_address_handshakes) > base_addresses);
        else
          wait ((on_read ? read_handshakes - base_read_beats : write_handshakes - base_beats) >= count);
        #0.23;
        what = $sformatf("%s %s after %0d %s of %0d (write beats %0d, read beats %0d)",
                         clk_side ? "rst_n" : "presetn", short_pulse ? "pulse" : "held",
                         count, on_read ? "read beats" : "write beats", beats,
                         write_handshakes - base_beats, read_handshakes - base_read_beats);
        if (clk_side) begin
          rst_n = 1'b0;
          axi_abort = 1;
          wait_clk(short_pulse ? 2 : 8);
          #0.31;
          rst_n = 1'b1;
        end
        else begin
          presetn = 1'b0;
          if (short_pulse)
            #0.8;
          else
            wait_pclk(2);
          presetn = 1'b1;
        end
      end
    join
    axi_abort = 0;
    if (clk_side)
      clear_clk_side_model();
    accepted = int'(write_handshakes - base_beats);
    received = int'(read_handshakes - base_read_beats);
    $display("%s: write %s, read %s", what, write_completed ? "completed" : "cut", read_completed ? "completed" : "cut");

    // read beats before the reset
    for (int i = 0; i < received; i++)
      if (memory_known[read_stage][(row + i) % 256] && read_beats[i] !== memory_model[read_stage][(row + i) % 256])
        fail($sformatf("%s: stage %0d row %0d read %h, expected %h", what, read_stage, (row + i) % 256,
                       read_beats[i], memory_model[read_stage][(row + i) % 256]));
    if (!clk_side) begin
      if (!write_completed || resp !== OKAY || !read_completed)
        fail($sformatf("%s: bursts not completed with OKAY (write %0d, bresp %b, read %0d)", what, write_completed, resp, read_completed));
      check_read_beats(read_stage, row, beats, what);
      for (int i = 0; i < beats; i++)
        memory_model[write_stage][(row + i) % 256] = new_rows[i];
    end
    else begin
      if (read_completed)
        fail($sformatf("%s: the read burst cut by rst_n completed", what));
      if (write_completed && accepted != beats)
        fail($sformatf("%s: write response after %0d of %0d beats", what, accepted, beats));

      // nothing from before the reset comes back
      axi_bready = 1'b1;
      axi_rready = 1'b1;
      for (int e = 0; e < 30; e++) begin
        @(posedge clk);
        if (axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0)
          fail($sformatf("%s: write response or read data after the release", what));
      end
      #(CLK_SKEW);
      axi_bready = 1'b0;
      axi_rready = 1'b0;

      for (int i = 0; i < beats; i++)
        memory_known[write_stage][(row + i) % 256] = 0;
      check_rows(write_stage, row, beats, what);
      strange = 0;
      /*verilator unroll_disable*/
      for (int i = 0; i < beats; i++) begin
        if ((i >= accepted || (write_completed && i < beats)) && read_beats[i] !== (i >= accepted ? old_rows[i] : new_rows[i]))
          fail($sformatf("%s: stage %0d row %0d holds %h, expected %h", what, write_stage, (row + i) % 256,
                         read_beats[i], i >= accepted ? old_rows[i] : new_rows[i]));
        else if (read_beats[i] !== old_rows[i] && read_beats[i] !== new_rows[i])
          strange++;
        memory_model[write_stage][(row + i) % 256] = read_beats[i];
        memory_known[write_stage][(row + i) % 256] = 1;
      end
      if (strange > 1)
        fail($sformatf("%s: %0d rows of the cut burst hold neither the old nor the new data", what, strange));
    end
    check_rows(write_stage, 0, 256, what);
    check_rows(read_stage, 0, 256, what);
  endtask

  // the points of a burst: its address, the first beats, the middle, the last beat and, for a
  // write, all beats in with the response still to come
  task automatic resets_in_bursts(input bit clk_side);
    int counts [$];
    int n;
    counts = '{0, 1, 2, 5, 9, 15, 16};
    for (int s = 0; s < stage_count; s++)
      load_random_rows(s, 0, 256);
    n = 0;
    /*verilator unroll_disable*/
    for (int i = 0; i < counts.size(); i++) begin
      /*verilator unroll_disable*/
      for (int on_read = 0; on_read < 2; on_read++) begin
        if (on_read == 1 && counts[i] == 16)
          continue;
        reset_in_bursts(clk_side, n % stage_count, (n + 2) % stage_count, 16 * (n % 16), 16, on_read, counts[i], n % 2 == 1);
        n++;
      end
    end
  endtask

  // a short run afterwards: every stage copies rows 0 to 7 plus IMM to rows 160 to 167, on the
  // configuration as it stands or on one written anew
  task automatic run_after_resets(input string what, input bit configure);
    longint rises;
    if (configure) begin
      copy_nest(8, 0, 160);
      write_all_config();
    end
    rises = done_rise_count;
    apb_write(REG_START, 32'h1);
    wait_nests(rises, 1, 2000, what);
    predict_nest();
    check_all_memories(what);
  endtask

  // rst_n clears the configuration and the words that the stages hold
  function automatic void clear_clk_side_model();
    for (int s = 0; s < 8; s++) begin
      stage_config[s] = '0;
      memory_word[s] = '0;
      memory_word_known[s] = 1;
    end
    stage_enable_config = '0;
  endfunction

  // a start taken inside full-rate bursts (DR-4)
  task automatic run_start_in_burst();
    watchdog_ns = 150000.0;
    fill_all_memories();
    /*verilator unroll_disable*/
    for (int scenario = 0; scenario < 6; scenario++) begin
      bit drain;
      int offset;
      int beats_before;
      bit slowed;
      int slot_beats;
      int slot_runs;
      longint rises;
      drain = scenario >= 3;
      offset = 3 + 9 * (scenario % 3);
      copy_nest(64, 0, 64);
      write_all_config();
      for (int i = 0; i < 128; i++)
        write_beats[i] = random_row();
      rises = done_rise_count;
      fork
        begin
          if (drain)
            check_rows(0, 128, 128, "drain burst across a start");
          else
            write_rows(0, 128, 128);
        end
        begin
          wait_clk(offset);
          apb_write(REG_START, 32'h1);
        end
      join
      wait_nests(rises, 1, 4000, "nest started inside a burst");
      beats_before = 0;
      slowed = 0;
      slot_beats = 0;
      slot_runs = 0;
      for (int i = 1; i < 128; i++) begin
        longint spacing;
        spacing = drain ? read_beat_cycle[i] - read_beat_cycle[i - 1] : write_beat_cycle[i] - write_beat_cycle[i - 1];
        if (spacing > 1)
          slowed = 1;
        else if (!slowed)
          beats_before++;
        if (spacing > 4)
          fail($sformatf("%s burst beat %0d came %0d cycles after the one before, more than one rotation",
                         drain ? "drain" : "load", i, spacing));
        if (spacing == 4) begin
          slot_beats++;
          if (i == 1 || (drain ? read_beat_cycle[i - 1] - read_beat_cycle[i - 2] : write_beat_cycle[i - 1] - write_beat_cycle[i - 2]) != 4)
            slot_runs++;
        end
      end
      // one beat per rotation for the whole 64-rotation nest
      if (slot_runs != 1 || slot_beats < 60)
        fail($sformatf("%s burst across a nest: %0d beats one rotation apart in %0d runs, expected one run of at least 60",
                       drain ? "drain" : "load", slot_beats, slot_runs));
      $display("%s burst: start taken after %0d beats at full rate", drain ? "drain" : "load", beats_before + 1);
      if (beats_before < 2 || !slowed)
        fail($sformatf("%s burst: start not taken inside it (%0d beats at full rate before the first slower one, slowed %0d)",
                       drain ? "drain" : "load", beats_before, slowed));
      predict_nest();
      check_all_memories(drain ? "after a start inside a drain burst" : "after a start inside a load burst");
    end
  endtask

  // done, interrupt, held and refused starts
  task automatic run_irq();
    longint rises;
    int runs_before;
    watchdog_ns = 150000.0;
    if (done !== 1'b0 || irq !== 1'b0)
      fail("done or irq high after reset");
    apb_check(REG_STATUS, 32'h0);
    apb_check(REG_IRQ, 32'h0);
    apb_check(REG_IRQ_ENABLE, 32'h0);

    // a nest with no enabled stage ends at once; irq waits for its enable
    apb_write(REG_START, 32'h1);
    wait_clk(4);
    if (done !== 1'b1)
      fail("done low after a nest with no enabled stage");
    apb_check(REG_STATUS, 32'h0000_0104);
    apb_check(REG_IRQ, 32'h1);
    if (irq !== 1'b0)
      fail("irq high with IRQ_ENABLE 0");
    apb_write(REG_IRQ_ENABLE, 32'h1);
    wait_clk(2);
    if (irq !== 1'b1)
      fail("irq low with NEST_DONE set and enabled");
    apb_write(REG_IRQ, 32'h0);
    apb_write(REG_IRQ, 32'h2);
    apb_check(REG_IRQ, 32'h1);
    if (irq !== 1'b1)
      fail("irq fell on a write of 0 to NEST_DONE");
    apb_write(REG_IRQ_ENABLE, 32'h0);
    wait_clk(2);
    if (irq !== 1'b0)
      fail("irq high after its enable was cleared");
    apb_write(REG_IRQ_ENABLE, 32'h1);
    wait_clk(2);
    if (irq !== 1'b1)
      fail("irq low after its enable was set again");
    apb_write(REG_IRQ, 32'h1);
    wait_clk(2);
    if (irq !== 1'b0)
      fail("irq high after NEST_DONE was cleared");
    apb_check(REG_IRQ, 32'h0);
    for (int i = 0; i < 100; i++) begin
      @(posedge clk);
      if (done !== 1'b1)
        fail("done fell with no start");
    end
    #(CLK_SKEW);

    // a long nest, a held start, a refused start
    load_random_rows(0, 0, 64);
    copy_nest(64, 0, 64);
    stage_config[0].loop0_last = 8'd15;
    stage_enable_config = 8'h1;
    write_all_config();
    apb_write(REG_IRQ_ENABLE, 32'h2);
    rises = done_rise_count;
    runs_before = done_high_runs.size();
    apb_write(REG_START, 32'h1);
    if (done !== 1'b0)
      fail("done high while a nest runs");
    apb_check(REG_STATUS, 32'h0000_0101, 32'h0000_ff07);
    apb_write(REG_START, 32'h1);
    apb_check(REG_STATUS, 32'h0000_0103, 32'h0000_ff07);
    apb_write_error(REG_START, 32'h1);
    apb_check(REG_IRQ, 32'h2);
    wait_clk(2);
    if (irq !== 1'b1)
      fail("irq low with START_ERROR set and enabled");
    apb_check(REG_STATUS, 32'h0000_0103, 32'h0000_ff07);
    wait_nests(rises, 2, 20000, "nest and held nest");
    if (done_high_runs.size() != runs_before + 2 || done_high_runs[runs_before + 1] != 1)
      fail($sformatf("done between a nest and the held start: %0d high runs, the last %0d cycles long, expected one of exactly 1 cycle",
                     done_high_runs.size() - runs_before, done_high_runs.size() > runs_before ? done_high_runs[done_high_runs.size() - 1] : 0));
    for (int i = 0; i < 200; i++) begin
      @(posedge clk);
      if (done !== 1'b1)
        fail("done fell after the held nest with no start");
    end
    #(CLK_SKEW);
    if (done_rise_count != rises + 2)
      fail($sformatf("%0d nests ran after a start, a held start and a refused one, expected 2", done_rise_count - rises));
    apb_check(REG_STATUS, 32'h0000_0304);
    apb_check(REG_IRQ, 32'h3);
    if (irq !== 1'b1)
      fail("irq low after the nests with START_ERROR enabled");
    predict_nest();
    check_rows(0, 0, 128, "rows of the nest and the held nest");

    // clearing one bit leaves the other
    apb_write(REG_IRQ, 32'h2);
    apb_check(REG_IRQ, 32'h1);
    wait_clk(2);
    if (irq !== 1'b0)
      fail("irq high with only NEST_DONE set and only START_ERROR enabled");
    apb_write(REG_IRQ_ENABLE, 32'h3);
    wait_clk(2);
    if (irq !== 1'b1)
      fail("irq low with NEST_DONE set and enabled");
    apb_write(REG_IRQ, 32'h1);
    wait_clk(2);
    if (irq !== 1'b0)
      fail("irq high after both bits were cleared");

    // NESTS counts modulo 256
    apb_write(REG_STAGE_ENABLE, 32'h0);
    for (int i = 0; i < 254; i++)
      apb_write(REG_START, 32'h1);
    apb_check(REG_STATUS, 32'h0000_0104);
    apb_check(REG_IRQ, 32'h1);
    if (irq !== 1'b1 || done !== 1'b1)
      fail("irq or done low after the nests with no enabled stage");
  endtask

  // every shadow written while a nest runs (DR-5)
  task automatic run_shadows();
    stage_config_t config_a [0:7];
    stage_config_t config_b [0:7];
    logic [7:0] enable_a;
    logic [7:0] enable_b;
    longint rises;
    watchdog_ns = 200000.0;
    fill_all_memories();

    // nest A sums lane + IMM over rows 0..63, 64 times
    for (int s = 0; s < 8; s++) begin
      config_a[s] = '0;
      config_a[s].loop0_last = 8'd63;
      config_a[s].loop1_last = 8'd63;
      config_a[s].rstride0 = 8'd1;
      config_a[s].wbase = 8'd64;
      config_a[s].wstride1 = 8'd1;
      config_a[s].wb_target = 1'b1;
      for (int t = 0; t < THREADS; t++) begin
        config_a[s].opcfg[t] = opcfg(1, 1, 14, 15, 2, 1, 1, 2);
        config_a[s].imm[t] = $urandom;
      end
    end
    enable_a = 8'((1 << stage_count) - 1);

    // nest B differs in every field; odd stages write back in place
    for (int s = 0; s < 8; s++) begin
      config_b[s] = '0;
      config_b[s].loop0_last = 8'd3;
      config_b[s].loop1_last = 8'd7;
      config_b[s].delay = 8'(s);
      config_b[s].rbase = 8'd128;
      config_b[s].rstride0 = 8'd1;
      config_b[s].rstride1 = 8'd4;
      config_b[s].wbase = 8'd200;
      config_b[s].wstride1 = 8'd1;
      config_b[s].wb_target = s % 2 == 0;
      config_b[s].opcfg[0] = opcfg(2, 1, 14, 15, 2, 1, 1, 2);
      config_b[s].opcfg[1] = opcfg(9, 1, 3, 15, 2, 1, 3, 1);
      config_b[s].opcfg[2] = opcfg(5, 14, 1, 15, 0, 0, 0, 0);
      config_b[s].opcfg[3] = opcfg(6, 1, 14, 15, 0, 0, 0, 3);
      for (int t = 0; t < THREADS; t++)
        config_b[s].imm[t] = $urandom;
    end
    enable_b = 8'((1 << (stage_count - 1)) - 1);

    for (int s = 0; s < 8; s++)
      stage_config[s] = config_a[s];
    stage_enable_config = enable_a;
    write_all_config();
    rises = done_rise_count;
    apb_write(REG_START, 32'h1);
    for (int s = 0; s < 8; s++)
      stage_config[s] = config_b[s];
    stage_enable_config = enable_b;
    write_all_config();
    apb_check(REG_STATUS, 32'h1, 32'h7);
    apb_write(REG_START, 32'h1);
    apb_check(REG_STATUS, 32'h3, 32'h7);
    wait_nests(rises, 2, 40000, "nest A and nest B");

    for (int s = 0; s < 8; s++)
      stage_config[s] = config_a[s];
    stage_enable_config = enable_a;
    predict_nest();
    for (int s = 0; s < 8; s++)
      stage_config[s] = config_b[s];
    stage_enable_config = enable_b;
    predict_nest();
    check_all_memories("after nest A and nest B");

    // nest C on stage 0 alone reads the words that the idle stages hold; AXI traffic since does not change them
    load_random_rows(stage_count - 1, 63, 1);
    load_random_rows(1, read_row(1, nest_length(1) - 1), 1);
    for (int s = 0; s < 8; s++) begin
      stage_config[s] = '0;
      stage_config[s].loop1_last = 8'd3;
      stage_config[s].wbase = 8'd220;
      stage_config[s].wstride1 = 8'd1;
      stage_config[s].wb_target = 1'b1;
      stage_config[s].opcfg[0] = opcfg(10, 3, 15, 15, 0, 0, 0, 1);
      stage_config[s].opcfg[1] = opcfg(10, 2 * stage_count + 1, 15, 15, 0, 0, 0, 1);
      stage_config[s].opcfg[2] = opcfg(4, 2 * stage_count - 1, 14, 15, 0, 0, 0, 1);
      stage_config[s].opcfg[3] = opcfg(7, 14, 15, 15, 0, 0, 0, 1);
      for (int t = 0; t < THREADS; t++)
        stage_config[s].imm[t] = $urandom;
    end
    stage_enable_config = 8'h1;
    write_all_config();
    rises = done_rise_count;
    apb_write(REG_START, 32'h1);
    wait_nests(rises, 1, 2000, "nest C");
    predict_nest();
    check_all_memories("after nest C");
  endtask

  // register map
  task automatic run_regs();
    logic [11:0] addresses[$];
    logic [31:0] masks[$];
    logic [31:0] values[$];
    logic [11:0] unmapped[$];
    watchdog_ns = 100000.0;
    addresses.push_back(REG_IRQ_ENABLE);
    masks.push_back(32'h3);
    addresses.push_back(REG_STAGE_ENABLE);
    masks.push_back(32'((1 << stage_count) - 1));
    for (int s = 0; s < stage_count; s++) begin
      addresses.push_back(stage_reg(s, 'h00));
      masks.push_back(32'h0000_ffff);
      addresses.push_back(stage_reg(s, 'h04));
      masks.push_back(32'h0000_00ff);
      addresses.push_back(stage_reg(s, 'h08));
      masks.push_back(32'h00ff_ffff);
      addresses.push_back(stage_reg(s, 'h0c));
      masks.push_back(32'h0001_ffff);
      for (int t = 0; t < THREADS; t++) begin
        addresses.push_back(stage_reg(s, 'h10 + 'h10 * t));
        masks.push_back(32'h03ff_ffff);
        addresses.push_back(stage_reg(s, 'h14 + 'h10 * t));
        masks.push_back(32'hffff_ffff);
      end
    end

    // reset values
    apb_check(REG_STATUS, 32'h0);
    apb_check(REG_IRQ, 32'h0);
    apb_check(REG_START, 32'h0);
    foreach (addresses[i])
      apb_check(addresses[i], 32'h0);

    // every field, and unused bits that read 0
    foreach (addresses[i]) begin
      apb_write(addresses[i], 32'hffff_ffff);
      apb_check(addresses[i], masks[i]);
    end
    foreach (addresses[i]) begin
      values.push_back($urandom & masks[i]);
      apb_write(addresses[i], values[i] | ~masks[i]);
    end
    foreach (addresses[i])
      apb_check(addresses[i], values[i]);

    // apb_paddr[1:0] are ignored
    apb_write(stage_reg(2, 'h14) | 12'h3, 32'h89ab_cdef);
    apb_check(stage_reg(2, 'h14) | 12'h1, 32'h89ab_cdef);
    apb_write(stage_reg(2, 'h14) | 12'h2, values[2 + 2 * 12 + 5]);
    apb_check(REG_STATUS | 12'h2, 32'h0);

    // read-only and write-only registers
    apb_write(REG_INFO, 32'hffff_ffff);
    check_info();
    apb_access_no_check(1, REG_STATUS, 32'hffff_ffff);
    apb_check(REG_STATUS, 32'h0);
    apb_check(REG_START, 32'h0);

    // unlisted addresses and stages at or above S end with pslverr and have no effect
    unmapped = '{12'h018, 12'h01c, 12'h020, 12'h0fc, 12'h0f0};
    for (int s = 0; s < stage_count; s++) begin
      unmapped.push_back(stage_reg(s, 'h18));
      unmapped.push_back(stage_reg(s, 'h1c));
      unmapped.push_back(stage_reg(s, 'h50));
      unmapped.push_back(stage_reg(s, 'h8c));
      unmapped.push_back(stage_reg(s, 'hfc));
    end
    for (int s = stage_count; s < 15; s++) begin
      unmapped.push_back(stage_reg(s, 'h00));
      unmapped.push_back(stage_reg(s, 'h14));
      unmapped.push_back(stage_reg(s, 'h44));
    end
    unmapped.push_back(12'hffc);
    foreach (unmapped[i]) begin
      logic [31:0] data;
      logic error;
      bit completed;
      apb_write_error(unmapped[i], 32'hffff_ffff);
      apb_access(0, unmapped[i], 32'h0, data, error, completed);
      if (!completed || error !== 1'b1)
        fail($sformatf("APB read of unlisted address %h: pslverr %b, expected 1", unmapped[i], error));
    end
    foreach (addresses[i])
      apb_check(addresses[i], values[i]);
    apb_check(REG_STATUS, 32'h0);
    apb_check(REG_IRQ, 32'h0);
    check_info();
    if (done !== 1'b0 || irq !== 1'b0)
      fail("done or irq high after register accesses alone");
  endtask

  // scan_mode high with scan_en low: resets act from the pins and the memories take no access
  task automatic run_test_mode();
    logic [31:0] data;
    logic error;
    bit completed;
    logic [1:0] resp;
    watchdog_ns = 100000.0;

    // one row per memory in functional mode, and irq from an empty nest
    for (int s = 0; s < stage_count; s++)
      load_random_rows(s, 8'h40, 1);
    apb_write(REG_STAGE_ENABLE, 32'h0);
    apb_write(REG_IRQ_ENABLE, 32'h1);
    apb_write(REG_START, 32'h1);
    wait_clk(4);
    if (irq !== 1'b1)
      fail("irq low after an empty nest with NEST_DONE enabled");

    // the same rows written again with scan_mode high must stay unchanged
    wait_clk(1);
    scan_mode = 1'b1;
    wait_clk(4);
    for (int s = 0; s < stage_count; s++) begin
      write_beats[0] = ~memory_model[s][8'h40];
      write_strobes[0] = 16'hffff;
      write_early_last[0] = 0;
      axi_write(4'(s), row_addr(s, 8'h40), 1, 3'd4, INCR, resp, completed);
      if (!completed)
        fail($sformatf("write burst to stage %0d with scan_mode high did not complete", s));
      $display("write to stage %0d with scan_mode high: bresp %b", s, resp);
    end

    // rst_n resets the clk side at the next edge and releases it without the two-edge delay
    @(posedge clk);
    #0.3;
    rst_n = 1'b0;
    @(posedge clk);
    #(CLK_SKEW);
    if (irq !== 1'b0)
      fail("irq high after a clk edge with rst_n low in scan mode");
    wait_pclk(3);
    @(posedge clk);
    #0.3;
    rst_n = 1'b1;
    @(posedge clk);
    #(CLK_SKEW);
    if (axi_awready !== 1'b1 || axi_wready !== 1'b1 || axi_arready !== 1'b1)
      fail($sformatf("AXI ready %b%b%b at the first clk edge after rst_n rose in scan mode, expected 111",
                     axi_awready, axi_wready, axi_arready));
    if (irq !== 1'b0)
      fail("irq high after rst_n in scan mode");
    wait_pclk(12);
    apb_check(REG_IRQ_ENABLE, 32'h0);
    apb_check(REG_IRQ, 32'h0);
    apb_check(REG_STATUS, 32'h0);

    // presetn resets the pclk side, and an access right after it waits for the bridge
    apb_write(REG_IRQ_ENABLE, 32'h1);
    apb_write(REG_START, 32'h1);
    wait_clk(4);
    if (irq !== 1'b1)
      fail("irq low after an empty nest in scan mode");
    @(posedge pclk);
    #0.3;
    presetn = 1'b0;
    repeat (3) @(posedge pclk);
    #0.3;
    presetn = 1'b1;
    apb_check(REG_IRQ_ENABLE, 32'h1);
    apb_check(REG_IRQ, 32'h1);
    if (irq !== 1'b1)
      fail("irq fell with presetn in scan mode");

    // With the clk side held in reset, the pclk side is out of reset as soon as presetn rises,
    // so an access started in the next cycle is refused without wait states.
    @(posedge clk);
    #0.3;
    rst_n = 1'b0;
    wait_pclk(4);
    @(posedge pclk);
    #0.3;
    presetn = 1'b0;
    repeat (2) @(posedge pclk);
    #0.3;
    presetn = 1'b1;
    apb_access(0, REG_STATUS, 32'h0, data, error, completed);
    if (!completed || error !== 1'b1 || apb_wait_states != 0)
      fail($sformatf("read in the first pclk cycle after presetn in scan mode with rst_n low: apb_pslverr %b after %0d wait states, expected 1 after none",
                     error, apb_wait_states));
    @(posedge clk);
    #0.3;
    rst_n = 1'b1;
    wait_pclk(12);
    apb_check(REG_IRQ_ENABLE, 32'h0);

    // back in functional mode every row holds its functional value
    wait_clk(1);
    scan_mode = 1'b0;
    wait_clk(4);
    for (int s = 0; s < stage_count; s++)
      check_rows(s, 8'h40, 1, "row written with scan_mode high");
    apb_check(REG_STATUS, 32'h0);
  endtask

  task automatic apb_access_no_check(input bit write, input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] data;
    logic error;
    bit completed;
    apb_access(write, addr, wdata, data, error, completed);
  endtask

  initial begin
    for (int i = 0; i < 256; i++) begin
      write_strobes[i] = 16'hffff;
      write_early_last[i] = 0;
    end
    for (int s = 0; s < 8; s++)
      for (int r = 0; r < 256; r++)
        memory_known[s][r] = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    apply_reset();
    check_info();
    case (test_name)
      "workload": run_workload();
      "axi_rate": run_axi_rate();
      "ops": run_ops();
      "review": run_review();
      "axi_errors": run_axi_errors();
      "reset_clk": run_reset_clk();
      "reset_pclk": run_reset_pclk();
      "start_in_burst": run_start_in_burst();
      "irq": run_irq();
      "shadows": run_shadows();
      "regs": run_regs();
      "test_mode": run_test_mode();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end
