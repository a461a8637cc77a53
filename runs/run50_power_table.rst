.. ============================================================================
.. run50_power_table.rst   Register and SRAM power of release 1.1 by group
.. ============================================================================

==================================================
Run 50: Register and SRAM Power of Release 1.1
==================================================

1 Run
=====

``make power-table`` read the instance power and the workload's activity of
sign-off's run 48 (release 1.1, A0, clean checkout of 04710ff) and the
routed DEF of that run, with ``scripts/power_table.py``. Sign-off computes
the power at tt on the routed netlist with the kit's extraction and the
activity of the bench's run ``test=workload`` at 26.0 Mpps each way on that
same netlist. Its figures were 248.13 mW in all: 38.86 mW of clock network,
55.71 mW sequential, 29.70 mW combinational and 123.86 mW of macros, of
which 60 mW are the 5 mW a macro that the sign-off configuration adds to
the 63.86 mW of the macros' own instance power.

The script assigns each clock leaf's power, the cell whose net reaches
register or SRAM clock pins, to its sinks in equal shares, and each
register to a group by its RTL name with the indices removed. The share of
cycles comes from the toggle density of the registers' Q pins: for one
instance of a group, such as one link tile's occupancy, a cycle in which
it loads a changed value toggles at least one bit, so the busiest bit
gives a lower bound (Low) and the sum over the bits an upper bound (High)
of the share of cycles in which that instance changes. A load that keeps
the value toggles nothing, so the load share can be higher: an append to
an occupied slot sets an occupancy bit that is already set. The lower
bound is exact for a counter, whose bit 0 toggles at every step, and the
upper bound for a register that one event changes by one bit.

2 Result
========

The following tables are the script's output, the first 30 groups by
sequential and leaf power.

