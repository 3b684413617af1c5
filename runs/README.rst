Runs
====

One line for each run of the layout flow that decided something. Timing is at
the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 30 ps setup uncertainty;
before clock tree synthesis the clocks are ideal. Area is standard-cell area
without macros. The commit is the one whose files the run used.

From the clock tree on, clocks are propagated, both corners (SS and FF) are
loaded, and hold is the worst over them; from route-2 on it covers the scan
shift mode too. Routed runs are timed on extracted parasitics. DRC counts
the router's own violations; from signoff-2 on, the sign-off's deck ran
too, with no marker in the rules it judges. Cell area for route-7 on is
sign-off's figure. From speed-1 on, timing is at the 1 GHz grade (1.0 ns)
unless the stage says otherwise; a commit named draft is the last commit
with the flow files of the run not yet committed.

========================= ======= ============== ======== ======== ======= ======== ========= ============
run                       commit  stage reached  WNS (ps) TNS (ps) hold    overflow DRC       cell area
                                                                   (ps)                       (um2)
========================= ======= ============== ======== ======== ======= ======== ========= ============
placement-1               4598c22 detailed place -58      -1,202   n/a     n/a      not run   15,480
placement-2               74db7cd detailed place -6       -56      +22     n/a      not run   15,480
placement-3               94e0898 detailed place +0.6     0        +22     n/a      not run   15,540
cts-1                     draft   clock tree     +18.9    0        +9.9    n/a      not run   16,055
route-1                   17e3fb4 detailed route +43.6    0        +10.0   15       0         16,138
route-2                   f7da3d5 finish         +48.9    0        -15.3   4        0         16,145
route-3                   30c7e54 finish         +76.8    0        +8.7    0        0         16,149
route-4                   493f6e3 finish         +41.3    0        +0.0    0        0         14,952
hold-margin-20            draft   global route   +34.0    0        +9.8    1        not run   n/a
route-5                   3446d3f finish         +40.2    0        +2.2    0        0         14,952
route-6                   d81b90a finish         +40.2    0        +12.2   0        0         15,055
signoff-1                 8a47547 sign-off       met      0        +11.8   0        not done  15,055
route-7                   97ff8af finish         +35.2    0        +12.4   0        0         15,556
signoff-2                 97ff8af sign-off       met      0        +12.0   0        0         15,556
route-8                   9e3eff2 finish         +50.5    0        +11.0   0        0         15,564
signoff-3                 9e3eff2 sign-off       met      0        +10.9   0        0         15,564
signoff-4                 bda597b sign-off       met      0        +10.9   0        0         15,564
signoff-5                 b376c23 sign-off       met      0        +10.9   0        0         15,564
release-1                 b376c23 release        met      0        +10.9   0        0         15,564
ir-single-8               b376c23 power, IR      n/a      n/a      n/a     n/a      n/a       15,564
eco-0                     draft   ECO, finish    +50.5    0        +11.0   0        0         n/a
eco-1                     6222442 ECO, finish    +50.5    0        +11.0   0        0         15,569
signoff-eco-1             6222442 sign-off       met      0        +7.8    0        not done  15,569
signoff-eco-2             6222442 sign-off       met      0        +7.8    0        0         15,569
signoff-7                 35e08fa sign-off       met      0        +7.8    0        0         15,569
release-3                 35e08fa release        met      0        +7.8    0        0         15,569
fold-1                    7830b53 finish         +34.3    0        +10.6   0        0         n/a
cts-buf-1                 draft   clock tree     +13.5    0        +10.0   n/a      not run   n/a
gates-1                   draft   finish         +21.7    0        +11.8   0        0         n/a
route-9                   9212449 finish         +50.0    0        +9.1    0        0         n/a
signoff-probe-2           9212449 slack, power   met      0        +9.8    0        not run   n/a
route-10                  d0e129f finish         +42.7    0        +12.2   0        0         n/a
signoff-probe-3           d0e129f slack          met      0        +12.0   0        not run   n/a
signoff-8                 af4ba08 sign-off       met      0        +12.0   0        0         16,058
route-11                  8b3a929 finish         +41.3    0        +12.2   0        0         n/a
signoff-9                 8b3a929 sign-off       met      0        +12.0   0        0         16,161
release-4                 6b20e82 release        met      0        +12.0   0        0         16,161
ir-single-11              8b3a929 power, IR      n/a      n/a      n/a     n/a      n/a       16,161
speed-1                   418ee73 slack, 1 GHz   -59.7    -8,762   +12.0   n/a      n/a       16,161
speed-1-power             418ee73 power, IR      n/a      n/a      n/a     n/a      n/a       16,161
power-3                   418ee73 power          n/a      n/a      n/a     n/a      n/a       16,161
grade-1                   draft   global route   +32.0    0        +10.1   1        not run   n/a
grade-1-region            draft   global route   +28.0    0        +10.0   0        not run   n/a
grade-2                   draft   detailed place failed   n/a      n/a     n/a      not run   n/a
grade-3                   draft   finish         +34.0    0        +12.3   0        0         n/a
grade3-1ghz               draft   slack, elec.   +40.3    0        +12.0   0        not run   n/a
grade-4                   draft   global route   -18.2    n/a      +2.3    0        not run   n/a
ci-1                      20a34fb CI             n/a      n/a      n/a     n/a      n/a       n/a
grade-6                   3c5e1e8 finish         +42.2    0        +12.1   0        0         n/a
ci-2                      5b7598e CI             n/a      n/a      n/a     n/a      n/a       n/a
signoff-10                3c5e1e8 sign-off       +47.4    0        +12.0   0        0         16,129
signoff-11                747426a sign-off       +47.4    0        +12.0   0        0         16,129
speed-2                   747426a slack report   +46.6    0        +12.0   n/a      n/a       16,129
power-4                   747426a power          n/a      n/a      n/a     n/a      n/a       16,129
power-5                   7b0bb1f power, 1 GHz   n/a      n/a      n/a     n/a      n/a       16,129
release-5                 7b0bb1f release 900MHz +158.4   0        +12.0   0        0         16,129
release-6                 7b0bb1f release        +47.4    0        +12.0   0        0         16,129
ir-single-12              4aa1daf power, IR      n/a      n/a      n/a     n/a      n/a       16,129
ci-3                      a4995fb CI             n/a      n/a      n/a     n/a      n/a       n/a
defects-1                 d3fb234 global route   +4.1     0        +10.0   5        not run   n/a
defects-1-m6              draft   global route   +4.8     0        +10.0   8        not run   n/a
route-12                  b268a60 global route   +6.5     0        +10.0   5        not run   n/a
route-12-region           draft   global route   -16.3    n/a      +10.1   805      not run   n/a
route-12-m6               draft   finish         +2.3     0        +9.8    0        0         n/a
route-12-m2m6             draft   finish         +16.4    0        +12.2   0        0         n/a
route-13                  a6b3680 finish         +16.4    0        +12.2   0        0         n/a
signoff-12                a6b3680 sign-off       +8.4     0        +11.7   0        0         17,408
signoff-13                a6b3680 sign-off       +8.4     0        +11.7   0        0         17,408
ir-single-13              356cb37 power, IR      n/a      n/a      n/a     n/a      n/a       17,408
ci-4                      48b8805 CI             n/a      n/a      n/a     n/a      n/a       n/a
route-14                  e5996d3 finish         -24.0    -40.6    +12.2   0        0         n/a
route-15                  d7063fd finish         +31.9    0        +11.8   0        0         n/a
signoff-16                f11830e stopped        n/a      n/a      n/a     n/a      n/a       n/a
route-16                  7e1e31c finish         -10.4    -18.7    +11.0   0        0         n/a
signoff-17                7e1e31c stopped        n/a      n/a      n/a     n/a      n/a       n/a
route-17                  9f23d8a finish         +28.3    0        +12.0   0        0         n/a
ci-6                      9f23d8a CI             n/a      n/a      n/a     n/a      n/a       n/a
signoff-18                9f23d8a sign-off       +16.5    0        +11.7   0        0         17,577
route-18                  ebd61a3 global route   n/a      n/a      n/a     1        not run   n/a
route-19                  28ba7a6 finish         +18.5    0        +12.2   0        0         n/a
ci-7                      178eaea CI             n/a      n/a      n/a     n/a      n/a       n/a
signoff-19                178eaea stopped        n/a      n/a      n/a     n/a      n/a       n/a
route-20                  draft   finish         +13.7    0        +11.9   0        0         n/a
route-21                  draft   finish         +15.2    0        +11.7   0        0         n/a
ci-8                      deb574b CI             n/a      n/a      n/a     n/a      n/a       n/a
signoff-20                deb574b sign-off       +19.5    0        +11.5   0        0         17,490
ci-9                      f55e17d CI             n/a      n/a      n/a     n/a      n/a       n/a
gatesim-22                f55e17d gate-level sim n/a      n/a      n/a     n/a      n/a       n/a
signoff-21                e7fd595 sign-off       +19.5    0        +11.5   0        0         17,490
ci-10                     e7fd595 CI             n/a      n/a      n/a     n/a      n/a       n/a
========================= ======= ============== ======== ======== ======= ======== ========= ============

