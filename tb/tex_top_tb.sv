`timescale 1ns/1ps

module tex_top_tb;

  localparam int STRIPES = 4;
  localparam int WELLS = 128;
  localparam int COLUMNS = 1024;
  localparam int BEATS_PER_PAIR = 512;
  localparam int MAX_ROWS = 136;
  localparam int MAX_CASE_BEATS = 16 * BEATS_PER_PAIR;

  // register map
  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL = 16'h0004;
  localparam logic [15:0] ADDRESS_FRAME_ROWS = 16'h0008;
  localparam logic [15:0] ADDRESS_OUT_SHIFT = 16'h000C;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0010;
  localparam logic [15:0] ADDRESS_BIST_FAIL = 16'h0014;
  localparam logic [15:0] ADDRESS_COEF_HIGH = 16'h0018;
  localparam logic [15:0] ADDRESS_COEF = 16'h1000;
  localparam logic [15:0] ADDRESS_MAP = 16'h2000;
  localparam logic [31:0] ID_VALUE = 32'h54455801;

  // JTAG
  localparam logic [31:0] IDCODE_VALUE = 32'h17E50001;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_START = 4'b0010;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0011;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  // BIST duration from the fall of RUN to done, and the tolerance allowed around it
  localparam int BIST_CYCLES = 2577;
  localparam int BIST_SLACK = 10;

  // reset lengths
  localparam real RESET_MIN_NS = 100.0;
  localparam real TRST_MIN_NS = 100.0;

  // AHB results
  localparam int RESPONSE_OKAY = 0;
  localparam int RESPONSE_ERROR = 1;
  localparam int RESPONSE_LOST = 2;

  // mirror word states
  localparam int WORD_UNWRITTEN = 0;
  localparam int WORD_KNOWN = 1;
  localparam int WORD_EITHER = 2;

  // pixel styles
  localparam int PIXELS_RANDOM = 0;
  localparam int PIXELS_EDGES = 1;
  localparam int PIXELS_FULL = 2;
  localparam int PIXELS_SMALL = 3;

  // trace stall patterns
  localparam int STALL_NONE = 0;
  localparam int STALL_RANDOM = 1;
  localparam int STALL_NEAR_EDGE = 2;

  // TAP states
  localparam int TAP_RESET = 0;
  localparam int TAP_IDLE = 1;
  localparam int TAP_SELECT_DR = 2;
  localparam int TAP_CAPTURE_DR = 3;
  localparam int TAP_SHIFT_DR = 4;
  localparam int TAP_EXIT1_DR = 5;
  localparam int TAP_PAUSE_DR = 6;
  localparam int TAP_EXIT2_DR = 7;
  localparam int TAP_UPDATE_DR = 8;
  localparam int TAP_SELECT_IR = 9;
  localparam int TAP_CAPTURE_IR = 10;
  localparam int TAP_SHIFT_IR = 11;
  localparam int TAP_EXIT1_IR = 12;
  localparam int TAP_PAUSE_IR = 13;
  localparam int TAP_EXIT2_IR = 14;
  localparam int TAP_UPDATE_IR = 15;

  // design ports
  logic          clk;
  logic          rst_n;
  logic [39:0]   pix_data;
  logic          pix_valid;
  logic          pix_ready;
  logic [63:0]   trc_data;
  logic          trc_valid;
  logic          trc_ready;
  logic [127:0]  fcb_in;
  logic [127:0]  fcb_out;
  logic          hclk;
  logic          hresetn;
  logic          hsel;
  logic [15:0]   haddr;
  logic [1:0]    htrans;
  logic          hwrite;
  logic [2:0]    hsize;
  logic [2:0]    hburst;
  logic [3:0]    hprot;
  logic          hmastlock;
  logic          hready;
  logic [31:0]   hwdata;
  logic [31:0]   hrdata;
  logic          hreadyout;
  logic          hresp;
  logic          tck;
  logic          trst_n;
  logic          tms;
  logic          tdi;
  logic          tdo;
  logic          tdo_en;
  logic          scan_en;
  logic          scan_mode;
  logic [7:0]    scan_in;
  logic [7:0]    scan_out;

  tex_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .pix_data  (pix_data),
    .pix_valid (pix_valid),
    .pix_ready (pix_ready),
    .trc_data  (trc_data),
    .trc_valid (trc_valid),
    .trc_ready (trc_ready),
    .fcb_in    (fcb_in),
    .fcb_out   (fcb_out),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hburst    (hburst),
    .hprot     (hprot),
    .hmastlock (hmastlock),
    .hready    (hready),
    .hwdata    (hwdata),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .tck       (tck),
    .trst_n    (trst_n),
    .tms       (tms),
    .tdi       (tdi),
    .tdo       (tdo),
    .tdo_en    (tdo_en),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // hready is this block's hreadyout, except in another slave's data phase
  bit foreign_ready = 1'b1;
  assign hready = hreadyout & foreign_ready;

  assign scan_en = 1'b0;
  assign scan_in = '0;

  // run control
  string test_name = "workload";
  int seed = 1;
  int errors = 0;
  longint unsigned random_state;

  // clocks: the samples are taken just before each rising edge and inputs change on falling edges
  real clk_period = 7.407;
  localparam real HCLK_PERIOD = 20.0;
  localparam real TCK_PERIOD = 50.0;
  localparam real SAMPLE_LEAD = 0.3;
  event clk_sample;
  event hclk_sample;
  event tck_sample;
  longint cycle = 0;

  initial begin
    clk = 1'b0;
    #0.9;
    forever begin
      clk = 1'b1;
      #(clk_period / 2.0);
      clk = 1'b0;
      #(clk_period / 2.0 - SAMPLE_LEAD);
      -> clk_sample;
      #(SAMPLE_LEAD);
    end
  end

  initial begin
    hclk = 1'b0;
    #3.3;
    forever begin
      hclk = 1'b1;
      #(HCLK_PERIOD / 2.0);
      hclk = 1'b0;
      #(HCLK_PERIOD / 2.0 - SAMPLE_LEAD);
      -> hclk_sample;
      #(SAMPLE_LEAD);
    end
  end

  // tck may stop low, so a test that places a later tck edge lengthens the next low phase by tck_pause
  real tck_pause = 0.0;

  initial begin
    tck = 1'b0;
    #11.7;
    forever begin
      tck = 1'b1;
      #(TCK_PERIOD / 2.0);
      tck = 1'b0;
      #(TCK_PERIOD / 2.0 - SAMPLE_LEAD);
      if (tck_pause > 0.0) begin
        #(tck_pause);
        tck_pause = 0.0;
      end
      -> tck_sample;
      #(SAMPLE_LEAD);
    end
  end

  // pseudo-random numbers, independent of the simulator
  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0] ^ random_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  function automatic int random_between(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic void fail(input string message);
    errors = errors + 1;
    $display("BENCH FAIL %s at %0t: %s", test_name, $realtime, message);
    if (errors >= 25) begin
      $display("BENCH FAIL %s: too many errors, stopping", test_name);
      $finish;
    end
  endfunction

  function automatic logic [39:0] random40();
    logic [31:0] low;
    logic [31:0] high;
    low = random32();
    high = random32();
    return {high[7:0], low};
  endfunction

  // mirrors of what the design holds
  logic [47:0] coef_value [2][256];
  logic [47:0] coef_other [2][256];
  int          coef_state [2][256];
  logic [15:0] map_value [STRIPES][256];
  logic [15:0] map_other [STRIPES][256];
  int          map_state [STRIPES][256];
  int          frame_rows = 1;
  int          out_shift = 0;
  bit          run_on = 1'b0;

  // frame under construction and its expected traces
  logic [9:0]  image [2 * MAX_ROWS][COLUMNS];
  logic [39:0] beat_queue [$];
  logic [63:0] expected_data [$];
  int          expected_tag [$];
  bit          expected_check [$];
  int          frames_queued = 0;
  int          frame_height [256];
  longint      frame_first_cycle [256];
  longint      frame_last_cycle [256];
  realtime     frame_first_time [256];
  realtime     frame_last_time [256];
  int          frame_traces_seen [256];

  // clk side state
  int          gap_percent = 0;
  int          stall_pattern = STALL_NONE;
  int          stall_percent = 0;
  int          stall_left = 0;
  int          long_stall_per_mille = 0;
  bit          quiet_check = 1'b0;
  bit          hold_check = 1'b1;
  bit          flush_request = 1'b0;
  longint      beats_accepted = 0;
  longint      traces_seen = 0;
  longint      traces_checked = 0;
  longint      fcb_checks = 0;
  int          fcb_ready_cycles = 0;
  int          last_trace_tag = 0;
  logic [127:0] fcb_history [3];
  bit          pix_ready_seen;
  bit          pix_ready_before = 1'b0;
  longint      pix_ready_fall_cycle = -1;
  bit          trc_valid_seen;
  logic [63:0] trc_data_seen;
  logic [127:0] fcb_out_seen;
  bit          rst_n_seen;
  bit          hold_pending = 1'b0;
  logic [63:0] hold_data;

  // traces as taken, for a run that accepts either of two answers for a well
  bit          trace_keep = 1'b0;
  logic [63:0] kept_data [$];
  int          kept_tag [$];

  // tag of a well: frame, well row, well column, stripe
  function automatic int well_tag(int frame, int row, int column, int stripe);
    return (frame << 20) | (row << 9) | (column << 2) | stripe;
  endfunction

  function automatic string tag_text(int tag);
    return $sformatf("frame %0d well row %0d column %0d stripe %0d", tag >> 20, (tag >> 9) & 2047, (tag >> 2) & 127, tag & 3);
  endfunction

  function automatic string trace_text(logic [63:0] word);
    return $sformatf("(%0d %0d %0d %0d)", $signed(word[15:0]), $signed(word[31:16]), $signed(word[47:32]), $signed(word[63:48]));
  endfunction

  // pixel source, trace sink, pass-through and port checks
  always begin
    @(clk_sample);
    pix_ready_seen = pix_ready;
    trc_valid_seen = trc_valid;
    trc_data_seen = trc_data;
    fcb_out_seen = fcb_out;
    rst_n_seen = rst_n;
    @(negedge clk);
    cycle = cycle + 1;
    if (pix_ready_before && !pix_ready_seen) begin
      pix_ready_fall_cycle = cycle;
    end
    pix_ready_before = pix_ready_seen;

    // a beat was taken at the edge just passed
    if (pix_valid && pix_ready_seen && rst_n_seen) begin
      beats_accepted = beats_accepted + 1;
      if (beat_queue.size() > 0) begin
        void'(beat_queue.pop_front());
      end
      pix_valid = 1'b0;
    end
    if (flush_request) begin
      beat_queue.delete();
      pix_valid = 1'b0;
      flush_request = 1'b0;
    end
    if (!pix_valid) begin
      pix_data = random40();
      if (beat_queue.size() > 0 && random_below(100) >= gap_percent) begin
        pix_valid = 1'b1;
        pix_data = beat_queue[0];
      end
    end

    // a trace was taken at the edge just passed
    if (hold_pending && hold_check && rst_n_seen && !quiet_check) begin
      if (!trc_valid_seen) begin
        fail("trc_valid fell while trc_ready was low");
      end else if (trc_data_seen !== hold_data) begin
        fail($sformatf("trc_data changed while trc_ready was low: %h then %h", hold_data, trc_data_seen));
      end
    end
    hold_pending = 1'b0;
    if (trc_valid_seen && rst_n_seen) begin
      if (trc_ready) begin
        take_trace(trc_data_seen);
      end else begin
        hold_pending = 1'b1;
        hold_data = trc_data_seen;
      end
    end
    trc_ready = next_trace_ready();

    // ports held while the data path is in reset
    if (!rst_n_seen && (pix_ready_seen || trc_valid_seen)) begin
      fail($sformatf("pix_ready %0d trc_valid %0d while rst_n is low", pix_ready_seen, trc_valid_seen));
    end
    if (quiet_check && rst_n_seen && (pix_ready_seen || trc_valid_seen)) begin
      fail($sformatf("pix_ready %0d trc_valid %0d while RUN is 0", pix_ready_seen, trc_valid_seen));
    end

    // pass-through: fcb_out equals fcb_in two cycles earlier, in reset too
    if (fcb_ready_cycles < 3) begin
      fcb_ready_cycles = fcb_ready_cycles + 1;
    end else begin
      fcb_checks = fcb_checks + 1;
      if (fcb_out_seen !== fcb_history[2]) begin
        fail($sformatf("fcb_out %h, expected %h", fcb_out_seen, fcb_history[2]));
      end
    end
    fcb_history[2] = fcb_history[1];
    fcb_history[1] = fcb_history[0];
    fcb_in = {random32(), random32(), random32(), random32()};
    fcb_history[0] = fcb_in;
  end

  task automatic take_trace(input logic [63:0] word);
    int tag;
    int frame;
    int row;
    traces_seen = traces_seen + 1;
    if (expected_data.size() == 0) begin
      fail($sformatf("unexpected trace %h %s", word, trace_text(word)));
      return;
    end
    tag = expected_tag.pop_front();
    last_trace_tag = tag;
    if (trace_keep) begin
      kept_data.push_back(word);
      kept_tag.push_back(tag);
    end
    frame = tag >> 20;
    row = (tag >> 9) & 2047;
    if (expected_check.pop_front()) begin
      traces_checked = traces_checked + 1;
      if (word !== expected_data[0]) begin
        fail($sformatf("%s: expected %h %s, got %h %s", tag_text(tag), expected_data[0], trace_text(expected_data[0]),
                       word, trace_text(word)));
      end
    end
    void'(expected_data.pop_front());
    frame_traces_seen[frame & 255] = frame_traces_seen[frame & 255] + 1;
    if (row == 1 && frame_first_cycle[frame & 255] < 0) begin
      frame_first_cycle[frame & 255] = cycle;
      frame_first_time[frame & 255] = $realtime;
    end
    if (row == frame_height[frame & 255] - 2) begin
      frame_last_cycle[frame & 255] = cycle;
      frame_last_time[frame & 255] = $realtime;
    end
    if (stall_pattern == STALL_NEAR_EDGE && stall_left == 0 && (tag & 3) == 3) begin
      if (((tag >> 2) & 127) == 40 && random_below(2) == 0) begin
        stall_left = random_between(450, 800);
      end else if (((tag >> 2) & 127) >= 120 && random_below(8) == 0) begin
        stall_left = random_between(2, 40);
      end
    end
  endtask

  function automatic bit next_trace_ready();
    if (stall_left > 0) begin
      stall_left = stall_left - 1;
      return 1'b0;
    end
    if (stall_pattern == STALL_RANDOM) begin
      if (random_below(1000) < long_stall_per_mille) begin
        stall_left = random_between(550, 1000);
        return 1'b0;
      end
      return random_below(100) >= stall_percent;
    end
    return 1'b1;
  endfunction

  task automatic clk_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic flush_source();
    flush_request = 1'b1;
    while (flush_request) begin
      @(negedge clk);
    end
  endtask

  // traffic in flight is lost: forget the source and the expected traces
  task automatic drop_traffic();
    flush_source();
    expected_data.delete();
    expected_tag.delete();
    expected_check.delete();
    hold_pending = 1'b0;
  endtask

  task automatic wait_traces_now(input int idle_limit);
    longint last_seen;
    int idle;
    last_seen = traces_seen;
    idle = 0;
    while (expected_data.size() > 0 || beat_queue.size() > 0) begin
      @(negedge clk);
      if (traces_seen != last_seen || beats_accepted == 0) begin
        last_seen = traces_seen;
        idle = 0;
      end else begin
        idle = idle + 1;
      end
      if (idle > idle_limit) begin
        fail($sformatf("no trace for %0d cycles, %0d traces and %0d beats outstanding, next %s", idle_limit,
                       expected_data.size(), beat_queue.size(),
                       expected_tag.size() > 0 ? tag_text(expected_tag[0]) : "none"));
        drop_traffic();
        return;
      end
    end
  endtask

  // reference arithmetic
  function automatic int column_block(int stripe, int row, int well, int column);
    int tile_row;
    tile_row = row / 32;
    if (well == 0 && column == 0) begin
      if (stripe == 0) begin
        return -1;
      end
      return int'(map_value[stripe - 1][tile_row * 4 + 3][14:10]);
    end
    if (well == WELLS - 1 && column == 3) begin
      if (stripe == STRIPES - 1) begin
        return -1;
      end
      return int'(map_value[stripe + 1][tile_row * 4][9:5]);
    end
    return int'(map_value[stripe][tile_row * 4 + well / 32][4:0]);
  endfunction

  function automatic logic [15:0] amplitude(longint sum, int shift);
    longint value;
    if (shift == 0) begin
      value = sum;
    end else begin
      value = (sum + (longint'(1) << (shift - 1))) >>> shift;
    end
    if (value > 32767) begin
      value = 32767;
    end
    if (value < -32768) begin
      value = -32768;
    end
    return value[15:0];
  endfunction

  // loop bound kept in a variable, so that the reference is not unrolled into every caller
  int four = 4;

  function automatic logic [63:0] reference_trace(int rows, int shift, int row, int stripe, int well);
    longint sum [4];
    logic [63:0] word;
    int block;
    int pixel_column;
    int pixel_row;
    logic [47:0] coefficients;
    for (int d = 0; d < four; d++) begin
      sum[d] = 0;
    end
    for (int column = 0; column < four; column++) begin
      block = column_block(stripe, row, well, column);
      if (block < 0) begin
        continue;
      end
      pixel_column = 2 * (WELLS * stripe + well) - 1 + column;
      for (int d = 0; d < four; d++) begin
        coefficients = coef_value[d % 2][block * 8 + (d / 2) * 4 + column];
        if (coef_state[d % 2][block * 8 + (d / 2) * 4 + column] != WORD_KNOWN) begin
          fail($sformatf("bench: coefficient memory %0d word %0d is used but not known", d % 2, block * 8 + (d / 2) * 4 + column));
        end
        for (int r = 0; r < four; r++) begin
          pixel_row = 2 * row - 1 + r;
          if (pixel_row >= 0 && pixel_row < 2 * rows) begin
            sum[d] = sum[d] + longint'($signed(coefficients[12 * r +: 12])) * longint'(image[pixel_row][pixel_column]);
          end
        end
      end
    end
    for (int d = 0; d < four; d++) begin
      word[16 * d +: 16] = amplitude(sum[d], shift);
    end
    return word;
  endfunction

  // pixel columns of a stripe next to its own and its tiles' borders
  int border_columns [10] = '{0, 1, 63, 64, 127, 128, 191, 192, 254, 255};

  function automatic void make_image(int rows, int style);
    for (int r = 0; r < 2 * rows; r++) begin
      for (int c = 0; c < COLUMNS; c++) begin
        image[r][c] = style == PIXELS_FULL ? 10'd1023 : style == PIXELS_SMALL ? 10'(random_below(4)) : 10'(random_below(1024));
      end
      if (style == PIXELS_EDGES) begin
        for (int s = 0; s < STRIPES; s++) begin
          for (int k = 0; k < 10; k++) begin
            image[r][256 * s + border_columns[k]] = random_below(2) == 0 ? 10'd0 : 10'd1023;
          end
        end
      end
    end
  endfunction

  function automatic void beat_position(int beat, output int row, output int column);
    int offset;
    offset = beat % BEATS_PER_PAIR;
    row = 2 * (beat / BEATS_PER_PAIR) + offset % 2;
    column = offset / 2 == 0 ? 255 : offset / 2 - 1;
  endfunction

  // queue a frame of the current image: expected traces first, then the beats
  task automatic queue_frame(input bit check);
    int frame;
    int row;
    int column;
    logic [39:0] word;
    frame = frames_queued;
    frames_queued = frames_queued + 1;
    frame_height[frame & 255] = frame_rows;
    frame_first_cycle[frame & 255] = -1;
    frame_last_cycle[frame & 255] = -1;
    frame_traces_seen[frame & 255] = 0;
    for (int i = 0; i < frame_rows; i++) begin
      for (int j = 0; j < WELLS; j++) begin
        for (int s = 0; s < STRIPES; s++) begin
          expected_data.push_back(reference_trace(frame_rows, out_shift, i, s, j));
          expected_tag.push_back(well_tag(frame, i, j, s));
          expected_check.push_back(check);
        end
      end
    end
    for (int b = 0; b < frame_rows * BEATS_PER_PAIR; b++) begin
      beat_position(b, row, column);
      for (int s = 0; s < STRIPES; s++) begin
        word[10 * s +: 10] = image[row][256 * s + column];
      end
      beat_queue.push_back(word);
    end
  endtask

  // frames are built by one process, so that the reference is compiled once
  int frame_style = PIXELS_RANDOM;
  bit frame_check = 1'b1;
  bit frame_request = 1'b0;

  task automatic queue_random_frame(input int style, input bit check);
    frame_style = style;
    frame_check = check;
    frame_request = 1'b1;
    wait (!frame_request);
  endtask

  always begin
    wait (frame_request);
    make_image(frame_rows, frame_style);
    queue_frame(frame_check);
    frame_request = 1'b0;
  end

  // AHB-Lite master: a pipelined sequence of up to eight transfers
  bit          transfer_write [8];
  bit          transfer_foreign [8];
  int          transfer_foreign_waits [8];
  logic [15:0] transfer_address [8];
  logic [31:0] transfer_wdata [8];
  logic [2:0]  transfer_size [8];
  logic [1:0]  transfer_kind [8];
  int          transfer_result [8];
  logic [31:0] transfer_rdata [8];
  int          transfer_waits [8];
  int          transfer_expect [8];
  logic [31:0] transfer_expect_data [8];
  logic [31:0] transfer_expect_mask [8];
  int          hresetn_falls = 0;
  int          rst_n_falls = 0;
  event        ahb_address_driven;

  always @(negedge hresetn) begin
    hresetn_falls = hresetn_falls + 1;
  end

  always @(negedge rst_n) begin
    rst_n_falls = rst_n_falls + 1;
  end

  // reported once for each time hresetn is low
  bit ahb_reset_reported = 1'b0;

  always begin
    @(hclk_sample);
    if (hresetn) begin
      ahb_reset_reported = 1'b0;
    end else if ((hreadyout !== 1'b1 || hresp !== 1'b0) && !ahb_reset_reported) begin
      fail($sformatf("hreadyout %b hresp %b while hresetn is low", hreadyout, hresp));
      ahb_reset_reported = 1'b1;
    end
  end

  task automatic ahb_idle();
    hsel = 1'b0;
    htrans = 2'b00;
    haddr = 16'(random32());
    hwrite = 1'(random_below(2));
    hsize = 3'd2;
    hburst = 3'd0;
    hprot = 4'b0011;
    hmastlock = 1'b0;
  endtask

  task automatic ahb_drive(input int index);
    hsel = !transfer_foreign[index];
    htrans = transfer_kind[index];
    haddr = transfer_address[index];
    hwrite = transfer_write[index];
    hsize = transfer_size[index];
    hburst = 3'd0;
    hprot = 4'b0011;
    hmastlock = 1'b0;
  endtask

  function automatic string response_text(int result);
    return result == RESPONSE_OKAY ? "OKAY" : result == RESPONSE_ERROR ? "ERROR" : "no response";
  endfunction

  // the master's sequencing is one process, so that its body is built once and not inlined at every access
  int ahb_count = 0;
  bit ahb_request = 1'b0;

  task automatic ahb_run(input int count);
    if (ahb_request) begin
      fail("bench: two AHB sequences at once");
      return;
    end
    ahb_count = count;
    ahb_request = 1'b1;
    wait (!ahb_request);
  endtask

  always begin
    wait (ahb_request);
    ahb_serve(ahb_count);
    for (int i = 0; i < ahb_count; i++) begin
      if (transfer_expect[i] >= 0 && transfer_result[i] != transfer_expect[i]) begin
        fail($sformatf("%s size %0d at %h: %s, expected %s", transfer_write[i] ? "write" : "read", transfer_size[i],
                       transfer_address[i], response_text(transfer_result[i]), response_text(transfer_expect[i])));
      end else if (transfer_result[i] == RESPONSE_OKAY && !transfer_write[i]
                   && (transfer_rdata[i] & transfer_expect_mask[i]) !== (transfer_expect_data[i] & transfer_expect_mask[i])) begin
        fail($sformatf("read at %h: %h, expected %h (mask %h)", transfer_address[i], transfer_rdata[i], transfer_expect_data[i],
                       transfer_expect_mask[i]));
      end
      transfer_expect[i] = -1;
      transfer_expect_mask[i] = 32'h0;
    end
    ahb_request = 1'b0;
  end

  task automatic ahb_serve(input int count);
    int placed;
    int on_bus;
    int in_data;
    int finished;
    int waits;
    int falls;
    bit ready_seen;
    bit own_ready_seen;
    bit response_seen;
    bit foreign;
    int foreign_left;
    bit previous_ready;
    bit previous_response;
    logic [31:0] rdata_seen;
    for (int i = 0; i < count; i++) begin
      transfer_result[i] = RESPONSE_LOST;
      transfer_waits[i] = 0;
      transfer_rdata[i] = 'x;
    end
    @(negedge hclk);
    falls = hresetn_falls;
    if (!hresetn) begin
      return;
    end
    ahb_drive(0);
    -> ahb_address_driven;
    on_bus = 0;
    placed = 1;
    in_data = -1;
    finished = 0;
    waits = 0;
    previous_ready = 1'b1;
    previous_response = 1'b0;
    foreign_left = 0;
    while (finished < count) begin
      @(hclk_sample);
      ready_seen = hready;
      own_ready_seen = hreadyout;
      response_seen = hresp;
      rdata_seen = hrdata;
      @(negedge hclk);
      if (hresetn_falls != falls || !hresetn) begin
        ahb_idle();
        foreign_ready = 1'b1;
        return;
      end
      foreign = in_data >= 0 && transfer_foreign[in_data];

      // in another slave's data phase this block has no transfer: ready, OKAY
      if (foreign && (own_ready_seen !== 1'b1 || response_seen !== 1'b0)) begin
        fail($sformatf("hreadyout %b hresp %b in another slave's data phase, with the address phase at %h waiting",
                       own_ready_seen, response_seen, on_bus >= 0 ? transfer_address[on_bus] : 16'hFFFF));
      end
      if (ready_seen) begin
        if (foreign) begin
          transfer_result[in_data] = RESPONSE_OKAY;
          finished = finished + 1;
        end else if (in_data >= 0) begin
          transfer_result[in_data] = response_seen ? RESPONSE_ERROR : RESPONSE_OKAY;
          transfer_rdata[in_data] = rdata_seen;
          if (response_seen && !(previous_response && !previous_ready)) begin
            fail($sformatf("AHB ERROR at %h without its first cycle", transfer_address[in_data]));
          end
          finished = finished + 1;
        end else if (response_seen) begin
          fail("hresp high with no transfer in its data phase");
        end
        in_data = on_bus;
        hwdata = in_data >= 0 && transfer_write[in_data] ? transfer_wdata[in_data] : random32();
        if (placed < count) begin
          ahb_drive(placed);
          on_bus = placed;
          placed = placed + 1;
        end else begin
          ahb_idle();
          on_bus = -1;
        end
        waits = 0;
        foreign_left = in_data >= 0 && transfer_foreign[in_data] ? transfer_foreign_waits[in_data] : 0;
        foreign_ready = foreign_left == 0;
      end else begin
        if (foreign_left > 0) begin
          foreign_left = foreign_left - 1;
        end
        foreign_ready = foreign_left == 0;
        if (in_data < 0) begin
          if (waits == 0) begin
            fail($sformatf("hreadyout low with no transfer in its data phase, so the address phase at %h is not taken",
                           transfer_address[0]));
          end
        end else begin
          transfer_waits[in_data] = transfer_waits[in_data] + 1;
        end
        waits = waits + 1;
        if (waits > 400) begin
          fail($sformatf("AHB transfer at %h hangs", in_data >= 0 ? transfer_address[in_data] : 16'hFFFF));
          ahb_idle();
          return;
        end
      end
      previous_ready = ready_seen;
      previous_response = response_seen;
    end
  endtask

  task automatic ahb_set(input int index, input bit write, input logic [15:0] address, input logic [31:0] data);
    transfer_foreign[index] = 1'b0;
    transfer_write[index] = write;
    transfer_address[index] = address;
    transfer_wdata[index] = data;
    transfer_size[index] = 3'd2;
    transfer_kind[index] = 2'b10;
  endtask

  // a transfer to another slave on the bus, which holds hready low for the given wait states
  task automatic ahb_set_foreign(input int index, input int waits);
    ahb_set(index, 1'(random_below(2)), 16'(random32() & 32'hFFFC), random32());
    transfer_foreign[index] = 1'b1;
    transfer_foreign_waits[index] = waits;
  endtask

  task automatic ahb_write(input logic [15:0] address, input logic [31:0] data, output int result);
    ahb_set(0, 1'b1, address, data);
    ahb_run(1);
    result = transfer_result[0];
  endtask

  task automatic ahb_read(input logic [15:0] address, output logic [31:0] data, output int result);
    ahb_set(0, 1'b0, address, 32'h0);
    ahb_run(1);
    result = transfer_result[0];
    data = transfer_rdata[0];
  endtask

  task automatic write_okay(input logic [15:0] address, input logic [31:0] data);
    ahb_set(0, 1'b1, address, data);
    transfer_expect[0] = RESPONSE_OKAY;
    ahb_run(1);
  endtask

  task automatic write_error(input logic [15:0] address, input logic [31:0] data, input logic [2:0] size);
    ahb_set(0, 1'b1, address, data);
    transfer_size[0] = size;
    transfer_expect[0] = RESPONSE_ERROR;
    ahb_run(1);
  endtask

  task automatic read_error(input logic [15:0] address, input logic [2:0] size);
    ahb_set(0, 1'b0, address, 32'h0);
    transfer_size[0] = size;
    transfer_expect[0] = RESPONSE_ERROR;
    ahb_run(1);
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask);
    ahb_set(0, 1'b0, address, 32'h0);
    transfer_expect[0] = RESPONSE_OKAY;
    transfer_expect_data[0] = expected;
    transfer_expect_mask[0] = mask;
    ahb_run(1);
  endtask

  // keeps trying until the bridge answers OKAY; a write that got ERROR must leave nothing behind
  task automatic wait_bridge_now(input logic [15:0] address, input bit write, input logic [31:0] data, output int errors_seen);
    int result;
    logic [31:0] read_data;
    errors_seen = 0;
    for (int attempt = 0; attempt < 60; attempt++) begin
      if (write) begin
        ahb_write(address, data + attempt, result);
      end else begin
        ahb_read(address, read_data, result);
      end
      if (result == RESPONSE_OKAY) begin
        if (write) begin
          note_write(address, data + attempt, RESPONSE_OKAY);
        end
        return;
      end
      errors_seen = errors_seen + 1;
    end
    fail($sformatf("the bridge did not answer OKAY at %h within 60 attempts", address));
  endtask

  function automatic logic [15:0] map_address(int stripe, int word);
    return ADDRESS_MAP + 16'(stripe * 16'h400) + 16'(word * 4);
  endfunction

  function automatic logic [15:0] coef_address(int memory, int word);
    return ADDRESS_COEF + 16'(memory * 16'h400) + 16'(word * 4);
  endfunction

  logic [15:0] coef_high = 16'h0;

  // records a map or coefficient write in the mirror; a write that may or may not have happened keeps both values
  task automatic note_write(input logic [15:0] address, input logic [31:0] data, input int result);
    int stripe;
    int memory;
    int word;
    if (address >= ADDRESS_MAP && address < ADDRESS_MAP + 16'h1000) begin
      stripe = (address - ADDRESS_MAP) / 16'h400;
      word = ((address - ADDRESS_MAP) % 16'h400) / 4;
      if (result == RESPONSE_OKAY || map_state[stripe][word] == WORD_UNWRITTEN) begin
        map_value[stripe][word] = data[15:0];
        map_state[stripe][word] = result == RESPONSE_OKAY ? WORD_KNOWN : WORD_EITHER;
        map_other[stripe][word] = data[15:0];
      end else if (map_state[stripe][word] == WORD_KNOWN) begin
        map_other[stripe][word] = data[15:0];
        map_state[stripe][word] = WORD_EITHER;
      end else begin
        fail("bench: two unresolved writes to one map word");
      end
    end else if (address >= ADDRESS_COEF && address < ADDRESS_COEF + 16'h800) begin
      memory = (address - ADDRESS_COEF) / 16'h400;
      word = ((address - ADDRESS_COEF) % 16'h400) / 4;
      if (result == RESPONSE_OKAY) begin
        coef_value[memory][word] = {coef_high, data};
        coef_state[memory][word] = WORD_KNOWN;
      end else if (coef_state[memory][word] == WORD_KNOWN) begin
        coef_other[memory][word] = {coef_high, data};
        coef_state[memory][word] = WORD_EITHER;
      end else begin
        fail("bench: unresolved write to an unknown coefficient word");
      end
    end else if (address == ADDRESS_COEF_HIGH && result == RESPONSE_OKAY) begin
      coef_high = data[15:0];
    end
  endtask

  task automatic store_coef(input int memory, input int word, input logic [47:0] value);
    write_okay(ADDRESS_COEF_HIGH, {16'h0, value[47:32]});
    coef_high = value[47:32];
    write_okay(coef_address(memory, word), value[31:0]);
    coef_value[memory][word] = value;
    coef_state[memory][word] = WORD_KNOWN;
  endtask

  task automatic store_map(input int stripe, input int word, input logic [15:0] value);
    write_okay(map_address(stripe, word), {16'h0, value});
    map_value[stripe][word] = value;
    map_state[stripe][word] = WORD_KNOWN;
  endtask

  // style 0 random, 1 full scale of random sign, 2 full scale positive in memory 0 and negative in memory 1
  function automatic logic [47:0] random_coefficients(int style, int memory);
    logic [47:0] value;
    for (int r = 0; r < 4; r++) begin
      case (style)
        1: value[12 * r +: 12] = random_below(2) == 0 ? 12'h800 : 12'h7FF;
        2: value[12 * r +: 12] = memory == 0 ? 12'h7FF : 12'h800;
        default: value[12 * r +: 12] = 12'(random32());
      endcase
    end
    return value;
  endfunction

  task automatic load_block_now(input int block, input int style);
    for (int m = 0; m < 2; m++) begin
      for (int a = 0; a < 8; a++) begin
        store_coef(m, block * 8 + a, random_coefficients(style, m));
      end
    end
  endtask

  // own blocks come from a pool of block_choices blocks, so that few coefficient words need loading
  int block_choices = 4;
  int block_base = 0;

  // a random map for one tile row, neighbour fields equal to the neighbour's own block unless mismatched
  task automatic load_map_row_now(input int tile_row, input bit mismatch);
    logic [15:0] words [STRIPES][4];
    for (int s = 0; s < STRIPES; s++) begin
      for (int t = 0; t < 4; t++) begin
        words[s][t] = 16'(random32());
        words[s][t][4:0] = 5'((block_base + random_below(block_choices)) % 32);
        if (mismatch) begin
          words[s][t][9:5] = 5'((block_base + random_below(block_choices)) % 32);
          words[s][t][14:10] = 5'((block_base + random_below(block_choices)) % 32);
        end
      end
    end
    if (!mismatch) begin
      for (int s = 0; s < STRIPES; s++) begin
        if (s > 0) begin
          words[s][0][9:5] = words[s - 1][3][4:0];
        end
        if (s < STRIPES - 1) begin
          words[s][3][14:10] = words[s + 1][0][4:0];
        end
      end
    end
    for (int s = 0; s < STRIPES; s++) begin
      for (int t = 0; t < 4; t++) begin
        store_map(s, tile_row * 4 + t, words[s][t]);
      end
    end
  endtask

  // loads random coefficients into every block that the frames of the current height use
  task automatic load_used_blocks_now(input int style, input bit reload);
    bit used [32];
    for (int b = 0; b < 32; b++) begin
      used[b] = 1'b0;
    end
    for (int t = 0; t <= (frame_rows - 1) / 32; t++) begin
      for (int s = 0; s < STRIPES; s++) begin
        for (int c = 0; c < 4; c++) begin
          used[map_value[s][t * 4 + c][4:0]] = 1'b1;
        end
        if (s > 0) begin
          used[map_value[s][t * 4][9:5]] = 1'b1;
        end
        if (s < STRIPES - 1) begin
          used[map_value[s][t * 4 + 3][14:10]] = 1'b1;
        end
      end
    end
    for (int b = 0; b < 32; b++) begin
      if (used[b] && (reload || coef_state[0][b * 8] != WORD_KNOWN)) begin
        load_block_now(b, style);
      end
    end
  endtask

  // reads back every word written so far; a word that may hold either of two values is settled here
  task automatic read_back_all_now();
    logic [31:0] low;
    logic [31:0] high;
    logic [47:0] value;
    int result;
    int checked;
    checked = 0;
    for (int s = 0; s < STRIPES; s++) begin
      for (int a = 0; a < 256; a++) begin
        if (map_state[s][a] != WORD_UNWRITTEN) begin
          ahb_read(map_address(s, a), low, result);
          checked = checked + 1;
          if (result != RESPONSE_OKAY) begin
            fail($sformatf("read of map %0d word %0d: %s", s, a, response_text(result)));
          end else if (map_state[s][a] == WORD_KNOWN && low[15:0] !== map_value[s][a]) begin
            fail($sformatf("map %0d word %0d reads %h, written %h", s, a, low[15:0], map_value[s][a]));
          end else if (map_state[s][a] == WORD_EITHER && low[15:0] !== map_value[s][a] && low[15:0] !== map_other[s][a]) begin
            fail($sformatf("map %0d word %0d reads %h, neither the old %h nor the new %h", s, a, low[15:0], map_value[s][a],
                           map_other[s][a]));
          end else begin
            map_value[s][a] = low[15:0];
            map_state[s][a] = WORD_KNOWN;
          end
        end
      end
    end
    for (int m = 0; m < 2; m++) begin
      for (int a = 0; a < 256; a++) begin
        if (coef_state[m][a] != WORD_UNWRITTEN) begin
          read_back_coef(m, a);
          checked = checked + 1;
        end
      end
    end
    $display("read back %0d words", checked);
  endtask

  // reads one coefficient word from stripe 0; a word that may hold either of two values is settled here
  task automatic read_back_coef(input int m, input int a);
    logic [31:0] low;
    logic [31:0] high;
    logic [47:0] value;
    int result;
    ahb_read(coef_address(m, a), low, result);
    if (result == RESPONSE_OKAY) begin
      ahb_read(ADDRESS_COEF_HIGH, high, result);
    end
    value = {high[15:0], low};
    if (result != RESPONSE_OKAY) begin
      fail($sformatf("read of coefficient memory %0d word %0d: %s", m, a, response_text(result)));
    end else if (coef_state[m][a] == WORD_KNOWN && value !== coef_value[m][a]) begin
      fail($sformatf("coefficient memory %0d word %0d reads %h, written %h", m, a, value, coef_value[m][a]));
    end else if (coef_state[m][a] == WORD_EITHER && value !== coef_value[m][a] && value !== coef_other[m][a]) begin
      fail($sformatf("coefficient memory %0d word %0d reads %h, neither the old %h nor the new %h", m, a, value,
                     coef_value[m][a], coef_other[m][a]));
    end else begin
      coef_value[m][a] = value;
      coef_state[m][a] = WORD_KNOWN;
    end
  endtask

  // reads one map word; a word that may hold either of two values is settled here
  task automatic read_back_map(input int s, input int a);
    logic [31:0] data;
    int result;
    ahb_read(map_address(s, a), data, result);
    if (result != RESPONSE_OKAY) begin
      fail($sformatf("read of map %0d word %0d: %s", s, a, response_text(result)));
    end else if (map_state[s][a] == WORD_KNOWN && data[15:0] !== map_value[s][a]) begin
      fail($sformatf("map %0d word %0d reads %h, written %h", s, a, data[15:0], map_value[s][a]));
    end else if (map_state[s][a] == WORD_EITHER && data[15:0] !== map_value[s][a] && data[15:0] !== map_other[s][a]) begin
      fail($sformatf("map %0d word %0d reads %h, neither the old %h nor the new %h", s, a, data[15:0], map_value[s][a],
                     map_other[s][a]));
    end else begin
      map_value[s][a] = data[15:0];
      map_state[s][a] = WORD_KNOWN;
    end
  endtask

  task automatic forget_memories();
    for (int m = 0; m < 2; m++) begin
      for (int a = 0; a < 256; a++) begin
        coef_state[m][a] = WORD_UNWRITTEN;
      end
    end
    for (int s = 0; s < STRIPES; s++) begin
      for (int a = 0; a < 256; a++) begin
        map_state[s][a] = WORD_UNWRITTEN;
      end
    end
  endtask

  // tasks with long bodies run in one process, so that each is compiled once instead of at every call
  localparam int COMMAND_NONE = 0;
  localparam int COMMAND_LOAD_USED = 1;
  localparam int COMMAND_READ_BACK = 2;
  localparam int COMMAND_MAP_ROW = 3;
  localparam int COMMAND_BLOCK = 4;
  localparam int COMMAND_WAIT_TRACES = 5;
  localparam int COMMAND_WAIT_BRIDGE = 6;
  int command = COMMAND_NONE;
  int command_first;
  int command_second;
  logic [31:0] command_data;
  int command_result;

  task automatic run_command(input int code, input int first, input int second, input logic [31:0] data);
    if (command != COMMAND_NONE) begin
      fail("bench: two commands at once");
      return;
    end
    command_first = first;
    command_second = second;
    command_data = data;
    command = code;
    wait (command == COMMAND_NONE);
  endtask

  always begin
    wait (command != COMMAND_NONE);
    case (command)
      COMMAND_LOAD_USED: load_used_blocks_now(command_first, command_second != 0);
      COMMAND_READ_BACK: read_back_all_now();
      COMMAND_MAP_ROW: load_map_row_now(command_first, command_second != 0);
      COMMAND_BLOCK: load_block_now(command_first, command_second);
      COMMAND_WAIT_TRACES: wait_traces_now(command_first);
      COMMAND_WAIT_BRIDGE: wait_bridge_now(16'(command_first), command_second != 0, command_data, command_result);
      default: fail("bench: unknown command");
    endcase
    command = COMMAND_NONE;
  end

  task automatic load_used_blocks(input int style, input bit reload);
    run_command(COMMAND_LOAD_USED, style, int'(reload), 32'h0);
  endtask

  task automatic read_back_all();
    run_command(COMMAND_READ_BACK, 0, 0, 32'h0);
  endtask

  task automatic load_map_row(input int tile_row, input bit mismatch);
    run_command(COMMAND_MAP_ROW, tile_row, int'(mismatch), 32'h0);
  endtask

  task automatic load_block(input int block, input int style);
    run_command(COMMAND_BLOCK, block, style, 32'h0);
  endtask

  task automatic wait_traces(input int idle_limit);
    run_command(COMMAND_WAIT_TRACES, idle_limit, 0, 32'h0);
  endtask

  task automatic wait_bridge(input logic [15:0] address, input bit write, input logic [31:0] data, output int errors_seen);
    run_command(COMMAND_WAIT_BRIDGE, int'(address), int'(write), data);
    errors_seen = command_result;
  endtask

  // frame height and shift may change only while RUN is 0
  task automatic configure(input int rows, input int shift);
    write_okay(ADDRESS_FRAME_ROWS, rows - 1);
    write_okay(ADDRESS_OUT_SHIFT, shift);
    frame_rows = rows;
    out_shift = shift;
  endtask

  task automatic start_run();
    quiet_check = 1'b0;
    write_okay(ADDRESS_CONTROL, 32'h1);
    run_on = 1'b1;
  endtask

  task automatic stop_run();
    write_okay(ADDRESS_CONTROL, 32'h0);
    run_on = 1'b0;
    quiet_check = 1'b1;
    drop_traffic();
  endtask

  // registers that rst_n clears
  task automatic registers_after_clk_reset();
    frame_rows = 1;
    out_shift = 0;
    run_on = 1'b0;
    coef_high = 16'h0;
  endtask

  // JTAG: tms and tdi change on falling edges of tck, tdo is taken just before the rising edge
  int tap_state = TAP_RESET;
  bit tdo_seen;
  bit tap_checks = 1'b0;

  function automatic int tap_next(int state, bit mode);
    case (state)
      TAP_RESET: return mode ? TAP_RESET : TAP_IDLE;
      TAP_IDLE: return mode ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR: return mode ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: return mode ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_SHIFT_DR: return mode ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_EXIT1_DR: return mode ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR: return mode ? TAP_EXIT2_DR : TAP_PAUSE_DR;
      TAP_EXIT2_DR: return mode ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR: return mode ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR: return mode ? TAP_RESET : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: return mode ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_SHIFT_IR: return mode ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_EXIT1_IR: return mode ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR: return mode ? TAP_EXIT2_IR : TAP_PAUSE_IR;
      TAP_EXIT2_IR: return mode ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      default: return mode ? TAP_SELECT_DR : TAP_IDLE;
    endcase
  endfunction

  always begin
    @(tck_sample);
    tdo_seen = tdo;
    if (!trst_n) begin
      tap_state = TAP_RESET;
    end else begin
      if (tap_checks && tdo_en !== (tap_state == TAP_SHIFT_DR || tap_state == TAP_SHIFT_IR)) begin
        fail($sformatf("tdo_en %b in TAP state %0d", tdo_en, tap_state));
      end
      tap_state = tap_next(tap_state, tms);
    end
  end

  // time of the latest Capture-DR edge
  realtime tap_capture_time = 0.0;
  int tap_state_at_edge = TAP_RESET;

  always @(posedge tck) begin
    if (tap_state_at_edge == TAP_CAPTURE_DR) begin
      tap_capture_time = $realtime;
    end
    tap_state_at_edge = tap_state;
  end

  task automatic tap_step(input bit mode, input bit data_in, output bit data_out);
    @(negedge tck);
    tms = mode;
    tdi = data_in;
    @(posedge tck);
    data_out = tdo_seen;
  endtask

  // after trst_n the TAP may stay in Test-Logic-Reset for its synchronizer's cycles, so wait in Run-Test/Idle
  task automatic tap_settle();
    bit unused;
    tap_checks = 1'b0;
    for (int i = 0; i < 6; i++) begin
      tap_step(1'b0, 1'b0, unused);
    end
    tap_state = TAP_IDLE;
    tap_checks = 1'b1;
  endtask

  task automatic tap_reset_by_tms();
    bit unused;
    for (int i = 0; i < 5; i++) begin
      tap_step(1'b1, 1'b0, unused);
    end
    tap_step(1'b0, 1'b0, unused);
    if (tap_state != TAP_IDLE) begin
      fail("bench: TAP model not in Run-Test/Idle after five TMS ones");
    end
  endtask

  // IR and DR scans run in one process, so that the scan sequence is compiled once
  bit tap_request = 1'b0;
  bit tap_request_ir;
  int tap_request_length;
  int tap_request_split = 0;
  logic [63:0] tap_request_in;
  logic [63:0] tap_request_out;

  always begin
    wait (tap_request);
    if (tap_request_split != 0) begin
      tap_shift_paused_now(tap_request_ir, tap_request_length, tap_request_split, tap_request_in, tap_request_out);
    end else if (tap_request_ir) begin
      tap_shift_ir_now(tap_request_in[3:0], tap_request_out[3:0]);
    end else begin
      tap_shift_dr_now(tap_request_length, tap_request_in, tap_request_out);
    end
    tap_request = 1'b0;
  end

  task automatic tap_shift_ir(input logic [3:0] code, output logic [3:0] captured);
    tap_request_ir = 1'b1;
    tap_request_split = 0;
    tap_request_in = {60'h0, code};
    tap_request = 1'b1;
    wait (!tap_request);
    captured = tap_request_out[3:0];
  endtask

  task automatic tap_shift_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    tap_request_ir = 1'b0;
    tap_request_split = 0;
    tap_request_length = length;
    tap_request_in = data_in;
    tap_request = 1'b1;
    wait (!tap_request);
    data_out = tap_request_out;
  endtask

  // a scan that rests in Pause after split bits and again before Update. A split of -1 goes from Capture
  // straight to Exit1 and shifts nothing.
  task automatic tap_shift_paused(input bit ir, input int length, input int split, input logic [63:0] data_in,
                                  output logic [63:0] data_out);
    tap_request_ir = ir;
    tap_request_split = split;
    tap_request_length = length;
    tap_request_in = data_in;
    tap_request = 1'b1;
    wait (!tap_request);
    data_out = tap_request_out;
  endtask

  task automatic tap_shift_ir_now(input logic [3:0] code, output logic [3:0] captured);
    bit unused;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], captured[i]);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_shift_dr_now(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    bit unused;
    data_out = '0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], data_out[i]);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_shift_paused_now(input bit ir, input int length, input int split, input logic [63:0] data_in,
                                      output logic [63:0] data_out);
    bit unused;
    data_out = '0;
    tap_step(1'b1, 1'b0, unused);
    if (ir) begin
      tap_step(1'b1, 1'b0, unused);
    end
    if (split < 0) begin
      tap_step(1'b0, 1'b0, unused);
      tap_step(1'b1, 1'b0, unused);
      tap_step(1'b1, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      return;
    end
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      tap_step(i == split - 1 || i == length - 1, data_in[i], data_out[i]);
      if (i == split - 1) begin
        for (int k = 0; k < 3; k++) begin
          tap_step(1'b0, 1'b0, unused);
        end
        tap_step(1'b1, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
      end
    end
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic [3:0] captured;
    tap_shift_ir(code, captured);
    if (captured !== 4'b0001) begin
      fail($sformatf("IR captured %b, expected 0001", captured));
    end
  endtask

  task automatic check_idcode();
    logic [63:0] out;
    tap_shift_dr(32, {32'h0, random32()}, out);
    if (out[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE %h, expected %h", out[31:0], IDCODE_VALUE));
    end
  endtask

  bit bist_request_level = 1'b0;

  // Capture-DR of MBIST_START loads the request as it stands
  task automatic bist_request(input bit level);
    logic [63:0] out;
    tap_instruction(IR_MBIST_START);
    tap_shift_dr(1, {63'h0, level}, out);
    if (out[0] !== bist_request_level) begin
      fail($sformatf("MBIST_START captured %b, the request was %b", out[0], bist_request_level));
    end
    bist_request_level = level;
  endtask

  task automatic bist_status(output logic [19:0] status);
    logic [63:0] out;
    tap_instruction(IR_MBIST_STATUS);
    tap_shift_dr(20, 64'h0, out);
    status = out[19:0];
  endtask

  // An MBIST_STATUS scan that captures at the given time. Its Capture-DR edge comes 3.5 tck cycles after
  // the falling edge at which it is asked for. A low phase about ten cycles before is lengthened, so that
  // the synchronizer edges before the capture keep their period.
  task automatic bist_status_at(input realtime capture, output logic [19:0] status);
    logic [63:0] out;
    realtime pause;
    int cycles;
    @(negedge tck);
    while (capture - $realtime >= 10.5 * TCK_PERIOD) begin
      @(negedge tck);
    end
    pause = capture - $realtime - 3.5 * TCK_PERIOD;
    if (pause < 0.0) begin
      fail($sformatf("bench: an MBIST_STATUS capture at %0t is asked for too late", capture));
      pause = 0.0;
    end
    cycles = int'($floor(pause / TCK_PERIOD));
    tck_pause = pause - cycles * TCK_PERIOD;
    repeat (cycles) begin
      @(negedge tck);
    end
    tap_shift_dr(20, 64'h0, out);
    status = out[19:0];
    if (tap_capture_time < capture - 0.01 || tap_capture_time > capture + 0.01) begin
      fail($sformatf("bench: MBIST_STATUS captured at %0t, expected at %0t", tap_capture_time, capture));
    end
  endtask

  // polls MBIST_STATUS until done and checks a pass everywhere
  task automatic bist_finish();
    logic [19:0] status;
    int polls;
    polls = 0;
    do begin
      #2000;
      bist_status(status);
      polls = polls + 1;
    end while (status[0] && polls < 40);
    if (status[1:0] !== 2'b10) begin
      fail($sformatf("MBIST_STATUS %h after %0d polls: busy and done are not 0 and 1", status, polls));
    end
    if (status[19:2] !== '0) begin
      fail($sformatf("MBIST_STATUS fail flags %h", status[19:2]));
    end
    read_expect(ADDRESS_STATUS, 32'h4, 32'hFFFF_FFFF);
    read_expect(ADDRESS_BIST_FAIL, 32'h0, 32'hFFFF_FFFF);
    $display("BIST done after %0d polls, status %h", polls, status);
  endtask

  // resets
  task automatic pulse_rst_n(input real length);
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
  endtask

  task automatic pulse_hresetn(input real length);
    hresetn = 1'b0;
    #(length);
    hresetn = 1'b1;
  endtask

  task automatic pulse_trst_n(input real length);
    bist_request_level = 1'b0;
    trst_n = 1'b0;
    #(length);
    trst_n = 1'b1;
  endtask

  // every reset low together, then the bridge polled until it answers
  task automatic start_up(input real length);
    int errors_seen;
    forget_memories();
    registers_after_clk_reset();
    fork
      pulse_rst_n(length);
      begin
        #(random_below(3000) / 1000.0);
        pulse_hresetn(length);
      end
      pulse_trst_n(length < TRST_MIN_NS ? TRST_MIN_NS : length);
    join
    quiet_check = 1'b1;
    wait_bridge(ADDRESS_ID, 1'b0, 32'h0, errors_seen);
    read_expect(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF);
    tap_settle();
  endtask

  // a map over tile row 0 and the blocks it uses, ready to run frames of the given size
  task automatic prepare(input int rows, input int shift);
    block_base = random_below(32);
    for (int t = 0; t <= (rows - 1) / 32; t++) begin
      load_map_row(t, 1'b0);
    end
    frame_rows = rows;
    load_used_blocks(0, 1'b0);
    configure(rows, shift);
  endtask

  task automatic wait_trace_count(input longint count);
    int idle;
    idle = 0;
    while (traces_seen < count && idle < 20000) begin
      @(negedge clk);
      idle = idle + 1;
    end
    if (traces_seen < count) begin
      fail($sformatf("waited for %0d traces, %0d seen", count, traces_seen));
    end
  endtask

  // runs

  task automatic run_workload();
    int first;
    int last;
    int count;
    real rate;
    start_up(200.0);
    for (int b = 0; b < 32; b++) begin
      load_block(b, 0);
    end
    block_choices = 32;
    load_map_row(0, 1'b0);
    configure(6, 8);
    start_run();
    gap_percent = 0;
    stall_pattern = STALL_NONE;
    first = frames_queued;
    for (int f = 0; f < 3; f++) begin
      queue_random_frame(PIXELS_RANDOM, 1'b1);
    end
    last = frames_queued - 1;
    wait_traces(3000);

    // throughput over well rows 1 to K-2 of the second frame
    count = BEATS_PER_PAIR * (frame_rows - 2);
    if (frame_first_cycle[(first + 1) & 255] < 0 || frame_last_cycle[(first + 1) & 255] < 0) begin
      fail("no throughput measurement");
      return;
    end
    rate = 1000.0 * count / real'(frame_last_cycle[(first + 1) & 255] - frame_first_cycle[(first + 1) & 255] + 1);
    $display("FIGURE wells_per_kcycle %0.1f", rate);
    $display("FIGURE lanes %0d", $rtoi(rate / 62.5 + 0.5));
    $display("FIGURE power_from_ns %0d", $rtoi(frame_first_time[first & 255]));
    $display("FIGURE power_to_ns %0d", $rtoi(frame_last_time[last & 255]));
  endtask

  task automatic run_frames();
    start_up(200.0);
    stall_pattern = STALL_NEAR_EDGE;

    // odd heights back to back, with trace stalls near well 127
    prepare(1, 9);
    start_run();
    for (int f = 0; f < 3; f++) begin
      queue_random_frame(PIXELS_RANDOM, 1'b1);
    end
    wait_traces(3000);
    stop_run();
    configure(5, 9);
    load_used_blocks(0, 1'b0);
    start_run();
    for (int f = 0; f < 2; f++) begin
      queue_random_frame(PIXELS_RANDOM, 1'b1);
    end
    wait_traces(3000);
    stop_run();
    configure(3, 10);
    start_run();
    for (int f = 0; f < 2; f++) begin
      queue_random_frame(PIXELS_RANDOM, 1'b1);
    end

    // the last frame is followed by idle input: its last well row must still leave
    stall_pattern = STALL_NONE;
    wait_traces(3000);
    clk_cycles(200);

    // a coefficient and map load between frames applies to the next frame only
    load_used_blocks(0, 1'b1);
    for (int s = 0; s < STRIPES; s++) begin
      store_map(s, 1, {map_value[s][1][15:5], 5'(random_below(32))});
    end
    load_used_blocks(0, 1'b0);
    queue_random_frame(PIXELS_RANDOM, 1'b1);
    wait_traces(3000);
  endtask

  task automatic run_stalls();
    start_up(200.0);
    prepare(6, 11);
    start_run();
    gap_percent = 35;
    stall_pattern = STALL_RANDOM;
    stall_percent = 30;
    long_stall_per_mille = 1;
    for (int f = 0; f < 2; f++) begin
      queue_random_frame(PIXELS_RANDOM, 1'b1);
    end
    wait_traces(3000);

    // a source that never pauses against a receiver taking every other trace keeps the intake queues full
    gap_percent = 0;
    stall_percent = 50;
    long_stall_per_mille = 0;
    queue_random_frame(PIXELS_RANDOM, 1'b1);
    wait_traces(3000);

    // a receiver taking one trace in ten stops the lanes at every step of a well, so the intake queues
    // fill at every position of their pointers
    stall_percent = 90;
    queue_random_frame(PIXELS_RANDOM, 1'b1);
    wait_traces(3000);
    stall_pattern = STALL_NONE;
  endtask

  task automatic run_config();
    int shifts [4] = '{0, 1, 7, 15};
    logic [31:0] data;
    int result;
    logic [47:0] value;
    start_up(200.0);

    // values after reset
    read_expect(ADDRESS_CONTROL, 32'h0, 32'hFFFF_FFFF);
    read_expect(ADDRESS_FRAME_ROWS, 32'h0, 32'hFFFF_FFFF);
    read_expect(ADDRESS_OUT_SHIFT, 32'h0, 32'hFFFF_FFFF);
    read_expect(ADDRESS_STATUS, 32'h0, 32'hFFFF_FFFF);
    read_expect(ADDRESS_COEF_HIGH, 32'h0, 32'hFFFF_FFFF);

    // unmapped addresses and sizes other than a word
    write_error(16'h001C, 32'h1, 3'd2);
    write_error(16'h0100, 32'h1, 3'd2);
    write_error(16'h1800, 32'h1, 3'd2);
    write_error(16'h1FFC, 32'h1, 3'd2);
    write_error(16'h3000, 32'h1, 3'd2);
    write_error(16'hFFFC, 32'h1, 3'd2);
    read_error(16'h0020, 3'd2);
    read_error(16'h3400, 3'd2);
    write_error(ADDRESS_FRAME_ROWS, 32'h7, 3'd1);
    write_error(ADDRESS_FRAME_ROWS, 32'h7, 3'd0);
    write_error(ADDRESS_FRAME_ROWS + 16'h2, 32'h7, 3'd2);
    write_error(ADDRESS_ID, 32'h0, 3'd2);
    write_error(ADDRESS_STATUS, 32'h1, 3'd2);
    write_error(ADDRESS_BIST_FAIL, 32'h1, 3'd2);
    read_expect(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF);
    read_expect(ADDRESS_STATUS, 32'h0, 32'hFFFF_FFFF);
    read_error(ADDRESS_ID, 3'd1);
    read_error(ADDRESS_ID + 16'h1, 3'd0);
    read_expect(ADDRESS_FRAME_ROWS, 32'h0, 32'hFFFF_FFFF);

    // IDLE and BUSY get a zero-wait OKAY
    ahb_set(0, 1'b1, ADDRESS_CONTROL, 32'h1);
    transfer_kind[0] = 2'b00;
    ahb_set(1, 1'b1, ADDRESS_CONTROL, 32'h1);
    transfer_kind[1] = 2'b01;
    ahb_set(2, 1'b0, ADDRESS_CONTROL, 32'h0);
    ahb_run(3);
    for (int i = 0; i < 2; i++) begin
      if (transfer_result[i] != RESPONSE_OKAY || transfer_waits[i] != 0) begin
        fail($sformatf("%s transfer: %s after %0d wait states", i == 0 ? "IDLE" : "BUSY", response_text(transfer_result[i]),
                       transfer_waits[i]));
      end
    end
    if (transfer_result[2] != RESPONSE_OKAY || transfer_rdata[2][0] !== 1'b0) begin
      fail("an IDLE or BUSY transfer changed CONTROL");
    end

    // a write and a read of the same address back to back: the read returns the new value
    ahb_set(0, 1'b1, ADDRESS_FRAME_ROWS, 32'h5A3);
    ahb_set(1, 1'b0, ADDRESS_FRAME_ROWS, 32'h0);
    ahb_set(2, 1'b1, ADDRESS_OUT_SHIFT, 32'h6);
    ahb_set(3, 1'b0, ADDRESS_OUT_SHIFT, 32'h0);
    ahb_set(4, 1'b1, map_address(2, 77), 32'h0000_BEEF);
    ahb_set(5, 1'b0, map_address(2, 77), 32'h0);
    ahb_set(6, 1'b1, ADDRESS_COEF_HIGH, 32'h0000_1234);
    ahb_set(7, 1'b0, ADDRESS_COEF_HIGH, 32'h0);
    ahb_run(8);
    if (transfer_rdata[1][10:0] !== 11'h5A3 || transfer_rdata[3][3:0] !== 4'h6 || transfer_rdata[5][15:0] !== 16'hBEEF
        || transfer_rdata[7][15:0] !== 16'h1234) begin
      fail($sformatf("back-to-back reads returned %h %h %h %h", transfer_rdata[1], transfer_rdata[3], transfer_rdata[5],
                     transfer_rdata[7]));
    end
    for (int i = 0; i < 8; i++) begin
      if (transfer_result[i] != RESPONSE_OKAY) begin
        fail($sformatf("back-to-back transfer %0d at %h: %s", i, transfer_address[i], response_text(transfer_result[i])));
      end
    end
    map_value[2][77] = 16'hBEEF;
    map_state[2][77] = WORD_KNOWN;
    coef_high = 16'h1234;
    ahb_set(0, 1'b1, coef_address(1, 201), 32'hCAFE_F00D);
    ahb_set(1, 1'b0, coef_address(1, 201), 32'h0);
    ahb_set(2, 1'b0, ADDRESS_COEF_HIGH, 32'h0);
    ahb_run(3);
    if (transfer_rdata[1] !== 32'hCAFE_F00D || transfer_rdata[2][15:0] !== 16'h1234) begin
      fail($sformatf("coefficient written and read back to back: %h %h", transfer_rdata[1], transfer_rdata[2]));
    end
    coef_value[1][201] = 48'h1234_CAFE_F00D;
    coef_state[1][201] = WORD_KNOWN;

    // another slave's wait states: an address phase waits for hready and is performed once
    ahb_set(0, 1'b1, map_address(1, 90), 32'h0000_1357);
    ahb_set_foreign(1, 3);
    ahb_set(2, 1'b1, ADDRESS_COEF_HIGH, 32'h0000_2468);
    ahb_set_foreign(3, 0);
    ahb_set(4, 1'b0, map_address(1, 90), 32'h0);
    ahb_set_foreign(5, 5);
    ahb_set(6, 1'b0, ADDRESS_COEF_HIGH, 32'h0);
    ahb_set_foreign(7, 1);
    ahb_run(8);
    for (int i = 0; i < 8; i++) begin
      if (transfer_result[i] != RESPONSE_OKAY) begin
        fail($sformatf("transfer %0d at %h next to another slave's: %s", i, transfer_address[i], response_text(transfer_result[i])));
      end
    end
    if (transfer_rdata[4][15:0] !== 16'h1357 || transfer_rdata[6][15:0] !== 16'h2468) begin
      fail($sformatf("reads next to another slave's transfers returned %h %h", transfer_rdata[4], transfer_rdata[6]));
    end
    map_value[1][90] = 16'h1357;
    map_state[1][90] = WORD_KNOWN;
    coef_high = 16'h2468;

    // a coefficient read between COEF_HIGH and the write that uses it loads COEF_HIGH
    write_okay(ADDRESS_COEF_HIGH, 32'h0000_7777);
    read_expect(coef_address(1, 201), 32'hCAFE_F00D, 32'hFFFF_FFFF);
    write_okay(coef_address(0, 17), 32'h0BAD_CAFE);
    coef_high = 16'h1234;
    coef_value[0][17] = 48'h1234_0BAD_CAFE;
    coef_state[0][17] = WORD_KNOWN;
    read_expect(ADDRESS_COEF_HIGH, 32'h0000_1234, 32'hFFFF_FFFF);

    // output shift with saturation
    prepare(2, 0);
    for (int i = 0; i < 4; i++) begin
      configure(2, shifts[i]);
      read_expect(ADDRESS_OUT_SHIFT, shifts[i], 32'hFFFF_FFFF);
      start_run();
      queue_random_frame(i == 0 ? PIXELS_EDGES : PIXELS_RANDOM, 1'b1);
      wait_traces(3000);

      // frame height and shift are refused while RUN is 1
      if (i == 1) begin
        write_error(ADDRESS_FRAME_ROWS, 32'h3, 3'd2);
        write_error(ADDRESS_OUT_SHIFT, 32'h2, 3'd2);
        read_expect(ADDRESS_FRAME_ROWS, 32'h1, 32'hFFFF_FFFF);
        read_expect(ADDRESS_OUT_SHIFT, shifts[i], 32'hFFFF_FFFF);
        read_expect(ADDRESS_STATUS, 32'h1, 32'hFFFF_FFFF);
      end
      stop_run();
    end

    // RUN cleared in mid-frame: the next beat after RUN rises is beat 0
    configure(3, 9);
    start_run();
    queue_random_frame(PIXELS_RANDOM, 1'b1);
    wait_trace_count(traces_seen + 300);
    stop_run();
    clk_cycles(random_below(50));
    start_run();
    queue_random_frame(PIXELS_RANDOM, 1'b1);
    wait_traces(3000);

    // loads during a frame: that frame is not checked, the next one is
    queue_random_frame(PIXELS_RANDOM, 1'b0);
    wait_trace_count(traces_seen + 8);
    for (int s = 0; s < STRIPES; s++) begin
      store_map(s, 2, {map_value[s][2][15:5], 5'(random_below(32))});
    end
    load_used_blocks(0, 1'b1);
    wait_traces(3000);
    queue_random_frame(PIXELS_RANDOM, 1'b1);
    wait_traces(3000);

    // the same loads between frames
    for (int s = 0; s < STRIPES; s++) begin
      store_map(s, 0, {map_value[s][0][15:5], 5'(random_below(32))});
    end
    load_used_blocks(0, 1'b0);
    queue_random_frame(PIXELS_RANDOM, 1'b1);
    wait_traces(3000);
    read_back_all();
  endtask

  // a few map writes with results that the mirror records; a reset may end any of them
  task automatic map_writes(input int count, input int first_word);
    int result;
    logic [31:0] data;
    for (int i = 0; i < count; i++) begin
      data = {16'h0, 16'(random32())};
      ahb_write(map_address(i % STRIPES, first_word + i), data, result);
      note_write(map_address(i % STRIPES, first_word + i), data, result);
    end
  endtask

  task automatic check_clk_registers_cleared();
    read_expect(ADDRESS_CONTROL, 32'h0, 32'hFFFF_FFFF);
    read_expect(ADDRESS_FRAME_ROWS, 32'h0, 32'hFFFF_FFFF);
    read_expect(ADDRESS_OUT_SHIFT, 32'h0, 32'hFFFF_FFFF);
    read_expect(ADDRESS_STATUS, 32'h0, 32'hFFFF_FFFF);
  endtask

  task automatic run_reset_clk();
    int errors_seen;
    start_up(200.0);
    prepare(6, 10);
    map_writes(12, 40);
    start_run();
    queue_random_frame(PIXELS_RANDOM, 1'b1);
    queue_random_frame(PIXELS_RANDOM, 1'b1);

    // rst_n alone in mid-traffic
    wait_trace_count(traces_seen + 900);
    hold_check = 1'b0;
    rst_n = 1'b0;
    registers_after_clk_reset();
    clk_cycles(2);
    drop_traffic();
    #(RESET_MIN_NS * 2.0);
    @(negedge hclk);
    #(random_below(9000) / 1000.0);
    rst_n = 1'b1;
    quiet_check = 1'b1;

    // an access in the first hclk cycle after the reset
    wait_bridge(map_address(1, 60), 1'b1, 32'h0000_4100, errors_seen);
    $display("first access after rst_n: %0d ERROR responses before OKAY", errors_seen);
    check_clk_registers_cleared();
    read_back_all();

    // rst_n alone in mid-access, with traffic
    hold_check = 1'b1;
    configure(6, 10);
    start_run();
    queue_random_frame(PIXELS_RANDOM, 1'b1);
    wait_trace_count(traces_seen + 300);
    fork
      map_writes(12, 40);
      begin
        @(ahb_address_driven);
        repeat (random_between(40, 140)) @(negedge clk);
        hold_check = 1'b0;
        rst_n = 1'b0;
        registers_after_clk_reset();
        clk_cycles(2);
        drop_traffic();
        #(RESET_MIN_NS);
        rst_n = 1'b1;
        quiet_check = 1'b1;
      end
    join
    wait_bridge(map_address(2, 61), 1'b1, 32'h0000_4200, errors_seen);
    check_clk_registers_cleared();
    read_back_all();

    // then a clean frame
    hold_check = 1'b1;
    configure(4, 10);
    start_run();
    queue_random_frame(PIXELS_RANDOM, 1'b1);
    wait_traces(3000);
  endtask

  task automatic run_reset_ahb();
    int errors_seen;
    start_up(200.0);
    prepare(6, 10);
    map_writes(12, 40);
    start_run();
    for (int f = 0; f < 3; f++) begin
      queue_random_frame(PIXELS_RANDOM, 1'b1);
    end

    // hresetn alone in mid-traffic: frames keep flowing
    wait_trace_count(traces_seen + 700);
    @(negedge hclk);
    #(random_below(9000) / 1000.0);
    pulse_hresetn(RESET_MIN_NS * 2.0);
    wait_bridge(map_address(1, 60), 1'b1, 32'h0000_5100, errors_seen);
    $display("first access after hresetn: %0d ERROR responses before OKAY", errors_seen);
    read_expect(ADDRESS_CONTROL, 32'h1, 32'hFFFF_FFFF);

    // hresetn alone in mid-access
    fork
      map_writes(12, 40);
      begin
        @(ahb_address_driven);
        repeat (random_between(40, 140)) @(negedge clk);
        pulse_hresetn(RESET_MIN_NS);
      end
    join
    wait_bridge(map_address(2, 61), 1'b1, 32'h0000_5200, errors_seen);
    read_back_all();
    read_expect(ADDRESS_FRAME_ROWS, 32'h5, 32'hFFFF_FFFF);
    wait_traces(3000);
  endtask

  // a reset of the given kind at its minimum length: 0 rst_n, 1 hresetn, 2 both
  task automatic minimum_reset(input int kind);
    if (kind != 1) begin
      hold_check = 1'b0;
      registers_after_clk_reset();
    end
    fork
      if (kind != 1) begin
        pulse_rst_n(RESET_MIN_NS);
      end
      if (kind != 0) begin
        #(random_below(2000) / 1000.0);
        pulse_hresetn(RESET_MIN_NS);
      end
    join
    if (kind != 1) begin
      drop_traffic();
      quiet_check = 1'b1;
    end
  endtask

  task automatic run_reset_min();
    int errors_seen;
    int span;
    longint begin_cycle;
    int result;
    logic [31:0] data;
    logic [15:0] high;
    int block;
    int memory;
    int word;

    // from a random start, every reset at its minimum length. scan_mode is high for the first half, which
    // passes the reset pins to every domain unsynchronized as in scan test.
    pix_valid = 1'(random_below(2));
    pix_data = random40();
    trc_ready = 1'(random_below(2));
    fork
      start_up(RESET_MIN_NS);
      begin
        scan_mode = 1'b1;
        #(RESET_MIN_NS / 2.0);
        scan_mode = 1'b0;
      end
    join
    flush_source();
    prepare(4, 10);
    map_writes(4, 100);

    // each reset alone and both together, in mid-traffic
    for (int kind = 0; kind < 3; kind++) begin
      if (!run_on) begin
        configure(4, 10);
        start_run();
      end
      queue_random_frame(PIXELS_RANDOM, 1'b1);
      wait_trace_count(traces_seen + 200 + random_below(600));
      @(negedge clk);
      #(random_below(7000) / 1000.0);
      minimum_reset(kind);
      wait_bridge(map_address(3, 120 + kind), 1'b1, 32'h0000_6000, errors_seen);
      if (kind == 1) begin
        wait_traces(3000);
      end else begin
        check_clk_registers_cleared();
        hold_check = 1'b1;
      end
      read_back_all();
    end

    // trst_n alone at its minimum
    tap_instruction(IR_BYPASS);
    @(negedge tck);
    #(random_below(20000) / 1000.0);
    pulse_trst_n(TRST_MIN_NS);
    tap_settle();
    check_idcode();

    // each reset stepped across the clk cycles of one AHB write
    begin_cycle = cycle;
    ahb_write(map_address(0, 130), 32'h0000_0130, result);
    note_write(map_address(0, 130), 32'h0000_0130, result);
    span = int'(cycle - begin_cycle);
    $display("an AHB write takes %0d clk cycles", span);
    for (int offset = 0; offset <= span + 2; offset++) begin
      for (int kind = 0; kind < 3; kind++) begin
        store_map(kind, 140 + offset, 16'(random32()));
        data = {16'h0, 16'(random32())};
        fork
          begin
            ahb_write(map_address(kind, 140 + offset), data, result);
            note_write(map_address(kind, 140 + offset), data, result);
          end
          begin
            @(ahb_address_driven);
            repeat (offset) @(negedge clk);
            minimum_reset(kind);
          end
        join
        wait_bridge(map_address(3, 200 + kind), 1'b1, 32'h0000_7000 + offset * 16, errors_seen);
        ahb_read(map_address(kind, 140 + offset), data, result);
        if (result != RESPONSE_OKAY) begin
          fail($sformatf("read after reset %0d at offset %0d: %s", kind, offset, response_text(result)));
        end else if (map_state[kind][140 + offset] == WORD_KNOWN && data[15:0] !== map_value[kind][140 + offset]) begin
          fail($sformatf("reset %0d at offset %0d: map word reads %h, written %h with OKAY", kind, offset, data[15:0],
                         map_value[kind][140 + offset]));
        end
      end
    end
    read_back_all();

    // rst_n alone shortly before an address phase, so that the clk side goes down during the data phase
    for (int lead = 0; lead <= 8; lead++) begin
      store_map(lead % STRIPES, 180 + lead, 16'(random32()));
      data = {16'h0, 16'(random32())};
      fork
        begin
          repeat (lead) @(negedge clk);
          ahb_write(map_address(lead % STRIPES, 180 + lead), data, result);
          note_write(map_address(lead % STRIPES, 180 + lead), data, result);
        end
        minimum_reset(0);
      join
      wait_bridge(map_address(3, 210), 1'b1, 32'h0000_7800 + lead * 16, errors_seen);
    end
    read_back_all();

    // rst_n stepped across the clk cycles of a coefficient write. The four stripes must take the word
    // together or not at all, so stripe 0's copy is read back after each step and the frame below uses
    // every word of the block in stripe 1's first tile. The latest offset goes first, so that a write
    // that reaches every stripe cannot cover an earlier one that reached only some.
    block = int'(map_value[1][0][4:0]);
    for (int offset = span + 2; offset >= 0; offset--) begin
      memory = offset % 2;
      word = block * 8 + (offset / 2) % 8;
      high = 16'(random32());
      write_okay(ADDRESS_COEF_HIGH, {16'h0, high});
      coef_high = high;
      data = random32();
      fork
        ahb_write(coef_address(memory, word), data, result);
        begin
          @(ahb_address_driven);
          repeat (offset) @(negedge clk);
          minimum_reset(0);
        end
      join
      if (result == RESPONSE_OKAY) begin
        coef_value[memory][word] = {high, data};
        coef_state[memory][word] = WORD_KNOWN;
      end else begin
        coef_other[memory][word] = {high, data};
        coef_state[memory][word] = WORD_EITHER;
      end
      wait_bridge(map_address(3, 211), 1'b1, 32'h0000_7A00 + offset * 16, errors_seen);
      read_back_coef(memory, word);
    end

    // afterwards everything works
    hold_check = 1'b1;
    configure(4, 10);
    start_run();
    queue_random_frame(PIXELS_RANDOM, 1'b1);
    wait_traces(3000);
  endtask

  // An access of ID, cut by rst_n at its minimum length at each ns from the hclk edge that takes its address
  // phase to 330 ns after it, well past the answer. A cut read ends with ERROR or with OKAY and the identifier,
  // a cut write with ERROR.
  task automatic cut_id_accesses(input bit write, output int errors_cut, output int cuts);
    int result;
    int errors_seen;
    logic [31:0] data;
    errors_cut = 0;
    cuts = 0;
    for (int offset = 0; offset <= 330; offset++) begin
      fork
        if (write) begin
          ahb_write(ADDRESS_ID, random32(), result);
        end else begin
          ahb_read(ADDRESS_ID, data, result);
        end
        begin
          @(ahb_address_driven);
          @(posedge hclk);
          #(offset);
          minimum_reset(0);
        end
      join
      cuts = cuts + 1;
      if (result == RESPONSE_ERROR) begin
        errors_cut = errors_cut + 1;
      end else if (write || result != RESPONSE_OKAY) begin
        fail($sformatf("write of ID cut by rst_n %0d ns after its address phase: %s, expected ERROR", offset,
                       response_text(result)));
      end else if (data !== ID_VALUE) begin
        fail($sformatf("read of ID cut by rst_n %0d ns after its address phase: OKAY with %h, expected ERROR or %h",
                       offset, data, ID_VALUE));
      end
      wait_bridge(ADDRESS_ID, 1'b0, 32'h0, errors_seen);
    end
  endtask

  task automatic run_reset_cut();
    int errors_cut;
    int cuts;
    start_up(200.0);

    // reads of ID
    cut_id_accesses(1'b0, errors_cut, cuts);
    $display("reads of ID cut by rst_n: %0d of %0d ended with ERROR", errors_cut, cuts);
    if (errors_cut == 0 || errors_cut == cuts) begin
      fail("bench: the cut reads did not end with both ERROR and OKAY, so the offsets do not span the access");
    end

    // writes of ID, which are refused
    cut_id_accesses(1'b1, errors_cut, cuts);
    $display("writes of ID cut by rst_n: %0d of %0d ended with ERROR", errors_cut, cuts);

    hold_check = 1'b1;
    read_expect(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF);
  endtask

  // the registers that a cut write must leave alone; OUT_SHIFT may also hold the other value given
  task automatic check_registers_kept(input int shift_other);
    logic [31:0] data;
    int result;
    read_expect(ADDRESS_CONTROL, {31'h0, run_on}, 32'hFFFF_FFFF);
    read_expect(ADDRESS_FRAME_ROWS, frame_rows - 1, 32'hFFFF_FFFF);
    read_expect(ADDRESS_COEF_HIGH, {16'h0, coef_high}, 32'hFFFF_FFFF);
    ahb_read(ADDRESS_OUT_SHIFT, data, result);
    if (result != RESPONSE_OKAY) begin
      fail($sformatf("read of OUT_SHIFT: %s", response_text(result)));
    end else if (data !== out_shift && data !== shift_other) begin
      fail($sformatf("OUT_SHIFT reads %h, neither the old %0d nor the new %0d", data, out_shift, shift_other));
    end else begin
      out_shift = int'(data);
    end
  endtask

  // In a zero-delay run a reset clears every register of its tree at once, so the ports cannot show a
  // register that the reset clears while another clock or a macro samples it. The monitors that
  // tests/bench.sh binds into the design watch the request fields and the macro pins, and count the cuts
  // that reach them.
  task automatic run_reset_hold();
    string kinds [3] = '{"COEF", "MAP", "OUT_SHIFT"};
    int errors_seen;
    int result;
    int counts [3];
    int performed;
    int memory;
    int stripe;
    int word;
    int block;
    int shift;
    logic [15:0] address;
    logic [31:0] data;
    logic [15:0] high;
    real step;
    start_up(200.0);
    prepare(2, 10);

    // hresetn alone stepped in eighths of a clk cycle over four clk cycles from the hclk edge after the
    // address phase, at which the request to the clk side rises, across the edges at which the clk side
    // takes it, with rst_n high
    step = clk_period / 8.0;
    for (int kind = 0; kind < 3; kind++) begin
      counts = '{0, 0, 0};
      performed = 0;
      high = 16'(random32());
      write_okay(ADDRESS_COEF_HIGH, {16'h0, high});
      coef_high = high;
      for (int offset = 0; offset < 33; offset++) begin
        memory = offset % 2;
        stripe = offset % STRIPES;
        word = 64 + offset;
        shift = out_shift;
        case (kind)
          0: begin
            store_coef(memory, word, random_coefficients(0, memory));
            high = 16'(random32());
            write_okay(ADDRESS_COEF_HIGH, {16'h0, high});
            coef_high = high;
            address = coef_address(memory, word);
            data = random32();
          end
          1: begin
            store_map(stripe, word, 16'(random32()));
            address = map_address(stripe, word);
            data = {16'h0, 16'(random32())};
          end
          default: begin
            shift = (out_shift + random_between(1, 15)) % 16;
            address = ADDRESS_OUT_SHIFT;
            data = shift;
          end
        endcase
        fork
          ahb_write(address, data, result);
          begin
            @(ahb_address_driven);
            repeat (2) @(posedge hclk);
            #(offset * step);
            hresetn = 1'b0;
            #(RESET_MIN_NS);

            // released in step with hclk, as AHB-Lite releases it
            @(posedge hclk);
            #1.0;
            hresetn = 1'b1;
          end
        join
        counts[result] = counts[result] + 1;
        if (kind < 2) begin
          note_write(address, data, result);
        end else if (result == RESPONSE_OKAY) begin
          out_shift = shift;
        end
        wait_bridge(ADDRESS_ID, 1'b0, 32'h0, errors_seen);

        // a coefficient read loads COEF_HIGH with the word's upper bits
        if (kind == 0) begin
          read_back_coef(memory, word);
          coef_high = coef_value[memory][word][47:32];
          performed = performed + int'(coef_value[memory][word] === {high, data});
        end else if (kind == 1) begin
          read_back_map(stripe, word);
          performed = performed + int'(map_value[stripe][word] === data[15:0]);
        end
        check_registers_kept(shift);
        if (kind == 2) begin
          performed = performed + int'(out_shift == shift);
        end
      end
      read_back_all();
      write_okay(ADDRESS_COEF_HIGH, {16'h0, coef_high});
      $display("hresetn across 33 %s writes: %0d OKAY, %0d ERROR, %0d without response, %0d performed", kinds[kind],
               counts[0], counts[1], counts[2], performed);
    end

    // rst_n alone stepped in sixths of a clk cycle over five clk cycles from the fourth clk edge after the
    // request rises, across the cycle in which the write drives the macro pins
    step = clk_period / 6.0;
    for (int kind = 0; kind < 2; kind++) begin
      counts = '{0, 0, 0};
      performed = 0;
      for (int offset = 0; offset < 31; offset++) begin
        memory = offset % 2;
        stripe = offset % STRIPES;
        word = 128 + offset;
        if (kind == 0) begin
          store_coef(memory, word, random_coefficients(0, memory));
          high = 16'(random32());
          write_okay(ADDRESS_COEF_HIGH, {16'h0, high});
          coef_high = high;
          address = coef_address(memory, word);
          data = random32();
        end else begin
          store_map(stripe, word, 16'(random32()));
          address = map_address(stripe, word);
          data = {16'h0, 16'(random32())};
        end
        fork
          ahb_write(address, data, result);
          begin
            @(ahb_address_driven);
            repeat (2) @(posedge hclk);
            repeat (4) @(posedge clk);
            #(offset * step);
            minimum_reset(0);
          end
        join
        counts[result] = counts[result] + 1;

        // rst_n has cleared COEF_HIGH in the mirror, so the coefficient word is recorded here
        if (kind == 0) begin
          if (result == RESPONSE_OKAY) begin
            coef_value[memory][word] = {high, data};
            coef_state[memory][word] = WORD_KNOWN;
          end else begin
            coef_other[memory][word] = {high, data};
            coef_state[memory][word] = WORD_EITHER;
          end
        end else begin
          note_write(address, data, result);
        end
        wait_bridge(ADDRESS_ID, 1'b0, 32'h0, errors_seen);
        if (kind == 0) begin
          read_back_coef(memory, word);
          coef_high = coef_value[memory][word][47:32];
          performed = performed + int'(coef_value[memory][word] === {high, data});
        end else begin
          read_back_map(stripe, word);
          performed = performed + int'(map_value[stripe][word] === data[15:0]);
        end
      end
      read_back_all();
      $display("rst_n across 31 %s writes: %0d OKAY, %0d ERROR, %0d without response, %0d performed", kinds[kind],
               counts[0], counts[1], counts[2], performed);
    end

    // a checked frame while map and coefficient words that it does not use are written
    hold_check = 1'b1;
    configure(2, 10);
    load_used_blocks(0, 1'b1);
    start_run();
    queue_random_frame(PIXELS_RANDOM, 1'b1);
    wait_trace_count(traces_seen + 40);
    block = (block_base + 16) % 32;
    map_writes(8, 28);
    for (int a = 0; a < 4; a++) begin
      store_coef(a % 2, block * 8 + a, random_coefficients(0, a % 2));
    end
    wait_traces(3000);
    read_back_all();
  endtask

  task automatic run_bist();
    logic [31:0] data;
    int result;
    bit writes_on;
    start_up(200.0);
    prepare(6, 10);
    start_run();
    gap_percent = 10;
    queue_random_frame(PIXELS_RANDOM, 1'b1);
    queue_random_frame(PIXELS_RANDOM, 1'b1);

    // BIST started in mid-traffic while map writes run back to back, so that the start can meet an access
    // in progress. A write that meets it may get either response.
    wait_trace_count(traces_seen + 800);
    hold_check = 1'b0;
    writes_on = 1'b1;
    fork
      begin
        bist_request(1'b1);
        writes_on = 1'b0;
      end
      for (int i = 0; writes_on; i++) begin
        map_writes(1, 160 + i);
      end
    join
    clk_cycles(20);
    quiet_check = 1'b1;
    run_on = 1'b0;
    clk_cycles(4);
    expected_data.delete();
    expected_tag.delete();
    expected_check.delete();

    // the source stalls on its beat; memory and CONTROL accesses are refused while BIST runs
    read_expect(ADDRESS_STATUS, 32'h2, 32'hFFFF_FFFF);
    write_error(ADDRESS_CONTROL, 32'h1, 3'd2);
    write_error(map_address(0, 0), 32'h1, 3'd2);
    read_error(coef_address(0, 0), 3'd2);
    read_expect(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF);
    bist_finish();
    bist_request(1'b0);
    read_expect(ADDRESS_CONTROL, 32'h0, 32'hFFFF_FFFF);

    // the memories end holding zeros
    for (int s = 0; s < STRIPES; s++) begin
      read_expect(map_address(s, random_below(256)), 32'h0, 32'hFFFF_FFFF);
    end
    read_expect(coef_address(1, random_below(256)), 32'h0, 32'hFFFF_FFFF);
    read_expect(ADDRESS_COEF_HIGH, 32'h0, 32'hFFFF_FFFF);

    // reload, and the source starts again at beat 0 while RUN is still 0
    flush_source();
    forget_memories();
    prepare(6, 10);
    queue_random_frame(PIXELS_RANDOM, 1'b1);
    clk_cycles(100);
    hold_check = 1'b1;
    start_run();
    wait_traces(3000);
    gap_percent = 0;
  endtask

  // every memory has a stuck-at bit (+sram_fault): BIST reports all 18, and RUN works again afterwards
  task automatic run_bist_fault();
    logic [31:0] data;
    logic [19:0] status;
    int result;
    longint run_fall;
    longint started;
    bit done_seen;
    start_up(200.0);
    start_run();
    clk_cycles(20);
    if (pix_ready !== 1'b1) begin
      fail("pix_ready low with RUN set and no traffic");
    end
    pix_ready_fall_cycle = -1;
    bist_request(1'b1);
    for (int i = 0; i < 400 && pix_ready_fall_cycle < 0; i++) begin
      clk_cycles(1);
    end
    if (pix_ready_fall_cycle < 0) begin
      fail("pix_ready did not fall after the BIST start");
      return;
    end
    quiet_check = 1'b1;
    run_on = 1'b0;
    run_fall = pix_ready_fall_cycle - 2;
    write_error(ADDRESS_CONTROL, 32'h1, 3'd2);

    // STATUS polled back to back around the stated duration: done must rise inside the window
    while (cycle < run_fall + BIST_CYCLES - 120) begin
      clk_cycles(1);
    end
    done_seen = 1'b0;
    while (!done_seen && cycle < run_fall + BIST_CYCLES + 400) begin
      started = cycle;
      ahb_read(ADDRESS_STATUS, data, result);
      if (result != RESPONSE_OKAY) begin
        fail($sformatf("STATUS read during BIST: %s", response_text(result)));
      end else if (data[2]) begin
        done_seen = 1'b1;
        if (cycle < run_fall + BIST_CYCLES - BIST_SLACK) begin
          fail($sformatf("BIST done seen %0d cycles after RUN fell, expected about %0d", cycle - run_fall, BIST_CYCLES));
        end
        if (data !== 32'hC) begin
          fail($sformatf("STATUS %h at done, expected 0000000c", data));
        end
        $display("BIST done between %0d and %0d cycles after RUN fell", started - run_fall, cycle - run_fall);
      end else begin
        if (started > run_fall + BIST_CYCLES + BIST_SLACK) begin
          fail($sformatf("BIST not done %0d cycles after RUN fell, expected about %0d", started - run_fall, BIST_CYCLES));
        end
        if (data[1:0] !== 2'b10) begin
          fail($sformatf("STATUS %h while BIST runs", data));
        end
      end
    end
    if (!done_seen) begin
      fail("BIST never finished");
    end

    // the report and the live flags both name every memory
    bist_status(status);
    if (status !== {18'h3FFFF, 2'b10}) begin
      fail($sformatf("MBIST_STATUS %h, expected every fail flag with done", status));
    end
    read_expect(ADDRESS_BIST_FAIL, 32'h3FFFF, 32'hFFFF_FFFF);
    bist_request(1'b0);

    // the flags stay, and the block runs again once reloaded
    forget_memories();
    prepare(3, 10);
    start_run();
    read_expect(ADDRESS_STATUS, 32'hD, 32'hFFFF_FFFF);
    read_expect(ADDRESS_BIST_FAIL, 32'h3FFFF, 32'hFFFF_FFFF);
    queue_random_frame(PIXELS_RANDOM, 1'b0);
    wait_traces(3000);
    bist_status(status);
    if (status !== {18'h3FFFF, 2'b10}) begin
      fail($sformatf("MBIST_STATUS %h after RUN, expected the report unchanged", status));
    end
  endtask

  // MBIST_STATUS must show one state at a time: busy with report 0, done with the whole report, or idle.
  // Every memory fails (+sram_fault), so the report is 3ffff. Each run captures once across the rise of
  // done and, in the first runs, once after rst_n, an eighth of a tck cycle later than in the run before.
  // The first capture after a start is stepped alike, but comes at least 13 tck cycles after done falls,
  // since the instruction must change after MBIST_START. The bench does not look inside the block, so
  // done is placed from the fall of pix_ready at the start: done falls 3 clk cycles before it and rises
  // 2,575 after.
  localparam int STATUS_RUNS = 33;
  localparam int STATUS_RESET_RUNS = 21;
  localparam int DONE_FALL_LEAD = 3;
  localparam int DONE_RISE_CYCLES = 2575;
  // a sixteenth of a cycle off the grid, so that no tck edge meets the edge at which done changes or rst_n falls
  localparam real START_FIRST = 14.0625;
  localparam real RISE_FIRST = 1.5625;
  localparam real RESET_FIRST = 0.5625;
  localparam logic [19:0] STATUS_IDLE = 20'h00000;
  localparam logic [19:0] STATUS_BUSY = 20'h00001;
  localparam logic [19:0] STATUS_DONE = {18'h3FFFF, 2'b10};

  realtime clk_rise_time = 0.0;
  realtime clk_period_seen = 0.0;
  realtime pix_ready_fall_time = -1.0;
  bit      pix_ready_high = 1'b0;

  always @(posedge clk) begin
    clk_period_seen = $realtime - clk_rise_time;
    clk_rise_time = $realtime;
  end

  always begin
    @(clk_sample);
    if (pix_ready_high && !pix_ready) begin
      pix_ready_fall_time = clk_rise_time;
    end
    pix_ready_high = pix_ready;
  end

  task automatic run_bist_status();
    logic [19:0] status;
    realtime start_time;
    realtime done_rise;
    realtime capture;
    real position;
    real lead;
    real first_done;
    bit finished;
    bit busy_seen;
    bit done_seen;
    int errors_seen;
    start_up(200.0);
    finished = 1'b0;
    busy_seen = 1'b0;
    done_seen = 1'b0;
    first_done = -1.0;
    for (int r = 0; r < STATUS_RUNS; r++) begin
      // RUN set, so that pix_ready marks the start
      start_run();
      pix_ready_fall_time = -1.0;
      bist_request(1'b1);
      fork
        tap_instruction(IR_MBIST_STATUS);
        for (int i = 0; i < 40 && pix_ready_fall_time < 0.0; i++) begin
          clk_cycles(1);
        end
      join
      if (pix_ready_fall_time < 0.0) begin
        fail("pix_ready did not fall after the BIST start");
        return;
      end
      quiet_check = 1'b1;
      run_on = 1'b0;
      start_time = pix_ready_fall_time - DONE_FALL_LEAD * clk_period_seen;
      done_rise = pix_ready_fall_time + DONE_RISE_CYCLES * clk_period_seen;

      // soon after the start, which follows a finished run or rst_n
      position = START_FIRST + (r % 24) / 8.0;
      bist_status_at(start_time + position * TCK_PERIOD, status);
      if (status !== STATUS_BUSY && !(finished && status === STATUS_DONE)) begin
        fail($sformatf("MBIST_STATUS %h captured %0.4f tck cycles after the start, expected busy with report 0%s",
                       status, position, finished ? " or done with report 3ffff" : ""));
      end
      bist_request(1'b0);
      tap_instruction(IR_MBIST_STATUS);

      // across the rise of done
      position = RISE_FIRST + r / 8.0;
      bist_status_at(done_rise + position * TCK_PERIOD, status);
      if (status === STATUS_BUSY) begin
        busy_seen = 1'b1;
      end else if (status === STATUS_DONE) begin
        done_seen = 1'b1;
        if (first_done < 0.0) begin
          first_done = position;
        end
      end else begin
        fail($sformatf("MBIST_STATUS %h captured %0.4f tck cycles after done rose, %s", status, position,
                       "expected busy with report 0 or done with report 3ffff"));
      end

      // rst_n shortly before a capture
      finished = r >= STATUS_RESET_RUNS;
      if (!finished) begin
        lead = RESET_FIRST + r / 8.0;
        capture = $realtime + 12.0 * TCK_PERIOD;
        fork
          begin
            #(capture - lead * TCK_PERIOD - $realtime);
            pulse_rst_n(RESET_MIN_NS);
          end
          bist_status_at(capture, status);
        join
        if (status !== STATUS_DONE && status !== STATUS_IDLE) begin
          fail($sformatf("MBIST_STATUS %h captured %0.4f tck cycles after rst_n fell, %s", status, lead,
                         "expected done with report 3ffff or idle with report 0"));
        end
        registers_after_clk_reset();
        wait_bridge(ADDRESS_ID, 1'b0, 32'h0, errors_seen);
      end
    end
    if (!busy_seen || !done_seen) begin
      fail("the captures across the rise of done did not see both busy and done");
    end
    $display("MBIST_STATUS first read done with the report %0.4f tck cycles after done rose", first_done);
  endtask

  task automatic run_jtag();
    logic [3:0] captured;
    logic [63:0] out;
    logic [63:0] pattern;
    logic [19:0] status;
    start_up(200.0);

    // IDCODE after trst_n, IR capture
    check_idcode();
    tap_shift_ir(IR_IDCODE, captured);
    if (captured !== 4'b0001) begin
      fail($sformatf("IR captured %b, expected 0001", captured));
    end
    check_idcode();

    // BYPASS and every unknown code: one bit of delay that captures 0
    for (int code = 0; code < 16; code++) begin
      if (code == IR_IDCODE || code == IR_MBIST_START || code == IR_MBIST_STATUS) begin
        continue;
      end
      tap_instruction(4'(code));
      pattern = {random32(), random32()};
      tap_shift_dr(24, pattern, out);
      if (out[0] !== 1'b0 || out[23:1] !== pattern[22:0]) begin
        fail($sformatf("instruction %b: shifted %h out for %h in, expected a one-bit delay", 4'(code), out[23:0], pattern[23:0]));
      end
    end

    // scans that rest in Pause-IR and Pause-DR and resume through Exit2
    tap_instruction(IR_BYPASS);
    tap_shift_paused(1'b1, 4, 2, {60'h0, IR_IDCODE}, out);
    if (out[3:0] !== 4'b0001) begin
      fail($sformatf("IR captured %b in a paused scan, expected 0001", out[3:0]));
    end
    tap_shift_paused(1'b0, 32, 13, {random32(), random32()}, out);
    if (out[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE %h in a paused scan, expected %h", out[31:0], IDCODE_VALUE));
    end
    tap_instruction(IR_BYPASS);
    pattern = {random32(), random32()};
    tap_shift_paused(1'b0, 20, 7, pattern, out);
    if (out[0] !== 1'b0 || out[19:1] !== pattern[18:0]) begin
      fail($sformatf("BYPASS in a paused scan: shifted %h out for %h in", out[19:0], pattern[19:0]));
    end

    // Capture-IR straight to Update-IR loads the captured 0001, which is IDCODE
    tap_shift_paused(1'b1, 4, -1, 64'h0, out);
    check_idcode();

    // an MBIST_START scan that shifts nothing leaves the request low
    tap_instruction(IR_MBIST_START);
    tap_shift_paused(1'b0, 1, -1, 64'h0, out);
    clk_cycles(20);
    read_expect(ADDRESS_STATUS, 32'h0, 32'hFFFF_FFFF);

    // five TMS ones reset the TAP to IDCODE
    tap_instruction(IR_BYPASS);
    tap_reset_by_tms();
    check_idcode();

    // trst_n does the same
    tap_instruction(IR_BYPASS);
    @(negedge tck);
    pulse_trst_n(TRST_MIN_NS);
    tap_settle();
    check_idcode();

    // trst_n alone leaves a running BIST running
    bist_request(1'b1);
    clk_cycles(20);
    read_expect(ADDRESS_STATUS, 32'h2, 32'hFFFF_FFFF);
    pulse_trst_n(TRST_MIN_NS + 20.0);
    tap_settle();
    read_expect(ADDRESS_STATUS, 32'h2, 32'hFFFF_FFFF);
    bist_finish();
    bist_status(status);
    if (status[1:0] !== 2'b10) begin
      fail($sformatf("MBIST_STATUS %h after the TAP reset", status));
    end
  endtask

  // a case written by the Python model
  logic [11:0] case_config [2];
  logic [39:0] case_pixels [MAX_CASE_BEATS];
  logic [47:0] case_coef0 [256];
  logic [47:0] case_coef1 [256];
  logic [15:0] case_map [1024];
  logic [63:0] case_traces [MAX_CASE_BEATS];

  task automatic run_vectors();
    string folder;
    int rows;
    int row;
    int column;
    int mismatches;
    int frame;
    logic [63:0] own;
    bit used [32];
    folder = "tests/cases/vectors";
    void'($value$plusargs("case=%s", folder));
    $readmemh({folder, "/config.hex"}, case_config);
    $readmemh({folder, "/pixels.hex"}, case_pixels);
    $readmemh({folder, "/coef0.hex"}, case_coef0);
    $readmemh({folder, "/coef1.hex"}, case_coef1);
    $readmemh({folder, "/map.hex"}, case_map);
    $readmemh({folder, "/traces.hex"}, case_traces);
    rows = int'(case_config[0]) + 1;
    if (rows < 1 || rows > 16) begin
      fail($sformatf("case %s: %0d well rows, the bench takes 1 to 16", folder, rows));
      return;
    end
    start_up(200.0);

    // the map of the rows in use and the blocks that it names
    for (int b = 0; b < 32; b++) begin
      used[b] = 1'b0;
    end
    for (int s = 0; s < STRIPES; s++) begin
      for (int t = 0; t < 4; t++) begin
        store_map(s, t, case_map[s * 256 + t]);
        used[case_map[s * 256 + t][4:0]] = 1'b1;
      end
      if (s > 0) begin
        used[case_map[s * 256][9:5]] = 1'b1;
      end
      if (s < STRIPES - 1) begin
        used[case_map[s * 256 + 3][14:10]] = 1'b1;
      end
    end
    for (int b = 0; b < 32; b++) begin
      if (used[b]) begin
        for (int a = 0; a < 8; a++) begin
          store_coef(0, b * 8 + a, case_coef0[b * 8 + a]);
          store_coef(1, b * 8 + a, case_coef1[b * 8 + a]);
        end
      end
    end
    configure(rows, int'(case_config[1]));

    // the bench's own reference must agree with the model
    for (int b = 0; b < rows * BEATS_PER_PAIR; b++) begin
      beat_position(b, row, column);
      for (int s = 0; s < STRIPES; s++) begin
        image[row][256 * s + column] = case_pixels[b][10 * s +: 10];
      end
    end
    mismatches = 0;
    for (int n = 0; n < rows * BEATS_PER_PAIR; n++) begin
      own = reference_trace(rows, out_shift, n / 512, n % 4, (n / 4) % 128);
      if (own !== case_traces[n]) begin
        mismatches = mismatches + 1;
        if (mismatches < 5) begin
          fail($sformatf("case trace %0d: model %h, bench reference %h", n, case_traces[n], own));
        end
      end
    end
    $display("case %s: %0d well rows, shift %0d, %0d model traces differ from the bench reference", folder, rows, out_shift,
             mismatches);

    start_run();
    frame = frames_queued;
    frames_queued = frames_queued + 1;
    frame_height[frame & 255] = rows;
    frame_first_cycle[frame & 255] = -1;
    frame_last_cycle[frame & 255] = -1;
    for (int n = 0; n < rows * BEATS_PER_PAIR; n++) begin
      expected_data.push_back(case_traces[n]);
      expected_tag.push_back(well_tag(frame, n / 512, (n / 4) % 128, n % 4));
      expected_check.push_back(1'b1);
    end
    for (int b = 0; b < rows * BEATS_PER_PAIR; b++) begin
      beat_queue.push_back(case_pixels[b]);
    end
    wait_traces(3000);
    if (frame_first_cycle[frame & 255] >= 0 && frame_last_cycle[frame & 255] > frame_first_cycle[frame & 255]) begin
      $display("FIGURE wells_per_kcycle %0.1f", 1000.0 * BEATS_PER_PAIR * (rows - 2)
               / real'(frame_last_cycle[frame & 255] - frame_first_cycle[frame & 255] + 1));
    end
  endtask

  task automatic run_edges();
    int rows;
    rows = 130;
    void'($value$plusargs("rows=%d", rows));
    start_up(200.0);

    // own blocks 0 to 3 over the tile columns; neighbour fields name blocks 4 to 7, never the neighbour's own.
    // Tile rows 0, 2 and 4 get different own blocks, so that well rows 64 and 128 are told from row 0.
    for (int t = 0; t <= (rows - 1) / 32; t++) begin
      for (int s = 0; s < STRIPES; s++) begin
        for (int c = 0; c < 4; c++) begin
          store_map(s, t * 4 + c, {1'b1, 5'(6 + (s + t + t / 2) % 2), 5'(4 + (s + t + t / 4) % 2), 5'((c + s + t + t / 4) % 4)});
        end
      end
    end

    // full-scale sums: positive for dyes 0 and 2, negative for dyes 1 and 3
    for (int b = 0; b < 8; b++) begin
      load_block(b, 2);
    end
    configure(2, 15);
    start_run();
    queue_random_frame(PIXELS_FULL, 1'b1);
    queue_random_frame(PIXELS_EDGES, 1'b1);
    wait_traces(3000);
    stop_run();

    // full-scale coefficients of random sign against full-scale and zero pixels at the borders, over two tile rows
    for (int b = 0; b < 8; b++) begin
      load_block(b, 1);
    end
    configure(rows, 15);
    start_run();
    queue_random_frame(PIXELS_EDGES, 1'b1);
    wait_traces(3000);
  endtask

  // Well 127 reads tile column 3's map word twice in a pass, for its column-255 part at the start and for
  // its columns 0 and 1 at the end. A map write between the two reads must still give it one word.
  task automatic run_map_write();
    logic [63:0] old_trace [3][WELLS][STRIPES];
    logic [63:0] new_trace [3][WELLS][STRIPES];
    logic [15:0] old_word [2];
    logic [15:0] new_word [2];
    longint base;
    longint wells_out;
    int row;
    int well;
    int stripe;
    bit old_match;
    bit new_match;
    start_up(200.0);

    // blocks 0 to 3, tile column 3 of stripes 0 and 1 on own block 1
    for (int b = 0; b < 4; b++) begin
      load_block(b, 0);
    end
    block_base = 0;
    block_choices = 4;
    load_map_row(0, 1'b0);
    for (int s = 0; s < 2; s++) begin
      old_word[s] = {map_value[s][3][15:5], 5'd1};
      new_word[s] = {map_value[s][3][15:5], 5'd2};
      store_map(s, 3, old_word[s]);
    end
    configure(3, 0);
    start_run();

    // The frame is queued unchecked and its traces are kept and judged below, since a well of row 1 may give
    // either of two answers. Small pixels seldom saturate a sum, so the two words give different traces.
    kept_data.delete();
    kept_tag.delete();
    trace_keep = 1'b1;
    base = traces_seen;
    queue_random_frame(PIXELS_SMALL, 1'b0);

    // references with the old and with the new word
    for (int version = 0; version < 2; version++) begin
      for (int s = 0; s < 2; s++) begin
        map_value[s][3] = version == 0 ? old_word[s] : new_word[s];
      end
      for (int i = 0; i < 3; i++) begin
        for (int j = 0; j < WELLS; j++) begin
          for (int s = 0; s < STRIPES; s++) begin
            if (version == 0) begin
              old_trace[i][j][s] = reference_trace(frame_rows, out_shift, i, s, j);
            end else begin
              new_trace[i][j][s] = reference_trace(frame_rows, out_shift, i, s, j);
            end
          end
        end
      end
    end
    for (int s = 0; s < 2; s++) begin
      if (old_trace[1][WELLS - 1][s] === new_trace[1][WELLS - 1][s]) begin
        fail($sformatf("bench: well (1, 127) of stripe %0d is the same with either map word", s));
      end
    end

    // The writes start once well 40 of row 1 has left, about a third into the pass that completes row 1, and
    // so after that pass read the word for well 127's first part. They must end before well 96, the first of
    // tile column 3, has left: the map is read a few wells ahead of the lanes and the traces leave a few wells
    // behind them, so the pass has not yet read the word for well 127's rest. Timing by the traces holds at
    // every lane count.
    wait_trace_count(base + STRIPES * (WELLS + 40));
    for (int s = 0; s < 2; s++) begin
      ahb_set(s, 1'b1, map_address(s, 3), {16'h0, new_word[s]});
      transfer_expect[s] = RESPONSE_OKAY;
    end
    ahb_run(2);
    wells_out = (traces_seen - base) / STRIPES - WELLS;
    $display("map writes ended with %0d wells of row 1 out", wells_out);
    if (wells_out > 96) begin
      fail($sformatf("the map writes ended with %0d wells of row 1 out, after tile column 3 began", wells_out));
    end
    wait_traces(3000);
    trace_keep = 1'b0;

    // row 0 was computed before the writes and row 2 after them; each well of row 1 takes one word
    if (kept_data.size() != 3 * WELLS * STRIPES) begin
      fail($sformatf("%0d traces of the frame kept, expected %0d", kept_data.size(), 3 * WELLS * STRIPES));
    end
    for (int n = 0; n < kept_data.size(); n++) begin
      row = (kept_tag[n] >> 9) & 2047;
      well = (kept_tag[n] >> 2) & 127;
      stripe = kept_tag[n] & 3;
      old_match = kept_data[n] === old_trace[row][well][stripe];
      new_match = kept_data[n] === new_trace[row][well][stripe];
      traces_checked = traces_checked + 1;
      if ((row == 0 && !old_match) || (row == 2 && !new_match) || (row == 1 && !old_match && !new_match)) begin
        fail($sformatf("%s: %s, old map word gives %s, new map word gives %s", tag_text(kept_tag[n]),
                       trace_text(kept_data[n]), trace_text(old_trace[row][well][stripe]),
                       trace_text(new_trace[row][well][stripe])));
      end
    end
    kept_data.delete();
    kept_tag.delete();
  endtask

  // Each test is a process of its own, which keeps the compiled bench small. A run takes the tests that
  // +test names, separated by commas, one after the other.
  string test_list [$];
  string test_current = "";
  bit    test_finished = 1'b0;
  event  test_start;

  always begin
    @(test_start);
    if (test_current == "workload") begin
      run_workload();
      test_finished = 1'b1;
    end
  end

  always begin
    @(test_start);
    if (test_current == "frames") begin
      run_frames();
      test_finished = 1'b1;
    end
  end

  always begin
    @(test_start);
    if (test_current == "stalls") begin
      run_stalls();
      test_finished = 1'b1;
    end
  end

  always begin
    @(test_start);
    if (test_current == "config") begin
      run_config();
      test_finished = 1'b1;
    end
  end

  always begin
    @(test_start);
    if (test_current == "reset_clk") begin
      run_reset_clk();
      test_finished = 1'b1;
    end
  end

  always begin
    @(test_start);
    if (test_current == "reset_ahb") begin
      run_reset_ahb();
      test_finished = 1'b1;
    end
  end

  always begin
    @(test_start);
    if (test_current == "reset_min") begin
      run_reset_min();
      test_finished = 1'b1;
    end
  end

  always begin
    @(test_start);
    if (test_current == "reset_hold") begin
      run_reset_hold();
      test_finished = 1'b1;
    end
  end

  always begin
    @(test_start);
    if (test_current == "reset_cut") begin
      run_reset_cut();
      test_finished = 1'b1;
    end
  end

  always begin
    @(test_start);
    if (test_current == "bist") begin
      run_bist();
      test_finished = 1'b1;
    end
  end

  always begin
    @(test_start);
    if (test_current == "bist_fault") begin
      run_bist_fault();
      test_finished = 1'b1;
    end
  end

  always begin
    @(test_start);
    if (test_current == "bist_status") begin
      run_bist_status();
      test_finished = 1'b1;
    end
  end

  always begin
    @(test_start);
    if (test_current == "jtag") begin
      run_jtag();
      test_finished = 1'b1;
    end
  end

  always begin
    @(test_start);
    if (test_current == "vectors") begin
      run_vectors();
      test_finished = 1'b1;
    end
  end

  always begin
    @(test_start);
    if (test_current == "edges") begin
      run_edges();
      test_finished = 1'b1;
    end
  end

  always begin
    @(test_start);
    if (test_current == "map_write") begin
      run_map_write();
      test_finished = 1'b1;
    end
  end

  // watchdog
  initial begin
    real limit;
    limit = 4.0e6;
    void'($value$plusargs("timeout_ns=%f", limit));
    #(limit);
    fail($sformatf("watchdog: the run did not finish within %0.0f ns", limit));
    $display("BENCH FAIL %s", test_name);
    $finish;
  end

  initial begin
    real period;
    $timeformat(-9, 1, " ns", 0);
    if ($value$plusargs("period_ns=%f", period)) begin
      clk_period = period;
    end
    void'($value$plusargs("test=%s", test_name));
    begin
      int first;
      first = 0;
      for (int i = 0; i <= test_name.len(); i++) begin
        if (i == test_name.len() || test_name[i] == ",") begin
          test_list.push_back(test_name.substr(first, i - 1));
          first = i + 1;
        end
      end
    end
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'h9E37_79B9_7F4A_7C15 * (longint'(seed) + 1) ^ 64'hD1B5_4A32_D192_ED03;
    for (int i = 0; i < test_name.len(); i++) begin
      random_state = random_state * 31 + longint'(test_name[i]);
    end
    if (random_state == 0) begin
      random_state = 1;
    end

    // Every reset pin falls once before the first clock edge, with scan_mode high so that the fall passes
    // the synchronizers. From a random start a pin that is already low gives no edge, and the flip-flops
    // behind it would keep their start values until their next clock edge.
    rst_n = 1'b1;
    hresetn = 1'b1;
    trst_n = 1'b1;
    scan_mode = 1'b1;
    pix_valid = 1'b0;
    pix_data = '0;
    trc_ready = 1'b1;
    fcb_in = '0;
    tms = 1'b0;
    tdi = 1'b0;
    hwdata = '0;
    ahb_idle();
    for (int i = 0; i < 3; i++) begin
      fcb_history[i] = '0;
    end
    for (int i = 0; i < 8; i++) begin
      transfer_expect[i] = -1;
      transfer_expect_mask[i] = 32'h0;
    end
    forget_memories();
    #0.2;
    rst_n = 1'b0;
    hresetn = 1'b0;
    trst_n = 1'b0;
    #0.2;
    scan_mode = 1'b0;

    foreach (test_list[i]) begin
      if (!(test_list[i] inside {"workload", "frames", "stalls", "config", "reset_clk", "reset_ahb", "reset_min",
                                 "reset_hold", "reset_cut", "bist", "bist_fault", "bist_status", "jtag", "vectors",
                                 "edges", "map_write"})) begin
        fail($sformatf("unknown test %s", test_list[i]));
      end
    end
    if (errors == 0) begin
      foreach (test_list[i]) begin
        test_finished = 1'b0;
        test_current = test_list[i];
        -> test_start;
        wait (test_finished);
      end
    end

    clk_cycles(20);
    if (expected_data.size() != 0) begin
      fail($sformatf("%0d traces never arrived", expected_data.size()));
    end
    if (fcb_checks == 0) begin
      fail("the pass-through was never checked");
    end
    $display("%s: %0d cycles, %0d beats, %0d traces, %0d checked, %0d pass-through words", test_name, cycle, beats_accepted,
             traces_seen, traces_checked, fcb_checks);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end
    $finish;
  end

endmodule
