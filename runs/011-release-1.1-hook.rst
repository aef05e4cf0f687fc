.. ===========================================================================
.. 011-release-1.1-hook.rst : both releases again, repair calls in a hook
.. ===========================================================================

==================================================
Run 011: both releases again, with the repair hook
==================================================

1 Result
========

Release 1.1 at f509d76 gave the ECO's repair stage two repair calls with
options of the router's own, in flow/eco_fragment.tcl. These calls now
stand in a hook in tools/, and the copy choice reads the rise and fall
arrivals that any timer gives. make signoff THREADS=8 SIGNOFF_FLAGS=--record
was then run in a fresh clone of commit 674e6f7 with an empty build folder,
in 40 minutes.

::

    SIGNOFF PASS lecco_prx: 31 passed; not applicable: frozen, levels, record
    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  faults       4 of 4 items passed, 67 s
            note: nets_rerouted = 537, with no bound
    SIGNOFF PASS lecco_prx_eco: 32 passed; not applicable: levels, record

Both routed layouts equal those of run 010 byte for byte, and the figures
written to runs/signoff.csv equal run 010's, so every figure of run 010's
record holds for this run. The own checks passed on both layouts, with the
ECO cell count at 198 of at most 200 and chain 5 at 578 flops.

2 Release runs
==============

Commit 174de6b records this run and differs from 674e6f7 only in the README
and the run records. On this run's build, checked out at 174de6b, sign-off
was run with the release bars for both configurations, one after the
other::

    PASS  faults       4 of 4 items passed, 68 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS lecco_prx_eco: 33 passed; not applicable: levels

    SIGNOFF PASS lecco_prx: 32 passed; not applicable: frozen, levels

As in run 010, the release runs left out the kit's extra DRC rules, which
this run ran on both layouts.

3 Not run or open
=================

As for run 010 (runs/010-release-1.1.rst, section 5).
