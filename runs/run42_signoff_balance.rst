.. ============================================================================
.. run42_signoff_balance.rst   Tree balanced on sign-off's extraction, A0
.. ============================================================================

===================================================
Run 42: Clock Balance on Sign-off's Extraction (A0)
===================================================

1 Cause
=======

The own clock check of run 34 read the flow's extraction, made with the
platform's single set of RC rules, and found 0.221 ns of ``clk_core`` skew.
Timed with sign-off's own parasitics of the same layout, the same check
found 0.541 ns, and sign-off's ``clock_skew_ns`` of 0.515 ns had been taken
for an effect of the derates. The layout tool's extraction with the kit's
maximum RC rules and cut resistances gave 0.291 ns, so the difference lies
in the extractors and not only in the rules (run 41).

::

    FAIL  clk_core skew ss_100C_1v60 func: 0.541 ns over 12967 sinks (24 SRAM
          clock pins), earliest 4.839 ns at u_regs.g_horizon[37].count[30]$_DFF_PP0_/CLK,
          latest 5.379 ns at g_bucket_2.u_bucket_2.port1_rdata[24]$_DFFE_PP_/CLK
          (limit 0.25 ns)

2 Fix
=====

The balance stage now writes the DEF of each round, has sign-off extract it
(``signoff run --only parasitics -D layout=ROUND``, 4.5 minutes a round),
and reads the slow corner's SPEF for the arrivals. Buffers go ahead of the
early leaves as before, and the last of four rounds only measures. The own
clock checks read sign-off's SPEF of each corner, and report insertion and
skew at every corner and mode.

The rounds are given in the following table.

=======  ===========  ===========  ==========  ================
Round    Earliest     Latest       Skew        Buffers added
=======  ===========  ===========  ==========  ================
1        4.711 ns     5.282 ns     0.570 ns    321
2        4.849 ns     5.282 ns     0.433 ns    124
3        4.987 ns     5.282 ns     0.295 ns    7
4        5.060 ns     5.282 ns     0.222 ns    (measured only)
=======  ===========  ===========  ==========  ================

3 Result
========

``signoff run signoff/yurt_dls.toml -j 12 --record`` ran at commit 55eae38
in 2,097 s and gave SIGNOFF OPEN on the die-area goal alone. The mutant
check now passes at 26 of 30, and the faults check planted 18 patches, each
caught.

::

    OPEN  goals        4 of 5 items passed, 0 s
            fail die_area_um2: 6.235e+06 (at most 5.3e+06)
    PASS  faults       18 of 18 items passed, 372 s
    SIGNOFF OPEN yurt_dls (not signed off): 29 passed; open: goals;
    not applicable: frozen, rebuilt, levels, record

The figures of both runs are given in the following table.

================================  ==============  ==============  ================
Figure                            Run 34          Run 42          Limit
================================  ==============  ==============  ================
Setup slack, worst corner         +0.754 ns       +0.605 ns       0 ns or more
Hold slack, worst corner          +0.077 ns       +0.076 ns       0 ns or more
Clock skew (sign-off)             0.515 ns        0.216 ns        none of its own
Clock skew, own check, ss         0.221 ns        0.221 ns        0.25 ns
                                  (flow RC)       (sign-off RC)
Clock latency (sign-off)          4.88 ns         4.92 ns         none
Port register skew                0.205 ns        0.091 ns        0.5 ns
Clock-pin slew at tt              142.8 ps        142.8 ps        150 ps
Mutants, all modules              25 of 30        26 of 30        85%
IR drop                           0.30%           0.30%           3%
Power, workload                   240.6 mW        240.8 mW        none
Placed cells                      102,345         102,541         none
================================  ==============  ==============  ================

The worst clock-tree pin slew at ss is 0.723 ns on sign-off's extraction
(``clkbuf_3_2_0_clk_core/A``), under the 0.75 ns limit but close to it;
the flow's extraction had read 0.479 ns. Setup lost 0.15 ns because the
early leaves now come later.
