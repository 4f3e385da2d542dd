// Unit k of a step (positions 4k to 4k+3) is dye 2p + k for the current pair p and dye 2(1-p) + k - 2
// for the next pair, so dye d takes unit d xor 2p. A closed well leaves in two beats, dyes 0 and 1
// and then dyes 2 and 3, and the sums of a step that belong to the next segment open it.
module tex_stripe_well_accumulator
  import tex_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      sum_valid,
  input  logic [PARTIAL_BITS-3:0]   sum_unit [4],
  input  logic                      sum_pair,
  input  logic                      sum_close,
  input  logic                      sum_close_mid,
  input  logic [4:0]                sum_destination,
  input  logic                      sum_toggle,
  output logic                      beat_index,
  output logic [2*SUM_BITS-1:0]     beat_data,
  output logic [4:0]                beat_destination,
  output logic                      beat_toggle
);

  logic                       sum_gated_clk;
  logic                       close_clk;
  logic signed [SUM_BITS-1:0] well [4];
  logic signed [SUM_BITS-1:0] total [4];
  logic signed [SUM_BITS-1:0] term [4];
  logic [3:0]                 opens;
  logic [2*SUM_BITS-1:0]      closed_low;
  logic [2*SUM_BITS-1:0]      closed_high;
  logic [1:0]                 phase;

  for (genvar d = 0; d < 4; d++) begin : g_dye
    logic [1:0] unit;

    assign unit = 2'(d) ^ {sum_pair, 1'b0};
    assign term[d] = SUM_BITS'($signed(sum_unit[unit]));
    assign opens[d] = sum_close_mid && unit[1];
    assign total[d] = well[d] + (opens[d] ? '0 : term[d]);
  end

  // well sums
  tex_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (sum_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_gated_clk)
  );

  always_ff @(posedge sum_gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int d = 0; d < 4; d++) begin
        well[d] <= '0;
      end
    end else begin
      for (int d = 0; d < 4; d++) begin
        if (!sum_close) begin
          well[d] <= total[d];
        end else if (opens[d]) begin
          well[d] <= term[d];
        end else begin
          well[d] <= '0;
        end
      end
    end
  end

  // closed well, dyes 2 and 3 move down for the second beat
  tex_clock_gate u_close_gate (
    .clk         (clk),
    .enable      ((sum_valid && sum_close) || phase[0]),
    .test_enable (scan_en),
    .gated_clk   (close_clk)
  );

  always_ff @(posedge close_clk or negedge rst_n) begin
    if (!rst_n) begin
      closed_low <= '0;
      closed_high <= '0;
    end else if (phase[0]) begin
      closed_low <= closed_high;
    end else begin
      closed_low <= {total[1], total[0]};
      closed_high <= {total[3], total[2]};
    end
  end

  // the destination is held only while the beats are on the bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      beat_destination <= '0;
      beat_toggle <= 1'b0;
    end else begin
      phase <= {phase[0], sum_valid && sum_close};
      if (sum_valid && sum_close) begin
        beat_destination <= sum_destination;
        beat_toggle <= sum_toggle;
      end else if (phase[1]) begin
        beat_destination <= '0;
      end
    end
  end

  assign beat_index = phase[1];
  assign beat_data = closed_low;

  // the close register holds one well for its two beats
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(sum_valid && sum_close && phase[0])) else $error("wells closed in consecutive cycles");
    end
  end

endmodule
