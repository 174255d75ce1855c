// ----------------------------------------------------------------------
// pir_raster.sv    Serpentine quad walk and coverage of triangles
// ----------------------------------------------------------------------

module pir_raster #(
  parameter int LANES = 4
) (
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

  // Beats of covered quads, one pass of LANES pixels each
  output logic               beat_valid,
  input  logic               beat_ready,
  output logic               beat_pass,
  output logic               beat_last,
  output logic [4:0]         quad_x,
  output logic [4:0]         quad_y,
  output logic [3:0]         quad_cover,
  output logic [19:0]        quad_z_base,
  output logic signed [9:0]  quad_nx_base,
  output logic signed [9:0]  quad_ny_base,
  output logic signed [9:0]  quad_nz_base,
  output logic [7:0]         quad_q_base,
  output logic signed [20:0] lane_z_offset  [LANES],
  output logic signed [10:0] lane_nx_offset [LANES],
  output logic signed [10:0] lane_ny_offset [LANES],
  output logic signed [10:0] lane_nz_offset [LANES],
  output logic signed [8:0]  lane_q_offset  [LANES],
  output logic [4:0]         lane_round     [LANES],

  // Last quad of the pass visited
  output logic               walk_done
);

  localparam int ATTRIBUTES = 5;
  localparam int PASSES     = (4 + LANES - 1) / LANES;

  // Pixel p of a quad is column p[0] and row p[1]. It goes to lane
  // p % LANES in pass p / LANES.
  function automatic logic [3:0] pass_pixels(input int pass);
    logic [3:0] pixels;
    pixels = 4'b0000;
    for (int p = 0; p < 4; p++) begin
      if (p / LANES == pass) begin
        pixels[p] = 1'b1;
      end
    end
    return pixels;
  endfunction

  localparam logic [3:0] PASS0_PIXELS = pass_pixels(0);
  localparam logic [3:0] PASS1_PIXELS = pass_pixels(1);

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

  // Edge values at the first pixel centre, less one on an edge that is
  // not top-left, so that a pixel lies inside an edge exactly when its
  // value is not negative. The centre is 32 * q + 8 in each axis. Every
  // value in the window is exact in 27 bits.
  logic signed [26:0] edge_start [3];
  logic signed [26:0] edge_c     [3];

  for (genvar k = 0; k < 3; k++) begin : g_edge_c
    assign edge_c[k] = tri_edge_c[k][26:0];
  end

  for (genvar k = 0; k < 2; k++) begin : g_edge_start
    logic signed [13:0] edge_a;
    logic signed [13:0] edge_b;
    logic signed [26:0] column_term;
    logic signed [26:0] row_term;

    assign edge_a        = tri_edge_a[k][13:0];
    assign edge_b        = tri_edge_b[k][13:0];
    assign column_term   = edge_a * $signed({1'b0, start_qx});
    assign row_term      = edge_b * $signed({1'b0, start_qy});
    assign edge_start[k] = ((column_term + row_term) <<< 5)
                         + ((27'(edge_a) + 27'(edge_b)) <<< 3)
                         + edge_c[k] - $signed(27'(!tri_edge_tl[k]));
  end

  // The coefficients a and b of the three edges sum to zero, so the three
  // edge values sum to c0 + c1 + c2 at every pixel and the third needs no
  // product.
  logic [1:0] edge_bias;

  assign edge_bias     = 2'(!tri_edge_tl[0]) + 2'(!tri_edge_tl[1]) + 2'(!tri_edge_tl[2]);
  assign edge_start[2] = edge_c[0] + edge_c[1] + edge_c[2] - edge_start[0] - edge_start[1] - $signed({25'd0, edge_bias});

  // The start values are registered when the triangle arrives, since the
  // walker loads at the earliest a cycle later.
  logic signed [26:0] held_edge_start [3];

  always_ff @(posedge clk) begin
    if (!intake_busy && tri_valid) begin
      held_edge_start <= edge_start;
    end
  end

  // ====================================================================
  // Walker
  // ====================================================================

  logic               walk_active;
  logic               walk_slot;
  logic               walk_step;
  logic               row_end;
  logic               last_quad;
  logic [4:0]         qx;
  logic [4:0]         qy;
  logic               leftward;
  logic               first_column;
  logic               last_column;
  logic               first_row;
  logic               last_row;

  logic               current_last;
  logic [4:0]         current_qx_first;
  logic [4:0]         current_qx_last;
  logic [4:0]         current_qy_last;
  logic [3:0]         current_cut;
  logic signed [13:0] current_edge_a [3];
  logic signed [13:0] current_edge_b [3];
  logic signed [31:0] current_gx     [ATTRIBUTES];
  logic signed [31:0] current_gy     [ATTRIBUTES];
  logic [19:0]        current_z_base;
  logic signed [9:0]  current_nx_base;
  logic signed [9:0]  current_ny_base;
  logic signed [9:0]  current_nz_base;
  logic [7:0]         current_q_base;

  // Edge values and attribute offsets at the top-left pixel of the quad
  logic signed [26:0] edge_value [3];
  logic signed [45:0] offset     [ATTRIBUTES];

  // A quad with pixels in both passes holds the walker for its second beat
  logic               split;
  logic               next_pass;

  assign walk_slot   = walk_active && (!beat_valid || beat_ready);
  assign walk_step   = walk_slot && !split;
  assign row_end     = leftward ? first_column : last_column;
  assign last_quad   = row_end && last_row;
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

  // Position, direction and the box edges that the position is on
  always_ff @(posedge clk) begin
    if (walker_load) begin
      qx           <= start_qx;
      qy           <= start_qy;
      leftward     <= 1'b0;
      first_column <= 1'b1;
      last_column  <= start_qx == tri_box_x1[5:1];
      first_row    <= 1'b1;
      last_row     <= start_qy == tri_box_y1[5:1];
    end else if (walk_step) begin
      if (row_end) begin
        qy        <= qy + 5'd1;
        leftward  <= !leftward;
        first_row <= 1'b0;
        last_row  <= qy + 5'd1 == current_qy_last;
      end else if (leftward) begin
        qx           <= qx - 5'd1;
        first_column <= qx - 5'd1 == current_qx_first;
        last_column  <= 1'b0;
      end else begin
        qx           <= qx + 5'd1;
        first_column <= 1'b0;
        last_column  <= qx + 5'd1 == current_qx_last;
      end
    end
  end

  // Triangle constants. The bases are vertex attributes, so they lie
  // within their clamp ranges and are kept at those widths. The edge
  // coefficients are differences of screen coordinates within 13 bits
  // and a sign, so they fit 14 bits.
  always_ff @(posedge clk) begin
    if (walker_load) begin
      current_last     <= tri_last;
      current_qx_first <= start_qx;
      current_qx_last  <= tri_box_x1[5:1];
      current_qy_last  <= tri_box_y1[5:1];
      current_cut      <= {~tri_box_y1[0], tri_box_y0[0], ~tri_box_x1[0], tri_box_x0[0]};
      for (int k = 0; k < 3; k++) begin
        current_edge_a[k] <= tri_edge_a[k][13:0];
        current_edge_b[k] <= tri_edge_b[k][13:0];
      end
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

  // The edge tests of the four pixels are made on the values that the
  // walker moves to and registered with them, so that the pass of a beat
  // is known early in its cycle.
  logic [3:0] edge_pass [3];
  logic [3:0] edge_cover;

  for (genvar k = 0; k < 3; k++) begin : g_edge_walk
    logic signed [26:0] step;
    logic signed [26:0] edge_next;
    logic signed [26:0] pixel_step_x;
    logic signed [26:0] pixel_step_y;
    logic signed [26:0] pixel_edge [4];

    assign step = row_end ? (27'(current_edge_b[k]) <<< 5) : (27'(current_edge_a[k]) <<< 5);

    assign edge_next    = walker_load ? held_edge_start[k] : edge_value[k] + (step ^ {27{step_negate}}) + 27'(step_negate);
    assign pixel_step_x = walker_load ? (27'($signed(tri_edge_a[k][13:0])) <<< 4) : (27'(current_edge_a[k]) <<< 4);
    assign pixel_step_y = walker_load ? (27'($signed(tri_edge_b[k][13:0])) <<< 4) : (27'(current_edge_b[k]) <<< 4);

    assign pixel_edge[0] = edge_next;
    assign pixel_edge[1] = edge_next + pixel_step_x;
    assign pixel_edge[2] = edge_next + pixel_step_y;
    assign pixel_edge[3] = edge_next + pixel_step_x + pixel_step_y;

    for (genvar p = 0; p < 4; p++) begin : g_pixel
      assign edge_pass[k][p] = !pixel_edge[p][26];
    end

    always_ff @(posedge clk) begin
      if (walker_load || walk_step) begin
        edge_value[k] <= edge_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (walker_load || walk_step) begin
      edge_cover <= edge_pass[0] & edge_pass[1] & edge_pass[2];
    end
  end

  // The low five bits of an offset stay as loaded, since every step is a
  // multiple of 32.
  for (genvar k = 0; k < ATTRIBUTES; k++) begin : g_offset_walk
    logic signed [40:0] step;

    assign step = row_end ? 41'(current_gy[k]) : 41'(current_gx[k]);

    always_ff @(posedge clk) begin
      if (walker_load) begin
        offset[k] <= attribute_start[k];
      end else if (walk_step) begin
        offset[k][45:5] <= offset[k][45:5] + (step ^ {41{step_negate}}) + 41'(step_negate);
      end
    end
  end

  // ====================================================================
  // Coverage of the four pixels
  // ====================================================================

  logic [3:0] in_box;
  logic [3:0] covered;

  // Box limits cut the outer column or row of an odd-aligned box
  logic cut_left;
  logic cut_right;
  logic cut_top;
  logic cut_bottom;

  assign cut_left   = current_cut[0] && first_column;
  assign cut_right  = current_cut[1] && last_column;
  assign cut_top    = current_cut[2] && first_row;
  assign cut_bottom = current_cut[3] && last_row;

  assign in_box[0] = !cut_left  && !cut_top;
  assign in_box[1] = !cut_right && !cut_top;
  assign in_box[2] = !cut_left  && !cut_bottom;
  assign in_box[3] = !cut_right && !cut_bottom;

  assign covered = edge_cover & in_box;

  // ====================================================================
  // Passes
  // ====================================================================

  // The pass sequence is the one the z-buffer expects: a pass without a
  // covered pixel is skipped, and a quad with pixels in both passes is
  // sent as two beats.
  if (PASSES == 1) begin : g_one_pass
    assign split     = 1'b0;
    assign next_pass = 1'b0;
  end else begin : g_two_passes
    logic second;

    assign split     = !second && ((covered & PASS0_PIXELS) != 4'b0000) && ((covered & PASS1_PIXELS) != 4'b0000);
    assign next_pass = second || ((covered & PASS0_PIXELS) == 4'b0000);

    always_ff @(posedge clk) begin
      if (rst) begin
        second <= 1'b0;
      end else if (walk_slot) begin
        second <= split;
      end
    end
  end

  // ====================================================================
  // Attribute offsets of the pixels in the beat
  // ====================================================================

  function automatic logic signed [20:0] saturate(input logic signed [33:0] value, input int width);
    logic signed [33:0] high;
    logic signed [33:0] low;
    high = (34'sd1 <<< (width - 1)) - 34'sd1;
    low  = -(34'sd1 <<< (width - 1));
    if (value > high) begin
      return 21'(high);
    end
    if (value < low) begin
      return 21'(low);
    end
    return value[20:0];
  endfunction

  // Row offsets of the quad: its top row, its bottom row and the row of
  // the beat's pass
  logic signed [45:0] step_x            [ATTRIBUTES];
  logic signed [45:0] bottom_row_offset [ATTRIBUTES];
  logic signed [45:0] pass_row_offset   [ATTRIBUTES];

  for (genvar k = 0; k < ATTRIBUTES; k++) begin : g_attribute
    logic signed [45:0] step_y;

    assign step_x[k]            = 46'(current_gx[k]) <<< 4;
    assign step_y               = 46'(current_gy[k]) <<< 4;
    assign bottom_row_offset[k] = offset[k] + step_y;
    assign pass_row_offset[k]   = offset[k] + (step_y & {46{next_pass}});
  end

  // Each offset is sent as floor(offset / 4096), saturated to a width at
  // which the clamp in the lane gives the same result, with the increment
  // that rounds ties away from zero.
  logic signed [20:0] pixel_floor [LANES][ATTRIBUTES];
  logic [4:0]         pixel_round [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    localparam int FIRST_PIXEL  = l;
    localparam int SECOND_PIXEL = (l + LANES < 4) ? l + LANES : l;

    for (genvar k = 0; k < ATTRIBUTES; k++) begin : g_attribute
      localparam int WIDTH = (k == 0) ? 21 : (k == 4) ? 9 : 11;

      logic signed [45:0] row_offset;
      logic signed [45:0] pixel_offset;

      if (FIRST_PIXEL / 2 != SECOND_PIXEL / 2) begin : g_pass_row
        assign row_offset = pass_row_offset[k];
      end else if (FIRST_PIXEL / 2 == 1) begin : g_bottom_row
        assign row_offset = bottom_row_offset[k];
      end else begin : g_top_row
        assign row_offset = offset[k];
      end

      if (FIRST_PIXEL % 2 != SECOND_PIXEL % 2) begin : g_pass_column
        assign pixel_offset = row_offset + (step_x[k] & {46{next_pass}});
      end else if (FIRST_PIXEL % 2 == 1) begin : g_right_column
        assign pixel_offset = row_offset + step_x[k];
      end else begin : g_left_column
        assign pixel_offset = row_offset;
      end

      assign pixel_floor[l][k] = saturate(pixel_offset[45:12], WIDTH);
      assign pixel_round[l][k] = pixel_offset[11] && (pixel_offset[10:0] != 11'd0 || !pixel_offset[45]);
    end
  end

  // ====================================================================
  // Beat output
  // ====================================================================

  logic load_beat;

  assign load_beat = walk_slot && (covered != 4'b0000);

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      walk_done  <= 1'b0;
    end else begin
      if (load_beat) begin
        beat_valid <= 1'b1;
      end else if (beat_ready) begin
        beat_valid <= 1'b0;
      end
      walk_done <= (walk_step && last_quad && current_last) || (walker_load && tri_empty && tri_last);
    end
  end

  always_ff @(posedge clk) begin
    if (load_beat) begin
      beat_pass    <= next_pass;
      beat_last    <= !split;
      quad_x       <= qx;
      quad_y       <= qy;
      quad_cover   <= covered;
      quad_z_base  <= current_z_base;
      quad_nx_base <= current_nx_base;
      quad_ny_base <= current_ny_base;
      quad_nz_base <= current_nz_base;
      quad_q_base  <= current_q_base;
      for (int l = 0; l < LANES; l++) begin
        lane_z_offset[l]  <= pixel_floor[l][0];
        lane_nx_offset[l] <= pixel_floor[l][1][10:0];
        lane_ny_offset[l] <= pixel_floor[l][2][10:0];
        lane_nz_offset[l] <= pixel_floor[l][3][10:0];
        lane_q_offset[l]  <= pixel_floor[l][4][8:0];
        lane_round[l]     <= pixel_round[l];
      end
    end
  end

endmodule
