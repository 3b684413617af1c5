Speed grade: 1 GHz
==================

Release 3.0 adds a 1 GHz grade to the 900 MHz one, on one layout
(specification, Speed grades). This record holds the measurement that the
plan starts from, the layout runs that decided it, and the figures before
and after.

Release 2.0 at 1.0 ns (speed-1)
-------------------------------

Release 2.0's design (commit 418ee73) was laid out again with the flow of
that commit, which gives route-11's database (92,939 cells after synthesis;
sign-off's slack check of the 900 MHz configuration on it read setup
+51.3 ps and hold +12.0 ps, as in signoff-9), and timed at 1.0 ns. Sign-off's
slack check of the 1 GHz configuration on it (``signoff run
signoff/jdec_1ghz.toml --only slack``)::

    FAIL  slack        35 of 36 items passed, 1254 s
            fail setup/func/SS: -0.059688 ns (at least 0), u_dequant.s2_quant[26]$_DFFE_PP_/QN to
            u_dequant.dq_coef[48]$_DFFE_PP_/D; 348 of 38706 endpoints miss, by 8.762 ns in all
    figures: period_ns=1 setup_slack_ns=-0.059688 hold_slack_ns=0.01197

The tables below come from ``make speed-report`` (``scripts/speed_report.tcl``
and ``scripts/speed_table.py``) on the same layout with that run's SS and FF
parasitics. It loads both corners in one session, and reads the worst setup
1.9 ps lower than sign-off, with 356 endpoints against 348. By the unit of
the endpoint::

    =========  =========  ========  ========
    unit       endpoints  worst ps  total ps
    =========  =========  ========  ========
    u_idct     133        -61.6     -3704.1
    u_bsfe     113        -46.6     -2664.5
    u_dequant  60         -60.0     -2221.5
    u_entropy  32         -30.9     -338.8
    u_axi_mgr  16         -38.4     -317.4
    u_ccache   2          -14.9     -18.7
    =========  =========  ========  ========

