// ----------------------------------------------------------------------
// pir_zbuf.sv    Shading lanes and z-buffer read-modify-write
// ----------------------------------------------------------------------

module pir_zbuf #(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               rst,

  // Commands
  input  logic               render_start,
  output logic               render_done,
  output logic [2:0]         frag_peak,
  input  logic               zclear_start,
  output logic               zclear_done,
  input  logic signed [15:0] sun [3],

  // Beats of covered quads from the rasterizer
  input  logic               beat_valid,
  output logic               beat_ready,
  input  logic               beat_pass,
  input  logic               beat_last,
  input  logic [4:0]         quad_x,
  input  logic [4:0]         quad_y,
  input  logic [3:0]         quad_cover,
  input  logic [19:0]        quad_z_base,
  input  logic signed [9:0]  quad_nx_base,
  input  logic signed [9:0]  quad_ny_base,
  input  logic signed [9:0]  quad_nz_base,
  input  logic [7:0]         quad_q_base,
  input  logic signed [20:0] lane_z_offset  [LANES],
  input  logic signed [10:0] lane_nx_offset [LANES],
  input  logic signed [10:0] lane_ny_offset [LANES],
  input  logic signed [10:0] lane_nz_offset [LANES],
  input  logic signed [8:0]  lane_q_offset  [LANES],
  input  logic [4:0]         lane_round     [LANES],
  input  logic               walk_done,

  // Shade reads for the readout, data two cycles after the request
  input  logic               shade_read_en,
  input  logic [1:0]         shade_read_bank,
  input  logic [8:0]         shade_read_addr,
  output logic [63:0]        shade_read_data
);

  // A quad is shaded in one pass per LANES pixels. Pixel p goes to lane
  // p % LANES in pass p / LANES, and the rasterizer skips a pass without
  // a covered pixel.
  localparam int PASSES = (4 + LANES - 1) / LANES;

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

  localparam logic [3:0]  PASS0_PIXELS = pass_pixels(0);
  localparam logic [3:0]  PASS1_PIXELS = pass_pixels(1);
  localparam logic [63:0] CLEAR_WORD   = {20'hFFFFF, 12'h000, 20'hFFFFF, 12'h000};

  logic hold;
  logic advance;

  assign advance    = !hold;
  assign beat_ready = advance;

  // ====================================================================
  // Lanes
  // ====================================================================

  logic [19:0] lane_depth [LANES];
  logic [11:0] lane_shade [LANES];

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    localparam int  FIRST_PIXEL  = k;
    localparam bit  HAS_SECOND   = (k + LANES) < 4;
    localparam int  SECOND_PIXEL = HAS_SECOND ? k + LANES : k;

    logic [1:0] pixel;
    logic       pixel_valid;

    assign pixel       = 2'((beat_pass && HAS_SECOND) ? SECOND_PIXEL : FIRST_PIXEL);
    assign pixel_valid = beat_valid && quad_cover[pixel] && (!beat_pass || HAS_SECOND);

    pir_lane u_lane (
      .clk          (clk),
      .rst          (rst),
      .advance      (advance),
      .in_valid     (pixel_valid),
      .in_z_base    (quad_z_base),
      .in_nx_base   (quad_nx_base),
      .in_ny_base   (quad_ny_base),
      .in_nz_base   (quad_nz_base),
      .in_q_base    (quad_q_base),
      .in_z_offset  (lane_z_offset[k]),
      .in_nx_offset (lane_nx_offset[k]),
      .in_ny_offset (lane_ny_offset[k]),
      .in_nz_offset (lane_nz_offset[k]),
      .in_q_offset  (lane_q_offset[k]),
      .in_round     (lane_round[k]),
      .sun_x        (sun[0]),
      .sun_y        (sun[1]),
      .sun_z        (sun[2]),
      .out_depth    (lane_depth[k]),
      .out_shade    (lane_shade[k])
    );
  end

  // ====================================================================
  // Beat tags, in step with the lane stages
  // ====================================================================

  // Stages 1 and 2 hold with the lanes. Stage 2 issues the bank reads
  // (Z0), stage 3 waits for the read data (Z1), stage 4 compares and
  // merges (Z2) and stage 5 writes (Z3).
  logic       stage_valid   [1:5];
  logic       stage_last    [1:4];
  logic       stage_pass    [1:4];
  logic       stage_pair    [1:5];
  logic [8:0] stage_address [1:5];
  logic [3:0] stage_cover   [1:4];
  logic [1:0] stage_forward [3:4][2];
  logic [1:0] write_rows;

  logic       quad_pair;
  logic [8:0] quad_address;

  assign quad_pair    = quad_x[0] ^ quad_y[0];
  assign quad_address = {quad_y, quad_x[4:1]};

  function automatic logic [1:0] rows_of(input logic [3:0] pixels);
    return {pixels[3] || pixels[2], pixels[1] || pixels[0]};
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 1; s <= 5; s++) begin
        stage_valid[s] <= 1'b0;
      end
    end else begin
      if (advance) begin
        stage_valid[1] <= beat_valid;
        stage_valid[2] <= stage_valid[1];
      end
      stage_valid[3] <= advance && stage_valid[2];
      stage_valid[4] <= stage_valid[3];
      stage_valid[5] <= stage_valid[4] && stage_last[4];
    end
  end

  logic [1:0] forward_issue [2];
  logic [1:0] need_issue;

  always_ff @(posedge clk) begin
    if (advance && beat_valid) begin
      stage_last[1]    <= beat_last;
      stage_pass[1]    <= beat_pass;
      stage_pair[1]    <= quad_pair;
      stage_address[1] <= quad_address;
      stage_cover[1]   <= quad_cover;
    end
    if (advance && stage_valid[1]) begin
      stage_last[2]    <= stage_last[1];
      stage_pass[2]    <= stage_pass[1];
      stage_pair[2]    <= stage_pair[1];
      stage_address[2] <= stage_address[1];
      stage_cover[2]   <= stage_cover[1];
    end
    if (advance && stage_valid[2]) begin
      stage_last[3]    <= stage_last[2];
      stage_pass[3]    <= stage_pass[2];
      stage_pair[3]    <= stage_pair[2];
      stage_address[3] <= stage_address[2];
      stage_cover[3]   <= stage_cover[2];
      stage_forward[3] <= forward_issue;
    end
    if (stage_valid[3]) begin
      stage_last[4]    <= stage_last[3];
      stage_pass[4]    <= stage_pass[3];
      stage_pair[4]    <= stage_pair[3];
      stage_address[4] <= stage_address[3];
      stage_cover[4]   <= stage_cover[3];
      stage_forward[4] <= stage_forward[3];
    end
    if (stage_valid[4] && stage_last[4]) begin
      stage_pair[5]    <= stage_pair[4];
      stage_address[5] <= stage_address[4];
      write_rows       <= rows_of(stage_cover[4]);
    end
  end

  // ====================================================================
  // Hazards, decided one cycle ahead of the issue
  // ====================================================================

  // The quad that will stand in stage 2 next cycle is compared with the
  // quads that will then stand in stages 3, 4 and 5. A row found in one
  // of them takes that quad's merged word instead of a bank read, the
  // newest one first. A row that must still be read waits while stage 5
  // writes the same bank. Deciding a cycle early keeps the stall and the
  // bank enables straight out of registers.
  logic       candidate_valid;
  logic       candidate_pair;
  logic [8:0] candidate_address;
  logic [1:0] candidate_rows;
  logic       older_valid   [1:3];
  logic       older_pair    [1:3];
  logic [8:0] older_address [1:3];
  logic [1:0] older_rows    [1:3];
  logic [1:0] match         [1:3];
  logic [1:0] forward_next  [2];
  logic [1:0] need_next;
  logic       conflict;

  assign candidate_valid   = hold ? (stage_valid[2] && stage_last[2]) : (stage_valid[1] && stage_last[1]);
  assign candidate_pair    = hold ? stage_pair[2]    : stage_pair[1];
  assign candidate_address = hold ? stage_address[2] : stage_address[1];
  assign candidate_rows    = hold ? rows_of(stage_cover[2]) : rows_of(stage_cover[1]);

  assign older_valid[1]   = !hold && stage_valid[2] && stage_last[2];
  assign older_pair[1]    = stage_pair[2];
  assign older_address[1] = stage_address[2];
  assign older_rows[1]    = rows_of(stage_cover[2]);

  assign older_valid[2]   = stage_valid[3] && stage_last[3];
  assign older_pair[2]    = stage_pair[3];
  assign older_address[2] = stage_address[3];
  assign older_rows[2]    = rows_of(stage_cover[3]);

  assign older_valid[3]   = stage_valid[4] && stage_last[4];
  assign older_pair[3]    = stage_pair[4];
  assign older_address[3] = stage_address[4];
  assign older_rows[3]    = rows_of(stage_cover[4]);

  for (genvar d = 1; d <= 3; d++) begin : g_match
    logic same_quad;

    assign same_quad = older_valid[d] && (older_pair[d] == candidate_pair) && (older_address[d] == candidate_address);
    assign match[d]  = same_quad ? older_rows[d] : 2'b00;
  end

  for (genvar r = 0; r < 2; r++) begin : g_row_hazard
    assign forward_next[r] = match[1][r] ? 2'd1 :
                             match[2][r] ? 2'd2 :
                             match[3][r] ? 2'd3 : 2'd0;
    assign need_next[r]    = candidate_rows[r] && (forward_next[r] == 2'd0);
  end

  assign conflict = older_valid[3] && (older_pair[3] == candidate_pair) && ((need_next & older_rows[3]) != 2'b00);

  // A stall of one cycle puts the following quad three cycles behind the
  // last quad of its pair, so it stalls too, and the stream would settle
  // at one quad every two cycles. The stall is stretched by a cycle when
  // the quad behind would otherwise meet the write of the quad issued
  // just before the stall, which brings the pairs back into step.
  logic follower_valid;
  logic stretch;

  assign follower_valid = stage_valid[1] && stage_last[1];
  assign stretch        = hold && follower_valid && older_valid[2]
                       && (stage_pair[1] == older_pair[2])
                       && (stage_address[1] != older_address[2])
                       && ((rows_of(stage_cover[1]) & older_rows[2]) != 2'b00)
                       && !((candidate_pair == older_pair[2]) && ((need_next & older_rows[2]) != 2'b00));

  always_ff @(posedge clk) begin
    if (rst) begin
      hold <= 1'b0;
    end else begin
      hold <= candidate_valid && (conflict || stretch);
    end
  end

  always_ff @(posedge clk) begin
    forward_issue <= forward_next;
    need_issue    <= need_next;
  end

  logic issue;

  assign issue = stage_valid[2] && stage_last[2] && !hold;

  // ====================================================================
  // Banks
  // ====================================================================

  logic        clear_busy;
  logic [8:0]  clear_address;
  logic [63:0] bank_rdata [4];
  logic [63:0] write_word [2];

  for (genvar b = 0; b < 4; b++) begin : g_bank
    localparam bit PAIR = 1'(b / 2);
    localparam int ROW  = b % 2;

    logic       read_quad;
    logic       write_quad;
    logic       read_shade;
    logic       enable;
    logic       write_enable;
    logic [8:0] address;

    assign read_quad    = issue && (stage_pair[2] == PAIR) && need_issue[ROW];
    assign write_quad   = stage_valid[5] && (stage_pair[5] == PAIR) && write_rows[ROW];
    assign read_shade   = shade_read_en && (shade_read_bank == 2'(b));
    assign enable       = clear_busy || read_quad || write_quad || read_shade;
    assign write_enable = clear_busy || write_quad;
    assign address      = clear_busy ? clear_address    :
                          write_quad ? stage_address[5] :
                          read_quad  ? stage_address[2] : shade_read_addr;

    pir_sram_512x64 u_bank (
      .clk   (clk),
      .en    (enable),
      .we    (write_enable),
      .addr  (address),
      .wdata (clear_busy ? CLEAR_WORD : write_word[ROW]),
      .wmask ({64{1'b1}}),
      .rdata (bank_rdata[b])
    );
  end

  // ====================================================================
  // Compare and merge
  // ====================================================================

  // Lane results of earlier passes wait here for the quad's last pass
  logic [19:0] pixel_depth [4];
  logic [11:0] pixel_shade [4];

  if (PASSES == 1) begin : g_direct
    for (genvar p = 0; p < 4; p++) begin : g_pixel
      assign pixel_depth[p] = lane_depth[p];
      assign pixel_shade[p] = lane_shade[p];
    end
  end else begin : g_assembled
    logic [19:0] held_depth [LANES];
    logic [11:0] held_shade [LANES];

    always_ff @(posedge clk) begin
      if (stage_valid[4] && !stage_last[4]) begin
        held_depth <= lane_depth;
        held_shade <= lane_shade;
      end
    end

    // A pixel of the second pass is covered only when the quad's last
    // beat is that pass, so it comes from its lane in every case.
    for (genvar p = 0; p < 4; p++) begin : g_pixel
      localparam int  LANE = p % LANES;
      localparam bit  PASS = 1'(p / LANES);

      if (PASS) begin : g_second
        assign pixel_depth[p] = lane_depth[LANE];
        assign pixel_shade[p] = lane_shade[LANE];
      end else begin : g_first
        assign pixel_depth[p] = stage_pass[4] ? held_depth[LANE] : lane_depth[LANE];
        assign pixel_shade[p] = stage_pass[4] ? held_shade[LANE] : lane_shade[LANE];
      end
    end
  end

  // Merged words of the three quads before, for forwarding
  logic [63:0] capture_1 [2];
  logic [63:0] capture_2 [2];
  logic        capture_1_loaded;
  logic [63:0] merged [2];

  for (genvar r = 0; r < 2; r++) begin : g_merge
    logic [63:0] stored;

    always_comb begin
      case (stage_forward[4][r])
        2'd1:    stored = write_word[r];
        2'd2:    stored = capture_1[r];
        2'd3:    stored = capture_2[r];
        default: stored = bank_rdata[{stage_pair[4], 1'(r)}];
      endcase
    end

    // Less-than depth test
    for (genvar c = 0; c < 2; c++) begin : g_pixel
      localparam int P = 2 * r + c;

      logic passed;

      assign passed = stage_cover[4][P] && (pixel_depth[P] < stored[32 * c + 12 +: 20]);
      assign merged[r][32 * c +: 32] = passed ? {pixel_depth[P], pixel_shade[P]} : stored[32 * c +: 32];
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[4] && stage_last[4]) begin
      write_word <= merged;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_1_loaded <= 1'b0;
    end else begin
      capture_1_loaded <= stage_valid[5];
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[5]) begin
      capture_1 <= write_word;
    end
    if (capture_1_loaded) begin
      capture_2 <= capture_1;
    end
  end

  // ====================================================================
  // Clear
  // ====================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_busy    <= 1'b0;
      clear_address <= 9'd0;
      zclear_done   <= 1'b0;
    end else begin
      zclear_done <= clear_busy && (clear_address == 9'd511);
      if (zclear_start) begin
        clear_busy    <= 1'b1;
        clear_address <= 9'd0;
      end else if (clear_busy) begin
        clear_address <= clear_address + 9'd1;
        if (clear_address == 9'd511) begin
          clear_busy <= 1'b0;
        end
      end
    end
  end

  // ====================================================================
  // Shade read data
  // ====================================================================

  logic [1:0] shade_bank_1;
  logic [1:0] shade_bank_2;

  always_ff @(posedge clk) begin
    shade_bank_1 <= shade_read_bank;
    shade_bank_2 <= shade_bank_1;
  end

  assign shade_read_data = bank_rdata[shade_bank_2];

  // ====================================================================
  // Pass end and fragment peak
  // ====================================================================

  logic done_pending;
  logic pipeline_empty;

  assign pipeline_empty = !beat_valid && !stage_valid[1] && !stage_valid[2] && !stage_valid[3]
                       && !stage_valid[4] && !stage_valid[5];

  always_ff @(posedge clk) begin
    if (rst) begin
      done_pending <= 1'b0;
      render_done  <= 1'b0;
    end else begin
      render_done <= done_pending && pipeline_empty;
      if (walk_done) begin
        done_pending <= 1'b1;
      end else if (pipeline_empty) begin
        done_pending <= 1'b0;
      end
    end
  end

  logic [3:0] beat_pixels;
  logic [2:0] beat_fragments;

  assign beat_pixels    = stage_cover[1] & (stage_pass[1] ? PASS1_PIXELS : PASS0_PIXELS);
  assign beat_fragments = 3'(beat_pixels[0]) + 3'(beat_pixels[1]) + 3'(beat_pixels[2]) + 3'(beat_pixels[3]);

  always_ff @(posedge clk) begin
    if (rst || render_start) begin
      frag_peak <= 3'd0;
    end else if (stage_valid[1] && (beat_fragments > frag_peak)) begin
      frag_peak <= beat_fragments;
    end
  end

endmodule
