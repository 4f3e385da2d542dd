// In scan mode the raw reset drives the domain, so the tester controls every asynchronous reset.
module tex_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic first;
  logic second;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      first <= 1'b0;
      second <= 1'b0;
    end else begin
      first <= 1'b1;
      second <= first;
    end
  end

  assign rst_n = scan_mode ? async_rst_n : second;

endmodule
