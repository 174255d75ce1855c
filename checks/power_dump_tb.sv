// ----------------------------------------------------------------------
// power_dump_tb.sv    Workload bench with a dump of the block
// ----------------------------------------------------------------------

module power_dump_tb;

  arawana_pir_tb bench ();

  // Dump of the block's own nets, opened at the given time
  real   dump_from_ns = 0.0;
  string dump_file    = "power.vcd";

  initial begin
    void'($value$plusargs("dump_from_ns=%f", dump_from_ns));
    void'($value$plusargs("dump_file=%s", dump_file));
    #(dump_from_ns * 1ns);
    $dumpfile(dump_file);
    $dumpvars(1, bench.dut);
  end

endmodule
