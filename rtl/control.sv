module control #(
  parameter int STAGE_COUNT = 5
) (
  input  logic                          clk,
  input  logic                          rst,

  input  logic                          reg_req,
  input  logic                          reg_write,
  input  logic [11:0]                   reg_addr,
  input  logic [31:0]                   reg_wdata,
  output logic                          reg_ack,
  output logic [31:0]                   reg_rdata,
  output logic                          reg_err,

  output logic [STAGE_COUNT-1:0]        config_write,
  input  logic [STAGE_COUNT-1:0][31:0]  config_rdata,

  input  logic [STAGE_COUNT-1:0]        stage_busy,
  output logic [1:0]                    phase,
  output logic                          launch,
  output logic [STAGE_COUNT-1:0]        stage_enable,
  output logic                          slot_schedule,
  output logic                          gate_force,

  output logic                          done,
  output logic                          irq
);

  // rotation counter
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // clock gates stay open through reset and two cycles after it
  logic [1:0] reset_tail;

  always_ff @(posedge clk) begin
    reset_tail <= {reset_tail[0], rst};
  end

  assign gate_force = rst | reset_tail[0] | reset_tail[1];

  // address decode
  logic [3:0] page;
  logic [5:0] word;
  logic       global_page;
  logic       stage_page;
  logic       global_mapped;
  logic       stage_mapped;
  logic       mapped;
  logic [3:0] stage_index;

  assign page = reg_addr[11:8];
  assign word = reg_addr[7:2];
  assign global_page = page == 4'd0;
  assign stage_page = (page != 4'd0) && ({28'd0, page} <= STAGE_COUNT);
  assign stage_index = page - 4'd1;
  assign global_mapped = global_page && (word <= 6'd5);
  assign stage_mapped = stage_page && ((word <= 6'd3) || ((word <= 6'd17) && !word[1]));
  assign mapped = global_mapped || stage_mapped;

  always_comb begin
    for (int s = 0; s < STAGE_COUNT; s++) begin
      config_write[s] = reg_req && reg_write && stage_mapped && (stage_index == s[3:0]);
    end
  end

  logic write_global;
  logic start_write;
  logic irq_write;
  logic irq_enable_write;
  logic stage_enable_write;

  assign write_global = reg_req && reg_write && global_mapped;
  assign start_write = write_global && (word == 6'd1) && reg_wdata[0];
  assign irq_write = write_global && (word == 6'd3);
  assign irq_enable_write = write_global && (word == 6'd4);
  assign stage_enable_write = write_global && (word == 6'd5);

  // start, held start and nest end
  logic       running;
  logic       start_request;
  logic       held;
  logic       launch_armed;
  logic       all_idle;
  logic       ended_once;
  logic       nest_end;
  logic       start_refused;
  logic       running_next;
  logic       start_request_next;
  logic       held_next;
  logic       ended_once_next;
  logic [7:0] nests;

  // stage state moves only at rotation boundaries, so the phase 1 sample is
  // still current in phase 2
  always_ff @(posedge clk) begin
    all_idle <= ~|stage_busy;
  end

  assign nest_end = running && (phase == 2'd2) && all_idle;
  assign launch = launch_armed;
  assign start_refused = start_write && held;

  always_comb begin
    running_next = running;
    start_request_next = start_request;
    held_next = held;
    ended_once_next = ended_once;

    if (nest_end) begin
      running_next = 1'b0;
      ended_once_next = 1'b1;
      if (held) begin
        held_next = 1'b0;
        start_request_next = 1'b1;
      end
    end

    if (launch) begin
      running_next = 1'b1;
      start_request_next = 1'b0;
    end

    if (start_write && !held) begin
      if (nest_end || (!running && !start_request)) begin
        start_request_next = 1'b1;
      end else begin
        held_next = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      start_request <= 1'b0;
      held <= 1'b0;
      launch_armed <= 1'b0;
      ended_once <= 1'b0;
      done <= 1'b0;
      nests <= 8'd0;
    end else begin
      running <= running_next;
      start_request <= start_request_next;
      held <= held_next;
      ended_once <= ended_once_next;
      launch_armed <= (phase == 2'd2) && ((start_request && !running) || (held && nest_end));
      done <= ended_once_next && !running_next && !held_next;
      if (nest_end) begin
        nests <= nests + 8'd1;
      end
    end
  end

  // a beat decided now reaches its memory two cycles later, so the slot
  // schedule already applies while a start waits for its rotation boundary
  assign slot_schedule = running || start_request;

  // global registers
  logic [1:0] irq_status;
  logic [1:0] irq_enable;
  logic [1:0] irq_status_next;

  assign irq_status_next = (irq_status & ~({2{irq_write}} & reg_wdata[1:0])) | {start_refused, nest_end};

  always_ff @(posedge clk) begin
    if (rst) begin
      irq_status <= 2'd0;
      irq_enable <= 2'd0;
      stage_enable <= '0;
      irq <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      if (irq_enable_write) begin
        irq_enable <= reg_wdata[1:0];
      end
      if (stage_enable_write) begin
        stage_enable <= reg_wdata[STAGE_COUNT-1:0];
      end
      irq <= |(irq_status_next & (irq_enable_write ? reg_wdata[1:0] : irq_enable));
    end
  end

  // read data
  logic [31:0] global_rdata;
  logic [31:0] stage_rdata;
  logic [31:0] read_word;

  always_comb begin
    case (word[2:0])
      3'd0: global_rdata = {24'd0, 4'd4, 4'(STAGE_COUNT)};
      3'd2: global_rdata = {16'd0, nests, 5'd0, done, held, running || start_request};
      3'd3: global_rdata = {30'd0, irq_status};
      3'd4: global_rdata = {30'd0, irq_enable};
      3'd5: global_rdata = {{(32-STAGE_COUNT){1'b0}}, stage_enable};
      default: global_rdata = 32'd0;
    endcase
  end

  always_comb begin
    stage_rdata = 32'd0;
    for (int s = 0; s < STAGE_COUNT; s++) begin
      if (stage_index == s[3:0]) begin
        stage_rdata = config_rdata[s];
      end
    end
  end

  assign read_word = global_page ? global_rdata : stage_rdata;

  // register bus response
  always_ff @(posedge clk) begin
    if (rst) begin
      reg_ack <= 1'b0;
      reg_err <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      reg_ack <= reg_req;
      reg_err <= reg_req && (!mapped || start_refused);
      reg_rdata <= (reg_req && !reg_write && mapped) ? read_word : 32'd0;
    end
  end

endmodule
