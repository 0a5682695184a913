package frt_report;

  int failures = 0;

  // The first failure ends the run, so its reason is the last BENCH line.
  function automatic void fail(string reason);
    failures++;
    $display("BENCH FAIL %s (at %0.3f ns)", reason, $realtime);
    $error("%s", reason);
  endfunction

endpackage
