module tex_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [39:0]  pix_data,
  input  logic         pix_valid,
  output logic         pix_ready,
  output logic [63:0]  trc_data,
  output logic         trc_valid,
  input  logic         trc_ready,
  input  logic [127:0] fcb_in,
  output logic [127:0] fcb_out,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [15:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [2:0]   hburst,
  input  logic [3:0]   hprot,
  input  logic         hmastlock,
  input  logic         hready,
  input  logic [31:0]  hwdata,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,
  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  output logic         tdo_en,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int LINK_BITS = tex_pkg::LINK_BITS;

  // resets
  logic clk_rst_n;
  logic clk_ahb_rst_n;
  logic hclk_rst_n;
  logic hclk_core_rst_n;
  logic tck_rst_n;
  logic [3:0] stripe_rst_n;

  // AHB bridge
  logic        request;
  logic        access_write;
  logic [13:0] access_address;
  logic [31:0] access_wdata;
  logic        acknowledge;
  logic        link_up;
  logic [31:0] response_data;
  logic        response_error;

  // configuration bus, source side
  logic        bus_cfg_valid;
  logic [3:0]  bus_cfg_select;
  logic        bus_cfg_write;
  logic [1:0]  bus_cfg_memory;
  logic [7:0]  bus_cfg_addr;
  logic [47:0] bus_cfg_wdata;
  logic        run;
  logic [10:0] frame_rows;
  logic [3:0]  out_shift;
  logic        config_idle;

  // memory BIST
  logic        bist_request;
  logic        bist_start;
  logic        bist_active;
  logic        bist_busy;
  logic        bist_done;
  logic [17:0] bist_fail;
  logic [17:0] bist_report;
  logic        bist_enable;
  logic        bist_write;
  logic        bist_read;
  logic [7:0]  bist_addr;
  logic        bist_data;
  logic        bist_compare;
  logic        bist_clear;
  logic [3:0][3:0] stripe_bist_fail;
  logic [1:0]  fifo_bist_fail;

  // pixels and results
  logic [3:0]       stripe_pix_valid;
  logic [3:0][9:0]  stripe_pix_data;
  logic [3:0]       stripe_pix_credit;
  logic [3:0]       stripe_res_valid;
  logic [3:0][63:0] stripe_res_data;
  logic             res_hold;
  logic             merge_valid;
  logic [63:0]      merge_data;
  logic             entry_freed;

  // stripe ports after the per-stripe stage
  logic [3:0]       stage_cfg_valid;
  logic [3:0]       stage_cfg_select;
  logic [3:0]       stage_cfg_write;
  logic [3:0][1:0]  stage_cfg_memory;
  logic [3:0][7:0]  stage_cfg_addr;
  logic [3:0][47:0] stage_cfg_wdata;
  logic [3:0]       stage_cfg_run;
  logic [3:0][10:0] stage_cfg_frame_rows;
  logic [3:0][3:0]  stage_cfg_shift;
  logic [3:0]       stage_bist_enable;
  logic [3:0]       stage_bist_write;
  logic [3:0]       stage_bist_read;
  logic [3:0][7:0]  stage_bist_addr;
  logic [3:0]       stage_bist_data;
  logic [3:0]       stage_bist_compare;
  logic [3:0]       stage_bist_clear;
  logic [3:0]       stripe_cfg_done;
  logic [3:0][47:0] stripe_cfg_rdata;
  logic [3:0]       stripe_cfg_done_raw;
  logic [3:0][47:0] stripe_cfg_rdata_raw;
  logic [3:0][3:0]  stripe_bist_fail_raw;

  // eastbound and westbound link beats; index s is the boundary west of stripe s
  logic [4:0]                 east_valid;
  logic [4:0]                 east_beat;
  logic [4:0][LINK_BITS-1:0]  east_data;
  logic [4:0]                 west_valid;
  logic [4:0]                 west_beat;
  logic [4:0][LINK_BITS-1:0]  west_data;

  // scan chains through the stripes; the top's own flops are stitched by the flow
  logic [4:0][3:0] chain;

  tex_top_resets u_resets (
    .clk             (clk),
    .hclk            (hclk),
    .tck             (tck),
    .rst_n           (rst_n),
    .hresetn         (hresetn),
    .trst_n          (trst_n),
    .scan_mode       (scan_mode),
    .clk_rst_n       (clk_rst_n),
    .clk_ahb_rst_n   (clk_ahb_rst_n),
    .hclk_rst_n      (hclk_rst_n),
    .hclk_core_rst_n (hclk_core_rst_n),
    .tck_rst_n       (tck_rst_n)
  );

  // frame-capture pass-through: first stage in the north strip, second in the south strip
  logic [127:0] fcb_north;

  tex_top_pass_through u_pass_through_north (
    .clk   (clk),
    .d     (fcb_in),
    .q     (fcb_north)
  );

  tex_top_pass_through u_pass_through_south (
    .clk   (clk),
    .d     (fcb_north),
    .q     (fcb_out)
  );

  tex_top_ahb_bridge u_ahb_bridge (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .rst_n          (hclk_rst_n),
    .core_rst_n     (hclk_core_rst_n),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hready         (hready),
    .hwdata         (hwdata),
    .hrdata         (hrdata),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .request        (request),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .acknowledge    (acknowledge),
    .link_up        (link_up),
    .response_data  (response_data),
    .response_error (response_error)
  );

  tex_top_config_bus u_config_bus (
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .ahb_rst_n      (clk_ahb_rst_n),
    .request        (request),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .acknowledge    (acknowledge),
    .link_up        (link_up),
    .response_data  (response_data),
    .response_error (response_error),
    .cfg_valid      (bus_cfg_valid),
    .cfg_select     (bus_cfg_select),
    .cfg_write      (bus_cfg_write),
    .cfg_memory     (bus_cfg_memory),
    .cfg_addr       (bus_cfg_addr),
    .cfg_wdata      (bus_cfg_wdata),
    .cfg_done       (stripe_cfg_done),
    .cfg_rdata      (stripe_cfg_rdata),
    .run            (run),
    .frame_rows     (frame_rows),
    .out_shift      (out_shift),
    .config_idle    (config_idle),
    .bist_start     (bist_start),
    .bist_active    (bist_active),
    .bist_busy      (bist_busy),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail)
  );

  tex_top_mbist u_mbist (
    .clk          (clk),
    .rst_n        (clk_rst_n),
    .request      (bist_request),
    .config_idle  (config_idle),
    .fail         (bist_fail),
    .start        (bist_start),
    .active       (bist_active),
    .busy         (bist_busy),
    .done         (bist_done),
    .report       (bist_report),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_clear   (bist_clear)
  );

  assign bist_fail = {fifo_bist_fail, stripe_bist_fail[3], stripe_bist_fail[2], stripe_bist_fail[1], stripe_bist_fail[0]};

  tex_top_jtag_tap u_jtag_tap (
    .tck          (tck),
    .rst_n        (tck_rst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .tdo_en       (tdo_en),
    .bist_request (bist_request),
    .bist_busy    (bist_busy),
    .bist_done    (bist_done),
    .bist_report  (bist_report)
  );

  tex_top_pixel_distributor u_pixel_distributor (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .run_in        (run),
    .pix_data      (pix_data),
    .pix_valid     (pix_valid),
    .pix_ready     (pix_ready),
    .stripe_valid  (stripe_pix_valid),
    .stripe_data   (stripe_pix_data),
    .stripe_credit (stripe_pix_credit)
  );

  tex_top_trace_merge u_trace_merge (
    .clk         (clk),
    .rst_n       (clk_rst_n),
    .run_in      (run),
    .res_valid   (stripe_res_valid),
    .res_data    (stripe_res_data),
    .res_hold    (res_hold),
    .write_valid (merge_valid),
    .write_data  (merge_data),
    .entry_freed (entry_freed)
  );

  tex_top_trace_fifo u_trace_fifo (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .run_in          (run),
    .write_valid     (merge_valid),
    .write_data      (merge_data),
    .entry_freed     (entry_freed),
    .trc_data        (trc_data),
    .trc_valid       (trc_valid),
    .trc_ready       (trc_ready),
    .bist_enable_in  (bist_enable),
    .bist_write_in   (bist_write),
    .bist_read_in    (bist_read),
    .bist_addr_in    (bist_addr),
    .bist_data_in    (bist_data),
    .bist_compare_in (bist_compare),
    .bist_clear_in   (bist_clear),
    .bist_fail       (fifo_bist_fail),
    .scan_en         (scan_en)
  );

  // outer links of the end stripes
  assign east_valid[0] = 1'b0;
  assign east_beat[0] = 1'b0;
  assign east_data[0] = '0;
  assign west_valid[4] = 1'b0;
  assign west_beat[4] = 1'b0;
  assign west_data[4] = '0;

  assign chain[0] = scan_in[3:0];
  assign scan_out = {4'b0000, chain[4]};

  // Each partition's reset is synchronized again beside it, so its release crosses the row as a
  // single flop's reset and leaves a full cycle for the partition's own reset tree. The depth is
  // equal for all four, which keeps them in lockstep.
  for (genvar s = 0; s < 4; s++) begin : g_stripe_reset
    tex_reset_sync u_reset (
      .clk         (clk),
      .async_rst_n (clk_rst_n),
      .scan_mode   (scan_mode),
      .rst_n       (stripe_rst_n[s])
    );
  end

  for (genvar s = 0; s < 4; s++) begin : g_config_stage
    tex_top_config_stage u_config_stage (
      .clk               (clk),
      .rst_n             (clk_rst_n),
      .cfg_valid_in      (bus_cfg_valid),
      .cfg_select_in     (bus_cfg_select[s]),
      .cfg_write_in      (bus_cfg_write),
      .cfg_memory_in     (bus_cfg_memory),
      .cfg_addr_in       (bus_cfg_addr),
      .cfg_wdata_in      (bus_cfg_wdata),
      .cfg_run_in        (run),
      .cfg_frame_rows_in (frame_rows),
      .cfg_shift_in      (out_shift),
      .bist_enable_in    (bist_enable),
      .bist_write_in     (bist_write),
      .bist_read_in      (bist_read),
      .bist_addr_in      (bist_addr),
      .bist_data_in      (bist_data),
      .bist_compare_in   (bist_compare),
      .bist_clear_in     (bist_clear),
      .cfg_valid         (stage_cfg_valid[s]),
      .cfg_select        (stage_cfg_select[s]),
      .cfg_write         (stage_cfg_write[s]),
      .cfg_memory        (stage_cfg_memory[s]),
      .cfg_addr          (stage_cfg_addr[s]),
      .cfg_wdata         (stage_cfg_wdata[s]),
      .cfg_run           (stage_cfg_run[s]),
      .cfg_frame_rows    (stage_cfg_frame_rows[s]),
      .cfg_shift         (stage_cfg_shift[s]),
      .bist_enable       (stage_bist_enable[s]),
      .bist_write        (stage_bist_write[s]),
      .bist_read         (stage_bist_read[s]),
      .bist_addr         (stage_bist_addr[s]),
      .bist_data         (stage_bist_data[s]),
      .bist_compare      (stage_bist_compare[s]),
      .bist_clear        (stage_bist_clear[s]),
      .cfg_done_in       (stripe_cfg_done_raw[s]),
      .cfg_rdata_in      (stripe_cfg_rdata_raw[s]),
      .bist_fail_in      (stripe_bist_fail_raw[s]),
      .cfg_done          (stripe_cfg_done[s]),
      .cfg_rdata         (stripe_cfg_rdata[s]),
      .bist_fail         (stripe_bist_fail[s])
    );
  end

  // stripes, west to east
  tex_stripe u_stripe_0 (
    .clk             (clk),
    .rst_n           (stripe_rst_n[0]),
    .pix_data        (stripe_pix_data[0]),
    .pix_valid       (stripe_pix_valid[0]),
    .pix_credit      (stripe_pix_credit[0]),
    .res_data        (stripe_res_data[0]),
    .res_valid       (stripe_res_valid[0]),
    .res_hold        (res_hold),
    .lkw_in_valid    (east_valid[0]),
    .lkw_in_beat     (east_beat[0]),
    .lkw_in_data     (east_data[0]),
    .lkw_out_valid   (west_valid[0]),
    .lkw_out_beat    (west_beat[0]),
    .lkw_out_data    (west_data[0]),
    .lke_in_valid    (west_valid[1]),
    .lke_in_beat     (west_beat[1]),
    .lke_in_data     (west_data[1]),
    .lke_out_valid   (east_valid[1]),
    .lke_out_beat    (east_beat[1]),
    .lke_out_data    (east_data[1]),
    .cfg_valid       (stage_cfg_valid[0]),
    .cfg_select      (stage_cfg_select[0]),
    .cfg_write       (stage_cfg_write[0]),
    .cfg_memory      (stage_cfg_memory[0]),
    .cfg_addr        (stage_cfg_addr[0]),
    .cfg_wdata       (stage_cfg_wdata[0]),
    .cfg_done        (stripe_cfg_done_raw[0]),
    .cfg_rdata       (stripe_cfg_rdata_raw[0]),
    .cfg_run         (stage_cfg_run[0]),
    .cfg_frame_rows  (stage_cfg_frame_rows[0]),
    .cfg_shift       (stage_cfg_shift[0]),
    .bist_enable     (stage_bist_enable[0]),
    .bist_write      (stage_bist_write[0]),
    .bist_read       (stage_bist_read[0]),
    .bist_addr       (stage_bist_addr[0]),
    .bist_data       (stage_bist_data[0]),
    .bist_compare    (stage_bist_compare[0]),
    .bist_clear      (stage_bist_clear[0]),
    .bist_fail       (stripe_bist_fail_raw[0]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (chain[0]),
    .scan_out        (chain[1]),
    .strap_west_edge (1'b1),
    .strap_east_edge (1'b0)
  );

  tex_stripe u_stripe_1 (
    .clk             (clk),
    .rst_n           (stripe_rst_n[1]),
    .pix_data        (stripe_pix_data[1]),
    .pix_valid       (stripe_pix_valid[1]),
    .pix_credit      (stripe_pix_credit[1]),
    .res_data        (stripe_res_data[1]),
    .res_valid       (stripe_res_valid[1]),
    .res_hold        (res_hold),
    .lkw_in_valid    (east_valid[1]),
    .lkw_in_beat     (east_beat[1]),
    .lkw_in_data     (east_data[1]),
    .lkw_out_valid   (west_valid[1]),
    .lkw_out_beat    (west_beat[1]),
    .lkw_out_data    (west_data[1]),
    .lke_in_valid    (west_valid[2]),
    .lke_in_beat     (west_beat[2]),
    .lke_in_data     (west_data[2]),
    .lke_out_valid   (east_valid[2]),
    .lke_out_beat    (east_beat[2]),
    .lke_out_data    (east_data[2]),
    .cfg_valid       (stage_cfg_valid[1]),
    .cfg_select      (stage_cfg_select[1]),
    .cfg_write       (stage_cfg_write[1]),
    .cfg_memory      (stage_cfg_memory[1]),
    .cfg_addr        (stage_cfg_addr[1]),
    .cfg_wdata       (stage_cfg_wdata[1]),
    .cfg_done        (stripe_cfg_done_raw[1]),
    .cfg_rdata       (stripe_cfg_rdata_raw[1]),
    .cfg_run         (stage_cfg_run[1]),
    .cfg_frame_rows  (stage_cfg_frame_rows[1]),
    .cfg_shift       (stage_cfg_shift[1]),
    .bist_enable     (stage_bist_enable[1]),
    .bist_write      (stage_bist_write[1]),
    .bist_read       (stage_bist_read[1]),
    .bist_addr       (stage_bist_addr[1]),
    .bist_data       (stage_bist_data[1]),
    .bist_compare    (stage_bist_compare[1]),
    .bist_clear      (stage_bist_clear[1]),
    .bist_fail       (stripe_bist_fail_raw[1]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (chain[1]),
    .scan_out        (chain[2]),
    .strap_west_edge (1'b0),
    .strap_east_edge (1'b0)
  );

  tex_stripe u_stripe_2 (
    .clk             (clk),
    .rst_n           (stripe_rst_n[2]),
    .pix_data        (stripe_pix_data[2]),
    .pix_valid       (stripe_pix_valid[2]),
    .pix_credit      (stripe_pix_credit[2]),
    .res_data        (stripe_res_data[2]),
    .res_valid       (stripe_res_valid[2]),
    .res_hold        (res_hold),
    .lkw_in_valid    (east_valid[2]),
    .lkw_in_beat     (east_beat[2]),
    .lkw_in_data     (east_data[2]),
    .lkw_out_valid   (west_valid[2]),
    .lkw_out_beat    (west_beat[2]),
    .lkw_out_data    (west_data[2]),
    .lke_in_valid    (west_valid[3]),
    .lke_in_beat     (west_beat[3]),
    .lke_in_data     (west_data[3]),
    .lke_out_valid   (east_valid[3]),
    .lke_out_beat    (east_beat[3]),
    .lke_out_data    (east_data[3]),
    .cfg_valid       (stage_cfg_valid[2]),
    .cfg_select      (stage_cfg_select[2]),
    .cfg_write       (stage_cfg_write[2]),
    .cfg_memory      (stage_cfg_memory[2]),
    .cfg_addr        (stage_cfg_addr[2]),
    .cfg_wdata       (stage_cfg_wdata[2]),
    .cfg_done        (stripe_cfg_done_raw[2]),
    .cfg_rdata       (stripe_cfg_rdata_raw[2]),
    .cfg_run         (stage_cfg_run[2]),
    .cfg_frame_rows  (stage_cfg_frame_rows[2]),
    .cfg_shift       (stage_cfg_shift[2]),
    .bist_enable     (stage_bist_enable[2]),
    .bist_write      (stage_bist_write[2]),
    .bist_read       (stage_bist_read[2]),
    .bist_addr       (stage_bist_addr[2]),
    .bist_data       (stage_bist_data[2]),
    .bist_compare    (stage_bist_compare[2]),
    .bist_clear      (stage_bist_clear[2]),
    .bist_fail       (stripe_bist_fail_raw[2]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (chain[2]),
    .scan_out        (chain[3]),
    .strap_west_edge (1'b0),
    .strap_east_edge (1'b0)
  );

  tex_stripe u_stripe_3 (
    .clk             (clk),
    .rst_n           (stripe_rst_n[3]),
    .pix_data        (stripe_pix_data[3]),
    .pix_valid       (stripe_pix_valid[3]),
    .pix_credit      (stripe_pix_credit[3]),
    .res_data        (stripe_res_data[3]),
    .res_valid       (stripe_res_valid[3]),
    .res_hold        (res_hold),
    .lkw_in_valid    (east_valid[3]),
    .lkw_in_beat     (east_beat[3]),
    .lkw_in_data     (east_data[3]),
    .lkw_out_valid   (west_valid[3]),
    .lkw_out_beat    (west_beat[3]),
    .lkw_out_data    (west_data[3]),
    .lke_in_valid    (west_valid[4]),
    .lke_in_beat     (west_beat[4]),
    .lke_in_data     (west_data[4]),
    .lke_out_valid   (east_valid[4]),
    .lke_out_beat    (east_beat[4]),
    .lke_out_data    (east_data[4]),
    .cfg_valid       (stage_cfg_valid[3]),
    .cfg_select      (stage_cfg_select[3]),
    .cfg_write       (stage_cfg_write[3]),
    .cfg_memory      (stage_cfg_memory[3]),
    .cfg_addr        (stage_cfg_addr[3]),
    .cfg_wdata       (stage_cfg_wdata[3]),
    .cfg_done        (stripe_cfg_done_raw[3]),
    .cfg_rdata       (stripe_cfg_rdata_raw[3]),
    .cfg_run         (stage_cfg_run[3]),
    .cfg_frame_rows  (stage_cfg_frame_rows[3]),
    .cfg_shift       (stage_cfg_shift[3]),
    .bist_enable     (stage_bist_enable[3]),
    .bist_write      (stage_bist_write[3]),
    .bist_read       (stage_bist_read[3]),
    .bist_addr       (stage_bist_addr[3]),
    .bist_data       (stage_bist_data[3]),
    .bist_compare    (stage_bist_compare[3]),
    .bist_clear      (stage_bist_clear[3]),
    .bist_fail       (stripe_bist_fail_raw[3]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (chain[3]),
    .scan_out        (chain[4]),
    .strap_west_edge (1'b0),
    .strap_east_edge (1'b1)
  );

endmodule
