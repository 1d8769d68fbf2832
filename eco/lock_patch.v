module pimd_lock_patch (
  input  lock_n,
  input  core_reset,
  input  write_error,
  input  perform_write_n,
  input  low_bit1_n,
  input  ctrl_n,
  input  decode_select,
  input  write_known_old,
  input  setting_hit,
  input  low_word,
  input  coefficient_hit,
  input  read_select,
  input  read_valid,
  input  extra1_old,
  input  response_enable,
  input  response_ack,
  input  extra16,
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
  wire lock_set = !(write_error || perform_write_n || low_bit1_n || ctrl_n);
  assign lock_next = !core_reset && (!lock_n || lock_set);

  // Held settings are refused at decode. They are taken from the address decode ahead of the decode
  // registers' own select, so that only the select and the old next state meet the new gates late.
  wire held = (setting_hit && !low_word) || coefficient_hit;
  assign write_known_next = write_known_old && !(decode_select && !lock_n && held);

  // LOCK in CTRL bit 1 of the extra read-back register
  assign extra1_next = extra1_old || (read_select && read_valid && !ctrl_n && !lock_n);

  // REVISION moves from response bit 16 to bit 17; the response enable is the late input
  wire revision_ready = response_ack && extra16;
  assign rdata17_next = rdata17_old || (response_enable && revision_ready);
  assign rdata16_next = rdata16_old && !(response_enable && revision_ready && rdata16_n);

endmodule
