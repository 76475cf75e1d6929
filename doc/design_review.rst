.. ============================================================================
.. design_review.rst  HTS shaper design review findings
.. ============================================================================

=========================================
HTS Shaper Design Review
=========================================

The plan of the shaper was reviewed before design work by reviewers who had
no part in it, each working concrete cases through it. Every finding was
fixed in the plan before the work that it concerns, and the HTS Shaper Design
Specification and the HTS Shaper Interface Specification describe the design
as fixed. Findings R12 and R13 come from a second review of the same plan,
R14 to R21 from the review of the outline change at RTL freeze (section 2),
R22 to R26 from the review of the plan of release 1.1 (section 4), R27 to
R30 from that of release 1.2 (section 5), R31 to R35 from that of
release 1.3 (section 6), R37 to R41 from that of release 1.4 (section 7),
and R43 to R46 from that of release 1.5 (section 8). R36 in section 6 comes
from the timing of the release 1.2 layout at the faster clock, and R42 in
section 7 from the floorplan report of release 1.3, not from a review.

1 Findings
==========

The findings are listed below with the case that fails, the severity, the
fix, and the test or run that covers it. A fix names the section of the
design specification (Design) or the interface specification (Interface)
that now states it.

=====  ==============================  ========  ==============================  ==========================
ID     Failing case                    Severity  Fix                             Covered by
=====  ==============================  ========  ==============================  ==========================
R1     A configuration write in a      serious   Refills clock a parameter       bench run test=config
       charge slot clocks a single-              macro on one edge parity and
       port parameter macro on the               configuration and the
       same edge as the sweep's read,            initialization pass on the
       so a write is lost or a row is            other (Design 4.3).
       refilled with a wrong rate.
R2     A queue charged below zero is   serious   Sweep words report every        bench run test=buckets
       reported ineligible, the                  refilled row's eligibility in
       scheduler stops charging it,              the other status parity
       and no word ever reports it               (Interface 3.3).
       eligible again (also for EVCs
       and ports).
R3     An initialization pass in       serious   The pass holds the sweep off    bench run test=core_reset
       charge slots only takes 512               and uses both slots, then the
       cycles, and the sweep writes              sweep starts at row 0
       power-up rates over cleared               (Design 6).
       rows during it.
R4     A synchronizer on ``hresetn``   serious   ``hresetn`` resets the fabric   bench run test=fabric_reset
       keeps the slave in reset two              registers directly and is
       cycles after the master, and a            timed for recovery and
       transfer in the first cycle is            removal (Design 7.2).
       answered and lost.
R5     ``hresetn`` during an indirect  serious   The crossing keeps its own      bench run test=fabric_reset
       access clears the register                copy of the access fields,
       file under the core, which                the core finishes a seen
       writes a mix of old and                   access whole or drops an
       cleared fields into a row.                unseen one, and a stale
                                                 acknowledge is ignored
                                                 (Design 7.2).
R6     With the real SRAM area of      serious   The 7 mm2 ceiling governs,      first synthesis run record
       1.31 mm2 the estimate gives               and ``NUM_BANKS`` drops when
       4.46 mm2 placed and a core of             the placed cells exceed the
       7.19 mm2 at 62%, over the                 room left at 62%
       7 mm2 ceiling.                            (Design 9.1).
R7     A short SRAM clock tap fails    moderate  The tap is sized for the hold   sign-off hold at every SRAM
       the macros' address and data              at 60 ps, with delay cells      input, slow and fast
       hold at both corners.                     where it falls short
                                                 (Design 8.3).
R8     With the clock tree frozen,     moderate  The tree is built to 1.0 ns,    base sign-off record, ECO
       a clock net between 1.0 and               and the base record gives the   forecast counts
       1.5 ns can never be fixed,                ECO forecast, kept under 1.5%
       and base hold fixes under                 of instances (Design 12.2).
       20 ps all fail at 60 ps.
R9     Queue, EVC, port and three      moderate  Two word types with a type      bench run test=buckets
       eligibility bits need 25 bits             bit, the charge word without
       of the 24, and R2 needs a type            the port (Interface 3.2).
       bit as well.
R10    Overheads read at acceptance    moderate  Overheads are front-end         bench run test=buckets
       but written through the port              registers written in the slot
       pipeline give the next two                of the access (Design 4.4).
       charges the old overhead.
