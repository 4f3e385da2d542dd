// A pass is 1,024 coefficient word pairs (both memories at one address: one window column against
// two dyes) in 131 segments: the east partial sum, well 127's column-255 part, the west partial sum,
// well 0, wells 1 to 126 and the rest of well 127. Each cycle takes LANES products from the pair
// stream; below 8 lanes a cycle can end one pair and start the next, and then the old pair's words
// stay in the lanes' current register while the new pair is read.
module tex_stripe_lane_control
  import tex_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [ROWS_BITS-1:0] frame_rows,
  input  logic                 config_stall,
  input  logic                 function_enable,
  input  logic                 hold,
  input  logic                 result_space,
  input  logic                 west_ready,
  output logic                 west_used,
  input  logic [1:0]           east_ready,
  input  logic [3:0]           ring_written,
  input  logic                 frame_start,
  output logic [3:0]           ring_released,
  input  logic [15:0]          map_read_data,
  output logic                 map_read,
  output logic [7:0]           map_address,
  output logic                 coef_read,
  output logic [7:0]           coef_address,
  output logic                 result_reserve,
  output logic                 step_valid,
  output logic [2:0]           step_offset,
  output logic                 step_new_pair,
  output logic [2:0]           step_slot_current,
  output logic [2:0]           step_slot_next,
  output logic [LANES-1:0]     step_lanes,
  output logic                 step_pair,
  output logic                 step_close,
  output logic                 step_close_mid,
  output logic [4:0]           step_destination,
  output logic                 step_toggle
);

  localparam bit FULL = LANES == 8;
  localparam int LAST_SEGMENT = 130;
  localparam int QUEUE = 4;

  // destination bits
  localparam int EAST_LINK = 0;
  localparam int WEST_LINK = 1;
  localparam int WEST_ENTRY = 2;
  localparam int EAST_ENTRY = 3;
  localparam int RESULT = 4;

  // map fields
  localparam logic [1:0] OWN = 2'd0;
  localparam logic [1:0] WEST = 2'd1;
  localparam logic [1:0] EAST = 2'd2;

  function automatic logic [1:0] segment_tile(input logic [7:0] segment);
    logic [7:0] well;
    well = segment - 8'd3;
    if (segment <= 8'd1 || segment == 8'(LAST_SEGMENT)) begin
      return 2'd3;
    end else if (segment <= 8'd3) begin
      return 2'd0;
    end else begin
      return well[6:5];
    end
  endfunction

  function automatic logic [1:0] segment_field(input logic [7:0] segment);
    if (segment == 8'd0) begin
      return EAST;
    end else if (segment == 8'd2) begin
      return WEST;
    end else begin
      return OWN;
    end
  endfunction

  // region map, ahead of the lanes
  logic [7:0]           map_segment;
  logic [ROWS_BITS-1:0] map_row;
  logic [2:0]           map_outstanding;
  logic                 map_go;
  logic [2:0]           fetch_q;
  logic [1:0]           field_q [3];
  logic [4:0]           block_queue [QUEUE];
  logic [1:0]           queue_write;
  logic [1:0]           queue_read;
  logic [2:0]           queue_count;
  logic [4:0]           fetched_block;
  logic                 queue_pop;
  logic                 frame_first;
  logic                 frame_begun;

  // Read a frame's first map word only after the frame's first beat, so that a map write between frames
  // applies to the whole next frame. The fill pair leaves the queue ample time to fill.
  assign frame_first = map_row == '0 && map_segment == '0;
  assign map_go = !config_stall && map_outstanding != 3'(QUEUE) && (!frame_first || frame_begun);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_begun <= 1'b0;
    end else if (frame_start) begin
      frame_begun <= 1'b1;
    end else if (map_go && frame_first) begin
      frame_begun <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_segment <= '0;
      map_row <= '0;
      map_read <= 1'b0;
      map_address <= '0;
    end else begin
      map_read <= map_go && function_enable;
      if (map_go) begin
        map_address <= {map_row[ROWS_BITS-1:5], segment_tile(map_segment)};
        if (map_segment == 8'(LAST_SEGMENT)) begin
          map_segment <= '0;
          map_row <= map_row == frame_rows ? '0 : map_row + ROWS_BITS'(1);
        end else begin
          map_segment <= map_segment + 8'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_q <= '0;
      for (int i = 0; i < 3; i++) begin
        field_q[i] <= OWN;
      end
    end else begin
      fetch_q <= {fetch_q[1:0], map_go};
      field_q[0] <= segment_field(map_segment);
      field_q[1] <= field_q[0];
      field_q[2] <= field_q[1];
    end
  end

  always_comb begin
    case (field_q[2])
      WEST: fetched_block = map_read_data[9:5];
      EAST: fetched_block = map_read_data[14:10];
      default: fetched_block = map_read_data[4:0];
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
      map_outstanding <= '0;
      for (int i = 0; i < QUEUE; i++) begin
        block_queue[i] <= '0;
      end
    end else begin
      if (fetch_q[2]) begin
        block_queue[queue_write] <= fetched_block;
        queue_write <= queue_write + 2'd1;
      end
      queue_read <= queue_read + 2'(queue_pop);
      queue_count <= queue_count + 3'(fetch_q[2]) - 3'(queue_pop);
      map_outstanding <= map_outstanding + 3'(map_go) - 3'(queue_pop);
    end
  end

  // pair stream
  logic [7:0]       segment;
  logic [2:0]       pair_index;
  logic [2:0]       offset_q;
  logic [2:0]       offset;
  logic             toggle;
  logic [4:0]       block;

  logic [2:0]       segment_pairs;
  logic [1:0]       first_column;
  logic [7:0]       first_pixel;
  logic [7:0]       pixel_column;
  logic [7:0]       ring_index;
  logic             new_pair;
  logic [2:0]       new_slot;
  logic [1:0]       new_column;
  logic             new_release;
  logic             new_last;
  logic             new_pass_end;
  logic             new_check_west;
  logic [4:0]       new_destination;
  logic [4:0]       new_block;
  logic [4:0]       queued_block;
  logic [4:0]       well_block;

  logic             open_pair;
  logic [2:0]       open_slot;
  logic             open_release;
  logic             open_last;
  logic             open_pass_end;
  logic             open_check_west;
  logic [4:0]       open_destination;

  logic             reads;
  logic             completes;
  logic             current_pair;
  logic [2:0]       current_slot;
  logic             current_release;
  logic             current_last;
  logic             current_pass_end;
  logic             current_check_west;
  logic [4:0]       current_destination;
  logic             closing;
  logic             pass_end;
  logic             close_mid;
  logic             column_ready;
  logic             block_ready;
  logic             needs_result;
  logic             go;
  logic [3:0]       offset_sum;
  logic [LANES-1:0] lanes;

  assign offset = FULL ? 3'd0 : offset_q;

  // segment geometry
  always_comb begin
    if (segment <= 8'd2) begin
      segment_pairs = 3'd1;
    end else if (segment == 8'd3) begin
      segment_pairs = 3'd5;
    end else if (segment == 8'(LAST_SEGMENT)) begin
      segment_pairs = 3'd3;
    end else begin
      segment_pairs = 3'd7;
    end

    case (segment)
      8'd1: first_column = 2'd2;
      8'd2: first_column = 2'd3;
      8'd3: first_column = 2'd1;
      default: first_column = 2'd0;
    endcase

    if (segment <= 8'd1) begin
      first_pixel = 8'd255;
    end else if (segment <= 8'd3) begin
      first_pixel = 8'd0;
    end else begin
      first_pixel = {segment[6:0], 1'b0} - 8'd7;
    end

    new_destination = '0;
    case (segment)
      8'd0: new_destination[EAST_LINK] = 1'b1;
      8'd1: new_destination[EAST_ENTRY] = 1'b1;
      8'd2: new_destination[WEST_LINK] = 1'b1;
      8'd3: new_destination[WEST_ENTRY] = 1'b1;
      8'(LAST_SEGMENT): new_destination[EAST_ENTRY] = 1'b1;
      default: new_destination[RESULT] = 1'b1;
    endcase
  end

  assign new_pair = pair_index[0];
  assign new_column = first_column + pair_index[2:1];
  assign pixel_column = first_pixel + 8'(pair_index[2:1]);
  assign ring_index = pixel_column + 8'd1;
  assign new_slot = ring_index[2:0];
  assign new_last = pair_index == segment_pairs;
  assign new_pass_end = new_last && segment == 8'(LAST_SEGMENT);
  assign new_check_west = segment == 8'd4;
  assign queued_block = segment == 8'(LAST_SEGMENT) ? well_block : block_queue[queue_read];
  assign new_block = pair_index == 3'd0 ? queued_block : block;

  // Well 127's last segment reuses the block read for its column-255 part at the start of the pass,
  // and its own queue entry is dropped. Both read tile column 3's word, and a map write between the
  // two reads would otherwise give the well both words.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      well_block <= '0;
    end else if (go && reads && pair_index == 3'd0 && segment == 8'd1) begin
      well_block <= block_queue[queue_read];
    end
  end

  // a column is released after its last use
  always_comb begin
    if (segment == 8'd1 || segment == 8'd3) begin
      new_release = pair_index == 3'd1;
    end else if (segment >= 8'd4) begin
      new_release = pair_index == 3'd1 || pair_index == 3'd3;
    end else begin
      new_release = 1'b0;
    end
  end

  // products of this cycle
  assign offset_sum = {1'b0, offset} + 4'(LANES);
  assign completes = offset_sum >= 4'd8;
  assign reads = offset == 3'd0 || (offset_sum > 4'd8 && !open_pass_end);

  assign current_pair = offset == 3'd0 ? new_pair : open_pair;
  assign current_slot = offset == 3'd0 ? new_slot : open_slot;
  assign current_release = offset == 3'd0 ? new_release : open_release;
  assign current_last = offset == 3'd0 ? new_last : open_last;
  assign current_pass_end = offset == 3'd0 ? new_pass_end : open_pass_end;
  assign current_check_west = offset == 3'd0 ? new_check_west : open_check_west;
  assign current_destination = offset == 3'd0 ? new_destination : open_destination;

  assign closing = completes && current_last;
  assign pass_end = completes && current_pass_end;
  assign close_mid = closing && reads && offset != 3'd0;

  for (genvar i = 0; i < LANES; i++) begin : g_lanes
    assign lanes[i] = FULL || !pass_end || (32'(offset) + i < 8);
  end

  // stalls: the lanes wait for their pixels, the region map, result room and late link parts
  assign column_ready = !reads || 4'(ring_index[3:0] - ring_released) < 4'(ring_written - ring_released);
  assign block_ready = !reads || pair_index != 3'd0 || queue_count != 3'd0;
  assign needs_result = closing && (current_destination[WEST_ENTRY] || current_destination[RESULT] || current_pass_end);

  assign go = !config_stall && !hold && column_ready && block_ready
           && (!needs_result || result_space)
           && !(closing && current_check_west && !west_ready)
           && !(pass_end && !east_ready[toggle]);

  assign queue_pop = go && reads && pair_index == 3'd0;
  assign result_reserve = go && needs_result;
  assign west_used = go && closing && current_check_west;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment <= '0;
      pair_index <= '0;
      offset_q <= '0;
      toggle <= 1'b0;
      block <= '0;
      open_pair <= 1'b0;
      open_slot <= '0;
      open_release <= 1'b0;
      open_last <= 1'b0;
      open_pass_end <= 1'b0;
      open_check_west <= 1'b0;
      open_destination <= '0;
    end else if (go) begin
      if (reads) begin
        if (new_last) begin
          pair_index <= '0;
          segment <= segment == 8'(LAST_SEGMENT) ? '0 : segment + 8'd1;
        end else begin
          pair_index <= pair_index + 3'd1;
        end
        block <= new_block;
        if (!(offset == 3'd0 && completes)) begin
          open_pair <= new_pair;
          open_slot <= new_slot;
          open_release <= new_release;
          open_last <= new_last;
          open_pass_end <= new_pass_end;
          open_check_west <= new_check_west;
          open_destination <= new_destination;
        end
      end
      offset_q <= pass_end ? 3'd0 : offset_sum[2:0];
      if (pass_end) begin
        toggle <= ~toggle;
      end
    end
  end

  // coefficient read of the new pair
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_read <= 1'b0;
      coef_address <= '0;
    end else begin
      coef_read <= go && reads && function_enable;
      if (go && reads) begin
        coef_address <= {new_block, new_pair, new_column};
      end
    end
  end

  // step description, two stages to the lanes
  logic             first_valid;
  logic [2:0]       first_offset;
  logic             first_new_pair;
  logic [2:0]       first_slot_current;
  logic [2:0]       first_slot_next;
  logic             first_release;
  logic [LANES-1:0] first_lanes;
  logic             first_pair;
  logic             first_close;
  logic             first_close_mid;
  logic [4:0]       first_destination;
  logic             first_toggle;
  logic             step_release;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      first_offset <= '0;
      first_new_pair <= 1'b0;
      first_slot_current <= '0;
      first_slot_next <= '0;
      first_release <= 1'b0;
      first_lanes <= '0;
      first_pair <= 1'b0;
      first_close <= 1'b0;
      first_close_mid <= 1'b0;
      first_destination <= '0;
      first_toggle <= 1'b0;
      step_valid <= 1'b0;
      step_offset <= '0;
      step_new_pair <= 1'b0;
      step_slot_current <= '0;
      step_slot_next <= '0;
      step_release <= 1'b0;
      step_lanes <= '0;
      step_pair <= 1'b0;
      step_close <= 1'b0;
      step_close_mid <= 1'b0;
      step_destination <= '0;
      step_toggle <= 1'b0;
    end else begin
      first_valid <= go;
      first_offset <= offset;
      first_new_pair <= reads;
      first_slot_current <= current_slot;
      first_slot_next <= new_slot;
      first_release <= completes && current_release;
      first_lanes <= lanes;
      first_pair <= current_pair;
      first_close <= closing;
      first_close_mid <= close_mid;
      first_destination <= current_destination;
      first_toggle <= toggle;
      step_valid <= first_valid;
      step_offset <= first_offset;
      step_new_pair <= first_new_pair;
      step_slot_current <= first_slot_current;
      step_slot_next <= first_slot_next;
      step_release <= first_release;
      step_lanes <= first_lanes;
      step_pair <= first_pair;
      step_close <= first_close;
      step_close_mid <= first_close_mid;
      step_destination <= first_destination;
      step_toggle <= first_toggle;
    end
  end

  // the window column is read in this stage, so its slot is free afterwards
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_released <= '0;
    end else begin
      ring_released <= ring_released + 4'(step_valid && step_release);
    end
  end

endmodule
