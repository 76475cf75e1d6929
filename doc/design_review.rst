.. ============================================================================
.. design_review.rst  HTS shaper design review findings
.. ============================================================================

=========================================
HTS Shaper Design Review
=========================================

The plan of the shaper was reviewed before design work by reviewers who had
no part in it, each working concrete cases through it. Every finding was
fixed in the plan before the RTL was written, and the HTS Shaper Design
Specification and the HTS Shaper Interface Specification describe the design
as fixed. Findings R12 and R13 come from a second review of the same plan.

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
