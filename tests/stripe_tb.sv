`timescale 1ns/1ps

module tex_stripe_tb;

  localparam int WELLS = 128;
  localparam int INTAKE_DEPTH = 16;
  localparam int FRAME_ROWS = 3;
  localparam int FRAME_CYCLES = 12000;
  localparam real RESET_NS = 100.0;
  localparam real WATCHDOG_NS = 200000.0;

  real         half_period = 3.7035;
  string       test_name = "config";
  int          errors = 0;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [9:0]  pix_data = '0;
  logic        pix_valid = 1'b0;
  logic        pix_credit;
  logic [63:0] res_data;
  logic        res_valid;
  logic        res_hold = 1'b0;
  logic        lkw_in_valid = 1'b0;
  logic        lkw_in_beat = 1'b0;
  logic [51:0] lkw_in_data = '0;
  logic        lkw_out_valid;
  logic        lkw_out_beat;
  logic [51:0] lkw_out_data;
  logic        lke_in_valid = 1'b0;
  logic        lke_in_beat = 1'b0;
  logic [51:0] lke_in_data = '0;
  logic        lke_out_valid;
  logic        lke_out_beat;
  logic [51:0] lke_out_data;
  logic        cfg_valid = 1'b0;
  logic        cfg_select = 1'b0;
  logic        cfg_write = 1'b0;
  logic [1:0]  cfg_memory = '0;
  logic [7:0]  cfg_addr = '0;
  logic [47:0] cfg_wdata = '0;
  logic        cfg_done;
  logic [47:0] cfg_rdata;
  logic        cfg_run = 1'b0;
  logic [10:0] cfg_frame_rows = '0;
  logic [3:0]  cfg_shift = '0;
  logic        bist_enable = 1'b0;
  logic        bist_write = 1'b0;
  logic        bist_read = 1'b0;
  logic [7:0]  bist_addr = '0;
  logic        bist_data = 1'b0;
  logic        bist_compare = 1'b0;
  logic        bist_clear = 1'b0;
  logic [3:0]  bist_fail;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [3:0]  scan_in = '0;
  logic [3:0]  scan_out;
  logic        strap_west_edge = 1'b0;
  logic        strap_east_edge = 1'b0;

  tex_stripe dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .pix_data        (pix_data),
    .pix_valid       (pix_valid),
    .pix_credit      (pix_credit),
    .res_data        (res_data),
    .res_valid       (res_valid),
    .res_hold        (res_hold),
    .lkw_in_valid    (lkw_in_valid),
    .lkw_in_beat     (lkw_in_beat),
    .lkw_in_data     (lkw_in_data),
    .lkw_out_valid   (lkw_out_valid),
    .lkw_out_beat    (lkw_out_beat),
    .lkw_out_data    (lkw_out_data),
    .lke_in_valid    (lke_in_valid),
    .lke_in_beat     (lke_in_beat),
    .lke_in_data     (lke_in_data),
    .lke_out_valid   (lke_out_valid),
    .lke_out_beat    (lke_out_beat),
    .lke_out_data    (lke_out_data),
    .cfg_valid       (cfg_valid),
    .cfg_select      (cfg_select),
    .cfg_write       (cfg_write),
    .cfg_memory      (cfg_memory),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_done        (cfg_done),
    .cfg_rdata       (cfg_rdata),
    .cfg_run         (cfg_run),
    .cfg_frame_rows  (cfg_frame_rows),
    .cfg_shift       (cfg_shift),
    .bist_enable     (bist_enable),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_compare    (bist_compare),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .strap_west_edge (strap_west_edge),
    .strap_east_edge (strap_east_edge)
  );

  always #(half_period) clk = ~clk;

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL %s at %0t: %s", test_name, $realtime, message);
    if (errors >= 25) begin
      $display("BENCH FAIL %s: too many errors, stopping", test_name);
      $finish;
    end
  endfunction

  // Inputs change and outputs are sampled at the falling edge, so "cycle c" below is the cycle in
  // which an input is at the pin, as in Koyukuk-TEX Interface, section Stripe partition.
  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic check_reset_values(input string when);
    if (cfg_done !== 1'b0 || cfg_rdata !== '0) begin
      fail($sformatf("%s: cfg_done %b, cfg_rdata %h", when, cfg_done, cfg_rdata));
    end
    if (res_valid !== 1'b0 || res_data !== '0 || pix_credit !== 1'b0) begin
      fail($sformatf("%s: res_valid %b, res_data %h, pix_credit %b", when, res_valid, res_data, pix_credit));
    end
    if ({lkw_out_valid, lkw_out_beat, lkw_out_data} !== '0 || {lke_out_valid, lke_out_beat, lke_out_data} !== '0) begin
      fail($sformatf("%s: link outputs not 0", when));
    end
    if (bist_fail !== '0 || scan_out !== '0) begin
      fail($sformatf("%s: bist_fail %b, scan_out %b", when, bist_fail, scan_out));
    end
  endtask

  // rst_n is asserted and released at falling edges with the clock running
  task automatic pulse_reset();
    @(negedge clk);
    rst_n = 1'b0;
    #1;
    check_reset_values("in rst_n");
    #(RESET_NS);
    @(negedge clk);
    rst_n = 1'b1;
    for (int i = 0; i < 4; i++) begin
      check_reset_values("after rst_n");
      cycles(1);
    end
  endtask

  // configuration access in cycle c, answered in c+5; cfg_rdata holds until the next read
  logic [47:0] rdata_held = '0;

  task automatic cfg_access(input logic select, input logic write, input logic [1:0] memory,
                            input logic [7:0] address, input logic [47:0] data, input logic [47:0] expected,
                            input logic bist_rise = 1'b0);
    string access;
    access = $sformatf("memory %0d word %0d", memory, address);
    access = write ? {"write of ", access} : {"read of ", access};
    if (bist_rise) begin
      access = {access, " as bist_enable rises"};
    end
    @(negedge clk);
    cfg_valid = 1'b1;
    cfg_select = select;
    cfg_write = write;
    cfg_memory = memory;
    cfg_addr = address;
    cfg_wdata = data;
    if (bist_rise) begin
      bist_enable = 1'b1;
    end
    for (int k = 1; k <= 7; k++) begin
      @(negedge clk);
      if (k == 1) begin
        cfg_valid = 1'b0;
        cfg_select = 1'b0;
        cfg_write = 1'b0;
        cfg_wdata = '0;
      end
      if (cfg_done !== (select && k == 5)) begin
        fail($sformatf("%s: cfg_done %b in cycle c+%0d", access, cfg_done, k));
      end
      if (select && !write && k == 5) begin
        if (cfg_rdata !== expected) begin
          fail($sformatf("%s: cfg_rdata %h, expected %h", access, cfg_rdata, expected));
        end
        rdata_held = expected;
      end else if (cfg_rdata !== rdata_held) begin
        fail($sformatf("%s: cfg_rdata %h in cycle c+%0d, expected %h held", access, cfg_rdata, k, rdata_held));
      end
    end
  endtask

  task automatic cfg_write_word(input logic [1:0] memory, input logic [7:0] address, input logic [47:0] data);
    cfg_access(1'b1, 1'b1, memory, address, data, '0);
  endtask

  task automatic cfg_read_word(input logic [1:0] memory, input logic [7:0] address, input logic [47:0] expected);
    cfg_access(1'b1, 1'b0, memory, address, '0, expected);
  endtask

  // BIST bus: bist_enable leads and trails the operations by two cycles or more
  task automatic bist_operation(input logic write, input logic [7:0] address, input logic data);
    @(negedge clk);
    bist_write = write;
    bist_read = !write;
    bist_compare = !write;
    bist_addr = address;
    bist_data = data;
    @(negedge clk);
    bist_write = 1'b0;
    bist_read = 1'b0;
    bist_compare = 1'b0;
    bist_data = 1'b0;
  endtask

  localparam logic [7:0]  COEF_WORD = 8'h5A;
  localparam logic [7:0]  MAP_WORD = 8'hA5;
  localparam logic [7:0]  MAP_OTHER = 8'h3C;
  localparam logic [7:0]  BIST_WORD = 8'hF0;
  localparam logic [47:0] COEF0_DATA = 48'h9A5_3C6_0F1_E2D;
  localparam logic [47:0] COEF1_DATA = 48'h1B2_C3D_4E5_F60;
  localparam logic [47:0] MAP_DATA = 48'h7FFF_0000_B4C3;
  localparam logic [47:0] MAP_OTHER_DATA = 48'h0000_0000_6D1E;

  task automatic run_config();
    // writes and reads; a map read has its upper bits 0
    cfg_write_word(2'd0, COEF_WORD, COEF0_DATA);
    cfg_write_word(2'd1, COEF_WORD, COEF1_DATA);
    cfg_write_word(2'd2, MAP_WORD, MAP_DATA);
    cfg_write_word(2'd2, MAP_OTHER, MAP_OTHER_DATA);
    cfg_read_word(2'd0, COEF_WORD, COEF0_DATA);
    cfg_read_word(2'd1, COEF_WORD, COEF1_DATA);
    cfg_read_word(2'd2, MAP_WORD, {32'd0, MAP_DATA[15:0]});

    // an access that this stripe is not selected for is not performed
    cfg_access(1'b0, 1'b1, 2'd0, COEF_WORD, ~COEF0_DATA, '0);
    cfg_read_word(2'd0, COEF_WORD, COEF0_DATA);

    // memory 3 and an access while bist_enable is high are answered but not performed; a read
    // returns the last word that a configuration read took from that memory
    cfg_read_word(2'd2, MAP_OTHER, {32'd0, MAP_OTHER_DATA[15:0]});
    cfg_access(1'b1, 1'b0, 2'd3, MAP_WORD, '0, {32'd0, MAP_OTHER_DATA[15:0]});
    cfg_access(1'b1, 1'b1, 2'd2, MAP_WORD, 48'h1111, '0, 1'b1);
    bist_enable = 1'b0;
    cycles(6);
    cfg_access(1'b1, 1'b0, 2'd2, MAP_WORD, '0, {32'd0, MAP_OTHER_DATA[15:0]}, 1'b1);
    bist_enable = 1'b0;
    cycles(6);
    cfg_read_word(2'd2, MAP_WORD, {32'd0, MAP_DATA[15:0]});
    cfg_access(1'b1, 1'b1, 2'd0, COEF_WORD, 48'h2222, '0, 1'b1);
    bist_enable = 1'b0;
    cycles(6);
    cfg_read_word(2'd0, COEF_WORD, COEF0_DATA);

    // after bist_enable falls in cycle f, an access in f+1 is not performed and one in f+2 is
    bist_enable = 1'b1;
    cycles(4);
    bist_enable = 1'b0;
    cfg_write_word(2'd1, COEF_WORD, 48'h3333);
    cfg_read_word(2'd1, COEF_WORD, COEF1_DATA);
    bist_enable = 1'b1;
    cycles(4);
    bist_enable = 1'b0;
    cycles(1);
    cfg_write_word(2'd1, COEF_WORD, ~COEF1_DATA);
    cfg_read_word(2'd1, COEF_WORD, ~COEF1_DATA);

    // fail flags: set in c+6 of a mismatching BIST read, cleared from c+2 of bist_clear
    bist_enable = 1'b1;
    cycles(3);
    bist_operation(1'b1, BIST_WORD, 1'b0);
    cycles(1);
    bist_operation(1'b0, BIST_WORD, 1'b1);
    cycles(4);
    if (bist_fail !== 4'b0000) begin
      fail($sformatf("bist_fail %b in c+5 of the BIST read", bist_fail));
    end
    cycles(1);
    if (bist_fail !== 4'b1111) begin
      fail($sformatf("bist_fail %b in c+6 of the BIST read, expected 1111", bist_fail));
    end
    bist_clear = 1'b1;
    cycles(1);
    bist_clear = 1'b0;
    if (bist_fail !== 4'b1111) begin
      fail($sformatf("bist_fail %b in c+1 of bist_clear", bist_fail));
    end
    cycles(1);
    if (bist_fail !== 4'b0000) begin
      fail($sformatf("bist_fail %b in c+2 of bist_clear", bist_fail));
    end
    bist_operation(1'b0, BIST_WORD, 1'b1);
    cycles(3);
    bist_enable = 1'b0;
    cycles(6);
    if (bist_fail !== 4'b1111) begin
      fail($sformatf("bist_fail %b after the second BIST read, expected 1111", bist_fail));
    end

    // rst_n with cfg_rdata and bist_fail set; the memories keep their words
    cfg_read_word(2'd0, COEF_WORD, COEF0_DATA);
    pulse_reset();
    rdata_held = '0;
    cfg_read_word(2'd1, COEF_WORD, ~COEF1_DATA);
    cfg_read_word(2'd2, MAP_WORD, {32'd0, MAP_DATA[15:0]});
    cfg_read_word(2'd0, COEF_WORD, COEF0_DATA);
  endtask

  // Each neighbour sends its partial sum of a pass when this stripe's own partial sum toward it
  // leaves: the east one 0, 1 or 2 cycles later, the west one 4, 5 or 3 cycles later, in turn.
  // Neighbours in lockstep send theirs 4 cycles later and 4 cycles earlier. These beats meet the
  // lanes' deposits of well 127's column-2 part and of well 0 and wait in the holding queues.
  localparam int WEST = 0;
  localparam int EAST = 1;

  int   link_sent [2] = '{0, 0};
  int   link_wait [2] = '{-1, -1};
  logic link_second [2] = '{1'b0, 1'b0};

  function automatic logic [51:0] link_beat_data(input int side, input int pass, input logic beat);
    int base;
    logic signed [25:0] lower;
    logic signed [25:0] upper;
    base = 1000 * side + 16 * pass;
    lower = 26'(beat ? -2404 - base : 3001 + base);
    upper = 26'(beat ? 703 + base : -1502 - base);
    return {upper, lower};
  endfunction

  // amplitudes at OUT_SHIFT 0, A_d in [16d+15:16d]
  function automatic logic [63:0] link_result(input int side, input int pass);
    logic [51:0] first;
    logic [51:0] second;
    first = link_beat_data(side, pass, 1'b0);
    second = link_beat_data(side, pass, 1'b1);
    return {second[41:26], second[15:0], first[41:26], first[15:0]};
  endfunction

  function automatic logic [53:0] link_step(input int side);
    if (link_second[side]) begin
      link_second[side] = 1'b0;
      link_sent[side]++;
      return {1'b1, 1'b1, link_beat_data(side, link_sent[side] - 1, 1'b1)};
    end else if (link_wait[side] == 0) begin
      link_wait[side] = -1;
      link_second[side] = 1'b1;
      return {1'b1, 1'b0, link_beat_data(side, link_sent[side], 1'b0)};
    end else if (link_wait[side] > 0) begin
      link_wait[side]--;
    end
    return '0;
  endfunction

  always @(negedge clk) begin
    if (test_name == "links" && rst_n) begin
      if (lkw_out_valid && !lkw_out_beat) begin
        link_wait[WEST] = 3 + (link_sent[WEST] + 1) % 3;
      end
      if (lke_out_valid && !lke_out_beat) begin
        link_wait[EAST] = link_sent[EAST] % 3;
      end
      {lkw_in_valid, lkw_in_beat, lkw_in_data} = link_step(WEST);
      {lke_in_valid, lke_in_beat, lke_in_data} = link_step(EAST);
    end
  end

  // results and pixel credits
  logic [63:0] results [$];
  int          credits = INTAKE_DEPTH;

  always @(negedge clk) begin
    if (rst_n && res_valid) begin
      results.push_back(res_data);
    end
    if (rst_n && pix_credit) begin
      credits++;
      if (credits > INTAKE_DEPTH) begin
        fail("more pixel credits than beats taken");
      end
    end
  end

  task automatic run_links();
    int beats;
    int frame_cycles;
    logic [63:0] expected;

    // block 0 of both coefficient memories and the map words of well rows 0 to 31 hold zeros, so every
    // result is the neighbours' part: the west partial sum for well 0, the east one for well 127, else zero
    for (int a = 0; a < 8; a++) begin
      cfg_write_word(2'd0, 8'(a), '0);
      cfg_write_word(2'd1, 8'(a), '0);
    end
    for (int a = 0; a < 4; a++) begin
      cfg_write_word(2'd2, 8'(a), '0);
    end
    cfg_frame_rows = 11'(FRAME_ROWS - 1);
    cfg_shift = 4'd0;
    cycles(1);

    // RUN at the pin in cycle c releases the data path in c+2, so a beat offered in c+1 is dropped
    cfg_run = 1'b1;
    cycles(1);
    pix_valid = 1'b1;
    pix_data = 10'h3FF;
    cycles(1);
    pix_valid = 1'b0;

    // one frame, one beat per credit
    beats = 0;
    frame_cycles = 0;
    while (beats < 512 * FRAME_ROWS && frame_cycles < FRAME_CYCLES) begin
      if (credits > 0) begin
        pix_valid = 1'b1;
        pix_data = 10'((beats * 37 + 11) % 1024);
        credits--;
        beats++;
      end else begin
        pix_valid = 1'b0;
      end
      cycles(1);
      frame_cycles++;
    end
    pix_valid = 1'b0;
    pix_data = '0;

    while (results.size() < WELLS * FRAME_ROWS && frame_cycles < FRAME_CYCLES) begin
      cycles(1);
      frame_cycles++;
    end
    cycles(200);

    if (beats != 512 * FRAME_ROWS) begin
      fail($sformatf("%0d of %0d beats taken within %0d cycles", beats, 512 * FRAME_ROWS, FRAME_CYCLES));
    end
    if (results.size() != WELLS * FRAME_ROWS) begin
      fail($sformatf("%0d results for %0d well rows, expected %0d", results.size(), FRAME_ROWS, WELLS * FRAME_ROWS));
    end
    if (link_sent[WEST] != FRAME_ROWS || link_sent[EAST] != FRAME_ROWS) begin
      fail($sformatf("%0d west and %0d east partial sums sent for %0d passes", link_sent[WEST], link_sent[EAST],
                     FRAME_ROWS));
    end
    if (credits != INTAKE_DEPTH) begin
      fail($sformatf("%0d credits at the end of the frame, expected %0d", credits, INTAKE_DEPTH));
    end
    foreach (results[i]) begin
      if (i % WELLS == 0) begin
        expected = link_result(WEST, i / WELLS);
      end else if (i % WELLS == WELLS - 1) begin
        expected = link_result(EAST, i / WELLS);
      end else begin
        expected = '0;
      end
      if (results[i] !== expected) begin
        fail($sformatf("row %0d well %0d: result %h, expected %h", i / WELLS, i % WELLS, results[i], expected));
      end
    end
  endtask

  initial begin
    real limit;
    limit = WATCHDOG_NS;
    #(limit);
    fail($sformatf("watchdog: the run did not finish within %0.0f ns", limit));
    $display("BENCH FAIL %s", test_name);
    $finish;
  end

  initial begin
    real period;
    $timeformat(-9, 1, " ns", 0);
    if ($value$plusargs("period_ns=%f", period)) begin
      half_period = period / 2.0;
    end
    void'($value$plusargs("test=%s", test_name));

    // rst_n falls before the first clock edge, with scan_mode high so that the data-path reset falls
    // with it. From a random start a reset that is already low gives no edge, and the flip-flops behind
    // it would keep their start values.
    scan_mode = 1'b1;
    #0.2;
    rst_n = 1'b0;
    #0.2;
    scan_mode = 1'b0;
    #(RESET_NS);
    @(negedge clk);
    rst_n = 1'b1;
    check_reset_values("after the first rst_n");
    cycles(4);

    case (test_name)
      "config": run_config();
      "links": run_links();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    cycles(10);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end
    $finish;
  end

endmodule
