module tex_stripe_config
  import tex_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       scan_mode,
  input  logic                       cfg_valid,
  input  logic                       cfg_select,
  input  logic                       cfg_write,
  input  logic [1:0]                 cfg_memory,
  input  logic [7:0]                 cfg_addr,
  input  logic [4*COEF_BITS-1:0]     cfg_wdata,
  output logic                       cfg_done,
  output logic [4*COEF_BITS-1:0]     cfg_rdata,
  input  logic                       cfg_run,
  input  logic [ROWS_BITS-1:0]       cfg_frame_rows,
  input  logic [SHIFT_BITS-1:0]      cfg_shift,
  input  logic                       function_enable,
  input  logic [4*COEF_BITS-1:0]     coef0_config_data,
  input  logic [4*COEF_BITS-1:0]     coef1_config_data,
  input  logic [15:0]                map_config_data,
  output logic                       datapath_rst_n,
  output logic [ROWS_BITS-1:0]       frame_rows,
  output logic [SHIFT_BITS-1:0]      shift,
  output logic                       config_stall,
  output logic [2:0]                 config_access,
  output logic                       config_write,
  output logic [7:0]                 config_address,
  output logic [4*COEF_BITS-1:0]     config_write_data
);

  logic                   valid_q;
  logic                   select_q;
  logic                   write_q;
  logic [1:0]             memory_q;
  logic                   run_q;
  logic                   run_reset_q;
  logic                   request_clk;
  logic [2:0]             access_q;
  logic                   access_write_q;
  logic [2:0]             done_q;
  logic [1:0]             memory_pipe_q [3];
  logic [2:0]             read_pipe_q;
  logic [4*COEF_BITS-1:0] read_data;

  // pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      run_q <= 1'b0;
      frame_rows <= '0;
      shift <= '0;
    end else begin
      valid_q <= cfg_valid;
      run_q <= cfg_run;
      frame_rows <= cfg_frame_rows;
      shift <= cfg_shift;
    end
  end

  // The request fields are held until the next request, so the access one cycle later still sees
  // them. They and the access registers below have no reset: they drive the memories' pins, and an
  // asynchronous clear within the setup and hold window of a write could write another word.
  tex_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (cfg_valid),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    select_q <= cfg_select;
    write_q <= cfg_write;
    memory_q <= cfg_memory;
    config_address <= cfg_addr;
    config_write_data <= cfg_wdata;
  end

  // data-path reset from RUN
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_reset_q <= 1'b0;
    end else begin
      run_reset_q <= run_q;
    end
  end

  assign datapath_rst_n = scan_mode ? rst_n : run_reset_q;

  // The lanes give up the cycle in which the request is seen, and the access takes the memory pins in
  // the next. Under rst_n the access ends at the next clk edge, since valid_q is cleared.
  assign config_stall = valid_q;

  always_ff @(posedge clk) begin
    for (int m = 0; m < 3; m++) begin
      access_q[m] <= valid_q & select_q & (memory_q == 2'(m)) & function_enable;
    end
    access_write_q <= write_q;
  end

  assign config_access = access_q;
  assign config_write = access_write_q;

  // completion after the capture register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_q <= '0;
      read_pipe_q <= '0;
      for (int i = 0; i < 3; i++) begin
        memory_pipe_q[i] <= '0;
      end
    end else begin
      done_q <= {done_q[1:0], valid_q & select_q};
      read_pipe_q <= {read_pipe_q[1:0], ~write_q};
      memory_pipe_q[0] <= memory_q;
      memory_pipe_q[1] <= memory_pipe_q[0];
      memory_pipe_q[2] <= memory_pipe_q[1];
    end
  end

  always_comb begin
    case (memory_pipe_q[2])
      2'd0: read_data = coef0_config_data;
      2'd1: read_data = coef1_config_data;
      default: read_data = {{(4*COEF_BITS-16){1'b0}}, map_config_data};
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_done <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_done <= done_q[2];
      if (done_q[2] & read_pipe_q[2]) begin
        cfg_rdata <= read_data;
      end
    end
  end

  // one access at a time: the request fields are held only until the next request
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(valid_q && cfg_valid)) else $error("configuration requests in consecutive cycles");
    end
  end

endmodule
