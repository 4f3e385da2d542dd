// Lane i takes product position offset + i of the cycle: positions 0 to 7 are the current pair,
// 8 to 15 the next, position p is memory (p mod 8) / 4 and window row p mod 4. At 8 lanes the offset
// is always 0, so every lane has a fixed coefficient and pixel and multiplies straight from the
// capture registers. Below 8 lanes an operand stage selects them.
module tex_stripe_lanes
  import tex_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      step_valid,
  input  logic [2:0]                step_offset,
  input  logic                      step_new_pair,
  input  logic [LANES-1:0]          step_lanes,
  input  logic                      step_pair,
  input  logic                      step_close,
  input  logic                      step_close_mid,
  input  logic [4:0]                step_destination,
  input  logic                      step_toggle,
  input  logic [4*PIXEL_BITS-1:0]   column_current,
  input  logic [4*PIXEL_BITS-1:0]   column_next,
  input  logic [4*COEF_BITS-1:0]    coef0_data,
  input  logic [4*COEF_BITS-1:0]    coef1_data,
  output logic                      sum_valid,
  output logic [PARTIAL_BITS-3:0]   sum_unit [4],
  output logic                      sum_pair,
  output logic                      sum_close,
  output logic                      sum_close_mid,
  output logic [4:0]                sum_destination,
  output logic                      sum_toggle
);

  localparam bit FULL = LANES == 8;
  localparam int PRODUCT_BITS = COEF_BITS + PIXEL_BITS;
  localparam int UNIT_BITS = PARTIAL_BITS - 2;
  localparam int TAIL_BITS = 3 + LANES + 9;
  // stages from the window read to the product registers
  localparam int DEPTH = FULL ? 2 : 3;

  logic [TAIL_BITS-1:0]      tail_q [DEPTH+1];
  logic [DEPTH:0]            valid_q;
  logic [TAIL_BITS-1:0]      tail;
  logic [2:0]                offset;
  logic [LANES-1:0]          lanes;
  logic                      column_clk;
  logic                      product_clk;
  logic                      sum_clk;
  logic [4*PIXEL_BITS-1:0]   current_column;
  logic signed [PRODUCT_BITS-1:0] product [LANES];
  logic signed [PRODUCT_BITS-1:0] product_d [LANES];

  // step description alongside the data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
      for (int i = 0; i <= DEPTH; i++) begin
        tail_q[i] <= '0;
      end
    end else begin
      valid_q <= {valid_q[DEPTH-1:0], step_valid};
      tail_q[0] <= {step_offset, step_lanes, step_pair, step_close, step_close_mid, step_destination, step_toggle};
      for (int i = 1; i <= DEPTH; i++) begin
        tail_q[i] <= tail_q[i-1];
      end
    end
  end

  // window column
  tex_clock_gate u_column_gate (
    .clk         (clk),
    .enable      (step_valid),
    .test_enable (scan_en),
    .gated_clk   (column_clk)
  );

  always_ff @(posedge column_clk or negedge rst_n) begin
    if (!rst_n) begin
      current_column <= '0;
    end else begin
      current_column <= column_current;
    end
  end

  // products
  tex_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (valid_q[DEPTH-2]),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  if (FULL) begin : g_fixed
    for (genvar i = 0; i < LANES; i++) begin : g_lane
      logic [4*COEF_BITS-1:0] word;
      logic signed [COEF_BITS-1:0] coef;
      logic [PIXEL_BITS-1:0] pixel;

      assign word = i < 4 ? coef0_data : coef1_data;
      assign coef = word[COEF_BITS*(i%4) +: COEF_BITS];
      assign pixel = current_column[PIXEL_BITS*(i%4) +: PIXEL_BITS];
      assign product_d[i] = coef * $signed({1'b0, pixel});
    end
  end else begin : g_selected
    logic                        operand_clk;
    logic                        held_clk;
    logic [4*PIXEL_BITS-1:0]     next_column;
    logic [4*COEF_BITS-1:0]      held0;
    logic [4*COEF_BITS-1:0]      held1;
    logic signed [COEF_BITS-1:0] coef_q [LANES];
    logic [PIXEL_BITS-1:0]       pixel_q [LANES];
    logic [2:0]                  operand_offset;
    logic                        step_new_pair_q;

    assign operand_offset = tail_q[0][TAIL_BITS-1 -: 3];

    always_ff @(posedge column_clk or negedge rst_n) begin
      if (!rst_n) begin
        next_column <= '0;
      end else begin
        next_column <= column_next;
      end
    end

    tex_clock_gate u_operand_gate (
      .clk         (clk),
      .enable      (valid_q[0]),
      .test_enable (scan_en),
      .gated_clk   (operand_clk)
    );

    for (genvar i = 0; i < LANES; i++) begin : g_lane
      logic [3:0]             position;
      logic [4*COEF_BITS-1:0] word;
      logic [4*PIXEL_BITS-1:0] column;

      assign position = 4'(operand_offset) + 4'(i);

      always_comb begin
        if (position[3]) begin
          word = position[2] ? coef1_data : coef0_data;
        end else if (operand_offset == 3'd0) begin
          word = position[2] ? coef1_data : coef0_data;
        end else begin
          word = position[2] ? held1 : held0;
        end
        column = position[3] ? next_column : current_column;
      end

      always_ff @(posedge operand_clk or negedge rst_n) begin
        if (!rst_n) begin
          coef_q[i] <= '0;
          pixel_q[i] <= '0;
        end else begin
          coef_q[i] <= word[COEF_BITS*position[1:0] +: COEF_BITS];
          pixel_q[i] <= column[PIXEL_BITS*position[1:0] +: PIXEL_BITS];
        end
      end

      assign product_d[i] = coef_q[i] * $signed({1'b0, pixel_q[i]});
    end

    // the pair read in this cycle is the current pair of the next
    tex_clock_gate u_held_gate (
      .clk         (clk),
      .enable      (valid_q[0] && step_new_pair_q),
      .test_enable (scan_en),
      .gated_clk   (held_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        step_new_pair_q <= 1'b0;
      end else begin
        step_new_pair_q <= step_new_pair;
      end
    end

    always_ff @(posedge held_clk or negedge rst_n) begin
      if (!rst_n) begin
        held0 <= '0;
        held1 <= '0;
      end else begin
        held0 <= coef0_data;
        held1 <= coef1_data;
      end
    end
  end

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < LANES; i++) begin
        product[i] <= '0;
      end
    end else begin
      for (int i = 0; i < LANES; i++) begin
        product[i] <= product_d[i];
      end
    end
  end

  // column sums by unit of four positions
  assign tail = tail_q[DEPTH-1];
  assign offset = FULL ? 3'd0 : tail[TAIL_BITS-1 -: 3];
  assign lanes = FULL ? '1 : tail[TAIL_BITS-4 -: LANES];

  tex_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (valid_q[DEPTH-1]),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  logic signed [UNIT_BITS-1:0] unit_total [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      unit_total[k] = '0;
      for (int i = 0; i < LANES; i++) begin
        if (lanes[i] && ((32'(offset) + i) / 4) == k) begin
          unit_total[k] = unit_total[k] + UNIT_BITS'(product[i]);
        end
      end
    end
  end

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        sum_unit[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        sum_unit[k] <= unit_total[k];
      end
    end
  end

  assign sum_valid = valid_q[DEPTH];
  assign {sum_pair, sum_close, sum_close_mid, sum_destination, sum_toggle} = tail_q[DEPTH][8:0];

endmodule
