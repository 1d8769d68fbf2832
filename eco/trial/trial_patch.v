module pimd_trial_patch (
  input  reset_n,
  input  update_fail_n,
  input  failed_n,
  input  state0_n,
  input  state1_n,
  input  state2_n,
  input  status_n,
  input  rdata7_old,
  output failed_next,
  output rdata7_next
);

  // UPDATE_FAILED, set by the sequencer's failure event, held by its own feedback
  assign failed_next = reset_n && (!failed_n || !update_fail_n);

  // STATUS bit 7, merged into the read data in perform (transfer state 2) outside the core reset
  wire perform = state2_n && !state1_n && state0_n;
  assign rdata7_next = rdata7_old || (reset_n && perform && !status_n && !failed_n);

endmodule
