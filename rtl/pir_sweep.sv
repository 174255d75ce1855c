// ----------------------------------------------------------------------
// pir_sweep.sv    Horizon sweep and shadow mask packing
// ----------------------------------------------------------------------

module pir_sweep (
  input  logic        clk,
  input  logic        rst,
  input  logic        sweep_start,
  input  logic [15:0] sun_tan,
  output logic        sweep_done,

  // Region posts from the post filter
  input  logic        post_valid,
  input  logic [15:0] post_height,
  input  logic [6:0]  post_i,
  input  logic [6:0]  post_j,
  input  logic        post_first_row,
  input  logic        post_row_end,
  input  logic        post_last,

  // Post queue ports of the horizon macro
  input  logic        queue_mode,
  input  logic        queue_rd_en,
  input  logic [7:0]  queue_rd_addr,
  output logic [23:0] queue_rdata,
  input  logic        queue_wr_en,
  input  logic [7:0]  queue_wr_addr,
  input  logic [23:0] queue_wdata,

  // Shadow mask read port of the render pass
  input  logic        mask_rd_en,
  input  logic [8:0]  mask_rd_addr,
  output logic [31:0] mask_rd_data
);

  logic        pipe_clear;
  logic        horizon_rd_en;
  logic [7:0]  horizon_rd_addr;
  logic [31:0] horizon_rdata;
  logic        horizon_wr_en;
  logic [7:0]  horizon_wr_addr;
  logic [31:0] horizon_wdata;

  // Read stage
  logic        read_valid;
  logic [15:0] read_height;
  logic [6:0]  read_i;
  logic [6:0]  read_j;
  logic        read_first_row;
  logic        read_row_end;
  logic        read_last;

  // Decide stage
  logic        decide_valid;
  logic [15:0] decide_height;
  logic [6:0]  decide_i;
  logic [6:0]  decide_j;
  logic        decide_first_row;
  logic        decide_row_end;
  logic        decide_last;
  logic        decide_from_newer;
  logic        decide_from_older;
  logic [15:0] horizon_height;
  logic [7:0]  horizon_distance;
  logic [23:0] read_product;
  logic [23:0] newer_product;
  logic [23:0] older_product;
  logic [23:0] horizon_product;
  logic [25:0] shadow_margin;
  logic        shadow;
  logic [15:0] state_height;
  logic [7:0]  state_distance;

  // Pack stage
  logic        pack_valid;
  logic [6:0]  pack_i;
  logic [6:0]  pack_j;
  logic        pack_shadow;
  logic        pack_row_end;
  logic        pack_last;
  logic [23:0] pack_state;
  logic [23:0] pack_product;
  logic [31:0] mask_word;
  logic [31:0] mask_word_next;
  logic        mask_write;

  // State written two cycles earlier
  logic [23:0] older_state;

  logic        mask_en;
  logic [8:0]  mask_addr;

  assign pipe_clear = rst | sweep_start;

  // Horizon macro, shared with the post queue of the render pass
  assign horizon_rd_en   = queue_mode ? queue_rd_en : (post_valid & ~post_first_row);
  assign horizon_rd_addr = queue_mode ? queue_rd_addr : {1'b0, post_i};
  assign horizon_wr_en   = queue_mode ? queue_wr_en : decide_valid;
  assign horizon_wr_addr = queue_mode ? queue_wr_addr : {1'b0, decide_i};
  assign horizon_wdata   = queue_mode ? {8'd0, queue_wdata} : {8'd0, state_distance, state_height};
  assign queue_rdata     = horizon_rdata[23:0];

  pir_sram_2p_256x32 horizon (
    .clk     (clk),
    .rd_en   (horizon_rd_en),
    .rd_addr (horizon_rd_addr),
    .rdata   (horizon_rdata),
    .wr_en   (horizon_wr_en),
    .wr_addr (horizon_wr_addr),
    .wdata   (horizon_wdata)
  );

  // Read stage, macro read in flight
  always_ff @(posedge clk) begin
    if (pipe_clear) begin
      read_valid <= 1'b0;
      read_last  <= 1'b0;
    end else begin
      read_valid <= post_valid;
      read_last  <= post_last;
    end
  end

  always_ff @(posedge clk) begin
    if (post_valid) begin
      read_height    <= post_height;
      read_i         <= post_i;
      read_j         <= post_j;
      read_first_row <= post_first_row;
      read_row_end   <= post_row_end;
    end
  end

  // Decide stage registers
  always_ff @(posedge clk) begin
    if (pipe_clear) begin
      decide_valid <= 1'b0;
      decide_last  <= 1'b0;
    end else begin
      decide_valid <= read_valid;
      decide_last  <= read_last;
    end
  end

  // A post whose column was decided one or two cycles before takes that state
  // by forwarding, because its macro read missed the write (one cycle) or met
  // it on the same edge (two).
  always_ff @(posedge clk) begin
    if (read_valid) begin
      decide_height     <= read_height;
      decide_i          <= read_i;
      decide_j          <= read_j;
      decide_first_row  <= read_first_row;
      decide_row_end    <= read_row_end;
      decide_from_newer <= decide_valid & (decide_i == read_i);
      decide_from_older <= pack_valid & (pack_i == read_i);
      older_product     <= newer_product;
    end
  end

  // Products sun_tan*D of the three state sources. A decided state's product
  // follows from the one before it (D + 1 or 1), so only the macro's word
  // meets a multiplier, and the forwarded products are ready early.
  assign read_product  = sun_tan * horizon_rdata[23:16];
  assign newer_product = pack_shadow ? pack_product + 24'(sun_tan) : 24'(sun_tan);

  // Decide stage, shadow test and new horizon state
  always_comb begin
    if (decide_from_newer) begin
      horizon_height   = pack_state[15:0];
      horizon_distance = pack_state[23:16];
      horizon_product  = newer_product;
    end else if (decide_from_older) begin
      horizon_height   = older_state[15:0];
      horizon_distance = older_state[23:16];
      horizon_product  = older_product;
    end else begin
      horizon_height   = horizon_rdata[15:0];
      horizon_distance = horizon_rdata[23:16];
      horizon_product  = read_product;
    end
  end

  // Shadow when h + sun_tan*D < H
  assign shadow_margin = {2'd0, horizon_product} + {10'd0, decide_height} - {10'd0, horizon_height};
  assign shadow        = ~decide_first_row & shadow_margin[25];

  // The distance never exceeds REGION_H, at most 255, so the model's limit
  // at 255 never takes effect and needs no logic.
  always_comb begin
    if (shadow) begin
      state_height   = horizon_height;
      state_distance = horizon_distance + 8'd1;
    end else begin
      state_height   = decide_height;
      state_distance = 8'd1;
    end
  end

  // Pack stage
  always_ff @(posedge clk) begin
    if (pipe_clear) begin
      pack_valid <= 1'b0;
      pack_last  <= 1'b0;
    end else begin
      pack_valid <= decide_valid;
      pack_last  <= decide_last;
    end
  end

  always_ff @(posedge clk) begin
    if (decide_valid) begin
      pack_i       <= decide_i;
      pack_j       <= decide_j;
      pack_shadow  <= shadow;
      pack_row_end <= decide_row_end;
      pack_state   <= {state_distance, state_height};
      pack_product <= horizon_product;
    end
  end

  always_ff @(posedge clk) begin
    if (pack_valid)
      older_state <= pack_state;
  end

  // Mask word, bits above the region width stay 0
  assign mask_word_next = ((pack_i[4:0] == 5'd0) ? 32'd0 : mask_word) | (32'(pack_shadow) << pack_i[4:0]);
  assign mask_write     = pack_valid & ((pack_i[4:0] == 5'd31) | pack_row_end);

  always_ff @(posedge clk) begin
    if (pack_valid)
      mask_word <= mask_word_next;
  end

  // Shadow mask macro, written by the sweep and read by the render pass
  assign mask_en   = mask_write | mask_rd_en;
  assign mask_addr = mask_write ? {pack_j, pack_i[6:5]} : mask_rd_addr;

  pir_sram_512x32 mask (
    .clk   (clk),
    .en    (mask_en),
    .we    (mask_write),
    .addr  (mask_addr),
    .wdata (mask_word_next),
    .wmask (32'hFFFF_FFFF),
    .rdata (mask_rd_data)
  );

  // Done after the last mask word
  always_ff @(posedge clk) begin
    if (pipe_clear)
      sweep_done <= 1'b0;
    else
      sweep_done <= pack_last;
  end

endmodule
