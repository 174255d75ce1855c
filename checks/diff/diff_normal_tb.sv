// ----------------------------------------------------------------------
// diff_normal_tb.sv    Normal unit against its release version
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module diff_normal_tb;

  // ====================================================================
  // Clock, reset and options
  // ====================================================================

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  int unsigned seed;
  int          passes;

  // Percentages of cycles with a post offered and with out_ready high,
  // drawn per pass and per unit
  int offer_percent [2];
  int ready_percent [2];

  // ====================================================================
  // Posts and outputs
  // ====================================================================

  typedef struct packed {
    logic [15:0] height;
    logic [7:0]  albedo;
  } post_t;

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
  } record_t;

  post_t   posts [$];
  record_t taken [2][$];
  logic    running      = 1'b0;
  logic    start_pass   = 1'b0;
  logic    render_start = 1'b0;
  logic [7:0] region_w  = 8'd1;
  logic [7:0] region_h  = 8'd1;

  // ====================================================================
  // Units
  // ====================================================================

  logic        in_valid  [2];
  logic        in_ready  [2];
  post_t       in_post   [2];
  int          next      [2];
  logic        mask_en   [2];
  logic [8:0]  mask_addr [2];
  logic [31:0] mask_data [2];
  logic        out_valid [2];
  logic        out_ready [2];
  record_t     out       [2];

  pir_normal_release release_unit (
    .clk (clk), .rst (rst),
    .render_start (render_start), .region_w (region_w), .region_h (region_h),
    .post_valid (in_valid[0]), .post_ready (in_ready[0]),
    .post_height (in_post[0].height), .post_albedo (in_post[0].albedo),
    .mask_rd_en (mask_en[0]), .mask_rd_addr (mask_addr[0]), .mask_rd_data (mask_data[0]),
    .out_valid (out_valid[0]), .out_ready (out_ready[0]), .out_i (out[0].i), .out_j (out[0].j),
    .out_row_end (out[0].row_end), .out_last (out[0].last), .out_height (out[0].height),
    .out_q (out[0].q), .out_nx (out[0].nx), .out_ny (out[0].ny), .out_nz (out[0].nz)
  );

  pir_normal current_unit (
    .clk (clk), .rst (rst),
    .render_start (render_start), .region_w (region_w), .region_h (region_h),
    .post_valid (in_valid[1]), .post_ready (in_ready[1]),
    .post_height (in_post[1].height), .post_albedo (in_post[1].albedo),
    .mask_rd_en (mask_en[1]), .mask_rd_addr (mask_addr[1]), .mask_rd_data (mask_data[1]),
    .out_valid (out_valid[1]), .out_ready (out_ready[1]), .out_i (out[1].i), .out_j (out[1].j),
    .out_row_end (out[1].row_end), .out_last (out[1].last), .out_height (out[1].height),
    .out_q (out[1].q), .out_nx (out[1].nx), .out_ny (out[1].ny), .out_nz (out[1].nz)
  );

  // ====================================================================
  // Shadow mask
  // ====================================================================

  // Read data two edges after the request, held until the next read, as
  // from the shadow macro's wrapper. Words are a hash of the address.
  logic [31:0] mask_key;
  logic        mask_pending [2];
  logic [8:0]  mask_read    [2];

  function automatic logic [31:0] mask_word(logic [8:0] address);
    logic [31:0] word;
    word = ({23'd0, address} * 32'h9E37_79B1) ^ mask_key;
    word = word ^ (word >> 15);
    word = word * 32'h85EB_CA77;
    return word ^ (word >> 13);
  endfunction

  always @(posedge clk) begin
    for (int side = 0; side < 2; side++) begin
      mask_pending[side] <= mask_en[side];
      mask_read[side]    <= mask_addr[side];
      if (mask_pending[side]) begin
        mask_data[side] <= mask_word(mask_read[side]);
      end
    end
  end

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
        out_ready[side] <= 1'b0;
        next[side]      <= 0;
      end else begin
        out_ready[side] <= ready[side];
        if (!in_valid[side] || in_ready[side]) begin
          if (running && next[side] < posts.size() && offer[side]) begin
            in_valid[side] <= 1'b1;
            in_post[side]  <= posts[next[side]];
            next[side]     <= next[side] + 1;
          end else begin
            in_valid[side] <= 1'b0;
          end
        end
        if (out_valid[side] && out_ready[side]) begin
          taken[side].push_back(out[side]);
        end
      end
    end
  end

  // ====================================================================
  // Comparison
  // ====================================================================

  int compared;
  int shadowed;
  int errors;

  always @(posedge clk) begin
    while (taken[0].size() > 0 && taken[1].size() > 0) begin
      record_t expected;
      record_t actual;
      expected = taken[0].pop_front();
      actual   = taken[1].pop_front();
      compared++;
      shadowed += int'(expected.q == 8'd0);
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

  task automatic make_pass(int width, int height);
    int    style;
    int    base;
    post_t post;
    style = pick(0, 4);
    base  = pick(0, 65535);
    for (int k = 0; k < width * height; k++) begin
      case (style)
        0:       post.height = 16'($urandom);
        1:       post.height = 16'(base + pick(-300, 300));
        2:       post.height = pick(0, 1) ? 16'hFFFF : 16'h0000;
        3:       post.height = 16'(base + pick(-5000, 5000));
        default: post.height = 16'(pick(0, 3));
      endcase
      post.albedo = 8'($urandom);
      posts.push_back(post);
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
    $display("DIFF normal seed %0d %s passes %0d posts %0d shadowed %0d cycles %0d%s",
             seed, verdict, passes, compared, shadowed, cycles, reason);
    $finish(0);
  endtask

  initial begin
    int width;
    int height;
    int limit;
    int quiet;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("passes=%d", passes)) begin
      passes = 200;
    end
    void'($urandom(seed));
    offer_percent = '{100, 100};
    ready_percent = '{100, 100};
    repeat (4) @(posedge clk);
    rst <= 1'b0;

    for (int pass = 0; pass < passes; pass++) begin
      case (pick(0, 5))
        0:       width = pick(1, 3);
        1:       width = 128;
        default: width = pick(1, 128);
      endcase
      height = pick(0, 4) == 0 ? pick(1, 3) : pick(2, 8);
      if (width * height > 600) begin
        height = 600 / width + 1;
      end
      @(posedge clk);
      posts.delete();
      make_pass(width, height);
      mask_key = $urandom;
      region_w <= 8'(width);
      region_h <= 8'(height);
      for (int side = 0; side < 2; side++) begin
        offer_percent[side] = pick(0, 2) == 0 ? 100 : pick(10, 100);
        ready_percent[side] = pick(0, 2) == 0 ? 100 : pick(10, 100);
      end
      start_pass   <= 1'b1;
      running      <= 1'b1;
      @(posedge clk);
      start_pass   <= 1'b0;
      render_start <= 1'b1;
      @(posedge clk);
      render_start <= 1'b0;

      // Both units take every post and drain
      limit = cycles + 400 + 40 * posts.size();
      while (next[0] < posts.size() || next[1] < posts.size() || in_valid[0] || in_valid[1]) begin
        if (cycles > limit) begin
          finish("FAIL", $sformatf(", pass %0d did not finish", pass));
        end
        @(posedge clk);
      end
      // The row below the region is formed without posts
      quiet = 0;
      limit = cycles + 2000 + 40 * width;
      while (quiet < 100 && cycles < limit) begin
        quiet = (out_valid[0] || out_valid[1]) ? 0 : quiet + 1;
        @(posedge clk);
      end
      if (taken[0].size() != taken[1].size() || out_valid[0] || out_valid[1]) begin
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
