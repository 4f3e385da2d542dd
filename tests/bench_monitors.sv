`timescale 1ns/1ps

// counts shared by every bound instance
package bench_monitor_counts;
  int      field_changes = 0;
  string   field_first = "";
  int      pin_changes = 0;
  string   pin_first = "";
  int      requests_cut = 0;
  int      writes_cut = 0;
  int      writes_at_pins = 0;
  realtime write_end_time = -1.0;
endpackage

// The clk side takes the request fields at the clk edge at which start is high. They must then be those
// present when the request rose, which the hclk side loads in the same cycle or earlier.
module bench_request_monitor (
  input logic        clk,
  input logic        rst_n,
  input logic        ahb_rst_n,
  input logic        request,
  input logic        start,
  input logic        access_write,
  input logic [13:0] access_address,
  input logic [31:0] access_wdata
);

  import bench_monitor_counts::*;

  logic [46:0] fields_at_rise;
  realtime     rise_time = -1.0;

  always @(posedge request) begin
    rise_time = $realtime;
    fields_at_rise = {access_write, access_address, access_wdata};
  end

  // fields loaded at the edge at which the request rises may follow it
  always @(access_write or access_address or access_wdata) begin
    if (request === 1'b1 && $realtime == rise_time) begin
      fields_at_rise = {access_write, access_address, access_wdata};
    end
  end

  always @(posedge clk) begin
    if (start === 1'b1) begin

      // the clk side's copy of hresetn falls with hresetn
      if (ahb_rst_n === 1'b0) begin
        requests_cut = requests_cut + 1;
      end
      if ({access_write, access_address, access_wdata} !== fields_at_rise) begin
        field_changes = field_changes + 1;
        if (field_changes == 1) begin
          field_first = $sformatf("at %0t took write %b address %h data %h, the request rose with write %b address %h data %h",
                                  $realtime, access_write, access_address, access_wdata, fields_at_rise[46],
                                  fields_at_rise[45:32], fields_at_rise[31:0]);
        end
      end
    end
  end

  // A write ending in the same time step counts too, since the order of events within it is not fixed.
  always @(negedge rst_n) begin
    if (writes_at_pins > 0 || write_end_time == $realtime) begin
      writes_cut = writes_cut + 1;
    end
  end

  function automatic bit test_listed(string name);
    string tests;
    int first;
    if (!$value$plusargs("test=%s", tests)) begin
      return 1'b0;
    end
    first = 0;
    for (int i = 0; i <= tests.len(); i++) begin
      if (i == tests.len() || tests[i] == ",") begin
        if (tests.substr(first, i - 1) == name) begin
          return 1'b1;
        end
        first = i + 1;
      end
    end
    return 1'b0;
  endfunction

  // These lines follow the bench's own verdict, which it prints before it finishes. Each kind of
  // violation is reported once, and a run that includes reset_hold fails unless its sweeps reached both
  // situations that they aim at.
  final begin
    $display("monitors: %0d requests taken while hresetn was low, %0d falls of rst_n with a write at the macro pins",
             requests_cut, writes_cut);
    if (field_changes > 0) begin
      $display("BENCH FAIL monitors: the configuration bus took request fields other than those at the rise of the request %0d times, first %s",
               field_changes, field_first);
    end
    if (pin_changes > 0) begin
      $display("BENCH FAIL monitors: a pending write's enable, address or data changed between clock edges %0d times, first %s",
               pin_changes, pin_first);
    end
    if (test_listed("reset_hold")) begin
      if (requests_cut == 0) begin
        $display("BENCH FAIL monitors: reset_hold ran, but no request was taken while hresetn was low");
      end
      if (writes_cut == 0) begin
        $display("BENCH FAIL monitors: reset_hold ran, but rst_n never fell while a write was at the macro pins");
      end
    end
  end

endmodule

// While a write is pending, the macro's write enable, address and write data may change only at a rising
// edge of its clock. Reads leave the write enable low and are not watched.
module bench_macro_monitor #(
  parameter int WIDTH = 48
) (
  input logic             clock,
  input logic             write_enable,
  input logic [7:0]       address,
  input logic [WIDTH-1:0] write_data
);

  import bench_monitor_counts::*;

  logic             write_held = 1'b0;
  logic [7:0]       address_held;
  logic [WIDTH-1:0] data_held;
  realtime          clock_rise_time = -1.0;

  always @(posedge clock) begin
    clock_rise_time = $realtime;
  end

  always @(write_enable or address or write_data) begin
    if (write_held === 1'b1 && $realtime != clock_rise_time
        && {write_enable, address, write_data} !== {1'b1, address_held, data_held}) begin
      pin_changes = pin_changes + 1;
      if (pin_changes == 1) begin
        pin_first = $sformatf("at %0t in %m: write enable %b address %h data %h, writing %h to %h", $realtime,
                              write_enable, address, write_data, data_held, address_held);
      end
    end
    if (write_held === 1'b1 && write_enable !== 1'b1) begin
      writes_at_pins = writes_at_pins - 1;
      write_end_time = $realtime;
    end else if (write_held !== 1'b1 && write_enable === 1'b1) begin
      writes_at_pins = writes_at_pins + 1;
    end
    write_held = write_enable;
    address_held = address;
    data_held = write_data;
  end

endmodule

bind tex_top_config_bus bench_request_monitor u_bench_request_monitor (
  .clk            (clk),
  .rst_n          (rst_n),
  .ahb_rst_n      (ahb_rst_n),
  .request        (request),
  .start          (start),
  .access_write   (access_write),
  .access_address (access_address),
  .access_wdata   (access_wdata)
);

bind RM_IHPSG13_1P_256x48_c2_bm_bist bench_macro_monitor #(
  .WIDTH (48)
) u_bench_macro_monitor (
  .clock        (A_CLK),
  .write_enable (A_WEN),
  .address      (A_ADDR),
  .write_data   (A_DIN)
);

bind RM_IHPSG13_1P_256x16_c2_bm_bist bench_macro_monitor #(
  .WIDTH (16)
) u_bench_macro_monitor (
  .clock        (A_CLK),
  .write_enable (A_WEN),
  .address      (A_ADDR),
  .write_data   (A_DIN)
);