R11    Status registered at E7 is      moderate  The overhead add and the        bench run test=workload,
       sampled at E8, the limit of               broadcast share one stage, so   FIGURE status_latency_cycles
       the 8-cycle window, with no               status is registered at E6
       spare cycle.                              (Design 4.1).
R12    The plan does not say how the   moderate  A queue is eligible only when   bench run test=buckets
       committed and peak credit                 both credits are above zero,
       form the one queue bit, nor               and zero is not eligible, for
       whether zero is eligible, so              EVCs and ports too
       two readings give different               (Interface 2.1).
       status words.
R13    A fabric reset during the       serious   The core starts no access       bench runs test=both_reset
       initialization pass leaves the            before it is initialized,       and test=fabric_reset
       core holding a waiting access,            finishes every started access
       which a later table write can             whole in its reserved slot,
       corrupt or whose acknowledge              never acknowledges an access
       completes the later write.                whose request it saw fall, and
                                                 the fabric raises a request
                                                 only while its synchronized
                                                 acknowledge is low
                                                 (Design 7.2).
=====  ==============================  ========  ==============================  ==========================

2 Outline change
================

The first full pass met every target but the starting utilization of 62%,
so the floorplan was changed to the 2.85 mm2 outline and the SRAM arrangement
redesigned (Design 9). The change was reviewed twice by reviewers who had no
part in it: first the plan's new floorplan section (R14 to R18), then the
arrangement derived in the design specification, with concrete cases of
area, channel capacity, grid, SRAM read and link timing and SRAM input hold
(R19 on). The findings are listed below in the same form.

=====  ==============================  ========  ==============================  ==========================
ID     Failing case                    Severity  Fix                             Covered by
=====  ==============================  ========  ==============================  ==========================
R14    Upright, an SRAM's Metal4       serious   Every bar takes a via stack     sign-off grid, IR and LVS
       supply bars run east to west,             to each crossing TopMetal1      on the a2 layout (r12)
       parallel to Metal5, so the                stripe, and the array bars a
       flat macros' Metal5 stripes               Metal5 stripe of their own
       reach 14 to 25 of 32 to 68                width, and upright macros
       bars per rail, and two                    stand 3 um apart (Design 9.2,
       upright macros back to back               11.1).
       short ``VDD`` to ``VSS``.
R15    Upright macros stack two to a   serious   Six upright columns and two     placement and global-route
       column, and seven columns with            flat corner macros, with each   record of runs a1 and a2
       channels for pin wires and                column's pin wires ending in
       pipelines leave a 32 um west              its own channel, and the band
       band for the link registers.              widths derived before layout
                                                 (Design 9.2, 9.3).
R16    A 0.7 ns SRAM clock tap misses  serious   The first pass's tap and a      SRAM input hold script at
       address hold with 60 ps, and a            clock-pin slew near 0.2 ns      60 ps and hold-cell share
       delay cell on each of the 827             are kept, with one tap leaf     on the a2 layout (r12)
       SRAM inputs breaks the 2%                 per channel half and edge row
       hold-cell budget.                         (Design 8.3).
R17    Two flat macros cannot share a  moderate  Flat macros stand only at the   floorplan check, macro plan
       row of the core, so a row of              north-east and south-east       and placement of a2
       flat macros cuts the core in              corners, one to a row (Design
       two.                                      9.2).
R18    The floorplan numbered the      moderate  The floorplan uses the          bench run test=workload,
       bank stages E1 to E2 and E5 to            pipeline's numbering, E0 to E1  FIGURE status_latency_cycles
       E6, which would push status to            and E4 to E5 (Design 9.3).
       E7.
R19    The specification's tap of      serious   The tap table counts the        SRAM input hold script at
       about 0.8 ns slow and 0.35 ns             Liberty clock-to-output and     60 ps on r12: tap 0.928 /
       fast, with 0.45 ns of flop                5% of both clock branches,      0.390 ns, worst data pin
       clock-to-output and 0.05 ns of            and the tap of the first        +0.268 / +0.104 ns
       derate, misses data hold by               pass is kept (0.91 and 0.38
       0.11 ns with 60 ps at a 0.8 ns            ns needed, Design 8.3).
       tap, and a delay cell on
       every data pin would take
       1.35 to 3.0% of cell area.
