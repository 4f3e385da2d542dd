// Each bridge side also gets a synchronized copy of the other side's reset, so either reset
// clears both sides of the AHB bridge.
module tex_top_resets (
  input  logic clk,
  input  logic hclk,
  input  logic tck,
  input  logic rst_n,
  input  logic hresetn,
  input  logic trst_n,
  input  logic scan_mode,
  output logic clk_rst_n,
  output logic clk_ahb_rst_n,
  output logic hclk_rst_n,
  output logic hclk_core_rst_n,
  output logic tck_rst_n
);

  tex_reset_sync u_clk_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (clk_rst_n)
  );

  tex_reset_sync u_clk_ahb_reset (
    .clk         (clk),
    .async_rst_n (hresetn),
    .scan_mode   (scan_mode),
    .rst_n       (clk_ahb_rst_n)
  );

  tex_reset_sync u_hclk_reset (
    .clk         (hclk),
    .async_rst_n (hresetn),
    .scan_mode   (scan_mode),
    .rst_n       (hclk_rst_n)
  );

  tex_reset_sync u_hclk_core_reset (
    .clk         (hclk),
    .async_rst_n (rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (hclk_core_rst_n)
  );

  tex_reset_sync u_tck_reset (
    .clk         (tck),
    .async_rst_n (trst_n),
    .scan_mode   (scan_mode),
    .rst_n       (tck_rst_n)
  );

endmodule
