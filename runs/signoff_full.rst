Whole sign-off of the frozen RTL
================================

The whole sign-off ran once on route-6 (RTL of commit 8a47547, IDCT_COLUMNS
= 4, the layout of commit d81b90a's flow), the first run with every check
in both modes::

    signoff run signoff/jdec.toml --out build/signoff/jdec -j 4

It was started from the routed database in the build folder, not from a
clean checkout; ``make signoff`` now does both steps, but has not yet run
from a clean checkout. The RTL is frozen at this run: the outline and the
die size in the specification are those of this layout (die 423.36 x 105.84
um, 44,809 um2).

Checks that passed, in order of completion (seconds since the start)::

    PASS  lock, size, design, placement (189), crossings (239), equiv (393)
    PASS  bench (422), grid (589), lvs (653), electrical (1213)
    PASS  parasitics, slack 36 of 36, corners (1219), coverage (1310)
    PASS  power (1994), macros (2984), exceptions, constrained, clocks, sdc (3213)
    PASS  routing (3551), rtl (3602), gatesim 24 of 24 (3987)

Slack, both modes, from the check's reports:

====== ============ ============ ============
mode   SS setup     hold (SS)    hold (FF)
====== ============ ============ ============
func   met          +33.4 ps     +11.8 ps
shift  met          +33.4 ps     +11.8 ps
====== ============ ============ ============

Every path through an SRAM rests on its typical-only view with a 10%
derate, so those slacks are estimates. LVS traced the GDS's metal and vias
to the cells' pins; the kit has no LVS deck and the SRAMs are black boxes.

Misses:

* structure: 18 constant AXI4 outputs (IDs, sizes, burst types) and 12
  unread inputs (response IDs and codes) were not listed. They are by
  design, as the interface states; the configuration now lists them with
  that reason.
* ir: the first feed points were written for the earlier, wider outline,
  and one VDD point fell outside the die (an error, not a figure). VSS read
  3.26% against 3% at the north edge over cache group 2::

      fail drop/VSS: 3.2649 % (at most 3), 22.9 mV at clock_macro_buffer_5 (254.448, 103.68)

  The feed points now follow the frozen outline. A second run of power and
  ir alone, with them, reads both rails just over the limit, each worst at
  the north edge above a cache group, about 23 um above the nearest bump
  row::

      fail drop/VDD: 3.1463 % (at most 3), 22 mV at clock_macro_buffer_2 (200.556, 103.41)
      fail drop/VSS: 3.2649 % (at most 3), 22.9 mV at clock_macro_buffer_5 (254.448, 103.68)

  The flow's own static analysis at SS with default activity reads 8.3% on
  VDD and 8.7% on VSS for the same layout. The power grid trials record
  what followed.

Not finished in that run: drc, mutants, goals, record, faults and levels.
A later run of structure, drc, goals, faults, levels and record alone on the
same layout (``--only``, commit 8a47547's layout with the configuration of
commit b8e234e) gave::

    PASS  structure    7 of 7 items passed, 64 s
    PASS  drc          3 of 3 items passed, 1572 s
            note: the deck ran on 95 of the die's 473 windows; --seed draws others
            note: 56222 markers lie in 15 rules that stock blocks break too, and are not judged
    N/A   levels       no macro is a hardened block with a gds and no netlist
    ERROR goals        0 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    OPEN  record       0 of 1 items passed, 0 s

goals and record judge figures of the bench and the other checks, which
that partial run did not measure; they are errors of the partial run, not
results. Mutants ran in ``make function`` only (26 of 30, 17 of 20).