By kind of path. Cells and cell delay count from the launching register's
clock pin (a macro's read time is in its cell delay). Clock is the capture
clock's arrival less the launch clock's, with the common path's pessimism
given back::

    ==================  ==================  =========  ========  =====  =======  =======  ========
    from                to                  endpoints  worst ps  cells  cell ps  wire ps  clock ps
    ==================  ==================  =========  ========  =====  =======  =======  ========
    register u_idct     register u_idct     133        -61.6     29.3   958      6        -11
    macro u_entropy     register u_bsfe     110        -46.6     21.6   904      22       -46
    register u_dequant  register u_dequant  60         -60.0     27.8   970      5        -9
    register u_entropy  register u_entropy  21         -30.9     28.5   928      15       -14
    port -              register u_axi_mgr  16         -38.4     10.7   306      12       -
    register u_bsfe     macro u_entropy     5          -29.7     20.6   898      21       -18
    macro u_entropy     register u_entropy  3          -28.1     24.3   919      10       -38
    register u_entropy  macro u_entropy     3          -18.7     23.0   909      19       0
    register u_entropy  register u_bsfe     3          -40.3     26.3   917      29       -30
    register u_ccache   macro u_ccache      2          -14.9     27.5   885      39       -5
    ==================  ==================  =========  ========  =====  =======  =======  ========

The worst ten, with the cells that occur most on each::

    ====  ========  ================================================  ===============================================  =====  =======  =======  ========  ===============================================
    rank  slack ps  start                                             end                                              cells  cell ps  wire ps  clock ps  most used cells
    ====  ========  ================================================  ===============================================  =====  =======  =======  ========  ===============================================
    1     -61.6     u_idct.u_row_pass.input_data[51]$_DFFE_PP_/QN     u_idct.u_row_pass.sum_odd[3][29]$_DFFE_PP_/D     33     991      7        -16       MAJx2_L 5, AOI21x1_SL 5, FAx1_L 4, INVx1_SL 2
    2     -60.0     u_idct.u_row_pass.input_data[51]$_DFFE_PP_/QN     u_idct.u_row_pass.sum_odd[3][28]$_DFFE_PP_/D     32     989      7        -16       MAJx2_L 5, FAx1_L 4, AOI21x1_SL 3, XOR2x2_L 2
    3     -60.0     u_dequant.s2_quant[26]$_DFFE_PP_/QN               u_dequant.dq_coef[48]$_DFFE_PP_/D                27     995      5        -6        FAx1_L 10, MAJx2_SL 3, AOI21x1_SL 3, SDFHx1_L 1
    4     -59.7     u_idct.u_column_pass.input_data[20]$_DFFE_PP_/QN  u_idct.u_column_pass.sum_odd[1][23]$_DFFE_PP_/D  31     998      4        -10       FAx1_L 6, MAJx2_SL 6, INVx1_SL 3, AND2x2_L 2
    5     -58.5     u_idct.u_column_pass.input_data[20]$_DFFE_PP_/QN  u_idct.u_column_pass.sum_odd[1][28]$_DFFE_PP_/D  32     994      6        -10       MAJx2_SL 10, FAx1_L 3, AOI21x1_SL 3, INVx2_SL 2
    6     -58.3     u_dequant.s2_quant[26]$_DFFE_PP_/QN               u_dequant.dq_coef[49]$_DFFE_PP_/D                27     994      4        -6        FAx1_L 10, MAJx2_SL 3, AOI21x1_SL 3, SDFHx1_L 1
    7     -55.9     u_idct.u_row_pass.input_data[51]$_DFFE_PP_/QN     u_idct.u_row_pass.sum_odd[3][27]$_DFFE_PP_/D     31     979      7        -16       MAJx2_L 5, FAx1_L 4, AOI21x1_SL 3, XOR2x2_L 2
    8     -53.4     u_dequant.s2_quant[26]$_DFFE_PP_/QN               u_dequant.dq_coef[57]$_DFFE_PP_/D                27     989      5        -6        FAx1_L 10, MAJx2_SL 3, AOI21x1_SL 3, SDFHx1_L 1
    9     -53.1     u_dequant.s2_quant[26]$_DFFE_PP_/QN               u_dequant.dq_coef[60]$_DFFE_PP_/D                27     989      5        -6        FAx1_L 10, MAJx2_SL 3, AOI21x1_SL 3, SDFHx1_L 1
    10    -53.0     u_idct.u_column_pass.input_data[20]$_DFFE_PP_/QN  u_idct.u_column_pass.sum_odd[1][27]$_DFFE_PP_/D  31     983      6        -10       MAJx2_SL 10, FAx1_L 3, INVx2_SL 2, AND2x2_L 2
    ====  ========  ================================================  ===============================================  =====  =======  =======  ========  ===============================================

Wire delay is under 40 ps on every failing path, so placement is not the
cause. The datapath groups (IDCT, dequantizer, entropy decoder) run 27 to 33
cells deep and spend 900 to 1,000 ps in cells, of which 460 to 640 ps is in
LVT cells. The AC value memory's paths into the front end's window add 46 ps
of late clock, because the memory's gated clock (the x8 macro gate on a
register leaf) arrives after the window flops' clock. The AXI4 inputs have
370 ps inside the block and spend 306 ps in 11 cells, most of them the port
buffer and the outstanding-write count.

The hypothesis from release 1.0's layout (196 endpoints under 111 ps of
slack at 900 MHz, 81 in the IDCT, 60 in the dequantizer and 45 in the front
end) holds in kind. The same three groups lead, now with 133, 60 and 113
endpoints, and the AXI4 inputs and the entropy decoder's own paths follow.

Hold at FF in function mode is +12.0 ps, the same at both grades, since no
hold check depends on the period. Endpoints under 30 ps::

    ========  =========
    slack ps  endpoints
    ========  =========
    under 0   0
    0 to 5    0
    5 to 10   0
    10 to 15  1235
    15 to 20  10035
    20 to 30  9074
    ========  =========

    ===========  =====  ========  =====
    endpoint     count  worst ps  cells
    ===========  =====  ========  =====
    scan input   17692  12.0      0.4
    register D   2359   14.7      1.7
    macro input  292    15.6      4.1
    output port  3      27.9      1.0
    ===========  =====  ========  =====

