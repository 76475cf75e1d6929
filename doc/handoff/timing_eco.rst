.. Written by make handoff (scripts/handoff_figures.py) from build/hts.

The clock and port figures of ``hts_eco`` are written here by ``make handoff``
once its layout is built.
