// A pair's columns arrive as 255, 0, 1, ..., 254 with the even row first. The even beat reads the
// column's three buffered rows once and writes the window column that the lanes use; the odd beat
// writes the column back, so a column is written only after its one read of the pass.
module tex_stripe_intake
  import tex_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [PIXEL_BITS-1:0]   pix_data,
  input  logic                    pix_valid,
  output logic                    pix_credit,
  input  logic [ROWS_BITS-1:0]    frame_rows,
  input  logic                    function_enable,
  input  logic [3:0]              ring_released,
  output logic [3:0]              ring_written,
  output logic                    frame_start,
  input  logic [2:0]              slot_current,
  input  logic [2:0]              slot_next,
  output logic [4*PIXEL_BITS-1:0] column_current,
  output logic [4*PIXEL_BITS-1:0] column_next,
  output logic                    row_read_enable,
  output logic [7:0]              row_read_address,
  input  logic [31:0]             row_read_data,
  output logic                    row_write_enable,
  output logic [7:0]              row_write_address,
  output logic [31:0]             row_write_data
);

  localparam int RING = 8;

  typedef enum logic [1:0] {
    FILL   = 2'd0,
    NORMAL = 2'd1,
    FLUSH  = 2'd2
  } kind_t;

  logic [PIXEL_BITS-1:0]   data_q;
  logic                    valid_q;
  logic [PIXEL_BITS-1:0]   fifo [INTAKE_DEPTH];
  logic [INTAKE_DEPTH-1:0] fifo_clk;
  logic [3:0]              write_pointer;
  logic [3:0]              read_pointer;
  logic [4:0]              fifo_count;
  logic                    fifo_pop;

  kind_t                   kind;
  logic                    odd;
  logic [7:0]              arrival;
  logic [ROWS_BITS-1:0]    pair;
  logic [3:0]              allocated;
  logic                    ring_space;
  logic                    reads;
  logic                    step;
  logic                    pair_end;
  logic [7:0]              column;

  logic [2:0]              stage_valid;
  kind_t                   stage_kind [3];
  logic [2:0]              stage_odd;
  logic [7:0]              stage_column [3];
  logic [PIXEL_BITS-1:0]   stage_pixel [3];

  logic [PIXEL_BITS-1:0]   pending_even;
  logic [PIXEL_BITS-1:0]   pending_above;
  logic [4*PIXEL_BITS-1:0] ring [RING];
  logic [RING-1:0]         ring_clk;
  logic                    ring_write;
  logic [2:0]              ring_slot;

  // pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_q <= '0;
      valid_q <= 1'b0;
    end else begin
      data_q <= pix_data;
      valid_q <= pix_valid;
    end
  end

  // input fifo
  for (genvar i = 0; i < INTAKE_DEPTH; i++) begin : g_fifo
    tex_clock_gate u_gate (
      .clk         (clk),
      .enable      (valid_q && write_pointer == 4'(i)),
      .test_enable (scan_en),
      .gated_clk   (fifo_clk[i])
    );

    always_ff @(posedge fifo_clk[i] or negedge rst_n) begin
      if (!rst_n) begin
        fifo[i] <= '0;
      end else begin
        fifo[i] <= data_q;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
      pix_credit <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 4'(valid_q);
      read_pointer <= read_pointer + 4'(fifo_pop);
      fifo_count <= fifo_count + 5'(valid_q) - 5'(fifo_pop);
      pix_credit <= fifo_pop;
    end
  end

  // column step
  assign ring_space = 4'(allocated - ring_released) < 4'(RING);
  assign reads = (kind == FLUSH) || (kind == NORMAL && !odd);
  assign column = arrival - 8'd1;

  always_comb begin
    if (kind == FLUSH) begin
      step = ring_space;
    end else if (reads) begin
      step = fifo_count != 0 && ring_space;
    end else begin
      step = fifo_count != 0;
    end
  end

  assign fifo_pop = step && kind != FLUSH;
  assign pair_end = step && (odd || kind == FLUSH) && arrival == 8'd255;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kind <= FILL;
      odd <= 1'b0;
      arrival <= '0;
      pair <= '0;
      allocated <= '0;
    end else if (step) begin
      allocated <= allocated + 4'(reads);
      if (kind != FLUSH) begin
        odd <= ~odd;
      end
      if (odd || kind == FLUSH) begin
        arrival <= arrival + 8'd1;
      end
      if (pair_end) begin
        case (kind)
          FILL, NORMAL: begin
            if (pair == frame_rows) begin
              kind <= FLUSH;
            end else begin
              kind <= NORMAL;
            end
            pair <= pair + ROWS_BITS'(1);
          end
          default: begin
            kind <= FILL;
            pair <= '0;
          end
        endcase
      end
    end
  end

  // first beat of a frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_start <= 1'b0;
    end else begin
      frame_start <= step && kind == FILL && !odd && arrival == 8'd0;
    end
  end

  // row buffer read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_read_enable <= 1'b0;
      row_read_address <= '0;
    end else begin
      row_read_enable <= step && reads && function_enable;
      if (step && reads) begin
        row_read_address <= column;
      end
    end
  end

  // until the read data is captured
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_odd <= '0;
      for (int i = 0; i < 3; i++) begin
        stage_kind[i] <= FILL;
        stage_column[i] <= '0;
        stage_pixel[i] <= '0;
      end
    end else begin
      stage_valid <= {stage_valid[1:0], step};
      stage_odd <= {stage_odd[1:0], odd};
      stage_kind[0] <= kind;
      stage_column[0] <= column;
      stage_pixel[0] <= kind == FLUSH ? '0 : fifo[read_pointer];
      for (int i = 1; i < 3; i++) begin
        stage_kind[i] <= stage_kind[i-1];
        stage_column[i] <= stage_column[i-1];
        stage_pixel[i] <= stage_pixel[i-1];
      end
    end
  end

  // window columns
  assign ring_write = stage_valid[2] && (stage_kind[2] == FLUSH || (stage_kind[2] == NORMAL && !stage_odd[2]));
  assign ring_slot = 3'(stage_column[2] + 8'd1);

  for (genvar i = 0; i < RING; i++) begin : g_ring
    tex_clock_gate u_gate (
      .clk         (clk),
      .enable      (ring_write && ring_slot == 3'(i)),
      .test_enable (scan_en),
      .gated_clk   (ring_clk[i])
    );

    always_ff @(posedge ring_clk[i] or negedge rst_n) begin
      if (!rst_n) begin
        ring[i] <= '0;
      end else begin
        ring[i] <= {stage_pixel[2], row_read_data[3*PIXEL_BITS-1:0]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_written <= '0;
    end else begin
      ring_written <= ring_written + 4'(ring_write);
    end
  end

  assign column_current = ring[slot_current];
  assign column_next = ring[slot_next];

  // write-back of the rows for the next pair
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_even <= '0;
      pending_above <= '0;
    end else if (stage_valid[2] && !stage_odd[2] && stage_kind[2] != FLUSH) begin
      pending_even <= stage_pixel[2];
      pending_above <= stage_kind[2] == NORMAL ? row_read_data[3*PIXEL_BITS-1:2*PIXEL_BITS] : '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_write_enable <= 1'b0;
      row_write_address <= '0;
      row_write_data <= '0;
    end else begin
      row_write_enable <= stage_valid[2] && stage_odd[2] && function_enable;
      if (stage_valid[2] && stage_odd[2]) begin
        row_write_address <= stage_column[2];
        row_write_data <= {2'b00, stage_pixel[2], pending_even, pending_above};
      end
    end
  end

  // the two-port macro has no conflict logic
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(row_read_enable && row_write_enable && row_read_address == row_write_address))
        else $error("row buffer read and write of one address in one cycle");
      assert (!(valid_q && fifo_count == 5'(INTAKE_DEPTH) && !fifo_pop))
        else $error("pixel beat without credit");
    end
  end

endmodule
