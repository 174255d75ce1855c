// ----------------------------------------------------------------------
// arawana_pir.sv    Terrain image renderer, top level
// ----------------------------------------------------------------------

module arawana_pir #(
  // Shading lanes, 2 to 4, set from the first synthesis
  parameter int LANES = 2
) (
  // Clocks and resets
  input  logic        clk,
  input  logic        cfg_clk,
  input  logic        rst_n,
  input  logic        cfg_rst_n,

  // Elevation post chain, west side
  input  logic [31:0] dem_in_tdata,
  input  logic        dem_in_tvalid,
  input  logic        dem_in_tlast,
  output logic        dem_in_tready,

  // Elevation post chain, east side
  output logic [31:0] dem_out_tdata,
  output logic        dem_out_tvalid,
  output logic        dem_out_tlast,
  input  logic        dem_out_tready,

  // Readout chain, west side
  input  logic [15:0] ro_in_tdata,
  input  logic        ro_in_tvalid,
  input  logic        ro_in_tlast,
  output logic        ro_in_tready,

  // Readout chain, east side
  output logic [15:0] ro_out_tdata,
  output logic        ro_out_tvalid,
  output logic        ro_out_tlast,
  input  logic        ro_out_tready,

  // Configuration, AXI4-Lite
  input  logic [11:0] cfg_awaddr,
  input  logic        cfg_awvalid,
  output logic        cfg_awready,
  input  logic [31:0] cfg_wdata,
  input  logic [3:0]  cfg_wstrb,
  input  logic        cfg_wvalid,
  output logic        cfg_wready,
  output logic [1:0]  cfg_bresp,
  output logic        cfg_bvalid,
  input  logic        cfg_bready,
  input  logic [11:0] cfg_araddr,
  input  logic        cfg_arvalid,
  output logic        cfg_arready,
  output logic [31:0] cfg_rdata,
  output logic [1:0]  cfg_rresp,
  output logic        cfg_rvalid,
  input  logic        cfg_rready,
  output logic        cfg_irq,

  // Scan
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // ====================================================================
  // Resets
  // ====================================================================

  logic rst;
  logic cfg_rst;
  logic render_rst;

  pir_reset_sync core_reset (
    .clk     (clk),
    .reset_n (rst_n),
    .reset   (rst)
  );

  pir_reset_sync cfg_reset (
    .clk     (cfg_clk),
    .reset_n (cfg_rst_n),
    .reset   (cfg_rst)
  );

  // ====================================================================
  // Unit group clocks
  // ====================================================================

  logic sweep_clock_enable;
  logic front_clock_enable;
  logic render_clock_enable;
  logic readout_clock_enable;
  logic sweep_clk;
  logic front_clk;
  logic render_clk;
  logic readout_clk;

  pir_clock_gate sweep_gate (
    .clk         (clk),
    .enable      (sweep_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (sweep_clk)
  );

  pir_clock_gate front_gate (
    .clk         (clk),
    .enable      (front_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (front_clk)
  );

  pir_clock_gate render_gate (
    .clk         (clk),
    .enable      (render_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (render_clk)
  );

  pir_clock_gate readout_gate (
    .clk         (clk),
    .enable      (readout_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (readout_clk)
  );

  // ====================================================================
  // Configuration
  // ====================================================================

  logic                command_valid;
  logic [3:0]          command_bits;
  logic                clear_valid;
  logic [3:0]          clear_bits;
  logic [3:0]          busy;
  logic                room;
  logic [3:0]          errors;
  logic [8:0]          queue_level;
  logic [15:0]         triangles;
  logic [2:0]          frag_peak;
  logic [4:0]          events;
  logic                core_rst_seen;

  logic [1:0]          cfg_chain_pos;
  logic [11:0]         cfg_region_x0;
  logic [11:0]         cfg_region_y0;
  logic [7:0]          cfg_region_w;
  logic [7:0]          cfg_region_h;
  logic [12:0]         cfg_dem_rows;
  logic                cfg_sweep_dir;
  logic [15:0]         cfg_sun_tan;
  logic signed [15:0]  cfg_pose_r [9];
  logic signed [23:0]  cfg_pose_t [3];
  logic [15:0]         cfg_focal;
  logic signed [15:0]  cfg_center_x;
  logic signed [15:0]  cfg_center_y;
  logic [23:0]         cfg_znear;
  logic signed [15:0]  cfg_sun [3];

  pir_cfg cfg (
    .clk           (cfg_clk),
    .rst           (cfg_rst),
    .cfg_rst_n     (cfg_rst_n),
    .core_rst_n    (rst_n),
    .core_rst_seen (core_rst_seen),
    .awaddr        (cfg_awaddr),
    .awvalid       (cfg_awvalid),
    .awready       (cfg_awready),
    .wdata         (cfg_wdata),
    .wstrb         (cfg_wstrb),
    .wvalid        (cfg_wvalid),
    .wready        (cfg_wready),
    .bresp         (cfg_bresp),
    .bvalid        (cfg_bvalid),
    .bready        (cfg_bready),
    .araddr        (cfg_araddr),
    .arvalid       (cfg_arvalid),
    .arready       (cfg_arready),
    .rdata         (cfg_rdata),
    .rresp         (cfg_rresp),
    .rvalid        (cfg_rvalid),
    .rready        (cfg_rready),
    .irq           (cfg_irq),
    .command_valid (command_valid),
    .command_bits  (command_bits),
    .clear_valid   (clear_valid),
    .clear_bits    (clear_bits),
    .busy          (busy),
    .room          (room),
    .errors        (errors),
    .queue_level   (queue_level),
    .triangles     (triangles),
    .frag_peak     (frag_peak),
    .events        (events),
    .chain_pos     (cfg_chain_pos),
    .region_x0     (cfg_region_x0),
    .region_y0     (cfg_region_y0),
    .region_w      (cfg_region_w),
    .region_h      (cfg_region_h),
    .dem_rows      (cfg_dem_rows),
    .sweep_dir     (cfg_sweep_dir),
    .sun_tan       (cfg_sun_tan),
    .pose_r        (cfg_pose_r),
    .pose_t        (cfg_pose_t),
    .focal         (cfg_focal),
    .center_x      (cfg_center_x),
    .center_y      (cfg_center_y),
    .znear         (cfg_znear),
    .sun           (cfg_sun)
  );

  // ====================================================================
  // Control
  // ====================================================================

  logic                sweep_start;
  logic                render_start;
  logic                readout_start;
  logic                zclear_start;
  logic                sweep_done;
  logic                render_done;
  logic                readout_done;
  logic                zclear_done;
  logic                overrun;
  logic                region_err;
  logic                chain_err;
  logic                tri_count_pulse;
  logic                render_abort;
  logic [7:0]          mask_extent_w;
  logic [7:0]          mask_extent_h;
  logic                mask_extent_valid;
  logic [1:0]          chain_pos;
  logic                frame_err;
  logic [11:0]         region_x0;
  logic [11:0]         region_y0;
  logic [7:0]          region_w;
  logic [7:0]          region_h;
  logic [12:0]         dem_rows;
  logic                sweep_dir;
  logic [15:0]         sun_tan;
  logic signed [15:0]  pose_r [9];
  logic signed [23:0]  pose_t [3];
  logic [15:0]         focal;
  logic signed [15:0]  center_x;
  logic signed [15:0]  center_y;
  logic [23:0]         znear;
  logic signed [15:0]  sun [3];

  pir_control control (
    .clk                  (clk),
    .rst_n                (rst_n),
    .rst                  (rst),
    .scan_en              (scan_en),
    .command_valid        (command_valid),
    .command_bits         (command_bits),
    .clear_valid          (clear_valid),
    .clear_bits           (clear_bits),
    .cfg_chain_pos        (cfg_chain_pos),
    .cfg_region_x0        (cfg_region_x0),
    .cfg_region_y0        (cfg_region_y0),
    .cfg_region_w         (cfg_region_w),
    .cfg_region_h         (cfg_region_h),
    .cfg_dem_rows         (cfg_dem_rows),
    .cfg_sweep_dir        (cfg_sweep_dir),
    .cfg_sun_tan          (cfg_sun_tan),
    .cfg_pose_r           (cfg_pose_r),
    .cfg_pose_t           (cfg_pose_t),
    .cfg_focal            (cfg_focal),
    .cfg_center_x         (cfg_center_x),
    .cfg_center_y         (cfg_center_y),
    .cfg_znear            (cfg_znear),
    .cfg_sun              (cfg_sun),
    .busy                 (busy),
    .errors               (errors),
    .events               (events),
    .triangles            (triangles),
    .core_rst_seen        (core_rst_seen),
    .sweep_start          (sweep_start),
    .render_start         (render_start),
    .readout_start        (readout_start),
    .zclear_start         (zclear_start),
    .chain_pos            (chain_pos),
    .frame_err            (frame_err),
    .region_x0            (region_x0),
    .region_y0            (region_y0),
    .region_w             (region_w),
    .region_h             (region_h),
    .dem_rows             (dem_rows),
    .sweep_dir            (sweep_dir),
    .sun_tan              (sun_tan),
    .pose_r               (pose_r),
    .pose_t               (pose_t),
    .focal                (focal),
    .center_x             (center_x),
    .center_y             (center_y),
    .znear                (znear),
    .sun                  (sun),
    .sweep_done           (sweep_done),
    .render_done          (render_done),
    .readout_done         (readout_done),
    .zclear_done          (zclear_done),
    .overrun              (overrun),
    .region_err           (region_err),
    .chain_err            (chain_err),
    .tri_count_pulse      (tri_count_pulse),
    .render_abort         (render_abort),
    .mask_extent_w        (mask_extent_w),
    .mask_extent_h        (mask_extent_h),
    .mask_extent_valid    (mask_extent_valid),
    .sweep_clock_enable   (sweep_clock_enable),
    .front_clock_enable   (front_clock_enable),
    .render_clock_enable  (render_clock_enable),
    .readout_clock_enable (readout_clock_enable)
  );

  // Render path reset, also taken on an aborted render pass
  assign render_rst = rst | render_abort;

  // ====================================================================
  // Chains
  // ====================================================================

  logic        tap_valid;
  logic [25:0] tap_data;
  logic        tap_last;
  logic        own_valid;
  logic        own_ready;
  logic [15:0] own_data;
  logic        own_last;

  pir_chain_dem chain_dem (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst        (rst),
    .in_tdata   (dem_in_tdata),
    .in_tvalid  (dem_in_tvalid),
    .in_tlast   (dem_in_tlast),
    .in_tready  (dem_in_tready),
    .out_tdata  (dem_out_tdata),
    .out_tvalid (dem_out_tvalid),
    .out_tlast  (dem_out_tlast),
    .out_tready (dem_out_tready),
    .tap_valid  (tap_valid),
    .tap_data   (tap_data),
    .tap_last   (tap_last)
  );

  pir_chain_ro chain_ro (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst        (rst),
    .in_tdata   (ro_in_tdata),
    .in_tvalid  (ro_in_tvalid),
    .in_tlast   (ro_in_tlast),
    .in_tready  (ro_in_tready),
    .out_tdata  (ro_out_tdata),
    .out_tvalid (ro_out_tvalid),
    .out_tlast  (ro_out_tlast),
    .out_tready (ro_out_tready),
    .chain_pos  (chain_pos),
    .own_valid  (own_valid),
    .own_ready  (own_ready),
    .own_data   (own_data),
    .own_last   (own_last),
    .chain_err  (chain_err)
  );

  // ====================================================================
  // Sweep group
  // ====================================================================

  logic        sweep_valid;
  logic [15:0] sweep_height;
  logic [6:0]  sweep_i;
  logic [6:0]  sweep_j;
  logic        sweep_first_row;
  logic        sweep_row_end;
  logic        sweep_last;
  logic        queue_mode;
  logic        queue_rd_en;
  logic [7:0]  queue_rd_addr;
  logic [23:0] queue_rdata;
  logic        queue_wr_en;
  logic [7:0]  queue_wr_addr;
  logic [23:0] queue_wdata;
  logic        post_valid;
  logic        post_ready;
  logic [15:0] post_height;
  logic [7:0]  post_albedo;
  logic        mask_rd_en;
  logic [8:0]  mask_rd_addr;
  logic [31:0] mask_rd_data;

  pir_post_filter post_filter (
    .clk             (sweep_clk),
    .rst             (rst),
    .sweep_start     (sweep_start),
    .render_start    (render_start),
    .render_abort    (render_abort),
    .region_x0       (region_x0),
    .region_y0       (region_y0),
    .region_w        (region_w),
    .region_h        (region_h),
    .dem_rows        (dem_rows),
    .sweep_dir       (sweep_dir),
    .overrun         (overrun),
    .region_err      (region_err),
    .room            (room),
    .queue_level     (queue_level),
    .tap_valid       (tap_valid),
    .tap_data        (tap_data),
    .tap_last        (tap_last),
    .sweep_valid     (sweep_valid),
    .sweep_height    (sweep_height),
    .sweep_i         (sweep_i),
    .sweep_j         (sweep_j),
    .sweep_first_row (sweep_first_row),
    .sweep_row_end   (sweep_row_end),
    .sweep_last      (sweep_last),
    .queue_mode      (queue_mode),
    .queue_rd_en     (queue_rd_en),
    .queue_rd_addr   (queue_rd_addr),
    .queue_rdata     (queue_rdata),
    .queue_wr_en     (queue_wr_en),
    .queue_wr_addr   (queue_wr_addr),
    .queue_wdata     (queue_wdata),
    .post_valid      (post_valid),
    .post_ready      (post_ready),
    .post_height     (post_height),
    .post_albedo     (post_albedo)
  );

  pir_sweep sweep (
    .clk            (sweep_clk),
    .rst            (rst),
    .sweep_start    (sweep_start),
    .sun_tan        (sun_tan),
    .sweep_done     (sweep_done),
    .post_valid     (sweep_valid),
    .post_height    (sweep_height),
    .post_i         (sweep_i),
    .post_j         (sweep_j),
    .post_first_row (sweep_first_row),
    .post_row_end   (sweep_row_end),
    .post_last      (sweep_last),
    .queue_mode     (queue_mode),
    .queue_rd_en    (queue_rd_en),
    .queue_rd_addr  (queue_rd_addr),
    .queue_rdata    (queue_rdata),
    .queue_wr_en    (queue_wr_en),
    .queue_wr_addr  (queue_wr_addr),
    .queue_wdata    (queue_wdata),
    .mask_rd_en     (mask_rd_en),
    .mask_rd_addr   (mask_rd_addr),
    .mask_rd_data   (mask_rd_data)
  );

  // ====================================================================
  // Render front end
  // ====================================================================

  logic               normal_valid;
  logic               normal_ready;
  logic [6:0]         normal_i;
  logic [6:0]         normal_j;
  logic               normal_row_end;
  logic               normal_last;
  logic [15:0]        normal_height;
  logic [7:0]         normal_q;
  logic signed [9:0]  normal_nx;
  logic signed [9:0]  normal_ny;
  logic signed [9:0]  normal_nz;
  logic               vtx_valid;
  logic               vtx_ready;
  logic [95:0]        vtx_cur;
  logic [95:0]        vtx_above;
  logic [6:0]         vtx_i;
  logic [6:0]         vtx_j;
  logic               vtx_last;
  logic               vtx_empty;

  pir_normal normal (
    .clk          (front_clk),
    .rst          (render_rst),
    .render_start (render_start),
    .region_w     (region_w),
    .region_h     (region_h),
    .mask_extent_w     (mask_extent_w),
    .mask_extent_h     (mask_extent_h),
    .mask_extent_valid (mask_extent_valid),
    .post_valid   (post_valid),
    .post_ready   (post_ready),
    .post_height  (post_height),
    .post_albedo  (post_albedo),
    .mask_rd_en   (mask_rd_en),
    .mask_rd_addr (mask_rd_addr),
    .mask_rd_data (mask_rd_data),
    .out_valid    (normal_valid),
    .out_ready    (normal_ready),
    .out_i        (normal_i),
    .out_j        (normal_j),
    .out_row_end  (normal_row_end),
    .out_last     (normal_last),
    .out_height   (normal_height),
    .out_q        (normal_q),
    .out_nx       (normal_nx),
    .out_ny       (normal_ny),
    .out_nz       (normal_nz)
  );

  pir_vertex vertex (
    .clk        (front_clk),
    .rst        (render_rst),
    .pose_r     (pose_r),
    .pose_t     (pose_t),
    .focal      (focal),
    .center_x   (center_x),
    .center_y   (center_y),
    .znear      (znear),
    .in_valid   (normal_valid),
    .in_ready   (normal_ready),
    .in_i       (normal_i),
    .in_j       (normal_j),
    .in_row_end (normal_row_end),
    .in_last    (normal_last),
    .in_height  (normal_height),
    .in_q       (normal_q),
    .in_nx      (normal_nx),
    .in_ny      (normal_ny),
    .in_nz      (normal_nz),
    .vtx_valid  (vtx_valid),
    .vtx_ready  (vtx_ready),
    .vtx_cur    (vtx_cur),
    .vtx_above  (vtx_above),
    .vtx_i      (vtx_i),
    .vtx_j      (vtx_j),
    .vtx_last   (vtx_last),
    .vtx_empty  (vtx_empty)
  );

  logic               tri_valid;
  logic               tri_ready;
  logic               tri_last;
  logic               tri_empty;
  logic [5:0]         tri_box_x0;
  logic [5:0]         tri_box_x1;
  logic [5:0]         tri_box_y0;
  logic [5:0]         tri_box_y1;
  logic signed [15:0] tri_edge_a [3];
  logic signed [15:0] tri_edge_b [3];
  logic signed [31:0] tri_edge_c [3];
  logic [2:0]         tri_edge_tl;
  logic signed [13:0] tri_x0;
  logic signed [13:0] tri_y0;
  logic signed [20:0] tri_a0 [5];
  logic signed [31:0] tri_gx [5];
  logic signed [31:0] tri_gy [5];

  pir_setup setup (
    .clk             (front_clk),
    .rst             (render_rst),
    .render_start    (render_start),
    .vtx_valid       (vtx_valid),
    .vtx_ready       (vtx_ready),
    .vtx_cur         (vtx_cur),
    .vtx_above       (vtx_above),
    .vtx_i           (vtx_i),
    .vtx_j           (vtx_j),
    .vtx_last        (vtx_last),
    .vtx_empty       (vtx_empty),
    .tri_valid       (tri_valid),
    .tri_ready       (tri_ready),
    .tri_last        (tri_last),
    .tri_empty       (tri_empty),
    .tri_box_x0      (tri_box_x0),
    .tri_box_x1      (tri_box_x1),
    .tri_box_y0      (tri_box_y0),
    .tri_box_y1      (tri_box_y1),
    .tri_edge_a      (tri_edge_a),
    .tri_edge_b      (tri_edge_b),
    .tri_edge_c      (tri_edge_c),
    .tri_edge_tl     (tri_edge_tl),
    .tri_x0          (tri_x0),
    .tri_y0          (tri_y0),
    .tri_a0          (tri_a0),
    .tri_gx          (tri_gx),
    .tri_gy          (tri_gy),
    .tri_count_pulse (tri_count_pulse)
  );

  // ====================================================================
  // Raster, lanes and z-buffer
  // ====================================================================

  logic               beat_valid;
  logic               beat_ready;
  logic               beat_pass;
  logic               beat_last;
  logic [4:0]         quad_x;
  logic [4:0]         quad_y;
  logic [3:0]         quad_cover;
  logic [19:0]        quad_z_base;
  logic signed [9:0]  quad_nx_base;
  logic signed [9:0]  quad_ny_base;
  logic signed [9:0]  quad_nz_base;
  logic [7:0]         quad_q_base;
  logic signed [20:0] lane_z_offset  [LANES];
  logic signed [10:0] lane_nx_offset [LANES];
  logic signed [10:0] lane_ny_offset [LANES];
  logic signed [10:0] lane_nz_offset [LANES];
  logic signed [8:0]  lane_q_offset  [LANES];
  logic [4:0]         lane_round     [LANES];
  logic               walk_done;
  logic               shade_read_en;
  logic [1:0]         shade_read_bank;
  logic [8:0]         shade_read_addr;
  logic [63:0]        shade_read_data;

  pir_raster #(
    .LANES (LANES)
  ) raster (
    .clk            (render_clk),
    .rst            (render_rst),
    .tri_valid      (tri_valid),
    .tri_ready      (tri_ready),
    .tri_last       (tri_last),
    .tri_empty      (tri_empty),
    .tri_box_x0     (tri_box_x0),
    .tri_box_x1     (tri_box_x1),
    .tri_box_y0     (tri_box_y0),
    .tri_box_y1     (tri_box_y1),
    .tri_edge_a     (tri_edge_a),
    .tri_edge_b     (tri_edge_b),
    .tri_edge_c     (tri_edge_c),
    .tri_edge_tl    (tri_edge_tl),
    .tri_x0         (tri_x0),
    .tri_y0         (tri_y0),
    .tri_a0         (tri_a0),
    .tri_gx         (tri_gx),
    .tri_gy         (tri_gy),
    .beat_valid     (beat_valid),
    .beat_ready     (beat_ready),
    .beat_pass      (beat_pass),
    .beat_last      (beat_last),
    .quad_x         (quad_x),
    .quad_y         (quad_y),
    .quad_cover     (quad_cover),
    .quad_z_base    (quad_z_base),
    .quad_nx_base   (quad_nx_base),
    .quad_ny_base   (quad_ny_base),
    .quad_nz_base   (quad_nz_base),
    .quad_q_base    (quad_q_base),
    .lane_z_offset  (lane_z_offset),
    .lane_nx_offset (lane_nx_offset),
    .lane_ny_offset (lane_ny_offset),
    .lane_nz_offset (lane_nz_offset),
    .lane_q_offset  (lane_q_offset),
    .lane_round     (lane_round),
    .walk_done      (walk_done)
  );

  pir_zbuf #(
    .LANES (LANES)
  ) zbuf (
    .clk             (render_clk),
    .rst             (render_rst),
    .render_start    (render_start),
    .render_done     (render_done),
    .frag_peak       (frag_peak),
    .zclear_start    (zclear_start),
    .zclear_done     (zclear_done),
    .sun             (sun),
    .beat_valid      (beat_valid),
    .beat_ready      (beat_ready),
    .beat_pass       (beat_pass),
    .beat_last       (beat_last),
    .quad_x          (quad_x),
    .quad_y          (quad_y),
    .quad_cover      (quad_cover),
    .quad_z_base     (quad_z_base),
    .quad_nx_base    (quad_nx_base),
    .quad_ny_base    (quad_ny_base),
    .quad_nz_base    (quad_nz_base),
    .quad_q_base     (quad_q_base),
    .lane_z_offset   (lane_z_offset),
    .lane_nx_offset  (lane_nx_offset),
    .lane_ny_offset  (lane_ny_offset),
    .lane_nz_offset  (lane_nz_offset),
    .lane_q_offset   (lane_q_offset),
    .lane_round      (lane_round),
    .walk_done       (walk_done),
    .shade_read_en   (shade_read_en),
    .shade_read_bank (shade_read_bank),
    .shade_read_addr (shade_read_addr),
    .shade_read_data (shade_read_data)
  );

  // ====================================================================
  // Readout
  // ====================================================================

  pir_readout readout (
    .clk             (readout_clk),
    .rst             (rst),
    .readout_start   (readout_start),
    .chain_pos       (chain_pos),
    .frame_err       (frame_err),
    .readout_done    (readout_done),
    .shade_read_en   (shade_read_en),
    .shade_read_bank (shade_read_bank),
    .shade_read_addr (shade_read_addr),
    .shade_read_data (shade_read_data),
    .own_valid       (own_valid),
    .own_ready       (own_ready),
    .own_data        (own_data),
    .own_last        (own_last)
  );

  // ====================================================================
  // Scan
  // ====================================================================

  // Chains are stitched in the layout
  assign scan_out = 8'd0;

endmodule
