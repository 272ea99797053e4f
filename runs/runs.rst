.. ===========================================================================
.. runs.rst : table of layout runs
.. ===========================================================================

==================
Morecambe-ICE Runs
==================

1. Run Table
============

Every run that decided something is listed below with the stage it reached
and its main figures. Slack is at the slow corner in ``func`` with estimated
parasitics up to placement, 5% derates and 190 ps setup uncertainty. Hold,
overflow and DRC count are given once a run reaches the clock tree and
routing.

=== ========== =========== ========== ======= ======== ===== ======== ===== ========== ================================
No. Commit     Stage       LANES      WNS ns  TNS ns   Hold  Overflow DRC   Area mm2   Record
=== ========== =========== ========== ======= ======== ===== ======== ===== ========== ================================
1   5759df1    synthesis   2, 3, 4    n/a     n/a      n/a   n/a      n/a   1.57 (2)   01_first_synthesis.rst
2   5759df1    placement   3          -1.049  -39.63   n/a   n/a      n/a   2.30       02_first_placement.rst
3   5759df1    placement   4          -1.032  -56.72   n/a   n/a      n/a   2.71       02_first_placement.rst
4   0441e41    placement   2          -0.082  -0.653   n/a   n/a      n/a   1.87       02_first_placement.rst
5   661e7b9    GDS (A-I)   2          +0.292  0        +.077 8        0     1.98       03_first_route.rst
6   661e7b9    sign-off    2          +0.292  0        +.077 8        0     1.98       04_whole_signoff.rst
7   ae3179e    mutants     2          n/a     n/a      n/a   n/a      n/a   n/a        05_mutant_survivors.rst
8   31eff37    GDS (J)     2          +0.177  0        +.074 79       0     1.97       06_die_outline.rst
9   dede353    GDS (K)     2          +0.483  0        +.085 3        0     1.97       06_die_outline.rst
10  bfd7298    sign-off    2          +0.483  0        +.085 3        0     1.97       07_signoff_release.rst
11  30350fb    release     2          +0.483  0        +.085 3        0     1.97       07_signoff_release.rst
12  5a9b386    sign-off    2          +0.483  0        +.085 3        0     1.97       08_eco_release_1_1.rst
13  fdec9b2    ECO on K    2          +0.482  0        +.068 3        0     1.97       08_eco_release_1_1.rst
14  656774f    sign-off    2          +0.482  0        +.068 3        0     1.97       08_eco_release_1_1.rst
15  656774f    release     2          +0.482  0        +.068 3        0     1.97       08_eco_release_1_1.rst
16  507ae33    GDS (L)     2          -0.001  -0.001   +.088 n/a      0     2.00       09_grade_first_placement.rst
17  507ae33    tree (M)    2          n/a     n/a      n/a   n/a      n/a   n/a        10_grade_closure.rst
18  507ae33    GDS (N)     2          +0.159  0        +.091 11       0     2.06       10_grade_closure.rst
19  507ae33    sign-off    2          +0.159  0        +.091 11       n/a   2.06       11_release_1_2.rst
20  564cac3    sign-off    2          +0.159  0        +.091 11       0     2.06       11_release_1_2.rst
21  564cac3    release     2          +0.159  0        +.091 11       0     2.06       11_release_1_2.rst
22  f7bcf06    GDS (O)     2          +0.433  0        +.062 n/a      0     1.97       12_idle_clock_trial.rst
23  f7bcf06    GDS (P)     2          +0.433  0        +.062 3        0     1.97       13_release_1_3.rst
24  f7bcf06    sign-off    2          +0.388  0        +.049 3        0     1.97       13_release_1_3.rst
25  032915a    release     2          +0.388  0        +.049 3        0     1.97       13_release_1_3.rst
26  8b6bbb8    sign-off    2          +0.388  0        +.049 3        0     1.97       14_one_signoff.rst
27  8b6bbb8    sign-off    2          +0.159  0        +.091 11       0     2.06       14_one_signoff.rst
28  8b6bbb8    release     2          +0.388  0        +.049 3        0     1.97       14_one_signoff.rst
29  (draft)    GDS (Q)     2          +0.505  0        +.107 n/a      0     2.03       15_release_1_4.rst
30  (draft)    GDS (S)     2          +0.506  0        +.110 n/a      0     2.03       15_release_1_4.rst
31  93b74ca    GDS (T)     2          +0.535  0        +.112 4        0     2.03       15_release_1_4.rst
32  93b74ca    layout      2          +0.407  0        +.081 4        n/a   2.03       15_release_1_4.rst
33  93b74ca    sign-off    2          +0.407  0        +.081 4        0     2.03       15_release_1_4.rst
34  e913ffe    sign-off    2          +0.407  0        +.081 4        0     2.03       16_make_signoff_1_4.rst
35  e913ffe    sign-off    2          +0.159  0        +.091 11       0     2.06       16_make_signoff_1_4.rst
36  b58ac91    release     2          +0.407  0        +.081 4        0     2.03       16_make_signoff_1_4.rst
37  7460da7    GDS (U)     2          +0.535  0        +.112 n/a      0     2.03       17_release_1_5.rst
38  (draft)    layout      2          +0.400  0        +.081 n/a      n/a   2.03       17_release_1_5.rst
39  7460da7    sign-off    2          +0.400  0        +.081 n/a      n/a   2.03       17_release_1_5.rst
40  409bf5c    GDS (V)     2          +0.535  0        +.112 n/a      0     2.03       17_release_1_5.rst
41  409bf5c    partial     2          n/a     n/a      n/a   n/a      n/a   2.03       17_release_1_5.rst
42  409bf5c    layout      2          n/a     n/a      n/a   n/a      n/a   2.03       17_release_1_5.rst
43  786d759    GDS (W)     2          +0.535  0        +.112 n/a      0     2.03       17_release_1_5.rst
44  786d759    partial     2          +0.400  0        +.081 n/a      n/a   2.03       17_release_1_5.rst
45  6044d18    faults      2          n/a     n/a      n/a   n/a      n/a   2.03       17_release_1_5.rst
46  719df03    GDS (X)     2          +0.507  0        +.054 1        0     2.02       18_releases_1_4_1_and_1_2_1.rst
47  719df03    GDS (Y)     2          +0.281  0        +.067 1        0     2.09       18_releases_1_4_1_and_1_2_1.rst
48  719df03    layout      2          +0.407  0        +.067 n/a      n/a   2.02       18_releases_1_4_1_and_1_2_1.rst
49  719df03    layout      2          +0.240  0        +.081 n/a      n/a   2.09       18_releases_1_4_1_and_1_2_1.rst
50  719df03    sign-off    2          +0.407  0        +.067 n/a      0     2.02       18_releases_1_4_1_and_1_2_1.rst
51  f2f1b1a    sign-off    2          n/a     n/a      n/a   n/a      n/a   2.09       18_releases_1_4_1_and_1_2_1.rst
52  927c3fb    release     2          +0.407  0        +.067 n/a      0     2.02       18_releases_1_4_1_and_1_2_1.rst
53  f2f1b1a    sign-off    2          +0.240  0        +.081 n/a      0     2.09       18_releases_1_4_1_and_1_2_1.rst
54  77ae672    release     2          +0.240  0        +.081 n/a      0     2.09       18_releases_1_4_1_and_1_2_1.rst
=== ========== =========== ========== ======= ======== ===== ======== ===== ========== ================================

