.. ===========================================================================
.. 012-release-1.1-rebuild.rst : release 1.1 rebuilt by commit
.. ===========================================================================

======================================
Run 012: release 1.1 rebuilt by commit
======================================

1 Run
=====

A clone holds no tags, so releases are named by commit. make release-rebuild
COMMIT=174de6b THREADS=8 checked release 1.1 out in a git worktree under
build/releases/ and ran that commit's own make signoff there, which builds
release 1.0, signs it off, runs the fragment ECO on it and signs that off.
It took 35 minutes beside other runs. No lock lies beside the worktree, so
the lock check had nothing to compare in either configuration and reported
itself not applicable::

    SIGNOFF PASS lecco_prx: 31 passed; not applicable: lock, frozen, levels
    SIGNOFF PASS lecco_prx_eco: 32 passed; not applicable: lock, levels

2 Layouts
=========

The routed DEFs equal run 011's byte for byte. The GDS streams differ from
run 011's only in the dates that a stream records, and with those set to
zero (scripts/gds_digest.py) their digests are equal. The table gives the
digests, which run 011's build, kept on the build machine, also gives.

=======================  ================================================================
File                     SHA-256 (GDS without dates)
=======================  ================================================================
release 1.0 finish.def   9d3a8e9156c4adec1e675e1076e734267fda6f445cf329dfd971cffc01190a18
release 1.0 GDS          825d864dbd220a8f5bd44dc0215d96684bd983d144c2a495a6a30dd80b36a10f
release 1.1 finish.def   3d2e5ba4a648df7471f140fd3c51c8600a34bdf7f5d22752b00f9725011fa441
release 1.1 GDS          8ccedd4bc716e7d9d3a6a13b4c23bc5b780b4d40218b44841eff90a92481d4b9
=======================  ================================================================

The first rebuild wrote plain SHA-256 digests of the GDS streams, which
differed from run 011's, and the stream dates were found to be the only
difference. make release-rebuild now writes the digests without dates.

3 Not checked
=============

Release 1.0 (e7193a6) was not rebuilt on its own, since release 1.1's make
signoff rebuilds release 1.0's layout first and signs it off. The release
bars (signoff run --release) were not run in the worktree.
