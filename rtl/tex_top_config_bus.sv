// The request synchronizer resets high, so after a reset the clk side must see the request
// low before it takes one, and a request left over from before the reset is never performed.
module tex_top_config_bus (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             ahb_rst_n,
  input  logic             request,
  input  logic             access_write,
  input  logic [13:0]      access_address,
  input  logic [31:0]      access_wdata,
  output logic             acknowledge,
  output logic             link_up,
  output logic [31:0]      response_data,
  output logic             response_error,
  output logic             cfg_valid,
  output logic [3:0]       cfg_select,
  output logic             cfg_write,
  output logic [1:0]       cfg_memory,
  output logic [7:0]       cfg_addr,
  output logic [47:0]      cfg_wdata,
  input  logic [3:0]       cfg_done,
  input  logic [3:0][47:0] cfg_rdata,
  output logic             run,
  output logic [10:0]      frame_rows,
  output logic [3:0]       out_shift,
  output logic             config_idle,
  input  logic             bist_start,
  input  logic             bist_active,
  input  logic             bist_busy,
  input  logic             bist_done,
  input  logic [17:0]      bist_fail
);

  localparam logic [31:0] IDENTIFIER = 32'h5445_5801;

  localparam logic [2:0] REG_ID = 3'd0;
  localparam logic [2:0] REG_CONTROL = 3'd1;
  localparam logic [2:0] REG_FRAME_ROWS = 3'd2;
  localparam logic [2:0] REG_OUT_SHIFT = 3'd3;
  localparam logic [2:0] REG_STATUS = 3'd4;
  localparam logic [2:0] REG_BIST_FAIL = 3'd5;
  localparam logic [2:0] REG_COEF_HIGH = 3'd6;

  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    WAIT,
    ANSWER
  } state_t;

  state_t      state;
  logic        request_seen;
  logic        ahb_up;
  logic        armed;
  logic        live;
  logic        start;
  logic        write;
  logic [13:0] address;
  logic [31:0] wdata;
  logic [15:0] coef_high;
  logic [3:0]  pending;
  logic [3:0]  pending_next;
  logic [3:0]  return_done;
  logic [3:0][15:0] return_data_low;
  logic [47:16] return_data_high;
  logic [47:0] done_data;
  logic [3:0]  done_taken;
  logic [3:0]  select;

  logic        is_register;
  logic        is_coef;
  logic        is_map;
  logic [2:0]  index;
  logic        register_error;
  logic        memory_error;
  logic        error;
  logic [31:0] register_data;

  // handshake from the hclk side
  tex_sync #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  tex_sync u_ahb_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ahb_rst_n),
    .q     (ahb_up)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (!ahb_up) begin
      armed <= 1'b0;
    end else if (!request_seen) begin
      armed <= 1'b1;
    end
  end

  assign link_up = armed;
  assign start = (state == IDLE) & armed & ahb_up & request_seen;

  // address decode
  assign is_register = address[13:3] == '0;
  assign is_coef = address[13:9] == 5'b00010;
  assign is_map = address[13:10] == 4'b0010;
  assign index = address[2:0];

  always_comb begin
    register_error = 1'b0;
    case (index)
      REG_ID: register_error = write;
      REG_CONTROL: register_error = bist_active;
      REG_FRAME_ROWS: register_error = write & run;
      REG_OUT_SHIFT: register_error = write & run;
      REG_STATUS: register_error = write;
      REG_BIST_FAIL: register_error = write;
      REG_COEF_HIGH: register_error = 1'b0;
      default: register_error = 1'b1;
    endcase
  end

  assign memory_error = bist_active;
  assign error = is_register ? register_error : (is_coef | is_map) ? memory_error : 1'b1;

  always_comb begin
    register_data = '0;
    case (index)
      REG_ID: register_data = IDENTIFIER;
      REG_CONTROL: register_data[0] = run;
      REG_FRAME_ROWS: register_data[10:0] = frame_rows;
      REG_OUT_SHIFT: register_data[3:0] = out_shift;
      REG_STATUS: register_data[3:0] = {|bist_fail, bist_done, bist_busy, run};
      REG_BIST_FAIL: register_data[17:0] = bist_fail;
      REG_COEF_HIGH: register_data[15:0] = coef_high;
      default: register_data = '0;
    endcase
  end

  // The return is registered on arrival, before any logic, because the stages of stripes 2 and 3
  // sit about 3 mm east of this column and the crossing leaves no time for the selection behind
  // it. Coefficient reads come from stripe 0 alone, so the other stripes return only 16 bits.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_done <= '0;
      return_data_low <= '0;
      return_data_high <= '0;
    end else begin
      return_done <= cfg_done;
      return_data_low[0] <= cfg_rdata[0][15:0];
      return_data_low[1] <= cfg_rdata[1][15:0];
      return_data_low[2] <= cfg_rdata[2][15:0];
      return_data_low[3] <= cfg_rdata[3][15:0];
      return_data_high <= cfg_rdata[0][47:16];
    end
  end

  // read data of the selected stripe
  assign done_taken = return_done & pending;

  always_comb begin
    done_data = '0;
    if (done_taken[0]) begin
      done_data = {return_data_high, return_data_low[0]};
    end
    if (done_taken[1]) begin
      done_data[15:0] = done_data[15:0] | return_data_low[1];
    end
    if (done_taken[2]) begin
      done_data[15:0] = done_data[15:0] | return_data_low[2];
    end
    if (done_taken[3]) begin
      done_data[15:0] = done_data[15:0] | return_data_low[3];
    end
  end

  assign pending_next = pending & ~return_done;

  // coefficient writes go to every stripe, coefficient reads come from stripe 0
  assign select = is_coef ? (write ? 4'b1111 : 4'b0001) : 4'b0001 << address[9:8];

  // access state machine
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      live <= 1'b0;
      write <= 1'b0;
      address <= '0;
      wdata <= '0;
      acknowledge <= 1'b0;
      pending <= '0;
    end else begin
      if (!ahb_up) begin
        live <= 1'b0;
      end
      case (state)
        IDLE: begin
          if (start) begin
            live <= 1'b1;
            write <= access_write;
            address <= access_address;
            wdata <= access_wdata;
            state <= EXECUTE;
          end
        end
        EXECUTE: begin
          if (!ahb_up) begin
            state <= IDLE;
          end else if (error || is_register) begin
            acknowledge <= live;
            state <= ANSWER;
          end else begin
            pending <= select;
            state <= WAIT;
          end
        end
        WAIT: begin
          pending <= pending_next;
          if (pending_next == '0) begin
            acknowledge <= live & ahb_up;
            state <= ANSWER;
          end
        end
        ANSWER: begin
          if (!request_seen || !live || !ahb_up) begin
            acknowledge <= 1'b0;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // The response fields have no reset. The hclk side can still take them at two hclk edges after
  // rst_n has cleared the acknowledge, and they must then be those of the access performed.
  always_ff @(posedge clk) begin
    if (state == EXECUTE) begin
      response_error <= error;
      response_data <= write ? '0 : register_data;
    end
    if (state == WAIT && pending_next == '0) begin
      if (write) begin
        response_data <= '0;
      end else if (is_coef) begin
        response_data <= done_data[31:0];
      end else begin
        response_data <= {16'h0000, done_data[15:0]};
      end
    end
  end

  assign config_idle = (state == IDLE) | (state == ANSWER);

  // configuration access toward the stripes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
      cfg_select <= '0;
      cfg_write <= 1'b0;
      cfg_memory <= '0;
      cfg_addr <= '0;
      cfg_wdata <= '0;
    end else begin
      cfg_valid <= 1'b0;
      if (state == EXECUTE && ahb_up && !error && !is_register) begin
        cfg_valid <= 1'b1;
        cfg_select <= select;
        cfg_write <= write;
        cfg_memory <= is_coef ? {1'b0, address[8]} : 2'd2;
        cfg_addr <= address[7:0];
        cfg_wdata <= is_coef ? {coef_high, wdata} : {32'h0000_0000, wdata[15:0]};
      end
    end
  end

  // control registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      frame_rows <= '0;
      out_shift <= '0;
      coef_high <= '0;
    end else begin
      if (state == EXECUTE && ahb_up && is_register && !error && write) begin
        case (index)
          REG_CONTROL: run <= wdata[0];
          REG_FRAME_ROWS: frame_rows <= wdata[10:0];
          REG_OUT_SHIFT: out_shift <= wdata[3:0];
          REG_COEF_HIGH: coef_high <= wdata[15:0];
          default: begin
          end
        endcase
      end
      if (state == WAIT && pending_next == '0 && !write && is_coef) begin
        coef_high <= done_data[47:32];
      end
      if (bist_start) begin
        run <= 1'b0;
      end
    end
  end

endmodule
