// ----------------------------------------------------------------------
// pir_readout.sv    Window shades in raster order to the chain
// ----------------------------------------------------------------------

module pir_readout (
  input  logic        clk,
  input  logic        rst,

  // Command
  input  logic        readout_start,
  input  logic [1:0]  chain_pos,
  input  logic        frame_err,
  output logic        readout_done,

  // Shade reads from the z-buffer, data two cycles after the request
  output logic        shade_read_en,
  output logic [1:0]  shade_read_bank,
  output logic [8:0]  shade_read_addr,
  input  logic [63:0] shade_read_data,

  // Own pixels to the readout chain
  output logic        own_valid,
  input  logic        own_ready,
  output logic [15:0] own_data,
  output logic        own_last
);

  // ====================================================================
  // Word reads
  // ====================================================================

  // A word holds two neighbouring pixels of one row, so a read every
  // other cycle keeps one pixel per cycle. Three words may be buffered
  // or in flight, enough to cover the read latency at full rate.
  localparam int BUFFER_WORDS = 3;

  logic        reading;
  logic [10:0] word_index;
  logic [5:0]  word_row;
  logic [4:0]  word_qx;
  logic        read_pending_1;
  logic        read_pending_2;
  logic [1:0]  buffer_count;

  assign word_row = word_index[10:5];
  assign word_qx  = word_index[4:0];

  assign shade_read_en   = reading && (3'(buffer_count) + 3'(read_pending_1) + 3'(read_pending_2) < 3'(BUFFER_WORDS));
  assign shade_read_bank = {word_qx[0] ^ word_row[1], word_row[0]};
  assign shade_read_addr = {word_row[5:1], word_qx[4:1]};

  always_ff @(posedge clk) begin
    if (rst) begin
      reading        <= 1'b0;
      word_index     <= 11'd0;
      read_pending_1 <= 1'b0;
      read_pending_2 <= 1'b0;
    end else begin
      read_pending_1 <= shade_read_en;
      read_pending_2 <= read_pending_1;
      if (readout_start) begin
        reading    <= 1'b1;
        word_index <= 11'd0;
      end else if (shade_read_en) begin
        word_index <= word_index + 11'd1;
        if (word_index == 11'd2047) begin
          reading <= 1'b0;
        end
      end
    end
  end

  // ====================================================================
  // Word buffer
  // ====================================================================

  logic [23:0] buffer [BUFFER_WORDS];
  logic [1:0]  write_slot;
  logic [1:0]  read_slot;
  logic [11:0] pixel_index;
  logic        load_pixel;
  logic        pop_word;

  assign load_pixel = (!own_valid || own_ready) && (buffer_count != 2'd0);
  assign pop_word   = load_pixel && pixel_index[0];

  function automatic logic [1:0] next_slot(input logic [1:0] slot);
    return (slot == 2'(BUFFER_WORDS - 1)) ? 2'd0 : slot + 2'd1;
  endfunction

  always_ff @(posedge clk) begin
    if (rst || readout_start) begin
      write_slot   <= 2'd0;
      read_slot    <= 2'd0;
      buffer_count <= 2'd0;
    end else begin
      if (read_pending_2) begin
        write_slot <= next_slot(write_slot);
      end
      if (pop_word) begin
        read_slot <= next_slot(read_slot);
      end
      buffer_count <= buffer_count + 2'(read_pending_2) - 2'(pop_word);
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending_2) begin
      buffer[write_slot] <= {shade_read_data[43:32], shade_read_data[11:0]};
    end
  end

  // ====================================================================
  // Pixel output
  // ====================================================================

  logic [23:0] head_word;

  // Slot 3 never occurs, so the mux names the three slots alone.
  assign head_word = read_slot[1] ? buffer[2] : read_slot[0] ? buffer[1] : buffer[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      own_valid    <= 1'b0;
      own_last     <= 1'b0;
      pixel_index  <= 12'd0;
      readout_done <= 1'b0;
    end else begin
      readout_done <= own_valid && own_ready && own_last;
      if (readout_start) begin
        pixel_index <= 12'd0;
      end else if (load_pixel) begin
        pixel_index <= pixel_index + 12'd1;
      end
      if (load_pixel) begin
        own_valid <= 1'b1;
        own_last  <= pixel_index == 12'd4095;
      end else if (own_ready) begin
        own_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_pixel) begin
      own_data <= {chain_pos, frame_err, 1'b0, pixel_index[0] ? head_word[23:12] : head_word[11:0]};
    end
  end

endmodule
