// ----------------------------------------------------------------------
// pir_setup.sv    Edge, depth and attribute planes, culling
// ----------------------------------------------------------------------

module pir_setup (
  input  logic               clk,
  input  logic               rst,
  input  logic               render_start,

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

  // Attributes of a corner less those of the origin
  typedef struct packed {
    logic signed [8:0]  q;
    logic signed [10:0] nz;
    logic signed [10:0] ny;
    logic signed [10:0] nx;
    logic signed [20:0] z;
  } offset_t;

  // Origin, offsets and box of a triangle. The x offsets run from the
  // corner to the origin (x0 - x1), as the y gradient takes them.
  typedef struct packed {
    logic [5:0]         box_x0;
    logic [5:0]         box_x1;
    logic [5:0]         box_y0;
    logic [5:0]         box_y1;
    logic signed [13:0] x1_to_x0;
    logic signed [13:0] x2_to_x0;
    logic signed [13:0] y0_to_y1;
    logic signed [13:0] y0_to_y2;
    offset_t [2:1]      corner;
    vertex_t            origin;
  } relative_t;

  // Attribute order z, nx, ny, nz, q
  localparam int ATTRIBUTES           = 5;
  localparam int DIFFERENCE_WIDTH [5] = '{21, 11, 11, 11, 9};
  localparam int GRADIENT_WIDTH [5]   = '{34, 24, 24, 24, 22};
  localparam int AREA_WIDTH           = 26;

  function automatic logic signed [20:0] attribute(vertex_t v, int index);
    case (index)
      0:       attribute = {1'b0, v.z};
      1:       attribute = 21'(v.nx);
      2:       attribute = 21'(v.ny);
      3:       attribute = 21'(v.nz);
      default: attribute = {13'b0, v.q};
    endcase
  endfunction

  function automatic offset_t offset(vertex_t corner, vertex_t origin);
    offset.z  = 21'(attribute(corner, 0) - attribute(origin, 0));
    offset.nx = 11'(attribute(corner, 1) - attribute(origin, 1));
    offset.ny = 11'(attribute(corner, 2) - attribute(origin, 2));
    offset.nz = 11'(attribute(corner, 3) - attribute(origin, 3));
    offset.q  = 9'(attribute(corner, 4) - attribute(origin, 4));
  endfunction

  function automatic logic signed [20:0] attribute_offset(offset_t corner, int index);
    case (index)
      0:       attribute_offset = corner.z;
      1:       attribute_offset = 21'(corner.nx);
      2:       attribute_offset = 21'(corner.ny);
      3:       attribute_offset = 21'(corner.nz);
      default: attribute_offset = 21'(corner.q);
    endcase
  endfunction

  // Valid vertices lie within -4096 to 4095 in x and y, and every other
  // triangle is culled, so offsets are kept in 14 bits and coordinates
  // enter products with 13 bits.
  function automatic logic signed [12:0] trim(logic signed [13:0] coordinate);
    trim = coordinate[12:0];
  endfunction

  // Each triangle takes two cycles in every stage. The shared multipliers
  // form the x gradients in phase 0 and the y gradients in phase 1. The
  // x gradients wait in a staging register, and the whole record moves
  // to the output in phase 1. Only a phase 1 cycle that
  // finds the output still held stalls the pipeline, so a raster that
  // takes a record one cycle after it appears costs no cycle. Section
  // titles give the cycles after issue that a stage spans, and register
  // names end in the first cycle of their value. A render's first front
  // clock edge comes with render_start and sets phase to 1, whatever
  // earlier passes left, so that a render's cycle pairing depends only on
  // its own inputs. From reset, phase takes the same value at that edge.
  logic phase;
  logic advance;

  assign advance = !(phase && tri_valid && !tri_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 1'b0;
    end else if (render_start) begin
      phase <= 1'b1;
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
  // Triangle issue, edge constants and area, cycles 0 and 1
  // ====================================================================

  triangle_t issue;
  flags_t    issue_flags;

  assign issue.corner[0] = cell_second ? cell_b : cell_a;
  assign issue.corner[1] = cell_second ? cell_d : cell_b;
  assign issue.corner[2] = cell_c;

  assign issue_flags.present = cell_busy;
  assign issue_flags.last    = cell_busy && cell_last && (cell_second || cell_closing);
  assign issue_flags.counted = cell_busy && !cell_closing;
  assign issue_flags.keep    = cell_busy && !cell_closing && issue.corner[0].valid && issue.corner[1].valid && issue.corner[2].valid;

  // x1*y2, x2*y1, x2*y0 in phase 0, x0*y2, x0*y1, x1*y0 in phase 1
  logic signed [12:0] issue_x [3];
  logic signed [12:0] issue_y [3];
  logic signed [12:0] factor_x [3];
  logic signed [12:0] factor_y [3];
  logic signed [25:0] edge_product [3];
  logic signed [25:0] edge_product_1 [3];
  logic signed [26:0] edge_c [3];

  for (genvar k = 0; k < 3; k++) begin : issue_corners
    assign issue_x[k] = trim(issue.corner[k].x);
    assign issue_y[k] = trim(issue.corner[k].y);
  end

  assign factor_x[0] = phase ? issue_x[0] : issue_x[1];
  assign factor_x[1] = phase ? issue_x[0] : issue_x[2];
  assign factor_x[2] = phase ? issue_x[1] : issue_x[2];
  assign factor_y[0] = issue_y[2];
  assign factor_y[1] = issue_y[1];
  assign factor_y[2] = issue_y[0];

  for (genvar k = 0; k < 3; k++) begin : edge_products
    assign edge_product[k] = 26'(factor_x[k] * factor_y[k]);
  end

  assign edge_c[0] = 27'(edge_product_1[0]) - 27'(edge_product_1[1]);
  assign edge_c[1] = 27'(edge_product_1[2]) - 27'(edge_product[0]);
  assign edge_c[2] = 27'(edge_product[1]) - 27'(edge_product[2]);

  // The edge constants sum to the area. With valid corners the area
  // lies within 2**26, so 27 bits hold it.
  logic signed [26:0] edge_c_2 [3];
  triangle_t          triangle_2;
  flags_t             flags_2;
  logic signed [26:0] area;

  assign area = edge_c_2[0] + edge_c_2[1] + edge_c_2[2];

  always_ff @(posedge clk) begin
    if (advance && !phase) begin
      edge_product_1 <= edge_product;
    end
    if (advance && phase) begin
      edge_c_2   <= edge_c;
      triangle_2 <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flags_2 <= '0;
    end else if (advance && phase) begin
      flags_2 <= issue_flags;
    end
  end

  // ====================================================================
  // Reciprocal of the area, cycles 2 to 4
  // ====================================================================

  logic [15:0]           reciprocal;
  logic [4:0]            exponent;
  logic [AREA_WIDTH-1:0] power;

  pir_recip_serial #(
    .WIDTH      (AREA_WIDTH)
  ) area_reciprocal (
    .clk        (clk),
    .enable     (advance),
    .start      (!phase),
    .divisor    (area[AREA_WIDTH-1:0]),
    .reciprocal (reciprocal),
    .exponent   (exponent),
    .power      (power)
  );

  // ====================================================================
  // Box and offsets, cycles 2 and 3
  // ====================================================================

  // Bounding box in pixels. A flag ab_order is set when a < b or, at
  // the choice of the caller, a <= b, since ties give the same value.
  function automatic logic signed [13:0] minimum3(logic signed [13:0] a, logic signed [13:0] b, logic signed [13:0] c,
                                                  logic ab_order, logic ac_order, logic bc_order);
    minimum3 = ab_order ? (ac_order ? a : c) : (bc_order ? b : c);
  endfunction

  function automatic logic signed [13:0] maximum3(logic signed [13:0] a, logic signed [13:0] b, logic signed [13:0] c,
                                                  logic ab_order, logic ac_order, logic bc_order);
    maximum3 = ab_order ? (bc_order ? c : b) : (ac_order ? c : a);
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

  for (genvar k = 0; k < 3; k++) begin : corners
    assign corner_x[k] = triangle_2.corner[k].x;
    assign corner_y[k] = triangle_2.corner[k].y;
  end

  // Differences in 15 bits order the corners, and their low bits are
  // the offsets
  logic signed [14:0] x1_to_x0;
  logic signed [14:0] x2_to_x0;
  logic signed [14:0] x2_to_x1;
  logic signed [14:0] y0_to_y1;
  logic signed [14:0] y0_to_y2;
  logic signed [14:0] y1_to_y2;
  logic               x0_before_x1;
  logic               x0_before_x2;
  logic               x1_before_x2;
  logic               y0_before_y1;
  logic               y0_before_y2;
  logic               y1_before_y2;

  assign x1_to_x0 = 15'(corner_x[0]) - 15'(corner_x[1]);
  assign x2_to_x0 = 15'(corner_x[0]) - 15'(corner_x[2]);
  assign x2_to_x1 = 15'(corner_x[1]) - 15'(corner_x[2]);
  assign y0_to_y1 = 15'(corner_y[1]) - 15'(corner_y[0]);
  assign y0_to_y2 = 15'(corner_y[2]) - 15'(corner_y[0]);
  assign y1_to_y2 = 15'(corner_y[2]) - 15'(corner_y[1]);

  assign x0_before_x1 = x1_to_x0 < 0;
  assign x0_before_x2 = x2_to_x0 < 0;
  assign x1_before_x2 = x2_to_x1 < 0;
  assign y0_before_y1 = y0_to_y1 >= 0;
  assign y0_before_y2 = y0_to_y2 >= 0;
  assign y1_before_y2 = y1_to_y2 >= 0;

  assign box_x0    = first_pixel(minimum3(corner_x[0], corner_x[1], corner_x[2], x0_before_x1, x0_before_x2, x1_before_x2));
  assign box_x1    = last_pixel(maximum3(corner_x[0], corner_x[1], corner_x[2], x0_before_x1, x0_before_x2, x1_before_x2));
  assign box_y0    = first_pixel(minimum3(corner_y[0], corner_y[1], corner_y[2], y0_before_y1, y0_before_y2, y1_before_y2));
  assign box_y1    = last_pixel(maximum3(corner_y[0], corner_y[1], corner_y[2], y0_before_y1, y0_before_y2, y1_before_y2));
  assign box_empty = box_x0 > box_x1 || box_y0 > box_y1;

  relative_t          triangle_4;
  flags_t             flags_4;
  logic signed [26:0] edge_c_4 [3];

  always_ff @(posedge clk) begin
    if (advance && phase) begin
      triangle_4.origin    <= triangle_2.corner[0];
      triangle_4.corner[1] <= offset(triangle_2.corner[1], triangle_2.corner[0]);
      triangle_4.corner[2] <= offset(triangle_2.corner[2], triangle_2.corner[0]);
      triangle_4.x1_to_x0  <= x1_to_x0[13:0];
      triangle_4.x2_to_x0  <= x2_to_x0[13:0];
      triangle_4.y0_to_y1  <= y0_to_y1[13:0];
      triangle_4.y0_to_y2  <= y0_to_y2[13:0];
      triangle_4.box_x0    <= box_x0[5:0];
      triangle_4.box_x1    <= box_x1[5:0];
      triangle_4.box_y0    <= box_y0[5:0];
      triangle_4.box_y1    <= box_y1[5:0];
      edge_c_4             <= edge_c_2;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flags_4 <= '0;
    end else if (advance && phase) begin
      flags_4      <= flags_2;
      flags_4.keep <= flags_2.keep && area > 0 && !box_empty;
    end
  end

  // ====================================================================
  // Attribute planes, cycles 4 to 7
  // ====================================================================

  vertex_t            origin_4;
  logic signed [13:0] coordinate_a;
  logic signed [13:0] coordinate_b;
  logic [4:0]         exponent_6;

  assign origin_4 = triangle_4.origin;

  // gx = d1 * (y2 - y0) - d2 * (y1 - y0) in phase 0 and
  // gy = d1 * (x0 - x2) - d2 * (x0 - x1) in phase 1
  assign coordinate_a = phase ? triangle_4.x2_to_x0 : triangle_4.y0_to_y2;
  assign coordinate_b = phase ? triangle_4.x1_to_x0 : triangle_4.y0_to_y1;

  always_ff @(posedge clk) begin
    if (advance) begin
      exponent_6 <= exponent;
    end
  end

  // Rounding bias and overflow reach, shared by the planes. A product
  // bit k at or above 31 + exponent must equal the sign.
  logic [27:0] half;
  logic [15:0] reach;

  assign half = {power, 2'b00};

  for (genvar k = 0; k < 16; k++) begin : overflow_reach
    assign reach[k] = exponent_6 <= 5'(k);
  end

  logic signed [31:0] gradient_x_out [ATTRIBUTES];
  logic signed [31:0] gradient_y_out [ATTRIBUTES];

  for (genvar index = 0; index < ATTRIBUTES; index++) begin : plane
    localparam int DW = DIFFERENCE_WIDTH[index];
    localparam int GW = GRADIENT_WIDTH[index];
    localparam int PW = GW + 15;

    // Numerator
    logic signed [DW-1:0] difference_1;
    logic signed [DW-1:0] difference_2;
    logic signed [GW-1:0] gradient_5;

    assign difference_1 = DW'(attribute_offset(triangle_4.corner[1], index));
    assign difference_2 = DW'(attribute_offset(triangle_4.corner[2], index));

    always_ff @(posedge clk) begin
      if (advance) begin
        gradient_5 <= GW'(difference_1 * coordinate_a) - GW'(difference_2 * coordinate_b);
      end
    end

    // Times the reciprocal, with the rounding bias in the same sum. The
    // reciprocal is positive, so the product takes the sign of the
    // numerator, and a negative product gets half less one. The low three
    // bits always shift out, so the register keeps the sum over 8.
    logic signed [16:0]   reciprocal_signed;
    logic signed [PW-1:0] biased;
    logic signed [PW-4:0] product_6;

    assign reciprocal_signed = {1'b0, reciprocal};
    assign biased            = PW'(gradient_5 * reciprocal_signed) + PW'(half) - PW'(gradient_5[GW-1]);

    always_ff @(posedge clk) begin
      if (advance) begin
        product_6 <= biased[PW-1:3];
      end
    end

    // Shift and clamp to 32 bits. The clamp is a mask, so that the
    // limit takes the sign.
    logic signed [PW-4:0] shifted;
    logic                 sign;
    logic                 overflow;
    logic [31:0]          limit;
    logic [31:0]          saturate;
    logic signed [31:0]   result;

    assign shifted = product_6 >>> exponent_6;
    assign sign    = product_6[PW-4];

    always_comb begin
      overflow = 1'b0;
      for (int k = 31; k < PW - 4; k++) begin
        overflow = overflow || (reach[k-31] && product_6[k] != sign);
      end
    end

    assign limit    = {sign, {31{!sign}}};
    assign saturate = {32{overflow}};
    assign result   = (shifted[31:0] & ~saturate) | (limit & saturate);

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
  // Edge coefficients, cycles 4 and 5
  // ====================================================================

  // a = (y1 - y2, y2 - y0, y0 - y1) and b = (x2 - x1, x0 - x2, x1 - x0),
  // exact in 14 bits from the offsets
  logic signed [13:0] edge_a [3];
  logic signed [13:0] edge_b [3];
  logic [2:0]         edge_top_left;

  assign edge_a[0] = triangle_4.y0_to_y1 - triangle_4.y0_to_y2;
  assign edge_a[1] = triangle_4.y0_to_y2;
  assign edge_a[2] = -triangle_4.y0_to_y1;
  assign edge_b[0] = triangle_4.x1_to_x0 - triangle_4.x2_to_x0;
  assign edge_b[1] = triangle_4.x2_to_x0;
  assign edge_b[2] = -triangle_4.x1_to_x0;

  for (genvar k = 0; k < 3; k++) begin : edges
    assign edge_top_left[k] = edge_a[k] > 0 || (edge_a[k] == 0 && edge_b[k] > 0);
  end

  logic signed [26:0] edge_c_6 [3];
  logic signed [13:0] edge_a_6 [3];
  logic signed [13:0] edge_b_6 [3];
  logic [2:0]         edge_tl_6;
  vertex_t            origin_6;
  logic [5:0]         box_x0_6;
  logic [5:0]         box_x1_6;
  logic [5:0]         box_y0_6;
  logic [5:0]         box_y1_6;
  flags_t             flags_6;

  always_ff @(posedge clk) begin
    if (advance && phase) begin
      edge_c_6  <= edge_c_4;
      edge_a_6  <= edge_a;
      edge_b_6  <= edge_b;
      edge_tl_6 <= edge_top_left;
      origin_6  <= origin_4;
      box_x0_6  <= triangle_4.box_x0;
      box_x1_6  <= triangle_4.box_x1;
      box_y0_6  <= triangle_4.box_y0;
      box_y1_6  <= triangle_4.box_y1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flags_6 <= '0;
    end else if (advance && phase) begin
      flags_6 <= flags_4;
    end
  end

  // ====================================================================
  // Triangle record
  // ====================================================================

  // Gradients finish in cycles 6 and 7, and the record loads at the end
  // of cycle 7.
  logic signed [26:0] edge_c_out [3];
  logic signed [13:0] edge_a_out [3];
  logic signed [13:0] edge_b_out [3];
  vertex_t            origin_out;

  always_ff @(posedge clk) begin
    if (advance && phase) begin
      edge_c_out  <= edge_c_6;
      edge_a_out  <= edge_a_6;
      edge_b_out  <= edge_b_6;
      tri_edge_tl <= edge_tl_6;
      origin_out  <= origin_6;
      tri_box_x0  <= box_x0_6;
      tri_box_x1  <= box_x1_6;
      tri_box_y0  <= box_y0_6;
      tri_box_y1  <= box_y1_6;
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
        tri_valid <= flags_6.present && (flags_6.keep || flags_6.last);
      end else if (tri_ready) begin
        tri_valid <= 1'b0;
      end
      if (advance && phase) begin
        tri_last  <= flags_6.last;
        tri_empty <= !flags_6.keep;
      end
      tri_count_pulse <= advance && phase && flags_6.present && flags_6.counted;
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