R20    One Metal5 stripe set at the    moderate  Each array of an upright        sign-off grid (no pin or
       bar pitch cannot cover both               macro has its own stripe set,   shape cut off) and LVS on
       arrays of an upright macro,               with its own offset and         r12
       since the second array is                 count, and the middle bars
       23.8 pitches from the first:              none (Design 11.1).
       stripes then sit half on
       gaps, and one covers a VSS
       bar in the middle.
R21    The link budgets leave out the  minor     A row for the derate on the     sign-off port budgets,
       5% derate on the link                     registers' own branch, 0.06     clocks and slack on r12
       registers' own clock branch,              ns at each end (Design 10.2).
       about 0.06 ns at each end.
=====  ==============================  ========  ==============================  ==========================

3 Mutants without a killing test
================================

The sign-off command's mutant check plants faults in the RTL and runs the
bench on each. Of its 30 mutants drawn from the release 1.4 RTL (run r25),
two survive every bench run, numbered as drawn. The same two survive in
release 1.5, whose bench is no longer locked. No test can see either at the
ports, for the reasons below, so the design is not changed for them and
they stay listed.

=====  ==================================  =============================================
No.    Mutant                              Why no bench run sees it
=====  ==================================  =============================================
16     ``tie_low`` of revision strap bit   A tie-low output is a constant zero, so the
       4 stuck at 0 at the input of its    mutant changes no value. Bit 4 is zero at
       buffer ``u_cell`` (``hts_strap``)   revisions 0x01, 0x02 and 0x03, and every
                                           bench run compares all revision bits of
                                           ``ID``. The check's proof cuts the kit's tie
                                           cell out and takes its output as free, so
                                           it cannot show the two equal.
19     ``valid_e4`` of bank 3 is never     From the first ``clk`` edge of any reset it
       reset (``hts_qbank``)               loads ``valid_e3``, which the reset holds at
                                           zero. Before that edge it can only write one
                                           bank 3 credit row, and the initialization
                                           pass after every reset rewrites all 256 rows
                                           before ``chg_ready`` rises.
=====  ==================================  =============================================

The draw from the derivative's RTL (``hts_b2``, release 1.5) catches 29
of 30 mutants and 19 of 20 in control logic. Mutant 16 survives there too,
for the same reason, and one control mutant survives that the four-bank
draw does not contain.

=====  ==================================  =============================================
No.    Mutant                              Why no bench run sees it
=====  ==================================  =============================================
111    ``base == limit`` stuck at 0 in     The term marks a refill as unchanged where
       the refill's unchanged flag of the  the credit already sits at the burst limit,
       EVC bucket (``hts_pkg``)            so that its write is dropped. Stuck at 0, the
                                           refill writes the limit, which is the value
                                           already stored, so only an SRAM write enable
                                           differs, which no port shows. The
                                           dropped-write proofs cover the other
                                           direction, a write dropped wrongly.
=====  ==================================  =============================================

Release 1.3's third survivor, bit 0 of the EVC bucket's headroom register
inverted, was not drawn from this RTL. The bucket stage proof still
refuses it in both bucket forms (``make test-proofs``, case
bucket_headroom_bit_inverted), and release 1.2's, a refill at rate 2 taken
as unchanged, the dropped-write proof (case drop_rate_bit_ignored).

The check proved two further mutants equivalent in function, which
therefore need no test.

=====  ==================================  =============================================
No.    Mutant                              Reason
=====  ==================================  =============================================
0      test enable of a status gate        ``scan_en`` is low in function, so the gate
       inverted                            stays open and its registers load in every
                                           cycle; they are read only while their valid
                                           is set.
31     ``valid_e2`` stuck at 1 in the      The own-result term of the one-hot select
       second term of a bucket's forward   already wins whenever ``valid_e2`` is low.
       select
=====  ==================================  =============================================

One mutant was set aside by the check, on an SRAM read enable.

4 Release 1.1
=============

