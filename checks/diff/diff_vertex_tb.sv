// ----------------------------------------------------------------------
// diff_vertex_tb.sv    Vertex unit against its release version
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module diff_vertex_tb;

  // ====================================================================
  // Clock, reset and options
  // ====================================================================

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  int unsigned seed;
  int          passes;

  // Percentages of cycles with a post offered and with vtx_ready high,
  // drawn per pass and per unit
  int offer_percent [2];
  int ready_percent [2];

  // ====================================================================
  // Posts and records
  // ====================================================================

  typedef struct packed {
    logic [6:0]        i;
    logic [6:0]        j;
    logic              row_end;
    logic              last;
    logic [15:0]       height;
    logic [7:0]        q;
    logic signed [9:0] nx;
    logic signed [9:0] ny;
    logic signed [9:0] nz;
  } post_t;

  typedef struct packed {
    logic [95:0] cur;
    logic [95:0] above;
    logic [6:0]  i;
    logic [6:0]  j;
    logic        last;
    logic        empty;
  } record_t;

  post_t   posts [$];
  record_t taken [2][$];
  logic    running    = 1'b0;
  logic    start_pass = 1'b0;

  logic signed [15:0] pose_r [9];
  logic signed [23:0] pose_t [3];
  logic [15:0]        focal;
  logic signed [15:0] center_x;
  logic signed [15:0] center_y;
  logic [23:0]        znear;

  // ====================================================================
  // Units
  // ====================================================================

  logic    in_valid  [2];
  logic    in_ready  [2];
  post_t   in_post   [2];
  int      next      [2];
  logic    vtx_valid [2];
  logic    vtx_ready [2];
  record_t vtx       [2];

  pir_vertex_release release_unit (
    .clk (clk), .rst (rst),
    .pose_r (pose_r), .pose_t (pose_t), .focal (focal),
    .center_x (center_x), .center_y (center_y), .znear (znear),
    .in_valid (in_valid[0]), .in_ready (in_ready[0]), .in_i (in_post[0].i), .in_j (in_post[0].j),
    .in_row_end (in_post[0].row_end), .in_last (in_post[0].last), .in_height (in_post[0].height),
    .in_q (in_post[0].q), .in_nx (in_post[0].nx), .in_ny (in_post[0].ny), .in_nz (in_post[0].nz),
    .vtx_valid (vtx_valid[0]), .vtx_ready (vtx_ready[0]), .vtx_cur (vtx[0].cur), .vtx_above (vtx[0].above),
    .vtx_i (vtx[0].i), .vtx_j (vtx[0].j), .vtx_last (vtx[0].last), .vtx_empty (vtx[0].empty)
  );

  pir_vertex current_unit (
    .clk (clk), .rst (rst),
    .pose_r (pose_r), .pose_t (pose_t), .focal (focal),
    .center_x (center_x), .center_y (center_y), .znear (znear),
    .in_valid (in_valid[1]), .in_ready (in_ready[1]), .in_i (in_post[1].i), .in_j (in_post[1].j),
    .in_row_end (in_post[1].row_end), .in_last (in_post[1].last), .in_height (in_post[1].height),
    .in_q (in_post[1].q), .in_nx (in_post[1].nx), .in_ny (in_post[1].ny), .in_nz (in_post[1].nz),
    .vtx_valid (vtx_valid[1]), .vtx_ready (vtx_ready[1]), .vtx_cur (vtx[1].cur), .vtx_above (vtx[1].above),
    .vtx_i (vtx[1].i), .vtx_j (vtx[1].j), .vtx_last (vtx[1].last), .vtx_empty (vtx[1].empty)
  );

  // ====================================================================
  // Handshakes
  // ====================================================================

  logic offer [2];
  logic ready [2];

  always @(posedge clk) begin
    for (int side = 0; side < 2; side++) begin
      offer[side] <= ($urandom % 100) < offer_percent[side];
      ready[side] <= ($urandom % 100) < ready_percent[side];
    end
  end

  for (genvar side = 0; side < 2; side++) begin : g_side
    always @(posedge clk) begin
      if (rst || start_pass) begin
        in_valid[side]  <= 1'b0;
        vtx_ready[side] <= 1'b0;
        next[side]      <= 0;
      end else begin
        vtx_ready[side] <= ready[side];
        if (!in_valid[side] || in_ready[side]) begin
          if (running && next[side] < posts.size() && offer[side]) begin
            in_valid[side] <= 1'b1;
            in_post[side]  <= posts[next[side]];
            next[side]     <= next[side] + 1;
          end else begin
            in_valid[side] <= 1'b0;
          end
        end
        if (vtx_valid[side] && vtx_ready[side]) begin
          taken[side].push_back(vtx[side]);
        end
      end
    end
  end

  // ====================================================================
  // Comparison
  // ====================================================================

  int compared;
  int valid_vertices;
  int errors;

  always @(posedge clk) begin
    while (taken[0].size() > 0 && taken[1].size() > 0) begin
      record_t expected;
      record_t actual;
      expected = taken[0].pop_front();
      actual   = taken[1].pop_front();
      compared++;
      valid_vertices += int'(expected.cur[86]);
      if (expected != actual) begin
        errors++;
        if (errors <= 5) begin
          $display("MISMATCH record %0d release %h", compared, expected);
          $display("MISMATCH record %0d current %h", compared, actual);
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

  function automatic logic signed [15:0] saturate(longint value);
    if (value > 32767) begin
      return 16'sd32767;
    end
    if (value < -32768) begin
      return -16'sd32768;
    end
    return 16'(value);
  endfunction

  bit small_heights;

  task automatic draw_pose(int width, int height);
    int     kind;
    int     spread;
    longint depth;
    longint length;
    kind          = pick(0, 11);
    small_heights = 1'b0;

    // Axis-aligned pose, small depths and power-of-two focal lengths, so
    // that projections fall on exact rounding ties
    if (kind >= 10) begin
      small_heights = 1'b1;
      foreach (pose_r[k]) begin
        pose_r[k] = 16'sd0;
      end
      pose_r[0] = 16'(pick(-3, 3));
      pose_r[2] = 16'sd16384;
      pose_r[4] = 16'(pick(-3, 3));
      pose_r[5] = pick(0, 1) ? 16'sd16384 : -16'sd16384;
      if (pick(0, 1)) begin
        pose_r[8] = 16'(pick(-64, 64));
      end
      pose_t[0] = 24'(pick(-400, 100));
      pose_t[1] = 24'(pick(-400, 400));
      pose_t[2] = 24'(pick(1, 300));
      focal     = 16'((1 << pick(0, 12)) * pick(1, 3));
      center_x  = 16'(pick(-100, 100));
      center_y  = 16'(pick(-100, 100));
      znear     = pick(0, 1) ? 24'd0 : 24'(pick(0, 20));

    // Camera above the terrain looking down
    end else if (kind <= 5) begin
      spread    = pick(0, 3) == 0 ? 6000 : 1500;
      pose_r[0] = saturate(16384 + pick(-spread, spread));
      pose_r[1] = saturate(pick(-spread, spread));
      pose_r[2] = saturate(pick(-spread, spread));
      pose_r[3] = saturate(pick(-spread, spread));
      pose_r[4] = saturate(-16384 + pick(-spread, spread));
      pose_r[5] = saturate(pick(-spread, spread));
      pose_r[6] = saturate(pick(-spread, spread));
      pose_r[7] = saturate(pick(-spread, spread));
      pose_r[8] = saturate(-16384 + pick(-spread, spread));
      if (pick(0, 4) == 0) begin
        pose_r[pick(0, 8)] = 16'($urandom);
      end
      case (pick(0, 3))
        0:       depth = pick(70000, 200000);
        1:       depth = pick(200000, 2000000);
        2:       depth = pick(2000000, 8000000);
        default: depth = pick(66000, 70000);
      endcase
      pose_t[0] = 24'(-longint'(width) * 128 + pick(-3000, 3000));
      pose_t[1] = 24'(longint'(height) * 128 + pick(-3000, 3000));
      pose_t[2] = 24'(depth);
      length    = (4096 * depth) / (longint'(width) * 128 + 1) / 16 * pick(20, 300) / 100;
      if (length > 65535 || pick(0, 9) == 0) begin
        length = 65535;
      end
      focal     = 16'(length < 1 ? 1 : length);
      center_x  = 16'(pick(-600, 600));
      center_y  = 16'(pick(-600, 600));
      if (pick(0, 9) == 0) begin
        center_x = 16'($urandom);
        center_y = 16'($urandom);
      end
      case (pick(0, 3))
        0:       znear = 24'd0;
        1:       znear = 24'(pick(1, 1000));
        2:       znear = 24'(depth - pick(0, 70000));
        default: znear = 24'($urandom);
      endcase

    // Any pose
    end else begin
      foreach (pose_r[k]) begin
        pose_r[k] = 16'($urandom);
      end
      foreach (pose_t[k]) begin
        pose_t[k] = 24'($urandom);
      end
      if (pick(0, 1)) begin
        pose_t[2] = 24'(pick(1, 8388607));
      end
      focal    = 16'($urandom);
      center_x = 16'($urandom);
      center_y = 16'($urandom);
      znear    = pick(0, 1) ? 24'd0 : 24'($urandom);
    end
  endtask

  task automatic make_pass(int width, int height);
    int    style;
    bit    extreme;
    post_t post;
    style   = pick(0, 3);
    extreme = pick(0, 3) == 0;
    for (int j = 0; j < height; j++) begin
      for (int i = 0; i < width; i++) begin
        post.i       = 7'(i);
        post.j       = 7'(j);
        post.row_end = i == width - 1;
        post.last    = (i == width - 1) && (j == height - 1);
        if (small_heights) begin
          post.height = 16'(pick(0, 400));
        end else begin
          case (style)
            0:       post.height = 16'($urandom);
            1:       post.height = 16'(pick(0, 4000));
            2:       post.height = pick(0, 1) ? 16'hFFFF : 16'h0000;
            default: post.height = 16'(pick(60000, 65535));
          endcase
        end
        post.q  = 8'($urandom);
        post.nx = extreme ? (pick(0, 1) ? 10'sd256 : -10'sd256) : 10'(pick(-256, 256));
        post.ny = extreme ? (pick(0, 1) ? 10'sd256 : -10'sd256) : 10'(pick(-256, 256));
        post.nz = extreme ? 10'(pick(0, 1) * 256) : 10'(pick(0, 256));
        posts.push_back(post);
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
    $display("DIFF vertex seed %0d %s passes %0d records %0d vertices %0d cycles %0d%s",
             seed, verdict, passes, compared, valid_vertices, cycles, reason);
    $finish(0);
  endtask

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
    offer_percent = '{100, 100};
    ready_percent = '{100, 100};
    draw_pose(1, 1);
    repeat (4) @(posedge clk);
    rst <= 1'b0;

    for (int pass = 0; pass < passes; pass++) begin
      case (pick(0, 5))
        0:       width = pick(1, 3);
        1:       width = 128;
        default: width = pick(1, 128);
      endcase
      height = pick(0, 4) == 0 ? pick(1, 2) : pick(2, 6);
      if (width * height > 400) begin
        height = 400 / width + 1;
      end
      @(posedge clk);
      posts.delete();
      draw_pose(width, height);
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

      // Both units take every post and drain
      limit = cycles + 400 + 40 * posts.size();
      while (next[0] < posts.size() || next[1] < posts.size() || in_valid[0] || in_valid[1]) begin
        if (cycles > limit) begin
          finish("FAIL", $sformatf(", pass %0d did not finish", pass));
        end
        @(posedge clk);
      end
      limit = cycles + 400;
      while (cycles < limit && (vtx_valid[0] || vtx_valid[1]
                                || taken[0].size() > 0 || taken[1].size() > 0)) begin
        @(posedge clk);
      end
      repeat (100) @(posedge clk);
      if (taken[0].size() != taken[1].size() || vtx_valid[0] || vtx_valid[1]) begin
        errors++;
        $display("MISMATCH pass %0d records left release %0d current %0d", pass, taken[0].size(), taken[1].size());
      end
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
