module RM_IHPSG13_1P_256x48_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [47:0] A_DIN,
  input         A_DLY,
  output [47:0] A_DOUT,
  input  [47:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [47:0] A_BIST_DIN,
  input  [47:0] A_BIST_BM
);

  reg [47:0] memory [0:255];
  reg [47:0] read_data;

  // +sram_fault: one stuck-at bit at one address, chosen from the instance path
  reg        fault_on;
  reg [7:0]  fault_address;
  reg [47:0] fault_mask;
  reg        fault_value;
  reg [31:0] hash;
  string     path;

  initial begin
    path = $sformatf("%m");
    hash = 32'h811C9DC5;
    for (int i = 0; i < path.len(); i++) begin
      hash = (hash ^ 32'(path[i])) * 32'h0100_0193;
    end
    fault_on = $test$plusargs("sram_fault");
    fault_address = hash[7:0];
    fault_mask = 48'h1 << (hash[23:8] % 48);
    fault_value = hash[24];
  end

  function automatic [47:0] faulty(input [7:0] address, input [47:0] value);
    if (fault_on && address == fault_address) begin
      faulty = fault_value ? value | fault_mask : value & ~fault_mask;
    end else begin
      faulty = value;
    end
  endfunction

  // the BIST pins replace the functional ones while A_BIST_EN is high
  wire        clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire        enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire        write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire        read = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [7:0]  address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [47:0] data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [47:0] mask = A_BIST_EN ? A_BIST_BM : A_BM;
  wire [47:0] merged = (memory[address] & ~mask) | (data & mask);

  // write, write-through, read
  always @(posedge clock) begin
    if (enable && write) begin
      memory[address] <= merged;
      if (read) begin
        read_data <= faulty(address, merged);
      end
    end else if (enable && read) begin
      read_data <= faulty(address, memory[address]);
    end
  end

  assign A_DOUT = read_data;

endmodule
