`timescale 1ns/1ps

module four_state_stripe_tb;

  localparam real CLK_HALF_NS = 3.7035;
  localparam real RESET_NS = 200.0;
  localparam int BEATS = 512;
  localparam int WELLS = 128;
  localparam int INTAKE_DEPTH = 16;
  localparam int RESULT_WAIT_CYCLES = 8000;
  localparam int IDLE_CYCLES = 300;
  localparam real WATCHDOG_NS = 100000.0;

  logic          clk = 1'b0;
  logic          rst_n = 1'b1;
  logic [9:0]    pix_data = '0;
  logic          pix_valid = 1'b0;
  logic          pix_credit;
  logic [63:0]   res_data;
  logic          res_valid;
  logic          res_hold = 1'b0;
  logic          lkw_in_valid = 1'b0;
  logic          lkw_in_beat = 1'b0;
  logic [51:0]   lkw_in_data = '0;
  logic          lkw_out_valid;
  logic          lkw_out_beat;
  logic [51:0]   lkw_out_data;
  logic          lke_in_valid = 1'b0;
  logic          lke_in_beat = 1'b0;
  logic [51:0]   lke_in_data = '0;
  logic          lke_out_valid;
  logic          lke_out_beat;
  logic [51:0]   lke_out_data;
  logic          cfg_valid = 1'b0;
  logic          cfg_select = 1'b0;
  logic          cfg_write = 1'b0;
  logic [1:0]    cfg_memory = '0;
  logic [7:0]    cfg_addr = '0;
  logic [47:0]   cfg_wdata = '0;
  logic          cfg_done;
  logic [47:0]   cfg_rdata;
  logic          cfg_run = 1'b0;
  logic [10:0]   cfg_frame_rows = '0;
  logic [3:0]    cfg_shift = 4'd8;
  logic          bist_enable = 1'b0;
  logic          bist_write = 1'b0;
  logic          bist_read = 1'b0;
  logic [7:0]    bist_addr = '0;
  logic          bist_data = 1'b0;
  logic          bist_compare = 1'b0;
  logic          bist_clear = 1'b0;
  logic [3:0]    bist_fail;
  logic          scan_en = 1'b0;
  logic          scan_mode = 1'b0;
  logic [3:0]    scan_in = '0;
  logic [3:0]    scan_out;
  logic          strap_west_edge = 1'b1;
  logic          strap_east_edge = 1'b1;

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

  always #(CLK_HALF_NS) clk = ~clk;

  // checks
  logic checking = 1'b0;
  int   failures = 0;
  int   results = 0;
  int   links = 0;
  int   credits = INTAKE_DEPTH;
  int   hold_seed = 5;

  task automatic expect_known(input string name, input logic [127:0] value, input int width);
    string bits;
    bits = $sformatf("%b", value);
    bits = bits.substr(128 - width, 127);
    if ((^(value & ~({128{1'b1}} << width))) === 1'bx) begin
      failures++;
      if (failures <= 20) begin
        $display("FAIL %t: %s is %s", $realtime, name, bits);
      end
    end
  endtask

  always @(posedge clk) begin
    if (checking) begin
      expect_known("pix_credit", pix_credit, 1);
      expect_known("res_valid", res_valid, 1);
      expect_known("lkw_out_valid", lkw_out_valid, 1);
      expect_known("lke_out_valid", lke_out_valid, 1);
      expect_known("cfg_done", cfg_done, 1);
      expect_known("bist_fail", bist_fail, 4);
      expect_known("scan_out", scan_out, 4);
      if (res_valid === 1'b1) begin
        expect_known("res_data", res_data, 64);
      end
      if (lkw_out_valid === 1'b1) begin
        expect_known("lkw_out_beat", lkw_out_beat, 1);
        expect_known("lkw_out_data", lkw_out_data, 52);
      end
      if (lke_out_valid === 1'b1) begin
        expect_known("lke_out_beat", lke_out_beat, 1);
        expect_known("lke_out_data", lke_out_data, 52);
      end
    end
    if (res_valid === 1'b1) begin
      results++;
    end
    if (lkw_out_valid === 1'b1 || lke_out_valid === 1'b1) begin
      links++;
    end
    if (pix_credit === 1'b1) begin
      credits++;
    end
  end

  // a result hold in about one cycle of eight
  always @(posedge clk) begin
    #1;
    res_hold <= ($random(hold_seed) & 7) == 0;
  end

  // configuration access, completed by cfg_done
  task automatic cfg_access(input logic write, input logic [1:0] memory, input logic [7:0] address,
                            input logic [47:0] data);
    @(posedge clk);
    #1;
    cfg_valid = 1'b1;
    cfg_select = 1'b1;
    cfg_write = write;
    cfg_memory = memory;
    cfg_addr = address;
    cfg_wdata = data;
    @(posedge clk);
    #1;
    cfg_valid = 1'b0;
    @(posedge clk);
    while (cfg_done !== 1'b1) begin
      @(posedge clk);
    end
    if (!write) begin
      expect_known("cfg_rdata", cfg_rdata, 48);
      $display("read memory %0d word %0d: %h", memory, address, cfg_rdata);
    end
  endtask

  // coefficients of block 0 and the region map of tile row 0
  task automatic load_configuration();
    for (int m = 0; m < 2; m++) begin
      for (int a = 0; a < 8; a++) begin
        cfg_access(1'b1, 2'(m), 8'(a), 48'h0123_0012_3045 + 48'(a));
      end
    end
    for (int a = 0; a < 4; a++) begin
      cfg_access(1'b1, 2'd2, 8'(a), 48'd0);
    end
    cfg_access(1'b0, 2'd0, 8'd3, 48'd0);
  endtask

  // beats as the top sends them, one credit each
  task automatic send_frame();
    int beat;
    int pixel_seed;
    beat = 0;
    pixel_seed = 13;
    while (beat < BEATS) begin
      @(posedge clk);
      #1;
      if (credits > 0) begin
        pix_valid = 1'b1;
        pix_data = 10'($random(pixel_seed));
        credits--;
        beat++;
      end else begin
        pix_valid = 1'b0;
      end
    end
    @(posedge clk);
    #1;
    pix_valid = 1'b0;
  endtask

  initial begin
    #(WATCHDOG_NS);
    $display("FAIL %t: watchdog", $realtime);
    $display("FOUR STATE FAIL");
    $finish;
  end

  initial begin
    $timeformat(-9, 1, " ns", 1);
    if ($test$plusargs("dump")) begin
      $dumpfile("four_state_stripe.vcd");
      $dumpvars(0, four_state_stripe_tb);
    end

    // registers start unknown; the reset is held past its minimum
    repeat (3) @(posedge clk);
    rst_n = 1'b0;
    #(RESET_NS / 2);
    checking = 1'b1;
    #(RESET_NS / 2);
    rst_n = 1'b1;

    // set-up and one frame of K = 1
    repeat (10) @(posedge clk);
    load_configuration();
    @(posedge clk);
    #1;
    cfg_run = 1'b1;
    repeat (4) @(posedge clk);
    send_frame();
    for (int i = 0; i < RESULT_WAIT_CYCLES && results < WELLS; i++) begin
      @(posedge clk);
    end
    repeat (IDLE_CYCLES) @(posedge clk);

    $display("results: %0d of %0d, link beats: %0d", results, WELLS, links);
    if (results != WELLS) begin
      failures++;
      $display("FAIL: the frame gave %0d results", results);
    end
    if (failures == 0) begin
      $display("FOUR STATE PASS");
    end else begin
      $display("FOUR STATE FAIL: %0d unknown or failed samples", failures);
    end
    $finish;
  end

endmodule
