module tex_stripe
  import tex_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [PIXEL_BITS-1:0]       pix_data,
  input  logic                        pix_valid,
  output logic                        pix_credit,
  output logic [4*AMPLITUDE_BITS-1:0] res_data,
  output logic                        res_valid,
  input  logic                        res_hold,
  input  logic                        lkw_in_valid,
  input  logic                        lkw_in_beat,
  input  logic [LINK_BITS-1:0]        lkw_in_data,
  output logic                        lkw_out_valid,
  output logic                        lkw_out_beat,
  output logic [LINK_BITS-1:0]        lkw_out_data,
  input  logic                        lke_in_valid,
  input  logic                        lke_in_beat,
  input  logic [LINK_BITS-1:0]        lke_in_data,
  output logic                        lke_out_valid,
  output logic                        lke_out_beat,
  output logic [LINK_BITS-1:0]        lke_out_data,
  input  logic                        cfg_valid,
  input  logic                        cfg_select,
  input  logic                        cfg_write,
  input  logic [1:0]                  cfg_memory,
  input  logic [7:0]                  cfg_addr,
  input  logic [4*COEF_BITS-1:0]      cfg_wdata,
  output logic                        cfg_done,
  output logic [4*COEF_BITS-1:0]      cfg_rdata,
  input  logic                        cfg_run,
  input  logic [ROWS_BITS-1:0]        cfg_frame_rows,
  input  logic [SHIFT_BITS-1:0]       cfg_shift,
  input  logic                        bist_enable,
  input  logic                        bist_write,
  input  logic                        bist_read,
  input  logic [7:0]                  bist_addr,
  input  logic                        bist_data,
  input  logic                        bist_compare,
  input  logic                        bist_clear,
  output logic [3:0]                  bist_fail,
  input  logic                        scan_en,
  input  logic                        scan_mode,
  input  logic [3:0]                  scan_in,
  output logic [3:0]                  scan_out,
  input  logic                        strap_west_edge,
  input  logic                        strap_east_edge
);

  // the scan chains are stitched by the flow
  assign scan_out = '0;

  logic                       datapath_rst_n;
  logic [ROWS_BITS-1:0]       frame_rows;
  logic [SHIFT_BITS-1:0]      shift;
  logic                       config_stall;
  logic [2:0]                 config_access;
  logic                       config_write;
  logic [7:0]                 config_address;
  logic [4*COEF_BITS-1:0]     config_write_data;
  logic                       function_enable;

  logic                       memory_bist_enable;
  logic                       memory_bist_write;
  logic                       memory_bist_read;
  logic [7:0]                 memory_bist_addr;
  logic                       memory_bist_data;

  logic                       row_read_enable;
  logic [7:0]                 row_read_address;
  logic [31:0]                row_read_data;
  logic                       row_write_enable;
  logic [7:0]                 row_write_address;
  logic [31:0]                row_write_data;

  logic                       coef_read;
  logic [7:0]                 coef_address;
  logic [4*COEF_BITS-1:0]     coef0_read_data;
  logic [4*COEF_BITS-1:0]     coef1_read_data;
  logic [4*COEF_BITS-1:0]     coef0_config_data;
  logic [4*COEF_BITS-1:0]     coef1_config_data;
  logic                       map_read;
  logic [7:0]                 map_address;
  logic [15:0]                map_read_data;
  logic [15:0]                map_config_data;

  logic [3:0]                 ring_written;
  logic [3:0]                 ring_released;
  logic                       frame_start;
  logic [4*PIXEL_BITS-1:0]    column_current;
  logic [4*PIXEL_BITS-1:0]    column_next;

  logic                       hold;
  logic                       result_space;
  logic                       result_reserve;
  logic                       west_ready;
  logic                       west_used;
  logic [1:0]                 east_ready;

  logic                       step_valid;
  logic [2:0]                 step_offset;
  logic                       step_new_pair;
  logic [2:0]                 step_slot_current;
  logic [2:0]                 step_slot_next;
  logic [LANES-1:0]           step_lanes;
  logic                       step_pair;
  logic                       step_close;
  logic                       step_close_mid;
  logic [4:0]                 step_destination;
  logic                       step_toggle;

  logic                       sum_valid;
  logic [PARTIAL_BITS-3:0]    sum_unit [4];
  logic                       sum_pair;
  logic                       sum_close;
  logic                       sum_close_mid;
  logic [4:0]                 sum_destination;
  logic                       sum_toggle;

  logic                       beat_index;
  logic [2*SUM_BITS-1:0]      beat_data;
  logic [4:0]                 beat_destination;
  logic                       beat_toggle;

  logic                       readout_valid;
  logic                       readout_index;
  logic [2*SUM_BITS-1:0]      readout_data;

  tex_stripe_config u_config (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .cfg_valid         (cfg_valid),
    .cfg_select        (cfg_select),
    .cfg_write         (cfg_write),
    .cfg_memory        (cfg_memory),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_done          (cfg_done),
    .cfg_rdata         (cfg_rdata),
    .cfg_run           (cfg_run),
    .cfg_frame_rows    (cfg_frame_rows),
    .cfg_shift         (cfg_shift),
    .function_enable   (function_enable),
    .coef0_config_data (coef0_config_data),
    .coef1_config_data (coef1_config_data),
    .map_config_data   (map_config_data),
    .datapath_rst_n    (datapath_rst_n),
    .frame_rows        (frame_rows),
    .shift             (shift),
    .config_stall      (config_stall),
    .config_access     (config_access),
    .config_write      (config_write),
    .config_address    (config_address),
    .config_write_data (config_write_data)
  );

  tex_stripe_bist u_bist (
    .clk                (clk),
    .rst_n              (rst_n),
    .bist_enable        (bist_enable),
    .bist_write         (bist_write),
    .bist_read          (bist_read),
    .bist_addr          (bist_addr),
    .bist_data          (bist_data),
    .bist_compare       (bist_compare),
    .bist_clear         (bist_clear),
    .bist_fail          (bist_fail),
    .memory_bist_enable (memory_bist_enable),
    .memory_bist_write  (memory_bist_write),
    .memory_bist_read   (memory_bist_read),
    .memory_bist_addr   (memory_bist_addr),
    .memory_bist_data   (memory_bist_data),
    .function_enable    (function_enable),
    .row_read_data      (row_read_data),
    .coef0_read_data    (coef0_read_data),
    .coef1_read_data    (coef1_read_data),
    .map_read_data      (map_read_data)
  );

  // memories
  tex_sram_2p_256x32 u_row_buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .read_enable   (row_read_enable),
    .read_address  (row_read_address),
    .read_data     (row_read_data),
    .write_enable  (row_write_enable),
    .write_address (row_write_address),
    .write_data    (row_write_data),
    .bist_enable   (memory_bist_enable),
    .bist_write    (memory_bist_write),
    .bist_read     (memory_bist_read),
    .bist_addr     (memory_bist_addr),
    .bist_data     (memory_bist_data),
    .test_enable   (scan_en)
  );

  tex_sram_1p_256x48 u_coef0 (
    .clk              (clk),
    .rst_n            (rst_n),
    .read_enable      (coef_read | (config_access[0] & ~config_write)),
    .write_enable     (config_access[0] & config_write),
    .config_access    (config_access[0]),
    .address          (config_access[0] ? config_address : coef_address),
    .write_data       (config_write_data),
    .read_data        (coef0_read_data),
    .config_read_data (coef0_config_data),
    .bist_enable      (memory_bist_enable),
    .bist_write       (memory_bist_write),
    .bist_read        (memory_bist_read),
    .bist_addr        (memory_bist_addr),
    .bist_data        (memory_bist_data),
    .test_enable      (scan_en)
  );

  tex_sram_1p_256x48 u_coef1 (
    .clk              (clk),
    .rst_n            (rst_n),
    .read_enable      (coef_read | (config_access[1] & ~config_write)),
    .write_enable     (config_access[1] & config_write),
    .config_access    (config_access[1]),
    .address          (config_access[1] ? config_address : coef_address),
    .write_data       (config_write_data),
    .read_data        (coef1_read_data),
    .config_read_data (coef1_config_data),
    .bist_enable      (memory_bist_enable),
    .bist_write       (memory_bist_write),
    .bist_read        (memory_bist_read),
    .bist_addr        (memory_bist_addr),
    .bist_data        (memory_bist_data),
    .test_enable      (scan_en)
  );

  tex_sram_1p_256x16 u_map (
    .clk              (clk),
    .rst_n            (rst_n),
    .read_enable      (map_read | (config_access[2] & ~config_write)),
    .write_enable     (config_access[2] & config_write),
    .config_access    (config_access[2]),
    .address          (config_access[2] ? config_address : map_address),
    .write_data       (config_write_data[15:0]),
    .read_data        (map_read_data),
    .config_read_data (map_config_data),
    .bist_enable      (memory_bist_enable),
    .bist_write       (memory_bist_write),
    .bist_read        (memory_bist_read),
    .bist_addr        (memory_bist_addr),
    .bist_data        (memory_bist_data),
    .test_enable      (scan_en)
  );

  tex_stripe_intake u_intake (
    .clk               (clk),
    .rst_n             (datapath_rst_n),
    .scan_en           (scan_en),
    .pix_data          (pix_data),
    .pix_valid         (pix_valid),
    .pix_credit        (pix_credit),
    .frame_rows        (frame_rows),
    .function_enable   (function_enable),
    .ring_released     (ring_released),
    .ring_written      (ring_written),
    .frame_start       (frame_start),
    .slot_current      (step_slot_current),
    .slot_next         (step_slot_next),
    .column_current    (column_current),
    .column_next       (column_next),
    .row_read_enable   (row_read_enable),
    .row_read_address  (row_read_address),
    .row_read_data     (row_read_data),
    .row_write_enable  (row_write_enable),
    .row_write_address (row_write_address),
    .row_write_data    (row_write_data)
  );

  tex_stripe_lane_control u_lane_control (
    .clk               (clk),
    .rst_n             (datapath_rst_n),
    .frame_rows        (frame_rows),
    .config_stall      (config_stall),
    .function_enable   (function_enable),
    .hold              (hold),
    .result_space      (result_space),
    .west_ready        (west_ready),
    .west_used         (west_used),
    .east_ready        (east_ready),
    .ring_written      (ring_written),
    .ring_released     (ring_released),
    .frame_start       (frame_start),
    .map_read_data     (map_read_data),
    .map_read          (map_read),
    .map_address       (map_address),
    .coef_read         (coef_read),
    .coef_address      (coef_address),
    .result_reserve    (result_reserve),
    .step_valid        (step_valid),
    .step_offset       (step_offset),
    .step_new_pair     (step_new_pair),
    .step_slot_current (step_slot_current),
    .step_slot_next    (step_slot_next),
    .step_lanes        (step_lanes),
    .step_pair         (step_pair),
    .step_close        (step_close),
    .step_close_mid    (step_close_mid),
    .step_destination  (step_destination),
    .step_toggle       (step_toggle)
  );

  tex_stripe_lanes u_lanes (
    .clk              (clk),
    .rst_n            (datapath_rst_n),
    .scan_en          (scan_en),
    .step_valid       (step_valid),
    .step_offset      (step_offset),
    .step_new_pair    (step_new_pair),
    .step_lanes       (step_lanes),
    .step_pair        (step_pair),
    .step_close       (step_close),
    .step_close_mid   (step_close_mid),
    .step_destination (step_destination),
    .step_toggle      (step_toggle),
    .column_current   (column_current),
    .column_next      (column_next),
    .coef0_data       (coef0_read_data),
    .coef1_data       (coef1_read_data),
    .sum_valid        (sum_valid),
    .sum_unit         (sum_unit),
    .sum_pair         (sum_pair),
    .sum_close        (sum_close),
    .sum_close_mid    (sum_close_mid),
    .sum_destination  (sum_destination),
    .sum_toggle       (sum_toggle)
  );

  tex_stripe_well_accumulator u_well_accumulator (
    .clk              (clk),
    .rst_n            (datapath_rst_n),
    .scan_en          (scan_en),
    .sum_valid        (sum_valid),
    .sum_unit         (sum_unit),
    .sum_pair         (sum_pair),
    .sum_close        (sum_close),
    .sum_close_mid    (sum_close_mid),
    .sum_destination  (sum_destination),
    .sum_toggle       (sum_toggle),
    .beat_index       (beat_index),
    .beat_data        (beat_data),
    .beat_destination (beat_destination),
    .beat_toggle      (beat_toggle)
  );

  tex_stripe_edge_bank u_edge_bank (
    .clk              (clk),
    .rst_n            (datapath_rst_n),
    .scan_en          (scan_en),
    .beat_index       (beat_index),
    .beat_data        (beat_data),
    .beat_destination (beat_destination),
    .beat_toggle      (beat_toggle),
    .lkw_in_valid     (lkw_in_valid),
    .lkw_in_beat      (lkw_in_beat),
    .lkw_in_data      (lkw_in_data),
    .lkw_out_valid    (lkw_out_valid),
    .lkw_out_beat     (lkw_out_beat),
    .lkw_out_data     (lkw_out_data),
    .lke_in_valid     (lke_in_valid),
    .lke_in_beat      (lke_in_beat),
    .lke_in_data      (lke_in_data),
    .lke_out_valid    (lke_out_valid),
    .lke_out_beat     (lke_out_beat),
    .lke_out_data     (lke_out_data),
    .strap_west_edge  (strap_west_edge),
    .strap_east_edge  (strap_east_edge),
    .readout_valid    (readout_valid),
    .readout_index    (readout_index),
    .readout_data     (readout_data),
    .west_ready       (west_ready),
    .west_used        (west_used),
    .east_ready       (east_ready)
  );

  tex_stripe_result u_result (
    .clk              (clk),
    .rst_n            (datapath_rst_n),
    .scan_en          (scan_en),
    .shift            (shift),
    .beat_index       (beat_index),
    .beat_data        (beat_data),
    .beat_destination (beat_destination),
    .readout_valid    (readout_valid),
    .readout_index    (readout_index),
    .readout_data     (readout_data),
    .result_reserve   (result_reserve),
    .result_space     (result_space),
    .res_hold         (res_hold),
    .hold             (hold),
    .res_valid        (res_valid),
    .res_data         (res_data)
  );

endmodule
