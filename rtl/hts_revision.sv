// ============================================================================
// hts_revision.sv  Revision straps of the ID register
// ============================================================================

// One strap a bit of the ID register's revision field. The instances are
// named by bit, and the names stay the same in every stepping.
module hts_revision #(
  parameter logic [7:0] VALUE = 8'h01
) (
  output logic [7:0] revision
);

  hts_strap #(.VALUE(VALUE[0])) u_bit0 (.value(revision[0]));
  hts_strap #(.VALUE(VALUE[1])) u_bit1 (.value(revision[1]));
  hts_strap #(.VALUE(VALUE[2])) u_bit2 (.value(revision[2]));
  hts_strap #(.VALUE(VALUE[3])) u_bit3 (.value(revision[3]));
  hts_strap #(.VALUE(VALUE[4])) u_bit4 (.value(revision[4]));
  hts_strap #(.VALUE(VALUE[5])) u_bit5 (.value(revision[5]));
  hts_strap #(.VALUE(VALUE[6])) u_bit6 (.value(revision[6]));
  hts_strap #(.VALUE(VALUE[7])) u_bit7 (.value(revision[7]));

endmodule
