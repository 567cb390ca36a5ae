module axi_skid #(
  parameter int WIDTH = 8,
  parameter int RESET_WIDTH = 0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             in_fire;
  logic             out_free;
  logic             spare_valid_next;

  assign in_fire = in_valid & in_ready;
  assign out_free = out_ready | ~out_valid;
  assign spare_valid_next = out_free ? 1'b0 : (spare_valid | in_fire);

  // in_ready is its own flop so that it is low during reset
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid <= spare_valid | in_fire;
      end
      spare_valid <= spare_valid_next;
      in_ready <= ~spare_valid_next;
    end
  end

  // data registers
  // the output word loads only with a beat, so response fields never pick up an idle input
  logic             load;
  logic [WIDTH-1:0] next_data;

  assign load = out_free & (spare_valid | in_fire);
  assign next_data = spare_valid ? spare_data : in_data;

  always_ff @(posedge clk) begin
    if (in_fire && !out_free) begin
      spare_data <= in_data;
    end
  end

  if (RESET_WIDTH == 0) begin : g_plain
    always_ff @(posedge clk) begin
      if (load) begin
        out_data <= next_data;
      end
    end
  end else begin : g_reset_field
    // response fields start at zero, so they are known from reset on
    always_ff @(posedge clk) begin
      if (load) begin
        out_data[WIDTH-1:RESET_WIDTH] <= next_data[WIDTH-1:RESET_WIDTH];
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        out_data[RESET_WIDTH-1:0] <= '0;
      end else if (load) begin
        out_data[RESET_WIDTH-1:0] <= next_data[RESET_WIDTH-1:0];
      end
    end
  end

endmodule