The scan hops (Q to the next flop's SI) set hold, and most have no logic
cell on them (0.4 cells on average, hold buffers included), so a faster mix
on logic paths does not reach them. Register data pins under 30 ps have 1.7
cells on average. Swapping all of those to SLVT would take about 15% of some
25 ps of cell delay at FF, about 4 ps, against their worst of +14.7 ps.
Shift mode gives the same picture (+12.0 ps, 17,774 scan hops under 30 ps).

The same layout's power at 1 GHz, with the workload run at 1.0 ns: sign-off's
power and IR checks of the 1 GHz configuration (speed-1-power) read
29.02 mW and 0.99% on VDD, 0.94% on VSS, against 28.09 mW, 0.98% and 0.93%
at 900 MHz (signoff-9). The breakdown at 1 GHz (power-3, ``make
power-breakdown-1ghz``) gives 9.54 mW outside the SRAMs (8.78 mW at
900 MHz, power-2) and 4.55 mW in the SRAMs' views (4.38 mW), so the clock's
10% gives 5% more power here, since 15.0 mW of sign-off's figure and 2.1 mW
of leakage do not follow the clock.

Layout at 1 GHz
---------------

The fixes of the plan are all at the level of synthesis and repair, so the
first run changed nothing but the period: synthesis and every layout stage
at 1.0 ns (``flow/grade.tcl``), with release 2.0's RTL, floorplan, clock
tree and repair settings.

grade-1. Synthesis at 1.0 ns gave 94,094 cells (92,939 at 1.111 ns). After
the clock tree, repair took setup from -113.6 ps to +8.0 ps at SS and hold
to +10.0 ps at FF; after the global route, +32.0 ps and +10.1 ps with the
router's estimates, so every group of the plan closed without its reserve.
The SLVT share rose from 3.8% to 10.5% (12,169 of 116,189 cells at the
global route). One gcell edge stayed over the held-back capacity, and the
stage failed on it::

    [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
    Total          6724362       1421857           21.14%             1 /  0 /  1
    violation type: Horizontal congestion
        comment: capacity:17 usage:17 congestion:1
        bbox = (83.7900, 43.8900) - (84.3600, 44.4600) on Layer -

The edge is on M2 at the north-east corner of the AC value SRAM (84.93,
44.16 um), whose gcell the macro half covers, and its 17 nets run between
the register file, the cache and the west pins round that corner. Three
changes that left the placement as it was did not move it: the full 100
rounds of the first route (it stopped at round 15 either way), routing
those nets without timing weight in the incremental rounds, and ripping up
and routing again the 17 nets that the report names (three rounds, the same
edge each time). Padding the 13 cells round the edge by a site and placing
them again moved the edge's usage by 5 tracks elsewhere and left the
overflow.

grade-2, a hard placement blockage of 2.16 um round the corner, stopped in
detailed placement, because the blockage covered 13 of the row-end cells
beside the macro (DPL-0033). It was taken back.

In the global route's own settings, the corner's M2 capacity held back by
half in a 3 x 2 um box round it (``set_global_routing_region_adjustment``)
pushes those nets a gcell north from the first route on. Run from grade-1's
clock tree database, the global route then ended with no overflow and
setup +28.0 ps, hold +10.0 ps.

grade-3 is the flow from a clean build with that setting: no overflow at
any round of the global route, setup +28.0 ps and hold +10.0 ps after it,
detailed routing clean (0 violations) and, with the flow's own extraction
after routing, setup +34.0 ps at SS at 1 GHz and hold +12.3 ps at FF.
11,414 hold buffers (release 2.0: 12,050), 111,747 standard cells in the
layout (111,175), SLVT 10.5% (11,712 cells). Sign-off's slack, electrical
and clock checks of both configurations on it (grade3-1ghz, grade3-900)
passed setup and hold in every mode and corner, with the worst setup at
1 GHz +40.3 ps on an IDCT column-pass accumulator, but the electrical check
failed at both grades::

    FAIL  electrical   12 of 13 items passed, 1098 s
            fail port_buffers: 7 ports meet logic with no buffer or pad between: m_axi_rdata[23],
            m_axi_rdata[32], m_axi_rdata[33], m_axi_rdata[36], m_axi_rdata[38] and 2 more

The global route's setup repair had rebuilt the logic behind these inputs
(``remap9618``, an AO22 on ``m_axi_rdata[23]`` where a buffer had stood at
the clock tree), at 1 GHz only. In grade-3 those paths had 174 to 198 ps of
setup slack.

grade-4 held every net between a port and its buffer (``setDoNotTouch``)
from the global placement on. Repair then reached only -29.3 ps after the
clock tree (grade-3: +8.0 ps) and -18.2 ps after the global route, on the
AXI4 write-address handshake into the outstanding-write count and on a
scan input into a register port flop, because it could no longer rebuild or
move logic across those 764 nets. It was stopped before the end and taken
back.

grade-5 left placement and repair as in grade-3 and, after the global
route's last setup repair, gave each input that lost its buffer a new one
(``insert_buffer``, BUFx4), so that only the seven paths with 174 ps or more
of slack pay for it. Its first global route gave buffers to the ten inputs
that nothing reads as well (``m_axi_bid``, ``m_axi_rid``, bit 0 of the
responses), which would have driven nothing; the rule now passes inputs
without loads.

CI on the commit of grade-3's flow (ci-1, a clean clone with an empty HOME,
"ci: 27 passed, 2 failed") then showed that the 1 GHz netlist had moved 759
of the 790 signal pins (``make check-pins``) and the macros along the block
(``make check-memory-map``): the pin placer orders the pins by the netlist,
and the floorplan sizes each unit's stretch of the block from its cell
area. The pins and their order must stay release 2.0's, so the floorplan
now places every pin from ``flow/pin_map.txt``, release 2.0's pins written
by ``scripts/pin_list.py``, which ``make check-pins`` also holds the layout
to. The macros stay where the unit areas put them, and the memory map
follows the new layout.

grade-6 is release 3.0's layout: the flow from a clean build with the pins
from the map, the corner's M2 setting and the restored input buffers.
Synthesis gave 94,094 cells, as in grade-1. After the clock tree, repair
took setup from -81.6 ps to +13.8 ps; after the global route, with no
overflow in any round, setup +37.0 ps and hold +10.0 ps with the router's
estimates. One input (``m_axi_rdata[7]``) got its buffer back. Detailed
routing ended with 0 violations, and the flow's own extraction after
routing reads setup +42.2 ps at SS at 1 GHz and hold +12.1 ps at FF, with
SLVT at 10.5% of the cells.

Release 3.0 at both grades
--------------------------

signoff-11, ``make signoff`` from a clean clone of 747426a with an empty
build folder and an empty HOME, rebuilt grade-6's layout (the same DEF and
netlist, byte for byte) and gave SIGNOFF PASS for both configurations, with
the figures that signoff-10 had recorded (runs/signoff.csv unchanged). At
1.0 ns the worst setup is +47.4 ps at SS, on the dequantizer's product
register, and hold is +12.0 ps at FF on a scan hop, as at 900 MHz.

