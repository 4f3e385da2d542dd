// Lane reads and configuration reads land in separate capture registers, so a configuration
// access never overwrites data that the lanes have not used yet. Each loads through a clock
// gate, so nothing but the registers' D pins follows the macro's output.
module tex_sram_1p_256x16 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        read_enable,
  input  logic        write_enable,
  input  logic        config_access,
  input  logic [7:0]  address,
  input  logic [15:0] write_data,
  output logic [15:0] read_data,
  output logic [15:0] config_read_data,
  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        test_enable
);

  logic [15:0] dout;
  logic        lane_pending;
  logic        config_pending;
  logic        lane_clk;
  logic        config_clk;

  RM_IHPSG13_1P_256x16_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (read_enable | write_enable),
    .A_WEN       (write_enable),
    .A_REN       (read_enable),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ('1),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_read | bist_write),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (bist_read),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  ({16{bist_data}}),
    .A_BIST_BM   ('1)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_pending <= 1'b0;
      config_pending <= 1'b0;
    end else begin
      lane_pending <= bist_enable ? bist_read : read_enable & ~config_access;
      config_pending <= ~bist_enable & read_enable & config_access;
    end
  end

  // capture registers at the macro pins
  tex_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_pending),
    .test_enable (test_enable),
    .gated_clk   (lane_clk)
  );

  tex_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_pending),
    .test_enable (test_enable),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= dout;
    end
  end

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      config_read_data <= '0;
    end else begin
      config_read_data <= dout;
    end
  end

endmodule