Release 1.1 changes the RTL after its freeze. The reason comes from a read
of release 1.0 as a production block for the next stepping. It found that no
functional fix could be made in metal, because neither revision held a spare
cell. It also found that both steppings read revision 0x01 in ``ID``,
because synthesis folded the constant field into the read multiplexer, and a
new value would have needed new base layers. The RTL therefore gains eight
revision straps that are kept as cells, and the parameter ``REVISION``, which
sets the field and, from revision 0x03, the signed port overhead of the next
production stepping (Design 4.8, Interface 4.5). The base layout gains spare
cells (Design 9.5), and a third revision ``hts_meco`` makes the signed
overhead from them in metal alone. The same read found that the kit's extra
DRC rules had never run on a final layout, and release 1.1 runs them once on
each revision.

The plan of release 1.1 was reviewed in the same way before the work began.
Its findings are listed below. The sign-off runs of the release run that
cover them are r21 at ``hts``, e8 at ``hts_eco`` and m5 at ``hts_meco``
(release run of commit 8fa8f9d).

=====  ==============================  ========  ==============================  ==========================
ID     Failing case                    Severity  Fix                             Covered by
=====  ==============================  ========  ==============================  ==========================
R22    Sign-off builds the RTL, the    serious   Each stepping has its own       bench and gate simulation
       bench and the gate simulation             design description, whose       in sign-off at ``hts``,
       from one design description               define ``HTS_REVISION`` sets    ``hts_eco`` and
       at the parameter's default.               the RTL's default and the       ``hts_meco``, and the
       The 0x02 netlist then reads               bench's expected ``ID`` and     simulator's bench runs at
       ``ID`` 0x4854_0204 where the              charge arithmetic. Each         revisions 1, 2 and 3 in CI
       bench expects 0x4854_0104,                sign-off configuration names
       the 0x03 netlist fails the                its own (Design 4.8).
       comparison with the RTL, and
       an overhead of 200 costs +200
       bytes in the bench and -56 in
       revision 0x03.
R23    Equivalence of the production   serious   Sign-off compares the           sign-off equivalence at
       ECO with the base's routed                production ECO with the RTL     ``hts_eco``, and
       netlist fails, because the                synthesized at revision 0x02.   ``make eco-equiv`` with
       straps change bits 8 and 9 of             The project's own proof shows   ``make test-eco-equiv``,
       the read data, and the                    it equal to the base's routed   which must refuse the base
       sign-off comparison has no                netlist with the straps set to  with its own straps and a
       exclusion.                                0x02, so the revision field     netlist with one NAND2
                                                 is its only change.             made a NOR2
R24    Spare scan flops placed after   serious   Spare flops are created before  floorplan check (every
       global placement with tied                the clock tree and the          scan flop on a chain of
       inputs are on no chain, a                 stitching, without              its clock, spare D on a
       dont_touch flop stops the                 dont_touch, clocked by the      tie-low cell), scan shift
       tree builder, and a flop with             tree and chained, with D on a   simulation on ``hts``,
       a tied clock pin adds a clock             tie-low cell, so a fix rewires  frozen clock tree in
       sink when it is used, which               only D and Q (Design 9.5).      sign-off at ``hts_eco``
       breaks the frozen tree.                                                   and ``hts_meco``
R25    L + OVERHEAD spans -128 to      serious   The sum is specified without    bench run test=signed
       16,510 bytes, so a 15-bit                 overflow (Interface 2.1). The   against the model in
       signed sum wraps at L =                   front end keeps the unsigned    sign-off at ``hts_meco``,
       16,300 with +127, clamps to               15-bit sum and the overhead's   and ``make test-bench-sim``,
       zero and makes the frame free             sign apart, and clears the      which requires that run to
       on all four buckets.                      charge only where the sign is   fail on a 15-bit sum and on
       Equivalence with that RTL                 set and bits 14:8 are zero      a missing clamp
       would prove the same wrong                (Design 4.8). The signed run
       logic.                                    charges 16,256, 16,257 and
                                                 16,383 bytes with +127 and +1.
R26    The change built from x1        serious   The front group is sized to     base run record with the
       spares as a ripple borrow is              the change (13 XOR2 and XNOR2,  E0 to E1 slack at the slow
       9 gates deep, 2.7 to 4 ns at              31 AND2 and NOR2, buffers of    corner, and sign-off setup,
       the slow corner in a stage of             both strengths, within 150 um   hold at 60 ps and
       about 3 ns, and a metal change            of the front end) and placed    transition at 1.0 ns at
       can add no buffer or stage.               by the upper cost bits. The     ``hts_meco``
       Evenly spread spares leave                borrow comes from wide NOR
       about two XOR2 a group, and               gates, at most four gates
       the channel groups are out of             deep, and no spare drives more
       reach behind the SRAMs.                   than four gates. The base
                                                 holds 2.2 ns of slack in
                                                 reserve on the paths through
                                                 the cost sum (Design 4.8,
                                                 9.5, 10.7).
