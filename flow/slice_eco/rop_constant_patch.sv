// ----------------------------------------------------------------------------
// rop_constant_patch.sv : release 1.2 logic on the far side of the ECO cut
// ----------------------------------------------------------------------------
// Inputs are the inverted outputs of release 1.1 registers and the nets at
// the cut, outputs replace the cut nets. Register names follow the release
// 1.2 RTL without the unit prefix.
module rop_constant_patch #(
  parameter logic [127:0] FACTOR_INVERTED = '0
) (
  input  logic         ring_clk,
  input  logic         clk,
  input  logic         active_clk,
  input  logic         scan_en,

  // release 1.1 registers, inverted outputs
  input  logic [43:0]  word_n,
  input  logic         ring_rst_n,
  input  logic         rst_n,
  input  logic         record_valid_n,
  input  logic         record_stage_valid_n,
  input  logic         hold_valid_n,
  input  logic [25:0]  state_n,

  // cut nets: factor select outputs, channel c side s bit j at 16c + 8s + j
  input  logic [127:0] factor_in,
  output logic [127:0] factor_out,

  // cut nets: data inputs of the ring output register
  input  logic [31:0]  ring_data_in,
  output logic [31:0]  ring_data_out
);

  // --------------------------------------------------------------------------
  // Ring node
  // --------------------------------------------------------------------------
  logic [43:0] word;
  logic        ring_rst;
  logic        take;
  logic        constant_hit;
  logic        constant_write;
  logic        constant_read;

  assign word           = ~word_n;
  assign ring_rst       = ~ring_rst_n;
  assign take           = word[43] && (word[41:38] == 4'd0);
  assign constant_hit   = (word[37:32] == 6'h0C);
  assign constant_write = take && word[42] && constant_hit;
  assign constant_read  = take && !word[42] && constant_hit && !ring_rst;

  logic        constant_clk;
  logic [31:0] shadow_constant;

  ICGx1_ASAP7_75t_L u_constant_gate (
    .CLK  (ring_clk),
    .ENA  (ring_rst || constant_write),
    .SE   (scan_en),
    .GCLK (constant_clk)
  );

  always_ff @(posedge constant_clk) begin
    if (ring_rst) begin
      shadow_constant <= '0;
    end else begin
      shadow_constant <= word[31:0];
    end
  end

  // 0x0C reads 0 in release 1.1, so the read-back joins the data by OR
  assign ring_data_out = ring_data_in | (shadow_constant & {32{constant_read}});

  // --------------------------------------------------------------------------
  // Active copy and state pipeline
  // --------------------------------------------------------------------------
  logic [31:0] active_constant;
  logic [31:0] record_stage_constant;
  logic [31:0] hold_constant;
  logic [31:0] constant;

  always_ff @(posedge active_clk) begin
    if (!rst_n) begin
      active_constant <= '0;
    end else begin
      active_constant <= shadow_constant;
    end
  end

  always_ff @(posedge clk) begin
    if (!record_valid_n) begin
      record_stage_constant <= active_constant;
    end
  end

  always_ff @(posedge clk) begin
    if (!record_stage_valid_n) begin
      hold_constant <= record_stage_constant;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold_valid_n) begin
      constant <= hold_constant;
    end
  end

  // --------------------------------------------------------------------------
  // Factor terms
  // --------------------------------------------------------------------------
  // Codes 11 to 14 select factor 0 in release 1.1, so each factor select
  // output joins its constant term by OR.
  logic [25:0] state;

  assign state = ~state_n;

  for (genvar c = 0; c < 8; c++) begin : g_channel
    for (genvar side = 0; side < 2; side++) begin : g_side
      localparam int  CHANNEL = c % 4;
      localparam bit  ALPHA   = CHANNEL == 3;
      localparam int  LSB     = ALPHA ? (side ? 15 : 11) : (side ? 4 : 0);
      localparam int  BASE    = 16 * c + 8 * side;

      logic [3:0] code;
      logic [7:0] term;

      assign code = state[LSB +: 4];

      always_comb begin
        case (code)
          4'd11:   term = constant[8*CHANNEL +: 8];
          4'd12:   term = ~constant[8*CHANNEL +: 8];
          4'd13:   term = constant[24 +: 8];
          4'd14:   term = ~constant[24 +: 8];
          default: term = 8'd0;
        endcase
      end

      for (genvar j = 0; j < 8; j++) begin : g_bit
        if (FACTOR_INVERTED[BASE + j]) begin : g_inverted
          assign factor_out[BASE + j] = factor_in[BASE + j] & ~term[j];
        end else begin : g_true
          assign factor_out[BASE + j] = factor_in[BASE + j] | term[j];
        end
      end
    end
  end

endmodule
