module tex_top_pixel_distributor (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            run_in,
  input  logic [39:0]     pix_data,
  input  logic            pix_valid,
  output logic            pix_ready,
  output logic [3:0]      stripe_valid,
  output logic [3:0][9:0] stripe_data,
  input  logic [3:0]      stripe_credit
);

  localparam int DEPTH = 4;
  localparam int CREDIT_BITS = 5;

  logic                            run;
  logic                            beat_valid;
  logic [39:0]                     beat_data;
  logic [DEPTH-1:0][39:0]          entry;
  logic [1:0]                      write_pointer;
  logic [1:0]                      read_pointer;
  logic [2:0]                      count;
  logic [3:0]                      credit_seen;
  logic [3:0][CREDIT_BITS-1:0]     credit;
  logic [3:0]                      credit_available;
  logic                            send;
  logic [2:0]                      committed;
  logic [39:0]                     head;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
    end else begin
      run <= run_in;
    end
  end

  // input register at the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_data <= '0;
    end else begin
      beat_valid <= pix_valid & pix_ready;
      beat_data <= pix_data;
    end
  end

  // skid queue; ready allows for the beat in the input register, the beat that the current
  // ready may still admit and the next one, with no send assumed
  assign committed = count + {2'b00, beat_valid} + {2'b00, pix_ready};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_ready <= 1'b0;
    end else begin
      pix_ready <= run & (committed < 3'(DEPTH));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry <= '0;
    end else if (beat_valid) begin
      entry[write_pointer] <= beat_data;
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_credit
    assign credit_available[s] = credit[s] != '0;
  end

  assign send = (count != '0) & (&credit_available);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else if (!run) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      write_pointer <= write_pointer + {1'b0, beat_valid};
      read_pointer <= read_pointer + {1'b0, send};
      count <= count + {2'b00, beat_valid} - {2'b00, send};
    end
  end

  assign head = entry[read_pointer];

  // one beat to all four stripes through equal depth
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stripe_valid <= '0;
      stripe_data <= '0;
    end else begin
      stripe_valid <= {4{run & send}};
      for (int s = 0; s < 4; s++) begin
        stripe_data[s] <= head[10*s +: 10];
      end
    end
  end

  // credits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_seen <= '0;
      credit <= {4{CREDIT_BITS'(tex_pkg::INTAKE_DEPTH)}};
    end else if (!run) begin
      credit_seen <= '0;
      credit <= {4{CREDIT_BITS'(tex_pkg::INTAKE_DEPTH)}};
    end else begin
      credit_seen <= stripe_credit;
      for (int s = 0; s < 4; s++) begin
        credit[s] <= credit[s] - CREDIT_BITS'(send) + CREDIT_BITS'(credit_seen[s]);
      end
    end
  end

endmodule
