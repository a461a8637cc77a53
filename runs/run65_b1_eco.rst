.. ============================================================================
.. run65_b1_eco.rst   B1 built from spare cells by a metal-only ECO
.. ============================================================================

==============================
Run 65: B1 by Metal-Only ECO
==============================

1 Run
=====

``make b1`` on run 64's B0 layout, with the 2-buffer island mix. The
patched RTL was synthesized as the equivalence reference, B0's own
compare and decodes were found in its netlist, the change's cone was
mapped onto spares and repeaters, and the changed nets were routed on met1
to met3 beside B0's held wiring, in 4 min 22 s at 8 threads. A second
``make b1`` from the same inputs, after the commits of these records,
wrote the same DEF byte for byte (MD5 15c04656) in 5 min 12 s.

2 Cone and Spares
=================

The change uses the B0 nets and spares given in the following table, from
``b1_map.txt`` and the reuse and merge steps.

=====================================  ==============================================
Figure                                 Value
=====================================  ==============================================
``full`` from B0                       ``pending[10]``, ``pending[9]``,
                                       ``free_count[10]``, ``free_count[9]`` and
                                       ``_054519_`` (the lower bits' compare)
Address 0x000 and 0x001 from B0        one net and two nets of the read decode
Merge of the five read-data terms      at the B1 input of each bit's last gate, 4.48
                                       to 4.70 ns of setup slack in B0
Spares used                            41 gates and the flag's flip-flop in 9
                                       islands: 13 ``buf_4``, 12 ``inv_2``,
                                       6 ``nor2_2``, 5 ``nand2_2``, 3 ``o21ai_2``,
                                       2 ``a21oi_2``, 1 ``sdfrtp_1``
Repeaters                              14, on long cone nets and on weak B0 nets
Flag                                   ``spare_081_sdfrtp_1_0``, 60.9 um from
                                       ``read_data[1]``, on its leaf
                                       ``clknet_leaf_4_clknet_tap_131``
Scan                                   before ``read_data[1]`` in chain 1, now
                                       1,619 flops
Connections made                       115, 42 new nets
Nets routed in full                    66 (no met4 in B0) and 40 held nets let go
Nets with a branch                     5, each with met4 wiring kept
=====================================  ==============================================

3 Layers
========

The wiring of the changed, released and branch nets is compared with B0's
in the following table, in statements of the DEF.

============================  ==========  ==========
Layer or via                  B0          B1
============================  ==========  ==========
met1                          1,439       1,491
met2                          672         2,460
met3                          148         779
met4                          27          27
mcon (li1 to met1)            594         637
via (met1 to met2)            513         703
via2 (met2 to met3)           139         978
via3 (met3 to met4)           27          27
============================  ==========  ==========

met4 and via3 keep their 27 statements, which belong to the five branch
nets and are the same shapes as in B0. No other net's wiring changed.

4 Timing, Slew and Checks
=========================

B1's timing on the kit's extraction at ss and ff, with B0's constraints,
is given in the following table.

=====================================  ==========  ==========
Figure                                 B0          B1
=====================================  ==========  ==========
Setup at ss (ns)                       +0.630      +0.630
Hold at ff, 60 ps (ns)                 +0.055      +0.055
Worst data slew (ns)                   0.916       0.925
Slew, load and fanout violations       0           0
Into the flag, ss / ff (ns)                        +1.332 / +0.264
From the flag, ss / ff (ns)                        +5.851 / +0.439
Into the changed read_data bits,                   +0.665 / +0.163
ss / ff (ns)
Router violations                      0           0
Antenna violations                     0           0
=====================================  ==========  ==========

5 What Failed on the Way
========================

* The compare built from spares alone (68 gates) was not built, after the
  review found it 2 ns long (finding E1).
* The compare taken from B0 as three nets used ``_054520_``, driven by an
  ``a221oi_1`` that cannot drive the 77 um to the nearest spare: 1.61 ns of
  slew even behind a spare buffer. Nets whose driver is limited below
  40 fF are now passed over, and five nets serve instead.
* Read-data terms ORed after the last gate missed setup by 1.28 ns, since
  those paths leave 0.25 to 0.9 ns in B0. The merge at the gates' B1
  inputs has 4.5 ns.
* A compare built from the registers alone had 52 slew violations and 46
  router violations.
* Routing every changed net in full would have lost the met4 of five nets
  that gain pins. Those keep their wiring and get a branch; the branch's
  via beside the net's own via on the anchor pin left cut and metal spacing
  faults, which the splice now mends.
* The router could not close among the held wiring around the most used
  islands: 3 to 18 violations. An island now gives at most six spares to
  the change, and held nets near the violations are let go. Letting weak
  nets go lengthened them past the slew limit (1.04 to 1.07 ns), so they
  go last.
* With one buffer an island, the select net of the four ID bits reached
  2.04 ns of slew, since no repeater was in reach. Islands now hold two
  buffers (section 9.5).
