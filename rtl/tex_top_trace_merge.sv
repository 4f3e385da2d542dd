// Hold rises when any queue holds HOLD_LEVEL results. The queue can then still receive one
// result for each register on the hold's way (hold register, the stripe's input register and
// its result register) and RESULT_SKID more, so DEPTH = HOLD_LEVEL + 3 + RESULT_SKID never
// overflows. The stripes run in lockstep, so the queue that the merge waits for is never
// more than one result behind the others and a hold cannot block it.
module tex_top_trace_merge (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            run_in,
  input  logic [3:0]      res_valid,
  input  logic [3:0][63:0] res_data,
  output logic            res_hold,
  output logic            write_valid,
  output logic [63:0]     write_data,
  input  logic            entry_freed
);

  localparam int DEPTH = 8;
  localparam int HOLD_LEVEL = DEPTH - 3 - tex_pkg::RESULT_SKID;
  localparam int POINTER_BITS = 3;
  localparam int CREDIT_BITS = 9;

  logic                                    run;
  logic [3:0][DEPTH-1:0][63:0]             entry;
  logic [3:0][POINTER_BITS-1:0]            write_pointer;
  logic [3:0][POINTER_BITS-1:0]            read_pointer;
  logic [3:0][POINTER_BITS:0]              count;
  logic [3:0]                              full_enough;
  logic [3:0][63:0]                        head;
  logic [1:0]                              turn;
  logic [CREDIT_BITS-1:0]                  credit;
  logic                                    take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
    end else begin
      run <= run_in;
    end
  end

  // per-stripe result queues
  for (genvar s = 0; s < 4; s++) begin : g_queue
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry[s] <= '0;
      end else if (res_valid[s]) begin
        entry[s][write_pointer[s]] <= res_data[s];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_pointer[s] <= '0;
        read_pointer[s] <= '0;
        count[s] <= '0;
      end else if (!run) begin
        write_pointer[s] <= '0;
        read_pointer[s] <= '0;
        count[s] <= '0;
      end else begin
        write_pointer[s] <= write_pointer[s] + POINTER_BITS'(res_valid[s]);
        read_pointer[s] <= read_pointer[s] + POINTER_BITS'(take && turn == 2'(s));
        count[s] <= count[s] + (POINTER_BITS + 1)'(res_valid[s]) - (POINTER_BITS + 1)'(take && turn == 2'(s));
      end
    end

    assign head[s] = entry[s][read_pointer[s]];
    assign full_enough[s] = count[s] >= (POINTER_BITS + 1)'(HOLD_LEVEL);
  end

  // merge in well order, stripe 0 to 3 for each well column
  assign take = run & (count[turn] != '0) & (credit != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn <= '0;
      credit <= CREDIT_BITS'(256);
      write_valid <= 1'b0;
      write_data <= '0;
      res_hold <= 1'b0;
    end else if (!run) begin
      turn <= '0;
      credit <= CREDIT_BITS'(256);
      write_valid <= 1'b0;
      res_hold <= 1'b0;
    end else begin
      turn <= turn + 2'(take);
      credit <= credit - CREDIT_BITS'(take) + CREDIT_BITS'(entry_freed);
      write_valid <= take;
      write_data <= head[turn];
      res_hold <= |full_enough;
    end
  end

endmodule
