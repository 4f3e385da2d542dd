// The stage has no reset: the bus belongs to the frame-capture block, and a reset of this
// block must not disturb it.
module tex_top_pass_through (
  input  logic         clk,
  input  logic [127:0] d,
  output logic [127:0] q
);

  always_ff @(posedge clk) begin
    q <= d;
  end

endmodule