Records:

* ``placement.rst``: the first placements of the whole design, region sizes
  and the synthesis margin.
* ``clock_tree.rst``: the SRAMs' clocks on copies of the register tree's
  leaf buffers, and the register port's clock mux moved up the clk tree for
  hold in shift.
* ``routing.rst``: congestion in the channels of the mirrored macro pairs,
  soft blockages there, the global routing adjustment, and hold after
  detailed routing.
* ``signoff_layout.rst``: the sign-offs of the routed layout.
* ``signoff_full.rst``: the whole sign-off of the frozen RTL on route-6.
* ``power_grid.rst``: the power grid on the bump map, and the IR trials on
  route-6 that chose it.
* ``signoff_clean.rst``: the whole sign-offs from a clean checkout
  (signoff-2 and signoff-3), their misses and the project's own checks.
* ``bench_rates.rst``: the rate figures measured at the ports from pairs of
  scans, and the stalled copy that the method must see.
* ``signoff_closure.rst``: signoff-4, the closure run with the rates
  measured at the ports, and the worst paths on record.
* ``release.rst``: release 2.0 (signoff-9, release-4), releases 1.1 (signoff-7, release-3) and 1.0 (signoff-5,
  release-1), the whole sign-offs and the release runs from clean checkouts
  of the release commits.
