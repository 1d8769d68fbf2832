module pimd_lock_patch (
  input  lock_n,
  input  core_reset,
  input  write_refused,
  input  perform_n,
  input  low_bit1_n,
  input  ctrl_n,
  input  decode_select,
  input  write_known_old,
  input  write_locked_next,
  input  align_next,
  input  read_select,
  input  read_valid,
  input  extra1_old,
  input  response_enable,
  input  response_ack,
  input  extra16_n,
  input  rdata16_n,
  input  rdata16_old,
  input  rdata17_old,
  output lock_next,
  output write_known_next,
  output extra1_next,
  output rdata16_next,
  output rdata17_next
);

  // lock, set by an accepted CTRL write with bit 1, held by its own feedback
  wire lock_set = !(write_refused || perform_n || low_bit1_n || ctrl_n);
  assign lock_next = !core_reset && (!lock_n || lock_set);

  // held settings refused at decode
  assign write_known_next = write_known_old && !(decode_select && !lock_n && write_locked_next && !align_next);

  // LOCK in CTRL bit 1 of the extra read-back register
  assign extra1_next = extra1_old || (read_select && read_valid && !ctrl_n && !lock_n);

  // REVISION moves from response bit 16 to bit 17
  wire revision_bit = response_enable && response_ack && !extra16_n;
  assign rdata17_next = rdata17_old || revision_bit;
  assign rdata16_next = rdata16_old && !(revision_bit && rdata16_n);

endmodule
