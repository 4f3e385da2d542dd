// One copy per stripe, so every stripe sees the configuration, run and BIST signals after the
// same register depth and the copy can sit beside its stripe.
module tex_top_config_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_valid_in,
  input  logic        cfg_select_in,
  input  logic        cfg_write_in,
  input  logic [1:0]  cfg_memory_in,
  input  logic [7:0]  cfg_addr_in,
  input  logic [47:0] cfg_wdata_in,
  input  logic        cfg_run_in,
  input  logic [10:0] cfg_frame_rows_in,
  input  logic [3:0]  cfg_shift_in,
  input  logic        bist_enable_in,
  input  logic        bist_write_in,
  input  logic        bist_read_in,
  input  logic [7:0]  bist_addr_in,
  input  logic        bist_data_in,
  input  logic        bist_compare_in,
  input  logic        bist_clear_in,
  output logic        cfg_valid,
  output logic        cfg_select,
  output logic        cfg_write,
  output logic [1:0]  cfg_memory,
  output logic [7:0]  cfg_addr,
  output logic [47:0] cfg_wdata,
  output logic        cfg_run,
  output logic [10:0] cfg_frame_rows,
  output logic [3:0]  cfg_shift,
  output logic        bist_enable,
  output logic        bist_write,
  output logic        bist_read,
  output logic [7:0]  bist_addr,
  output logic        bist_data,
  output logic        bist_compare,
  output logic        bist_clear,
  input  logic        cfg_done_in,
  input  logic [47:0] cfg_rdata_in,
  input  logic [3:0]  bist_fail_in,
  output logic        cfg_done,
  output logic [47:0] cfg_rdata,
  output logic [3:0]  bist_fail
);

  // toward the stripe
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
      cfg_select <= 1'b0;
      cfg_write <= 1'b0;
      cfg_memory <= '0;
      cfg_addr <= '0;
      cfg_wdata <= '0;
      cfg_run <= 1'b0;
      cfg_frame_rows <= '0;
      cfg_shift <= '0;
      bist_enable <= 1'b0;
      bist_write <= 1'b0;
      bist_read <= 1'b0;
      bist_addr <= '0;
      bist_data <= 1'b0;
      bist_compare <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      cfg_valid <= cfg_valid_in;
      cfg_select <= cfg_select_in;
      cfg_write <= cfg_write_in;
      cfg_memory <= cfg_memory_in;
      cfg_addr <= cfg_addr_in;
      cfg_wdata <= cfg_wdata_in;
      cfg_run <= cfg_run_in;
      cfg_frame_rows <= cfg_frame_rows_in;
      cfg_shift <= cfg_shift_in;
      bist_enable <= bist_enable_in;
      bist_write <= bist_write_in;
      bist_read <= bist_read_in;
      bist_addr <= bist_addr_in;
      bist_data <= bist_data_in;
      bist_compare <= bist_compare_in;
      bist_clear <= bist_clear_in;
    end
  end

  // back from the stripe
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_done <= 1'b0;
      cfg_rdata <= '0;
      bist_fail <= '0;
    end else begin
      cfg_done <= cfg_done_in;
      cfg_rdata <= cfg_rdata_in;
      bist_fail <= bist_fail_in;
    end
  end

endmodule
