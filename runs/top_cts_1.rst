.. ============================================================================
.. top_cts_1.rst
.. Record of trials T13a to T13c: the top tree's insertion delay
.. ============================================================================

==============================================
Insertion delay of the top tree (T13a to T13c)
==============================================

1 Cause
=======

The estimator inputs count their budget from a reference register at the
mean clock arrival, and the 5% derates act on the whole clock path of both
that register and the capturing one, with no common path removed. For an
input timed at SS the setup and hold slack therefore add up to::

    W = T - 0.65 T - 31.5 - 10 - (setup + hold time) - 0.1 D - (L_ref + L_cap) x k

where T is the period, D the input path's delay, L the registers' clock
arrivals and k about 0.135 (0.10 from the derates and the rest from the
early and late slews). In the one-corner timing of run T11h's sign-off
database the reference arrived 1,046 ps late at SS and 917 ps early, and
the pin registers' W was 13 to 27 ps (median 20 ps). One SLVT hold buffer
takes about 19 ps at SS, so the inputs' setup slack sat between 1.4 and
15.5 ps, and the margin count and the ECO revision at 1.017 ns, which
takes 10.5 ps from these inputs, fail on them.

The trunk from the north pin to the lanes' nodes took 664 ps of the top
registers' 996 ps mean arrival at SS, in BUFx16f (LVT) repeaters 60 um
apart at about 33 ps a stage. Every ps of insertion removed at SS opens W
by about 0.27 ps.

2 Trials
========

Each trial ran the tree stage on run T11's placement
(build/ldl_top/5_place.odb) at 8 threads. The estimator inputs' W, setup
and hold are read at SS with placement parasitics in a session of SS
alone, with the SDC read after the tree, on each stage database:

- **T13a**: INVx13 repeaters in SLVT, an even number on each edge. The
  lanes' pins came 131 ps earlier at SS, but the root's net, which drives
  two edges' inverters and the estimator's chain, went over the 50 ps slew
  target and took a pair of repeaters on one half of the binary tree after
  the ribs had been sized. The rows of that half came out about 66 ps late
  at SS, and the pin registers' W fell to -53.7 ps. Hold repair added
  10,096 cells.
- **T13b**: INVx13 repeaters in LVT, half a step from each end of an
  edge, and the rib chains sized after the slew repair. Each stage took 23
  to 24 ps at 44 to 58 um, since the inverters' input capacitance loads
  the wire, and 18 nets stayed over the slew target. The lanes' pins came
  93 ps later at SS than in run T11, and the trial was stopped after the
  tree.
- **T13c**: BUFx16f repeaters in SLVT, 60 um apart as before, and the rib
  chains sized after the slew repair (commit 8f978f0).

The figures after the tree stage are listed in the following table.

=============================  =========  =========  =========
Figure                         T11        T13a       T13c
=============================  =========  =========  =========
Lane pins, late at SS (ps)     739.0      607.9      637.5
Lane pins, early at FF (ps)    431.5      378.0      401.1
Register arrival, median (ps)  1,110.8    1,007.6    968.7
Estimator W, minimum (ps)      -16.1      -66.8      22.0
Estimator W, median (ps)       -2.4       -53.7      34.4
Estimator setup, worst (ps)    -50.8      -115.0     -13.7
Hold repair, cells added       6,997      10,096     6,411
Tree stage, wall time (s)      1,133      \-         720
=============================  =========  =========  =========

The register arrival is the median late arrival at SS over the top's 8,205
register clock pins. The tree stage of run T11 ran beside other runs.

3 Global route of trial T13c
============================

Trial T13c's global route (2,078 s at 4 threads, beside run R1) ended with
no overflow. Its stage report reads setup -2.3 ps at SS on one endpoint,
the scan hop from ``reset_trunk_n`` to ``u_merge/stage[313]/SI`` (design
review, finding C12), and hold +7.1 ps. Timed at SS alone with
global-route parasitics, the estimator inputs' window is 39.6 to 51.7 ps
(median 47.8) and their setup +7.7 ps at worst (median +24.2), against 7.1
to 17.4 ps and -20.6 ps on run T11's global route. At that stage trial
T13c counts 301 endpoints and 3,202 instances below 32 ps of setup, run
T11 638 and 4,451: the 279 output entries behind ``det_ready`` are no
longer among them.

Its detailed route was stopped at 50% of the first pass, since run R1's
lane route took 24 GB beside it. Run R1 (commit 8f978f0) carries the same
tree. What the tree gives at sign-off, in the margin count and in the ECO
revision is not yet known.
