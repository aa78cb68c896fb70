Host link resets and idle power at the slow corner
==================================================

Two things changed in revision B after release 1.3: each domain's reset now
reaches the other domain's ports at an edge of their own clock, and the idle
power check is taken at the slow corner, where the requirements state it.
Only the top's RTL changed. ``vbf_top_b`` was built again from synthesis,
``vbf_slice_b`` kept its layout and was signed off again on the new
testbench.

Cause
-----

In the released host link both raw resets fed one reset synchronizer in each
domain, and its output cleared both FIFOs on both sides at once. The input
FIFO's write side drives ``host_in_ready``, so on a core reset the pin fell
at the moment ``core_rst_n`` fell, between ``host_clk`` edges. The framer is
on ``host_rst_n`` alone and counts the words that the block takes. A host
whose capture register sees ``host_in_ready`` through a few ns of its 10 ns
output budget still saw 1 at the next edge when the reset fell within that
path delay, and counted a word that the block had dropped. The framer then
marked the host's next word as a packet's first word, and the decoder took a
data word as a header. In the first case below ``0x8000`` became a write to
CONTROL, which armed a compound, and the STATUS read was lost. The same
clear took ``host_out_valid`` and ``host_out_data`` down between edges, and
on a host reset alone ``seq_ready`` and ``seq_done`` fell between
``core_clk`` edges. A zero-delay bench in which the host samples the pin at
the edge cannot see any of this.

Fix
---

Each domain's reset still acts at once in its own domain. The other domain's
reset reaches that domain's ports through a two-flop synchronizer of its
clock, for assertion as well as release (``eco/reset_rtl.patch``, with the
reset table in ``eco/README.rst``). Each FIFO's read side is cleared no
later than its write side. The output FIFO's write side is cleared two
``core_clk`` edges after its read side on a core reset, so the host is handed
whole words until the second ``host_clk`` edge, and the input FIFO's read
side is cleared at once and leaves reset after its write side has been
cleared. That needs the reset to last two ``host_clk`` plus three
``core_clk`` periods at least, so the specification's minimum rose from
40 ns to three ``host_clk`` plus four ``core_clk`` periods (100 ns at 50 and
100 MHz). The one new crossing, the host side's reset flop into the output
FIFO's write-side synchronizer, has the FIFO pointers' bound
(``constraints/vbf_top_b.sdc``). Its first version named the flop's D pin as
the RTL does and matched nothing, which the placement log reported
(``STA-0363``); the pattern now matches the name that synthesis writes.

Tests
-----

The testbench (``eco/reset_bench.patch``) checks each port's fall at the
second edge of its own clock, treats a word that moves before it as moved,
uses the new minimum for every reset, and watches every port in every run: a
host port that changes more than 0.2 ns after a ``host_clk`` rising edge, or
``seq_ready`` or ``seq_done`` likewise after a ``core_clk`` one, is an error
unless its own domain's reset is low. The 0.2 ns allows the netlist runs'
0.1 ns on every flop's Q. The ``cutreset`` run is described in
``eco/README.rst``.

=========== ========== ========== ========== ========== ========== ==========
Run         cutreset   resets     packets    compound   stall      rounding
=========== ========== ========== ========== ========== ========== ==========
new RTL     PASS 0.6 s PASS 0.8 s PASS 1.1 s PASS 4.9 s PASS 0.8 s PASS 10.7 s
=========== ========== ========== ========== ========== ========== ==========

The other five runs pass as well, ``cutreset`` and ``resets`` also with seeds
2 to 7 and at ``core_clk`` periods of 8 and 12.5 ns. In ``resets`` 17 input
and 16 output words moved between a core reset and the second ``host_clk``
edge, and 84 input words in ``cutreset``. On release 1.2's RTL (``make
check-b-bench-release12``) ``cutreset`` ends at the error limit::

   ERROR at 211.137 ns (core cycle 21): host_in_ready changed 18.000 ns after a host_clk edge, outside a host reset
   ERROR at 213.137 ns (core cycle 21): host counted a host_in word that the block did not take
   ERROR at 527.000 ns (core cycle 53): seq_ready high with no compound armed
   ERROR at 553.137 ns (core cycle 55): response for 0x0c where the read of 0x01 (STATUS) was next