=====  ==============================  ========  ==============================  ==========================


5 Release 1.2
=============

Release 1.2 changes the RTL after its freeze. The reason comes from the
power report of the release 1.1 sign-off run (r21): 134.9 mW of workload
power, of which 76.9 mW is SRAM access energy and about 28 mW the clock pins
of flops that hold their value behind six gates that are open in almost
every cycle. About 23.5 mW of the SRAM energy is refill writes, and in the
workload nearly every refill writes back the value that its row holds
(Design 13.1, 13.2). The RTL therefore gains a clock gate for each group of
data registers that loads together, drops the refill writes that change
nothing, and holds the SRAM enables low when a macro is idle (Design 13.3,
13.4). The bench is locked for this release and is not changed.

The plan of release 1.2 was reviewed in the same way before the work began.
Its findings are listed below.

=====  ==============================  ========  ==============================  ==========================
ID     Failing case                    Severity  Fix                             Covered by
=====  ==============================  ========  ==============================  ==========================
R27    Gating the front end's link     serious   The overhead registers are      bench run test=buckets
       and cost registers by the                 gated by their write strobe     (an overhead write, then a
       acceptance loses an overhead              and the initialization pass.    charge on that port in the
       write, because such a write               The link register loads at      next slot), and the gating
       arrives in a slot in which                every edge, as its gate took    proof of the front end's
       ``chg_ready`` is low, and a               E0 to E1 time from the          groups, which fails with
       cost register that loads one              revision 3 change (Design       the overhead gate on the
       edge after the acceptance                 10.7). The front end has no     acceptance
       never loads.                              cost register, since the cost
                                                 is formed in E0 from the link
                                                 register.
R28    Each queue bank stage loads in  moderate  The estimate is made per unit   workload power of each run
       about 62.5% of the cycles and             (Design 13.3), the refill       with its split by kind and
       the EVC bank and status in                writes that change nothing      unit (Design 13.5, run
       nearly all, so gating the                 are dropped, and the subtrees   records)
       flops' clock pins recovers                under closed gates are
       about 15 mW at most, against              measured on the layout. The
       the 13.5 mW needed.                       10% target stands.
R29    A valid flag gated by the       moderate  Valid flags and other control   gating proof of every group,
       valid of the data entering                flops stay on the free clock,   bench runs (locked bench)
       its stage cannot clear: a                 and data registers are gated
       charge taken at edge n with               by the registered valid of
       nothing sent at n+2 is issued             the operation entering their
       again and charged twice.                  stage.
R30    Dropping a write by comparing   moderate  Only refill writes are          four-state reset check,
       the new data with the read                dropped, decided from the       core reset bench runs, and
       data fails after a core reset             refill's own saturation         the proof that a dropped
       in simulation, because the                result. Initialization,         write leaves the row's
       SRAM models hold X until the              configuration and charge        value equal to the result
       initialization pass writes                writes are always made.
       their rows.
=====  ==============================  ========  ==============================  ==========================

6 Release 1.3
=============

Release 1.3 adds a speed grade at 175 MHz on the same layout, for devices
with 50 Gb/s of egress, with the function and the cycle behaviour at every
port unchanged (Design 14). It changes the RTL after its freeze. The reason
comes from the timing report of the release 1.2 layout at 5.714 ns, timed on
its sign-off extraction with the 175 MHz constraints. It fails setup at 688
endpoints, with a total negative slack of -113.9 ns. The worst paths are the
peak bucket's same-row loop (``peak_op_e3`` to ``u_peak.eligible``,
-0.442 ns), the ports' credit update (``u_ports.port_e1`` to
``credit_value``, -0.370 ns at 478 endpoints) and the EVC bucket's loop
(``u_evcbank.valid_e3`` to ``u_bucket.result``, -0.349 ns). The locked bench
fixes the status latency at 7 cycles, so no stage can be added. The bucket
datapath and the ports' update are therefore restructured, each still within
one cycle (Design 14.5). The bench is locked for this release and runs
unchanged at both periods.

