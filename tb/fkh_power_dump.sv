module fkh_power_dump;
  real from_ns;
  real to_ns;
  string file;

  fkh_tb bench ();

  // value change dump of the slice over the power window of a bench run
  initial begin
    if ($value$plusargs("dump_from_ns=%f", from_ns) && $value$plusargs("dump_to_ns=%f", to_ns)) begin
      if (!$value$plusargs("dump_file=%s", file)) begin
        file = "power.vcd";
      end
      #(from_ns * 1ns);
      $dumpfile(file);
      $dumpvars(0, bench.dut);
      #((to_ns - from_ns) * 1ns);
      $dumpflush;
      $finish;
    end
  end
endmodule
