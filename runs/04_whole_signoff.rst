.. ===========================================================================
.. 04_whole_signoff.rst : first whole sign-off run on layout run I
.. ===========================================================================

==================================
Run 6: First Whole Sign-off
==================================

1. Setup
========

The whole sign-off (``signoff run signoff/morecambe_ice.toml``, 12 cores)
was run on the routed layout of run 5 (layout run I), from a copy of the
working tree at the content of commit 661e7b9 placed outside the checkout.
The run took 56 minutes, most of it in DRC (3,345 s). Its verdict lines are
kept in ``runs/excerpts/whole_signoff.txt``.

2. Results
==========

Every check that ran passed except two. The main figures are given in the
following table.

============================== ===================== ===================
Figure                         Value                 Limit
============================== ===================== ===================
Setup slack, func, slow        +0.292 ns             >= 0
Hold slack, func, fast         +0.077 ns             >= 0
Clock latency, mean, slow      2.515 ns              none (own: 3.0 ns)
Clock skew / port skew         0.272 / 0.126 ns      port skew 0.3 ns
Clock slew, typical            62 ps                 150 ps
Power, workload                51.96 mW              none
IR drop, worst rail            0.129% (1.54 mV)      3%
DRC markers                    0                     0
Placed cells                   131,216               none
Utilization                    67.0%                 none
============================== ===================== ===================

The two failures were:

- ``mutants``: 22 of 30 caught with the bench of that commit (bar 26). The
  bench of commit e01b3be catches 25, and the five survivors are listed in
  ``signoff/pending`` with the reason that no allowed run reaches them.
- ``record``: ``runs/signoff.csv`` did not exist yet. A recorded run of the
  size, placement, routing, power, ir, slack, clocks and bench checks wrote
  it afterwards.

``lock`` read N/A because the copy had no locked folder beside it. The lock
check passes in the checkout and in CI.

3. Not Checked
==============

The DRC density rules were not part of the run. The macros were judged as
the kit's black boxes.
