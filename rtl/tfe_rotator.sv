// ============================================================================
// tfe_rotator.sv : one-subcarrier frequency shift of bootstrap samples
// ============================================================================

module tfe_rotator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               phase_valid,
  input  logic [10:0]        phase,
  input  logic               in_valid,
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,
  input  logic               rotate,
  input  logic               upward,
  output logic               out_valid,
  output logic signed [15:0] out_i,
  output logic signed [15:0] out_q
);

  // The phase is given five cycles ahead of its sample. Sine and cosine
  // follow seven cycles after the phase, so the sample waits two cycles.

  localparam logic signed [15:0] UNITY = 16'sd16384;

  // --------------------------------------------------------------------------
  // Sine and cosine
  // --------------------------------------------------------------------------

  logic signed [15:0] cosine;
  logic signed [15:0] sine;

  tfe_sincos u_sincos (
    .clk    (clk),
    .rst_n  (rst_n),
    .start  (phase_valid),
    .phase  (phase),
    .cosine (cosine),
    .sine   (sine)
  );

  logic               valid_1;
  logic               rotate_1;
  logic               upward_1;
  logic signed [15:0] i_1;
  logic signed [15:0] q_1;
  logic               valid_2;
  logic               rotate_2;
  logic               upward_2;
  logic signed [15:0] i_2;
  logic signed [15:0] q_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
    end else if (clear) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
    end else begin
      valid_1 <= in_valid;
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge clk) begin
    rotate_1 <= rotate;
    upward_1 <= upward;
    i_1      <= in_i;
    q_1      <= in_q;
    rotate_2 <= rotate_1;
    upward_2 <= upward_1;
    i_2      <= i_1;
    q_2      <= q_1;
  end

  // --------------------------------------------------------------------------
  // Operands
  // --------------------------------------------------------------------------

  // Unrotated samples go through with cosine 1 and sine 0, which the
  // rounding below returns unchanged. A downward shift negates the sine.
  // Samples arrive at least STEPS cycles apart, so one multiplier forms the
  // four products in turn from the held operands.
  localparam int STEPS = 4;

  logic               start;
  logic signed [15:0] i_hold;
  logic signed [15:0] q_hold;
  logic signed [15:0] cosine_hold;
  logic signed [15:0] sine_hold;
  logic               step_active;
  logic [1:0]         step;

  assign start = valid_2;

  always_ff @(posedge clk) begin
    if (start) begin
      i_hold <= i_2;
      q_hold <= q_2;
      if (!rotate_2) begin
        cosine_hold <= UNITY;
        sine_hold   <= '0;
      end else if (upward_2) begin
        cosine_hold <= cosine;
        sine_hold   <= sine;
      end else begin
        cosine_hold <= cosine;
        sine_hold   <= -sine;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_active <= 1'b0;
      step        <= '0;
    end else if (clear) begin
      step_active <= 1'b0;
      step        <= '0;
    end else if (start) begin
      step_active <= 1'b1;
      step        <= '0;
    end else if (step_active) begin
      step <= step + 2'd1;
      if (step == 2'(STEPS - 1)) begin
        step_active <= 1'b0;
      end
    end
  end

  // A sample arriving before the previous one has used the multiplier would
  // overwrite its operands.
  spacing: assert property (
    @(posedge clk) disable iff (!rst_n) !(start && step_active && step != 2'(STEPS - 1))
  );

  // --------------------------------------------------------------------------
  // Product in two stages
  // --------------------------------------------------------------------------

  // steps: 0 = I c, 1 = Q s, 2 = I s, 3 = Q c
  logic signed [15:0] multiplicand;
  logic signed [15:0] multiplier;

  always_comb begin
    multiplicand = step[0] ? q_hold : i_hold;
    if (step == 2'd0 || step == 2'd3) begin
      multiplier = cosine_hold;
    end else begin
      multiplier = sine_hold;
    end
  end

  logic               partial_valid;
  logic [1:0]         partial_step;
  logic signed [24:0] low_partial;
  logic signed [23:0] high_partial;
  logic               product_valid;
  logic [1:0]         product_step;
  logic signed [31:0] product;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
      product_valid <= 1'b0;
    end else if (clear) begin
      partial_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      partial_valid <= step_active;
      product_valid <= partial_valid;
    end
  end

  always_ff @(posedge clk) begin
    partial_step <= step;
    product_step <= partial_step;
    low_partial  <= multiplicand * $signed({1'b0, multiplier[7:0]});
    high_partial <= multiplicand * $signed(multiplier[15:8]);
    product      <= (32'(high_partial) <<< 8) + 32'(low_partial);
  end

  // --------------------------------------------------------------------------
  // Sums, rounding and saturation
  // --------------------------------------------------------------------------

  logic               sums_done;
  logic signed [32:0] sum_i;
  logic signed [32:0] sum_q;
  logic signed [32:0] rounded_i;
  logic signed [32:0] rounded_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sums_done <= 1'b0;
      out_valid <= 1'b0;
    end else if (clear) begin
      sums_done <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      sums_done <= product_valid && (product_step == 2'd3);
      out_valid <= sums_done;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      case (product_step)
        2'd0: sum_i <= 33'(product);
        2'd1: sum_i <= sum_i - 33'(product);
        2'd2: sum_q <= 33'(product);
        default: sum_q <= sum_q + 33'(product);
      endcase
    end
  end

  always_comb begin
    rounded_i = (sum_i + 33'sd8192) >>> 14;
    rounded_q = (sum_q + 33'sd8192) >>> 14;
  end

  always_ff @(posedge clk) begin
    if (sums_done) begin
      out_i <= saturate(rounded_i);
      out_q <= saturate(rounded_q);
    end
  end

  function automatic logic signed [15:0] saturate(input logic signed [32:0] value);
    if (value > 33'sd32767) begin
      return 16'sh7fff;
    end
    if (value < -33'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

endmodule
