Release 1.2 patches
===================

Release 1.2 changes the output word from round half up to round half to
even. The slab word is now

::

   O = clamp(round_half_even(A / 2^SHIFT), -32768, 32767)

so a quotient that lies exactly halfway between two integers goes to the even
one. At ``OUT_SHIFT`` 3 an accumulator value of 20 (2.5) gives 2, 28 (3.5)
gives 4 and -12 (-1.5) gives -2. ``OUT_SHIFT`` 0 still sends the clamped
value itself.

The released ``rtl/``, ``tb/``, ``tests/cases/`` and ``design.json`` stay
as they are, so every change of the release is a patch in this folder.

=============================== ==================================================
File                            Contents
=============================== ==================================================
``rounding_rtl.patch``          the RTL change (see RTL below)
``rounding_bench.patch``        ``tb/vbf_tb_pkg.sv`` and ``tb/vbf_tb.sv``, with the
                                bench's output rule and the ``rounding`` run
``rounding_cases.patch``        ``tests/cases/workload_expect.hex`` as the model
                                writes it with half-even rounding
``make_cases_patch.sh``         the script that writes ``rounding_cases.patch``
=============================== ==================================================

Applying
--------

``make eco2-source`` copies the released RTL, ``tb/*.sv``, ``tb/*.f`` and
``tests/cases/*.hex`` to ``build/vbf_top_eco2/src`` and applies the patches
there in the order of the table, each with ``patch -p1 -N -F 0``. A patch
that does not apply exactly stops make. The paths in the patches start with
``a/`` and ``b/`` (for example ``a/tb/vbf_tb.sv``). The README files are not
copied, so no patch may touch them. ``designs/vbf_top_eco2.json`` describes
the patched copy, and the bench runs on it with::

   signoff run signoff/vbf_top_eco2.toml --only design,bench

RTL
---

``rounding_rtl.patch`` changes ``rtl/top/vbf_output_format.sv`` alone. The
round bit that the 17-bit increment adds after the shift was bit S-1 of A.
It becomes bit S-1 AND (bit S OR any of bits S-2 to 0), where bit S is bit 0
of the shifter's output in the same cycle and the bits below S-1 come from a
14-bit prefix OR of A, of which the shift selects one. The register, its
load enable and the stage schedule stay as they are. Of the two forms that
were synthesized, the prefix OR with a select let the layout reuse the
routed selects of bits S-1 and S, and cost the least area (run record
"Functional ECO: convergent rounding").

Bench
-----

The bench model takes the half-even rule from ``output_value`` in
``vbf_tb_pkg.sv``. Without ``+cases`` the patched bench reads its case files
from the tree that holds its own sources, so the copy in
``build/vbf_top_eco2/src`` reads the patched cases and not the released
ones. The ``workload`` run is otherwise unchanged. It still runs at
``OUT_SHIFT`` 3, where 492 of the workload's voxels are ties with an even
quotient, so it sees the new rule through both the bench model and the case
file.

The new run ``+test=rounding`` sends one compound at each ``OUT_SHIFT`` from
1 to 15, 45 transmits in all. It makes the accumulator values through the
ports alone. Every element and every voxel's u lie at 0, z lies at -32 units
(four samples) and the source 32 units deep, with the receive elements along
y. So R = 32 and Dt = x, and column ix of the slab (x = 16 ix) gathers
samples 16 + 2 ix and 17 + 2 ix with weight 1 on all 64 channels. The bench
chooses these two samples of each channel and transmit so that the column
sums to a chosen A, and the samples that no voxel gathers carry noise. Each
slab therefore holds 32 cases, each in the 256 voxels of one column, and all
8,192 words are compared with the expected ones.

=================== ==================================================================
Cases               Accumulator values at each shift
=================== ==================================================================
ties                A = q 2^SHIFT + 2^(SHIFT-1) with q = 2, 3, -2 and -3 and with the
                    two largest q of each sign that the compound reaches (32766 and
                    32765, -32768 and -32767 where it reaches the clamp), each with
                    A - 1 and A + 1 beside it, and the ties of 0.5 and -0.5
clamp edges         up to shift 8, 32767.5 x 2^SHIFT - 1 and 32767.5 x 2^SHIFT, and
                    -32768.5 x 2^SHIFT and the value one below it
full scale          64 x 2047 x 8 and -64 x 2048 x 8 times the compound's transmits
zero                the columns left over at shifts 9 to 15
=================== ==================================================================

=============== ============ ===================================================
OUT_SHIFT       Transmits    Reason
=============== ============ ===================================================
1 to 4          1            reaches the clamp
5, 6, 7, 8      2, 3, 5, 9   the fewest that reach the clamp
9               16           the full scale of a compound
10 to 15        1            full scale of one transmit only
=============== ============ ===================================================

A pass takes about 37,000 cycles whatever the geometry, so the run cannot
make its passes shorter. Sixteen transmits at every shift from 9 to 15 would
add about 33 s and take the bench well past its 40 s, so the full scale of
sixteen transmits is checked at shift 9 alone.

The run derives each expected word from q and the offset from the tie, and
reports an error where that word differs from the bench model's rule. It
also checks that the samples of every column add up to its A, and that at
each shift some case would come out differently under round half up. On the
RTL of release 1.1 it fails in the 5 columns of every shift whose ties have
an even quotient (2.5, -1.5, 0.5 and the two large ones), and the workload
run fails on its even ties.

In sign-off's bench on an idle machine the rounding run took 16.8 s and all
ten runs 33.7 s.

Cases
-----

The case patch holds the workload's expected slab with half-even rounding.
The setup file is unchanged. Regenerate the patch from the repository root
with::

   sh eco/make_cases_patch.sh

It runs ``model/make_cases.py --rounding half_even`` into
``build/vbf_top_eco2/cases`` (or the folder given as its argument), compares
each file with ``tests/cases`` and writes ``eco/rounding_cases.patch``. The
first line of the patch names the script, and ``patch`` skips it. The result
depends only on the model and the released case files, so the committed patch
must equal what the script writes. The model takes the rule as an option as
well::

   python3 model/vbf_model.py --rounding half_even expect tests/cases/workload_setup.hex build/model/workload_expect.hex

Revision B patches
==================

Revision B mends how each domain's reset reaches the other domain's ports.
In the released link both raw resets cleared both FIFOs on both sides at
once, so ``host_in_ready``, ``host_out_valid`` and ``host_out_data`` changed
when ``core_rst_n`` fell, and ``seq_ready`` and ``seq_done`` when
``host_rst_n`` fell, between the edges of their own clock. A host that
captured ``host_in_ready`` through its budgeted path could count a word that
the block had not taken, and the framer and the host then disagreed on where
the next packet began. The specification (Resets) gives the new rule.

=============================== ==================================================
File                            Contents
=============================== ==================================================
``reset_rtl.patch``             ``rtl/top/vbf_host_link.sv`` (see RTL below)
``reset_bench.patch``           ``tb/vbf_tb.sv``: the new reset rule, the port-edge
                                monitor and the ``cutreset`` run
=============================== ==================================================

``make b-source`` copies the functional ECO's patched sources to
``build/revb/src`` and applies these two patches there, in the order of the
table, each with ``patch -p1 -N -F 0``. ``designs/vbf_slice_b.json`` and
``designs/vbf_top_b.json`` name that copy, and the revision's top is
synthesized from it with its own constraints (``constraints/vbf_top_b.sdc``
appended to the top's).

RTL
---

Each domain's own reset still acts at once. The other domain's reset now
reaches that domain's ports through a two-flop synchronizer of its clock,
for its assertion as well as its release:

======================== ============================ =============================================
Reset                    Clears                       Asserted
======================== ============================ =============================================
``host_link_rst_n``      input FIFO write side,       at once on ``host_rst_n``, at the second
                         output FIFO read side        ``host_clk`` edge on ``core_rst_n``
``core_side_rst_n``      input FIFO read side,        at once on either reset
                         decoder, register file's
                         link state, response queue,
                         output arbiter
``core_link_rst_n``      sequencer, transmit          at once on ``core_rst_n``, at the second
                         pipeline, accumulator        ``core_clk`` edge on ``host_rst_n``
``out_write_rst_n``      output FIFO write side       at once on ``host_rst_n``, two ``core_clk``
                                                      edges after ``host_link_rst_n`` on
                                                      ``core_rst_n``
======================== ============================ =============================================

Each FIFO's read side is cleared no later than its write side, so no read
side follows a pointer that returns to zero. A read side leaves reset after
its write side has been cleared as long as the reset lasts the
specification's minimum (three ``host_clk`` periods plus four ``core_clk``
periods): the slowest case, the output FIFO on a core reset, needs two
``host_clk`` and three ``core_clk`` periods. The framer stays on
``host_rst_n`` alone and counts every word that moves, so words taken
before the host side is cleared count in the packet that the reset cut.
The new crossing, ``host_link_stage2`` into ``out_write_stage1``, has the
FIFO pointers' bound in ``constraints/vbf_top_b.sdc``.

Bench
-----

The bench checks each port's fall at the edge the specification gives, and
treats a word that moves before it as moved. A monitor in every run
reports a host port that changes away from a ``host_clk`` rising edge, or
``seq_ready`` or ``seq_done`` away from a ``core_clk`` one, unless its own
domain's reset is low. Every reset is at least the new minimum.

The ``cutreset`` run samples ``host_in_ready``, ``host_out_valid`` and
``host_out_data`` through a 4 ns capture path, as a host would within its
10 ns output budget, and ``seq_ready`` and ``seq_done`` through 3 ns. Its
first case is a write of X0 (``0x800C``) whose header moves at a
``host_clk`` edge H1 with ``core_rst_n`` alone falling 2 ns before H1; the
host then sends the data word, a read of STATUS and a read of X0. The cut
write must write nothing, the reads must be answered in order with X0 at
its reset value, and no compound may be armed. Sixty variants change the
data word (``0x8000``, ``0x4064``, ``0x8001``), the reset's place from 3 ns
after H1 to 7 ns before it, and whether the data word moves before the
host side is cleared, and each is followed by a write of Z0 that must read
back. Further cases put ``host_rst_n`` alone 1 to 7 ns before the core edge
at which a ``seq_start`` is offered or a ``seq_done`` pulse ends.

On release 1.2's RTL the run fails at once (``make
check-b-bench-release12``): ``host_in_ready`` changes 18 ns after a
``host_clk`` edge, the host counts a word that the block did not take, and
the data word is decoded as a write to CONTROL, which arms a compound.
