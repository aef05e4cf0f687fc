.. ===========================================================================
.. 015-crc-tree.rst : the CRC update as one parity tree a bit
.. ===========================================================================

==========================================
Run 015: the CRC update as one parity tree
==========================================

1 Change
========

rtl/lecco_crc_check.sv ran the FCS-32 byte by byte through a loop, with the
last word's byte count choosing among four results. The update is linear,
so each result bit is the parity of fixed state and data bits. Two ways of
writing it were laid out.

The first kept one tap table a byte count, four parity trees a bit with the
count's select after them. Synthesis gave 16,198 cells and 947,820 um2, and
utilization rose to 53.05%, over the 52.5% bar, so it was dropped. Its
sign-off slack was +0.200 ns, limited by the SRAM reads.

The second takes every word as four bytes, with the lanes that a short last
word leaves out set to zero. Each zero byte moves the CRC on by one fixed
step, so the residue check of that word compares with the residue moved on
by the same steps, and a 4-bit register keeps the last word's lanes for it.
The latency is unchanged. make check-crc-proof builds a miter of this update
and release 1.1's, with release 1.1's result moved on by the zero bytes and
the moved residues against the plain one, and ABC collapses its output to
the constant 0. A copy with the two-byte mask wrong fails it::

    PASS crc_update: the one-tree update equals release 1.1's on every word and residue
    FAIL crc_update: the updates differ on some word or residue

2 Result
========

A dash marks a figure not measured on run 014's layout.

=========================  ==========  ==========
Figure                     Run 014     Run 015
=========================  ==========  ==========
synthesized cells          15,035      14,909
synthesized area (um2)     934,310     934,005
registers                  3,871       3,875
utilization (%)            -           52.20
setup slack, slow (ns)     +0.101      +0.148
hold slack, fast (ns)      +0.084      +0.050
=========================  ==========  ==========

============  ======  =====  ========  ===========  ============  ========  ======
Group         Worst   < 0    0 - 0.25  0.25 - 0.5   0.5 - 0.918   0.918-2   >= 2
============  ======  =====  ========  ===========  ============  ========  ======
core_clk      +0.138  0      2         202          107           840       6,179
asynchronous  +0.719  0      0         0            1             370       3,504
============  ======  =====  ========  ===========  ============  ========  ======

The CRC left the list of the worst paths. The worst endpoints are now the
held key, loaded straight from the key SRAMs (5.6 ns access at the slow
corner), and the IPv4 sum (+0.238 ns)::

    u_key_stage.u_key_ram4.g_macro.u_macro/B_CLK     1.7919
    u_key_stage.u_key_ram4.g_macro.u_macro/B_DOUT[28] 7.4005
    u_key_stage.held_key[60]$_DFF_PP0_/D              7.5745
    held_key[60] clock at 8.1982, setup 0.3214, uncertainty 0.22
    slack (MET)                                       0.1478
