// ----------------------------------------------------------------------
// pir_chain_ro.sv    Three-stage readout chain, window count and append
// ----------------------------------------------------------------------

module pir_chain_ro (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst,

  input  logic [15:0] in_tdata,
  input  logic        in_tvalid,
  input  logic        in_tlast,
  output logic        in_tready,

  output logic [15:0] out_tdata,
  output logic        out_tvalid,
  output logic        out_tlast,
  input  logic        out_tready,

  input  logic [1:0]  chain_pos,
  input  logic        own_valid,
  output logic        own_ready,
  input  logic [15:0] own_data,
  input  logic        own_last,
  output logic        chain_err
);

  localparam int STAGES = 3;
  localparam int WIDTH  = 17;

  logic [STAGES-1:0] stage_valid;
  logic [WIDTH-1:0]  stage_payload [STAGES];
  logic [STAGES-1:0] skid_valid;
  logic [WIDTH-1:0]  skid_payload  [STAGES];
  logic [STAGES-1:0] stage_ready;
  logic [STAGES-1:0] feed_valid;
  logic [WIDTH-1:0]  feed_payload  [STAGES];
  logic [STAGES-1:0] drain_ready;
  logic [STAGES-1:0] accept;
  logic [STAGES-1:0] advance;
  logic [STAGES-1:0] skid_next;
  logic              clear;
  logic [1:0]        window_count;
  logic              own_sending;
  logic              own_take;
  logic              window_end;

  // The raw reset input clears the stages at the first edge that samples it
  // low, so a beat taken at that edge is discarded with the beats in flight.
  assign clear = ~rst_n | rst;

  // Own pixels fill free middle slots
  assign own_ready = stage_ready[1] & ~stage_valid[0] & (window_count >= chain_pos);
  assign own_take  = own_valid & own_ready;

  // Stage links
  assign feed_valid[0]   = in_tvalid;
  assign feed_payload[0] = {in_tlast, in_tdata};
  assign feed_valid[1]   = stage_valid[0] | own_take;
  assign feed_payload[1] = stage_valid[0] ? stage_payload[0] : {own_last, own_data};
  assign feed_valid[2]   = stage_valid[1];
  assign feed_payload[2] = stage_payload[1];
  assign drain_ready[0]  = stage_ready[1];
  assign drain_ready[1]  = stage_ready[2];
  assign drain_ready[2]  = out_tready;

  // Skid stages
  for (genvar s = 0; s < STAGES; s++) begin : stage
    assign accept[s]    = feed_valid[s] & stage_ready[s];
    assign advance[s]   = ~stage_valid[s] | drain_ready[s];
    assign skid_next[s] = advance[s] ? 1'b0 : (skid_valid[s] | accept[s]);

    always_ff @(posedge clk) begin
      if (clear) begin
        stage_valid[s] <= 1'b0;
        skid_valid[s]  <= 1'b0;
      end else begin
        if (advance[s])
          stage_valid[s] <= skid_valid[s] | accept[s];
        skid_valid[s] <= skid_next[s];
      end
    end

    always_ff @(posedge clk)
      stage_ready[s] <= rst_n & ~rst & ~skid_next[s];

    always_ff @(posedge clk) begin
      if (advance[s] & skid_valid[s])
        stage_payload[s] <= skid_payload[s];
      else if (advance[s] & accept[s])
        stage_payload[s] <= feed_payload[s];
      if (~advance[s] & accept[s])
        skid_payload[s] <= feed_payload[s];
    end
  end

  // Chain ports
  assign in_tready  = stage_ready[0];
  assign out_tvalid = stage_valid[STAGES-1];
  assign out_tdata  = stage_payload[STAGES-1][15:0];
  assign out_tlast  = stage_payload[STAGES-1][16];

  // Window count, saturating at three
  assign window_end = accept[0] & in_tlast;

  always_ff @(posedge clk) begin
    if (rst | (own_take & own_last))
      window_count <= 2'd0;
    else if (window_end & (window_count != 2'd3))
      window_count <= window_count + 2'd1;
  end

  // Own window in progress
  always_ff @(posedge clk) begin
    if (rst)
      own_sending <= 1'b0;
    else if (own_take)
      own_sending <= ~own_last;
  end

  // West beat during the own window
  always_ff @(posedge clk) begin
    if (clear)
      chain_err <= 1'b0;
    else
      chain_err <= accept[0] & own_sending;
  end

endmodule
