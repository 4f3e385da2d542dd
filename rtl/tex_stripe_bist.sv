// The memories see the BIST bus three registers after the pins. That gives a cycle of warning, so the
// functional enables, which are registered one cycle ahead, are low in the cycle before and after every
// BIST_EN change.
module tex_stripe_bist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_compare,
  input  logic        bist_clear,
  output logic [3:0]  bist_fail,
  output logic        memory_bist_enable,
  output logic        memory_bist_write,
  output logic        memory_bist_read,
  output logic [7:0]  memory_bist_addr,
  output logic        memory_bist_data,
  output logic        function_enable,
  input  logic [31:0] row_read_data,
  input  logic [47:0] coef0_read_data,
  input  logic [47:0] coef1_read_data,
  input  logic [15:0] map_read_data
);

  logic [2:0] enable_q;
  logic [2:0] write_q;
  logic [2:0] read_q;
  logic [7:0] addr_q [3];
  logic [4:0] data_q;
  logic [4:0] compare_q;
  logic       clear_q;
  logic [3:0] mismatch;

  // pins and alignment with the memories
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= '0;
      write_q <= '0;
      read_q <= '0;
      data_q <= '0;
      compare_q <= '0;
      clear_q <= 1'b0;
      for (int i = 0; i < 3; i++) begin
        addr_q[i] <= '0;
      end
    end else begin
      enable_q <= {enable_q[1:0], bist_enable};
      write_q <= {write_q[1:0], bist_write};
      read_q <= {read_q[1:0], bist_read};
      data_q <= {data_q[3:0], bist_data};
      compare_q <= {compare_q[3:0], bist_compare & bist_read};
      clear_q <= bist_clear;
      addr_q[0] <= bist_addr;
      addr_q[1] <= addr_q[0];
      addr_q[2] <= addr_q[1];
    end
  end

  assign memory_bist_enable = enable_q[2];
  assign memory_bist_write = write_q[2];
  assign memory_bist_read = read_q[2];
  assign memory_bist_addr = addr_q[2];
  assign memory_bist_data = data_q[2];

  assign function_enable = ~|enable_q;

  // compare at the capture registers, two cycles after the read
  assign mismatch[0] = |(row_read_data ^ {32{data_q[4]}});
  assign mismatch[1] = |(coef0_read_data ^ {48{data_q[4]}});
  assign mismatch[2] = |(coef1_read_data ^ {48{data_q[4]}});
  assign mismatch[3] = |(map_read_data ^ {16{data_q[4]}});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= '0;
    end else if (clear_q) begin
      bist_fail <= '0;
    end else if (compare_q[4]) begin
      bist_fail <= bist_fail | mismatch;
    end
  end

endmodule
