module memory_dispatch #(
  parameter int STAGE_COUNT = 5
) (
  input  logic                           clk,
  input  logic                           rst,
  input  logic [1:0]                     phase,
  input  logic                           slot_schedule,

  input  logic                           load_valid,
  output logic                           load_ready,
  input  logic [2:0]                     load_stage,
  input  logic [7:0]                     load_row,
  input  logic [127:0]                   load_data,
  output logic                           load_done,

  input  logic                           drain_valid,
  output logic                           drain_ready,
  input  logic [2:0]                     drain_stage,
  input  logic [7:0]                     drain_row,
  output logic                           drain_rvalid,
  output logic [127:0]                   drain_rdata,

  output logic [STAGE_COUNT-1:0]         load_go,
  output logic [7:0]                     load_go_row,
  output logic [127:0]                   load_go_data,
  output logic [STAGE_COUNT-1:0]         drain_go,
  output logic [7:0]                     drain_go_row,
  input  logic [STAGE_COUNT-1:0][127:0]  read_data
);

  // load queue, two entries
  logic [1:0][2:0]   load_queue_stage;
  logic [1:0][7:0]   load_queue_row;
  logic [1:0][127:0] load_queue_data;
  logic              load_write_pointer;
  logic              load_read_pointer;
  logic [1:0]        load_count;
  logic              load_push;
  logic              load_pop;
  logic [1:0]        load_count_next;

  assign load_push = load_valid && load_ready;
  assign load_count_next = load_count + {1'b0, load_push} - {1'b0, load_pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      load_write_pointer <= 1'b0;
      load_read_pointer <= 1'b0;
      load_count <= 2'd0;
      load_ready <= 1'b0;
    end else begin
      if (load_push) begin
        load_write_pointer <= ~load_write_pointer;
      end
      if (load_pop) begin
        load_read_pointer <= ~load_read_pointer;
      end
      load_count <= load_count_next;
      load_ready <= load_count_next != 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (load_push) begin
      load_queue_stage[load_write_pointer] <= load_stage;
      load_queue_row[load_write_pointer] <= load_row;
      load_queue_data[load_write_pointer] <= load_data;
    end
  end

  // drain queue, two entries
  logic [1:0][2:0] drain_queue_stage;
  logic [1:0][7:0] drain_queue_row;
  logic            drain_write_pointer;
  logic            drain_read_pointer;
  logic [1:0]      drain_count;
  logic            drain_push;
  logic            drain_pop;
  logic [1:0]      drain_count_next;

  assign drain_push = drain_valid && drain_ready;
  assign drain_count_next = drain_count + {1'b0, drain_push} - {1'b0, drain_pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_write_pointer <= 1'b0;
      drain_read_pointer <= 1'b0;
      drain_count <= 2'd0;
      drain_ready <= 1'b0;
    end else begin
      if (drain_push) begin
        drain_write_pointer <= ~drain_write_pointer;
      end
      if (drain_pop) begin
        drain_read_pointer <= ~drain_read_pointer;
      end
      drain_count <= drain_count_next;
      drain_ready <= drain_count_next != 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_push) begin
      drain_queue_stage[drain_write_pointer] <= drain_stage;
      drain_queue_row[drain_write_pointer] <= drain_row;
    end
  end

  // slot choice for the access two cycles ahead: slot L is phase 2 and slot D
  // phase 3 while a nest runs; while idle a load and a drain to one memory
  // take turns
  logic       load_head_valid;
  logic       drain_head_valid;
  logic [2:0] load_head_stage;
  logic [2:0] drain_head_stage;
  logic       same_memory;
  logic       prefer_load;

  assign load_head_valid = load_count != 2'd0;
  assign drain_head_valid = drain_count != 2'd0;
  assign load_head_stage = load_queue_stage[load_read_pointer];
  assign drain_head_stage = drain_queue_stage[drain_read_pointer];
  assign same_memory = load_head_valid && drain_head_valid && (load_head_stage == drain_head_stage);

  always_comb begin
    if (slot_schedule) begin
      load_pop = load_head_valid && (phase == 2'd0);
      drain_pop = drain_head_valid && (phase == 2'd1);
    end else begin
      load_pop = load_head_valid && !(same_memory && !prefer_load);
      drain_pop = drain_head_valid && !(same_memory && prefer_load);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      prefer_load <= 1'b1;
    end else if (same_memory && !slot_schedule) begin
      prefer_load <= ~prefer_load;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      load_go <= '0;
      drain_go <= '0;
    end else begin
      for (int s = 0; s < STAGE_COUNT; s++) begin
        load_go[s] <= load_pop && (load_head_stage == s[2:0]);
        drain_go[s] <= drain_pop && (drain_head_stage == s[2:0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_pop) begin
      load_go_row <= load_queue_row[load_read_pointer];
      load_go_data <= load_queue_data[load_read_pointer];
    end
    if (drain_pop) begin
      drain_go_row <= drain_queue_row[drain_read_pointer];
    end
  end

  // load done once the macro has taken the write
  logic [1:0] load_delay;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_delay <= 2'd0;
      load_done <= 1'b0;
    end else begin
      load_delay <= {load_delay[0], load_pop};
      load_done <= load_delay[1];
    end
  end

  // drain data, captured in the cycle after the macro read
  logic [STAGE_COUNT-1:0] drain_access;
  logic [STAGE_COUNT-1:0] drain_capture;
  logic [2:0]             drain_delay;
  logic [127:0]           drain_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_access <= '0;
      drain_capture <= '0;
      drain_delay <= 3'd0;
      drain_rvalid <= 1'b0;
    end else begin
      drain_access <= drain_go;
      drain_capture <= drain_access;
      drain_delay <= {drain_delay[1:0], drain_pop};
      drain_rvalid <= drain_delay[2];
    end
  end

  always_comb begin
    drain_word = '0;
    for (int s = 0; s < STAGE_COUNT; s++) begin
      drain_word = drain_word | ({128{drain_capture[s]}} & read_data[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (drain_delay[2]) begin
      drain_rdata <= drain_word;
    end
  end

endmodule
