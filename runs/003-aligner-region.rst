.. ===========================================================================
.. 003-aligner-region.rst : aligner flops bound in a placement region
.. ===========================================================================

=================================
Run 003: aligner placement region
=================================

1 Cause and result
==================

The plan places the aligner's offset selects as one compact group, because
congestion gathers there. After the scan swap was moved ahead of region
creation (the swap rebuilds every flop and had silently emptied the regions),
the aligner's flops were bound into a region for the first time. Flat
synthesis keeps module names on flops only, so the region held the window
and record flops but none of the select logic between them, and the placer
stretched those paths across the region's edge.

::

    aligner region bound:  place wns max -3.775  core_clk CTS skew 1194.1 ps
    region removed:        wns 0                 core_clk CTS skew 153.6 ps

2 Fix
=====

The region was removed. The aligner now places as a group by connectivity
alone, and the global-route map of run 004 shows its congestion stays below
the overflow limit.
