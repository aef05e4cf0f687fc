.. ===========================================================================
.. 024-derivative-first-layout.rst : first routed layout of lecco_prx_q512
.. ===========================================================================

=================================================
Run 024: first routed layout of lecco_prx_q512
=================================================

1 Purpose
=========

The derivative's die could only be fixed once a routed run had measured its
cell area. This run built lecco_prx_q512 (make BLOCK=lecco_prx_q512 finish,
8 threads) on the planned die of 2,434.56 x 1,217.16 um, with the pins
placed by rule and the macros as in the specification, section 15.5.
lecco_prx was rebuilt in a separate copy before and after the derivative's
changes and gave DEF ffd14b48 both times, as in run 022.

2 Result
========

Synthesis gave 15,929 cells with 4,294 registers. Placement met setup at
7.348 ns (+0.785 ns, the IPv4 header sum). The key read under the
multicycle path had +6.27 ns of setup and +2.29 ns of hold at the read edge,
and the one-cycle verdict read +0.95 ns. Global route had no overflow and
+0.623 ns against the route gate of 0.02 ns. The routed layout had no DRC or
antenna violation.

==================================  ==================  ==================
Figure                              run 024             lecco_prx, run 022
==================================  ==================  ==================
routed standard-cell area (um2)     456,659             427,961
utilization on the planned die (%)  52.60               52.48
core_clk insertion / skew, slow     2.009 / 0.457 ns    2.239 / 0.607 ns
rx_clk insertion / skew, slow       1.472 / 0.209 ns    1.631 / 0.211 ns
==================================  ==================  ==================

The cells came out 16,659 um2 above the plan's 440,000 um2, mostly in the
419 registers that the derivative adds (the copy of the newest record is
held twice). At 52.60% the layout failed the own utilization bar of 52.5%.

3 Die fixed
===========

The derivative's settings now hold a die of 2,447.04 x 1,224.72 um (5,014
sites by 312 rows, 2.997 mm2, core 2,406.72 x 1,179.36 um), sized from this
run's routed area for 52% with the growth of this run (1.406 from synthesis
and 1.056 from placement to route). It lies inside the die band of 2.91 to
3.02 mm2.

The picture 024-units.png shows the cells by unit. The datapath stopped
about 430 um short of the east pins, and the band's south half and the area
east of the verdict pair were nearly empty, which run 025 took up.
