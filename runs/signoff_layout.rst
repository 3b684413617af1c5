Sign-off of the routed layout
=============================

The layout checks of sign-off ran on the routed DEF with extracted
parasitics::

    signoff run signoff/jdec.toml --only slack,electrical,clocks,sdc,constrained,exceptions,placement,macros,grid,routing --out build/signoff/layout

Power, IR drop, antennas, DRC, LVS and the function checks were left out of
this run. Every path through an SRAM rests on its typical-only view, so
those slacks are estimates.

route-2
-------

Nine of the ten checks passed, in 42 minutes and 7.8 GB. Slack failed on
hold in shift, at FF and at TT, on the paths from the scan inputs into the
register port's first flops::

    fail hold/shift/TT: -0.008153 ns (at least 0), scan_in[4] to u_regport.request_data[28]$_DFF_P_/SI; 5 of 41424 endpoints miss
    fail hold/shift/FF: -0.017082 ns (at least 0), scan_in[4] to u_regport.request_data[28]$_DFF_P_/SI; 5 of 41424 endpoints miss

These are the misses that the flow itself reported (-15.3 ps at FF), and
``clock_tree.rst`` gives their cause and the fix that route-3 carries. The
flow does not time TT; sign-off's TT miss was half of its FF one.

========================== =============== ===============
figure                     flow            sign-off
========================== =============== ===============
setup, function, SS        +48.9 ps        +54.9 ps
hold, function, FF         +6.4 ps         +3.0 ps
hold, shift, FF            -15.3 ps        -17.1 ps
router violations          0               0 (routing passed)
cell area                  16,145 um2      16,622 um2
wire length                809 mm          809 mm
========================== =============== ===============

The exceptions check notes that the false
paths inside one clock at lines 48 and 52 of ``constraints/crossings.tcl``
need the project's own proof; they passed.

route-5
-------

The same checks on route-5 (four IDCT columns, hold repaired at global
routing from routes kept incremental) all passed, in 31 minutes and 7.4 GB::

    PASS  slack        36 of 36 items passed
    PASS  routing      6 of 6 items passed
    figures: cell_area_um2=15437 wire_length_um=8.0323e+05 setup_slack_ns=0.046958 hold_slack_ns=0.008003

Sign-off read 6 ps more hold at FF than the flow did, where route-2 had
read 3 ps less, so the flow's margin is no guide to within a few ps either
way. Route-6, which adds hold repair after detailed routing (+12.2 ps at FF
in the flow), has not been through sign-off yet.

========================== ========== ========== ===========
figure, sign-off (flow)    SS         FF         TT
========================== ========== ========== ===========
setup, function            +47.0      +235.6     +174.4
                           (+40.2)    (+232.0)   (not timed)
hold, function             +26.3      +8.0       +14.6
                           (+14.7)    (+2.2)     (not timed)
hold, shift                +26.3      +8.0       +14.1
========================== ========== ========== ===========

Times are in ps.

Not run here: power and IR drop (the flow's own static analysis at SS with
default activity read 20.8% on VDD for route-3, worst in the IDCT above the
quantization tables), DRC and LVS of the merged GDS.
