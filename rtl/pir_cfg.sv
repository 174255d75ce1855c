// ----------------------------------------------------------------------
// pir_cfg.sv    AXI4-Lite slave and register file
// ----------------------------------------------------------------------

module pir_cfg (
  input  logic               clk,
  input  logic               rst,
  input  logic               cfg_rst_n,
  input  logic               core_rst_n,
  input  logic               core_rst_seen,

  // AXI4-Lite
  input  logic [11:0]        awaddr,
  input  logic               awvalid,
  output logic               awready,
  input  logic [31:0]        wdata,
  input  logic [3:0]         wstrb,
  input  logic               wvalid,
  output logic               wready,
  output logic [1:0]         bresp,
  output logic               bvalid,
  input  logic               bready,
  input  logic [11:0]        araddr,
  input  logic               arvalid,
  output logic               arready,
  output logic [31:0]        rdata,
  output logic [1:0]         rresp,
  output logic               rvalid,
  input  logic               rready,
  output logic               irq,

  // Commands and error clears to the core side
  output logic               command_valid,
  output logic [3:0]         command_bits,
  output logic               clear_valid,
  output logic [3:0]         clear_bits,

  // Core side status and events
  input  logic [3:0]         busy,
  input  logic               room,
  input  logic [3:0]         errors,
  input  logic [8:0]         queue_level,
  input  logic [15:0]        triangles,
  input  logic [2:0]         frag_peak,
  input  logic [4:0]         events,

  // Register file
  output logic [1:0]         chain_pos,
  output logic [11:0]        region_x0,
  output logic [11:0]        region_y0,
  output logic [7:0]         region_w,
  output logic [7:0]         region_h,
  output logic [12:0]        dem_rows,
  output logic               sweep_dir,
  output logic [15:0]        sun_tan,
  output logic signed [15:0] pose_r   [9],
  output logic signed [23:0] pose_t   [3],
  output logic [15:0]        focal,
  output logic signed [15:0] center_x,
  output logic signed [15:0] center_y,
  output logic [23:0]        znear,
  output logic signed [15:0] sun      [3]
);

  localparam logic [31:0] ID_VALUE = 32'h5049_5231;

  // Word addresses
  localparam logic [9:0] ADDR_ID          = 10'd0;
  localparam logic [9:0] ADDR_CONTROL     = 10'd1;
  localparam logic [9:0] ADDR_STATUS      = 10'd2;
  localparam logic [9:0] ADDR_IRQ_STATUS  = 10'd3;
  localparam logic [9:0] ADDR_IRQ_ENABLE  = 10'd4;
  localparam logic [9:0] ADDR_CHAIN_POS   = 10'd5;
  localparam logic [9:0] ADDR_REGION_X0   = 10'd8;
  localparam logic [9:0] ADDR_REGION_Y0   = 10'd9;
  localparam logic [9:0] ADDR_REGION_W    = 10'd10;
  localparam logic [9:0] ADDR_REGION_H    = 10'd11;
  localparam logic [9:0] ADDR_DEM_ROWS    = 10'd12;
  localparam logic [9:0] ADDR_SWEEP_DIR   = 10'd13;
  localparam logic [9:0] ADDR_SUN_TAN     = 10'd14;
  localparam logic [9:0] ADDR_POSE_R      = 10'd16;
  localparam logic [9:0] ADDR_POSE_T      = 10'd25;
  localparam logic [9:0] ADDR_FOCAL       = 10'd28;
  localparam logic [9:0] ADDR_CENTER_X    = 10'd29;
  localparam logic [9:0] ADDR_CENTER_Y    = 10'd30;
  localparam logic [9:0] ADDR_ZNEAR       = 10'd31;
  localparam logic [9:0] ADDR_SUN         = 10'd32;
  localparam logic [9:0] ADDR_QUEUE_LEVEL = 10'd36;
  localparam logic [9:0] ADDR_TRIANGLES   = 10'd38;
  localparam logic [9:0] ADDR_FRAG_PEAK   = 10'd39;

  logic        port_clear;
  logic        port_open;
  logic        write_address_held;
  logic [9:0]  write_address;
  logic        write_data_held;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_now;
  logic        read_address_held;
  logic [9:0]  read_address;
  logic [4:0]  irq_status;
  logic [4:0]  irq_status_next;
  logic [4:0]  irq_enable;
  logic [4:0]  irq_enable_next;
  logic        irq_enable_write;
  logic        irq_status_write;
  logic [31:0] read_value;

  // The readies are registered, so a request can still complete its
  // handshake at the first edge of either reset. At the first edge of
  // cfg_rst_n, which resets the master too, it is discarded with the other
  // half of a write already held, and held requests and responses in flight
  // are dropped. Under rst_n alone the port is not in reset: the request is
  // carried out and answered.
  assign port_clear = ~cfg_rst_n | rst;

  // Ports open one cycle after every reset has released. The core reset is
  // seen stretched by one clk cycle, so a release between cfg_clk edges still
  // keeps the ports closed for a whole cfg_clk cycle.
  always_ff @(posedge clk)
    port_open <= cfg_rst_n & core_rst_n & ~rst & ~core_rst_seen;

  assign awready = port_open & ~write_address_held & ~bvalid;
  assign wready  = port_open & ~write_data_held & ~bvalid;
  assign arready = port_open & ~read_address_held & ~rvalid;
  assign bresp   = 2'b00;
  assign rresp   = 2'b00;

  // Write address and data
  always_ff @(posedge clk) begin
    if (port_clear) begin
      write_address_held <= 1'b0;
      write_data_held    <= 1'b0;
    end else if (write_now) begin
      write_address_held <= 1'b0;
      write_data_held    <= 1'b0;
    end else begin
      if (awvalid & awready)
        write_address_held <= 1'b1;
      if (wvalid & wready)
        write_data_held <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (awvalid & awready)
      write_address <= awaddr[11:2];
    if (wvalid & wready) begin
      write_data   <= wdata;
      write_strobe <= wstrb;
    end
  end

  // Write and its response
  assign write_now = write_address_held & write_data_held;

  always_ff @(posedge clk) begin
    if (port_clear)
      bvalid <= 1'b0;
    else if (write_now)
      bvalid <= 1'b1;
    else if (bready)
      bvalid <= 1'b0;
  end

  // Read address
  always_ff @(posedge clk) begin
    if (port_clear)
      read_address_held <= 1'b0;
    else if (arvalid & arready)
      read_address_held <= 1'b1;
    else
      read_address_held <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (arvalid & arready)
      read_address <= araddr[11:2];
  end

  // Read data, taken before a write in the same cycle lands
  always_comb begin
    read_value = 32'd0;
    case (read_address)
      ADDR_ID:          read_value = ID_VALUE;
      ADDR_STATUS:      read_value = {20'd0, errors, 3'd0, room, busy};
      ADDR_IRQ_STATUS:  read_value = {27'd0, irq_status};
      ADDR_IRQ_ENABLE:  read_value = {27'd0, irq_enable};
      ADDR_CHAIN_POS:   read_value = {30'd0, chain_pos};
      ADDR_REGION_X0:   read_value = {20'd0, region_x0};
      ADDR_REGION_Y0:   read_value = {20'd0, region_y0};
      ADDR_REGION_W:    read_value = {24'd0, region_w};
      ADDR_REGION_H:    read_value = {24'd0, region_h};
      ADDR_DEM_ROWS:    read_value = {19'd0, dem_rows};
      ADDR_SWEEP_DIR:   read_value = {31'd0, sweep_dir};
      ADDR_SUN_TAN:     read_value = {16'd0, sun_tan};
      ADDR_POSE_R:      read_value = {16'd0, pose_r[0]};
      ADDR_POSE_R + 1:  read_value = {16'd0, pose_r[1]};
      ADDR_POSE_R + 2:  read_value = {16'd0, pose_r[2]};
      ADDR_POSE_R + 3:  read_value = {16'd0, pose_r[3]};
      ADDR_POSE_R + 4:  read_value = {16'd0, pose_r[4]};
      ADDR_POSE_R + 5:  read_value = {16'd0, pose_r[5]};
      ADDR_POSE_R + 6:  read_value = {16'd0, pose_r[6]};
      ADDR_POSE_R + 7:  read_value = {16'd0, pose_r[7]};
      ADDR_POSE_R + 8:  read_value = {16'd0, pose_r[8]};
      ADDR_POSE_T:      read_value = {8'd0, pose_t[0]};
      ADDR_POSE_T + 1:  read_value = {8'd0, pose_t[1]};
      ADDR_POSE_T + 2:  read_value = {8'd0, pose_t[2]};
      ADDR_FOCAL:       read_value = {16'd0, focal};
      ADDR_CENTER_X:    read_value = {16'd0, center_x};
      ADDR_CENTER_Y:    read_value = {16'd0, center_y};
      ADDR_ZNEAR:       read_value = {8'd0, znear};
      ADDR_SUN:         read_value = {16'd0, sun[0]};
      ADDR_SUN + 1:     read_value = {16'd0, sun[1]};
      ADDR_SUN + 2:     read_value = {16'd0, sun[2]};
      ADDR_QUEUE_LEVEL: read_value = {23'd0, queue_level};
      ADDR_TRIANGLES:   read_value = {16'd0, triangles};
      ADDR_FRAG_PEAK:   read_value = {29'd0, frag_peak};
      default:          read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (port_clear)
      rvalid <= 1'b0;
    else if (read_address_held)
      rvalid <= 1'b1;
    else if (rready)
      rvalid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (read_address_held)
      rdata <= read_value;
  end

  // Commands and error clears, one cycle long. The clk side never takes a
  // pulse whose first edge finds rst_n low or its register set, and a
  // command written while the core reset is seen is dropped here as well,
  // so that its cancellation does not rest on the length of rst_n.
  always_ff @(posedge clk) begin
    if (rst) begin
      command_valid <= 1'b0;
      clear_valid   <= 1'b0;
    end else begin
      command_valid <= write_now & (write_address == ADDR_CONTROL) & write_strobe[0] & (write_data[3:0] != 4'd0)
                     & core_rst_n & ~core_rst_seen;
      clear_valid   <= write_now & (write_address == ADDR_STATUS) & write_strobe[1] & (write_data[11:8] != 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (write_now & (write_address == ADDR_CONTROL) & write_strobe[0])
      command_bits <= write_data[3:0];
    if (write_now & (write_address == ADDR_STATUS) & write_strobe[1])
      clear_bits <= write_data[11:8];
  end

  // Interrupt status, events win over clears
  assign irq_status_write = write_now & (write_address == ADDR_IRQ_STATUS) & write_strobe[0];
  assign irq_enable_write = write_now & (write_address == ADDR_IRQ_ENABLE) & write_strobe[0];
  assign irq_status_next  = (irq_status & ~(irq_status_write ? write_data[4:0] : 5'd0)) | events;
  assign irq_enable_next  = irq_enable_write ? write_data[4:0] : irq_enable;

  always_ff @(posedge clk) begin
    if (rst) begin
      irq_status <= 5'd0;
      irq        <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      irq        <= |(irq_status_next & irq_enable_next);
    end
  end

  // Register file, loaded by byte
  function automatic logic write_bit(input logic [9:0] address, input int position);
    return write_now & (write_address == address) & write_strobe[position / 8];
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      irq_enable <= '0;
      chain_pos  <= '0;
      region_x0  <= '0;
      region_y0  <= '0;
      region_w   <= '0;
      region_h   <= '0;
      dem_rows   <= '0;
      sweep_dir  <= '0;
      sun_tan    <= '0;
      pose_r     <= '{default: '0};
      pose_t     <= '{default: '0};
      focal      <= '0;
      center_x   <= '0;
      center_y   <= '0;
      znear      <= '0;
      sun        <= '{default: '0};
    end else begin
      if (irq_enable_write)
        irq_enable <= write_data[4:0];
      for (int n = 0; n < 2; n++)
        if (write_bit(ADDR_CHAIN_POS, n))
          chain_pos[n] <= write_data[n];
      for (int n = 0; n < 12; n++)
        if (write_bit(ADDR_REGION_X0, n))
          region_x0[n] <= write_data[n];
      for (int n = 0; n < 12; n++)
        if (write_bit(ADDR_REGION_Y0, n))
          region_y0[n] <= write_data[n];
      for (int n = 0; n < 8; n++)
        if (write_bit(ADDR_REGION_W, n))
          region_w[n] <= write_data[n];
      for (int n = 0; n < 8; n++)
        if (write_bit(ADDR_REGION_H, n))
          region_h[n] <= write_data[n];
      for (int n = 0; n < 13; n++)
        if (write_bit(ADDR_DEM_ROWS, n))
          dem_rows[n] <= write_data[n];
      if (write_bit(ADDR_SWEEP_DIR, 0))
        sweep_dir <= write_data[0];
      for (int n = 0; n < 16; n++)
        if (write_bit(ADDR_SUN_TAN, n))
          sun_tan[n] <= write_data[n];
      for (int k = 0; k < 9; k++)
        for (int n = 0; n < 16; n++)
          if (write_bit(ADDR_POSE_R + 10'(k), n))
            pose_r[k][n] <= write_data[n];
      for (int k = 0; k < 3; k++)
        for (int n = 0; n < 24; n++)
          if (write_bit(ADDR_POSE_T + 10'(k), n))
            pose_t[k][n] <= write_data[n];
      for (int n = 0; n < 16; n++)
        if (write_bit(ADDR_FOCAL, n))
          focal[n] <= write_data[n];
      for (int n = 0; n < 16; n++)
        if (write_bit(ADDR_CENTER_X, n))
          center_x[n] <= write_data[n];
      for (int n = 0; n < 16; n++)
        if (write_bit(ADDR_CENTER_Y, n))
          center_y[n] <= write_data[n];
      for (int n = 0; n < 24; n++)
        if (write_bit(ADDR_ZNEAR, n))
          znear[n] <= write_data[n];
      for (int k = 0; k < 3; k++)
        for (int n = 0; n < 16; n++)
          if (write_bit(ADDR_SUN + 10'(k), n))
            sun[k][n] <= write_data[n];
    end
  end

endmodule