speed-2 is ``make speed-report SPEED_SETUP_MARGIN_PS=100`` on the same
layout with signoff-11's SS and FF parasitics (sign-off extracts once, so the
900 MHz run's files serve). It reads the worst setup at 46.6 ps, 0.8 ps below
sign-off, and lists the endpoints within 100 ps of the clock::

    =========  =========  ========
    unit       endpoints  worst ps
    =========  =========  ========
    u_axi_mgr  213        56.4
    u_idct     129        50.6
    u_bsfe     75         70.7
    u_dequant  60         46.6
    outputs    26         75.7
    u_entropy  6          79.6
    =========  =========  ========

The AXI4 inputs into the manager now come first by count, with 190 ps in 8
cells against their 370 ps, and the dequantizer's and IDCT's accumulators
hold the least slack. The AC value memory's reads into the front end keep
their 54 ps of late clock (the gated macro clock) and 70.7 ps of slack.
Hold at FF is set by the scan hops as before (17,773 under 30 ps, worst
+12.0 ps).

The power breakdown on release 3.0's layout (power-4 at 900 MHz and power-5
at 1 GHz, ``make power-breakdown`` and ``make power-breakdown-1ghz``) gives
8.54 mW and 9.27 mW outside the SRAMs, and 4.38 mW and 4.55 mW in the SRAMs'
views. At 900 MHz that is 57.3% below release 1.1's 19.98 mW (``make
check-power-saving``). Against release 2.0 at 900 MHz (power-2), the clock
network draws 2.47 mW against 2.86 mW, registers and combinational cells
3.84 and 1.94 mW against 3.85 and 1.86 mW, and the extra SLVT cells raise
leakage from 2.14 to 2.23 mW, so release 3.0 draws 0.2 to 0.3 mW less at
either grade. Where the clock network's 0.39 mW went was not traced. In signoff-10 the same
breakdown stopped when the simulator's netlist bench crashed (a segmentation
fault in the workload run), on a machine that ran two other sign-off runs; it
was not repeated there, and power-4 ran through with 4.6 GB at most. The
cause of that crash was not found.

