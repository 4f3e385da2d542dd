// A read is issued only when the prefetch queue has room for it and for every read still in
// flight, so trc_ready reaches only the output register and the queue's read side.
module tex_top_trace_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run_in,
  input  logic        write_valid,
  input  logic [63:0] write_data,
  output logic        entry_freed,
  output logic [63:0] trc_data,
  output logic        trc_valid,
  input  logic        trc_ready,
  input  logic        bist_enable_in,
  input  logic        bist_write_in,
  input  logic        bist_read_in,
  input  logic [7:0]  bist_addr_in,
  input  logic        bist_data_in,
  input  logic        bist_compare_in,
  input  logic        bist_clear_in,
  output logic [1:0]  bist_fail,
  input  logic        scan_en
);

  localparam int PREFETCH = 4;

  logic                     run;
  logic [8:0]               write_pointer;
  logic [8:0]               read_pointer;
  logic                     read_enable;
  logic [7:0]               read_address;
  logic                     read_pending;
  logic                     read_landed;
  logic [63:0]              read_data;
  logic [2:0]               in_flight;
  logic [2:0]               prefetch_count;
  logic [PREFETCH-1:0][63:0] prefetch;
  logic [1:0]               prefetch_write;
  logic [1:0]               prefetch_read;
  logic                     issue;
  logic                     output_load;
  logic                     from_prefetch;
  logic                     to_output;
  logic                     push;
  logic                     pop;

  logic                     bist_enable;
  logic                     bist_write;
  logic                     bist_read;
  logic [7:0]               bist_addr;
  logic                     bist_data;
  logic                     bist_compare;
  logic                     bist_clear;
  logic                     compare_first;
  logic                     compare_second;
  logic                     expected_first;
  logic                     expected_second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
    end else begin
      run <= run_in;
    end
  end

  // memories, low word and high word
  tex_sram_2p_256x32 u_memory_low (
    .clk           (clk),
    .rst_n         (rst_n),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[31:0]),
    .write_enable  (write_valid),
    .write_address (write_pointer[7:0]),
    .write_data    (write_data[31:0]),
    .bist_enable   (bist_enable),
    .bist_write    (bist_write),
    .bist_read     (bist_read),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .test_enable   (scan_en)
  );

  tex_sram_2p_256x32 u_memory_high (
    .clk           (clk),
    .rst_n         (rst_n),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[63:32]),
    .write_enable  (write_valid),
    .write_address (write_pointer[7:0]),
    .write_data    (write_data[63:32]),
    .bist_enable   (bist_enable),
    .bist_write    (bist_write),
    .bist_read     (bist_read),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .test_enable   (scan_en)
  );

  // pointers; an entry is read at least two cycles after its write edge and written again
  // only after its read edge, so no address is read and written in one cycle
  assign in_flight = {2'b00, read_enable} + {2'b00, read_pending} + {2'b00, read_landed};
  assign issue = run & (read_pointer != write_pointer) & (prefetch_count + in_flight < 3'(PREFETCH));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      read_enable <= 1'b0;
      read_address <= '0;
      read_pending <= 1'b0;
      read_landed <= 1'b0;
      entry_freed <= 1'b0;
    end else if (!run) begin
      write_pointer <= '0;
      read_pointer <= '0;
      read_enable <= 1'b0;
      read_pending <= 1'b0;
      read_landed <= 1'b0;
      entry_freed <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 9'(write_valid);
      read_pointer <= read_pointer + 9'(issue);
      read_enable <= issue;
      read_address <= read_pointer[7:0];
      read_pending <= read_enable;
      read_landed <= read_pending;
      entry_freed <= issue;
    end
  end

  // prefetch queue and output register
  assign output_load = ~trc_valid | trc_ready;
  assign from_prefetch = prefetch_count != '0;
  assign to_output = output_load & (from_prefetch | read_landed);
  assign pop = output_load & from_prefetch;
  assign push = read_landed & ~(output_load & ~from_prefetch);

  // every landed word is written at the free slot, and the slot is kept only on a push,
  // which keeps trc_ready away from the data enables
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch <= '0;
    end else if (read_landed) begin
      prefetch[prefetch_write] <= read_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_write <= '0;
      prefetch_read <= '0;
      prefetch_count <= '0;
    end else if (!run) begin
      prefetch_write <= '0;
      prefetch_read <= '0;
      prefetch_count <= '0;
    end else begin
      prefetch_write <= prefetch_write + 2'(push);
      prefetch_read <= prefetch_read + 2'(pop);
      prefetch_count <= prefetch_count + 3'(push) - 3'(pop);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trc_valid <= 1'b0;
      trc_data <= '0;
    end else if (!run) begin
      trc_valid <= 1'b0;
    end else if (output_load) begin
      trc_valid <= to_output;
      trc_data <= from_prefetch ? prefetch[prefetch_read] : read_data;
    end
  end

  // BIST of the two memories: compare at the capture registers, sticky flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_enable <= 1'b0;
      bist_write <= 1'b0;
      bist_read <= 1'b0;
      bist_addr <= '0;
      bist_data <= 1'b0;
      bist_compare <= 1'b0;
      bist_clear <= 1'b0;
      compare_first <= 1'b0;
      compare_second <= 1'b0;
      expected_first <= 1'b0;
      expected_second <= 1'b0;
    end else begin
      bist_enable <= bist_enable_in;
      bist_write <= bist_write_in;
      bist_read <= bist_read_in;
      bist_addr <= bist_addr_in;
      bist_data <= bist_data_in;
      bist_compare <= bist_compare_in;
      bist_clear <= bist_clear_in;
      compare_first <= bist_read & bist_compare;
      compare_second <= compare_first;
      expected_first <= bist_data;
      expected_second <= expected_first;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= '0;
    end else if (bist_clear) begin
      bist_fail <= '0;
    end else if (compare_second) begin
      if (read_data[31:0] != {32{expected_second}}) begin
        bist_fail[0] <= 1'b1;
      end
      if (read_data[63:32] != {32{expected_second}}) begin
        bist_fail[1] <= 1'b1;
      end
    end
  end

endmodule
