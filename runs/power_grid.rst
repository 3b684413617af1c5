Power grid trials
=================

The whole sign-off of route-6 (signoff-1, commit 8a47547) failed IR on both
rails with the bumps fed at one point each on the nearest M9 strap of their
net: 3.15% on VDD at (200.6, 103.4) um and 3.26% on VSS at (254.4, 103.7) um,
against 3%. Each worst point lies at the north edge over the cache macros,
23 um above the nearest bump row. Of the 58.5 mW that sign-off's power check
gives at TT on the workload, 38.5 mW is the macros', and the cache's eight
macros stand along that edge.

With the bumps at x = 25 + 50i (VDD) and 50 + 50i (VSS), the old M9 straps
at a 21.6 um pitch ran up to 10 um from a bump, and a VSS strap ran under
each VDD bump. A 1.6 um feed point on a 1.6 um strap also concentrates a
bump's whole current, about 5 mA, into the strap beside it: the drop far
from any macro was already 9 to 12 mV of the 21 mV limit.

Trials
------

Each trial rebuilt the grid on route-6's routed database (every supply wire
and pin removed, then flow/power_grid.tcl with the trial's settings), and
ran sign-off's power and IR checks on it alone (``--only power,ir``, 18 and
25 minutes). The signal routing was not redone for the trials; M8 and M9
carry no signals, and trial C's extra M7 straps would cost M7 tracks that a
new route would have to give.

===== ============================================== ============ ========= =========
trial grid                                           feed         VDD drop  VSS drop
===== ============================================== ============ ========= =========
A     M7 21.6, M8 21.6, M9 21.6 um (route-6)         one point,   3.15%     3.26%
                                                     nearest
B     M7 21.6, M8 10.8, M9 10.0 um, on the bump map  one point    2.99%     2.26%
C     as B, with M7 at 10.8 um                       one point    2.85%     1.93%
D     as B                                           16 um pad    1.36%     1.53%
===== ============================================== ============ ========= =========

Pitches are for each net. In B, C and D the worst point is at the north edge
over the cache at (247.0, 103.4) um on both rails. Trial A's figures come
from the rerun of power and IR with the feed on the frozen outline (the
record of signoff-1).

B is the grid the flow now builds: a strap of each rail under each of its
bumps, and twice the M8 and M9 metal. It passes with a single feed point,
by 0.015 points on VDD. C gains 0.14 points on VDD for twice the M7 straps,
and is not taken. A bump lands on a pad, not on a point: D feeds each strap
at five points along a 16 um pad, a size that the integration notes now ask
of the chip, and that feed is the one sign-off uses from here on. The
single-point figures of B stay in the specification as the bound for a chip
that cannot meet that pad.

Single feed point on route-8
----------------------------

Trial B's single-point figure was taken on route-6 with the grid rebuilt on
it. The same feed was then judged on route-8, the routed layout of the
release, as it stands (ir-single-8): a copy of signoff/jdec.toml, outside
the repository, that keeps only the middle one of each bump's five feed
points (x as in the table of sources, y = 30 and 80 um, 16 points a rail),
with ``signoff run COPY --only power,ir -j 2``. Both checks passed::

    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed, 813 s
            note: static, with ideal supplies: VDD at the 16 points of power.sources; VSS at the 16 points of power.sources

    drop/VDD  2.9687 % (at most 3), 20.8 mV at u_ccache.g_group[1].u_group.u_low.u_macro (218.042, 82.848)
    drop/VSS  2.0836 % (at most 3), 14.6 mV at clock_macro_buffer_5 (254.448, 103.68)

======================== ========== ========== ==========
feed on route-8          VDD drop   VSS drop   run
======================== ========== ========== ==========
16 um pad (5 points)     1.34%      1.35%      signoff-4
one point a bump         2.97%      2.08%      ir-single-8
======================== ========== ========== ==========

With one point a bump the release layout stays inside 3% on both rails, by
0.03 points on VDD. Both figures are estimates, since the SRAMs' power is the
specification's assumption.
