module cgra_array #(
  parameter int STAGE_COUNT = 5
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_mode,
  input  logic         scan_en,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         reg_err,

  input  logic         load_valid,
  output logic         load_ready,
  input  logic [2:0]   load_stage,
  input  logic [7:0]   load_row,
  input  logic [127:0] load_data,
  output logic         load_done,

  input  logic         drain_valid,
  output logic         drain_ready,
  input  logic [2:0]   drain_stage,
  input  logic [7:0]   drain_row,
  output logic         drain_rvalid,
  output logic [127:0] drain_rdata,

  output logic         done,
  output logic         irq
);

  logic [STAGE_COUNT-1:0]            config_write;
  logic [STAGE_COUNT-1:0][31:0]      config_rdata;
  logic [STAGE_COUNT-1:0]            stage_busy;
  logic [1:0]                        phase;
  logic                              launch;
  logic [STAGE_COUNT-1:0]            stage_enable;
  logic                              slot_schedule;
  logic                              gate_force;

  control #(
    .STAGE_COUNT (STAGE_COUNT)
  ) u_control (
    .clk           (clk),
    .rst           (rst),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .reg_err       (reg_err),
    .config_write  (config_write),
    .config_rdata  (config_rdata),
    .stage_busy    (stage_busy),
    .phase         (phase),
    .launch        (launch),
    .stage_enable  (stage_enable),
    .slot_schedule (slot_schedule),
    .gate_force    (gate_force),
    .done          (done),
    .irq           (irq)
  );

  logic [STAGE_COUNT-1:0]            load_go;
  logic [7:0]                        load_go_row;
  logic [127:0]                      load_go_data;
  logic [STAGE_COUNT-1:0]            drain_go;
  logic [7:0]                        drain_go_row;
  logic [STAGE_COUNT-1:0][127:0]     read_data;

  memory_dispatch #(
    .STAGE_COUNT (STAGE_COUNT)
  ) u_dispatch (
    .clk           (clk),
    .rst           (rst),
    .phase         (phase),
    .slot_schedule (slot_schedule),
    .load_valid    (load_valid),
    .load_ready    (load_ready),
    .load_stage    (load_stage),
    .load_row      (load_row),
    .load_data     (load_data),
    .load_done     (load_done),
    .drain_valid   (drain_valid),
    .drain_ready   (drain_ready),
    .drain_stage   (drain_stage),
    .drain_row     (drain_row),
    .drain_rvalid  (drain_rvalid),
    .drain_rdata   (drain_rdata),
    .load_go       (load_go),
    .load_go_row   (load_go_row),
    .load_go_data  (load_go_data),
    .drain_go      (drain_go),
    .drain_go_row  (drain_go_row),
    .read_data     (read_data)
  );

  logic [STAGE_COUNT-1:0][2:0][3:0]  source_select;
  logic [STAGE_COUNT-1:0]            operand_enable;
  logic [STAGE_COUNT-1:0][2:0][31:0] operand;
  logic [STAGE_COUNT-1:0][31:0]      result_word;
  logic [STAGE_COUNT-1:0][31:0]      memory_word;

  operand_network #(
    .STAGE_COUNT (STAGE_COUNT)
  ) u_network (
    .clk            (clk),
    .source_select  (source_select),
    .operand_enable (operand_enable),
    .result_word    (result_word),
    .memory_word    (memory_word),
    .operand        (operand)
  );

  for (genvar s = 0; s < STAGE_COUNT; s++) begin : g_stage
    stage u_stage (
      .clk            (clk),
      .rst            (rst),
      .scan_mode      (scan_mode),
      .scan_en        (scan_en),
      .phase          (phase),
      .launch         (launch),
      .enable         (stage_enable[s]),
      .gate_force     (gate_force),
      .config_write   (config_write[s]),
      .config_word    (reg_addr[7:2]),
      .config_wdata   (reg_wdata),
      .config_rdata   (config_rdata[s]),
      .source_select  (source_select[s]),
      .operand_enable (operand_enable[s]),
      .operand        (operand[s]),
      .result_word    (result_word[s]),
      .memory_word    (memory_word[s]),
      .load_go        (load_go[s]),
      .load_row       (load_go_row),
      .load_data      (load_go_data),
      .drain_go       (drain_go[s]),
      .drain_row      (drain_go_row),
      .read_data      (read_data[s]),
      .busy           (stage_busy[s])
    );
  end

endmodule
