module memory_port (
  input  logic         clk,
  input  logic         datapath_clk,
  input  logic         rst,
  input  logic         scan_mode,
  input  logic [1:0]   phase,

  // thread row read, slot R
  input  logic         read_valid,
  input  logic [7:0]   read_row,

  // write-back, merged during the rotation before slot W
  input  logic         merge_valid,
  input  logic [3:0]   merge_lanes,
  input  logic [31:0]  result,
  input  logic         write_valid,
  input  logic [7:0]   write_row,

  // host beats, already placed in slots L and D
  input  logic         load_go,
  input  logic [7:0]   load_row,
  input  logic [127:0] load_data,
  input  logic         drain_go,
  input  logic [7:0]   drain_row,

  output logic [127:0] read_data,
  output logic [31:0]  memory_word
);

  // macro inputs, set one cycle ahead of the access
  logic         chip_enable;
  logic         write_enable;
  logic         write_back;
  logic [7:0]   address;
  logic [127:0] beat_data;
  logic [127:0] merge_row;
  logic [127:0] write_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      chip_enable <= 1'b0;
      write_enable <= 1'b0;
      write_back <= 1'b0;
    end else begin
      chip_enable <= 1'b0;
      write_enable <= 1'b0;
      write_back <= 1'b0;
      if ((phase == 2'd0) && read_valid) begin
        chip_enable <= 1'b1;
      end else if ((phase == 2'd3) && write_valid) begin
        chip_enable <= 1'b1;
        write_enable <= 1'b1;
        write_back <= 1'b1;
      end else if (load_go) begin
        chip_enable <= 1'b1;
        write_enable <= 1'b1;
      end else if (drain_go) begin
        chip_enable <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if ((phase == 2'd0) && read_valid) begin
      address <= read_row;
    end else if ((phase == 2'd3) && write_valid) begin
      address <= write_row;
    end else if (load_go) begin
      address <= load_row;
    end else if (drain_go) begin
      address <= drain_row;
    end
  end

  always_ff @(posedge clk) begin
    if (load_go) begin
      beat_data <= load_data;
    end
  end

  assign write_data = write_back ? merge_row : beat_data;

  sram_256x128 u_sram (
    .clk          (clk),
    .scan_mode    (scan_mode),
    .chip_enable  (chip_enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data),
    .read_data    (read_data)
  );

  // memory read word: the row read in slot R (phase 1) is captured in phase 2
  // and then held for three more rotations, because the write-back of the
  // same iteration keeps its unwritten lanes from this copy
  logic [127:0] read_row_data;
  logic [127:0] hold1;
  logic [127:0] hold2;

  always_ff @(posedge datapath_clk) begin
    if (rst) begin
      read_row_data <= '0;
    end else if ((phase == 2'd2) && read_valid) begin
      read_row_data <= read_data;
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (phase == 2'd2) begin
      hold1 <= read_row_data;
      hold2 <= hold1;
    end
  end

  // lane t of the write-back row takes the result in thread t's cycle
  always_ff @(posedge datapath_clk) begin
    if (merge_valid) begin
      if (phase == 2'd0) begin
        merge_row <= hold2;
        if (merge_lanes[0]) begin
          merge_row[31:0] <= result;
        end
      end else begin
        for (int t = 1; t < 4; t++) begin
          if ((phase == t[1:0]) && merge_lanes[t]) begin
            merge_row[32*t +: 32] <= result;
          end
        end
      end
    end
  end

  // the network sees lane t in thread t's cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      memory_word <= 32'd0;
    end else begin
      case (phase)
        2'd0: memory_word <= read_row_data[63:32];
        2'd1: memory_word <= read_row_data[95:64];
        2'd2: memory_word <= read_row_data[127:96];
        default: memory_word <= read_row_data[31:0];
      endcase
    end
  end

endmodule
