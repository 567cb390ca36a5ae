module address_generator (
  input  logic       clk,
  input  logic       rst,
  input  logic       launch,
  input  logic       rotation_end,
  input  logic       enable,

  input  logic [7:0] loop0_last,
  input  logic [7:0] loop1_last,
  input  logic [7:0] delay,
  input  logic [7:0] read_base,
  input  logic [7:0] read_stride0,
  input  logic [7:0] read_stride1,
  input  logic [7:0] write_base,
  input  logic [7:0] write_stride1,
  input  logic       write_target,

  output logic       waiting,
  output logic       read_valid,
  output logic [7:0] read_row,
  output logic       first_inner,
  output logic       first,
  output logic       last_inner,
  output logic [7:0] write_row,
  output logic       second_base
);

  // active copies
  logic [7:0] loop0_last_active;
  logic [7:0] loop1_last_active;
  logic [7:0] read_stride0_active;
  logic [7:0] read_stride1_active;
  logic [7:0] write_stride1_active;
  logic       write_target_active;

  always_ff @(posedge clk) begin
    if (launch) begin
      loop0_last_active <= loop0_last;
      loop1_last_active <= loop1_last;
      read_stride0_active <= read_stride0;
      read_stride1_active <= read_stride1;
      write_stride1_active <= write_stride1;
      write_target_active <= write_target;
    end
  end

  // loop state
  logic [7:0] delay_count;
  logic [7:0] index0;
  logic [7:0] index1;
  logic [7:0] outer_row;
  logic [7:0] second_row;
  logic       last;

  assign first_inner = index0 == 8'd0;
  assign first = first_inner && (index1 == 8'd0);
  assign last_inner = index0 == loop0_last_active;
  assign last = last_inner && (index1 == loop1_last_active);
  assign write_row = write_target_active ? second_row : read_row;
  assign second_base = write_target_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting <= 1'b0;
      read_valid <= 1'b0;
    end else if (launch) begin
      waiting <= enable && (delay != 8'd0);
      read_valid <= enable && (delay == 8'd0);
    end else if (rotation_end) begin
      if (waiting && (delay_count == 8'd1)) begin
        waiting <= 1'b0;
        read_valid <= 1'b1;
      end else if (read_valid && last) begin
        read_valid <= 1'b0;
      end
    end
  end

  // rows advance by strides only, no multiplier
  always_ff @(posedge clk) begin
    if (launch) begin
      delay_count <= delay;
      index0 <= 8'd0;
      index1 <= 8'd0;
      read_row <= read_base;
      outer_row <= read_base;
      second_row <= write_base;
    end else if (rotation_end) begin
      if (waiting) begin
        delay_count <= delay_count - 8'd1;
      end
      if (read_valid) begin
        if (last_inner) begin
          index0 <= 8'd0;
          index1 <= index1 + 8'd1;
          outer_row <= outer_row + read_stride1_active;
          read_row <= outer_row + read_stride1_active;
          second_row <= second_row + write_stride1_active;
        end else begin
          index0 <= index0 + 8'd1;
          read_row <= read_row + read_stride0_active;
        end
      end
    end
  end

endmodule
