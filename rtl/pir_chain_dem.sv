// ----------------------------------------------------------------------
// pir_chain_dem.sv    Three-stage post chain with local tap
// ----------------------------------------------------------------------

module pir_chain_dem (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst,

  input  logic [31:0] in_tdata,
  input  logic        in_tvalid,
  input  logic        in_tlast,
  output logic        in_tready,

  output logic [31:0] out_tdata,
  output logic        out_tvalid,
  output logic        out_tlast,
  input  logic        out_tready,

  output logic        tap_valid,
  output logic [25:0] tap_data,
  output logic        tap_last
);

  localparam int STAGES = 3;
  localparam int WIDTH  = 33;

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

  // The raw reset input clears the stages at the first edge that samples it
  // low, so a beat taken at that edge is discarded with the beats in flight.
  assign clear = ~rst_n | rst;

  // Stage links
  assign feed_valid[0]   = in_tvalid;
  assign feed_payload[0] = {in_tlast, in_tdata};
  assign feed_valid[1]   = stage_valid[0];
  assign feed_payload[1] = stage_payload[0];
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
  assign out_tdata  = stage_payload[STAGES-1][31:0];
  assign out_tlast  = stage_payload[STAGES-1][32];

  // Tap of each accepted beat
  always_ff @(posedge clk) begin
    if (clear)
      tap_valid <= 1'b0;
    else
      tap_valid <= accept[0];
  end

  always_ff @(posedge clk) begin
    if (accept[0]) begin
      tap_data <= in_tdata[25:0];
      tap_last <= in_tlast;
    end
  end

endmodule
