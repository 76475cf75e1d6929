# ============================================================================
# signed_overhead.tcl  Metal patch for the signed port overhead
# ============================================================================

# Revision 3 charges max(cost_sum - 256 * sign, 0). Bits 7:0 of cost_sum pass
# through, bits 14:8 (U0 to U6) lose the sign, and every bit is cleared where
# the sign is set and U0 to U6 are all zero. The borrow into Ui is the sign
# with U0 to Ui-1 all zero. It is taken from the sign with U0 clear (B1) and
# a wide NOR of U1 to Ui-1, so that no path has more than four gates. B1 and
# the zero tests are repeated, so that no spare drives more than four gates
# and the sign's own driver takes four more loads.

set patch_revision 0x03

# Nets that the patch reads
set patch_inputs {
    D   u_front.overhead_sign
    S0  u_front.cost_sum[0]
    S1  u_front.cost_sum[1]
    S2  u_front.cost_sum[2]
    S3  u_front.cost_sum[3]
    S4  u_front.cost_sum[4]
    S5  u_front.cost_sum[5]
    S6  u_front.cost_sum[6]
    S7  u_front.cost_sum[7]
    U0  u_front.cost_sum[8]
    U1  u_front.cost_sum[9]
    U2  u_front.cost_sum[10]
    U3  u_front.cost_sum[11]
    U4  u_front.cost_sum[12]
    U5  u_front.cost_sum[13]
    U6  u_front.cost_sum[14]
}

# Gates: name, kind, output, inputs in pin order
set patch_gates {
    b1a    nor2b  b1a    {U0 D}
    b1b    nor2b  b1b    {U0 D}
    b1c    nor2b  b1c    {U0 D}
    new0   xor2   new0   {U0 D}
    z12    nor2   z12    {U1 U2}
    z123a  nor3   z123a  {U1 U2 U3}
    z123b  nor3   z123b  {U1 U2 U3}
    z1234  nor4   z1234  {U1 U2 U3 U4}
    z45    nor2   z45    {U4 U5}
    z456   nor3   z456   {U4 U5 U6}

    b2     nor2b  b2     {U1 b1a}
    b3     and2   b3     {b1a z12}
    b4     and2   b4     {b1a z123a}
    b5     and2   b5     {b1b z1234}
    b6     and3   b6     {b1b z123a z45}
    keep0  nand3  keep0  {b1b z123a z456}
    keep1  nand3  keep1  {b1b z123b z456}
    keep2  nand3  keep2  {b1c z123b z456}
    keep3  nand3  keep3  {b1c z123b z456}

    new1   xor2   new1   {U1 b1a}
    new2   xor2   new2   {U2 b2}
    new3   xor2   new3   {U3 b3}
    new4   xor2   new4   {U4 b4}
    new5   xor2   new5   {U5 b5}
    new6   xor2   new6   {U6 b6}

    out0   and2   out0   {S0 keep0}
    out1   and2   out1   {S1 keep0}
    out2   and2   out2   {S2 keep0}
    out3   and2   out3   {S3 keep0}
    out4   and2   out4   {S4 keep1}
    out5   and2   out5   {S5 keep1}
    out6   and2   out6   {S6 keep1}
    out7   and2   out7   {S7 keep1}
    out8   and2   out8   {new0 keep2}
    out9   and2   out9   {new1 keep2}
    out10  and2   out10  {new2 keep2}
    out11  and2   out11  {new3 keep2}
    out12  and2   out12  {new4 keep3}
    out13  and2   out13  {new5 keep3}
    out14  and2   out14  {new6 keep3}
}

# Every reader of an input net but the patch moves to the patch output.
set patch_outputs {
    S0 out0   S1 out1   S2 out2   S3 out3   S4 out4   S5 out5   S6 out6   S7 out7
    U0 out8   U1 out9   U2 out10  U3 out11  U4 out12  U5 out13  U6 out14
}
