Aljanah-JDEC memory map
=======================

The block uses fifteen macros from the ASAP7 platform's fakeram set. A memory
release withdrew ``fakeram_256x128``, which the architecture had used for the
coefficient cache. The flow's macro list is written by a build script that
leaves that macro out, and the flow stops if an instance of it appears in a
netlist or a placed design.

Withdrawn macro and its replacement
-----------------------------------

Each of the four cache bank groups was one ``fakeram_256x128``. Each is now a
pair of ``fakeram_256x64`` macros side by side at the same address: the low
macro holds bits 63:0 of the 128-bit word (coefficients 0 to 3 of the beat)
and the high macro bits 127:64 (coefficients 4 to 7). Capacity, word count,
address map and beat map are unchanged.

======= ============================ ============== ========================================== ==============
group   before                       bits before    after                                      bits after
======= ============================ ============== ========================================== ==============
0       fakeram_256x128              32,768         fakeram_256x64 x 2 (low, high)             2 x 16,384
1       fakeram_256x128              32,768         fakeram_256x64 x 2 (low, high)             2 x 16,384
2       fakeram_256x128              32,768         fakeram_256x64 x 2 (low, high)             2 x 16,384
3       fakeram_256x128              32,768         fakeram_256x64 x 2 (low, high)             2 x 16,384
total   4 macros                     131,072        8 macros                                   131,072
======= ============================ ============== ========================================== ==============

The two macros of a group share address, enable and write enable, so the
pair behaves as one 256 x 128 memory. Their 64-bit halves never need separate
writes, because every cache write is a whole beat.

Beat map
~~~~~~~~

A cache slot holds one block of eight 128-bit beats. Beat k (0 to 7) of slot
b (0 to 127) lives in group ``(k + b) mod 4`` at word ``2b + k / 4``
(integer division). Each group therefore holds two beats of every slot, at
words 2b and 2b + 1, and 256 words cover the 128 slots. Consecutive slots
put their DC beat (beat 0) in different groups, which lets a DC refinement
scan fetch, read, write and drain four different blocks in one cycle.

For example, slot 5 has beats 0 to 7 in groups 1, 2, 3, 0, 1, 2, 3, 0 at
words 10, 10, 10, 10, 11, 11, 11, 11.

All macros
----------

=============================== ================= ===== =============================== =======================
memory                          macro             count organization                    bits
=============================== ================= ===== =============================== =======================
coefficient cache               fakeram_256x64    8     4 groups of 2, 256 x 128 a      131,072
                                                        group, one address a group
chroma line buffers             fakeram_256x64    2     one per chroma component, 8     32,768
                                                        samples a word, 2,048 samples
MCU ping-pong buffers           fakeram7_128x64   2     8 samples a word, two MCUs a    16,384
                                                        buffer (a 4:2:0 MCU is 48
                                                        words)
quantization tables             fakeram_32x46     2     word {table, column}, four      2,944 (2,048 used)
                                                        8-bit entries, rows 0-3 and 4-7
AC Huffman values               fakeram7_256x32   1     byte lane t holds AC table t,   8,192
                                                        index 0 to 255
=============================== ================= ===== =============================== =======================

The fifteen macros hold 191,360 bits, of which 190,464 are used.

Instances
~~~~~~~~~

The flow finds macros by their master and by the wrapper that holds them.
Instance paths are given in the integration notes once the netlist is frozen.