::

    Power by part (tt, from the instance table)

    =============================  ==========
    Part                           mW
    =============================  ==========
    sequential                         55.706
    clock leaves and gates             28.208
    clock tree above the leaves        11.940
    combinational and other            28.417
    sram instances                     63.859
    total                             188.130
    =============================  ==========

    Register groups by sequential and leaf power

    ========================================================  =====  =====  ======  ======  ======  ======
    Group                                                      Regs  Insts     Low    High  Seq mW    Leaf
    ========================================================  =====  =====  ======  ======  ======  ======
    u_wheel.g_link[].u_scan.occupancy[]                        2560     40   0.000   0.004   12.58    6.35
    u_wheel.g_link[].u_scan.from_cursor[]                      2560     40   0.009   0.589   11.38    5.76
    u_wheel.g_link[].u_scan.lag[]                              1120     40   0.202   0.399    5.74    2.80
    u_order.flow_valid[]                                        512      1   0.001   0.035    2.52    1.26
    u_wheel.g_link[].u_scan.cursor[]                            240     40   0.300   0.590    1.58    0.58
    u_wheel.g_link[].u_scan.due_slot[]                          240     40   0.002   0.012    1.00    0.57
    u_regs.link_width[]                                         200      1   0.000   0.000    0.96    0.46
    u_wheel.g_link[].u_scan.width_seen[]                        200     40   0.000   0.000    0.96    0.44
    u_sampler.slot_head[]                                       154      1   0.078   1.000    0.66    0.30
    u_sampler.slot_next[]                                       154      1   0.000   0.000    0.64    0.31
    u_order.pending_old_time[][]                                128      4   0.003   0.048    0.53    0.25
    u_wheel.g_link[].u_scan.advanced                             40     40   0.390   0.390    0.50    0.10
    u_order.slot_head[]                                          81      1   0.078   1.000    0.36    0.16
    u_wheel.g_link[].u_scan.crossed                              40     40   0.400   0.400    0.42    0.10
    u_delay.slot_head[]                                          81      1   0.078   1.000    0.35    0.16
    u_ingress.held_data[]                                        80      1   0.078   1.000    0.35    0.16
    u_order.slot_next[]                                          81      1   0.000   0.000    0.34    0.16
    u_delay.slot_next[]                                          81      1   0.000   0.000    0.34    0.16
    u_wheel.g_link[].u_scan.bucket_bit                           40     40   0.300   0.300    0.31    0.10
    u_pick.grant_slots[]                                         64      1   0.003   0.141    0.27    0.14
    u_release.waiting_entry[][]                                  64      2   0.016   0.299    0.27    0.13
    u_enqueue.place_slots[]                                      64      1   0.003   0.142    0.27    0.13
    u_pick.after_last[]                                          40      1   0.040   1.000    0.21    0.11
    u_pick.mask[]                                                40      1   0.004   0.155    0.20    0.11
    u_wheel.g_link[].u_scan.lookup_hit                           40     40   0.004   0.004    0.20    0.10
    u_wheel.g_link[].u_scan.due                                  40     40   0.004   0.004    0.20    0.10
    u_regs.link_enable[]                                         40      1   0.000   0.001    0.20    0.10
    u_wheel.g_link[].u_scan.started                              40     40   0.000   0.000    0.20    0.09
    u_flow.port1_rdata[]                                         32      1   0.047   0.760    0.16    0.12
    u_pick.grant_links[]                                         40      1   0.004   0.155    0.17    0.10
    other groups (243)                                         3935                          11.87    5.92
    ========================================================  =====  =====  ======  ======  ======  ======

    SRAM ports: share of time selected, and macro power

    ==================================  ======  ======  ========
    Macro                               Port 0  Port 1        mW
    ==================================  ======  ======  ========
    g_bucket_0.u_bucket_0.u_macro        0.032   0.065     5.773
    g_bucket_1.u_bucket_1.u_macro        0.032   0.065     5.773
    g_bucket_2.u_bucket_2.u_macro        0.032   0.065     5.773
    g_bucket_3.u_bucket_3.u_macro        0.032   0.065     5.773
    g_bucket_4.u_bucket_4.u_macro        0.028   0.057     5.773
    u_desc_0.u_macro                     0.078   0.078     5.775
    u_desc_1.u_macro                     0.078   0.078     5.773
    u_flow.u_macro                       0.052   1.000     5.792
    u_link.u_macro                       0.353   0.466     4.030
    u_next_0.u_macro                     0.155   0.258     3.923
    u_next_1.u_macro                     0.155   0.258     3.923
    u_profile.u_macro                    0.003   0.311     5.779
    ==================================  ======  ======  ========

3 Reading
=========

- The 40 link tiles hold 7,160 of the 12,967 registers, 35.1 mW of the
  55.7 mW sequential power and 17.1 mW of the 28.2 mW of the leaves. Their
  occupancy (2,560 flops, 18.9 mW with its leaves) changes on under 0.4%
  of cycles per link: one enqueue or release in four cycles spread over 40
  links, appends to occupied slots included, loads a link's occupancy on
  about 1.3% of cycles.
- The cursor and its mask ``from_cursor`` (2,800 flops, 19.3 mW) change on
  about 30% of cycles per link and the lag (1,120 flops, 8.5 mW) on 20 to
  40%, because the workload's links have narrow buckets and each cursor
  advances about once a bucket time. Gating them saves about two thirds.
- ``u_order.flow_valid`` (512 flops, 3.8 mW) changes on at most 3.5% of
  cycles in all, so each group of 32 loads on well under 1%.
- The 428 read capture registers (3.1 mW with their leaves) load on the
  share of their port's reads, 3 to 47% by port, except ``u_flow`` port 1.
- Every SRAM port is selected on 0.3 to 47% of cycles, except ``u_flow``
  port 1, which the scrub selects in every free cycle. The kit's Liberty
  gives each macro's clock pins the same energy per edge for every state of
  its select (``when`` on ``csb0``, ``web0`` and ``csb1`` with equal
  values), so the macros' 63.86 mW of instance power follows their clock
  edges, not their accesses.
- The registers outside these groups load in most cycles (pipeline and
  slot registers, ``now``) or are too few to pay for a gate.

The gates chosen from this table, their enables and the expected saving
are in the specification, section 2.4.
