.. ===========================================================================
.. 016-late-read-clock.rst : late clock for the key read flops
.. ===========================================================================

============================================
Run 016: a late clock for the key read flops
============================================

1 Change
========

The held key takes the key SRAMs' read data straight into flops, and the
SRAM access sets the worst path. The held key's own next stage, the key
bus, has about 2 ns to spare. The 193 read flops are the only sinks of the
clock gate u_key_stage.u_gate_move, so the clock tree stage now puts one
cell between that gate and the root buffer of its tree, after the tree is
built and before timing repair. Two cells were tried.

==========================  ============  ==========  ================
Figure                      Run 015       buf_2       dlygate4sd1_1
==========================  ============  ==========  ================
setup slack, slow (ns)      +0.148        +0.202      +0.354
hold slack, fast (ns)       +0.050        +0.065      +0.081
core_clk insertion (ns)     not measured  2.002       2.162
core_clk skew, slow (ns)    not measured  0.459       0.616
setup at global route (ns)  0.141         0.216       0.367
utilization (%)             52.20         52.23       52.18
==========================  ============  ==========  ================

The buffer added 0.134 ns, of which the held key kept only 0.05 ns, because
the tree above the gate came out faster in that placement. The delay cell
moved the read flops about 0.2 ns later and was kept. The core_clk skew of
0.616 ns stays inside the 0.7 ns limit, with 0.084 ns left, and the worst
setup path is still the read of u_key_ram4 into held_key[60].

2 Not checked
=============

No histogram was taken of these two layouts, only sign-off's slack, clocks
and electrical checks and the own clock tree and utilization checks.
