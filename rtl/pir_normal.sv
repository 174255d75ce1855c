// ----------------------------------------------------------------------
// pir_normal.sv    Height rows, central differences, post normal
// ----------------------------------------------------------------------

module pir_normal (
  input  logic              clk,
  input  logic              rst,

  // Pass control
  input  logic              render_start,
  input  logic [7:0]        region_w,
  input  logic [7:0]        region_h,

  // Extent of the last clean sweep, from the control unit
  input  logic [7:0]        mask_extent_w,
  input  logic [7:0]        mask_extent_h,
  input  logic              mask_extent_valid,

  // Post queue
  input  logic              post_valid,
  output logic              post_ready,
  input  logic [15:0]       post_height,
  input  logic [7:0]        post_albedo,

  // Shadow mask read port
  output logic              mask_rd_en,
  output logic [8:0]        mask_rd_addr,
  input  logic [31:0]       mask_rd_data,

  // Post with normal, to the vertex unit
  output logic              out_valid,
  input  logic              out_ready,
  output logic [6:0]        out_i,
  output logic [6:0]        out_j,
  output logic              out_row_end,
  output logic              out_last,
  output logic [15:0]       out_height,
  output logic [7:0]        out_q,
  output logic signed [9:0] out_nx,
  output logic signed [9:0] out_ny,
  output logic signed [9:0] out_nz
);

  // Items enter the arithmetic at least three positions apart, so each
  // multiplier serves one item in three consecutive positions, and a
  // register loaded at position p holds its item's value through p+3.
  localparam int STAGES = 6;

  typedef struct packed {
    logic [15:0] magnitude_x;
    logic [15:0] magnitude_y;
    logic        negative_x;
    logic        negative_y;
    logic [15:0] height;
    logic [7:0]  q;
    logic [6:0]  column;
    logic [6:0]  row;
    logic        row_end;
    logic        last;
  } carry_t;

  localparam logic [1:0] DEST_NONE = 2'd0;
  localparam logic [1:0] DEST_CUR  = 2'd1;
  localparam logic [1:0] DEST_NEXT = 2'd2;

  logic               advance;
  logic [STAGES:1]    stage_valid;

  // ====================================================================
  // Step sequencer
  // ====================================================================

  logic        running;
  logic [6:0]  column;
  logic [7:0]  row;
  logic [1:0]  phase;
  logic        first_row;
  logic        extra_row;
  logic        row_start;
  logic        last_column;
  logic        has_above;
  logic        needs_post;
  logic [1:0]  last_phase;
  logic        step_begin;
  logic        step_end;
  logic [6:0]  vertex_row;
  logic [23:0] step_post;

  assign first_row   = row == 8'd0;
  assign extra_row   = row == region_h;
  assign row_start   = column == 7'd0;
  assign last_column = {1'b0, column} == region_w - 8'd1;
  assign has_above   = row >= 8'd2;
  assign needs_post  = ~extra_row;
  assign last_phase  = row_start ? 2'd3 : 2'd2;
  assign vertex_row  = 7'(row - 8'd1);

  assign post_ready  = advance & running & (phase == 2'd0) & needs_post;
  assign step_begin  = advance & running & (phase == 2'd0) & (post_valid | ~needs_post);
  assign step_end    = first_row ? step_begin : advance & (phase == last_phase);

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      column  <= 7'd0;
      row     <= 8'd0;
      phase   <= 2'd0;
    end else if (render_start) begin
      running <= 1'b1;
      column  <= 7'd0;
      row     <= 8'd0;
      phase   <= 2'd0;
    end else begin
      if (step_end) begin
        phase <= 2'd0;
        if (last_column) begin
          column <= 7'd0;
          row    <= row + 8'd1;
          if (extra_row)
            running <= 1'b0;
        end else begin
          column <= column + 7'd1;
        end
      end else if (step_begin | (advance & (phase != 2'd0))) begin
        phase <= phase + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step_begin & needs_post & ~first_row)
      step_post <= {post_albedo, post_height};
  end

  // ====================================================================
  // Height store accesses
  // ====================================================================

  // The first region row is only written, one post per cycle. Later steps
  // read the right neighbour and the post two rows up before the write
  // reuses that word; a row start also reads its first post.
  logic        store_en;
  logic        store_we;
  logic [7:0]  store_addr;
  logic [31:0] store_wdata;
  logic [31:0] store_rdata;
  logic [1:0]  read_dest;

  always_comb begin
    store_en    = 1'b0;
    store_we    = 1'b0;
    store_addr  = {row[0], column};
    store_wdata = {8'd0, step_post};
    read_dest   = DEST_NONE;
    if (first_row) begin
      store_en    = step_begin;
      store_we    = 1'b1;
      store_wdata = {8'd0, post_albedo, post_height};
    end else if (row_start) begin
      case (phase)
        2'd0: begin
          store_en   = step_begin;
          store_addr = {~row[0], 7'd0};
          read_dest  = DEST_CUR;
        end
        2'd1: begin
          store_en   = advance & ~last_column;
          store_addr = {~row[0], 7'd1};
          read_dest  = DEST_NEXT;
        end
        2'd2: begin
          store_en   = advance & has_above;
        end
        default: begin
          store_en   = advance & ~extra_row;
          store_we   = 1'b1;
        end
      endcase
    end else begin
      case (phase)
        2'd0: begin
          store_en   = step_begin & ~last_column;
          store_addr = {~row[0], column + 7'd1};
          read_dest  = DEST_NEXT;
        end
        2'd1: begin
          store_en   = advance & has_above;
        end
        default: begin
          store_en   = advance & ~extra_row;
          store_we   = 1'b1;
        end
      endcase
    end
  end

  pir_sram_256x32 height_store (
    .clk   (clk),
    .en    (store_en),
    .we    (store_we),
    .addr  (store_addr),
    .wdata (store_wdata),
    .wmask (32'hFFFF_FFFF),
    .rdata (store_rdata)
  );

  // ====================================================================
  // Read data landing
  // ====================================================================

  // Read data arrive two cycles after the request whether or not the
  // pipeline advances, so they land by tag. The post above is the last
  // read of a step and is taken from the read data register directly.
  logic [1:0]  dest_delay1;
  logic [1:0]  dest_delay2;
  logic        mask_delay1;
  logic        mask_delay2;
  logic [4:0]  bit_delay1;
  logic [4:0]  bit_delay2;
  logic [23:0] previous_post;
  logic [23:0] current_post;
  logic [23:0] next_post;
  logic        shadow;
  logic        form;

  assign mask_rd_en   = step_begin & ~first_row;
  assign mask_rd_addr = {vertex_row, column[6:5]};

  always_ff @(posedge clk) begin
    if (rst) begin
      dest_delay1 <= DEST_NONE;
      dest_delay2 <= DEST_NONE;
      mask_delay1 <= 1'b0;
      mask_delay2 <= 1'b0;
    end else begin
      dest_delay1 <= (store_en & ~store_we) ? read_dest : DEST_NONE;
      dest_delay2 <= dest_delay1;
      mask_delay1 <= mask_rd_en;
      mask_delay2 <= mask_delay1;
    end
  end

  always_ff @(posedge clk) begin
    if (mask_rd_en)
      bit_delay1 <= column[4:0];
    if (mask_delay1)
      bit_delay2 <= bit_delay1;
    if (mask_delay2)
      shadow <= mask_rd_data[bit_delay2];
  end

  always_ff @(posedge clk) begin
    if (form) begin
      previous_post <= current_post;
      current_post  <= next_post;
    end
    if (dest_delay2 == DEST_CUR)
      current_post <= store_rdata[23:0];
    if (dest_delay2 == DEST_NEXT)
      next_post <= store_rdata[23:0];
  end

  // ====================================================================
  // Vertex formation
  // ====================================================================

  // The step for post (i, j) forms the vertex of post (i, j-1) in the
  // first advancing cycle after the step, when all its reads have landed.
  logic        form_pending;
  logic [6:0]  form_column;
  logic [6:0]  form_row;
  logic        form_first_column;
  logic        form_last_column;
  logic        form_top_row;
  logic        form_extra_row;
  logic        form_covered;
  logic [15:0] height_left;
  logic [15:0] height_right;
  logic [15:0] height_up;
  logic [15:0] height_down;
  logic [15:0] height_center;
  logic [16:0] difference_x;
  logic [16:0] difference_y;
  carry_t      carry [2];

  assign form = advance & form_pending;

  always_ff @(posedge clk) begin
    if (rst)
      form_pending <= 1'b0;
    else if (step_end & ~first_row)
      form_pending <= 1'b1;
    else if (form)
      form_pending <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (step_end & ~first_row) begin
      form_column       <= column;
      form_row          <= vertex_row;
      form_first_column <= row_start;
      form_last_column  <= last_column;
      form_top_row      <= ~has_above;
      form_extra_row    <= extra_row;
    end
  end

  // The mask bit counts only where the last clean sweep wrote it: mask
  // column form_column and mask row form_row, the vertex's own post. Every
  // other vertex is lit.
  assign form_covered  = mask_extent_valid
                       & ({1'b0, form_column} < mask_extent_w)
                       & ({1'b0, form_row} < mask_extent_h);

  assign height_center = current_post[15:0];
  assign height_left   = form_first_column ? height_center : previous_post[15:0];
  assign height_right  = form_last_column  ? height_center : next_post[15:0];
  assign height_up     = form_top_row      ? height_center : store_rdata[15:0];
  assign height_down   = form_extra_row    ? height_center : step_post[15:0];
  assign difference_x  = {1'b0, height_right} - {1'b0, height_left};
  assign difference_y  = {1'b0, height_down} - {1'b0, height_up};

  always_ff @(posedge clk) begin
    if (form) begin
      carry[0].magnitude_x <= difference_x[16] ? height_left - height_right : difference_x[15:0];
      carry[0].magnitude_y <= difference_y[16] ? height_up - height_down : difference_y[15:0];
      carry[0].negative_x  <= ~difference_x[16] & (difference_x[15:0] != 16'd0);
      carry[0].negative_y  <= ~difference_y[16] & (difference_y[15:0] != 16'd0);
      carry[0].height      <= height_center;
      carry[0].q           <= (shadow & form_covered) ? 8'd0 : current_post[23:16];
      carry[0].column      <= form_column;
      carry[0].row         <= form_row;
      carry[0].row_end     <= form_last_column;
      carry[0].last        <= form_last_column & form_extra_row;
    end
  end

  // ====================================================================
  // Position valid bits
  // ====================================================================

  assign advance = ~(stage_valid[STAGES] & ~out_ready);

  always_ff @(posedge clk) begin
    if (rst)
      stage_valid <= '0;
    else if (advance)
      stage_valid <= {stage_valid[STAGES-1:1], form};
  end

  // Relay of the carried fields at position 3
  always_ff @(posedge clk) begin
    if (advance & stage_valid[3])
      carry[1] <= carry[0];
  end

  // ====================================================================
  // Squares and sum, positions 1 and 2
  // ====================================================================

  logic [15:0] square_operand;
  logic [31:0] square;
  logic [31:0] square_x;
  logic [35:0] sum_of_squares;

  assign square_operand = stage_valid[1] ? carry[0].magnitude_x : carry[0].magnitude_y;
  assign square         = square_operand * square_operand;

  always_ff @(posedge clk) begin
    if (advance & stage_valid[1])
      square_x <= square;
    if (advance & stage_valid[2])
      sum_of_squares <= {4'd0, square_x} + {4'd0, square} + 36'd262144;
  end

  // ====================================================================
  // Reciprocal square root, position 3
  // ====================================================================

  logic        rsqrt_valid;
  logic [15:0] rsqrt_r;
  logic [5:0]  rsqrt_e;

  pir_rsqrt rsqrt (
    .clk       (clk),
    .rst       (rst),
    .enable    (advance),
    .in_valid  (stage_valid[3]),
    .in_v      (sum_of_squares),
    .out_valid (rsqrt_valid),
    .out_r     (rsqrt_r),
    .out_e     (rsqrt_e)
  );

  // ====================================================================
  // Scaled gradients and rounding, positions 4 to 6
  // ====================================================================

  // The shift e-8 lies in 16..24, so a product of a 16-bit gradient and
  // the 16-bit mantissa rounds to at most 256. Rounding takes the bits
  // from one below the shift, adds 1 and drops the lowest bit, which
  // equals adding half before the shift.
  logic [15:0] scale_operand;
  logic [31:0] scaled;
  logic [31:0] scaled_q;
  logic [4:0]  shift;
  logic [9:0]  round_window;
  logic [8:0]  round_magnitude;
  logic        round_negative;
  logic [9:0]  rounded;
  logic [9:0]  nz_window;
  logic [9:0]  normal_x;
  logic [9:0]  normal_z;

  assign scale_operand   = stage_valid[4] ? carry[1].magnitude_x : carry[1].magnitude_y;
  assign scaled          = scale_operand * rsqrt_r;
  assign shift           = 5'(rsqrt_e - 6'd8);
  assign round_window    = 10'(scaled_q >> (shift - 5'd1));
  assign round_magnitude = 9'((11'(round_window) + 11'd1) >> 1);
  assign round_negative  = stage_valid[5] ? carry[1].negative_x : carry[1].negative_y;
  assign rounded         = round_negative ? -{1'b0, round_magnitude} : {1'b0, round_magnitude};
  assign nz_window       = 10'(rsqrt_r >> (shift - 5'd10));

  // The x product is rounded at position 5 while the y product is formed,
  // and the y product at the output position.
  always_ff @(posedge clk) begin
    if (advance & (stage_valid[4] | stage_valid[5]))
      scaled_q <= scaled;
    if (advance & stage_valid[4])
      normal_z <= 10'((11'(nz_window) + 11'd1) >> 1);
    if (advance & stage_valid[5])
      normal_x <= rounded;
  end

  // ====================================================================
  // Output, position 6
  // ====================================================================

  assign out_valid   = stage_valid[STAGES];
  assign out_i       = carry[1].column;
  assign out_j       = carry[1].row;
  assign out_row_end = carry[1].row_end;
  assign out_last    = carry[1].last;
  assign out_height  = carry[1].height;
  assign out_q       = carry[1].q;
  assign out_nx      = normal_x;
  assign out_ny      = rounded;
  assign out_nz      = normal_z;

  // ====================================================================
  // Checks
  // ====================================================================

  always_ff @(posedge clk) begin
    if (~rst) begin
      if (form)
        assert ((stage_valid[2:1] == 2'b00) & (dest_delay2 == DEST_NONE));
      if (advance & stage_valid[4])
        assert (rsqrt_valid);
    end
  end

endmodule