The plan of release 1.3 was reviewed in the same way before the work began.
Its findings are R31 to R35 below, and R36 records the RTL change after
freeze in the same form.

=====  ==============================  ========  ==============================  ==========================
ID     Failing case                    Severity  Fix                             Covered by
=====  ==============================  ========  ==============================  ==========================
R31    The grade's margin left out     serious   The grade is derived with       the specification's
       configuration traffic. The                configuration at one slot in    throughput table at both
       first plan's grade, 187.5 MHz             eight and serves 50 Gb/s (74.4  clocks, and the charge
       for 60 Gb/s, leaves 93.75 x 7             M/s). 175 MHz gives 76.6 M/s    rate goal of ``hts_fast``
       / 8 = 82.0 M charges/s with               with that load, where 156.25    from the bench run at
       configuration at the                      MHz gives only 68.4 M/s         5.714 ns
       interface's bound of one                  (Design 5.2, 14.2).
       charge slot in eight, and 84.1
       M/s at the fastest handshake,
       both below the 89.3 M/s that
       60 Gb/s needs.
R32    At 5.333 ns the SRAMs are       serious   The grade is set by the SRAMs.  setup of ``hts_fast`` at
       clocked faster than their own             At 5.714 ns the derated access  the slow corner on the
       clock-to-output (up to 5.40               stays inside the cycle, and     read paths, and the
       ns, 5.67 ns derated). The kit             the tap as built leaves 0.34    specification's derivation
       documents a one-cycle access              ns for the wire to the capture  of the grade from the
       and gives no minimum period,              flop (Design 14.3, 14.4).       macro figures
       so timing would pass a mode
       that no view characterizes.
R33    The grade was signed on the     serious   The production ECO gets a fast  SIGNOFF PASS of
       base alone, at 40 ps and 1.5              configuration of its own,       ``hts_eco_fast``, and the
       ns, but production parts ship             ``hts_eco_fast``, with the      integration notes'
       on the production stepping,               production figures, and         revision table
       whose limits are 60 ps and 1.0            revision 3 is a 156.25 MHz
       ns. The change of revision 3              revision (Design 14.1).
       adds about 1.9 ns to the E0 to
       E1 paths and cannot run at the
       faster clock.
R34    Rates are defined per 512 and   serious   The interface specification     interface specification
       per 32 cycles, so the same                gives each refill interval in   and integration notes
       rate value gives 20% more                 cycles with its time and rate
       bandwidth at 187.5 MHz (12% at            unit at both clocks, and the
       175 MHz), and ``ID`` cannot               integration notes say that
       tell software the grade.                  software scales rates to the
                                                 supplied clock (Interface
                                                 2.2).
R35    The locked bound on the         moderate  The shift constraints bound     ``sdc`` check of
       longest ``set_max_delay``                 the crossings by the fast       ``hts_fast``
       holds in every mode, and the              period, which is tighter and
       shift constraints bound the               also serves ``hts`` (Design
       crossings by 6.4 ns, so the               10.6).
       fast configuration's ``sdc``
       check fails.
R36    At 5.714 ns the release 1.2     serious   RTL change after freeze. The    proof of the split bucket
       layout fails setup at 688                 operation decode and the        datapath against the
       endpoints (TNS -113.9 ns). The            refill headroom move ahead of   release 1.2 update
       peak bucket's same-row loop               the same-row loop, a charge     function, proof of the
       misses by 0.442 ns, the ports'            adds the inverted amount with   ports' module against the
       credit update by 0.370 ns at              a carry in, and floor and       release 1.2 module, and
       478 endpoints and the EVC                 eligibility are decided beside  the locked bench at both
       bucket's loop by 0.349 ns, and            the adder. The port select      periods
       the locked bench allows no                moves into E0 to E1 with the
       added stage.                              E1 result forwarded. Both stay
                                                 one cycle (Design 4.2, 4.4,
                                                 14.5).
=====  ==============================  ========  ==============================  ==========================

The review also showed that a two-cycle port update is not open to the
design, because a charge to port ``p`` and the refill of port ``p`` fall on
consecutive cycles once every 32 cycles. It worked cases that held: the
tap's read budget, the paths into the macros, the link at both ends, the
clock gate enables, the E0 to E1 reserve, which binds before the period, and
hold at both corners.

