// ----------------------------------------------------------------------
// diff_setup_tb.sv    Triangle setup against its release version
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module diff_setup_tb;

  // ====================================================================
  // Clock, reset and options
  // ====================================================================

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  int unsigned seed;
  int          passes;

  // Percentages of cycles with a new record offered and with tri_ready
  // high, drawn per pass and per unit
  int offer_percent [2];
  int ready_percent [2];

  // ====================================================================
  // Records
  // ====================================================================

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

  typedef struct packed {
    logic [95:0] cur;
    logic [95:0] above;
    logic [6:0]  i;
    logic [6:0]  j;
    logic        last;
    logic        empty;
  } record_t;

  typedef struct packed {
    logic         last;
    logic         empty;
    logic [23:0]  box;
    logic [47:0]  edge_a;
    logic [47:0]  edge_b;
    logic [95:0]  edge_c;
    logic [2:0]   edge_tl;
    logic [27:0]  origin;
    logic [104:0] a0;
    logic [159:0] gx;
    logic [159:0] gy;
  } triangle_t;

  record_t   records [$];
  triangle_t taken   [2][$];
  int        counted [2] = '{0, 0};
  logic      running     = 1'b0;
  logic      start_pass  = 1'b0;

  // ====================================================================
  // Units
  // ====================================================================

  logic               vtx_valid [2];
  logic               vtx_ready [2];
  record_t            vtx       [2];
  int                 next      [2];
  logic               tri_valid [2];
  logic               tri_ready [2];
  logic               tri_last  [2];
  logic               tri_empty [2];
  logic [5:0]         box_x0    [2];
  logic [5:0]         box_x1    [2];
  logic [5:0]         box_y0    [2];
  logic [5:0]         box_y1    [2];
  logic signed [15:0] edge_a    [2][3];
  logic signed [15:0] edge_b    [2][3];
  logic signed [31:0] edge_c    [2][3];
  logic [2:0]         edge_tl   [2];
  logic signed [13:0] x0        [2];
  logic signed [13:0] y0        [2];
  logic signed [20:0] a0        [2][5];
  logic signed [31:0] gx        [2][5];
  logic signed [31:0] gy        [2][5];
  logic               pulse     [2];

  pir_setup_release release_unit (
    .clk (clk), .rst (rst),
    .vtx_valid (vtx_valid[0]), .vtx_ready (vtx_ready[0]),
    .vtx_cur (vtx[0].cur), .vtx_above (vtx[0].above), .vtx_i (vtx[0].i), .vtx_j (vtx[0].j),
    .vtx_last (vtx[0].last), .vtx_empty (vtx[0].empty),
    .tri_valid (tri_valid[0]), .tri_ready (tri_ready[0]), .tri_last (tri_last[0]), .tri_empty (tri_empty[0]),
    .tri_box_x0 (box_x0[0]), .tri_box_x1 (box_x1[0]), .tri_box_y0 (box_y0[0]), .tri_box_y1 (box_y1[0]),
    .tri_edge_a (edge_a[0]), .tri_edge_b (edge_b[0]), .tri_edge_c (edge_c[0]), .tri_edge_tl (edge_tl[0]),
    .tri_x0 (x0[0]), .tri_y0 (y0[0]), .tri_a0 (a0[0]), .tri_gx (gx[0]), .tri_gy (gy[0]),
    .tri_count_pulse (pulse[0])
  );

  pir_setup current_unit (
    .clk (clk), .rst (rst),
    .vtx_valid (vtx_valid[1]), .vtx_ready (vtx_ready[1]),
    .vtx_cur (vtx[1].cur), .vtx_above (vtx[1].above), .vtx_i (vtx[1].i), .vtx_j (vtx[1].j),
    .vtx_last (vtx[1].last), .vtx_empty (vtx[1].empty),
    .tri_valid (tri_valid[1]), .tri_ready (tri_ready[1]), .tri_last (tri_last[1]), .tri_empty (tri_empty[1]),
    .tri_box_x0 (box_x0[1]), .tri_box_x1 (box_x1[1]), .tri_box_y0 (box_y0[1]), .tri_box_y1 (box_y1[1]),
    .tri_edge_a (edge_a[1]), .tri_edge_b (edge_b[1]), .tri_edge_c (edge_c[1]), .tri_edge_tl (edge_tl[1]),
    .tri_x0 (x0[1]), .tri_y0 (y0[1]), .tri_a0 (a0[1]), .tri_gx (gx[1]), .tri_gy (gy[1]),
    .tri_count_pulse (pulse[1])
  );

  // ====================================================================
  // Handshakes
  // ====================================================================

  // A record once offered stays on the port until it is taken.
  for (genvar side = 0; side < 2; side++) begin : g_side
    always @(posedge clk) begin
      if (rst || start_pass) begin
        vtx_valid[side] <= 1'b0;
        tri_ready[side] <= 1'b0;
        next[side]      <= 0;
      end else begin
        tri_ready[side] <= ($urandom % 100) < ready_percent[side];
        if (!vtx_valid[side] || vtx_ready[side]) begin
          if (running && next[side] < records.size() && ($urandom % 100) < offer_percent[side]) begin
            vtx_valid[side] <= 1'b1;
            vtx[side]       <= records[next[side]];
            next[side]      <= next[side] + 1;
          end else begin
            vtx_valid[side] <= 1'b0;
          end
        end
        if (pulse[side]) begin
          counted[side] <= counted[side] + 1;
        end
        if (tri_valid[side] && tri_ready[side]) begin
          taken[side].push_back({tri_last[side], tri_empty[side],
                                 box_x0[side], box_x1[side], box_y0[side], box_y1[side],
                                 edge_a[side][2], edge_a[side][1], edge_a[side][0],
                                 edge_b[side][2], edge_b[side][1], edge_b[side][0],
                                 edge_c[side][2], edge_c[side][1], edge_c[side][0],
                                 edge_tl[side], x0[side], y0[side],
                                 a0[side][4], a0[side][3], a0[side][2], a0[side][1], a0[side][0],
                                 gx[side][4], gx[side][3], gx[side][2], gx[side][1], gx[side][0],
                                 gy[side][4], gy[side][3], gy[side][2], gy[side][1], gy[side][0]});
        end
      end
    end
  end

  // ====================================================================
  // Comparison
  // ====================================================================

  int compared;
  int empty_records;
  int clamped;
  int errors;

  function automatic bit gradient_clamped(logic [159:0] gradients);
    for (int k = 0; k < 5; k++) begin
      if (gradients[32 * k +: 32] == 32'h7FFF_FFFF || gradients[32 * k +: 32] == 32'h8000_0000) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // A culled record carries only its flags to the rasterizer, so its other
  // fields are free.
  always @(posedge clk) begin
    while (taken[0].size() > 0 && taken[1].size() > 0) begin
      triangle_t expected;
      triangle_t actual;
      bit        differs;
      expected = taken[0].pop_front();
      actual   = taken[1].pop_front();
      compared++;
      if (expected.empty) begin
        empty_records++;
        differs = {expected.last, expected.empty} != {actual.last, actual.empty};
      end else begin
        clamped += int'(gradient_clamped(expected.gx) || gradient_clamped(expected.gy));
        differs = expected != actual;
      end
      if (differs) begin
        errors++;
        if (errors <= 5) begin
          $display("MISMATCH triangle %0d release %h", compared, expected);
          $display("MISMATCH triangle %0d current %h", compared, actual);
        end
      end
    end
  end

  // ====================================================================
  // Stimulus
  // ====================================================================

  function automatic int pick(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic logic signed [13:0] coordinate(int value);
    if (value > 4095) begin
      return 14'sd4095;
    end
    if (value < -4096) begin
      return -14'sd4096;
    end
    return 14'(value);
  endfunction

  function automatic logic signed [9:0] normal_component(bit extreme);
    if (extreme) begin
      return pick(0, 1) ? 10'sd256 : -10'sd256;
    end
    return 10'(pick(-256, 256));
  endfunction

  // Grid of projected vertices for one pass. Power-of-two steps make
  // exact areas, so gradients often fall on rounding ties.
  vertex_t grid [130][8];

  task automatic make_pass(int width, int height);
    int style;
    int step;
    int jitter;
    int base_x;
    int base_y;
    int base_z;
    bit extreme;
    record_t record;
    style   = pick(0, 5);
    step    = 1 << pick(1, 6);
    jitter  = pick(0, 3) == 0 ? 0 : pick(1, 6);
    base_x  = pick(-100, 900);
    base_y  = pick(-100, 900);
    while (step > 2 && step * width > 1200) begin
      step = step / 2;
    end
    if (step * width > 1200) begin
      base_x = pick(-1200, 200);
    end
    base_z  = pick(0, (1 << 20) - 1);
    extreme = pick(0, 3) == 0;
    for (int j = 0; j < height; j++) begin
      for (int i = 0; i < width; i++) begin
        vertex_t v;
        v.valid = pick(0, 99) < 95;
        case (style)
          0, 1, 2: begin
            v.x = coordinate(base_x + i * step + pick(-jitter, jitter));
            v.y = coordinate(base_y + j * step + pick(-jitter, jitter));
          end
          3: begin
            v.x = coordinate(pick(-4096, 4095));
            v.y = coordinate(pick(-4096, 4095));
          end
          4: begin
            v.x = pick(0, 1) ? 14'sd4095 : -14'sd4096;
            v.y = coordinate(base_y + j * step * 8 + pick(-jitter, jitter));
          end
          default: begin
            v.x = coordinate(base_x + i * step * 16 + pick(-300, 300));
            v.y = coordinate(base_y - j * step * 16 + pick(-300, 300));
          end
        endcase
        case (pick(0, 3))
          0:       v.z = pick(0, 1) ? 20'hFFFFF : 20'h0;
          1:       v.z = 20'(base_z + pick(-8, 8));
          default: v.z = 20'($urandom);
        endcase
        v.nx = normal_component(extreme && pick(0, 1));
        v.ny = normal_component(extreme && pick(0, 1));
        v.nz = normal_component(extreme && pick(0, 1));
        v.q  = extreme ? (pick(0, 1) ? 8'd255 : 8'd0) : 8'($urandom);
        grid[i][j] = v;
      end
    end

    // Row 0 forms no cell and sends one record only when it is the last row.
    if (height == 1) begin
      record       = '0;
      record.last  = 1'b1;
      record.empty = 1'b1;
      records.push_back(record);
    end
    for (int j = 1; j < height; j++) begin
      for (int i = 0; i < width; i++) begin
        record.cur   = {9'd0, grid[i][j]};
        record.above = {9'd0, grid[i][j - 1]};
        record.i     = 7'(i);
        record.j     = 7'(j);
        record.last  = (i == width - 1) && (j == height - 1);
        record.empty = 1'b0;
        records.push_back(record);
      end
    end
  endtask

  // ====================================================================
  // Passes
  // ====================================================================

  int cycles;

  always @(posedge clk) begin
    cycles++;
  end

  task automatic finish(string verdict, string reason);
    $display("DIFF setup seed %0d %s passes %0d triangles %0d empty %0d clamped %0d counted %0d cycles %0d%s",
             seed, verdict, passes, compared - empty_records, empty_records, clamped, counted[0], cycles, reason);
    $finish(0);
  endtask

  int counted_before [2] = '{0, 0};

  initial begin
    int width;
    int height;
    int limit;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("passes=%d", passes)) begin
      passes = 200;
    end
    void'($urandom(seed));
    repeat (4) @(posedge clk);
    rst <= 1'b0;

    for (int pass = 0; pass < passes; pass++) begin
      case (pick(0, 5))
        0:       width = pick(1, 3);
        1:       width = 128;
        default: width = pick(2, 40);
      endcase
      height = pick(0, 5) == 0 ? pick(1, 2) : pick(2, 8);
      if (width * height > 400) begin
        height = 400 / width + 1;
      end
      @(posedge clk);
      records.delete();
      make_pass(width, height);
      for (int side = 0; side < 2; side++) begin
        offer_percent[side] = pick(0, 2) == 0 ? 100 : pick(10, 100);
        ready_percent[side] = pick(0, 2) == 0 ? 100 : pick(10, 100);
      end
      start_pass <= 1'b1;
      running    <= 1'b1;
      @(posedge clk);
      start_pass <= 1'b0;
      @(posedge clk);

      // Both units take every record and drain
      limit = cycles + 400 + 40 * records.size();
      while (next[0] < records.size() || next[1] < records.size() || vtx_valid[0] || vtx_valid[1]
             || taken[0].size() > 0 || taken[1].size() > 0) begin
        if (cycles > limit) begin
          finish("FAIL", $sformatf(", pass %0d did not finish", pass));
        end
        @(posedge clk);
      end
      repeat (60) @(posedge clk);
      if (taken[0].size() != taken[1].size()) begin
        errors++;
        $display("MISMATCH pass %0d triangle count release %0d current %0d", pass, taken[0].size(), taken[1].size());
      end
      if (counted[0] - counted_before[0] != counted[1] - counted_before[1]) begin
        errors++;
        $display("MISMATCH pass %0d counted release %0d current %0d", pass,
                 counted[0] - counted_before[0], counted[1] - counted_before[1]);
      end
      counted_before = counted;
      running <= 1'b0;
      taken[0].delete();
      taken[1].delete();

      if (pick(0, 3) == 0) begin
        rst <= 1'b1;
        repeat (pick(1, 4)) @(posedge clk);
        rst <= 1'b0;
      end
    end

    if (errors == 0 && compared > 0) begin
      finish("PASS", "");
    end else begin
      finish("FAIL", $sformatf(", %0d mismatches", errors));
    end
  end

endmodule
