.. ===========================================================================
.. 002-first-routed-trial.rst : first route of the 48-byte design
.. ===========================================================================

===========================
Run 002: first routed trial
===========================

1 Result
========

The 48-byte design, before the clock-gate wrappers, was taken through the
clock tree, routing, an ECO round and the GDS merge with the first version of
the flow. Setup passed, and the router found no DRC or antenna fault. The
project's own checks passed on it (doc/checks.rst).

=======================================  =============  ==========
Figure                                   Value          Limit
=======================================  =============  ==========
per-lane skew spread, slow               0.033 ns       0.6 ns
rx_clk insertion / skew, slow            0.925 / 0.100  2.7 / 0.5
core_clk insertion / skew, slow          1.527 / 0.316  2.7 / 0.7
utilization (routed)                     52.09%         50 to 54%
die outline                              2,065 x 1,032  2:1
=======================================  =============  ==========

2 Failing items and diagnosis
=============================

The final timing report gave a hold miss into the SRAM inputs that the ECO
round did not repair.

::

    eco, before:  worst slack min -0.675   (finish.timing.rpt)

Run 004 found the cause: the ECO and finishing stages extracted parasitics
but never read them back, so the report was timed without any wire
parasitics, and the ECO stage saved its database after extraction, which
drops the router's patches. The SRAM clock pins were also early against the
register leaves (finding R8 of the plan review).

3 Not checked
=============

No sign-off run was made on this layout.
