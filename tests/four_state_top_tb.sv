`timescale 1ns/1ps

module four_state_top_tb;

  localparam real CLK_HALF_NS = 3.7035;
  localparam real HCLK_HALF_NS = 10.0;
  localparam real TCK_HALF_NS = 25.0;
  localparam real RESET_NS = 200.0;
  localparam int BEATS = 512;
  localparam int TRACE_WAIT_CYCLES = 8000;
  localparam int IDLE_CYCLES = 300;
  localparam real WATCHDOG_NS = 100000.0;

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL = 16'h0004;
  localparam logic [15:0] ADDRESS_FRAME_ROWS = 16'h0008;
  localparam logic [15:0] ADDRESS_OUT_SHIFT = 16'h000C;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0010;
  localparam logic [15:0] ADDRESS_COEF_HIGH = 16'h0018;
  localparam logic [15:0] ADDRESS_COEF = 16'h1000;
  localparam logic [15:0] ADDRESS_MAP = 16'h2000;

  logic          clk = 1'b0;
  logic          rst_n = 1'b1;
  logic [39:0]   pix_data = '0;
  logic          pix_valid = 1'b0;
  logic          pix_ready;
  logic [63:0]   trc_data;
  logic          trc_valid;
  logic          trc_ready = 1'b1;
  logic [127:0]  fcb_in = '0;
  logic [127:0]  fcb_out;
  logic          hclk = 1'b0;
  logic          hresetn = 1'b1;
  logic          hsel = 1'b0;
  logic [15:0]   haddr = '0;
  logic [1:0]    htrans = '0;
  logic          hwrite = 1'b0;
  logic [2:0]    hsize = 3'b010;
  logic [2:0]    hburst = '0;
  logic [3:0]    hprot = 4'b0011;
  logic          hmastlock = 1'b0;
  logic          hready = 1'b1;
  logic [31:0]   hwdata = '0;
  logic [31:0]   hrdata;
  logic          hreadyout;
  logic          hresp;
  logic          tck = 1'b0;
  logic          trst_n = 1'b1;
  logic          tms = 1'b1;
  logic          tdi = 1'b0;
  logic          tdo;
  logic          tdo_en;
  logic          scan_en = 1'b0;
  logic          scan_mode = 1'b0;
  logic [7:0]    scan_in = '0;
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

  always #(CLK_HALF_NS) clk = ~clk;
  always #(HCLK_HALF_NS) hclk = ~hclk;
  always #(TCK_HALF_NS) tck = ~tck;

  // checks
  logic checking = 1'b0;
  int   failures = 0;
  int   traces = 0;
  int   trace_stall_seed = 7;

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
      expect_known("pix_ready", pix_ready, 1);
      expect_known("trc_valid", trc_valid, 1);
      expect_known("scan_out", scan_out, 8);
      if (trc_valid === 1'b1) begin
        expect_known("trc_data", trc_data, 64);
      end
    end
    if (trc_valid === 1'b1 && trc_ready === 1'b1) begin
      traces++;
    end
  end

  always @(posedge hclk) begin
    if (checking) begin
      expect_known("hreadyout", hreadyout, 1);
      expect_known("hresp", hresp, 1);
    end
  end

  always @(posedge tck) begin
    if (checking) begin
      expect_known("tdo", tdo, 1);
      expect_known("tdo_en", tdo_en, 1);
    end
  end

  // a trace stall in about one cycle of eight
  always @(posedge clk) begin
    #1;
    trc_ready <= ($random(trace_stall_seed) & 7) != 0;
  end

  // AHB-Lite master, one transfer at a time
  task automatic ahb_access(input logic write, input logic [15:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    @(posedge hclk);
    #1;
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr = address;
    @(posedge hclk);
    #1;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = wdata;
    @(posedge hclk);
    while (hreadyout !== 1'b1) begin
      @(posedge hclk);
    end
    rdata = hrdata;
    error = hresp;
    if (!write && error === 1'b0) begin
      expect_known("hrdata", rdata, 32);
    end
  endtask

  task automatic ahb_write(input logic [15:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic        error;
    ahb_access(1'b1, address, wdata, rdata, error);
    if (error !== 1'b0) begin
      failures++;
      $display("FAIL %0t ns: write of %h to %h answered %b", $realtime, wdata, address, error);
    end
  endtask

  task automatic ahb_read(input logic [15:0] address);
    logic [31:0] rdata;
    logic        error;
    ahb_access(1'b0, address, '0, rdata, error);
    $display("read %h: %h, hresp %b", address, rdata, error);
  endtask

  // JTAG: IDCODE, then BYPASS
  task automatic tap_step(input logic tms_value, input logic tdi_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
  endtask

  task automatic tap_traffic();
    logic [31:0] idcode;
    repeat (5) tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    for (int i = 0; i < 32; i++) begin
      tap_step(i == 31, 1'b0);
      idcode = {tdo, idcode[31:1]};
    end
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, 1'b1);
    end
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    for (int i = 0; i < 8; i++) begin
      tap_step(i == 7, 1'b1);
    end
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    $display("IDCODE shifted out: %h", idcode);
  endtask

  // coefficients of block 0 and region maps of tile row 0, so that traces carry defined data
  task automatic load_configuration();
    ahb_write(ADDRESS_FRAME_ROWS, 32'd0);
    ahb_write(ADDRESS_OUT_SHIFT, 32'd8);
    ahb_write(ADDRESS_COEF_HIGH, 32'h0000_0123);
    for (int m = 0; m < 2; m++) begin
      for (int a = 0; a < 8; a++) begin
        ahb_write(ADDRESS_COEF + 16'(m * 'h400 + a * 4), 32'h0012_3045 + 32'(a));
      end
    end
    for (int s = 0; s < 4; s++) begin
      for (int a = 0; a < 4; a++) begin
        ahb_write(ADDRESS_MAP + 16'(s * 'h400 + a * 4), 32'd0);
      end
    end
  endtask

  task automatic send_frame();
    int beat;
    int pixel_seed;
    beat = 0;
    pixel_seed = 11;
    @(posedge clk);
    #1;
    pix_valid = 1'b1;
    pix_data = {$random(pixel_seed), $random(pixel_seed)};
    while (beat < BEATS) begin
      @(posedge clk);
      if (pix_ready === 1'b1) begin
        beat++;
        #1;
        pix_data = {$random(pixel_seed), $random(pixel_seed)};
        pix_valid = beat < BEATS;
      end
    end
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
      $dumpfile("four_state_top.vcd");
      $dumpvars(0, four_state_top_tb);
    end

    // registers start unknown; every reset is asserted together and held past its minimum
    repeat (3) @(posedge clk);
    rst_n = 1'b0;
    hresetn = 1'b0;
    trst_n = 1'b0;
    #(RESET_NS / 2);
    checking = 1'b1;
    #(RESET_NS / 2);
    rst_n = 1'b1;
    hresetn = 1'b1;
    trst_n = 1'b1;

    // an access right after reset, then the set-up and one frame of K = 1
    ahb_read(ADDRESS_ID);
    repeat (50) @(posedge hclk);
    fork
      tap_traffic();
      begin
        ahb_read(ADDRESS_ID);
        load_configuration();
        ahb_write(ADDRESS_CONTROL, 32'd1);
        ahb_read(ADDRESS_STATUS);
      end
    join
    send_frame();
    for (int i = 0; i < TRACE_WAIT_CYCLES && traces < BEATS; i++) begin
      @(posedge clk);
    end
    repeat (IDLE_CYCLES) @(posedge clk);

    $display("traces: %0d of %0d", traces, BEATS);
    if (traces != BEATS) begin
      failures++;
      $display("FAIL: the frame gave %0d traces", traces);
    end
    if (failures == 0) begin
      $display("FOUR STATE PASS");
    end else begin
      $display("FOUR STATE FAIL: %0d unknown or failed samples", failures);
    end
    $finish;
  end

endmodule
