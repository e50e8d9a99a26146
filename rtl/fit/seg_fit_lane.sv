// Fit lane: the chi2 and positions of one combination per cycle.
module seg_fit_lane
  import fit_pkg::*;
  import dtt_constants_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  in_valid,
  input  combo_t                in_combo,
  input  logic [3:0][3:0][12:0] in_y,        // [layer][option], x - 1024 bin

  // five cycles later
  output logic                  out_valid,
  output combo_t                out_combo,
  output logic                  out_full,    // all four layers
  output logic [15:0]           out_chi2
);

  // PIPELINE TAG
  typedef struct packed {
    logic   valid;
    combo_t combo;
  } tag_t;

  tag_t tag1, tag2, tag3, tag4;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      tag1      <= '0;
      tag2      <= '0;
      tag3      <= '0;
      tag4      <= '0;
      out_valid <= 1'b0;
      out_combo <= '0;
      out_full  <= 1'b0;
    end else begin
      tag1      <= '{valid: in_valid, combo: in_combo};
      tag2      <= tag1;
      tag3      <= tag2;
      tag4      <= tag3;
      out_valid <= tag4.valid;
      out_combo <= tag4.combo;
      out_full  <= tag4.combo.set == 3'd0;
    end
  end

  // CONTRAST TERMS
  // Every contrast is lead - trail, each a sum of up to three scaled positions. The value
  // of a missing layer cancels, so it is not cleared. The operands are selected by the set
  // ahead of a single adder per term.
  logic signed [12:0] y [4];
  logic signed [14:0] lead_a, lead_b, trail_a, trail_b;
  logic signed [14:0] s1_lead, s1_trail, s1_lead2, s1_trail2;

  always_comb begin
    for (int l = 0; l < 4; l++) y[l] = $signed(in_y[l][in_combo.option[l]]);
    case (in_combo.set)
      3'd0:    begin lead_a = 15'(y[0]);        lead_b = 15'(y[3]);        trail_a = 15'(y[1]);        trail_b = 15'(y[2]); end
      3'd1:    begin lead_a = 15'(y[0]);        lead_b = 15'(y[2]);        trail_a = 15'(y[1]) <<< 1;  trail_b = '0;        end
      3'd2:    begin lead_a = 15'(y[0]) <<< 1;  lead_b = 15'(y[3]);        trail_a = 15'(y[1]) <<< 1;  trail_b = 15'(y[1]); end
      3'd3:    begin lead_a = 15'(y[0]);        lead_b = 15'(y[3]) <<< 1;  trail_a = 15'(y[2]) <<< 1;  trail_b = 15'(y[2]); end
      default: begin lead_a = 15'(y[1]);        lead_b = 15'(y[3]);        trail_a = 15'(y[2]) <<< 1;  trail_b = '0;        end
    endcase
  end

  always_ff @(posedge clk) begin
    s1_lead   <= lead_a + lead_b;
    s1_trail  <= trail_a + trail_b;
    s1_lead2  <= 15'(y[0]) + (15'(y[2]) <<< 1) + 15'(y[2]);
    s1_trail2 <= (15'(y[1]) <<< 1) + 15'(y[1]) + 15'(y[3]);
  end

  // CONTRASTS
  // The bounds are tested on the bits above the result, to keep carry chains off them.
  function automatic logic signed [9:0] saturate_contrast(input logic signed [15:0] value);
    if (!value[15] && value[14:9] != '0)                      return 10'sd511;
    if (value[15] && (value[14:9] != '1 || value[8:0] == '0)) return -10'sd511;
    return 10'(value);
  endfunction

  logic signed [9:0] s2_e1, s2_e2;

  always_ff @(posedge clk) begin
    s2_e1 <= saturate_contrast(16'(s1_lead) - 16'(s1_trail));
    s2_e2 <= (tag1.combo.set == 3'd0) ? saturate_contrast(16'(s1_lead2) - 16'(s1_trail2)) : 10'sd0;
  end

  // SQUARES
  logic [17:0] s3_sq1, s3_sq2;

  always_ff @(posedge clk) begin
    s3_sq1 <= 18'(s2_e1 * s2_e1);
    s3_sq2 <= 18'(s2_e2 * s2_e2);
  end

  // RESIDUAL SUM
  localparam logic [17:0] Q_MAX = 18'h3ffff;

  logic [17:0] s4_q;
  logic [15:0] s4_scale;   // FIT_R of the set, looked up here to keep the table off the multiplier

  always_ff @(posedge clk) begin
    automatic logic [20:0] q = (tag3.combo.set == 3'd0) ? (21'(s3_sq1) << 2) + 21'(s3_sq1) + 21'(s3_sq2)
                                                        : 21'(s3_sq1);
    s4_q     <= (q[20:18] != '0) ? Q_MAX : q[17:0];
    s4_scale <= FIT_R[(tag3.combo.set > 3'd4) ? 3'd0 : tag3.combo.set];
  end

  // SCALE
  // Q R stays below 2^33, and chi2 is bits 32 to 17.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [33:0] product;
  /* verilator lint_on UNUSEDSIGNAL */

  assign product = 34'(s4_q) * 34'(s4_scale);

  always_ff @(posedge clk) out_chi2 <= product[32:17];

endmodule
