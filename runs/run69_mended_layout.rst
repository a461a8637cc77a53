.. ============================================================================
.. run69_mended_layout.rst   A0 flow of the mended RTL, closed by the last ECO
.. ============================================================================

================================================
Run 69: A0 Flow of the Mended RTL, Closed by ECO
================================================

1 Cause
=======

Run 68 missed setup after routing on the new enqueue paths. The RTL now
takes the cursor hold from a flop and gives the tiles the in-flight slot
as a one-hot word from flops (commit cc9bcc5). The same commit opens the
occupancy and flow-valid gates until their unit has started, because
sign-off's mutant check had failed its clean run of ``reset_min`` from a
random start: the simulation saw no reset edge behind those closed gates
and kept random occupancy bits, which 10 of 40 seeds also showed on
release 1.3's RTL.

2 Runs
======

A first flow of the changed enqueue, before the gates were opened, gave
the following lines after routing and after the balance. The enqueue
paths were gone. Six release-engine paths into the ``u_next`` and
``u_desc`` addresses remained, with a ``buf_2`` that the repair had left on
0.315 pF at 2.4 ns of slew.

::

    stage routed
    worst slack max -0.627
    tns max -1.156
    worst slack min 0.074
    (after the balance, the kit's extraction)  worst slack max -0.241

The last ECO stage, which repaired hold on the balanced layout, now
repairs slew and setup first, by sizing and buffers to a setup margin of
0.10 ns, in up to three rounds, each from the kit's extraction of the last
(commits c914042 and cc494a0). A single round met setup (+0.129 ns) but
left 94 slew misses at ss, the worst 2.43 ns against 1.5 ns, and B0's ECO
diverged from that start (setup -0.913 ns after its first round), so it
was stopped. The rounds went as given in the following table, the figures
at each round's start by the kit's extraction.

=====  ============  ===========  ===========  =======  =======
Round  Setup (ns)    Hold (ns)    Slew misses  Added    Resized
=====  ============  ===========  ===========  =======  =======
1      -0.332        +0.069       22           55       26
2      +0.126        +0.090       10           7        2
3      +0.043        +0.090       5            1        6
=====  ============  ===========  ===========  =======  =======

After round 3 the only slew misses are four pins of the east clock hubs,
0.75 to 0.77 ns against the 0.75 ns clock limit of the constraints, on
the feed of ``clock_hub_east_0`` (0.49 pF of wire from one ``clkinv_16``
to two hubs 2.5 mm apart) and the east trunk. The stage does not touch the
clock tree. Release 1.3's worst tree pin was 0.713 ns.

The stages ran in the working copy at 8 threads, beside other jobs. The
result's figures are given in the following table.

==================================  =============================
Figure                              Value
==================================  =============================
Cells after synthesis               88,713
Setup after routing (flow)          -0.681 ns, TNS -2.875 ns
Balance                             4 rounds, 156 delay buffers,
                                    latest sink 3.731 ns
Setup, func at ss (route checks)    +0.126 ns
Setup, shift at ss                  +2.099 ns
Hold, func at ff                    +0.084 ns
Hold, shift at ff                   +0.071 ns
Router violations                   0
Equivalence of the routed netlist   proved
DEF MD5                             8386d1de
==================================  =============================

3 Function Checks
=================

``signoff run signoff/yurt_dls.toml --only
design,bench,coverage,mutants,faults -j 4`` on the final RTL passed every
check: the twelve bench runs (18.0 s of simulation), 98.7% of lines and
98.0% of branches, 86.7% of the mutants over all modules and 90.0% in
control logic, and 20 of 20 planted faults.

4 Not Run
=========

Sign-off's layout checks were left to the release run (run 70).
