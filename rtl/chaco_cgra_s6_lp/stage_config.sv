module stage_config (
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 config_write,
  input  logic [5:0]           config_word,
  input  logic [31:0]          config_wdata,
  output logic [31:0]          config_rdata,

  input  logic                 launch,

  // shadows read by the address generator at a start
  output logic [7:0]           loop0_last,
  output logic [7:0]           loop1_last,
  output logic [7:0]           delay,
  output logic [7:0]           read_base,
  output logic [7:0]           read_stride0,
  output logic [7:0]           read_stride1,
  output logic [7:0]           write_base,
  output logic [7:0]           write_stride1,
  output logic                 write_target,

  // active thread configuration
  output logic [3:0][3:0]      op,
  output logic [3:0][3:0]      source_a,
  output logic [3:0][3:0]      source_b,
  output logic [3:0][3:0]      source_c,
  output logic [3:0]           half_a,
  output logic [3:0]           half_b,
  output logic [3:0][1:0]      add_sel,
  output logic [3:0][1:0]      init0_sel,
  output logic [3:0][1:0]      init1_sel,
  output logic [3:0][1:0]      write_mode,
  output logic [3:0][31:0]     immediate
);

  logic [3:0][25:0] opcfg_shadow;
  logic [3:0][31:0] imm_shadow;
  logic [3:0][25:0] opcfg_active;
  logic [1:0]       thread;

  // words 4, 8, 12 and 16 hold threads 0 to 3
  assign thread = config_word[3:2] - 2'd1;

  // shadow clock, open in reset so that the shadows still take their reset. synthesis infers no gate
  // from an enable that reads rst, so this one is instantiated, and the layout's scan step joins its
  // test enable to scan_en as it does for the inferred gates
  logic shadow_enable;
  logic shadow_clk;

  assign shadow_enable = rst || config_write;

  clock_gate u_shadow_gate (
    .clk       (clk),
    .enable    (shadow_enable),
    .scan_en   (1'b0),
    .gated_clk (shadow_clk)
  );

  // shadows
  always_ff @(posedge shadow_clk) begin
    if (rst) begin
      loop0_last <= 8'd0;
      loop1_last <= 8'd0;
      delay <= 8'd0;
      read_base <= 8'd0;
      read_stride0 <= 8'd0;
      read_stride1 <= 8'd0;
      write_base <= 8'd0;
      write_stride1 <= 8'd0;
      write_target <= 1'b0;
      opcfg_shadow <= '0;
      imm_shadow <= '0;
    end else if (config_write) begin
      case (config_word)
        6'd0: begin
          loop0_last <= config_wdata[7:0];
          loop1_last <= config_wdata[15:8];
        end
        6'd1: begin
          delay <= config_wdata[7:0];
        end
        6'd2: begin
          read_base <= config_wdata[7:0];
          read_stride0 <= config_wdata[15:8];
          read_stride1 <= config_wdata[23:16];
        end
        6'd3: begin
          write_base <= config_wdata[7:0];
          write_stride1 <= config_wdata[15:8];
          write_target <= config_wdata[16];
        end
        default: begin
          if (config_word[0]) begin
            imm_shadow[thread] <= config_wdata;
          end else begin
            opcfg_shadow[thread] <= config_wdata[25:0];
          end
        end
      endcase
    end
  end

  // active copies, loaded at a start only
  always_ff @(posedge clk) begin
    if (launch) begin
      opcfg_active <= opcfg_shadow;
      immediate <= imm_shadow;
    end
  end

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      op[t] = opcfg_active[t][3:0];
      source_a[t] = opcfg_active[t][7:4];
      source_b[t] = opcfg_active[t][11:8];
      source_c[t] = opcfg_active[t][15:12];
      half_a[t] = opcfg_active[t][16];
      half_b[t] = opcfg_active[t][17];
      add_sel[t] = opcfg_active[t][19:18];
      init0_sel[t] = opcfg_active[t][21:20];
      init1_sel[t] = opcfg_active[t][23:22];
      write_mode[t] = opcfg_active[t][25:24];
    end
  end

  // read back the shadows
  always_comb begin
    case (config_word)
      6'd0: config_rdata = {16'd0, loop1_last, loop0_last};
      6'd1: config_rdata = {24'd0, delay};
      6'd2: config_rdata = {8'd0, read_stride1, read_stride0, read_base};
      6'd3: config_rdata = {15'd0, write_target, write_stride1, write_base};
      default: begin
        if (config_word[0]) begin
          config_rdata = imm_shadow[thread];
        end else begin
          config_rdata = {6'd0, opcfg_shadow[thread]};
        end
      end
    endcase
  end

endmodule
