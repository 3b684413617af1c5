Release 1.1 ECO
===============

The ECO adds STATUS.BUS_ERROR (specification, Bus errors) to release 1.0's
final database, route-8. ``make eco`` patches a copy of the RTL and bench
(``eco/``), synthesizes the patched RTL, picks the changed cones
(``scripts/eco_cones.py``) and runs ``flow/eco.tcl`` on route-8: cones into
the database, placement among locked start cells, clock and scan
connections, incremental routing, hold repair of misses only, fill and
extraction. The whole stage takes about a minute.

Cones
-----

The patched RTL adds four registers (``u_axi_mgr.read_beat_error``,
``response_error``, ``reset_drain`` and ``u_csr.status_bus_error``) and
changes the next state of two (``u_csr.ack_data[7]``, the STATUS read, and
``u_csr.irq_status[1]``). Synthesis of the patched RTL gives gates that
differ from release 1.0's in every unit, so the script compares the two
netlists by simulating both on 8,192 random states and by the new
registers that a cone reads (tools/README.rst, Functional ECO). It found
exactly those six register inputs, and copied 65 gates; 43 routed nets
were used as they stood.

eco-0: values alone are not enough
----------------------------------

In the first version a routed net was reused wherever its values matched.
On the real patch that ran, and sign-off's frozen, structure, slack and
electrical checks passed on the result, but equivalence did not::

    FAIL  equiv        5 of 6 items passed, 302 s
            fail registers: 3 of 18835 registers' next states differ from the
            synthesised netlist: u_axi_mgr.reset_drain, u_csr.irq_status[1],
            u_csr.status_bus_error

The new netlist's ``!rst_n`` (an inverter of the reset) had been matched to
``u_csr._07859_``, an AO21 of the register file that agreed with it on all
8,192 states but reads other registers. All three registers read that net.
The script now reuses a net only when its values and its leaves (the
registers, macro outputs and ports that its cone reads) both match; the
same net then maps to an inverter of the buffered reset, two more gates are
copied, and equivalence passes (eco-1).

The same run first repaired hold with the release's margin and padding:
three endpoints missed the 8 ps margin after the ECO route (worst +3.6 ps),
and the repair added 126 cells, padding
endpoints all over the block that met the margin narrowly. With repair of
misses only it adds three buffers.

eco-1: make eco at 6222442
--------------------------

=================================== ==============================================
step                                result
=================================== ==============================================
cells copied, registers, buffers    65 gates, 4 scan flops, 2 input buffers
                                    (``m_axi_rresp[1]``, ``m_axi_bresp[1]``)
cells removed                       18 gates of the old STATUS read cone
placement                           71 cells on free sites, every start cell
                                    locked; two cells over 12 rows from their
                                    spot (5.4 um at most)
clock                               each new flop on the leaf net of the nearest
                                    start flop under ``clk``
scan                                all four into the chain from ``scan_in[7]``,
                                    now 1,573 flops (eleven of 1,569)
nets routed again                   186, then 6 after hold repair; router
                                    violations 0
hold after routing (flow, FF)       +1.46 ps at three endpoints, below the 8 ps
                                    margin; three buffers added
=================================== ==============================================

The flow's own timing of the final database equals release 1.0's: setup
+50.48 ps at SS and hold +10.97 ps at FF, both the same as route-8's final
report.

Sign-off of the ECO configuration
---------------------------------

signoff-eco-1 ran ``signoff run signoff/jdec_eco.toml`` on eco-1 side by
side with signoff-eco-2 and was killed by the kernel for lack of memory
after 29 minutes, with each sign-off process holding about 19 GB; every
check that had finished by then passed (lock, size, structure, bench,
equiv, design, placement, coverage, frozen, grid, crossings, lvs,
electrical, parasitics, slack, corners, power, macros, gatesim, ir).
``make signoff`` now runs its two configurations one after the other.

signoff-eco-2, ``signoff run signoff/jdec_eco.toml --record`` on eco-1
(commit 6222442), gave SIGNOFF PASS and wrote the configuration's figures
to runs/signoff.csv::

    PASS  bench        16 of 16 items passed, 71 s
    PASS  equiv        6 of 6 items passed, 314 s
    PASS  frozen       6 of 6 items passed, 423 s
    PASS  slack        36 of 36 items passed, 728 s
    PASS  mutants      2 of 2 items passed, 2383 s
    PASS  rtl          7 of 7 items passed, 2950 s
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF PASS jdec_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=============================== ================= ================= =================
figure                          release 1.0       ECO target        signoff-eco-2
                                (release-1)
=============================== ================= ================= =================
start cells moved               n/a               0                 0
cells added                     n/a               at most 138       74
cells removed                   n/a               listed            18
cells resized                   n/a               n/a               0
nets rerouted                   n/a               n/a               284
setup, function, SS             +55.9 ps          at least +45.9    +55.9 ps
hold, worst (shift, FF)         +10.9 ps          at least +5.9     +7.8 ps
hold, function, FF              +10.9 ps          n/a               +8.3 ps
IR drop, VDD / VSS              1.34% / 1.35%     at most 3%        1.34% / 1.35%
power at TT, workload           58.1 mW           reported          58.1 mW
cells after synthesis           92,165            n/a               92,785
mutants, control mutants        29/30, 20/20      26/30, 14/20      29/30, 19/20
=============================== ================= ================= =================

Hold lost 3.1 ps: the flow repairs hold to an 8 ps margin on its own
extraction, which reads about 2 to 3 ps more than sign-off's at FF, and the
new scan hops and input paths were repaired to that margin only where they
missed it. Setup, IR and power did not move.

The two mutant survivors are the two that no input can reveal
(specification, Scan types and Unit boundaries): mutant 17 in the working
register's nonzero flag, and control mutant 97, whose proof was cut off by
the time limit in this run, while a trial of CI ran on the same machine. Sign-off's draw put no mutant into the new logic, so the
project's own hand mutants cover it: ``make eco-mutants`` applies 13 edits
of the bus-error logic (each response bit stuck or swapped, the reset-drain
flag never set, never held or never cleared, the handshake qualifiers
dropped, the status bit never set or cleared, the interrupt term dropped,
the read of bit 7 stuck) and the ECO's bench caught all 13, six of them in
the errors run, three in core_reset and four in the workload run.
