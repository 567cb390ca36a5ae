module axi_slave #(
  parameter int STAGE_COUNT = 5
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_n,

  input  logic [3:0]   axi_awid,
  input  logic [14:0]  axi_awaddr,
  input  logic [7:0]   axi_awlen,
  input  logic [2:0]   axi_awsize,
  input  logic [1:0]   axi_awburst,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [127:0] axi_wdata,
  input  logic [15:0]  axi_wstrb,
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

  output logic         load_valid,
  input  logic         load_ready,
  output logic [2:0]   load_stage,
  output logic [7:0]   load_row,
  output logic [127:0] load_data,
  input  logic         load_done,
  output logic         drain_valid,
  input  logic         drain_ready,
  output logic [2:0]   drain_stage,
  output logic [7:0]   drain_row,
  input  logic         drain_rvalid,
  input  logic [127:0] drain_rdata
);

  // Write responses wait in order for their beats' load_done, so the queue
  // also bounds the bursts whose data has been accepted.
  localparam int RESPONSE_DEPTH = 4;
  // Read data buffer: drain requests in flight never exceed its free space,
  // and one beat per cycle needs a drain latency of at most READ_DEPTH - 2.
  localparam int READ_DEPTH = 8;

  localparam logic [1:0] BURST_INCR = 2'b01;
  localparam logic [2:0] SIZE_16 = 3'd4;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // A reset pulse can end before the next edge clears the ready flops, so
  // handshake outputs follow the synchronized reset as well as the pin.
  logic         port_open;

  assign port_open = rst_n & ~rst;

  // write address register
  logic         aw_ready;
  logic         aw_valid;
  logic         aw_take;
  logic [3:0]   aw_id;
  logic [14:0]  aw_addr;
  logic [7:0]   aw_len;
  logic [2:0]   aw_size;
  logic [1:0]   aw_burst;
  logic         aw_legal;

  axi_skid #(.WIDTH(32)) u_aw_skid (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (axi_awvalid),
    .in_ready  (aw_ready),
    .in_data   ({axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst}),
    .out_valid (aw_valid),
    .out_ready (aw_take),
    .out_data  ({aw_id, aw_addr, aw_len, aw_size, aw_burst})
  );

  assign axi_awready = aw_ready & port_open;
  assign aw_legal = (aw_burst == BURST_INCR) && (aw_size == SIZE_16) && (aw_addr[3:0] == 4'd0)
                    && (int'(aw_addr[14:12]) < STAGE_COUNT);

  // write data register
  logic         w_ready;
  logic         beat_valid;
  logic         beat_take;
  logic [127:0] beat_data;
  logic [15:0]  beat_strb;

  axi_skid #(.WIDTH(144)) u_w_skid (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (axi_wvalid),
    .in_ready  (w_ready),
    .in_data   ({axi_wdata, axi_wstrb}),
    .out_valid (beat_valid),
    .out_ready (beat_take),
    .out_data  ({beat_data, beat_strb})
  );

  assign axi_wready = w_ready & port_open;

  // current write burst; a burst that starts while idle takes its first beat
  // straight from the address register, so that no bubble follows the address
  logic         write_active;
  logic [7:0]   write_left;
  logic [7:0]   write_row;
  logic [2:0]   write_stage;
  logic [3:0]   write_id;
  logic         write_legal;
  logic         write_error;
  logic         response_space;
  logic         burst_valid;
  logic [7:0]   burst_left;
  logic [7:0]   burst_row;
  logic [2:0]   burst_stage;
  logic [3:0]   burst_id;
  logic         burst_legal;
  logic         burst_error;
  logic         beat_good;
  logic         beat_last;
  logic         write_end;
  logic         load_in_ready;
  logic [$clog2(RESPONSE_DEPTH):0] response_count;

  assign response_space = (int'(response_count) + int'(write_active)) < RESPONSE_DEPTH;
  assign burst_valid = write_active | (aw_valid & response_space);
  assign burst_left = write_active ? write_left : aw_len;
  assign burst_row = write_active ? write_row : aw_addr[11:4];
  assign burst_stage = write_active ? write_stage : aw_addr[14:12];
  assign burst_id = write_active ? write_id : aw_id;
  assign burst_legal = write_active ? write_legal : aw_legal;
  assign burst_error = write_active ? write_error : ~aw_legal;

  assign beat_good = burst_legal & (&beat_strb);
  assign beat_last = (burst_left == 8'd0);
  assign beat_take = burst_valid & beat_valid & (load_in_ready | ~beat_good);
  assign write_end = beat_take & beat_last;

  // the next address is taken in the last beat's cycle, when its response has a slot
  assign aw_take = aw_valid & response_space & (~write_active | write_end);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_active <= 1'b0;
    end else if (write_end) begin
      write_active <= write_active & aw_take;
    end else if (aw_take) begin
      write_active <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_left <= '0;
      write_row <= '0;
      write_stage <= '0;
      write_id <= '0;
      write_legal <= 1'b0;
      write_error <= 1'b0;
    end else if (aw_take && write_active) begin
      write_left <= aw_len;
      write_row <= aw_addr[11:4];
      write_stage <= aw_addr[14:12];
      write_id <= aw_id;
      write_legal <= aw_legal;
      write_error <= ~aw_legal;
    end else if (beat_take || aw_take) begin
      write_left <= burst_left - {7'd0, beat_take};
      write_row <= burst_row + {7'd0, beat_take};
      write_stage <= burst_stage;
      write_id <= burst_id;
      write_legal <= burst_legal;
      write_error <= burst_error | (beat_take & ~beat_good);
    end
  end

  // load beats to the array
  axi_skid #(.WIDTH(139)) u_load_skid (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (beat_take & beat_good),
    .in_ready  (load_in_ready),
    .in_data   ({burst_stage, burst_row, beat_data}),
    .out_valid (load_valid),
    .out_ready (load_ready),
    .out_data  ({load_stage, load_row, load_data})
  );

  // Write responses, released once every good beat has its load_done. Both
  // counts run modulo 4096, and each response holds the good-beat count at
  // its burst's end, so a release needs one subtraction and no update.
  logic [11:0]  good_total;
  logic [11:0]  done_total;
  logic         response_empty;
  logic         response_full;
  logic         response_release;
  logic [3:0]   response_id;
  logic         response_error;
  logic [11:0]  response_mark;
  logic [11:0]  response_margin;
  logic         b_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      good_total <= '0;
      done_total <= '0;
    end else begin
      good_total <= good_total + {11'd0, beat_take & beat_good};
      done_total <= done_total + {11'd0, load_done};
    end
  end

  axi_fifo #(.WIDTH(17), .DEPTH(RESPONSE_DEPTH)) u_response_queue (
    .clk       (clk),
    .rst       (rst),
    .push      (write_end),
    .push_data ({burst_id, burst_error | ~beat_good, good_total + {11'd0, beat_good}}),
    .pop       (response_release),
    .head      ({response_id, response_error, response_mark}),
    .empty     (response_empty),
    .full      (response_full),
    .count     (response_count)
  );

  assign response_margin = done_total - response_mark;
  assign response_release = ~response_empty & ~response_margin[11] & b_ready;

  logic b_valid;

  axi_skid #(.WIDTH(6), .RESET_WIDTH(2)) u_b_skid (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (response_release),
    .in_ready  (b_ready),
    .in_data   ({response_id, response_error ? RESP_SLVERR : RESP_OKAY}),
    .out_valid (b_valid),
    .out_ready (axi_bready),
    .out_data  ({axi_bid, axi_bresp})
  );

  assign axi_bvalid = b_valid & port_open;

  // read address register
  logic         ar_ready;
  logic         ar_valid;
  logic         ar_take;
  logic [3:0]   ar_id;
  logic [14:0]  ar_addr;
  logic [7:0]   ar_len;
  logic [2:0]   ar_size;
  logic [1:0]   ar_burst;
  logic         ar_legal;

  axi_skid #(.WIDTH(32)) u_ar_skid (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (axi_arvalid),
    .in_ready  (ar_ready),
    .in_data   ({axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst}),
    .out_valid (ar_valid),
    .out_ready (ar_take),
    .out_data  ({ar_id, ar_addr, ar_len, ar_size, ar_burst})
  );

  assign axi_arready = ar_ready & port_open;
  assign ar_legal = (ar_burst == BURST_INCR) && (ar_size == SIZE_16) && (ar_addr[3:0] == 4'd0)
                    && (int'(ar_addr[14:12]) < STAGE_COUNT);

  // current read burst
  logic         read_active;
  logic [7:0]   read_left;
  logic [7:0]   read_row;
  logic [2:0]   read_stage;
  logic [3:0]   read_id;
  logic         read_legal;
  logic         read_last;
  logic         read_issue;
  logic         read_end;
  logic         drain_in_ready;
  logic [$clog2(READ_DEPTH):0] read_credit;
  logic         order_full;

  assign read_last = (read_left == 8'd0);
  assign read_issue = read_active & ~order_full
                      & (~read_legal | (drain_in_ready & (read_credit != '0)));
  assign read_end = read_issue & read_last;
  assign ar_take = ar_valid & (~read_active | read_end);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_active <= 1'b0;
    end else if (ar_take) begin
      read_active <= 1'b1;
    end else if (read_end) begin
      read_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_left <= '0;
      read_row <= '0;
      read_stage <= '0;
      read_id <= '0;
      read_legal <= 1'b0;
    end else if (ar_take) begin
      read_left <= ar_len;
      read_row <= ar_addr[11:4];
      read_stage <= ar_addr[14:12];
      read_id <= ar_id;
      read_legal <= ar_legal;
    end else if (read_issue) begin
      read_left <= read_left - 1'b1;
      read_row <= read_row + 1'b1;
    end
  end

  // drain requests to the array
  axi_skid #(.WIDTH(11)) u_drain_skid (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (read_issue & read_legal),
    .in_ready  (drain_in_ready),
    .in_data   ({read_stage, read_row}),
    .out_valid (drain_valid),
    .out_ready (drain_ready),
    .out_data  ({drain_stage, drain_row})
  );

  // Every issued beat gets an order entry; beats of an illegal burst carry
  // no data and return zero with SLVERR in their turn.
  logic         order_empty;
  logic [3:0]   order_id;
  logic         order_last;
  logic         order_zero;
  logic         order_pop;
  logic         data_empty;
  logic [127:0] data_head;
  logic         data_pop;
  logic         r_ready;

  axi_fifo #(.WIDTH(6), .DEPTH(READ_DEPTH)) u_order_queue (
    .clk       (clk),
    .rst       (rst),
    .push      (read_issue),
    .push_data ({read_id, read_last, ~read_legal}),
    .pop       (order_pop),
    .head      ({order_id, order_last, order_zero}),
    .empty     (order_empty),
    .full      (order_full),
    .count     ()
  );

  // drain_rvalid has no backpressure: the credit keeps a slot for every request
  axi_fifo #(.WIDTH(128), .DEPTH(READ_DEPTH)) u_read_buffer (
    .clk       (clk),
    .rst       (rst),
    .push      (drain_rvalid),
    .push_data (drain_rdata),
    .pop       (data_pop),
    .head      (data_head),
    .empty     (data_empty),
    .full      (),
    .count     ()
  );

  assign order_pop = ~order_empty & (order_zero | ~data_empty) & r_ready;
  assign data_pop = order_pop & ~order_zero;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_credit <= READ_DEPTH[$clog2(READ_DEPTH):0];
    end else begin
      read_credit <= read_credit - {3'd0, read_issue & read_legal} + {3'd0, data_pop};
    end
  end

  // read data register
  logic r_valid;

  axi_skid #(.WIDTH(135), .RESET_WIDTH(3)) u_r_skid (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (order_pop),
    .in_ready  (r_ready),
    .in_data   ({order_id, order_zero ? 128'd0 : data_head, order_zero ? RESP_SLVERR : RESP_OKAY, order_last}),
    .out_valid (r_valid),
    .out_ready (axi_rready),
    .out_data  ({axi_rid, axi_rdata, axi_rresp, axi_rlast})
  );

  assign axi_rvalid = r_valid & port_open;

endmodule