7 Release 1.4
=============

Release 1.3 keeps the release 1.2 outline and reads a start of 63.5% in its
floorplan report (run r24), over the 62% of the requirements, because its
logic grew for the 175 MHz grade. Release 1.4 takes the logic back under the
floorplan's 62.5% bound on the same outline, with both grades and all five
configurations kept (Design 15). The first plan grew the outline instead and
set a power target from gating the E3 flops. One reviewer checked it against
its budgets and arithmetic, by reading. The findings are R37 to R41 below,
and R42 records the RTL change after freeze in the same form.

=====  ==============================  ========  ==============================  ==========================
ID     Failing case                    Severity  Fix                             Covered by
=====  ==============================  ========  ==============================  ==========================
R37    An outline grown to 62% of      serious   The outline and the 2.85 mm2    floorplan report and
       release 1.3's netlist (die                die goal stay. The floorplan's  ``make check-floorplan``
       2,907,995 um2, clock pin                  bound returns to 62.5%, so at   with the 62.5% bound and
       11.34 um higher on the west               least 27.0k um2 of cells and    its bad case; die area of
       edge) moves the die, LEF and              scan twins come out (``A`` at   all five configurations
       pins that chip integration                most 1,744,254 um2 on the
       holds, so the production                  2,790,807 um2 core, Design
       stepping and revision 3 could             15.1).
       no longer follow samples
       built on the release 1.3
       base.
R38    With a grown outline the        serious   Removed with R37, because the   SIGNOFF PASS of
       three ECO configurations,                 outline does not move.          ``hts_eco``,
       which keep the 2,850,000 um2                                              ``hts_eco_fast`` and
       die goal and a frozen                                                     ``hts_meco``
       outline, fail on die area.
R39    A 95.0 mW target cannot come    serious   No figure is taken from the     power split of runs r22
       from gating the E3 flops.                 gating. Release 1.3's rise is   and r24 by unit and kind
       At about 6.1 uW of clock-pin              split by unit and kind first    (Design 15.4); ``make
       power per flop, the 272 queue             and the statement is corrected  sram-power`` on the
       bucket flops closed in 37% of             to the split. Power stays at    release run
       cycles save about 0.6 mW, and             or under release 1.3's
       all 306 flops draw about                  100.0 mW (Design 15.4).
       3.1 mW, so the statement that
       they cause most of the 5.7 mW
       rise is not supported.
R40    The operation flags cannot go   serious   Only the headroom is gated.     gating proofs of both
       under the E3 gate. With a                 The flags stay on the free      bank kinds with the
       refill in E2 at cycle n and no            clock. The gating proof         headroom lemma, and their
       operation at n+1 (37% of                  carries the lemma that the      bad cases (headroom under
       cycles) the gate is closed and            headroom equals the bucket's    the E4 gate, headroom from
       a flag holds 1 where it must              E3 limit less its E3 rate, all  the wrong parameter field)
       clear, and without the valid              loaded under one gate, armed
       qualification a stale refill              at the first load since the
       would add the rate to the held            registers have no reset
       result.                                   (Design 15.3).
R41    A wider core given to the       moderate  Removed with R37. The patch     ``make patch-slack`` on
       west band would not restore               reserve stays open unless a     the release run
       the 2.2 ns patch reserve. Runs            layout with a named cause
       t5 to t7 show that the wire               gains it (Design 15.2).
       after the adder across the
       EVC SRAM column sets it, the
       bands are 36.6% and 15.5%
       dense, and a wider core adds
       about 8 ps.
R42    Release 1.3 starts at 63.5%,    serious   RTL change after freeze. One    equality proofs of the
       over the 62% target, and                  pair of operand registers in    queue bank, EVC bank,
       synthesis settings recover                the front end serves every      front end and ports'
       at most 0.6k of the 27.0k um2             bank, the front end takes the   operand contract against
       needed (run u1), because the              write data from the             release 1.3, the gating
       logic's area does not depend              configuration side's access     proofs, and the locked
       on the clock. The growth is               register, and the queue         bench at both periods
       in registers.                             buckets' headroom is 25 bits.
                                                 Every port's cycle behaviour
                                                 is unchanged (Design 15.2).
