// ----------------------------------------------------------------------
// pir_raster.sv    Serpentine quad walk and coverage of triangles
// ----------------------------------------------------------------------

module pir_raster (
  input  logic               clk,
  input  logic               rst,

  // Triangles from setup
  input  logic               tri_valid,
  output logic               tri_ready,
  input  logic               tri_last,
  input  logic               tri_empty,
  input  logic [5:0]         tri_box_x0,
  input  logic [5:0]         tri_box_x1,
  input  logic [5:0]         tri_box_y0,
  input  logic [5:0]         tri_box_y1,
  input  logic signed [15:0] tri_edge_a [3],
  input  logic signed [15:0] tri_edge_b [3],
  input  logic signed [31:0] tri_edge_c [3],
  input  logic [2:0]         tri_edge_tl,
  input  logic signed [13:0] tri_x0,
  input  logic signed [13:0] tri_y0,
  input  logic signed [20:0] tri_a0 [5],
  input  logic signed [31:0] tri_gx [5],
  input  logic signed [31:0] tri_gy [5],

  // Covered quads
  output logic               quad_valid,
  input  logic               quad_ready,
  output logic [4:0]         quad_x,
  output logic [4:0]         quad_y,
  output logic [3:0]         quad_cover,
  output logic [19:0]        quad_z_base,
  output logic signed [9:0]  quad_nx_base,
  output logic signed [9:0]  quad_ny_base,
  output logic signed [9:0]  quad_nz_base,
  output logic [7:0]         quad_q_base,
  output logic signed [21:0] quad_z_offset [4],
  output logic signed [10:0] quad_nx_offset [4],
  output logic signed [10:0] quad_ny_offset [4],
  output logic signed [10:0] quad_nz_offset [4],
  output logic signed [9:0]  quad_q_offset [4],
  output logic [4:0]         quad_round [4],

  // Last quad of the pass visited
  output logic               walk_done
);

  localparam int ATTRIBUTES = 5;

  // ====================================================================
  // Triangle intake
  // ====================================================================

  // Every attribute plane starts at g_x * dx + g_y * dy, with dx and dy
  // the distance from vertex 0 to the first pixel centre of the walk.
  // Each distance is split into its low byte, taken as signed, and a high
  // part in units of 256, which is 0 for distances from -128 to 127. One
  // byte is multiplied a cycle, high parts first, and the sum is scaled by
  // 256 before the low bytes are added. The last product is summed
  // straight into the walker as it loads the triangle, so a triangle with
  // short distances takes two cycles. A longer one first spends a cycle
  // registering its distances.
  logic [4:0]         start_qx;
  logic [4:0]         start_qy;
  logic signed [13:0] distance_x;
  logic signed [13:0] distance_y;
  logic signed [6:0]  high_x;
  logic signed [6:0]  high_y;
  logic               short_distances;

  assign start_qx        = tri_box_x0[5:1];
  assign start_qy        = tri_box_y0[5:1];
  assign distance_x      = $signed({4'b0000, start_qx, 5'd8}) - tri_x0;
  assign distance_y      = $signed({4'b0000, start_qy, 5'd8}) - tri_y0;
  assign high_x          = 7'($signed(distance_x[13:8])) + 7'(distance_x[7]);
  assign high_y          = 7'($signed(distance_y[13:8])) + 7'(distance_y[7]);
  assign short_distances = (high_x == 7'sd0) && (high_y == 7'sd0);

  // Chunk phases
  localparam logic [1:0] PHASE_HIGH_X = 2'd0;
  localparam logic [1:0] PHASE_HIGH_Y = 2'd1;
  localparam logic [1:0] PHASE_LOW_X  = 2'd2;
  localparam logic [1:0] PHASE_LOW_Y  = 2'd3;

  logic               intake_busy;
  logic [1:0]         intake_phase;
  logic               partial_valid;
  logic signed [6:0]  held_high_x;
  logic signed [6:0]  held_high_y;
  logic signed [7:0]  held_low_x;
  logic signed [7:0]  held_low_y;
  logic               walker_load;
  logic               walker_free;
  logic               multiply;

  assign walker_load = intake_busy && (intake_phase == PHASE_LOW_Y) && walker_free;
  assign tri_ready   = walker_load;

  // A short triangle takes its first product in the cycle it arrives
  assign multiply = intake_busy ? (intake_phase != PHASE_LOW_Y) : (tri_valid && short_distances);

  always_ff @(posedge clk) begin
    if (rst) begin
      intake_busy <= 1'b0;
    end else if (!intake_busy) begin
      intake_busy <= tri_valid;
    end else if (walker_load) begin
      intake_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!intake_busy) begin
      partial_valid <= short_distances;
    end else if (multiply) begin
      partial_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!intake_busy && tri_valid) begin
      held_high_x  <= high_x;
      held_high_y  <= high_y;
      held_low_x   <= distance_x[7:0];
      held_low_y   <= distance_y[7:0];
      intake_phase <= short_distances       ? PHASE_LOW_Y  :
                      (high_x != 7'sd0)     ? PHASE_HIGH_X : PHASE_HIGH_Y;
    end else if (intake_busy && (intake_phase == PHASE_HIGH_X)) begin
      intake_phase <= (held_high_y != 7'sd0) ? PHASE_HIGH_Y : PHASE_LOW_X;
    end else if (intake_busy && (intake_phase != PHASE_LOW_Y)) begin
      intake_phase <= intake_phase + 2'd1;
    end
  end

  // Chunk of the distance for this cycle
  logic signed [7:0] chunk;
  logic              use_y;
  logic              scale;

  always_comb begin
    if (!intake_busy) begin
      chunk = distance_x[7:0];
    end else begin
      case (intake_phase)
        PHASE_HIGH_X: chunk = 8'(held_high_x);
        PHASE_HIGH_Y: chunk = 8'(held_high_y);
        PHASE_LOW_X:  chunk = held_low_x;
        default:      chunk = held_low_y;
      endcase
    end
  end

  assign use_y = intake_busy && intake_phase[0];
  assign scale = intake_busy && (intake_phase == PHASE_LOW_X);

  // Attribute planes
  logic signed [45:0] attribute_start [ATTRIBUTES];

  for (genvar k = 0; k < ATTRIBUTES; k++) begin : g_attribute_start
    logic signed [31:0] gradient;
    logic signed [45:0] partial;
    logic signed [45:0] addend;

    assign gradient           = use_y ? tri_gy[k] : tri_gx[k];
    assign addend             = !(intake_busy && partial_valid) ? 46'sd0 :
                                scale                           ? (partial <<< 8) : partial;
    assign attribute_start[k] = addend + gradient * chunk;

    always_ff @(posedge clk) begin
      if (multiply) begin
        partial <= attribute_start[k];
      end
    end
  end

  // Edge values at the first pixel centre, exact in 28 bits for every
  // pixel of the window. The centre is 32 * q + 8 in each axis.
  logic signed [27:0] edge_start [3];

  for (genvar k = 0; k < 3; k++) begin : g_edge_start
    logic signed [27:0] column_term;
    logic signed [27:0] row_term;

    assign column_term   = tri_edge_a[k] * $signed({1'b0, start_qx});
    assign row_term      = tri_edge_b[k] * $signed({1'b0, start_qy});
    assign edge_start[k] = ((column_term + row_term) <<< 5)
                         + ((28'(tri_edge_a[k]) + 28'(tri_edge_b[k])) <<< 3)
                         + 28'(tri_edge_c[k]);
  end

  // ====================================================================
  // Walker
  // ====================================================================

  logic               walk_active;
  logic               walk_step;
  logic               row_end;
  logic               last_quad;
  logic [4:0]         qx;
  logic [4:0]         qy;
  logic               leftward;

  logic               current_last;
  logic [4:0]         current_qx_first;
  logic [4:0]         current_qx_last;
  logic [4:0]         current_qy_first;
  logic [4:0]         current_qy_last;
  logic [3:0]         current_cut;
  logic signed [15:0] current_edge_a [3];
  logic signed [15:0] current_edge_b [3];
  logic [2:0]         current_top_left;
  logic signed [31:0] current_gx     [ATTRIBUTES];
  logic signed [31:0] current_gy     [ATTRIBUTES];
  logic [19:0]        current_z_base;
  logic signed [9:0]  current_nx_base;
  logic signed [9:0]  current_ny_base;
  logic signed [9:0]  current_nz_base;
  logic [7:0]         current_q_base;

  // Edge values and attribute offsets at the top-left pixel of the quad
  logic signed [27:0] edge_value [3];
  logic signed [45:0] offset     [ATTRIBUTES];

  assign walk_step   = walk_active && (!quad_valid || quad_ready);
  assign row_end     = leftward ? (qx == current_qx_first) : (qx == current_qx_last);
  assign last_quad   = row_end && (qy == current_qy_last);
  assign walker_free = !walk_active || (walk_step && last_quad);

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_active <= 1'b0;
    end else if (walker_load) begin
      walk_active <= !tri_empty;
    end else if (walk_step && last_quad) begin
      walk_active <= 1'b0;
    end
  end

  // Position and direction
  always_ff @(posedge clk) begin
    if (walker_load) begin
      qx       <= start_qx;
      qy       <= start_qy;
      leftward <= 1'b0;
    end else if (walk_step) begin
      if (row_end) begin
        qy       <= qy + 5'd1;
        leftward <= !leftward;
      end else if (leftward) begin
        qx <= qx - 5'd1;
      end else begin
        qx <= qx + 5'd1;
      end
    end
  end

  // Triangle constants. The bases are vertex attributes, so they lie
  // within their clamp ranges and are kept at those widths.
  always_ff @(posedge clk) begin
    if (walker_load) begin
      current_last     <= tri_last;
      current_qx_first <= start_qx;
      current_qx_last  <= tri_box_x1[5:1];
      current_qy_first <= start_qy;
      current_qy_last  <= tri_box_y1[5:1];
      current_cut      <= {~tri_box_y1[0], tri_box_y0[0], ~tri_box_x1[0], tri_box_x0[0]};
      current_edge_a   <= tri_edge_a;
      current_edge_b   <= tri_edge_b;
      current_top_left <= tri_edge_tl;
      current_gx       <= tri_gx;
      current_gy       <= tri_gy;
      current_z_base   <= tri_a0[0][19:0];
      current_nx_base  <= tri_a0[1][9:0];
      current_ny_base  <= tri_a0[2][9:0];
      current_nz_base  <= tri_a0[3][9:0];
      current_q_base   <= tri_a0[4][7:0];
    end
  end

  // Steps are one quad, 32 sixteenths of a pixel
  logic step_negate;

  assign step_negate = !row_end && leftward;

  for (genvar k = 0; k < 3; k++) begin : g_edge_walk
    logic signed [27:0] step;

    assign step = row_end ? (28'(current_edge_b[k]) <<< 5) : (28'(current_edge_a[k]) <<< 5);

    always_ff @(posedge clk) begin
      if (walker_load) begin
        edge_value[k] <= edge_start[k];
      end else if (walk_step) begin
        edge_value[k] <= edge_value[k] + (step ^ {28{step_negate}}) + 28'(step_negate);
      end
    end
  end

  for (genvar k = 0; k < ATTRIBUTES; k++) begin : g_offset_walk
    logic signed [45:0] step;

    assign step = row_end ? (46'(current_gy[k]) <<< 5) : (46'(current_gx[k]) <<< 5);

    always_ff @(posedge clk) begin
      if (walker_load) begin
        offset[k] <= attribute_start[k];
      end else if (walk_step) begin
        offset[k] <= offset[k] + (step ^ {46{step_negate}}) + 46'(step_negate);
      end
    end
  end

  // ====================================================================
  // Coverage of the four pixels
  // ====================================================================

  // Pixel p of a quad is column p[0] and row p[1].
  logic [3:0] edge_pass [3];
  logic [3:0] in_box;
  logic [3:0] covered;

  for (genvar k = 0; k < 3; k++) begin : g_edge_test
    logic signed [27:0] step_x;
    logic signed [27:0] step_y;
    logic signed [27:0] pixel_edge [4];

    assign step_x        = 28'(current_edge_a[k]) <<< 4;
    assign step_y        = 28'(current_edge_b[k]) <<< 4;
    assign pixel_edge[0] = edge_value[k];
    assign pixel_edge[1] = edge_value[k] + step_x;
    assign pixel_edge[2] = edge_value[k] + step_y;
    assign pixel_edge[3] = edge_value[k] + step_x + step_y;

    // Top-left rule
    for (genvar p = 0; p < 4; p++) begin : g_pixel
      assign edge_pass[k][p] = !pixel_edge[p][27] && (pixel_edge[p] != 28'sd0 || current_top_left[k]);
    end
  end

  // Box limits cut the outer column or row of an odd-aligned box
  logic cut_left;
  logic cut_right;
  logic cut_top;
  logic cut_bottom;

  assign cut_left   = current_cut[0] && (qx == current_qx_first);
  assign cut_right  = current_cut[1] && (qx == current_qx_last);
  assign cut_top    = current_cut[2] && (qy == current_qy_first);
  assign cut_bottom = current_cut[3] && (qy == current_qy_last);

  assign in_box[0] = !cut_left  && !cut_top;
  assign in_box[1] = !cut_right && !cut_top;
  assign in_box[2] = !cut_left  && !cut_bottom;
  assign in_box[3] = !cut_right && !cut_bottom;

  assign covered = edge_pass[0] & edge_pass[1] & edge_pass[2] & in_box;

  // ====================================================================
  // Attribute offsets of the four pixels
  // ====================================================================

  function automatic logic signed [21:0] saturate(input logic signed [33:0] value, input int width);
    logic signed [33:0] high;
    logic signed [33:0] low;
    high = (34'sd1 <<< (width - 1)) - 34'sd1;
    low  = -(34'sd1 <<< (width - 1));
    if (value > high) begin
      return 22'(high);
    end
    if (value < low) begin
      return 22'(low);
    end
    return value[21:0];
  endfunction

  // Each offset is sent as floor(offset / 4096), saturated where the
  // clamp in the lane no longer depends on it, with the increment that
  // rounds ties away from zero.
  logic signed [21:0] pixel_floor [4][ATTRIBUTES];
  logic [4:0]         pixel_round [4];

  for (genvar k = 0; k < ATTRIBUTES; k++) begin : g_attribute
    logic signed [45:0] step_x;
    logic signed [45:0] step_y;
    logic signed [45:0] pixel_offset [4];

    assign step_x          = 46'(current_gx[k]) <<< 4;
    assign step_y          = 46'(current_gy[k]) <<< 4;
    assign pixel_offset[0] = offset[k];
    assign pixel_offset[1] = offset[k] + step_x;
    assign pixel_offset[2] = offset[k] + step_y;
    assign pixel_offset[3] = offset[k] + step_x + step_y;

    for (genvar p = 0; p < 4; p++) begin : g_pixel
      localparam int WIDTH = (k == 0) ? 22 : (k == 4) ? 10 : 11;

      assign pixel_floor[p][k] = saturate(pixel_offset[p][45:12], WIDTH);
      assign pixel_round[p][k] = pixel_offset[p][11] && (pixel_offset[p][10:0] != 11'd0 || !pixel_offset[p][45]);
    end
  end

  // ====================================================================
  // Quad output
  // ====================================================================

  logic load_quad;

  assign load_quad = walk_step && (covered != 4'b0000);

  always_ff @(posedge clk) begin
    if (rst) begin
      quad_valid <= 1'b0;
      walk_done  <= 1'b0;
    end else begin
      if (load_quad) begin
        quad_valid <= 1'b1;
      end else if (quad_ready) begin
        quad_valid <= 1'b0;
      end
      walk_done <= (walk_step && last_quad && current_last) || (walker_load && tri_empty && tri_last);
    end
  end

  always_ff @(posedge clk) begin
    if (load_quad) begin
      quad_x       <= qx;
      quad_y       <= qy;
      quad_cover   <= covered;
      quad_z_base  <= current_z_base;
      quad_nx_base <= current_nx_base;
      quad_ny_base <= current_ny_base;
      quad_nz_base <= current_nz_base;
      quad_q_base  <= current_q_base;
      for (int p = 0; p < 4; p++) begin
        quad_z_offset[p]  <= pixel_floor[p][0];
        quad_nx_offset[p] <= pixel_floor[p][1][10:0];
        quad_ny_offset[p] <= pixel_floor[p][2][10:0];
        quad_nz_offset[p] <= pixel_floor[p][3][10:0];
        quad_q_offset[p]  <= pixel_floor[p][4][9:0];
        quad_round[p]     <= pixel_round[p];
      end
    end
  end

endmodule