and ``resets`` fails on the same kind of word and then on the host's image.

The four-state reset check (``tests/reset_check_tb.sv``) held every control
output low from the moment either reset was asserted. It now holds a
domain's outputs low at once for its own reset and from the second edge of
its own clock for the other domain's, with resets of 100 ns. It passes on
the frozen RTL and on revision B's netlists (0 unknown samples), and on a
copy of revision B's RTL with a third flop on the host side's reset it
fails (``control outputs 1000 during reset`` from the third ``host_clk``
edge). ``make check-reset-bad`` still fails.

Layout
------

The top was built again from synthesis (20,667 cells by sign-off's count,
against 20,640 at release 1.3). With 25 spare clusters its placement came to 57.3%, over the
window's 57%. The recovery margin at placement moved it without order:

=================================== ===================== ===========================================
Top placement                       Utilization           Outcome
=================================== ===================== ===========================================
25 clusters, margin 0.45            57.3%                 routed; over the window
25 clusters, margin 0.30            56.8%                 global route failed: slice 3 clocked 0.1 ns
                                                          late at fast, 199 ``fe_`` hold buffers
                                                          under it filled the band
25 clusters, margin 0.40 and 0.35   57.6% and 57.6%       over the window
24 to 21 clusters, margin 0.45      57.2% to 57.1%        over the window
20 clusters, margin 0.45            56.95%                kept
=================================== ===================== ===========================================

The runs at 0.30 and 0.40 were made before the crossing's bound matched its
flop, the others after; 25 clusters at 0.45 gave 57.3% both ways. Repair at placement adds 33,000 um2, most of it the fanout-8
trees of ``scan_en`` (694 buffers) and the synchronized core reset (311),
so the top sits at the window's edge whatever the spares, and the
specification lets the window hold over the reach. Twenty clusters gave 18
sites.

Timing of the rebuilt top
-------------------------

The first whole run of the 20-cluster top failed slow setup by 0.358 ns on
five endpoints, all from ``u_sequencer.transmit`` into
``u_accumulator.old_value`` through a chain of repair inverters on long
wires, where the flow's own report gave the same path +0.920 ns. Two causes
made the gap. The platform's RC settings give Via1 to Via4 2 ohm a cut,
and sign-off extracts with the tech LEF's 20 ohm; and sign-off's slow
corner takes wire capacitance 12% higher, which the flow's extraction has
no setting for. With the LEF's cut resistances in the routed repair and the
final report (``flow/common/lef_vias.tcl``) the path read +0.235 ns in the
flow and -0.009 ns at sign-off, and with the routed repair aiming for 0.5
ns of setup (0.3 before) sign-off gave +0.348 ns. Both settings are the
revision's alone. The frozen top's route and final stages ran again with
the same final DEF.

======================================= ============ ============
Top, slow setup                         Flow         Sign-off
======================================= ============ ============
platform vias, margin 0.3               +0.498 ns    -0.358 ns
LEF vias, margin 0.3                    +0.401 ns    -0.009 ns
LEF vias, margin 0.5                    +0.453 ns    +0.348 ns
======================================= ============ ============

That run then failed sign-off's port-register skew: 14 of bank 1's read
registers, ``u_accumulator.bank_read_q[1][*]``, were clocked 0.504 ns after
the mean arrival of the registers on port paths (every scan flop is one,
through ``scan_en``), over the 0.5 ns allowed with macros. The tree had
put two single-load ``buf_2`` in series ahead of their branch. As ``buf_4``
they take 0.11 ns off it in the flow's timing, and the revision's route
stage now resizes them on the routed design and routes their three nets
again (``CLOCK_RESIZE`` in ``flow/revb/revb.mk``), with no router marker.
Sign-off's slack, clocks and electrical checks then passed, and the worst
slacks stayed at +0.348 ns setup and +0.149 ns hold.

Figures
-------

