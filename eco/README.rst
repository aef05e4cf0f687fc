.. ===========================================================================
.. README.rst : release 1.1 patches against release 1.0
.. ===========================================================================

==========================
Release 1.1 patches
==========================

1 Change
========

Release 1.1 sets key flag bit 1 for an IPv4 fragment (Lecco-PRX port and
register interface, sections 6.1 and 6.2). It is made as a functional ECO
on release 1.0's routed database, so the sources of release 1.0 stay as they
are and make still rebuilds release 1.0's layout from them.

2 Patches
=========

The patches are unified diffs against release 1.0's files. make eco-src
copies rtl/ and tb/ to build/eco/src/, applies the patches there in name
order with patch -p1, and writes build/eco/design.json, which names the
copy. The ECO's synthesis, testbench and sign-off configuration
(signoff/lecco_prx_eco.toml) read the copy. The copy is made again when a
source or a patch changes.

=================  ============================================================
Patch              Change
=================  ============================================================
model.patch        the reference model computes flag 1
rtl.patch          the key extractor registers header byte 7 and the
                   presence of bytes 6 and 7, and sets flag 1
tb.patch           the testbench draws fragments in its random IPv4 headers
                   and adds the directed fragment cases of test=headers
=================  ============================================================

The patches in faults/ are the planted faults of the ECO's sign-off, applied
by the sign-off command to a copy of the project: release 1.0's key
extractor in the patched copy, and three mutants of the new flag logic. The
patch in checks/ leaves flag 1 out of release 1.0's key comparison for make
eco-release-bench.
