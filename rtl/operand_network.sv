module operand_network #(
  parameter int STAGE_COUNT = 5
) (
  input  logic                                clk,
  input  logic [STAGE_COUNT-1:0][2:0][3:0]    source_select,
  input  logic [STAGE_COUNT-1:0]              operand_enable,
  input  logic [STAGE_COUNT-1:0][31:0]        result_word,
  input  logic [STAGE_COUNT-1:0][31:0]        memory_word,
  output logic [STAGE_COUNT-1:0][2:0][31:0]   operand
);

  localparam int SOURCES = 2 * STAGE_COUNT;

  // sources in ring order of each destination: code 2k is the result word of
  // stage d - k, code 2k + 1 its memory read word
  logic [STAGE_COUNT-1:0][SOURCES-1:0][31:0] ring_source;

  always_comb begin
    for (int d = 0; d < STAGE_COUNT; d++) begin
      for (int k = 0; k < STAGE_COUNT; k++) begin
        ring_source[d][2*k] = result_word[(d - k + STAGE_COUNT) % STAGE_COUNT];
        ring_source[d][2*k+1] = memory_word[(d - k + STAGE_COUNT) % STAGE_COUNT];
      end
    end
  end

  // one-hot selects, registered a cycle ahead; codes without a source select
  // nothing and give zero
  logic [STAGE_COUNT-1:0][2:0][SOURCES-1:0] select;

  always_ff @(posedge clk) begin
    for (int d = 0; d < STAGE_COUNT; d++) begin
      for (int o = 0; o < 3; o++) begin
        for (int c = 0; c < SOURCES; c++) begin
          select[d][o][c] <= source_select[d][o] == c[3:0];
        end
      end
    end
  end

  // and-or multiplexers into the operand registers
  logic [STAGE_COUNT-1:0][2:0][31:0] selected;

  always_comb begin
    selected = '0;
    for (int d = 0; d < STAGE_COUNT; d++) begin
      for (int o = 0; o < 3; o++) begin
        for (int c = 0; c < SOURCES; c++) begin
          selected[d][o] = selected[d][o] | ({32{select[d][o][c]}} & ring_source[d][c]);
        end
      end
    end
  end

  // a stage's operand registers load only in its issue rotations
  always_ff @(posedge clk) begin
    for (int d = 0; d < STAGE_COUNT; d++) begin
      if (operand_enable[d]) begin
        operand[d] <= selected[d];
      end
    end
  end

endmodule
