Surviving mutants 12 and 31 and control mutant 98
=================================================

The sign-off run of ``signoff/jdec.toml`` in signoff-11 (a clean clone of
747426a) drew its mutants from the same RTL as signoff-10. Its ``mutants/mutants.csv``
gives 46 caught, mutant 5 equivalent, mutants 7, 22 and 28 set aside, and
four survivors: 12, 17, 31 and control mutant 98. The 1 GHz run and the
release-5 run of the same clone give the same verdicts for all four.

======= ======= ========= ==========================================================
mutant  draw    verdict   change, as mutants.csv gives it
======= ======= ========= ==========================================================
12      all     survived  ``rtl/jdec_csr_huff.sv:34``: bit 4 of the value after
                          ``if (index == 7'(16 * t + l)) begin`` stuck at 0, in the
                          logic of ``u_csr.u_huff.count`` ($mux, pin Y, bit 4 of 9)
31      all     survived  ``rtl/jdec_entropy.sv:1053``: bit 1 of a constant inverted
                          in ``state_q == D_SYMBOL``, in the logic of
                          ``u_entropy.dc_pending`` ($eq, pin B, bit 1 of 2)
98      control survived  ``rtl/jdec_ccache.sv:272``: ``op_kind != OP_NONE`` stuck
                          at 1, in the logic of ``u_ccache.finished_seen``
======= ======= ========= ==========================================================

Mutant 12: a Huffman count bit
------------------------------

The mutated netlist (``mutated.v``) puts the stuck bit on the output of the
entry's select mux, inside the write branch, at entry 21 of the 128: table 1
(DC table 1), code length 6, register HUFF_CODE at 0x095. So every
HUFF_CODE write, to any index, clears bit 4 of that count. In RTL terms this
is a line after the write loop::

    count[1][5][4] <= 1'b0;

An input that shows it is a write of a count with bit 4 set to 0x095 and a
read back, for example a write of 0x0010_0000 that reads back as
0x0000_0000. A bitstream would need DC table 1 with 16 or more codes of
length 6. A DC table of 8-bit data has at most 12 values, so no conforming
stream gets there, and the register read-back is the only way to the ports.

The locked cases hold no such input. We read every HUFF_CODE write in the
eleven programs, and the top-level bench writes these registers only from
the programs:

============================================= ===============================
cases                                         count written to 0x095
============================================= ===============================
eob_runs, format_444, workload                1
errors, padding, resident, restarts, symbols, 0
wide
format_422, grey                              not written
============================================= ===============================

The largest DC table count in any case is 7 (symbols). Count bit 4 is set
only in four AC table entries of symbols (table 5 length 16, table 6
lengths 10 and 11, table 7 length 16). The mutant therefore survives the
top-level bench because no case writes the bit that it clears.

The register port's unit bench writes random values to all 128 entries and
reads them back after the last write, which would catch the mutant if the
random count for index 21 had bit 4 set. With the simulator's default seed
it draws 0x10D, so the bench passed on the mutant. We added two fixed passes
ahead of the random one in ``tb/unit/regport_tb.sv`` (``huffman_fill``):
every entry written with all ones, then with all zeros, each read back and
compared with ``huff_codes`` after the writes to all entries. The bench then
fails on the mutant and passes on the RTL:

============================ =============== ===============================
bench                        RTL             mutant 12
============================ =============== ===============================
before the new passes        BENCH PASS      BENCH PASS (not caught)
with the new passes          BENCH PASS      BENCH FAIL, 2 errors
============================ =============== ===============================

The first lines of the mutant's failing log::

    BENCH ERROR at 19809000: HUFF_CODE filled with 1ffffff: 0x095 read 01efffff, expected 01ffffff
    BENCH ERROR at 19809000: huff_codes entry 21 filled with 1ffffff
    2 errors
    BENCH FAIL

The slow-clock run (``+core_period_ns=5.0``) fails the same way on the
mutant and passes on the RTL. The zeros pass also catches the same bit
stuck at 1, which the random pass misses with this seed. The run grows from
92 to 128 us of simulated time (0.15 to 0.20 s), and the build still takes
about 26 s.

Mutant 31: the DC queue's pending count
---------------------------------------

The change turns ``state_q == D_SYMBOL`` in ``dc_pending`` into
``state_q == D_IDLE`` (3'd2 to 3'd0). ``dc_pending`` feeds only
``dc_room``, and ``dc_room`` is read in one place, the ``D_RUN`` arm of the
decoder's ``case (state_q)`` (line 564). There ``state_q`` is ``D_RUN``, so
both the original term and the mutated one are 0 whenever the sum is used.
No input can show this mutant, because the term it changes is redundant in
the RTL. In ``D_RUN`` a symbol that was just decoded is already counted by
``x_kind_q``.

It survives the top-level bench for that reason. Sign-off's analysis ran out
of time on it (both of its logs are empty, see control mutant 98), so it
stays a survivor instead of being replaced as equivalent. The entropy unit
bench, which throttles ``st_ready`` at random and so fills the DC queue,
passes on the mutated copy as on the RTL, with the same rates::

    RATE symbol_cycles 2.000
    RATE correction_bit_cycles 1.000
    BENCH PASS (seeds 7 11 12)

We added no test, since none can catch it, and the RTL stays as it is.

Control mutant 98: the cache's start condition
----------------------------------------------

The change turns ``if (op_start && (op_kind != OP_NONE))`` in the cache's
``IDLE`` arm into ``if (op_start)``. The two differ only when ``op_start``
pulses with ``op_kind`` = ``OP_NONE``. The cache takes both straight from
the register file (``rtl/jdec.sv``, instance ``u_ccache``), and the
start-kind proof shows that the register file never does this after its
first clock edge, from any state and under any inputs:

.. code-block:: text

    $ make prove-start-kind PROOF_DIR=<own folder>
    SBY 12:23:41 [.../start_kind] DONE (PASS, rc=0)

From a start of zeros ``op_start`` is 0 at the first edge as well. So no
input can show the mutant, and the top-level bench passes on it (its last
run, ``+test=errors``, ends with BENCH PASS).

Sign-off first runs a set-aside analysis on a survivor (``spread98``, PDR,
33 s of CPU), then an equivalence proof (``proof98``, 20 s of CPU). In this
run both logs are empty: ``spread98.log`` was created at 13:15:35 and
``proof98.log`` at 13:16:08, 33 s apart. Neither tool printed a result before
the CPU limit stopped it. A decided analysis prints its outcome, as for
mutant 22 (``Property proved``). So the mutant was left undecided and stays
a survivor. signoff-9 set it aside on the same RTL (recorded in the release
run record), so its analysis then finished within the limit. The 1 GHz and
release-5 runs of this clone gave the same empty logs. The machine was busy
with other jobs during this run (a load average of 9 on 15 cores at 12:31,
and 27 to 34 GB of 47 GB in use around 13:15 by the host's memory log). The
limits are CPU time, and a loaded machine does less work in each CPU
second, so a proof close to the limit can finish in one run and not in the
next. signoff-9's proof logs are no longer there, so we could not compare
its times. Neither proof can be repeated from this run, because sign-off
removes the per-mutant models (``spread98.blif``, ``proof98.blif``) after
use. Control mutants are at 19 of 20 with 98 surviving, above the 70% bar.

Release 3.3's draw holds the same change as control mutant 100
(``rtl/jdec_ccache.sv:275``). signoff-20 proved it equivalent at both
grades (``spread100``: "Property proved" after 25.7 s and 26.9 s of its
35 s of CPU), as did signoff-21 at 1 GHz (24.5 s); signoff-21 at 900 MHz left both of its logs empty
again, so there it stood as a survivor and control mutants read 19 of 20
(runs/release_3_3.rst, signoff-21).

Files and commands
------------------

``tb/unit/regport_tb.sv`` has the ``huffman_fill`` passes, and
``checks/mutants.mk`` holds the unit bench to mutant 12. CI runs both of its
targets. The RTL and the locked bench are unchanged.

* ``make unit-mutants`` builds the register port's bench on the RTL (it
  must pass) and on a copy with mutant 12 (it must fail). It ends with
  ``mutant huff_count_bit4: caught``, in 57 s.
* ``make unit-mutants-fault`` feeds it a comment-only edit, which builds
  and runs and must end as ``not caught``. It does so, in 30 s.
* The entropy bench on mutant 31: ``tb/unit/entropy_run.sh`` with the
  mutated ``jdec_entropy.sv`` in place of ``rtl/jdec_entropy.sv`` (the line
  at 1053 edited to ``state_q == D_IDLE``), about 1 min 44 s. This was run
  by hand and is not a make target.

Not run: the top-level bench against mutant 12 with the new unit test,
since the top-level bench and its cases are locked and the unit bench does
not count toward sign-off's score. Sign-off's proofs of mutants 31 and 98
were not repeated, and mutant 31's redundancy rests on a reading of the
RTL, with no proof of its own.

Release 3.1: survivors 0, 13 and 32
-----------------------------------

Release 3.1's RTL gives a new draw. In signoff-13 (both grades, the same
draw) ``mutants/mutants.csv`` holds 47 caught, 2 equivalent, 3 set aside
(8, 22 and 28, by sign-off's rule) and three survivors; all 20 control
mutants are caught:

======= ======= ========= ==========================================================
mutant  draw    verdict   change, as mutants.csv gives it
======= ======= ========= ==========================================================
0       all     survived  ``rtl/jdec_entropy.sv:1384``: bit 7 of the value after
                          ``end else if (x_tag_q == 1'(i)) begin`` stuck at 1, in
                          the logic of ``u_entropy.modified_q``
13      all     survived  ``rtl/jdec_csr_huff.sv:34``: release 3.0's mutant 12
32      all     survived  ``rtl/jdec_entropy.sv:1224``: release 3.0's mutant 31
======= ======= ========= ==========================================================

Mutant 0 marks beat 7 of every block as changed, so the decoder copies it
into its write-back queue and stores it into the cache slot that it came
from, unchanged. The DRAM writes follow the scan type's written beats, so no
port shows it. The entropy unit bench now compares the stored beats of every
block with the beats that the reference model changes, and fails on a copy
with the mutant ("beats 10000000 stored, expected 00000000"); ``make
unit-mutants`` holds it there, beside mutant 13's register port test.
Mutants 13 and 32 are those analysed above. Release 3.0's mutant 17 (a
nonzero flag left clear) was not drawn this time.
