.. ===========================================================================
.. index.rst : Lecco-PRX documents
.. ===========================================================================

===================
Lecco-PRX documents
===================

Lecco-PRX is the OC-48c Packet-over-SONET receive and header-classification
block of an edge-router line chip, in IHP SG13G2 with core_clk at 136.08 MHz.
It turns the payload words of an external SONET framer into PPP frames, sends
them east with a commit or cancel each, and sends a lookup key for every good
frame. The design specification describes the block as built, with its
floorplan and clocking, and the port and register interface specifies
everything visible at its ports. The other documents cover the key queue's
ordering rules, verification, the project's own checks, the reviews of the
plan and of its later changes, and integration into the chip.

The documents are listed below by title.

- Lecco-PRX design specification
- Lecco-PRX port and register interface
- Key queue ordering
- Lecco-PRX top-level verification
- Lecco-PRX own checks
- Lecco-PRX design review
- Lecco-PRX integration notes
