.. ===========================================================================
.. 006-signoff-pass.rst : whole sign-off run at commit 3d866a3
.. ===========================================================================

=========================================
Run 006: whole sign-off at commit 3d866a3
=========================================

1 Result
========

make signoff was run from commit 3d866a3 with SIGNOFF_FLAGS=--record. The
layout stages found every input unchanged, so the layout is that of run 005
(picture 005-layout.png), and the own checks, the hand-off views and the
whole sign-off command ran on it with the final testbench. The verdict was
SIGNOFF PASS in both modes at the slow, typical and fast corners, and the
figures were written to runs/signoff.csv.

::

    PASS  bench        18 of 18 items passed, 93 s
    PASS  coverage     3 of 3 items passed, 112 s
    PASS  slack        39 of 39 items passed, 382 s
    PASS  lvs          11 of 11 items passed, 571 s
    PASS  gatesim      24 of 24 items passed, 701 s
    PASS  ir           2 of 2 items passed, 722 s
    PASS  mutants      2 of 2 items passed, 866 s
    PASS  drc          3 of 3 items passed, 1995 s
    SIGNOFF PASS lecco_prx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

A first whole run from commit a1bf586, with the testbench before its
test-mode segment, had also given SIGNOFF PASS with 29 checks. This run
repeats it with the testbench that catches the last answerable mutant.

2 Figures
=========

The table gives the main figures of the run.

=======================================  ==================
Figure                                   Value
=======================================  ==================
setup slack, func, slow (ns)             +0.500
setup slack, shift, slow (ns)            +13.822
hold slack, func, fast (ns)              +0.088
hold slack, shift, fast (ns)             +0.048
placed cells                             21,047
synthesized cells                        14,914
standard-cell area (um2)                 417,588
utilization (%)                          53.2
die (um)                                 2053.44 x 1028.16
power (mW)                               15.5
static IR drop (%)                       0.053
router violations                        0
commit latency, worst (core cycles)      14
key interval, worst (cycles)             3
RTL simulation of all runs (s)           12.5
=======================================  ==================

The own checks on the same layout gave a per-lane skew spread of 0.043 ns,
rx_clk insertion and skew of 1.429 and 0.177 ns, core_clk insertion and skew
of 1.799 and 0.385 ns over registers and SRAM clock pins, 53.21%
utilization, a scan flush with no wrong bit in eight chains and no unknown
control output after any reset.

3 Not checked
=============

DRC ran with the kit's extra rules but without the density rules. The IR
drop is static, with ideal supplies on the TopMetal1 straps. Two mutants
survive that no test at the ports can show (doc/verification.rst). The
locked cell limit stays an open item in signoff/pending.
