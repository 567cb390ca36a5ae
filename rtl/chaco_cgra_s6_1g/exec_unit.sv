module exec_unit (
  input  logic        clk,
  input  logic        rst,
  input  logic        issue,
  input  logic [3:0]  op,
  input  logic        half_a,
  input  logic        half_b,
  input  logic [1:0]  add_sel,
  input  logic [31:0] opa,
  input  logic [31:0] opb,
  input  logic [31:0] opc,
  output logic [31:0] result,
  output logic        result_valid
);

  localparam logic [3:0] OP_FMA  = 4'd0;
  localparam logic [3:0] OP_IADD = 4'd1;
  localparam logic [3:0] OP_ISUB = 4'd2;
  localparam logic [3:0] OP_AND  = 4'd3;
  localparam logic [3:0] OP_OR   = 4'd4;
  localparam logic [3:0] OP_XOR  = 4'd5;
  localparam logic [3:0] OP_SHL  = 4'd6;
  localparam logic [3:0] OP_SHR  = 4'd7;
  localparam logic [3:0] OP_SRA  = 4'd8;
  localparam logic [3:0] OP_SAD  = 4'd9;
  localparam logic [3:0] OP_PASS = 4'd10;

  // the fma sum is formed in a 55-bit window with the product at bits 27:12.
  // the addend is shifted right from bits 53:30, and whatever falls below bit 1
  // becomes a sticky bit at bit 0. an addend more than 18 places above the
  // product stays at bits 53:30, where the product still only reaches the
  // round and sticky bits.

  // x1 capture
  logic        x1_valid;
  logic [3:0]  x1_op;
  logic        x1_half_a;
  logic        x1_half_b;
  logic [1:0]  x1_add_sel;
  logic [31:0] x1_a;
  logic [31:0] x1_b;
  logic [31:0] x1_c;

  always_ff @(posedge clk) begin
    if (rst) begin
      x1_valid <= 1'b0;
    end else begin
      x1_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      x1_op <= op;
      x1_half_a <= half_a;
      x1_half_b <= half_b;
      x1_add_sel <= add_sel;
      x1_a <= opa;
      x1_b <= opb;
      x1_c <= opc;
    end
  end

  // bf16 half select and unpack
  logic [15:0] a_half;
  logic [15:0] b_half;
  logic        a_zero;
  logic        b_zero;
  logic        a_inf;
  logic        b_inf;
  logic        a_nan;
  logic        b_nan;

  assign a_half = x1_half_a ? x1_a[31:16] : x1_a[15:0];
  assign b_half = x1_half_b ? x1_b[31:16] : x1_b[15:0];
  assign a_zero = a_half[14:7] == 8'd0;
  assign b_zero = b_half[14:7] == 8'd0;
  assign a_inf = (a_half[14:7] == 8'hff) && (a_half[6:0] == 7'd0);
  assign b_inf = (b_half[14:7] == 8'hff) && (b_half[6:0] == 7'd0);
  assign a_nan = (a_half[14:7] == 8'hff) && (a_half[6:0] != 7'd0);
  assign b_nan = (b_half[14:7] == 8'hff) && (b_half[6:0] != 7'd0);

  // integer operations
  logic [31:0] int_addsub;
  logic [31:0] int_shl;
  logic [31:0] int_shr;
  logic [31:0] int_sra;
  logic [31:0] sad_diff;
  logic [31:0] int_x1;

  assign int_addsub = (x1_op == OP_ISUB) ? x1_a - x1_b : x1_a + x1_b;

  // one right shifter serves all three shifts, so the shift amount drives 32 multiplexers, not 96.
  // a left shift runs through it bit-reversed
  logic        shift_left;
  logic        shift_fill;
  logic [31:0] shift_in;
  logic [63:0] shift_wide;
  logic [31:0] shift_out;

  assign shift_left = x1_op == OP_SHL;
  assign shift_fill = (x1_op == OP_SRA) && x1_a[31];
  assign shift_in = shift_left ? {<<{x1_a}} : x1_a;
  assign shift_wide = {{32{shift_fill}}, shift_in} >> x1_b[4:0];
  assign shift_out = shift_wide[31:0];
  assign int_shl = {<<{shift_out}};
  assign int_shr = shift_out;
  assign int_sra = shift_out;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (x1_a[8*i +: 8] >= x1_b[8*i +: 8]) begin
        sad_diff[8*i +: 8] = x1_a[8*i +: 8] - x1_b[8*i +: 8];
      end else begin
        sad_diff[8*i +: 8] = x1_b[8*i +: 8] - x1_a[8*i +: 8];
      end
    end
  end

  always_comb begin
    case (x1_op)
      OP_IADD: int_x1 = int_addsub;
      OP_ISUB: int_x1 = int_addsub;
      OP_AND:  int_x1 = x1_a & x1_b;
      OP_OR:   int_x1 = x1_a | x1_b;
      OP_XOR:  int_x1 = x1_a ^ x1_b;
      OP_SHL:  int_x1 = int_shl;
      OP_SHR:  int_x1 = int_shr;
      OP_SRA:  int_x1 = int_sra;
      OP_SAD:  int_x1 = sad_diff;
      OP_PASS: int_x1 = x1_a;
      default: int_x1 = 32'd0;
    endcase
  end

  // x2
  logic        x2_valid;
  logic        x2_fma;
  logic        x2_sad;
  logic        x2_int_addend;
  logic [1:0]  x2_add_sel;
  logic [31:0] x2_c;
  logic        x2_a_sign;
  logic        x2_b_sign;
  logic [7:0]  x2_a_exp;
  logic [7:0]  x2_b_exp;
  logic [6:0]  x2_a_man;
  logic [6:0]  x2_b_man;
  logic        x2_a_zero;
  logic        x2_b_zero;
  logic        x2_a_inf;
  logic        x2_b_inf;
  logic        x2_a_nan;
  logic        x2_b_nan;
  logic [31:0] x2_int;

  always_ff @(posedge clk) begin
    if (rst) begin
      x2_valid <= 1'b0;
    end else begin
      x2_valid <= x1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (x1_valid) begin
      x2_fma <= x1_op == OP_FMA;
      x2_sad <= x1_op == OP_SAD;
      x2_int_addend <= (x1_op == OP_IADD) || (x1_op == OP_ISUB) || (x1_op == OP_SAD);
      x2_add_sel <= x1_add_sel;
      x2_c <= x1_c;
      x2_a_sign <= a_half[15];
      x2_b_sign <= b_half[15];
      x2_a_exp <= a_half[14:7];
      x2_b_exp <= b_half[14:7];
      x2_a_man <= a_half[6:0];
      x2_b_man <= b_half[6:0];
      x2_a_zero <= a_zero;
      x2_b_zero <= b_zero;
      x2_a_inf <= a_inf;
      x2_b_inf <= b_inf;
      x2_a_nan <= a_nan;
      x2_b_nan <= b_nan;
      x2_int <= int_x1;
    end
  end

  // significand product and exponent sum
  logic [15:0] product;
  logic [10:0] product_shift;
  logic [9:0]  sad_sum;

  assign product = {1'b1, x2_a_man} * {1'b1, x2_b_man};

  // addend right shift before the addend exponent is known: ea + eb - 100
  assign product_shift = {3'b000, x2_a_exp} + {3'b000, x2_b_exp} - 11'd100;

  assign sad_sum = {2'b00, x2_int[7:0]} + {2'b00, x2_int[15:8]} + {2'b00, x2_int[23:16]} + {2'b00, x2_int[31:24]};

  // x3
  logic        x3_valid;
  logic        x3_fma;
  logic        x3_int_addend;
  logic [1:0]  x3_add_sel;
  logic [31:0] x3_c;
  logic [15:0] x3_product;
  logic [10:0] x3_product_shift;
  logic        x3_product_sign;
  logic        x3_product_zero;
  logic        x3_product_inf;
  logic        x3_product_nan;
  logic [31:0] x3_int;

  always_ff @(posedge clk) begin
    if (rst) begin
      x3_valid <= 1'b0;
    end else begin
      x3_valid <= x2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (x2_valid) begin
      x3_fma <= x2_fma;
      x3_int_addend <= x2_int_addend;
      x3_add_sel <= x2_add_sel;
      x3_c <= x2_c;
      x3_product <= (x2_a_zero || x2_b_zero) ? 16'd0 : product;
      x3_product_shift <= product_shift;
      x3_product_sign <= x2_a_sign ^ x2_b_sign;
      x3_product_zero <= x2_a_zero || x2_b_zero;
      x3_product_inf <= x2_a_inf || x2_b_inf;
      x3_product_nan <= x2_a_nan || x2_b_nan || (x2_a_inf && x2_b_zero) || (x2_b_inf && x2_a_zero);
      x3_int <= x2_sad ? {22'd0, sad_sum} : x2_int;
    end
  end

  // addend select
  logic [31:0] addend;
  logic        c_sign;
  logic [7:0]  c_exp;
  logic        c_zero;
  logic        c_inf;
  logic        c_nan;

  always_comb begin
    case (x3_add_sel)
      2'd0:    addend = x3_c;
      2'd2:    addend = result;
      default: addend = 32'd0;
    endcase
  end

  assign c_sign = addend[31];
  assign c_exp = addend[30:23];
  assign c_inf = (c_exp == 8'hff) && (addend[22:0] == 23'd0);
  assign c_nan = (c_exp == 8'hff) && (addend[22:0] != 23'd0);

  // exponent compare
  logic [10:0] shift_raw;
  logic        addend_above;
  logic        addend_anchor;
  logic        shift_beyond;
  logic [10:0] base_exp;

  // the difference and the zero test are formed for each addend source and chosen after, so that
  // the subtraction starts at the registers and not behind the addend multiplexer
  logic [10:0] shift_from_c;
  logic [10:0] shift_from_result;

  assign shift_from_c = x3_product_shift - {3'b000, x3_c[30:23]};
  assign shift_from_result = x3_product_shift - {3'b000, result[30:23]};

  always_comb begin
    case (x3_add_sel)
      2'd0: begin
        shift_raw = shift_from_c;
        c_zero = x3_c[30:23] == 8'd0;
      end
      2'd2: begin
        shift_raw = shift_from_result;
        c_zero = result[30:23] == 8'd0;
      end
      default: begin
        shift_raw = x3_product_shift;
        c_zero = 1'b1;
      end
    endcase
  end

  assign addend_above = !c_zero && shift_raw[10];
  assign addend_anchor = x3_product_zero || addend_above;
  assign shift_beyond = shift_raw[10:6] != 5'd0;

  // biased exponent of window bit 54
  assign base_exp = addend_anchor ? {3'b000, c_exp} + 11'd1 : x3_product_shift + 11'd1;

  // alignment
  // the shifter starts on the low bits of the difference, and the anchored and far cases, which
  // need its sign and top bits, choose among fixed windows after it. a zero addend gives a zero
  // window in every case
  logic [23:0] c_man;
  logic [77:0] aligned;
  logic [54:0] window_shifted;
  logic [54:0] window_anchored;
  logic [54:0] window_beyond;
  logic [54:0] addend_window;

  assign c_man = {1'b1, addend[22:0]};
  assign aligned = {c_man, 54'd0} >> shift_raw[5:0];
  assign window_shifted = {1'b0, aligned[77:25], aligned[24:0] != 25'd0};
  assign window_anchored = {1'b0, c_man, 30'd0};
  assign window_beyond = {54'd0, c_man[23:9] != 15'd0};

  always_comb begin
    if (c_zero) begin
      addend_window = 55'd0;
    end else if (addend_anchor) begin
      addend_window = window_anchored;
    end else if (shift_beyond) begin
      addend_window = window_beyond;
    end else begin
      addend_window = window_shifted;
    end
  end

  // x4
  logic        x4_valid;
  logic        x4_fma;
  logic [31:0] x4_x;
  logic [54:0] x4_y;
  logic        x4_subtract;
  logic        x4_sign;
  logic [10:0] x4_base_exp;
  logic        x4_nan;
  logic        x4_inf;
  logic        x4_inf_sign;
  logic        x4_zero_sign;

  always_ff @(posedge clk) begin
    if (rst) begin
      x4_valid <= 1'b0;
    end else begin
      x4_valid <= x3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (x3_valid) begin
      x4_fma <= x3_fma;
      x4_x <= x3_fma ? {4'd0, x3_product, 12'd0} : x3_int;
      if (x3_fma) begin
        x4_y <= addend_window;
      end else if (x3_int_addend) begin
        x4_y <= {23'd0, addend};
      end else begin
        x4_y <= 55'd0;
      end
      x4_subtract <= x3_fma && (x3_product_sign ^ c_sign);
      x4_sign <= x3_product_sign;
      x4_base_exp <= base_exp;
      x4_nan <= x3_product_nan || c_nan || (x3_product_inf && c_inf && (x3_product_sign ^ c_sign));
      x4_inf <= x3_product_inf || c_inf;
      x4_inf_sign <= x3_product_inf ? x3_product_sign : c_sign;
      x4_zero_sign <= x3_product_zero && c_zero && x3_product_sign && c_sign;
    end
  end

  // wide add
  logic [54:0] x_window;
  logic [54:0] sum;
  logic [55:0] diff_xy;
  logic [54:0] diff_yx;
  logic        negative;
  logic [54:0] magnitude;

  assign x_window = {23'd0, x4_x};
  assign sum = x_window + x4_y;
  assign diff_xy = {1'b0, x_window} - {1'b0, x4_y};
  assign diff_yx = x4_y - x_window;
  assign negative = x4_subtract && diff_xy[55];

  always_comb begin
    if (!x4_subtract) begin
      magnitude = sum;
    end else if (diff_xy[55]) begin
      magnitude = diff_yx;
    end else begin
      magnitude = diff_xy[54:0];
    end
  end

  // leading zero count
  // each candidate of the magnitude is counted while the subtraction's sign settles, and the sign
  // then chooses the count with the magnitude
  function automatic logic [6:0] count_lead_zeros(input logic [54:0] value);
    logic [63:0] bits;
    logic [31:0] valid_1;
    logic [5:0]  count_1 [32];
    logic [15:0] valid_2;
    logic [5:0]  count_2 [16];
    logic [7:0]  valid_3;
    logic [5:0]  count_3 [8];
    logic [3:0]  valid_4;
    logic [5:0]  count_4 [4];
    logic [1:0]  valid_5;
    logic [5:0]  count_5 [2];

    bits = {value, 9'd0};
    for (int i = 0; i < 32; i++) begin
      valid_1[i] = bits[2*i+1] || bits[2*i];
      count_1[i] = {5'd0, !bits[2*i+1]};
    end
    for (int i = 0; i < 16; i++) begin
      valid_2[i] = valid_1[2*i+1] || valid_1[2*i];
      count_2[i] = valid_1[2*i+1] ? count_1[2*i+1] : (count_1[2*i] | 6'd2);
    end
    for (int i = 0; i < 8; i++) begin
      valid_3[i] = valid_2[2*i+1] || valid_2[2*i];
      count_3[i] = valid_2[2*i+1] ? count_2[2*i+1] : (count_2[2*i] | 6'd4);
    end
    for (int i = 0; i < 4; i++) begin
      valid_4[i] = valid_3[2*i+1] || valid_3[2*i];
      count_4[i] = valid_3[2*i+1] ? count_3[2*i+1] : (count_3[2*i] | 6'd8);
    end
    for (int i = 0; i < 2; i++) begin
      valid_5[i] = valid_4[2*i+1] || valid_4[2*i];
      count_5[i] = valid_4[2*i+1] ? count_4[2*i+1] : (count_4[2*i] | 6'd16);
    end
    return {!(valid_5[1] || valid_5[0]), valid_5[1] ? count_5[1] : (count_5[0] | 6'd32)};
  endfunction

  logic [6:0]  count_sum;
  logic [6:0]  count_xy;
  logic [6:0]  count_yx;
  logic        magnitude_zero;
  logic [5:0]  lead_zeros;

  assign count_sum = count_lead_zeros(sum);
  assign count_xy = count_lead_zeros(diff_xy[54:0]);
  assign count_yx = count_lead_zeros(diff_yx);

  always_comb begin
    if (!x4_subtract) begin
      {magnitude_zero, lead_zeros} = count_sum;
    end else if (diff_xy[55]) begin
      {magnitude_zero, lead_zeros} = count_yx;
    end else begin
      {magnitude_zero, lead_zeros} = count_xy;
    end
  end

  // x5
  logic        x5_valid;
  logic        x5_fma;
  logic [54:0] x5_magnitude;
  logic [5:0]  x5_lead_zeros;
  logic        x5_zero;
  logic        x5_sign;
  logic [10:0] x5_base_exp;
  logic        x5_nan;
  logic        x5_inf;
  logic        x5_inf_sign;
  logic        x5_zero_sign;

  always_ff @(posedge clk) begin
    if (rst) begin
      x5_valid <= 1'b0;
    end else begin
      x5_valid <= x4_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (x4_valid) begin
      x5_fma <= x4_fma;
      x5_magnitude <= magnitude;
      x5_lead_zeros <= x4_fma ? lead_zeros : 6'd23;
      x5_zero <= magnitude_zero;
      x5_sign <= x4_sign ^ negative;
      x5_base_exp <= x4_base_exp;
      x5_nan <= x4_nan;
      x5_inf <= x4_inf;
      x5_inf_sign <= x4_inf_sign;
      x5_zero_sign <= x4_zero_sign;
    end
  end

  // normalization, integer results move to the top 32 bits
  logic [54:0] normalized;
  logic [10:0] exponent;

  assign normalized = x5_magnitude << x5_lead_zeros;
  assign exponent = x5_base_exp - {5'd0, x5_lead_zeros};

  // x6
  logic        x6_valid;
  logic        x6_fma;
  logic [31:0] x6_top;
  logic        x6_low_sticky;
  logic [7:0]  x6_exp;
  logic        x6_overflow;
  logic        x6_overflow_inc;
  logic        x6_underflow;
  logic        x6_underflow_inc;
  logic        x6_zero;
  logic        x6_sign;
  logic        x6_nan;
  logic        x6_inf;
  logic        x6_inf_sign;
  logic        x6_zero_sign;

  always_ff @(posedge clk) begin
    if (rst) begin
      x6_valid <= 1'b0;
    end else begin
      x6_valid <= x5_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (x5_valid) begin
      x6_fma <= x5_fma;
      x6_top <= normalized[54:23];
      x6_low_sticky <= normalized[22:0] != 23'd0;
      x6_exp <= exponent[7:0];
      x6_overflow <= !exponent[10] && (exponent[9:0] >= 10'd255);
      x6_overflow_inc <= !exponent[10] && (exponent[9:0] >= 10'd254);
      x6_underflow <= exponent[10] || (exponent == 11'd0);
      x6_underflow_inc <= exponent[10];
      x6_zero <= x5_zero;
      x6_sign <= x5_sign;
      x6_nan <= x5_nan;
      x6_inf <= x5_inf;
      x6_inf_sign <= x5_inf_sign;
      x6_zero_sign <= x5_zero_sign;
    end
  end

  // rounding
  logic [23:0] significand;
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic [24:0] rounded;
  logic        carry;
  logic        overflow;
  logic        underflow;
  logic [31:0] fma_result;
  logic [31:0] result_next;

  assign significand = x6_top[31:8];
  assign guard = x6_top[7];
  assign sticky = (x6_top[6:0] != 7'd0) || x6_low_sticky;
  assign round_up = guard && (sticky || significand[0]);
  assign rounded = {1'b0, significand} + {24'd0, round_up};
  assign carry = rounded[24];
  assign overflow = carry ? x6_overflow_inc : x6_overflow;
  assign underflow = carry ? x6_underflow_inc : x6_underflow;

  // special cases
  always_comb begin
    if (x6_nan) begin
      fma_result = 32'h7fc00000;
    end else if (x6_inf) begin
      fma_result = {x6_inf_sign, 8'hff, 23'd0};
    end else if (x6_zero) begin
      fma_result = {x6_zero_sign, 31'd0};
    end else if (overflow) begin
      fma_result = {x6_sign, 8'hff, 23'd0};
    end else if (underflow) begin
      fma_result = {x6_sign, 31'd0};
    end else begin
      fma_result = {x6_sign, x6_exp + {7'd0, carry}, rounded[22:0]};
    end
  end

  assign result_next = x6_fma ? fma_result : x6_top;

  // res
  always_ff @(posedge clk) begin
    if (rst) begin
      result <= 32'd0;
      result_valid <= 1'b0;
    end else begin
      result_valid <= x6_valid;
      if (x6_valid) begin
        result <= result_next;
      end
    end
  end

endmodule
