// ----------------------------------------------------------------------
// pir_post_filter.sv    Post counters, region select and post queue
// ----------------------------------------------------------------------

module pir_post_filter (
  input  logic        clk,
  input  logic        rst,

  // Pass control
  input  logic        sweep_start,
  input  logic        render_start,
  input  logic        render_abort,
  input  logic [11:0] region_x0,
  input  logic [11:0] region_y0,
  input  logic [7:0]  region_w,
  input  logic [7:0]  region_h,
  input  logic [12:0] dem_rows,
  input  logic        sweep_dir,
  output logic        overrun,
  output logic        region_err,
  output logic        room,
  output logic [8:0]  queue_level,

  // Tap of the post chain
  input  logic        tap_valid,
  input  logic [25:0] tap_data,
  input  logic        tap_last,

  // Region posts to the sweep
  output logic        sweep_valid,
  output logic [15:0] sweep_height,
  output logic [6:0]  sweep_i,
  output logic [6:0]  sweep_j,
  output logic        sweep_first_row,
  output logic        sweep_row_end,
  output logic        sweep_last,

  // Post queue in the horizon macro
  output logic        queue_mode,
  output logic        queue_rd_en,
  output logic [7:0]  queue_rd_addr,
  input  logic [23:0] queue_rdata,
  output logic        queue_wr_en,
  output logic [7:0]  queue_wr_addr,
  output logic [23:0] queue_wdata,

  // Queue output to the normal unit
  output logic        post_valid,
  input  logic        post_ready,
  output logic [15:0] post_height,
  output logic [7:0]  post_albedo
);

  localparam int QUEUE_DEPTH = 256;
  localparam int PREFETCH    = 3;

  typedef enum logic [1:0] {IDLE, ARMED, RUNNING} pass_state_t;

  pass_state_t        state;
  logic               reverse;
  logic signed [14:0] column_start;
  logic signed [14:0] row_start;
  logic [6:0]         column_last;
  logic [7:0]         columns_left;
  logic [7:0]         rows_left;
  logic               first_count_row;
  logic               frame_start;
  logic               row_begin;
  logic               counted;
  logic signed [14:0] column;
  logic signed [14:0] row;
  logic               post_counted;
  logic [15:0]        post_height_q;
  logic [7:0]         post_albedo_q;
  logic               post_last;
  logic               in_region;
  logic               last_region_post;
  logic               running;
  logic               model_short;
  logic               queue_full;
  logic               queue_write;
  logic               pass_end;
  logic               queue_clear;
  logic [8:0]         queue_written;
  logic [7:0]         read_pointer;
  logic               read_issue;
  logic [1:0]         read_pending;
  logic [1:0]         prefetch_count;
  logic [2:0]         prefetch_valid;
  logic [23:0]        prefetch_data [PREFETCH];
  logic               pop;
  logic               push;
  logic [1:0]         insert_slot;
  logic [2:0]         shifted_valid;
  logic [23:0]        shifted_data  [PREFETCH];
  logic [8:0]         level_next;

  // Pass start values
  always_ff @(posedge clk) begin
    if (sweep_start | render_start) begin
      reverse      <= sweep_start & sweep_dir;
      column_start <= -15'(region_x0);
      row_start    <= (sweep_start & sweep_dir) ? 15'(dem_rows) - 15'd1 - 15'(region_y0)
                                                : -15'(region_y0);
      column_last  <= 7'(region_w - 8'd1);
    end
  end

  // Region post count. A pass ends after REGION_W x REGION_H region posts,
  // counted in arrival order as REGION_W posts a row, not at a position:
  // a reverse sweep that enters the region below its last row, or a model
  // shorter than the rows sent, reaches the last position early. The first
  // REGION_W region posts are the sweep's first row.
  always_ff @(posedge clk) begin
    if (sweep_start | render_start) begin
      columns_left    <= region_w;
      rows_left       <= region_h;
      first_count_row <= 1'b1;
    end else if (in_region) begin
      if (columns_left == 8'd1) begin
        columns_left    <= region_w;
        rows_left       <= rows_left - 8'd1;
        first_count_row <= 1'b0;
      end else begin
        columns_left <= columns_left - 8'd1;
      end
    end
  end

  // Pass state
  assign running = (state == RUNNING);

  always_ff @(posedge clk) begin
    if (rst)
      state <= IDLE;
    else if (sweep_start | render_start)
      state <= ARMED;
    else if (state == ARMED & tap_valid & frame_start)
      state <= RUNNING;
    else if (pass_end)
      state <= IDLE;
  end

  always_ff @(posedge clk) begin
    if (rst | sweep_start)
      queue_mode <= 1'b0;
    else if (render_start)
      queue_mode <= 1'b1;
  end

  // Post counters
  assign frame_start = tap_data[25];
  assign row_begin   = tap_data[24];
  assign counted     = tap_valid & (running | (state == ARMED & frame_start));

  always_ff @(posedge clk) begin
    if (counted) begin
      if (frame_start) begin
        column <= column_start;
        row    <= row_start;
      end else if (row_begin) begin
        column <= column_start;
        row    <= reverse ? row - 15'sd1 : row + 15'sd1;
      end else begin
        column <= column + 15'sd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      post_counted <= 1'b0;
    else
      post_counted <= counted;
  end

  always_ff @(posedge clk) begin
    if (counted) begin
      post_height_q <= tap_data[15:0];
      post_albedo_q <= tap_data[23:16];
      post_last     <= tap_last;
    end
  end

  // Region select
  assign in_region = post_counted & running
                   & (column >= 15'sd0) & (column < $signed({7'd0, region_w}))
                   & (row >= 15'sd0) & (row < $signed({7'd0, region_h}));
  assign last_region_post = in_region & (columns_left == 8'd1) & (rows_left == 8'd1);
  assign model_short      = post_counted & running & post_last & ~last_region_post;
  assign queue_full       = (queue_level == 9'(QUEUE_DEPTH));
  assign queue_write      = in_region & queue_mode & ~queue_full;
  assign pass_end         = last_region_post | model_short | (in_region & queue_mode & queue_full);

  // Sweep feed
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_valid <= 1'b0;
      sweep_last  <= 1'b0;
    end else begin
      sweep_valid <= in_region & ~queue_mode;
      sweep_last  <= (last_region_post | model_short) & ~queue_mode;
    end
  end

  always_ff @(posedge clk) begin
    if (in_region) begin
      sweep_height    <= post_height_q;
      sweep_i         <= column[6:0];
      sweep_j         <= row[6:0];
      sweep_first_row <= first_count_row;
      sweep_row_end   <= (column[6:0] == column_last);
    end
  end

  // Pass errors
  always_ff @(posedge clk) begin
    if (rst) begin
      overrun    <= 1'b0;
      region_err <= 1'b0;
    end else begin
      overrun    <= in_region & queue_mode & queue_full;
      region_err <= model_short;
    end
  end

  // Queue write side
  assign queue_clear = rst | render_start | render_abort;

  always_ff @(posedge clk) begin
    if (queue_clear)
      queue_wr_en <= 1'b0;
    else
      queue_wr_en <= queue_write;
  end

  always_ff @(posedge clk) begin
    if (queue_clear)
      queue_wr_addr <= 8'd0;
    else if (queue_wr_en)
      queue_wr_addr <= queue_wr_addr + 8'd1;
  end

  always_ff @(posedge clk) begin
    if (queue_write)
      queue_wdata <= {post_albedo_q, post_height_q};
  end

  // The level counts a post from its acceptance. A read of an entry waits
  // for the write one cycle later, so the macro never reads and writes one
  // address on the same edge.
  assign level_next = queue_level + 9'(queue_write) - 9'(read_issue);

  always_ff @(posedge clk) begin
    if (queue_clear) begin
      queue_level   <= 9'd0;
      queue_written <= 9'd0;
      room          <= 1'b1;
    end else begin
      queue_level   <= level_next;
      queue_written <= queue_written + 9'(queue_wr_en) - 9'(read_issue);
      room          <= (10'(level_next) + 10'(region_w)) <= 10'(QUEUE_DEPTH);
    end
  end

  // Queue read side
  assign read_issue    = queue_mode & (queue_written != 9'd0)
                       & ((3'(prefetch_count) + 3'(read_pending[0]) + 3'(read_pending[1])) < 3'(PREFETCH));
  assign queue_rd_en   = read_issue;
  assign queue_rd_addr = read_pointer;

  always_ff @(posedge clk) begin
    if (queue_clear) begin
      read_pointer <= 8'd0;
      read_pending <= 2'd0;
    end else begin
      if (read_issue)
        read_pointer <= read_pointer + 8'd1;
      read_pending <= {read_pending[0], read_issue};
    end
  end

  // Prefetch buffer, head always in entry 0
  assign push = read_pending[1];
  assign pop  = post_valid & post_ready;

  always_comb begin
    prefetch_count = 2'd0;
    for (int k = 0; k < PREFETCH; k++)
      prefetch_count = prefetch_count + 2'(prefetch_valid[k]);
    insert_slot = prefetch_count - 2'(pop);
  end

  always_comb begin
    for (int k = 0; k < PREFETCH; k++) begin
      if (pop & (k < PREFETCH - 1)) begin
        shifted_valid[k] = prefetch_valid[(k + 1) % PREFETCH];
        shifted_data[k]  = prefetch_data[(k + 1) % PREFETCH];
      end else begin
        shifted_valid[k] = prefetch_valid[k] & ~pop;
        shifted_data[k]  = prefetch_data[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_clear)
      prefetch_valid <= '0;
    else
      for (int k = 0; k < PREFETCH; k++)
        prefetch_valid[k] <= shifted_valid[k] | (push & (insert_slot == 2'(k)));
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < PREFETCH; k++) begin
      if (push & (insert_slot == 2'(k)))
        prefetch_data[k] <= queue_rdata;
      else if (pop)
        prefetch_data[k] <= shifted_data[k];
    end
  end

  assign post_valid  = prefetch_valid[0];
  assign post_height = prefetch_data[0][15:0];
  assign post_albedo = prefetch_data[0][23:16];

endmodule
