// Testbench with a SAIF of the netlist's switching activity, for Verilator's --trace-saif
module activity_tb;
  timeunit 1ns;
  timeprecision 1ps;

  fusion_blender_tb u_tb ();

  initial begin
    string file;
    if ($value$plusargs("saif=%s", file)) begin
      $dumpfile(file);
      $dumpvars;
    end
  end

endmodule

// The power engine matches a SAIF by cell pins, so the dump takes the nets of the design and the
// pins of its cells. The bench and the memory arrays of the SRAM models stay out of it.
`verilator_config
tracing_off -scope "activity_tb*"
tracing_on -scope "activity_tb.u_tb.dut*"
tracing_off -file "*_core_behavioral_*"
`verilog
