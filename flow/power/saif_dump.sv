// ----------------------------------------------------------------------------
// saif_dump.sv    Activity dump bound into a locked testbench
// ----------------------------------------------------------------------------
// SAIF_BENCH names the testbench module, whose device instance is dut. The
// dump covers the whole run, from time 0 to $finish, so that its duration is
// the workload's.
module saif_dump;

  string file;

  initial
    if ($value$plusargs("saif=%s", file)) begin
      $dumpfile(file);
      $dumpvars(0, dut);
    end

endmodule

bind `SAIF_BENCH saif_dump u_saif_dump ();