With one feed point a bump in place of the pads' points (ir-single-12,
``make ir-single IR_GRADE=jdec_1ghz``), sign-off's IR check of the 1 GHz
configuration reads 1.52% on VDD and 1.06% on VSS, both at the
dequantizer's low quantization macro, against 1.53% and 1.00% for release
2.0 at 900 MHz (ir-single-11).

Before and after
----------------

Release 2.0's figures come from signoff-9 at 900 MHz and from speed-1 and
speed-1-power at 1 GHz, all on route-11's layout. Release 3.0's come from
signoff-11 on grade-6's layout, unless the row names another run. Power is
sign-off's, at TT on the workload run of each grade.

=================================== ====================== ====================== ==============================
figure                              release 2.0            release 3.0            runs (2.0; 3.0)
=================================== ====================== ====================== ==============================
setup, function, SS, 1 GHz          -59.7 ps, 348          +47.4 ps, none         speed-1; signoff-11
                                    endpoints miss
setup, function, TT / FF, 1 GHz     met                    +141.5 / +185.6 ps     speed-1; signoff-11
setup, function, SS / TT / FF,      +51.3 ps at SS         +158.4 / +252.5 /      signoff-9; signoff-11
900 MHz                                                    +296.6 ps
hold, function, SS / TT / FF,       +32.5 / +18.4 /        +34.0 / +19.1 /        signoff-9; signoff-11
both grades                         +12.0 ps               +12.0 ps
hold, shift, FF                     +12.0 ps               +12.0 ps               signoff-9; signoff-11
endpoints under 0 ps at 1.0 ns, SS  IDCT 133, front end    none                   speed-1; signoff-11
                                    113, dequantizer 60,
                                    entropy decoder 32,
                                    AXI4 manager 16,
                                    cache 2
endpoints under 100 ps at 1.0 ns    not measured           509                    speed-2
SLVT share of the cells             3.8%                   10.5% (IDCT 23.1%,     signoff-9; grade-6
                                                           front end 36.1%)
cells after synthesis               92,939                 94,079                 signoff-9; signoff-11
standard cells in the layout        111,175                110,051                route-11; grade-6
flops                               18,836                 18,836                 route-11; signoff-11
hold buffers                        12,050                 10,168                 route-11; grade-6
power, 900 MHz                      28.09 mW               27.87 mW               signoff-9; signoff-11
power, 1 GHz                        29.02 mW               28.76 mW               speed-1-power; signoff-11
outside the SRAMs, 900 MHz          8.78 mW                8.54 mW                 power-2; power-4
outside the SRAMs, 1 GHz            9.54 mW                9.27 mW                  power-3; power-5
IR drop, VDD / VSS, 900 MHz         0.98% / 0.93%          0.95% / 0.98%          signoff-9; signoff-11
IR drop, VDD / VSS, 1 GHz           0.99% / 0.94%          0.96% / 0.99%          speed-1-power; signoff-11
IR drop, one feed point a bump      1.53% / 1.00%          1.52% / 1.06%          ir-single-11 (900 MHz);
                                                                                  ir-single-12 (1 GHz)
=================================== ====================== ====================== ==============================
