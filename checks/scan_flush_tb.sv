// ----------------------------------------------------------------------
// scan_flush_tb.sv    Scan shift through every chain of a netlist
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module scan_flush_tb;

  // ====================================================================
  // Constants
  // ====================================================================

  localparam realtime SHIFT_PERIOD = 40ns;
  localparam int      CHAINS       = 8;
  localparam int      MOST_FLOPS   = 4096;
  localparam int      MARKER_BITS  = 16;
  localparam int      PATTERN_BITS = 64;
  localparam int      ERRORS_SHOWN = 4;

  // ====================================================================
  // Clocks
  // ====================================================================

  // Both clocks shift together. Every clock gate is transparent while
  // scan_en is high.
  logic clk     = 1'b0;
  logic cfg_clk = 1'b0;

  always begin
    #(SHIFT_PERIOD / 2);
    clk     = ~clk;
    cfg_clk = clk;
  end

  // ====================================================================
  // Design
  // ====================================================================

  logic        rst_n          = 1'b1;
  logic        cfg_rst_n      = 1'b1;
  logic [31:0] dem_in_tdata   = '0;
  logic        dem_in_tvalid  = 1'b0;
  logic        dem_in_tlast   = 1'b0;
  logic        dem_in_tready;
  logic [31:0] dem_out_tdata;
  logic        dem_out_tvalid;
  logic        dem_out_tlast;
  logic        dem_out_tready = 1'b1;
  logic [15:0] ro_in_tdata    = '0;
  logic        ro_in_tvalid   = 1'b0;
  logic        ro_in_tlast    = 1'b0;
  logic        ro_in_tready;
  logic [15:0] ro_out_tdata;
  logic        ro_out_tvalid;
  logic        ro_out_tlast;
  logic        ro_out_tready  = 1'b1;
  logic [11:0] cfg_awaddr     = '0;
  logic        cfg_awvalid    = 1'b0;
  logic        cfg_awready;
  logic [31:0] cfg_wdata      = '0;
  logic [3:0]  cfg_wstrb      = '0;
  logic        cfg_wvalid     = 1'b0;
  logic        cfg_wready;
  logic [1:0]  cfg_bresp;
  logic        cfg_bvalid;
  logic        cfg_bready     = 1'b0;
  logic [11:0] cfg_araddr     = '0;
  logic        cfg_arvalid    = 1'b0;
  logic        cfg_arready;
  logic [31:0] cfg_rdata;
  logic [1:0]  cfg_rresp;
  logic        cfg_rvalid;
  logic        cfg_rready     = 1'b0;
  logic        cfg_irq;
  logic        scan_en        = 1'b1;
  logic [7:0]  scan_in        = '0;
  logic [7:0]  scan_out;

  arawana_pir dut (.*);

  // ====================================================================
  // Streams
  // ====================================================================

  // Each chain gets its own marker, which holds the chain index, then
  // 0011 repeated. The marker shows where the stream starts, and which
  // chain it came from.
  int chain_length [CHAINS];
  bit chain_invert [CHAINS];
  int shifts;

  function automatic bit stream_bit(input int chain, input int position);
    logic [MARKER_BITS-1:0] marker;
    marker = {4'b1101, 4'(chain), 8'b1110_0101};
    if (position < MARKER_BITS)
      return marker[MARKER_BITS - 1 - position];
    return (position % 4) >= 2;
  endfunction

  // ====================================================================
  // Shift
  // ====================================================================

  // scan_in changes at the falling edge of the shift clock, and scan_out
  // is recorded there, half a period after the rising edge that moved it.
  logic seen [CHAINS][];

  initial begin
    automatic int longest = 0;
    automatic int errors  = 0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int invert = 0;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), chain_length[chain]))
        $fatal(1, "SCAN FLUSH FAIL  no +length%0d", chain);
      void'($value$plusargs($sformatf("invert%0d=%%d", chain), invert));
      chain_invert[chain] = invert[0];
      if (chain_length[chain] < 1 || chain_length[chain] > MOST_FLOPS)
        $fatal(1, "SCAN FLUSH FAIL  chain %0d length %0d", chain, chain_length[chain]);
      if (chain_length[chain] > longest)
        longest = chain_length[chain];
    end
    shifts = longest + PATTERN_BITS;
    for (int chain = 0; chain < CHAINS; chain++)
      seen[chain] = new[shifts + 1];

    for (int chain = 0; chain < CHAINS; chain++)
      scan_in[chain] = stream_bit(chain, 0);
    for (int shift = 1; shift <= shifts; shift++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][shift] = scan_out[chain];
        scan_in[chain] = stream_bit(chain, shift);
      end
    end

    // After n shifts scan_out holds stream bit n - length.
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int length = chain_length[chain];
      automatic int wrong  = 0;
      automatic int first  = -1;
      for (int shift = length; shift <= shifts; shift++) begin
        logic expected;
        expected = stream_bit(chain, shift - length) ^ chain_invert[chain];
        if (seen[chain][shift] !== expected) begin
          wrong++;
          if (first < 0)
            first = shift;
        end
      end
      if (wrong == 0) begin
        $display("SCAN FLUSH chain %0d  %0d flops  pattern after exactly %0d shifts", chain, length, length);
      end else begin
        errors++;
        $error("SCAN FLUSH FAIL  chain %0d  expected the pattern after %0d shifts: %0d of %0d bits wrong, first at shift %0d (%b, expected %b)  %s",
               chain, length, wrong, shifts - length + 1, first, seen[chain][first],
               stream_bit(chain, first - length) ^ chain_invert[chain], found(chain));
      end
    end

    if (errors == 0)
      $display("SCAN FLUSH PASS  %0d chains, %0d shifts at a %0.0f ns period", CHAINS, shifts, SHIFT_PERIOD / 1ns);
    else
      $display("SCAN FLUSH FAIL  %0d of %0d chains", errors, CHAINS);
    $finish;
  end

  // Where a chain's stream was seen instead, to name a short, long or
  // crossed chain
  function automatic string found(input int chain);
    for (int source = 0; source < CHAINS; source++)
      for (int delay = 1; delay + MARKER_BITS + 8 <= shifts; delay++) begin
        automatic bit match = 1;
        for (int shift = delay; shift <= shifts && match; shift++)
          if (seen[chain][shift] !== (stream_bit(source, shift - delay) ^ chain_invert[chain]))
            match = 0;
        if (match)
          return $sformatf("seen: the stream of scan_in[%0d] after %0d shifts", source, delay);
      end
    return "seen: no stream of any scan_in";
  endfunction

endmodule
