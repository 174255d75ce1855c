// ----------------------------------------------------------------------
// pir_control.sv    Command acceptance, parameter copies and status
// ----------------------------------------------------------------------

module pir_control (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               rst,
  input  logic               scan_en,

  // Commands and error clears from the configuration side
  input  logic               command_valid,
  input  logic [3:0]         command_bits,
  input  logic               clear_valid,
  input  logic [3:0]         clear_bits,

  // Register file
  input  logic [1:0]         cfg_chain_pos,
  input  logic [11:0]        cfg_region_x0,
  input  logic [11:0]        cfg_region_y0,
  input  logic [7:0]         cfg_region_w,
  input  logic [7:0]         cfg_region_h,
  input  logic [12:0]        cfg_dem_rows,
  input  logic               cfg_sweep_dir,
  input  logic [15:0]        cfg_sun_tan,
  input  logic signed [15:0] cfg_pose_r   [9],
  input  logic signed [23:0] cfg_pose_t   [3],
  input  logic [15:0]        cfg_focal,
  input  logic signed [15:0] cfg_center_x,
  input  logic signed [15:0] cfg_center_y,
  input  logic [23:0]        cfg_znear,
  input  logic signed [15:0] cfg_sun      [3],

  // Status and events to the configuration side
  output logic [3:0]         busy,
  output logic [3:0]         errors,
  output logic [4:0]         events,
  output logic [15:0]        triangles,
  output logic               core_rst_seen,

  // Starts and parameter copies
  output logic               sweep_start,
  output logic               render_start,
  output logic               readout_start,
  output logic               zclear_start,
  output logic [1:0]         chain_pos,
  output logic               frame_err,
  output logic [11:0]        region_x0,
  output logic [11:0]        region_y0,
  output logic [7:0]         region_w,
  output logic [7:0]         region_h,
  output logic [12:0]        dem_rows,
  output logic               sweep_dir,
  output logic [15:0]        sun_tan,
  output logic signed [15:0] pose_r       [9],
  output logic signed [23:0] pose_t       [3],
  output logic [15:0]        focal,
  output logic signed [15:0] center_x,
  output logic signed [15:0] center_y,
  output logic [23:0]        znear,
  output logic signed [15:0] sun          [3],

  // Unit events
  input  logic               sweep_done,
  input  logic               render_done,
  input  logic               readout_done,
  input  logic               zclear_done,
  input  logic               overrun,
  input  logic               region_err,
  input  logic               chain_err,
  input  logic               tri_count_pulse,
  output logic               render_abort,

  // Extent of the last sweep that ended cleanly since the core reset
  output logic [7:0]         mask_extent_w,
  output logic [7:0]         mask_extent_h,
  output logic               mask_extent_valid,

  // Clock gate enables
  output logic               sweep_clock_enable,
  output logic               front_clock_enable,
  output logic               render_clock_enable,
  output logic               readout_clock_enable
);

  localparam int SWEEP   = 0;
  localparam int RENDER  = 1;
  localparam int READOUT = 2;
  localparam int ZCLEAR  = 3;

  logic       command_seen;
  logic       clear_seen;
  logic       command_new;
  logic       clear_new;
  logic       single;
  logic       accept;
  logic       command_fault;
  logic [3:0] accepted;
  logic [3:0] finished;
  logic       abort;
  logic       sweep_fault;
  logic       render_fault;
  logic [3:0] busy_held;
  logic [4:0] event_raise;
  logic [4:0] event_first;
  logic       rst_delayed;

  // Edge detection of the one-cfg_clk-cycle pulses. The history registers
  // have no reset, so a pulse that began during reset is never taken later.
  // The raw reset input also blocks a take at the edge that first samples it.
  always_ff @(posedge clk) begin
    command_seen <= command_valid;
    clear_seen   <= clear_valid;
  end

  assign command_new = command_valid & ~command_seen & rst_n & ~rst;
  assign clear_new   = clear_valid & ~clear_seen & rst_n & ~rst;

  // Acceptance
  assign single        = (command_bits == 4'b0001) | (command_bits == 4'b0010)
                       | (command_bits == 4'b0100) | (command_bits == 4'b1000);
  assign accept        = command_new & single & (busy == 4'd0);
  assign command_fault = command_new & (command_bits != 4'd0) & ~accept;
  assign accepted      = accept ? command_bits : 4'd0;

  // Completion
  assign abort             = busy[RENDER] & (overrun | region_err);
  assign finished[SWEEP]   = busy[SWEEP] & sweep_done;
  assign finished[RENDER]  = busy[RENDER] & (render_done | abort);
  assign finished[READOUT] = busy[READOUT] & readout_done;
  assign finished[ZCLEAR]  = busy[ZCLEAR] & zclear_done;

  // Busy flags
  always_ff @(posedge clk) begin
    if (rst)
      busy <= 4'd0;
    else
      busy <= (busy & ~finished) | accepted;
  end

  always_ff @(posedge clk) begin
    if (rst)
      busy_held <= 4'd0;
    else
      busy_held <= busy;
  end

  // Start pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_start   <= 1'b0;
      render_start  <= 1'b0;
      readout_start <= 1'b0;
      zclear_start  <= 1'b0;
      render_abort  <= 1'b0;
    end else begin
      sweep_start   <= accepted[SWEEP];
      render_start  <= accepted[RENDER];
      readout_start <= accepted[READOUT];
      zclear_start  <= accepted[ZCLEAR];
      render_abort  <= abort;
    end
  end

  // Pass faults for the ERROR event and the frame flag
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_fault  <= 1'b0;
      render_fault <= 1'b0;
    end else begin
      if (accepted[SWEEP])
        sweep_fault <= 1'b0;
      else if (busy[SWEEP] & region_err)
        sweep_fault <= 1'b1;
      if (accepted[RENDER])
        render_fault <= 1'b0;
      else if (busy[RENDER] & (overrun | region_err))
        render_fault <= 1'b1;
    end
  end

  // Sticky errors, a new error wins over its clear
  always_ff @(posedge clk) begin
    if (rst)
      errors <= 4'd0;
    else
      errors <= (errors & ~(clear_new ? clear_bits : 4'd0))
              | {chain_err, command_fault, (busy[SWEEP] | busy[RENDER]) & region_err, busy[RENDER] & overrun};
  end

  // Events, each held for two clk cycles so that one cfg_clk edge samples it
  assign event_raise[3:0] = finished;
  assign event_raise[4]   = command_fault
                          | (finished[SWEEP] & (sweep_fault | region_err))
                          | (finished[RENDER] & (render_fault | abort));

  always_ff @(posedge clk) begin
    if (rst) begin
      event_first <= 5'd0;
      events      <= 5'd0;
    end else begin
      event_first <= event_raise;
      events      <= event_raise | event_first;
    end
  end

  // Clocks of the parameter copies and the triangle count. Each group
  // loads only at an acceptance, a counted triangle or the reset, so its
  // gate's enable is that condition with the reset.
  logic region_clock_enable;
  logic sweep_copy_enable;
  logic render_copy_enable;
  logic triangle_clock_enable;
  logic region_clk;
  logic sweep_copy_clk;
  logic render_copy_clk;
  logic triangle_clk;

  assign region_clock_enable   = rst | accepted[SWEEP] | accepted[RENDER];
  assign sweep_copy_enable     = rst | accepted[SWEEP];
  assign render_copy_enable    = rst | accepted[RENDER];
  assign triangle_clock_enable = rst | accepted[RENDER] | (busy[RENDER] & tri_count_pulse);

  pir_clock_gate region_gate (
    .clk         (clk),
    .enable      (region_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (region_clk)
  );

  pir_clock_gate sweep_copy_gate (
    .clk         (clk),
    .enable      (sweep_copy_enable),
    .test_enable (scan_en),
    .gated_clk   (sweep_copy_clk)
  );

  pir_clock_gate render_copy_gate (
    .clk         (clk),
    .enable      (render_copy_enable),
    .test_enable (scan_en),
    .gated_clk   (render_copy_clk)
  );

  pir_clock_gate triangle_gate (
    .clk         (clk),
    .enable      (triangle_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (triangle_clk)
  );

  // Triangle counter
  always_ff @(posedge triangle_clk) begin
    if (rst | accepted[RENDER])
      triangles <= 16'd0;
    else if (busy[RENDER] & tri_count_pulse)
      triangles <= triangles + 16'd1;
  end

  // Parameter copies at acceptance
  always_ff @(posedge region_clk) begin
    if (rst) begin
      region_x0 <= '0;
      region_y0 <= '0;
      region_w  <= '0;
      region_h  <= '0;
    end else if (accepted[SWEEP] | accepted[RENDER]) begin
      region_x0 <= cfg_region_x0;
      region_y0 <= cfg_region_y0;
      region_w  <= cfg_region_w;
      region_h  <= cfg_region_h;
    end
  end

  always_ff @(posedge sweep_copy_clk) begin
    if (rst) begin
      dem_rows  <= '0;
      sweep_dir <= '0;
      sun_tan   <= '0;
    end else if (accepted[SWEEP]) begin
      dem_rows  <= cfg_dem_rows;
      sweep_dir <= cfg_sweep_dir;
      sun_tan   <= cfg_sun_tan;
    end
  end

  always_ff @(posedge render_copy_clk) begin
    if (rst) begin
      pose_r    <= '{default: '0};
      pose_t    <= '{default: '0};
      focal     <= '0;
      center_x  <= '0;
      center_y  <= '0;
      znear     <= '0;
      sun       <= '{default: '0};
    end else if (accepted[RENDER]) begin
      pose_r    <= cfg_pose_r;
      pose_t    <= cfg_pose_t;
      focal     <= cfg_focal;
      center_x  <= cfg_center_x;
      center_y  <= cfg_center_y;
      znear     <= cfg_znear;
      sun       <= cfg_sun;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      chain_pos <= '0;
      frame_err <= '0;
    end else if (accepted[READOUT]) begin
      chain_pos <= cfg_chain_pos;
      frame_err <= sweep_fault | render_fault;
    end
  end

  // Mask extent. A SWEEP's acceptance invalidates it, and a sweep pass
  // that finishes with no REGION_ERR loads the region copy, which holds
  // that sweep's width and height until the next acceptance. A pass cut
  // by REGION_ERR or by the core reset leaves it invalid. These registers
  // sit on the ungated clk, since the sweep and front-end gates are shut
  // both at a sweep's end and at an acceptance after idle cycles.
  always_ff @(posedge clk) begin
    if (rst) begin
      mask_extent_valid <= 1'b0;
      mask_extent_w     <= 8'd0;
      mask_extent_h     <= 8'd0;
    end else if (accepted[SWEEP]) begin
      mask_extent_valid <= 1'b0;
    end else if (finished[SWEEP] & ~sweep_fault) begin
      mask_extent_valid <= 1'b1;
      mask_extent_w     <= region_w;
      mask_extent_h     <= region_h;
    end
  end

  // Clock gate enables, each including its domain's reset. Every group keeps
  // its clock one cycle after it goes idle so that its done pulse falls.
  assign sweep_clock_enable   = rst | render_abort
                              | busy[SWEEP] | busy[RENDER] | busy_held[SWEEP] | busy_held[RENDER];
  assign front_clock_enable   = rst | render_abort | busy[RENDER] | busy_held[RENDER];
  assign render_clock_enable  = rst | render_abort
                              | busy[RENDER] | busy[ZCLEAR] | busy[READOUT]
                              | busy_held[RENDER] | busy_held[ZCLEAR] | busy_held[READOUT];
  assign readout_clock_enable = rst | busy[READOUT] | busy_held[READOUT];

  // Core reset as seen by the configuration side
  always_ff @(posedge clk)
    rst_delayed <= rst;

  assign core_rst_seen = rst | rst_delayed;

endmodule