Runs 16 to 21 are the 180 MHz grade at a 5.555 ns clock, whose slack is
that of sign-off's slack check. Runs 22 to 25 are release 1.3 at 160 MHz:
the clock-tree trial (layout O, in a scratch folder, with no global route
report kept), the release's own build (layout P), its whole sign-off and its
release run. Runs 22 and 23 give the flow's routed slack, runs 24 and 25
that of sign-off. Runs 26 and 27 are the whole sign-off of 1.3 and of the
grade in one ``make signoff`` invocation on a clean clone of commit
8b6bbb8, which was ended before the ECO and 1.0, and run 28 is the release
run of 1.3 after it. Runs 29 to 33 are release 1.4, release 1.3 laid out again with spare cell
groups. Runs 29 and 30 are layouts Q and S, built from working drafts of
the flow of commit 93b74ca and replaced after their checks failed; layout
R, between them, was replaced before it was judged. Run 31 is layout T,
the release's own build, run 32 the layout checks of sign-off on it
(``make signoff-layout-spare``, without DRC and LVS) and run 33 its whole
sign-off. Runs 29 to 31 give the flow's routed slack, runs 32 and 33 that
of sign-off. Runs 34 and 35 are the whole sign-off of 1.4 and of the grade
in one ``make signoff`` invocation on a clean clone of commit e913ffe, and
run 36 is the release run of 1.4 after it. Runs 37 and 40 are the
metal-only ECO of release 1.5 on layout T, whose routes hold every other
net, so they have no overflow figure. Run 38 is the layout checks of
sign-off on run 37, run 39 its whole sign-off, stopped in the DRC decks
after ``gatesim`` and ``rtl`` failed, run 41 the ``frozen``, ``equiv``,
``gatesim`` and ``rtl`` checks on run 40, run 42 the other checks but DRC
and the function checks on run 40, stopped after ``electrical`` failed, run
43 the ECO that mends it, run 44 those checks on run 43 and run 45 the
``faults`` check again after the own checks stopped rebuilding the layout. Runs 46
and 47 are layout runs X and Y, releases 1.4.1 and 1.2.1, the flows of 1.4
and of the grade on the sources with the commit order mend, and give the
flow's routed slack. Runs 48 and 49 are the layout checks of sign-off on
them, run 50 the whole sign-off of 1.4.1 and run 52 its release run. Run 51
is the first whole sign-off of 1.2.1, ended at 62 minutes, in its DRC
decks, when the memory of the machine ran low beside run 52, run 53 the
whole sign-off of 1.2.1 again and run 54 its release run. Run 19 was ended before its DRC finished. Run 16 kept no global route report, and run
17 was stopped after its clock tree.

Runs 5, 8 and 9 give the sign-off's slack on extracted parasitics, setup at
the slow corner and hold at the fast one, and the router's DRC count. Run 12
is the 1.0 half of ``make signoff`` and runs 13 to 15 are the release 1.1
ECO on layout run K, its whole sign-off and its release run. The ECO's
incremental global route added no overflow to the 3 tracks of run K. Areas are
standard-cell areas. The eleven macros add 0.98 mm2 in every run.
