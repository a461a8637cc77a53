.. ============================================================================
.. run64_spare_islands.rst   Spare-cell islands seeded into B0
.. ============================================================================

=============================
Run 64: Spare Islands in B0
=============================

1 Run
=====

B0 was rebuilt by ``make b0`` from release 1.2's A0 database, whose DEF
equals run 58's (MD5 4f7e69a1), with the new spare step of section 9.5 of
the specification after the B0 repair round. The step removes the fill,
places the islands by ``flow/spare_plan.py``, ties every spare input to its
island's tie cell, routes the tie nets and the nets whose li1 or met1 ran
over a spare, places the fill again and reads B0's timing on the kit's
extraction.

2 Islands
=========

The islands are given in the following table, from ``spare_plan.txt`` and
``make b0-spares``.

====================================  ===========================================
Figure                                Value
====================================  ===========================================
Placed cells of B0 (fill, taps,       100,368
diodes and macros aside)
Islands by the density of logic       100, one for each 1,000 cells
Islands added for reach               33
Spare cells, tie cells included       1,995 (133 of each single type, 399 inv_2,
                                      399 nand2_2, 266 nor2_2, 133 tie cells)
Share of B0's cells                   1.99%, limit 1% to 2%
Spare area                            16,308 um2
Worst reach                           149.8 um, limit 150 um, 13,031 registers
Islands complete within 25 um         133 of 133
Nets routed again                     1,893, whose li1 or met1 ran over a spare
====================================  ===========================================

The first placement put only the aimed centre within 25 um, and 16 islands
had a cell farther than that from their own centre, the mean of their
cells. The same first build left the flip-flops' clock pins open, since the
step tied only pins of signal type. ``make b0-spares`` showed both, and the
step now checks each island against its own centre and ties every input
pin. The first island rule, an island at the first register out of reach,
needed 141 islands and 2.11% of the cells. Centring each added island on
the register that brings the most others into reach gave 129 islands.

3 B0 Before and After
=====================

The B0 figures at the end of the repair round and after the spares are
given in the following table, from the stage's own reports on the kit's
extraction at ss and ff.

====================================  ==============  ==============
Figure                                B0 repaired     With spares
====================================  ==============  ==============
Setup at ss (ns)                      +0.626          +0.630
Hold at ff, 60 ps (ns)                +0.055          +0.055
Hold at ff, 40 ps (ns)                +0.075          +0.075
Worst data slew (ns)                  0.901           0.951
Slew, load and fanout violations      0               0
Cells moved from A0                   4               4
Router violations                     0               0
Antenna violations                    0               0
====================================  ==============  ==============

The worst data slew rose from 0.901 to 0.951 ns on a net routed again
around an island (``_140560_``), below the 1.0 ns limit. The hold buffers
are those of release 1.2, since the spares are no hold cells.
