// ----------------------------------------------------------------------
// pir_vertex.sv    Post transform, projection and previous-row store
// ----------------------------------------------------------------------

module pir_vertex (
  input  logic               clk,
  input  logic               rst,

  // Pose and projection
  input  logic signed [15:0] pose_r [9],
  input  logic signed [23:0] pose_t [3],
  input  logic [15:0]        focal,
  input  logic signed [15:0] center_x,
  input  logic signed [15:0] center_y,
  input  logic [23:0]        znear,

  // Post with normal, from the normal unit
  input  logic               in_valid,
  output logic               in_ready,
  input  logic [6:0]         in_i,
  input  logic [6:0]         in_j,
  input  logic               in_row_end,
  input  logic               in_last,
  input  logic [15:0]        in_height,
  input  logic [7:0]         in_q,
  input  logic signed [9:0]  in_nx,
  input  logic signed [9:0]  in_ny,
  input  logic signed [9:0]  in_nz,

  // Vertex queue, to setup
  output logic               vtx_valid,
  input  logic               vtx_ready,
  output logic [95:0]        vtx_cur,
  output logic [95:0]        vtx_above,
  output logic [6:0]         vtx_i,
  output logic [6:0]         vtx_j,
  output logic               vtx_last,
  output logic               vtx_empty
);

  // Items enter at least three positions apart, so each multiplier serves
  // one item in three consecutive positions, and a register loaded at
  // position p holds its item's value through p+3. Fields needed longer
  // are relayed in carry groups loaded at every third position.
  localparam int RECIP_IN   = 3;
  localparam int RECIP_OUT  = RECIP_IN + 4;
  localparam int TAIL       = RECIP_OUT + 6;
  localparam int GROUPS     = (TAIL - 1) / 3 + 1;
  localparam int SHIFT_IN   = RECIP_OUT / 3 + 1;
  localparam int VERTEX     = 87;
  localparam int QUEUE      = 2;

  typedef struct packed {
    logic [15:0]        height;
    logic [7:0]         q;
    logic [9:0]         nx;
    logic [9:0]         ny;
    logic [9:0]         nz;
    logic [6:0]         column;
    logic [6:0]         row;
    logic               row_end;
    logic               last;
    logic               in_front;
    logic [19:0]        depth;
    logic signed [24:0] camera_x;
    logic signed [24:0] camera_y;
    logic [4:0]         shift;
  } carry_t;

  logic              advance;
  logic [TAIL:1]     stage_valid;
  carry_t            carry [GROUPS];
  logic              take;
  logic [4:0]        shift_q;

  // Carried field at a position, from the group that holds it there
  function automatic int group_at(input int position);
    return (position - 1) / 3;
  endfunction

  // ====================================================================
  // Entry
  // ====================================================================

  assign in_ready = advance & ~stage_valid[1] & ~stage_valid[2];
  assign take     = in_valid & in_ready;

  always_ff @(posedge clk) begin
    if (take) begin
      carry[0]          <= '0;
      carry[0].height   <= in_height;
      carry[0].q        <= in_q;
      carry[0].nx       <= in_nx;
      carry[0].ny       <= in_ny;
      carry[0].nz       <= in_nz;
      carry[0].column   <= in_i;
      carry[0].row      <= in_j;
      carry[0].row_end  <= in_row_end;
      carry[0].last     <= in_last;
    end
  end

  // ====================================================================
  // Model-plane accumulators and rotation, positions 1 to 4
  // ====================================================================

  // Posts arrive in row order, so R[k][0]*i + R[k][1]*j is kept by adding
  // one rotation element per post instead of multiplying. Each axis steps
  // at the position where the multiplier takes it, so one adder serves
  // all three. The multiplier takes the camera axes in the order z, x, y,
  // so that the depth reaches the reciprocal first.
  localparam int AXIS_POSITION [3] = '{2, 3, 1};

  logic signed [23:0] row_sum    [3];
  logic signed [23:0] plane_sum  [3];
  logic signed [15:0] rotation_operand;
  logic signed [15:0] column_step;
  logic signed [15:0] row_step;
  logic signed [23:0] plane_current;
  logic signed [23:0] row_current;
  logic               first_column;
  logic signed [23:0] plane_base;
  logic signed [15:0] plane_step;
  logic signed [23:0] plane_operand;
  logic signed [23:0] translation_operand;
  logic signed [32:0] rotated;
  logic signed [32:0] rotated_q;
  logic signed [38:0] camera_sum;
  logic signed [24:0] camera;
  logic signed [24:0] camera_z;
  logic signed [24:0] camera_x;
  logic signed [24:0] camera_y;

  always_comb begin
    if (stage_valid[1]) begin
      rotation_operand = pose_r[8];
      column_step      = pose_r[6];
      row_step         = pose_r[7];
      plane_current    = plane_sum[2];
      row_current      = row_sum[2];
    end else if (stage_valid[2]) begin
      rotation_operand = pose_r[2];
      column_step      = pose_r[0];
      row_step         = pose_r[1];
      plane_current    = plane_sum[0];
      row_current      = row_sum[0];
    end else begin
      rotation_operand = pose_r[5];
      column_step      = pose_r[3];
      row_step         = pose_r[4];
      plane_current    = plane_sum[1];
      row_current      = row_sum[1];
    end
  end

  assign first_column = carry[0].column == 7'd0;

  always_comb begin
    if (~first_column) begin
      plane_base = plane_current;
      plane_step = column_step;
    end else if (carry[0].row != 7'd0) begin
      plane_base = row_current;
      plane_step = row_step;
    end else begin
      plane_base = 24'sd0;
      plane_step = 16'sd0;
    end
  end

  assign plane_operand = plane_base + 24'(plane_step);

  for (genvar k = 0; k < 3; k++) begin : accumulate
    always_ff @(posedge clk) begin
      if (advance & stage_valid[AXIS_POSITION[k]]) begin
        plane_sum[k] <= plane_operand;
        if (first_column)
          row_sum[k] <= plane_operand;
      end
    end
  end

  always_comb begin
    if (stage_valid[2])
      translation_operand = pose_t[2];
    else if (stage_valid[3])
      translation_operand = pose_t[0];
    else
      translation_operand = pose_t[1];
  end

  assign rotated = rotation_operand * $signed({1'b0, carry[0].height}) + 33'(plane_base) * 33'sd256 + 33'(plane_step) * 33'sd256;

  // rnd(s, 14) + t is (s + t*2^14 + 2^13 - (s < 0)) >> 14
  assign camera_sum = 39'(rotated_q) + 39'(translation_operand) * 39'sd16384 + 39'sd8191 + {38'd0, ~rotated_q[32]};
  assign camera     = camera_sum[38:14];

  always_ff @(posedge clk) begin
    if (advance & (stage_valid[1] | stage_valid[2] | stage_valid[3]))
      rotated_q <= rotated;
    if (advance & stage_valid[2])
      camera_z <= camera;
    if (advance & stage_valid[3])
      camera_x <= camera;
    if (advance & stage_valid[4])
      camera_y <= camera;
  end

  // ====================================================================
  // Near test and depth, position 3
  // ====================================================================

  logic [23:0] near_limit;
  logic        in_front;
  logic [19:0] depth;

  assign near_limit = (znear == 24'd0) ? 24'd1 : znear;
  assign in_front   = ~camera_z[24] & (camera_z[23:0] >= near_limit);
  assign depth      = (camera_z[23:20] != 4'd0) ? 20'hFFFFF : camera_z[19:0];

  // ====================================================================
  // Carry groups
  // ====================================================================

  for (genvar g = 1; g < GROUPS; g++) begin : relay
    always_ff @(posedge clk) begin
      if (advance & stage_valid[3*g]) begin
        carry[g] <= carry[g-1];
        if (g == 1) begin
          carry[g].in_front <= in_front;
          carry[g].depth    <= depth;
        end
        if (g == 2) begin
          carry[g].camera_x <= camera_x;
          carry[g].camera_y <= camera_y;
        end
        if (g == SHIFT_IN)
          carry[g].shift <= shift_q;
      end
    end
  end

  // ====================================================================
  // Reciprocal of depth, positions 3 to RECIP_OUT
  // ====================================================================

  // The reciprocal takes the depth at position 3 and uses its multiplier
  // at positions 4 to 6, so its result is ready at RECIP_OUT.
  logic [15:0] recip_r;
  logic [4:0]  recip_n;

  pir_recip_shared #(.WIDTH(24)) recip (
    .clk        (clk),
    .enable     (advance),
    .step       (stage_valid[RECIP_OUT-1:RECIP_IN]),
    .divisor    (camera_z[23:0]),
    .reciprocal (recip_r),
    .exponent   (recip_n)
  );

  // ====================================================================
  // Projection products, positions RECIP_OUT to RECIP_OUT+3
  // ====================================================================

  // F*r is formed first; (F*r)*pc is then split into four products of at
  // most 16 by 17 bits for each axis, spread over three multipliers.
  localparam int P0 = RECIP_OUT;

  logic [31:0]        scale;
  logic [15:0]        scale_low;
  logic [14:0]        scale_high;
  logic signed [24:0] camera_x_first;
  logic signed [24:0] camera_x_second;
  logic signed [24:0] camera_y_second;
  logic signed [24:0] camera_y_third;
  logic [15:0]        first_a;
  logic [15:0]        first_b;
  logic [31:0]        first_product;
  logic [31:0]        first_q;
  logic [15:0]        second_a;
  logic signed [16:0] second_b;
  logic signed [32:0] second_product;
  logic signed [32:0] second_q;
  logic [15:0]        third_a;
  logic signed [16:0] third_b;
  logic signed [32:0] third_product;
  logic signed [32:0] third_q;

  assign scale_low       = scale[15:0];
  assign scale_high      = scale[30:16];
  assign camera_x_first  = carry[group_at(P0 + 1)].camera_x;
  assign camera_x_second = carry[group_at(P0 + 2)].camera_x;
  assign camera_y_second = carry[group_at(P0 + 2)].camera_y;
  assign camera_y_third  = carry[group_at(P0 + 3)].camera_y;

  // First multiplier: F*r, then x low by low and y low by low
  always_comb begin
    if (stage_valid[P0]) begin
      first_a = focal;
      first_b = recip_r;
    end else if (stage_valid[P0 + 1]) begin
      first_a = scale_low;
      first_b = camera_x_first[15:0];
    end else begin
      first_a = scale_low;
      first_b = camera_y_second[15:0];
    end
  end

  // Second multiplier: x low by high, x high by high, y high by high
  always_comb begin
    if (stage_valid[P0 + 1]) begin
      second_a = scale_low;
      second_b = 17'($signed(camera_x_first[24:16]));
    end else if (stage_valid[P0 + 2]) begin
      second_a = {1'b0, scale_high};
      second_b = 17'($signed(camera_x_second[24:16]));
    end else begin
      second_a = {1'b0, scale_high};
      second_b = 17'($signed(camera_y_third[24:16]));
    end
  end

  // Third multiplier: x high by low, y high by low, y low by high. Only
  // the high bits of y are needed at P0+3.
  always_comb begin
    if (stage_valid[P0 + 1]) begin
      third_a = {1'b0, scale_high};
      third_b = {1'b0, camera_x_first[15:0]};
    end else if (stage_valid[P0 + 2]) begin
      third_a = {1'b0, scale_high};
      third_b = {1'b0, camera_y_second[15:0]};
    end else begin
      third_a = scale_low;
      third_b = 17'($signed(camera_y_third[24:16]));
    end
  end

  assign first_product  = first_a * first_b;
  assign second_product = $signed({1'b0, second_a}) * second_b;
  assign third_product  = $signed({1'b0, third_a}) * third_b;

  always_ff @(posedge clk) begin
    if (advance & stage_valid[P0]) begin
      scale   <= first_product;
      shift_q <= recip_n;
    end
    if (advance & (stage_valid[P0 + 1] | stage_valid[P0 + 2]))
      first_q <= first_product;
    if (advance & (stage_valid[P0 + 1] | stage_valid[P0 + 2] | stage_valid[P0 + 3])) begin
      second_q <= second_product;
      third_q  <= third_product;
    end
  end

  // ====================================================================
  // Product sums and rounding, positions RECIP_OUT+2 to RECIP_OUT+5
  // ====================================================================

  // One partial sum and one full sum serve x, then y a position later.
  // Products that belong to the other axis are masked: x high by high
  // in the y partial sum and y high by low in the x full sum.
  // rnd(X, 15+n) is (X + 2^(14+n) - (X < 0)) >> (15+n); X has the sign of
  // pc because F*r is never negative.
  logic               x_partial;
  logic               y_sum;
  logic signed [32:0] partial_second;
  logic signed [32:0] sum_third;
  logic               camera_negative;
  logic [4:0]         sum_shift;
  logic signed [49:0] partial;
  logic signed [57:0] sum;
  logic signed [57:0] round_half;
  logic [4:0]         shift_amount;
  logic signed [17:0] shifted;
  logic [24:0]        sign_change;
  logic               overflow;
  logic signed [17:0] limit;
  logic signed [17:0] saturated;
  logic signed [17:0] projected;

  assign x_partial       = stage_valid[P0 + 2];
  assign y_sum           = stage_valid[P0 + 4];
  assign partial_second  = x_partial ? second_q : 33'sd0;
  assign sum_third       = y_sum ? third_q : 33'sd0;
  assign camera_negative = y_sum ? carry[group_at(P0 + 4)].camera_y[24] : carry[group_at(P0 + 3)].camera_x[24];
  assign sum_shift       = y_sum ? carry[group_at(P0 + 4)].shift : carry[group_at(P0 + 3)].shift;
  assign round_half      = (58'sd1 << (14 + sum_shift)) - 58'(camera_negative);

  always_ff @(posedge clk) begin
    if (advance & (stage_valid[P0 + 2] | stage_valid[P0 + 3]))
      partial <= 50'(first_q) + (50'(partial_second) + 50'(third_q)) * 50'sd65536;
    if (advance & (stage_valid[P0 + 3] | stage_valid[P0 + 4]))
      sum <= 58'(partial) + 58'(second_q) * 58'sd4294967296 + 58'(sum_third) * 58'sd65536 + round_half;
  end

  // Saturation to 18 bits keeps every out-of-window result out of window.
  // The shifted sum fits in 18 bits when its bits from 32+n up all equal
  // its sign, so only the 18 kept bits are shifted.
  assign shift_amount = stage_valid[P0 + 4] ? carry[group_at(P0 + 4)].shift : carry[group_at(P0 + 5)].shift;
  assign shifted      = 18'((sum >>> 15) >>> shift_amount);
  assign sign_change  = sum[56:32] ^ {25{sum[57]}};
  assign overflow     = (sign_change & (~25'd0 << shift_amount)) != 25'd0;
  assign limit        = sum[57] ? -18'sd131072 : 18'sd131071;
  assign saturated    = overflow ? limit : shifted;

  always_ff @(posedge clk) begin
    if (advance & (stage_valid[P0 + 4] | stage_valid[P0 + 5]))
      projected <= saturated;
  end

  // ====================================================================
  // Screen position and window test, positions RECIP_OUT+5 and +6
  // ====================================================================

  logic signed [18:0] screen;
  logic               in_window;
  logic [13:0]        screen_x;
  logic [13:0]        screen_y;
  logic               in_window_x;
  logic               in_window_y;

  assign screen    = 19'(stage_valid[P0 + 5] ? center_x : center_y) + 19'(projected);
  assign in_window = (screen >= -19'sd4096) & (screen <= 19'sd4095);

  always_ff @(posedge clk) begin
    if (advance & stage_valid[P0 + 5]) begin
      screen_x    <= screen[13:0];
      in_window_x <= in_window;
    end
  end

  // The y result is used at the tail position without a register
  assign screen_y    = screen[13:0];
  assign in_window_y = in_window;

  // ====================================================================
  // Vertex assembly, tail position
  // ====================================================================

  // Every field of an invalid vertex is 0
  carry_t              tail;
  logic                vertex_valid;
  logic [VERTEX-1:0]   vertex;
  logic                tail_pushes;
  logic                store_can_take;

  assign tail         = carry[group_at(TAIL)];
  assign vertex_valid = tail.in_front & in_window_x & in_window_y;
  assign vertex       = vertex_valid ? {1'b1, tail.q, tail.nz, tail.ny, tail.nx, tail.depth, screen_y, screen_x} : '0;
  assign tail_pushes  = (tail.row != 7'd0) | tail.last;

  assign advance = ~(stage_valid[TAIL] & ~store_can_take);

  always_ff @(posedge clk) begin
    if (rst)
      stage_valid <= '0;
    else if (advance)
      stage_valid <= {stage_valid[TAIL-1:1], take};
  end

  // ====================================================================
  // Previous-row store
  // ====================================================================

  // Two vertices share three words: the even one fills word 0 and the low
  // half of word 1, the odd one the high half of word 1 and word 2. Word 1
  // is written once, by the odd vertex, except at the end of an odd-width
  // row. A step reads the vertex above before writing its own.
  localparam logic [1:0] STEP_TAKE  = 2'd0;
  localparam logic [1:0] STEP_FIRST = 2'd1;
  localparam logic [1:0] STEP_WRITE = 2'd2;
  localparam logic [1:0] STEP_LAST  = 2'd3;

  logic                store_take;
  logic [1:0]          store_busy;
  logic [1:0]          step;
  logic                stepping;
  logic [VERTEX-1:0]   step_vertex;
  logic [6:0]          step_column;
  logic [6:0]          step_row;
  logic                step_row_end;
  logic                step_last;
  logic                step_pushes;
  logic [7:0]          step_base;
  logic [7:0]          tail_base;
  logic [22:0]         pending_high;
  logic [31:0]         above_high;
  logic [31:0]         odd_above_low;
  logic                store_en;
  logic                store_we;
  logic [7:0]          store_addr;
  logic [63:0]         store_wdata;
  logic [63:0]         store_wmask;
  logic [63:0]         store_rdata;
  logic [1:0]          reserved;

  assign store_can_take = (store_busy == 2'd0) & ((reserved != 2'(QUEUE)) | ~tail_pushes);
  assign store_take     = advance & stage_valid[TAIL];
  assign tail_base      = 8'(tail.column[6:1]) * 8'd3;

  always_ff @(posedge clk) begin
    if (rst) begin
      store_busy <= 2'd0;
      stepping   <= 1'b0;
      step       <= STEP_TAKE;
    end else if (store_take) begin
      store_busy <= (~tail.column[0] & tail.row_end) ? 2'd3 : 2'd2;
      stepping   <= 1'b1;
      step       <= STEP_FIRST;
    end else begin
      if (store_busy != 2'd0)
        store_busy <= store_busy - 2'd1;
      if (stepping)
        step <= step + 2'd1;
      if (stepping & (step == STEP_LAST))
        stepping <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (store_take) begin
      step_vertex  <= vertex;
      step_column  <= tail.column;
      step_row     <= tail.row;
      step_row_end <= tail.row_end;
      step_last    <= tail.last;
      step_pushes  <= tail_pushes;
      step_base    <= tail_base;
    end
  end

  always_comb begin
    store_en    = 1'b0;
    store_we    = 1'b0;
    store_addr  = step_base;
    store_wdata = step_vertex[63:0];
    store_wmask = 64'hFFFF_FFFF_FFFF_FFFF;
    if (store_take) begin
      store_en   = tail.row != 7'd0;
      store_addr = tail_base + (tail.column[0] ? 8'd2 : 8'd1);
    end else if (stepping & ~step_column[0]) begin
      case (step)
        STEP_FIRST: begin
          store_en    = step_row != 7'd0;
        end
        STEP_WRITE: begin
          store_en    = 1'b1;
          store_we    = 1'b1;
        end
        STEP_LAST: begin
          store_en    = step_row_end;
          store_we    = 1'b1;
          store_addr  = step_base + 8'd1;
          store_wdata = {32'd0, 9'd0, step_vertex[86:64]};
          store_wmask = 64'h0000_0000_FFFF_FFFF;
        end
        default: ;
      endcase
    end else if (stepping) begin
      case (step)
        STEP_FIRST: begin
          store_en    = 1'b1;
          store_we    = 1'b1;
          store_addr  = step_base + 8'd1;
          store_wdata = {step_vertex[31:0], 9'd0, pending_high};
        end
        STEP_WRITE: begin
          store_en    = 1'b1;
          store_we    = 1'b1;
          store_addr  = step_base + 8'd2;
          store_wdata = {9'd0, step_vertex[86:32]};
        end
        default: ;
      endcase
    end
  end

  pir_sram_256x64 previous_row (
    .clk   (clk),
    .en    (store_en),
    .we    (store_we),
    .addr  (store_addr),
    .wdata (store_wdata),
    .wmask (store_wmask),
    .rdata (store_rdata)
  );

  // Word 1 arrives in the write cycle of an even step, word 0 or word 2 in
  // the cycle that pushes.
  always_ff @(posedge clk) begin
    if (stepping & ~step_column[0] & (step == STEP_WRITE)) begin
      above_high    <= store_rdata[31:0];
      odd_above_low <= store_rdata[63:32];
      pending_high  <= step_vertex[86:64];
    end
  end

  // ====================================================================
  // Vertex queue
  // ====================================================================

  logic                push;
  logic                pop;
  logic [VERTEX-1:0]   push_above;
  logic [VERTEX-1:0]   queue_cur   [QUEUE];
  logic [VERTEX-1:0]   queue_above [QUEUE];
  logic [6:0]          queue_i     [QUEUE];
  logic [6:0]          queue_j     [QUEUE];
  logic                queue_last  [QUEUE];
  logic                queue_empty [QUEUE];
  logic                write_pointer;
  logic                read_pointer;
  logic [1:0]          count;
  logic                record_empty;

  assign push = stepping & step_pushes & (step_column[0] ? step == STEP_WRITE : step == STEP_LAST);
  assign pop  = vtx_valid & vtx_ready;

  assign push_above   = step_column[0] ? VERTEX'({store_rdata, odd_above_low}) : VERTEX'({above_high, store_rdata});
  assign record_empty = step_row == 7'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      count         <= 2'd0;
      reserved      <= 2'd0;
    end else begin
      if (push)
        write_pointer <= ~write_pointer;
      if (pop)
        read_pointer <= ~read_pointer;
      count    <= count + {1'b0, push} - {1'b0, pop};
      reserved <= reserved + {1'b0, store_take & tail_pushes} - {1'b0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue_cur[write_pointer]   <= record_empty ? '0 : step_vertex;
      queue_above[write_pointer] <= record_empty ? '0 : push_above;
      queue_i[write_pointer]     <= step_column;
      queue_j[write_pointer]     <= step_row;
      queue_last[write_pointer]  <= step_last;
      queue_empty[write_pointer] <= record_empty;
    end
  end

  assign vtx_valid = count != 2'd0;
  assign vtx_cur   = {9'd0, queue_cur[read_pointer]};
  assign vtx_above = {9'd0, queue_above[read_pointer]};
  assign vtx_i     = queue_i[read_pointer];
  assign vtx_j     = queue_j[read_pointer];
  assign vtx_last  = queue_last[read_pointer];
  assign vtx_empty = queue_empty[read_pointer];

  // ====================================================================
  // Checks
  // ====================================================================

  always_ff @(posedge clk) begin
    if (~rst) begin
      if (push)
        assert (count != 2'(QUEUE));
      if (store_take)
        assert (~stepping | (step == STEP_LAST));
    end
  end

endmodule
