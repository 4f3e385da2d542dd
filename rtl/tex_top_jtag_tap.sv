module tex_top_jtag_tap (
  input  logic        tck,
  input  logic        rst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en,
  output logic        bist_request,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [17:0] bist_report
);

  localparam logic [31:0] IDCODE_VALUE = 32'h17E5_0001;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_START = 4'b0010;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0011;

  // IEEE 1149.1 state codes
  localparam logic [3:0] EXIT2_DR = 4'h0;
  localparam logic [3:0] EXIT1_DR = 4'h1;
  localparam logic [3:0] SHIFT_DR = 4'h2;
  localparam logic [3:0] PAUSE_DR = 4'h3;
  localparam logic [3:0] SELECT_IR = 4'h4;
  localparam logic [3:0] UPDATE_DR = 4'h5;
  localparam logic [3:0] CAPTURE_DR = 4'h6;
  localparam logic [3:0] SELECT_DR = 4'h7;
  localparam logic [3:0] EXIT2_IR = 4'h8;
  localparam logic [3:0] EXIT1_IR = 4'h9;
  localparam logic [3:0] SHIFT_IR = 4'hA;
  localparam logic [3:0] PAUSE_IR = 4'hB;
  localparam logic [3:0] RUN_IDLE = 4'hC;
  localparam logic [3:0] UPDATE_IR = 4'hD;
  localparam logic [3:0] CAPTURE_IR = 4'hE;
  localparam logic [3:0] RESET = 4'hF;

  logic [3:0]  state;
  logic [3:0]  state_next;
  logic [3:0]  instruction;
  logic [3:0]  ir_shift;
  logic [31:0] dr_shift;
  logic [1:0]  status_sync;
  logic [1:0]  status_last;
  logic        busy_seen;
  logic        done_seen;
  logic [17:0] report_seen;

  // status from the clk domain
  tex_sync #(
    .WIDTH (2)
  ) u_status_sync (
    .clk   (tck),
    .rst_n (rst_n),
    .d     ({bist_done, bist_busy}),
    .q     (status_sync)
  );

  // Busy and done change on one clk edge but can arrive one tck edge apart, so a status is taken
  // only when two successive samples agree, and idle, busy and done are seen one at a time.
  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      status_last <= '0;
      done_seen <= 1'b0;
      busy_seen <= 1'b0;
    end else begin
      status_last <= status_sync;
      if (status_sync == status_last) begin
        {done_seen, busy_seen} <= status_sync;
      end
    end
  end

  // the clk side holds the report while done can be seen here
  assign report_seen = done_seen ? bist_report : '0;

  // state machine
  always_comb begin
    case (state)
      RESET: state_next = tms ? RESET : RUN_IDLE;
      RUN_IDLE: state_next = tms ? SELECT_DR : RUN_IDLE;
      SELECT_DR: state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: state_next = tms ? SELECT_DR : RUN_IDLE;
      SELECT_IR: state_next = tms ? RESET : CAPTURE_IR;
      CAPTURE_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR: state_next = tms ? SELECT_DR : RUN_IDLE;
      default: state_next = RESET;
    endcase
  end

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      state <= RESET;
    end else begin
      state <= state_next;
    end
  end

  // instruction register
  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      ir_shift <= '0;
      instruction <= IR_IDCODE;
    end else begin
      case (state)
        RESET: instruction <= IR_IDCODE;
        CAPTURE_IR: ir_shift <= 4'b0001;
        SHIFT_IR: ir_shift <= {tdi, ir_shift[3:1]};
        UPDATE_IR: instruction <= ir_shift;
        default: begin
        end
      endcase
    end
  end

  // data registers share one shift register; BYPASS is every unlisted code
  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      dr_shift <= '0;
      bist_request <= 1'b0;
    end else begin
      case (state)
        RESET: bist_request <= 1'b0;
        CAPTURE_DR: begin
          case (instruction)
            IR_IDCODE: dr_shift <= IDCODE_VALUE;
            IR_MBIST_START: dr_shift[0] <= bist_request;
            IR_MBIST_STATUS: dr_shift[19:0] <= {report_seen, done_seen, busy_seen};
            default: dr_shift[0] <= 1'b0;
          endcase
        end
        SHIFT_DR: begin
          case (instruction)
            IR_IDCODE: dr_shift <= {tdi, dr_shift[31:1]};
            IR_MBIST_STATUS: dr_shift[19:0] <= {tdi, dr_shift[19:1]};
            default: dr_shift[0] <= tdi;
          endcase
        end
        UPDATE_DR: begin
          if (instruction == IR_MBIST_START) begin
            bist_request <= dr_shift[0];
          end
        end
        default: begin
        end
      endcase
    end
  end

  // tdo changes on the falling edge of tck
  always_ff @(negedge tck or negedge rst_n) begin
    if (!rst_n) begin
      tdo <= 1'b0;
      tdo_en <= 1'b0;
    end else begin
      tdo <= (state == SHIFT_IR) ? ir_shift[0] : dr_shift[0];
      tdo_en <= (state == SHIFT_IR) | (state == SHIFT_DR);
    end
  end

endmodule