* ``eco.rst``: the bus-error ECO of release 1.1 on route-8 (eco-0, eco-1),
  and the sign-offs of the ECO configuration.
* ``speed.rst``: the 1 GHz grade: release 2.0's layout at 1.0 ns
  (speed-1), the layout runs at 1 GHz (grade-1 to grade-6), release 3.0 at
  both grades (signoff-11, speed-2, power-4, power-5), and the figures
  before and after.
* ``mutants.rst``: the survivors of sign-off's mutant draw in signoff-11
  (mutants 12 and 31, control mutant 98), the inputs that would show them,
  and the unit bench test that catches mutant 12.
* ``release_3_3.rst``: release 3.3, dense refinement blocks in the
  coefficient cache, the beat-to-group map and the drain's beat mask, the
  sixteen dense shapes of the rates test, the synthesis margin, route-18 to
  route-21, ci-7 to ci-10, signoff-19 to signoff-21 and gatesim-22.
* ``release_3_2.rst``: release 3.2, the two block-change losses in AC
  refinement scans, their tests, the AXI4 manager's counts, route-14 to
  route-17 and signoff-16 to signoff-18.
* ``release_3_1.rst``: release 3.1, the five defects of release 3.0 with
  their tests before and after, the short-block rates, and the layout runs
  route-12 to route-13 and their sign-off.
* ``power.rst``: release 2.0's power recovery by clock gating, release
  1.1's power by part (power-1), the layouts with the gates (fold-1 to
  route-11), the flow's power settings, and the figures before and after.
