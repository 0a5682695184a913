package frt_report;

  int failures = 0;
  string current_trial = "";      // named in every failure while set

  // The first failure ends the run, so its reason is the last BENCH line.
  function automatic void fail(string reason);
    failures++;
    if (current_trial != "") reason = {reason, ", in trial: ", current_trial};
    $display("BENCH FAIL %s (at %0.3f ns)", reason, $realtime);
    $error("%s", reason);
  endfunction

endpackage