=====  ==============================  ========  ==============================  ==========================

The reviewer also worked cases that held: the outline arithmetic of the
first plan, the SRAM arrangement in a taller core, the SRAM read at
5.714 ns (0.344 ns left for the wire), the link budgets at 175 MHz, the
spare reach, and that no other part of the plan relaxed a requirement.

8 Release 1.5
=============

Release 1.5 adds the two-bank derivative ``hts_b2`` as a block of its own,
with its own die, pins and LEF, beside the four-bank block and its three
revisions, which stay as released (Design 16). The first plan built it as a
wrapper around ``hts``, reused the four-bank constraints and ran every bench
test at both sizes. One reviewer read that plan with the requirements, both
limits files, the sign-off command's rules and the released RTL,
constraints and flow. The findings are R43 to R46 below.

=====  ==============================  ========  ==============================  ==========================
ID     Failing case                    Severity  Fix                             Covered by
=====  ==============================  ========  ==============================  ==========================
R43    The four-bank constraints set   serious   The derivative has constraints  ``sdc``, ``slack`` and
       40 ps of hold uncertainty and             of its own in both modes, at    ``electrical`` checks of
       a 1.5 ns transition limit,                6.4 ns with 60 ps and 1.0 ns,   ``hts_b2``; its worst
       and the layout is built                   and synthesis, placement, the   transition and clock-tree
       against the 175 MHz                       clock tree and every repair     slew at the slow corner
       constraints, while the                    run against them from the       (``make worst-slew``,
       derivative's limits ask for               first run (Design 16.5).        ``make layout-checks``)
       60 ps and 1.0 ns at 6.4 ns.
       The ``sdc`` check fails in
       both modes and the layout is
       repaired to the looser
       figures.
R44    A wrapper adds a level, so      serious   No wrapper. ``hts`` is built    flow of ``hts_b2`` to GDS
       every name query written for              with its bank count, revision   with the spare, reset-tree
       ``hts`` as the top misses                 and cell name from the          and clock scripts; its
       (``u_hts.u_front`` in place of            design defines, so every        ``crossings`` check; the
       ``u_front``): the constraints,            instance name is the same in    area and power splits by
       the floorplan, spare, clock,              both blocks (Design 16.1).      unit; equivalence of its
       reset-tree and band scripts,                                              routed netlist with its
       the floorplan check, the unit                                             RTL (``make equiv``)
       table of the area and power
       splits, the crossing names
       and the synthesis top.
R45    The four-bank design            serious   The bench takes the top's       ``design``, ``bench``,
       description already has the               name and bank count from the    ``coverage`` and
       twelve runs that the sign-off             design defines, and the         ``mutants`` of ``hts_b2``;
       command allows, so every test             fewer-banks checks stand in     the model check at both
       at both sizes and new tests               existing tests, active below    sizes
       need at least 13. The bench               four banks. The model takes
       instantiates ``hts`` with four            the bank count from the trace.
       banks, and the model's bank
       count is fixed at 4.
R46    The plan gave the die goal of   minor     Corrected: the goal admits      floorplan report of
       1,790,000 um2 as admitting                about 1.084 mm2 at 62% and      ``hts_b2`` and ``make
       ``A`` up to about 1.084 mm2 at            1.093 mm2 at 62.5%. The         check-floorplan`` with
       the 62.5% bound. That is the              derivative's ``A`` of           its 61.5% lower bound and
       figure at 62%. At 62.5% the               1,068,504 um2 lies under both   its bad case
       largest core within the goal              (Design 16.3).
       is 414 rows (1,117.44 x
       1,564.92 um), admitting about
       1.093 mm2.
=====  ==============================  ========  ==============================  ==========================

The reviewer also noted that the testbench lock of releases 1.2 to 1.4
would fail the lock check on any change to the bench, and the lock was
lifted for this release. It also worked cases that held: the macro area
(738,547 um2) and the outline estimate, the column heights against the core
(1,409, 1,384 and 1,490 um), the width left for the west band and the
channels, the pin edges, the cell ceiling, and the RTL at two banks (the
queue banks select on the queue's top bits, the status merge pads the
missing banks with zeros, a read that no unit answers returns zero, and
``ID`` reports the bank count).
