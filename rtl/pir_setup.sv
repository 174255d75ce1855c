// ----------------------------------------------------------------------
// pir_setup.sv    Edge, depth and attribute planes, culling
// ----------------------------------------------------------------------

module pir_setup (
  input  logic               clk,
  input  logic               rst,

  // Vertex records
  input  logic               vtx_valid,
  output logic               vtx_ready,
  input  logic [95:0]        vtx_cur,
  input  logic [95:0]        vtx_above,
  input  logic [6:0]         vtx_i,
  input  logic [6:0]         vtx_j,
  input  logic               vtx_last,
  input  logic               vtx_empty,

  // Triangle records
  output logic               tri_valid,
  input  logic               tri_ready,
  output logic               tri_last,
  output logic               tri_empty,
  output logic [5:0]         tri_box_x0,
  output logic [5:0]         tri_box_x1,
  output logic [5:0]         tri_box_y0,
  output logic [5:0]         tri_box_y1,
  output logic signed [15:0] tri_edge_a [3],
  output logic signed [15:0] tri_edge_b [3],
  output logic signed [31:0] tri_edge_c [3],
  output logic [2:0]         tri_edge_tl,
  output logic signed [13:0] tri_x0,
  output logic signed [13:0] tri_y0,
  output logic signed [20:0] tri_a0 [5],
  output logic signed [31:0] tri_gx [5],
  output logic signed [31:0] tri_gy [5],
  output logic               tri_count_pulse
);

  // Vertex record fields, least significant last
  typedef struct packed {
    logic               valid;
    logic [7:0]         q;
    logic signed [9:0]  nz;
    logic signed [9:0]  ny;
    logic signed [9:0]  nx;
    logic [19:0]        z;
    logic signed [13:0] y;
    logic signed [13:0] x;
  } vertex_t;

  // A closing record is present but not counted
  typedef struct packed {
    logic present;
    logic last;
    logic counted;
    logic keep;
  } flags_t;

  typedef struct packed {
    vertex_t [2:0] corner;
  } triangle_t;

  typedef struct packed {
    vertex_t            origin;
    logic signed [13:0] x1;
    logic signed [13:0] y1;
    logic signed [13:0] x2;
    logic signed [13:0] y2;
  } corners_t;

  // Attribute order z, nx, ny, nz, q
  localparam int ATTRIBUTES           = 5;
  localparam int DIFFERENCE_WIDTH [5] = '{21, 11, 11, 11, 9};
  localparam int GRADIENT_WIDTH [5]   = '{35, 24, 24, 24, 23};
  localparam int AREA_WIDTH           = 27;

  function automatic logic signed [20:0] attribute(vertex_t v, int index);
    case (index)
      0:       attribute = {1'b0, v.z};
      1:       attribute = 21'(v.nx);
      2:       attribute = 21'(v.ny);
      3:       attribute = 21'(v.nz);
      default: attribute = {13'b0, v.q};
    endcase
  endfunction

  // Valid vertices lie within -4096 to 4095 in x and y, and every other
  // triangle is culled, so coordinate differences are taken in 14 bits
  // and coordinates enter products with 13 bits.
  function automatic logic signed [13:0] difference(logic signed [13:0] a, logic signed [13:0] b);
    difference = a - b;
  endfunction

  function automatic logic signed [12:0] trim(logic signed [13:0] coordinate);
    trim = coordinate[12:0];
  endfunction

  // Each triangle takes two cycles in every stage. The shared multipliers
  // form the x gradients in phase 0 and the y gradients in phase 1. The
  // phase 0 half of a record waits in a staging register, and the whole
  // record moves to the output in phase 1. Only a phase 1 cycle that
  // finds the output still held stalls the pipeline, so a raster that
  // takes a record one cycle after it appears costs no cycle. Section
  // titles give the cycles after issue that a stage spans, and register
  // names end in the first cycle of their value.
  logic phase;
  logic advance;

  assign advance = !(phase && tri_valid && !tri_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 1'b0;
    end else if (advance) begin
      phase <= !phase;
    end
  end

  // ====================================================================
  // Cell assembly
  // ====================================================================

  vertex_t previous_cur;
  vertex_t previous_above;
  vertex_t cell_a;
  vertex_t cell_b;
  vertex_t cell_c;
  vertex_t cell_d;
  logic    cell_busy;
  logic    cell_second;
  logic    cell_closing;
  logic    cell_last;
  logic    cell_done;
  logic    record_has_cell;
  logic    record_needs_issue;
  logic    record_taken;
  logic    issue_taken;

  // Records that form no cell only replace the previous record, so the
  // first column costs no issue cycles.
  assign record_has_cell    = !vtx_empty && vtx_i != '0;
  assign record_needs_issue = record_has_cell || vtx_last;
  assign cell_done          = !cell_busy || cell_second || cell_closing;
  assign vtx_ready          = (phase && advance && cell_done) || (vtx_valid && !record_needs_issue);
  assign record_taken       = vtx_valid && vtx_ready;
  assign issue_taken        = record_taken && record_needs_issue;

  always_ff @(posedge clk) begin
    if (rst) begin
      cell_busy   <= 1'b0;
      cell_second <= 1'b0;
    end else if (advance && phase) begin
      if (cell_done) begin
        cell_busy   <= issue_taken;
        cell_second <= 1'b0;
      end else begin
        cell_second <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (record_taken) begin
      previous_cur   <= vertex_t'(vtx_cur[86:0]);
      previous_above <= vertex_t'(vtx_above[86:0]);
    end
    if (issue_taken) begin
      cell_closing <= !record_has_cell;
      cell_last    <= vtx_last;
    end
    if (issue_taken && record_has_cell) begin
      cell_a <= previous_above;
      cell_b <= vertex_t'(vtx_above[86:0]);
      cell_c <= previous_cur;
      cell_d <= vertex_t'(vtx_cur[86:0]);
    end
  end

  // ====================================================================
  // Triangle issue and area, cycles 0 and 1
  // ====================================================================

  triangle_t          issue;
  flags_t             issue_flags;
  logic signed [13:0] issue_dx1;
  logic signed [13:0] issue_dx2;
  logic signed [13:0] issue_dy1;
  logic signed [13:0] issue_dy2;

  assign issue.corner[0] = cell_second ? cell_b : cell_a;
  assign issue.corner[1] = cell_second ? cell_d : cell_b;
  assign issue.corner[2] = cell_c;

  assign issue_flags.present = cell_busy;
  assign issue_flags.last    = cell_busy && cell_last && (cell_second || cell_closing);
  assign issue_flags.counted = cell_busy && !cell_closing;
  assign issue_flags.keep    = cell_busy && !cell_closing && issue.corner[0].valid && issue.corner[1].valid && issue.corner[2].valid;

  assign issue_dx1 = difference(issue.corner[1].x, issue.corner[0].x);
  assign issue_dx2 = difference(issue.corner[2].x, issue.corner[0].x);
  assign issue_dy1 = difference(issue.corner[1].y, issue.corner[0].y);
  assign issue_dy2 = difference(issue.corner[2].y, issue.corner[0].y);

  logic signed [AREA_WIDTH:0] area_1;
  triangle_t                  triangle_2;
  flags_t                     flags_2;

  always_ff @(posedge clk) begin
    if (advance && !phase) begin
      area_1 <= (AREA_WIDTH+1)'(issue_dx1 * issue_dy2) - (AREA_WIDTH+1)'(issue_dx2 * issue_dy1);
    end
    if (advance && phase) begin
      triangle_2 <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flags_2 <= '0;
    end else if (advance && phase) begin
      flags_2      <= issue_flags;
      flags_2.keep <= issue_flags.keep && area_1 > 0;
    end
  end

  // ====================================================================
  // Reciprocal of the area, cycles 1 to 4
  // ====================================================================

  logic [15:0] reciprocal;
  logic [4:0]  exponent;

  pir_recip #(
    .WIDTH      (AREA_WIDTH)
  ) area_reciprocal (
    .clk        (clk),
    .enable     (advance),
    .divisor    (area_1[AREA_WIDTH-1:0]),
    .reciprocal (reciprocal),
    .exponent   (exponent)
  );

  triangle_t triangle_4;
  flags_t    flags_4;

  always_ff @(posedge clk) begin
    if (advance && phase) begin
      triangle_4 <= triangle_2;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flags_4 <= '0;
    end else if (advance && phase) begin
      flags_4 <= flags_2;
    end
  end

  // ====================================================================
  // Attribute planes, cycles 4 to 7
  // ====================================================================

  vertex_t            origin_4;
  logic signed [13:0] delta_x1;
  logic signed [13:0] delta_x2;
  logic signed [13:0] delta_y1;
  logic signed [13:0] delta_y2;
  logic signed [13:0] coordinate_a;
  logic signed [13:0] coordinate_b;
  logic [4:0]         exponent_6;

  assign origin_4 = triangle_4.corner[0];
  assign delta_x1 = difference(triangle_4.corner[1].x, origin_4.x);
  assign delta_x2 = difference(triangle_4.corner[2].x, origin_4.x);
  assign delta_y1 = difference(triangle_4.corner[1].y, origin_4.y);
  assign delta_y2 = difference(triangle_4.corner[2].y, origin_4.y);

  // gx = d1 * dy2 - d2 * dy1 in phase 0, gy = d2 * dx1 - d1 * dx2 in phase 1
  assign coordinate_a = phase ? delta_x1 : delta_y2;
  assign coordinate_b = phase ? delta_x2 : delta_y1;

  always_ff @(posedge clk) begin
    if (advance) begin
      exponent_6 <= exponent;
    end
  end

  logic signed [31:0] gradient_x_out [ATTRIBUTES];
  logic signed [31:0] gradient_y_out [ATTRIBUTES];

  for (genvar index = 0; index < ATTRIBUTES; index++) begin : plane
    localparam int DW = DIFFERENCE_WIDTH[index];
    localparam int GW = GRADIENT_WIDTH[index];
    localparam int PW = GW + 16;

    // Numerator
    logic signed [DW-1:0] difference_1;
    logic signed [DW-1:0] difference_2;
    logic signed [DW-1:0] attribute_a;
    logic signed [DW-1:0] attribute_b;
    logic signed [GW-1:0] gradient_5;

    assign difference_1 = DW'(attribute(triangle_4.corner[1], index) - attribute(origin_4, index));
    assign difference_2 = DW'(attribute(triangle_4.corner[2], index) - attribute(origin_4, index));
    assign attribute_a  = phase ? difference_2 : difference_1;
    assign attribute_b  = phase ? difference_1 : difference_2;

    always_ff @(posedge clk) begin
      if (advance) begin
        gradient_5 <= GW'(attribute_a * coordinate_a) - GW'(attribute_b * coordinate_b);
      end
    end

    // Times the reciprocal
    logic signed [16:0]   reciprocal_signed;
    logic signed [PW-1:0] product_6;

    assign reciprocal_signed = {1'b0, reciprocal};

    always_ff @(posedge clk) begin
      if (advance) begin
        product_6 <= PW'(gradient_5 * reciprocal_signed);
      end
    end

    // Rounding to nearest, ties away from zero. Adding half less one to a
    // negative value before the floor shift gives the same result as
    // rounding its magnitude.
    logic        [PW-1:0] half;
    logic signed [PW-1:0] bias;
    logic signed [PW-1:0] shifted;
    logic                 overflow;
    logic signed [31:0]   result;

    assign half = PW'(1) << ({1'b0, exponent_6} + 6'd2);
    assign bias = product_6[PW-1] ? PW'(half - PW'(1)) : half;

    // Shift and clamp to 32 bits
    assign shifted  = (product_6 + bias) >>> ({1'b0, exponent_6} + 6'd3);
    assign overflow = shifted[PW-1:31] != '0 && shifted[PW-1:31] != '1;
    assign result   = overflow ? {shifted[PW-1], {31{!shifted[PW-1]}}} : shifted[31:0];

    logic signed [31:0] gradient_x_stage;

    always_ff @(posedge clk) begin
      if (advance && !phase) begin
        gradient_x_stage <= result;
      end
      if (advance && phase) begin
        gradient_x_out[index] <= gradient_x_stage;
        gradient_y_out[index] <= result;
      end
    end
  end

  // ====================================================================
  // Edge constants, cycles 4 to 6
  // ====================================================================

  // x1*y2, x2*y1, x2*y0 in phase 0, x0*y2, x0*y1, x1*y0 in phase 1
  logic signed [12:0] x0_4;
  logic signed [12:0] x1_4;
  logic signed [12:0] x2_4;
  logic signed [12:0] y0_4;
  logic signed [12:0] y1_4;
  logic signed [12:0] y2_4;
  logic signed [12:0] factor_x [3];
  logic signed [25:0] edge_product_5 [3];
  logic signed [26:0] edge_c0_6;
  logic signed [25:0] edge_hold_6;

  assign x0_4 = trim(origin_4.x);
  assign x1_4 = trim(triangle_4.corner[1].x);
  assign x2_4 = trim(triangle_4.corner[2].x);
  assign y0_4 = trim(origin_4.y);
  assign y1_4 = trim(triangle_4.corner[1].y);
  assign y2_4 = trim(triangle_4.corner[2].y);

  assign factor_x[0] = phase ? x0_4 : x1_4;
  assign factor_x[1] = phase ? x0_4 : x2_4;
  assign factor_x[2] = phase ? x1_4 : x2_4;

  always_ff @(posedge clk) begin
    if (advance) begin
      edge_product_5[0] <= 26'(factor_x[0] * y2_4);
      edge_product_5[1] <= 26'(factor_x[1] * y1_4);
      edge_product_5[2] <= 26'(factor_x[2] * y0_4);
    end
    if (advance && phase) begin
      edge_c0_6   <= 27'(edge_product_5[0]) - 27'(edge_product_5[1]);
      edge_hold_6 <= edge_product_5[2];
    end
  end

  // ====================================================================
  // Corners, box and edge coefficients, cycle 6
  // ====================================================================

  corners_t corners_6;
  flags_t   flags_6;

  always_ff @(posedge clk) begin
    if (advance && phase) begin
      corners_6.origin <= origin_4;
      corners_6.x1     <= triangle_4.corner[1].x;
      corners_6.y1     <= triangle_4.corner[1].y;
      corners_6.x2     <= triangle_4.corner[2].x;
      corners_6.y2     <= triangle_4.corner[2].y;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flags_6 <= '0;
    end else if (advance && phase) begin
      flags_6 <= flags_4;
    end
  end

  // Bounding box in pixels
  function automatic logic signed [13:0] minimum3(logic signed [13:0] a, logic signed [13:0] b, logic signed [13:0] c);
    logic signed [13:0] ab;
    ab       = a < b ? a : b;
    minimum3 = ab < c ? ab : c;
  endfunction

  function automatic logic signed [13:0] maximum3(logic signed [13:0] a, logic signed [13:0] b, logic signed [13:0] c);
    logic signed [13:0] ab;
    ab       = a > b ? a : b;
    maximum3 = ab > c ? ab : c;
  endfunction

  // First pixel centre at or right of a coordinate, clamped to 0..64
  function automatic logic signed [7:0] first_pixel(logic signed [13:0] coordinate);
    logic signed [10:0] pixel;
    pixel = 11'((15'(coordinate) + 15'sd7) >>> 4);
    if (pixel < 0) begin
      first_pixel = 8'sd0;
    end else if (pixel > 64) begin
      first_pixel = 8'sd64;
    end else begin
      first_pixel = 8'(pixel);
    end
  endfunction

  // Last pixel centre at or left of a coordinate, clamped to -1..63
  function automatic logic signed [7:0] last_pixel(logic signed [13:0] coordinate);
    logic signed [10:0] pixel;
    pixel = 11'((15'(coordinate) - 15'sd8) >>> 4);
    if (pixel < -1) begin
      last_pixel = -8'sd1;
    end else if (pixel > 63) begin
      last_pixel = 8'sd63;
    end else begin
      last_pixel = 8'(pixel);
    end
  endfunction

  logic signed [13:0] corner_x [3];
  logic signed [13:0] corner_y [3];
  logic signed [7:0]  box_x0;
  logic signed [7:0]  box_x1;
  logic signed [7:0]  box_y0;
  logic signed [7:0]  box_y1;
  logic               box_empty;

  assign corner_x[0] = corners_6.origin.x;
  assign corner_y[0] = corners_6.origin.y;
  assign corner_x[1] = corners_6.x1;
  assign corner_y[1] = corners_6.y1;
  assign corner_x[2] = corners_6.x2;
  assign corner_y[2] = corners_6.y2;

  assign box_x0    = first_pixel(minimum3(corner_x[0], corner_x[1], corner_x[2]));
  assign box_x1    = last_pixel(maximum3(corner_x[0], corner_x[1], corner_x[2]));
  assign box_y0    = first_pixel(minimum3(corner_y[0], corner_y[1], corner_y[2]));
  assign box_y1    = last_pixel(maximum3(corner_y[0], corner_y[1], corner_y[2]));
  assign box_empty = box_x0 > box_x1 || box_y0 > box_y1;

  // Edge coefficients and top-left flags
  logic signed [13:0] edge_a [3];
  logic signed [13:0] edge_b [3];
  logic [2:0]         edge_top_left;

  for (genvar k = 0; k < 3; k++) begin : edges
    localparam int U = (k + 1) % 3;
    localparam int W = (k + 2) % 3;

    assign edge_a[k]        = difference(corner_y[U], corner_y[W]);
    assign edge_b[k]        = difference(corner_x[W], corner_x[U]);
    assign edge_top_left[k] = edge_a[k] > 0 || (edge_a[k] == 0 && edge_b[k] > 0);
  end

  flags_t flags_7;

  always_ff @(posedge clk) begin
    if (rst) begin
      flags_7 <= '0;
    end else if (advance && !phase) begin
      flags_7      <= flags_6;
      flags_7.keep <= flags_6.keep && !box_empty;
    end
  end

  // ====================================================================
  // Triangle record
  // ====================================================================

  // Geometry and x gradients load in phase 0, y gradients and the
  // handshake in phase 1.
  logic signed [26:0] edge_c_out [3];
  logic signed [13:0] edge_a_out [3];
  logic signed [13:0] edge_b_out [3];
  vertex_t            origin_out;
  logic signed [26:0] edge_c_stage [3];
  logic signed [13:0] edge_a_stage [3];
  logic signed [13:0] edge_b_stage [3];
  logic [2:0]         edge_tl_stage;
  vertex_t            origin_stage;
  logic [5:0]         box_x0_stage;
  logic [5:0]         box_x1_stage;
  logic [5:0]         box_y0_stage;
  logic [5:0]         box_y1_stage;

  always_ff @(posedge clk) begin
    if (advance && !phase) begin
      edge_c_stage[0] <= edge_c0_6;
      edge_c_stage[1] <= 27'(edge_hold_6) - 27'(edge_product_5[0]);
      edge_c_stage[2] <= 27'(edge_product_5[1]) - 27'(edge_product_5[2]);
      edge_a_stage    <= edge_a;
      edge_b_stage    <= edge_b;
      edge_tl_stage   <= edge_top_left;
      origin_stage    <= corners_6.origin;
      box_x0_stage    <= box_x0[5:0];
      box_x1_stage    <= box_x1[5:0];
      box_y0_stage    <= box_y0[5:0];
      box_y1_stage    <= box_y1[5:0];
    end
    if (advance && phase) begin
      edge_c_out  <= edge_c_stage;
      edge_a_out  <= edge_a_stage;
      edge_b_out  <= edge_b_stage;
      tri_edge_tl <= edge_tl_stage;
      origin_out  <= origin_stage;
      tri_box_x0  <= box_x0_stage;
      tri_box_x1  <= box_x1_stage;
      tri_box_y0  <= box_y0_stage;
      tri_box_y1  <= box_y1_stage;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tri_valid       <= 1'b0;
      tri_last        <= 1'b0;
      tri_empty       <= 1'b0;
      tri_count_pulse <= 1'b0;
    end else begin
      if (advance && phase) begin
        tri_valid <= flags_7.present && (flags_7.keep || flags_7.last);
      end else if (tri_ready) begin
        tri_valid <= 1'b0;
      end
      if (advance && phase) begin
        tri_last  <= flags_7.last;
        tri_empty <= !flags_7.keep;
      end
      tri_count_pulse <= advance && phase && flags_7.present && flags_7.counted;
    end
  end

  for (genvar k = 0; k < 3; k++) begin : edge_ports
    assign tri_edge_a[k] = 16'(edge_a_out[k]);
    assign tri_edge_b[k] = 16'(edge_b_out[k]);
    assign tri_edge_c[k] = 32'(edge_c_out[k]);
  end

  assign tri_x0 = origin_out.x;
  assign tri_y0 = origin_out.y;

  for (genvar index = 0; index < ATTRIBUTES; index++) begin : plane_ports
    assign tri_a0[index] = attribute(origin_out, index);
    assign tri_gx[index] = gradient_x_out[index];
    assign tri_gy[index] = gradient_y_out[index];
  end

endmodule
