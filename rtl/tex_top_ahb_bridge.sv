// The response state machine is reset by hresetn itself, which AHB-Lite releases in step
// with hclk, so an address phase in the first cycle after hresetn is answered (ERROR while the
// synchronizers are still in reset) and never completes unseen. It does not take the copy of
// rst_n. An access in flight when rst_n arrives ends with ERROR, unless the clk side had
// performed it before then; it is then answered OKAY with its read data.
module tex_top_ahb_bridge (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        request,
  output logic        access_write,
  output logic [13:0] access_address,
  output logic [31:0] access_wdata,
  input  logic        acknowledge,
  input  logic        link_up,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  typedef enum logic [2:0] {
    IDLE,
    DATA,
    REQUEST,
    RESPOND,
    ERROR
  } state_t;

  state_t state;
  logic   core_up;
  logic   link_seen;
  logic   acknowledge_seen;
  logic   peer_up;
  logic   accept;
  logic   format_ok;
  logic   request_rst_n;
  logic   request_set;
  logic   request_clear;
  logic   error_seen;

  // state of the clk side
  tex_sync u_core_sync (
    .clk   (hclk),
    .rst_n (rst_n),
    .d     (core_rst_n),
    .q     (core_up)
  );

  tex_sync u_link_sync (
    .clk   (hclk),
    .rst_n (rst_n),
    .d     (link_up),
    .q     (link_seen)
  );

  tex_sync u_acknowledge_sync (
    .clk   (hclk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  assign peer_up = core_up & link_seen;
  assign accept = hsel & hready & htrans[1];
  assign format_ok = (hsize == 3'b010) & (haddr[1:0] == 2'b00);

  // response state machine
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state <= IDLE;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      hrdata <= '0;
      error_seen <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          hresp <= 1'b0;
          if (accept) begin
            hreadyout <= 1'b0;
            if (format_ok && peer_up) begin
              state <= DATA;
            end else begin
              hresp <= 1'b1;
              state <= ERROR;
            end
          end
        end
        DATA: begin
          if (!peer_up) begin
            hresp <= 1'b1;
            state <= ERROR;
          end else if (!acknowledge_seen) begin
            state <= REQUEST;
          end
        end
        REQUEST: begin
          if (!peer_up) begin
            hresp <= 1'b1;
            state <= ERROR;
          end else if (acknowledge_seen) begin
            hrdata <= response_data;
            error_seen <= response_error;
            state <= RESPOND;
          end
        end
        RESPOND: begin
          if (peer_up && !error_seen) begin
            hreadyout <= 1'b1;
            state <= IDLE;
          end else begin
            hresp <= 1'b1;
            state <= ERROR;
          end
        end
        ERROR: begin
          hreadyout <= 1'b1;
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // The request fields have no reset. The clk side can still take them at two clk edges after
  // hresetn has cleared the request, and they must then be those of the access that was cut.
  always_ff @(posedge hclk) begin
    if (state == IDLE && accept) begin
      access_write <= hwrite;
      access_address <= haddr[15:2];
    end
    if (state == DATA) begin
      access_wdata <= hwdata;
    end
  end

  // request of the four-phase handshake; the synchronized copy of rst_n clears it too, so a
  // clk side that leaves reset finds it low
  assign request_rst_n = rst_n & core_rst_n;
  assign request_set = (state == DATA) & peer_up & ~acknowledge_seen;
  assign request_clear = (state == REQUEST) & (~peer_up | acknowledge_seen);

  always_ff @(posedge hclk or negedge request_rst_n) begin
    if (!request_rst_n) begin
      request <= 1'b0;
    end else if (request_set) begin
      request <= 1'b1;
    end else if (request_clear) begin
      request <= 1'b0;
    end
  end

endmodule
