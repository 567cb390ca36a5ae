module stage (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_mode,
  input  logic                 scan_en,
  input  logic [1:0]           phase,
  input  logic                 launch,
  input  logic                 enable,
  input  logic                 gate_force,

  input  logic                 config_write,
  input  logic [5:0]           config_word,
  input  logic [31:0]          config_wdata,
  output logic [31:0]          config_rdata,

  // operand network
  output logic [2:0][3:0]      source_select,
  output logic                 operand_enable,
  input  logic [2:0][31:0]     operand,
  output logic [31:0]          result_word,
  output logic [31:0]          memory_word,

  input  logic                 load_go,
  input  logic [7:0]           load_row,
  input  logic [127:0]         load_data,
  input  logic                 drain_go,
  input  logic [7:0]           drain_row,
  output logic [127:0]         read_data,

  output logic                 busy
);

  logic rotation_end;

  assign rotation_end = phase == 2'd3;

  // configuration
  logic [7:0]       loop0_last;
  logic [7:0]       loop1_last;
  logic [7:0]       delay;
  logic [7:0]       read_base;
  logic [7:0]       read_stride0;
  logic [7:0]       read_stride1;
  logic [7:0]       write_base;
  logic [7:0]       write_stride1;
  logic             write_target;
  logic [3:0][3:0]  op;
  logic [3:0][3:0]  source_a;
  logic [3:0][3:0]  source_b;
  logic [3:0][3:0]  source_c;
  logic [3:0]       half_a;
  logic [3:0]       half_b;
  logic [3:0][1:0]  add_sel;
  logic [3:0][1:0]  init0_sel;
  logic [3:0][1:0]  init1_sel;
  logic [3:0][1:0]  write_mode;
  logic [3:0][31:0] immediate;

  stage_config u_config (
    .clk           (clk),
    .rst           (rst),
    .config_write  (config_write),
    .config_word   (config_word),
    .config_wdata  (config_wdata),
    .config_rdata  (config_rdata),
    .launch        (launch),
    .loop0_last    (loop0_last),
    .loop1_last    (loop1_last),
    .delay         (delay),
    .read_base     (read_base),
    .read_stride0  (read_stride0),
    .read_stride1  (read_stride1),
    .write_base    (write_base),
    .write_stride1 (write_stride1),
    .write_target  (write_target),
    .op            (op),
    .source_a      (source_a),
    .source_b      (source_b),
    .source_c      (source_c),
    .half_a        (half_a),
    .half_b        (half_b),
    .add_sel       (add_sel),
    .init0_sel     (init0_sel),
    .init1_sel     (init1_sel),
    .write_mode    (write_mode),
    .immediate     (immediate)
  );

  // address generator, one row per rotation
  logic       waiting;
  logic       read_valid;
  logic [7:0] read_row;
  logic       first_inner;
  logic       first;
  logic       last_inner;
  logic [7:0] write_row;
  logic       second_base;

  address_generator u_address (
    .clk           (clk),
    .rst           (rst),
    .launch        (launch),
    .rotation_end  (rotation_end),
    .enable        (enable),
    .loop0_last    (loop0_last),
    .loop1_last    (loop1_last),
    .delay         (delay),
    .read_base     (read_base),
    .read_stride0  (read_stride0),
    .read_stride1  (read_stride1),
    .write_base    (write_base),
    .write_stride1 (write_stride1),
    .write_target  (write_target),
    .waiting       (waiting),
    .read_valid    (read_valid),
    .read_row      (read_row),
    .first_inner   (first_inner),
    .first         (first),
    .last_inner    (last_inner),
    .write_row     (write_row),
    .second_base   (second_base)
  );

  // iteration pipeline: the row is read one rotation ahead of the issue, the
  // results reach the result register two rotations after it, and slot W of
  // the third rotation writes them back
  logic       issue_valid;
  logic       issue_first_inner;
  logic       issue_first;
  logic       issue_last_inner;
  logic [7:0] issue_row;
  logic       compute_valid;
  logic       compute_last_inner;
  logic [7:0] compute_row;
  logic       merge_valid;
  logic [3:0] merge_lanes;
  logic [7:0] merge_row;
  logic [3:0] lane_selected;

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      lane_selected[t] = (write_mode[t] == 2'd1) || ((write_mode[t] == 2'd2) && compute_last_inner);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
      compute_valid <= 1'b0;
      merge_valid <= 1'b0;
    end else if (rotation_end) begin
      issue_valid <= read_valid;
      compute_valid <= issue_valid;
      merge_valid <= compute_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rotation_end) begin
      issue_first_inner <= first_inner;
      issue_first <= first;
      issue_last_inner <= last_inner;
      issue_row <= write_row;
      compute_last_inner <= issue_last_inner;
      compute_row <= issue_row;
      merge_lanes <= second_base ? {4{lane_selected[0]}} : lane_selected;
      merge_row <= compute_row;
    end
  end

  assign operand_enable = issue_valid;
  assign busy = waiting || read_valid || issue_valid || compute_valid || merge_valid;

  // datapath clock
  logic datapath_enable;
  logic datapath_clk;

  assign datapath_enable = read_valid || issue_valid || compute_valid || merge_valid || gate_force;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (datapath_enable),
    .scan_en   (scan_en),
    .gated_clk (datapath_clk)
  );

  // network selects for the thread of the next cycle
  logic [1:0] next_thread;

  assign next_thread = phase + 2'd1;
  assign source_select[0] = source_a[next_thread];
  assign source_select[1] = source_b[next_thread];
  assign source_select[2] = source_c[next_thread];

  // operation of the thread whose operands sit in the network registers next cycle
  logic        issue;
  logic [3:0]  issue_op;
  logic        issue_half_a;
  logic        issue_half_b;
  logic [1:0]  issue_add_sel;
  logic [31:0] issue_immediate;
  logic [2:0]  immediate_used;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue <= 1'b0;
    end else begin
      issue <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    issue_op <= op[phase];
    issue_half_a <= half_a[phase];
    issue_half_b <= half_b[phase];
    if (issue_first) begin
      issue_add_sel <= init1_sel[phase];
    end else if (issue_first_inner) begin
      issue_add_sel <= init0_sel[phase];
    end else begin
      issue_add_sel <= add_sel[phase];
    end
    issue_immediate <= immediate[phase];
    immediate_used[0] <= source_a[phase] == 4'd14;
    immediate_used[1] <= source_b[phase] == 4'd14;
    immediate_used[2] <= source_c[phase] == 4'd14;
  end

  // code 14 selects nothing in the network, so the immediate is OR-ed in
  logic [31:0] opa;
  logic [31:0] opb;
  logic [31:0] opc;

  assign opa = operand[0] | (immediate_used[0] ? issue_immediate : 32'd0);
  assign opb = operand[1] | (immediate_used[1] ? issue_immediate : 32'd0);
  assign opc = operand[2] | (immediate_used[2] ? issue_immediate : 32'd0);

  logic result_loaded;

  exec_unit u_exec (
    .clk          (datapath_clk),
    .rst          (rst),
    .issue        (issue),
    .op           (issue_op),
    .half_a       (issue_half_a),
    .half_b       (issue_half_b),
    .add_sel      (issue_add_sel),
    .opa          (opa),
    .opb          (opb),
    .opc          (opc),
    .result       (result_word),
    .result_valid (result_loaded)
  );

  // local memory
  memory_port u_memory (
    .clk          (clk),
    .datapath_clk (datapath_clk),
    .rst          (rst),
    .scan_mode    (scan_mode),
    .phase        (phase),
    .read_valid   (read_valid),
    .read_row     (read_row),
    .merge_valid  (merge_valid),
    .merge_lanes  (merge_lanes),
    .result       (result_word),
    .write_valid  (merge_valid && (|merge_lanes)),
    .write_row    (merge_row),
    .load_go      (load_go),
    .load_row     (load_row),
    .load_data    (load_data),
    .drain_go     (drain_go),
    .drain_row    (drain_row),
    .read_data    (read_data),
    .memory_word  (memory_word)
  );

endmodule
