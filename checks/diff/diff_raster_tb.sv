// ----------------------------------------------------------------------
// diff_raster_tb.sv    Raster, lanes and z-buffer against release
// ----------------------------------------------------------------------

`timescale 1ns/1ps

// ======================================================================
// Bank writes
// ======================================================================

package diff_bank_log;

  typedef struct {
    logic [8:0]  address;
    logic [63:0] mask;
    logic [63:0] data;
  } write_t;

  // Writes of each side, by bank instance
  write_t writes [2][string][$];

endpackage

module diff_bank_probe #(
  parameter int SIDE = 0
) (
  input logic        clk,
  input logic        en,
  input logic        we,
  input logic [8:0]  addr,
  input logic [63:0] wdata,
  input logic [63:0] wmask
);

  import diff_bank_log::*;

  always @(posedge clk) begin
    if (en && we) begin
      writes[SIDE][$sformatf("%m")].push_back('{addr, wmask, wdata & wmask});
    end
  end

endmodule

bind pir_sram_512x64_release diff_bank_probe #(.SIDE(0)) write_probe (
  .clk (clk), .en (en), .we (we), .addr (addr), .wdata (wdata), .wmask (wmask)
);

bind pir_sram_512x64 diff_bank_probe #(.SIDE(1)) write_probe (
  .clk (clk), .en (en), .we (we), .addr (addr), .wdata (wdata), .wmask (wmask)
);

module diff_raster_tb #(
  parameter int LANES = 2
);

  import diff_bank_log::*;

  // ====================================================================
  // Clock, reset and options
  // ====================================================================

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  int unsigned seed;
  string       stimulus;

  // Percentage of cycles with a triangle offered, drawn per pass and unit
  int offer_percent [2];

  // ====================================================================
  // Triangles
  // ====================================================================

  typedef struct packed {
    logic               last;
    logic               empty;
    logic [5:0]         box_x0;
    logic [5:0]         box_x1;
    logic [5:0]         box_y0;
    logic [5:0]         box_y1;
    logic signed [15:0] edge_a2, edge_a1, edge_a0;
    logic signed [15:0] edge_b2, edge_b1, edge_b0;
    logic signed [31:0] edge_c2, edge_c1, edge_c0;
    logic [2:0]         edge_tl;
    logic signed [13:0] x0;
    logic signed [13:0] y0;
    logic [104:0]       a0;
    logic [159:0]       gx;
    logic [159:0]       gy;
  } triangle_t;

  typedef struct {
    logic signed [15:0] sun [3];
    bit                 clear;
    bit                 reset;
    int                 first;
    int                 count;
  } pass_t;

  triangle_t triangles [$];
  pass_t     passes    [$];
  int        first     = 0;
  int        count     = 0;
  logic      running    = 1'b0;
  logic      start_pass = 1'b0;

  // ====================================================================
  // Units
  // ====================================================================

  logic               tri_valid    [2];
  logic               tri_ready    [2];
  triangle_t          tri_record   [2];
  int                 next         [2];
  logic signed [15:0] sun          [3];
  logic               render_start = 1'b0;
  logic               zclear_start = 1'b0;
  logic               render_done  [2];
  logic               zclear_done  [2];
  logic [2:0]         frag_peak    [2];
  logic               walk_done    [2];
  logic               read_en      = 1'b0;
  logic [1:0]         read_bank    = 2'd0;
  logic [8:0]         read_addr    = 9'd0;
  logic [63:0]        read_data    [2];

  logic signed [15:0] edge_a [2][3];
  logic signed [15:0] edge_b [2][3];
  logic signed [31:0] edge_c [2][3];
  logic signed [20:0] a0     [2][5];
  logic signed [31:0] gx     [2][5];
  logic signed [31:0] gy     [2][5];

  for (genvar side = 0; side < 2; side++) begin : g_fields
    assign edge_a[side] = '{tri_record[side].edge_a0, tri_record[side].edge_a1, tri_record[side].edge_a2};
    assign edge_b[side] = '{tri_record[side].edge_b0, tri_record[side].edge_b1, tri_record[side].edge_b2};
    assign edge_c[side] = '{tri_record[side].edge_c0, tri_record[side].edge_c1, tri_record[side].edge_c2};
    for (genvar k = 0; k < 5; k++) begin : g_plane
      assign a0[side][k] = tri_record[side].a0[21 * k +: 21];
      assign gx[side][k] = tri_record[side].gx[32 * k +: 32];
      assign gy[side][k] = tri_record[side].gy[32 * k +: 32];
    end
  end

  // Release pair, joined by quads
  logic               quad_valid;
  logic               quad_ready;
  logic [4:0]         quad_x         [2];
  logic [4:0]         quad_y         [2];
  logic [3:0]         quad_cover     [2];
  logic [19:0]        quad_z_base    [2];
  logic signed [9:0]  quad_nx_base   [2];
  logic signed [9:0]  quad_ny_base   [2];
  logic signed [9:0]  quad_nz_base   [2];
  logic [7:0]         quad_q_base    [2];
  logic signed [21:0] quad_z_offset  [4];
  logic signed [10:0] quad_nx_offset [4];
  logic signed [10:0] quad_ny_offset [4];
  logic signed [10:0] quad_nz_offset [4];
  logic signed [9:0]  quad_q_offset  [4];
  logic [4:0]         quad_round     [4];

  pir_raster_release release_raster (
    .clk (clk), .rst (rst),
    .tri_valid (tri_valid[0]), .tri_ready (tri_ready[0]), .tri_last (tri_record[0].last), .tri_empty (tri_record[0].empty),
    .tri_box_x0 (tri_record[0].box_x0), .tri_box_x1 (tri_record[0].box_x1),
    .tri_box_y0 (tri_record[0].box_y0), .tri_box_y1 (tri_record[0].box_y1),
    .tri_edge_a (edge_a[0]), .tri_edge_b (edge_b[0]), .tri_edge_c (edge_c[0]), .tri_edge_tl (tri_record[0].edge_tl),
    .tri_x0 (tri_record[0].x0), .tri_y0 (tri_record[0].y0), .tri_a0 (a0[0]), .tri_gx (gx[0]), .tri_gy (gy[0]),
    .quad_valid (quad_valid), .quad_ready (quad_ready), .quad_x (quad_x[0]), .quad_y (quad_y[0]), .quad_cover (quad_cover[0]),
    .quad_z_base (quad_z_base[0]), .quad_nx_base (quad_nx_base[0]), .quad_ny_base (quad_ny_base[0]),
    .quad_nz_base (quad_nz_base[0]), .quad_q_base (quad_q_base[0]),
    .quad_z_offset (quad_z_offset), .quad_nx_offset (quad_nx_offset), .quad_ny_offset (quad_ny_offset),
    .quad_nz_offset (quad_nz_offset), .quad_q_offset (quad_q_offset), .quad_round (quad_round),
    .walk_done (walk_done[0])
  );

  pir_zbuf_release #(
    .LANES (LANES)
  ) release_zbuf (
    .clk (clk), .rst (rst),
    .render_start (render_start), .render_done (render_done[0]), .frag_peak (frag_peak[0]),
    .zclear_start (zclear_start), .zclear_done (zclear_done[0]), .sun (sun),
    .quad_valid (quad_valid), .quad_ready (quad_ready), .quad_x (quad_x[0]), .quad_y (quad_y[0]), .quad_cover (quad_cover[0]),
    .quad_z_base (quad_z_base[0]), .quad_nx_base (quad_nx_base[0]), .quad_ny_base (quad_ny_base[0]),
    .quad_nz_base (quad_nz_base[0]), .quad_q_base (quad_q_base[0]),
    .quad_z_offset (quad_z_offset), .quad_nx_offset (quad_nx_offset), .quad_ny_offset (quad_ny_offset),
    .quad_nz_offset (quad_nz_offset), .quad_q_offset (quad_q_offset), .quad_round (quad_round),
    .walk_done (walk_done[0]),
    .shade_read_en (read_en), .shade_read_bank (read_bank), .shade_read_addr (read_addr), .shade_read_data (read_data[0])
  );

  // Current pair, joined by beats
  logic               beat_valid;
  logic               beat_ready;
  logic               beat_pass;
  logic               beat_last;
  logic signed [20:0] lane_z_offset  [LANES];
  logic signed [10:0] lane_nx_offset [LANES];
  logic signed [10:0] lane_ny_offset [LANES];
  logic signed [10:0] lane_nz_offset [LANES];
  logic signed [8:0]  lane_q_offset  [LANES];
  logic [4:0]         lane_round     [LANES];

  pir_raster #(
    .LANES (LANES)
  ) current_raster (
    .clk (clk), .rst (rst),
    .tri_valid (tri_valid[1]), .tri_ready (tri_ready[1]), .tri_last (tri_record[1].last), .tri_empty (tri_record[1].empty),
    .tri_box_x0 (tri_record[1].box_x0), .tri_box_x1 (tri_record[1].box_x1),
    .tri_box_y0 (tri_record[1].box_y0), .tri_box_y1 (tri_record[1].box_y1),
    .tri_edge_a (edge_a[1]), .tri_edge_b (edge_b[1]), .tri_edge_c (edge_c[1]), .tri_edge_tl (tri_record[1].edge_tl),
    .tri_x0 (tri_record[1].x0), .tri_y0 (tri_record[1].y0), .tri_a0 (a0[1]), .tri_gx (gx[1]), .tri_gy (gy[1]),
    .beat_valid (beat_valid), .beat_ready (beat_ready), .beat_pass (beat_pass), .beat_last (beat_last),
    .quad_x (quad_x[1]), .quad_y (quad_y[1]), .quad_cover (quad_cover[1]),
    .quad_z_base (quad_z_base[1]), .quad_nx_base (quad_nx_base[1]), .quad_ny_base (quad_ny_base[1]),
    .quad_nz_base (quad_nz_base[1]), .quad_q_base (quad_q_base[1]),
    .lane_z_offset (lane_z_offset), .lane_nx_offset (lane_nx_offset), .lane_ny_offset (lane_ny_offset),
    .lane_nz_offset (lane_nz_offset), .lane_q_offset (lane_q_offset), .lane_round (lane_round),
    .walk_done (walk_done[1])
  );

  pir_zbuf #(
    .LANES (LANES)
  ) current_zbuf (
    .clk (clk), .rst (rst),
    .render_start (render_start), .render_done (render_done[1]), .frag_peak (frag_peak[1]),
    .zclear_start (zclear_start), .zclear_done (zclear_done[1]), .sun (sun),
    .beat_valid (beat_valid), .beat_ready (beat_ready), .beat_pass (beat_pass), .beat_last (beat_last),
    .quad_x (quad_x[1]), .quad_y (quad_y[1]), .quad_cover (quad_cover[1]),
    .quad_z_base (quad_z_base[1]), .quad_nx_base (quad_nx_base[1]), .quad_ny_base (quad_ny_base[1]),
    .quad_nz_base (quad_nz_base[1]), .quad_q_base (quad_q_base[1]),
    .lane_z_offset (lane_z_offset), .lane_nx_offset (lane_nx_offset), .lane_ny_offset (lane_ny_offset),
    .lane_nz_offset (lane_nz_offset), .lane_q_offset (lane_q_offset), .lane_round (lane_round),
    .walk_done (walk_done[1]),
    .shade_read_en (read_en), .shade_read_bank (read_bank), .shade_read_addr (read_addr), .shade_read_data (read_data[1])
  );

  // ====================================================================
  // Handshakes
  // ====================================================================

  logic offer [2];
  int   done  [2] = '{0, 0};

  always @(posedge clk) begin
    for (int side = 0; side < 2; side++) begin
      offer[side] <= ($urandom % 100) < offer_percent[side];
    end
  end

  for (genvar side = 0; side < 2; side++) begin : g_side
    always @(posedge clk) begin
      if (rst || start_pass) begin
        tri_valid[side] <= 1'b0;
        next[side]      <= 0;
      end else if (!tri_valid[side] || tri_ready[side]) begin
        if (running && next[side] < count && offer[side]) begin
          tri_valid[side]  <= 1'b1;
          tri_record[side] <= triangles[first + next[side]];
          next[side]       <= next[side] + 1;
        end else begin
          tri_valid[side] <= 1'b0;
        end
      end
      if (!rst && render_done[side]) begin
        done[side] <= done[side] + 1;
      end
    end
  end

  // ====================================================================
  // Comparison
  // ====================================================================

  int errors;
  int writes_compared;
  int words_compared;
  int cycles;

  always @(posedge clk) begin
    cycles++;
  end

  task automatic report(string text);
    errors++;
    if (errors <= 8) begin
      $display("MISMATCH %s", text);
    end
  endtask

  // Banks are paired in the order of their instance names, which both
  // versions keep alike.
  task automatic compare_writes(int pass);
    string names [2][$];
    for (int side = 0; side < 2; side++) begin
      foreach (writes[side][name]) begin
        names[side].push_back(name);
      end
    end
    if (names[0].size() != names[1].size()) begin
      report($sformatf("pass %0d written banks release %0d current %0d", pass, names[0].size(), names[1].size()));
      return;
    end
    for (int bank = 0; bank < names[0].size(); bank++) begin
      write_t expected [$];
      write_t actual   [$];
      expected = writes[0][names[0][bank]];
      actual   = writes[1][names[1][bank]];
      if (expected.size() != actual.size()) begin
        report($sformatf("pass %0d bank %0d writes release %0d current %0d", pass, bank, expected.size(), actual.size()));
      end
      for (int k = 0; k < expected.size() && k < actual.size(); k++) begin
        writes_compared++;
        if (expected[k] != actual[k]) begin
          report($sformatf("pass %0d bank %0d write %0d release %03x %016x/%016x current %03x %016x/%016x",
                           pass, bank, k, expected[k].address, expected[k].data, expected[k].mask,
                           actual[k].address, actual[k].data, actual[k].mask));
        end
      end
    end
    writes[0].delete();
    writes[1].delete();
  endtask

  // Every word of every bank through the shade read port. The data of a
  // request sampled at one edge are valid after the next.
  task automatic compare_contents(int pass);
    for (int step = 0; step <= 4 * 512; step++) begin
      read_en   <= step < 4 * 512;
      read_bank <= 2'(step / 512);
      read_addr <= 9'(step % 512);
      @(posedge clk);
      @(negedge clk);
      if (step > 0) begin
        words_compared++;
        if (read_data[0] !== read_data[1]) begin
          report($sformatf("pass %0d bank %0d word %0d release %016x current %016x",
                           pass, (step - 1) / 512, (step - 1) % 512, read_data[0], read_data[1]));
        end
      end
    end
    read_en <= 1'b0;
  endtask

  // ====================================================================
  // Stimulus
  // ====================================================================

  function automatic int pick(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  task automatic load(string path);
    int        file;
    string     kind;
    logic [31:0] value [35];
    file = $fopen(path, "r");
    if (file == 0) begin
      return;
    end
    while ($fscanf(file, "%s", kind) == 1 && kind != "end") begin
      if (kind == "pass") begin
        pass_t pass;
        void'($fscanf(file, "%h %h %h %d %d", value[0], value[1], value[2], value[3], value[4]));
        pass.sun   = '{value[0][15:0], value[1][15:0], value[2][15:0]};
        pass.clear = value[3][0];
        pass.reset = value[4][0];
        pass.first = triangles.size();
        pass.count = 0;
        passes.push_back(pass);
      end else if (kind == "triangle" && passes.size() > 0) begin
        triangle_t record;
        for (int k = 0; k < 35; k++) begin
          void'($fscanf(file, "%h", value[k]));
        end
        record.last    = value[0][0];
        record.empty   = value[1][0];
        record.box_x0  = value[2][5:0];
        record.box_x1  = value[3][5:0];
        record.box_y0  = value[4][5:0];
        record.box_y1  = value[5][5:0];
        record.edge_a0 = value[6][15:0];
        record.edge_b0 = value[7][15:0];
        record.edge_c0 = value[8];
        record.edge_a1 = value[10][15:0];
        record.edge_b1 = value[11][15:0];
        record.edge_c1 = value[12];
        record.edge_a2 = value[14][15:0];
        record.edge_b2 = value[15][15:0];
        record.edge_c2 = value[16];
        record.edge_tl = {value[17][0], value[13][0], value[9][0]};
        record.x0      = value[18][13:0];
        record.y0      = value[19][13:0];
        for (int k = 0; k < 5; k++) begin
          record.a0[21 * k +: 21] = value[20 + 3 * k][20:0];
          record.gx[32 * k +: 32] = value[21 + 3 * k];
          record.gy[32 * k +: 32] = value[22 + 3 * k];
        end
        triangles.push_back(record);
        passes[passes.size() - 1].count++;
      end else begin
        passes.delete();
        break;
      end
    end
    if (kind != "end") begin
      passes.delete();
    end
    $fclose(file);
  endtask

  // ====================================================================
  // Passes
  // ====================================================================

  task automatic finish(string verdict, string reason);
    $display("DIFF raster seed %0d %s lanes %0d passes %0d triangles %0d writes %0d words %0d cycles %0d%s",
             seed, verdict, LANES, passes.size(), triangles.size(), writes_compared, words_compared, cycles, reason);
    $finish(0);
  endtask

  initial begin
    int limit;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("stimulus=%s", stimulus)) begin
      stimulus = "";
    end
    void'($urandom(seed));
    offer_percent = '{100, 100};
    sun           = '{16'sd0, 16'sd0, 16'sd16384};
    load(stimulus);
    if (passes.size() == 0) begin
      finish("FAIL", $sformatf(", no passes read from '%s'", stimulus));
    end
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);

    foreach (passes[pass]) begin
      if (passes[pass].reset) begin
        rst <= 1'b1;
        repeat (pick(1, 4)) @(posedge clk);
        rst <= 1'b0;
        @(posedge clk);
      end
      sun <= passes[pass].sun;
      if (passes[pass].clear) begin
        zclear_start <= 1'b1;
        @(posedge clk);
        zclear_start <= 1'b0;
        limit = cycles + 600;
        while (cycles < limit && !zclear_done[0]) begin
          @(posedge clk);
        end
        repeat (4) @(posedge clk);
      end

      first <= passes[pass].first;
      count <= passes[pass].count;
      for (int side = 0; side < 2; side++) begin
        offer_percent[side] = pick(0, 2) == 0 ? 100 : pick(20, 100);
      end
      start_pass   <= 1'b1;
      render_start <= 1'b1;
      running      <= 1'b1;
      @(posedge clk);
      start_pass   <= 1'b0;
      render_start <= 1'b0;

      // Both pairs take every triangle and finish the pass
      limit = cycles + 20000 + 2200 * passes[pass].count;
      while (done[0] <= pass || done[1] <= pass) begin
        if (cycles > limit) begin
          finish("FAIL", $sformatf(", pass %0d did not finish (release %0d, current %0d passes done)",
                                   pass, done[0], done[1]));
        end
        @(posedge clk);
      end
      running <= 1'b0;
      repeat (10) @(posedge clk);
      if (frag_peak[0] != frag_peak[1]) begin
        report($sformatf("pass %0d frag_peak release %0d current %0d", pass, frag_peak[0], frag_peak[1]));
      end
      compare_writes(pass);
      compare_contents(pass);
    end

    if (errors == 0 && writes_compared > 0) begin
      finish("PASS", "");
    end else begin
      finish("FAIL", $sformatf(", %0d mismatches", errors));
    end
  end

endmodule