Sign-off figures are the whole runs recorded with ``--record`` at commit
``2b8871c`` (setup at slow and hold at fast, the worst of every mode), and
the checks are ``make checks-b`` on the same layouts. The two runs' summary
lines::

   SIGNOFF PASS vbf_slice_b: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS vbf_top_b: 31 passed; not applicable: rebuilt, faults, record
   figures: ... synth_cells=20667 ... setup_slack_ns=0.3484 hold_slack_ns=0.1492 ...

======================================= ==================== ====================
Figure                                  Release 1.3          Now
======================================= ==================== ====================
``vbf_slice_b`` sign-off                PASS, +1.040 /       PASS, +1.040 /
                                        +0.056 ns            +0.056 ns
``vbf_top_b`` sign-off                  PASS, +0.055 /       PASS, +0.348 /
                                        +0.090 ns            +0.149 ns
top cells at synthesis (sign-off)       20,640               20,667
flat timing: setup slow, ``fe_`` /      +0.240; +0.090 /     +0.271; +0.093 /
broadcast / ``sum_`` hold fast (ns)     +0.351 / +0.166      +0.289 / +0.300
top's share: broadcast, reset,          3.332, 2.518,        3.246, 2.849,
``sum_`` returns (ns, limit 5.6)        3.353                2.907
clock-pin slew, worst (ns)              0.180 (top)          0.178 (top)
hold buffers, slice and top             2.24% and 0.24%      2.24% and 1.75%
IR sum, VDD and VSS                     0.510% and 0.508%    0.509% and 0.508%
strict antenna deck                     no gate flagged      no gate flagged
top utilization at placement            56.97%               56.95%
top clusters                            25                   18
top spare reach                         255.1 um (miss)      286.8 um (miss)
top logic cells beyond 150 um           15.27%               27.76%
idle power, slow (1.08 V, 125 C)        not measured         12.1% (8.887 of
                                                             73.412 mW)
idle power, typical                     12.6%                12.4% (10.955 of
                                                             88.475 mW)
======================================= ==================== ====================

Idle power at the slow corner
-----------------------------

``make check-power`` now analyses the same activity at the slow and the
typical corner and holds the 15% at slow. The kit's extraction rules have
one nominal model; sign-off takes its slow corner by scaling every
capacitance of that extraction by 1.12, and the check's slow analysis does
the same to its SPEF. Leakage rises about 4.3 times from 25 C to 125 C, but
it is about 1% of idle power, and the clock and register power that make
the rest fall about a fifth at 1.08 V, as does full load, so the share is a
little lower at slow than typical.

=============================== ===================== =====================
Layouts                         Slow                  Typical
=============================== ===================== =====================
frozen                          11.6% (8.345 of       11.9% (10.322 of
                                71.739 mW)            86.616 mW)
after the kit-update ECO        11.5% (8.487 of       11.8% (10.467 of
                                73.685 mW)            88.834 mW)
after the functional ECO        11.5% (8.487 of       11.8% (10.468 of
                                73.698 mW)            88.849 mW)
revision B                      12.1% (8.887 of       12.4% (10.955 of
                                73.412 mW)            88.475 mW)
=============================== ===================== =====================

The typical figures of the first three equal the ones recorded before, so
the activity and the layouts are the same.

What went unchecked
-------------------

- The top's spare reach stays a miss, and it grew: 286.8 um, with 27.76% of
  its logic cells beyond 150 um.
- No reset shorter than the new minimum was run. Below it a FIFO's read
  side can leave reset while its write side still holds an old pointer.
- The bench does not check STATUS bits 7:4 after a host reset alone.
- The slow analysis copies sign-off's capacitance factor rather than reading
  it, and its parasitics take the flow's via resistances, which are lower
  than sign-off's.
- Releases 1.0 to 1.3 keep the old reset behaviour. Release 1.2, the chip's
  current revision, holds no spare cells, so its fix is revision B.
- This change is signed off on the working build only, and no release run
  was made of it. The five released configurations were not signed off
  again. Their inputs are unchanged but for the frozen top's route and
  final scripts, whose rerun wrote the same final DEF, and their typical
  idle power figures came out equal to the recorded ones. Their reset
  check passed with the new rule (0 unknown samples on the frozen RTL and
  on both ECO netlists).
