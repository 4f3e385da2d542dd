// Entry 0 holds well 0 (its own part and the west neighbour's partial sum), entries 1 and 2 hold
// well 127 of alternate passes (the column-255 part, the rest and the east neighbour's partial sum).
// Each side has one adder pair for two dyes. A deposit from the lanes always takes it; a link beat
// that meets one waits in a two-entry queue. East partial sums go to the east entries in turn, one
// partial sum a pass, which is the pass toggle's order.
module tex_stripe_edge_bank
  import tex_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    beat_index,
  input  logic [2*SUM_BITS-1:0]   beat_data,
  input  logic [4:0]              beat_destination,
  input  logic                    beat_toggle,
  input  logic                    lkw_in_valid,
  input  logic                    lkw_in_beat,
  input  logic [LINK_BITS-1:0]    lkw_in_data,
  output logic                    lkw_out_valid,
  output logic                    lkw_out_beat,
  output logic [LINK_BITS-1:0]    lkw_out_data,
  input  logic                    lke_in_valid,
  input  logic                    lke_in_beat,
  input  logic [LINK_BITS-1:0]    lke_in_data,
  output logic                    lke_out_valid,
  output logic                    lke_out_beat,
  output logic [LINK_BITS-1:0]    lke_out_data,
  input  logic                    strap_west_edge,
  input  logic                    strap_east_edge,
  output logic                    readout_valid,
  output logic                    readout_index,
  output logic [2*SUM_BITS-1:0]   readout_data,
  output logic                    west_ready,
  input  logic                    west_used,
  output logic [1:0]              east_ready
);

  localparam int EAST_LINK = 0;
  localparam int WEST_LINK = 1;
  localparam int WEST_ENTRY = 2;
  localparam int EAST_ENTRY = 3;

  // own deposits (beats) that complete an entry
  localparam logic [2:0] WEST_DEPOSITS = 3'd2;
  localparam logic [2:0] EAST_DEPOSITS = 3'd4;

  logic [LINK_BITS:0]    link_out_d;
  logic                  east_out_clk;
  logic                  west_out_clk;

  // link outputs
  assign link_out_d = {beat_index, beat_data[SUM_BITS +: PARTIAL_BITS], beat_data[0 +: PARTIAL_BITS]};

  tex_clock_gate u_east_out_gate (
    .clk         (clk),
    .enable      (beat_destination[EAST_LINK]),
    .test_enable (scan_en),
    .gated_clk   (east_out_clk)
  );

  tex_clock_gate u_west_out_gate (
    .clk         (clk),
    .enable      (beat_destination[WEST_LINK]),
    .test_enable (scan_en),
    .gated_clk   (west_out_clk)
  );

  always_ff @(posedge east_out_clk or negedge rst_n) begin
    if (!rst_n) begin
      {lke_out_beat, lke_out_data} <= '0;
    end else begin
      {lke_out_beat, lke_out_data} <= link_out_d;
    end
  end

  always_ff @(posedge west_out_clk or negedge rst_n) begin
    if (!rst_n) begin
      {lkw_out_beat, lkw_out_data} <= '0;
    end else begin
      {lkw_out_beat, lkw_out_data} <= link_out_d;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lke_out_valid <= 1'b0;
      lkw_out_valid <= 1'b0;
    end else begin
      lke_out_valid <= beat_destination[EAST_LINK];
      lkw_out_valid <= beat_destination[WEST_LINK];
    end
  end

  // link inputs: side 0 from the west neighbour, side 1 from the east neighbour
  logic                        in_valid [2];
  logic                        in_beat [2];
  logic [LINK_BITS-1:0]        in_data [2];
  logic                        strap [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int l = 0; l < 2; l++) begin
        in_valid[l] <= 1'b0;
        in_beat[l] <= 1'b0;
        in_data[l] <= '0;
        strap[l] <= 1'b0;
      end
    end else begin
      in_valid[0] <= lkw_in_valid;
      in_beat[0] <= lkw_in_beat;
      in_data[0] <= lkw_in_data;
      strap[0] <= strap_west_edge;
      in_valid[1] <= lke_in_valid;
      in_beat[1] <= lke_in_beat;
      in_data[1] <= lke_in_data;
      strap[1] <= strap_east_edge;
    end
  end

  // entries: [0] well 0, [1] and [2] well 127
  logic [2*SUM_BITS-1:0] entry [3][2];
  logic [2:0]            deposits [3];
  logic [1:0]            links [3];
  logic [2:0]            complete;
  logic                  east_link_entry;

  logic [1:0]            readout_phase;
  logic [1:0]            readout_entry;
  logic [1:0]            readout_start;

  // per side
  logic                  deposit [2];
  logic                  take [2];
  logic                  update_beat [2];
  logic [1:0]            update_entry [2];
  logic [2*SUM_BITS-1:0] update_sum [2];
  logic                  candidate_valid [2];
  logic                  candidate_beat [2];
  logic [LINK_BITS-1:0]  candidate_data [2];
  logic                  queue_valid [2][2];
  logic                  queue_beat [2][2];
  logic [LINK_BITS-1:0]  queue_data [2][2];
  logic [1:0]            queue_age [2][2];
  logic                  push [2];
  logic                  pop [2];

  assign deposit[0] = beat_destination[WEST_ENTRY];
  assign deposit[1] = beat_destination[EAST_ENTRY];

  for (genvar l = 0; l < 2; l++) begin : g_side
    logic [2*SUM_BITS-1:0] operand;
    logic [2*SUM_BITS-1:0] link_operand;
    logic [2*SUM_BITS-1:0] addend;

    assign candidate_valid[l] = queue_valid[l][0] || (in_valid[l] && !strap[l]);
    assign candidate_beat[l] = queue_valid[l][0] ? queue_beat[l][0] : in_beat[l];
    assign candidate_data[l] = queue_valid[l][0] ? queue_data[l][0] : in_data[l];

    // the lanes win
    assign take[l] = candidate_valid[l] && !deposit[l];
    assign pop[l] = take[l] && queue_valid[l][0];
    assign push[l] = in_valid[l] && !strap[l] && !(take[l] && !queue_valid[l][0]);

    assign link_operand = {
      {(SUM_BITS-PARTIAL_BITS){candidate_data[l][LINK_BITS-1]}}, candidate_data[l][LINK_BITS-1 -: PARTIAL_BITS],
      {(SUM_BITS-PARTIAL_BITS){candidate_data[l][PARTIAL_BITS-1]}}, candidate_data[l][PARTIAL_BITS-1:0]
    };
    assign operand = deposit[l] ? beat_data : link_operand;
    assign update_beat[l] = deposit[l] ? beat_index : candidate_beat[l];

    if (l == 0) begin : g_west
      assign update_entry[l] = 2'd0;
    end else begin : g_east
      assign update_entry[l] = deposit[l] ? {beat_toggle, ~beat_toggle} : {east_link_entry, ~east_link_entry};
    end

    // read, add and write back in one cycle
    assign addend = entry[update_entry[l]][update_beat[l]];
    assign update_sum[l][SUM_BITS-1:0] = addend[SUM_BITS-1:0] + operand[SUM_BITS-1:0];
    assign update_sum[l][2*SUM_BITS-1:SUM_BITS] = addend[2*SUM_BITS-1:SUM_BITS] + operand[2*SUM_BITS-1:SUM_BITS];

    // holding queue
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int q = 0; q < 2; q++) begin
          queue_valid[l][q] <= 1'b0;
          queue_beat[l][q] <= 1'b0;
          queue_data[l][q] <= '0;
          queue_age[l][q] <= '0;
        end
      end else begin
        if (pop[l]) begin
          queue_valid[l][0] <= queue_valid[l][1] || push[l];
          queue_beat[l][0] <= queue_valid[l][1] ? queue_beat[l][1] : in_beat[l];
          queue_data[l][0] <= queue_valid[l][1] ? queue_data[l][1] : in_data[l];
          queue_age[l][0] <= queue_valid[l][1] ? queue_age[l][1] + 2'd1 : 2'd2;
          queue_valid[l][1] <= queue_valid[l][1] && push[l];
          queue_beat[l][1] <= in_beat[l];
          queue_data[l][1] <= in_data[l];
          queue_age[l][1] <= 2'd2;
        end else begin
          queue_age[l][0] <= queue_valid[l][0] ? queue_age[l][0] + 2'd1 : 2'd2;
          if (!queue_valid[l][0]) begin
            queue_valid[l][0] <= push[l];
            queue_beat[l][0] <= in_beat[l];
            queue_data[l][0] <= in_data[l];
          end else begin
            queue_age[l][1] <= queue_valid[l][1] ? queue_age[l][1] + 2'd1 : 2'd2;
            if (!queue_valid[l][1]) begin
              queue_valid[l][1] <= push[l];
              queue_beat[l][1] <= in_beat[l];
              queue_data[l][1] <= in_data[l];
            end
          end
        end
      end
    end

    // a beat leaves the sender's output register in cycle t, sits in the input register in t+1 and
    // must be added by t+3 to reach its entry in t+4
    always @(posedge clk) begin
      if (rst_n) begin
        assert (!(push[l] && queue_valid[l][1] && !pop[l]))
          else $error("edge bank link queue overflow on side %0d", l);
        assert (!(queue_valid[l][0] && queue_age[l][0] >= 2'd3 && !pop[l]))
          else $error("link partial sum later than 4 cycles on side %0d", l);
        assert (!(queue_valid[l][1] && queue_age[l][1] >= 2'd3))
          else $error("link partial sum later than 4 cycles on side %0d", l);
      end
    end
  end

  // east partial sums alternate between the east entries
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      east_link_entry <= 1'b0;
    end else if (take[1] && candidate_beat[1]) begin
      east_link_entry <= ~east_link_entry;
    end
  end

  // entry registers
  for (genvar e = 0; e < 3; e++) begin : g_entry
    localparam int SIDE = e == 0 ? 0 : 1;

    logic [1:0] update;
    logic [1:0] clear;
    logic [1:0] half_clk;
    logic       reading;

    assign reading = readout_phase != 2'b00 && readout_entry == 2'(e);

    for (genvar h = 0; h < 2; h++) begin : g_half
      assign update[h] = (deposit[SIDE] || take[SIDE]) && update_entry[SIDE] == 2'(e) && update_beat[SIDE] == 1'(h);
      assign clear[h] = reading && readout_phase[h];

      tex_clock_gate u_gate (
        .clk         (clk),
        .enable      (update[h] || clear[h]),
        .test_enable (scan_en),
        .gated_clk   (half_clk[h])
      );

      always_ff @(posedge half_clk[h] or negedge rst_n) begin
        if (!rst_n) begin
          entry[e][h] <= '0;
        end else begin
          entry[e][h] <= clear[h] ? '0 : update_sum[SIDE];
        end
      end
    end

    // update counts
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        deposits[e] <= '0;
        links[e] <= '0;
      end else if (reading && readout_phase[1]) begin
        deposits[e] <= '0;
        links[e] <= '0;
      end else if (update_entry[SIDE] == 2'(e)) begin
        if (deposit[SIDE]) begin
          deposits[e] <= deposits[e] + 3'd1;
        end else if (take[SIDE]) begin
          links[e] <= links[e] + 2'd1;
        end
      end
    end

    assign complete[e] = deposits[e] == (e == 0 ? WEST_DEPOSITS : EAST_DEPOSITS)
                      && (links[e] == 2'd2 || strap[SIDE]);

    always @(posedge clk) begin
      if (rst_n) begin
        assert (!(reading && |update)) else $error("edge entry %0d updated while it is read out", e);
      end
    end
  end

  // well 0 can be read out before the lanes close well 1, so its link part is remembered until then
  logic west_arrived;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      west_arrived <= 1'b0;
    end else if (take[0] && candidate_beat[0]) begin
      west_arrived <= 1'b1;
    end else if (west_used) begin
      west_arrived <= 1'b0;
    end
  end

  assign west_ready = west_arrived || strap[0];
  assign east_ready[0] = links[1] == 2'd2 || strap[1];
  assign east_ready[1] = links[2] == 2'd2 || strap[1];

  // read-out of a complete entry, well 127 before the next pass's well 0
  always_comb begin
    if (complete[1]) begin
      readout_start = 2'd1;
    end else if (complete[2]) begin
      readout_start = 2'd2;
    end else begin
      readout_start = 2'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_phase <= '0;
      readout_entry <= '0;
    end else if (readout_phase == 2'b00) begin
      if (|complete) begin
        readout_phase <= 2'b01;
        readout_entry <= readout_start;
      end
    end else begin
      readout_phase <= {readout_phase[0], 1'b0};
    end
  end

  assign readout_valid = readout_phase != 2'b00;
  assign readout_index = readout_phase[1];
  assign readout_data = entry[readout_entry][readout_phase[1]];

endmodule
