// March C- over every memory in parallel: w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, r0.
module tex_top_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request,
  input  logic        config_idle,
  input  logic [17:0] fail,
  output logic        start,
  output logic        active,
  output logic        busy,
  output logic        done,
  output logic [17:0] report,
  output logic        bist_enable,
  output logic        bist_write,
  output logic        bist_read,
  output logic [7:0]  bist_addr,
  output logic        bist_data,
  output logic        bist_compare,
  output logic        bist_clear
);

  // the enable stays up after the last read until every compare has reached the sticky flags
  localparam int DRAIN_CYCLES = 12;

  typedef enum logic [2:0] {
    IDLE,
    PENDING,
    RAMP_UP,
    MARCH,
    DRAIN,
    RAMP_DOWN
  } state_t;

  state_t     state;
  logic       request_seen;
  logic       request_last;
  logic [3:0] count;
  logic [2:0] element;
  logic [7:0] address;
  logic       second;
  logic       paired;
  logic       descending;
  logic       last_address;
  logic       last_step;
  logic       op_write;
  logic       op_value;
  logic [2:0] element_next;

  // start request from the TAP; both flops reset high so a request already up is no edge
  tex_sync #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_last <= 1'b1;
    end else begin
      request_last <= request_seen;
    end
  end

  // march sequence
  assign paired = (element != 3'd0) & (element != 3'd5);
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign last_address = descending ? (address == 8'd0) : (address == 8'd255);
  assign last_step = ~paired | second;
  assign op_write = paired ? second : (element == 3'd0);
  // written value 0 1 0 1 0 and expected value 0 1 0 1 0 for elements 0 to 4 and 1 to 5
  assign op_value = op_write ? element[0] : ~element[0];
  assign element_next = element + 3'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= '0;
      element <= '0;
      address <= '0;
      second <= 1'b0;
      start <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
      bist_enable <= 1'b0;
      bist_write <= 1'b0;
      bist_read <= 1'b0;
      bist_addr <= '0;
      bist_data <= 1'b0;
      bist_compare <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      start <= 1'b0;
      bist_clear <= 1'b0;
      bist_write <= 1'b0;
      bist_read <= 1'b0;
      bist_compare <= 1'b0;
      case (state)
        IDLE: begin
          if (request_seen && !request_last) begin
            state <= PENDING;
          end
        end
        PENDING: begin
          if (config_idle) begin
            start <= 1'b1;
            bist_clear <= 1'b1;
            busy <= 1'b1;
            done <= 1'b0;
            count <= '0;
            state <= RAMP_UP;
          end
        end
        RAMP_UP: begin
          count <= count + 4'd1;
          if (count == 4'd2) begin
            bist_enable <= 1'b1;
          end
          if (count == 4'd3) begin
            element <= '0;
            address <= '0;
            second <= 1'b0;
            state <= MARCH;
          end
        end
        MARCH: begin
          bist_write <= op_write;
          bist_read <= ~op_write;
          bist_compare <= ~op_write;
          bist_addr <= address;
          bist_data <= op_value;
          if (!last_step) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            if (!last_address) begin
              address <= descending ? address - 8'd1 : address + 8'd1;
            end else if (element != 3'd5) begin
              element <= element_next;
              address <= (element_next == 3'd3) | (element_next == 3'd4) ? 8'd255 : 8'd0;
            end else begin
              count <= '0;
              state <= DRAIN;
            end
          end
        end
        DRAIN: begin
          count <= count + 4'd1;
          if (count == 4'(DRAIN_CYCLES - 1)) begin
            bist_enable <= 1'b0;
            count <= '0;
            state <= RAMP_DOWN;
          end
        end
        RAMP_DOWN: begin
          count <= count + 4'd1;
          if (count == 4'd1) begin
            busy <= 1'b0;
            done <= 1'b1;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // The report has no reset and is kept until the next run finishes. The TAP reads it only while it
  // sees done, which it still does for a few tck edges after rst_n has cleared done.
  always_ff @(posedge clk) begin
    if (state == RAMP_DOWN && count == 4'd1) begin
      report <= fail;
    end
  end

  assign active = state != IDLE;

endmodule
