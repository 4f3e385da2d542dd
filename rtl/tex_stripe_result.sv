// Rounding uses (S + 2^(h-1)) >>> h = ((2S >>> h) + 1) >>> 1, which also holds for h = 0, so a shift
// stage and an increment stage do it. Every well that the lanes close toward a result holds a place
// in the fifo from its last issue cycle on, so the fifo never overflows and hold stops the output at once.
module tex_stripe_result
  import tex_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [SHIFT_BITS-1:0]         shift,
  input  logic                          beat_index,
  input  logic [2*SUM_BITS-1:0]         beat_data,
  input  logic [4:0]                    beat_destination,
  input  logic                          readout_valid,
  input  logic                          readout_index,
  input  logic [2*SUM_BITS-1:0]         readout_data,
  input  logic                          result_reserve,
  output logic                          result_space,
  input  logic                          res_hold,
  output logic                          hold,
  output logic                          res_valid,
  output logic [4*AMPLITUDE_BITS-1:0]   res_data
);

  localparam int RESULT = 4;
  // two results are in flight at most at full rate, one more keeps the lanes from waiting
  localparam int DEPTH = 3;

  logic                             well_valid;
  logic                             in_valid;
  logic                             in_index;
  logic [2*SUM_BITS-1:0]            in_data;
  logic                             shifted_valid;
  logic                             shifted_index;
  logic signed [SUM_BITS:0]         shifted [2];
  logic [2*AMPLITUDE_BITS-1:0]      amplitude;
  logic [4*AMPLITUDE_BITS-1:0]      fifo [DEPTH];
  logic [1:0]                       fifo_clk [DEPTH];
  logic [1:0]                       write_pointer;
  logic [1:0]                       read_pointer;
  logic [1:0]                       fifo_count;
  logic [1:0]                       outstanding;
  logic                             push;
  logic                             pop;

  // pin
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= 1'b0;
    end else begin
      hold <= res_hold;
    end
  end

  // sources never meet: well 0 and well 127 leave the edge bank between the lanes' wells
  assign well_valid = beat_destination[RESULT];
  assign in_valid = well_valid || readout_valid;
  assign in_index = well_valid ? beat_index : readout_index;
  assign in_data = well_valid ? beat_data : readout_data;

  // shift
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shifted_valid <= 1'b0;
      shifted_index <= 1'b0;
      shifted[0] <= '0;
      shifted[1] <= '0;
    end else begin
      shifted_valid <= in_valid;
      shifted_index <= in_index;
      for (int d = 0; d < 2; d++) begin
        shifted[d] <= $signed({in_data[SUM_BITS*d +: SUM_BITS], 1'b0}) >>> shift;
      end
    end
  end

  // round and saturate
  for (genvar d = 0; d < 2; d++) begin : g_round
    logic signed [SUM_BITS:0]   incremented;
    logic signed [SUM_BITS-1:0] rounded;
    logic                       fits;

    assign incremented = shifted[d] + (SUM_BITS+1)'(1);
    assign rounded = incremented[SUM_BITS:1];
    assign fits = &rounded[SUM_BITS-1:AMPLITUDE_BITS-1] || ~|rounded[SUM_BITS-1:AMPLITUDE_BITS-1];

    always_comb begin
      if (fits) begin
        amplitude[AMPLITUDE_BITS*d +: AMPLITUDE_BITS] = rounded[AMPLITUDE_BITS-1:0];
      end else if (rounded[SUM_BITS-1]) begin
        amplitude[AMPLITUDE_BITS*d +: AMPLITUDE_BITS] = {1'b1, {(AMPLITUDE_BITS-1){1'b0}}};
      end else begin
        amplitude[AMPLITUDE_BITS*d +: AMPLITUDE_BITS] = {1'b0, {(AMPLITUDE_BITS-1){1'b1}}};
      end
    end
  end

  // fifo, each half written by its beat
  assign push = shifted_valid && shifted_index;
  assign pop = !hold && fifo_count != 2'd0;

  for (genvar i = 0; i < DEPTH; i++) begin : g_fifo
    for (genvar h = 0; h < 2; h++) begin : g_half
      tex_clock_gate u_gate (
        .clk         (clk),
        .enable      (shifted_valid && shifted_index == 1'(h) && write_pointer == 2'(i)),
        .test_enable (scan_en),
        .gated_clk   (fifo_clk[i][h])
      );

      always_ff @(posedge fifo_clk[i][h] or negedge rst_n) begin
        if (!rst_n) begin
          fifo[i][2*AMPLITUDE_BITS*h +: 2*AMPLITUDE_BITS] <= '0;
        end else begin
          fifo[i][2*AMPLITUDE_BITS*h +: 2*AMPLITUDE_BITS] <= amplitude;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
      outstanding <= '0;
      res_valid <= 1'b0;
      res_data <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer == 2'(DEPTH - 1) ? 2'd0 : write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer == 2'(DEPTH - 1) ? 2'd0 : read_pointer + 2'd1;
      end
      fifo_count <= fifo_count + 2'(push) - 2'(pop);
      outstanding <= outstanding + 2'(result_reserve) - 2'(pop);
      res_valid <= pop;
      if (pop) begin
        res_data <= fifo[read_pointer];
      end
    end
  end

  assign result_space = outstanding != 2'(DEPTH);

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(well_valid && readout_valid)) else $error("result sources in one cycle");
      assert (!(push && fifo_count == 2'(DEPTH))) else $error("result fifo overflow");
    end
  end

endmodule
