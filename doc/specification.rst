Mothallah-VBF specification
===========================

Mothallah-VBF is the volumetric delay-and-sum beamformer of a row-column 3D
ultrasound ASIC. A 64 x 64 row-column array fires diverging waves from virtual
line sources behind the aperture, and the orientation alternates between
transmits. For each transmit we store 1,025 samples of each of the 64 receive
channels, then compute every voxel of one slab (8,192 voxels) as the sum over
the 64 channels of the sample at that channel's round-trip delay. The sums of
up to 16 transmits are compounded and sent to the host as one slab packet. The
block issues one voxel every 4 core cycles and runs at 100 MHz on IHP SG13G2.

The RTL is frozen at commit ``6221480``. Since then an RTL change needs a
reason from a report, a review or a failing test, written in its commit
message.

The ports, registers and packets are given in the Mothallah-VBF interface
description. This document gives the arithmetic, the schedule and the
behaviour that the bit-exact reference model implements.

Structure
---------

The block has two levels.

=============== =============================================================
Level           Contents
=============== =============================================================
``vbf_slice``   Hardened partition, placed four times (``u_slice0`` to
                ``u_slice3``, west to east). Each takes 16 channels: four
                sample banks with write staging, a four-lane receive-delay
                unit, gather addressing, interpolation and the masked
                channel sum.
``vbf_top``     The four slices, the host link with its packet decoder and
                register file, the voxel sequencer, the transmit-delay
                pipeline, the slice adder, the compound accumulator with
                its four banks, root clock gates and reset synchronizers.
=============== =============================================================

All 20 memories are ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` (1024 words of 64
bits, single port), behind the wrapper ``vbf_sram``.

Number formats
--------------

``FRAC_BITS`` (F) is a localparam of ``vbf_pkg``. It is 3 in this design and
may be 1 to 3. Every distance and coordinate is an integer in units of
2^-F of the distance that sound travels in one sample period (c / 25 MHz,
61.6 um at 1540 m/s). With F = 3 one unit is an eighth of a sample (7.7 um).
F = 3 was chosen because its synthesized sizes come nearest the planned
15,000 cells a slice and 16,000 at the top (run record "Fractional delay bits
and cell counts"). Throughput does not depend on F, and the latency grows by
one cycle.

============================ ======= ======= ======= =======================
Quantity                     F = 1   F = 2   F = 3   Format
============================ ======= ======= ======= =======================
Register coordinate          16      16      16      signed, 2^-F units
Grid and element step        10      10      10      unsigned, 2^-F units
Voxel coordinate x, y, z     18      18      18      signed
Saturated magnitude (MAG)    12      13      14      unsigned, max 2^MAG - 1
Root (distance)              13      14      15      unsigned
Root stages (2 bits each)    7       7       8
Delay ``vox_delay``          18      18      18      signed
Gather index                 19      19      19      signed
Interpolated sample          13      14      15      signed, 2^-F LSB
Slice sum                    17      18      19      signed
Block sum (64 channels)      19      20      21      signed
Accumulator word             32      32      32      signed
============================ ======= ======= ======= =======================

MAG = 11 + F, so a magnitude covers 2,047 samples and a distance up to
2,895 samples. No intermediate value overflows with any register setting.
Register coordinates are signed except DEPTH, which is unsigned. With F = 1
the phase correction (phi * 2^F) >> 2 rounds phases 1 and 3 down to the half
sample below.

Arithmetic
----------

For the voxel numbered v (0 to 8,191) we write ix = v mod 32,
iy = (v / 32) mod 16 and iz = v / 512 (integer division), and

::

   x = X0 + ix * DX        y = Y0 + iy * DY        z = Z0 + iz * DZ
   sat(a) = min(|a|, 2^MAG - 1)
   isqrt(r) = the largest integer q with q * q <= r

The transmit uses virtual source s, given by ``seq_source`` with
``seq_start``. Its table entry holds LAT, DEPTH, CORR and ORIENT. With
ORIENT = 0 the receive elements lie at positions along x and the transmit
line runs along x, so u = x and w = y. With ORIENT = 1, u = y and w = x.

::

   transmit distance   Dt  = isqrt(sat(w - LAT)^2 + sat(z + DEPTH)^2)
   voxel delay         B   = Dt + CORR - W * 2^F            (W = max(WINDOW, 1))
   aperture            H   = min((sat(z) * APERTURE) >> 8, 2^MAG - 1)
   element position    e_n = ORIGIN + n * PITCH             (n = 0 .. 63)
   receive distance    R_n = isqrt(sat(u - e_n)^2 + sat(z)^2)
   gather index        I_n = B + R_n - ((phi_k * 2^F) >> 2)  (channel n in slice k)
   sample and weight   i_n = I_n >> F,  f_n = I_n mod 2^F
   active              a_n = (I_n >= 0) and (i_n <= 1023) and MASK[n]
                             and (sat(u - e_n) <= H)
   channel value       V_n = a_n ? s_n[i_n] * (2^F - f_n) + s_n[i_n + 1] * f_n : 0
   slice sum           S_k = sum of V_n over n = 16k .. 16k + 15
   block sum           T   = S_0 + S_1 + S_2 + S_3

CORR is the time correction of the source. It carries the distance from the
virtual source to the element that fires first, with a negative sign, so that
a delay counts from that element's firing (``seq_start``). phi_k is the strobe
phase of slice k (see Acquisition). s_n[i] is sample i of channel n in this
transmit, a signed 12-bit value.

Within a compound of L transmits (t = 0 .. L-1) the accumulator value of a
voxel is A_t = T_t for t = 0 and A_t = A_{t-1} + T_t afterwards. A_t is
written back on every transmit but the last. On the last one the voxel is
sent to the host as

::

   O = clamp(round_half_even(A / 2^SHIFT), -32768, 32767)

where SHIFT is ``OUT_SHIFT``. The quotient is rounded to the nearest integer,
and a tie, where the SHIFT low bits of A equal 2^(SHIFT-1), goes to the even
neighbour (convergent rounding). With SHIFT = 0 the word is clamp(A). A
compound of length 1 therefore sends the sums of its single transmit. Some
cases:

====== ======== ============= ====
SHIFT  A        A / 2^SHIFT   O
====== ======== ============= ====
3      20       2.5           2
3      28       3.5           4
3      -12      -1.5          -2
3      21       2.625         3
3      19       2.375         2
1      -1       -0.5          0
1      -3       -1.5          -2
====== ======== ============= ====

Half-up rounding would add a quarter of an output LSB to the mean at
SHIFT = 1, and frames that are averaged or compounded downstream would
carry that bias as an offset. Convergent rounding has no bias on ties.

Release 1.1 and the layouts before the functional ECO round half up, as
O = clamp((A + r) >>> SHIFT, -32768, 32767) with r = 2^(SHIFT-1) for
SHIFT > 0 and r = 0 otherwise. The two rules differ on ties only.

The sums of a compound of 16 transmits lie between -16 x 64 x 2,048 x 8 =
-16,777,216 and 16 x 64 x 2,047 x 8 = 16,769,024, inside the SHIFT 9 edges
of -32,768.5 x 512 = -16,777,472 and 32,767.5 x 512 = 16,776,960, so the
clamp can act only for SHIFT up to 8. The clamp edges at
SHIFT 1 to 8 are first reached by compounds of 1, 1, 1, 1, 2, 3, 5 and 9
transmits.

In the output format the round bit that the 17-bit increment adds after the
shift is bit SHIFT-1 of A AND (bit SHIFT of A OR any of bits SHIFT-2 to 0).
Bit SHIFT of A is bit 0 of the shifter's output, which the same cycle
computes. No register, port or stage changes, and the latency stays 23
cycles.

Example (F = 2). A voxel at x = 0, z = 400 (100 samples deep) seen by an
element at e = -120 (30 samples to the side) has
R = isqrt(120^2 + 400^2) = 417, that is 104.25 samples.

Acquisition
-----------

Each slice k takes the samples of its 16 channels from ``fe_data`` whenever
``fe_strobe[k]`` is sampled high. The front end must drive ``fe_strobe[k]``
high in exactly one cycle of every four, with a constant phase, from the
window opening until the acquisition ends, and must not strobe in the three
cycles after the 1,025th strobe, because the slice writes its last words
then. A periodic sample strobe meets this by itself.

Let t_seq be the ``core_clk`` edge at which the block accepts ``seq_start``
(see Compound sequence). The window opens at edge t_open = t_seq + 4 W.
Sample 0 of slice k is the one whose strobe is sampled at the first edge at or
after t_open, and phi_k (0 to 3) is the number of cycles from t_open to that
edge. Samples 1 to 1024 follow on the next 1,024 strobes, 1,025 strobes in all.
The phase enters the gather index, so transmits whose strobe phase differs
still line up to a quarter sample.

The acquisition ends at the edge that samples the last strobe of the slowest
slice. Acquisition and beamforming never overlap in a bank: the first voxel
of a pass is issued after all 1,025 samples of every slice are written.

Bank layout. Bank b of a slice holds channels 4b to 4b+3 of that slice, 256
words a channel. Word i of channel c (address c * 256 + i) holds samples 4i to
4i+4 in bits 12j+11 to 12j (j = 0 to 4), and bits 63 to 60 are 0. Word i is
written when sample 4i+4 arrives, so every interpolation pair (i, i+1) is one
read. The write staging holds four samples a channel and writes one word a
channel every 16 cycles, which is a quarter of each bank's cycles.

Pipeline schedule
-----------------

The top schedules its adder and accumulator from a delayed copy of the issue
counter, so every stage of the slice pipeline has a fixed length. Cycle 0 is
the issue register. The table is drawn for F = 2, whose root has 7 stages.
With F = 3, as built, the root has 8 stages, so every entry from the last
root stage on is one cycle later: the delay register is in cycle 12,
``sum_data`` leaves in cycle 21 and the slice adder register is in cycle 23.

====== ========================================== ==========================================
Cycle  Top                                        Slice
====== ========================================== ==========================================
1      transmit differences, ``vox_`` coordinate
       broadcast (``vox_valid``, ``vox_u``,
       ``vox_z``)
2      squares                                    ``vox_`` coordinate input register
3      sum of squares                             dx for the phase's channel, z^2
4      root stage 1                               dx^2
5      root stage 2                               dx^2 + z^2
6-10   root stages 3-7                            root stages 1-5
11     delay register, ``vox_delay`` and
       ``vox_half`` launched                      root stage 6
12                                                delay captured, root stage 7 (phase 0)
13                                                gather add to the bank address pins
14                                                bank read, word captured beside the pins
15-16                                             pair select, interpolation, masks
17-20                                             four-phase channel sum, ``sum_data``
                                                  launched in cycle 20
21     ``sum_data`` captured
22     slice adder register
====== ========================================== ==========================================

In phase p (0 to 3) of a voxel slot, lane b works on channel 4b + p of its
slice, one cycle behind phase p - 1 in every stage. The four lanes are added
every cycle and accumulated over the four phases.

The issue-to-sum latency is 22 cycles with F = 2 and 23 cycles with F = 3,
as built, against a budget of 24. A root stage that resolved one bit
would add seven cycles and break the budget.

Between the levels the timing is fixed as follows. A voxel issued in cycle 0
is on ``vox_valid`` (high for one cycle), ``vox_u`` and ``vox_z`` in cycle 1.
Its ``vox_delay`` and ``vox_half`` are stable in cycles 11 to 14. Each slice
drives its sum for that voxel on ``sum_data`` in cycle 20, from a register.

Compound sequence
-----------------

A compound is a series of L transmits (L = ``COMPOUND`` + 1, from 1 to 16)
whose sums are added.

1. Idle. The root clock gates are closed and ``seq_ready`` is low. Only the
   host link, the register file and the sequencer's control are clocked.
2. The host writes ``CONTROL`` with ARM set. The block copies every datapath
   register into its shadow copy, opens the root clock gates and then raises
   ``seq_ready``, at most 32 core cycles after the ARM packet's data word was
   transferred on ``host_in`` when the decoder is not held by a full response
   queue (interface, Ordering). An ARM while a compound is in progress is
   ignored.
3. The block accepts ``seq_start`` at an edge where ``seq_start`` is 1,
   ``seq_ready`` is 1 and no ``seq_start`` was accepted at the edge before.
   ``seq_source`` is sampled at the same edge. ``seq_ready`` is still high in
   the cycle after that edge and low from the following edge on, and
   ``seq_start`` is ignored in that cycle and while ``seq_ready`` is low.
4. The slices acquire 1,025 samples (see Acquisition).
5. The pass computes all 8,192 voxels in order, one each 4-cycle slot. For
   t < L-1 the accumulator is written. When the last voxel of a pass other
   than the last is written, ``seq_ready`` rises for the next transmit.
6. The last pass sends a slab packet. At edge t_open + 4,096 of the last
   transmit, up to 3 cycles before the acquisition ends, the block finishes
   a response already begun, takes the slab number and writes the header
   into the output FIFO, later only where that response or a full output
   FIFO delays it. It holds every response not yet begun until the slab
   packet ends. The first voxel is issued at t_open + 4,104, after every
   slice's last write. The sequencer then issues a voxel only at a slot
   boundary at which the output FIFO has room for it and every voxel in
   flight.
7. When the last voxel word is in the output FIFO, ``seq_done`` pulses for
   one cycle, the root clock gates close and the block is idle again.

Every issued voxel carries a valid bit down the pipeline beside the delayed
issue counter, so a stalled slot writes and sends nothing.

Throughput. A pass takes 8,192 slots of 4 cycles and the pipeline latency, and
must end within 4 x 8,192 + 64 = 32,832 cycles of the end of acquisition,
with ``host_clk`` at 50 MHz. The
pass that is not the last ends when ``seq_ready`` rises. The last pass ends
when its last voxel word is transferred on ``host_out`` with
``host_out_ready`` held high. The testbench reports the longer of the two as
``FIGURE pass_cycles``.

Datapath registers are read from the shadow copies only, so a write during a
compound changes the register at once (a read returns the new value) and the
datapath from the next compound on.

Clocks
------

=============== ========= =================================================
Clock           Period    Notes
=============== ========= =================================================
``core_clk``    10 ns     four times the sample rate; setup uncertainty
                          0.3 ns
``host_clk``    20 ns     asynchronous to ``core_clk``, any rate up to
                          50 MHz; setup uncertainty 0.6 ns
both, shift     40 ns     scan shift at 25 MHz
=============== ========= =================================================

Hold uncertainty is 50 ps on both. The timing modes are ``func``, ``idle``
and ``shift``. Idle is a state of the sequencer, not of any pin, so the
``idle`` mode has the functional clocks and constraints. It is kept as a mode
for its own power figure.

Clock gates. Root gates (``vbf_clock_gate``, built on ``sg13g2_slgcp_1``)
sit at the ``core_clk`` entry of the top: one for each slice trunk, one for
the accumulator banks and adder, and one for the transmit pipeline. They open
when a compound is armed and close when it ends. In each slice one gate clocks
the write staging (open from ``acq_open`` to the last write) and one clocks
the lanes (open while ``acq_pass`` is high). ``test_mode`` forces every gate
open.

Clock slew. Both levels' constraints limit every clock path to 0.2 ns of
transition in every mode (``set_max_transition -clock_path``). The value is
the bank clock slew of the budgets below, which sets the bank's hold. A
transition limit cannot be put on a pin in the constraints, so it binds the
whole tree, and the tree builder works to it. On a trunk leg of 1 mm or
more the wire, not its driver, sets the slew, so at the top every clock
buffer or bank-pin buffer more than 700 um from its driver gets a repeater
halfway along; slice clock pins are left to the builder's balance. With
that, every clock pin of both levels keeps inside the limit (run record
"Clock slew limit and the kit's Liberty", section "The top's trunks").

Crossings. The host link crosses between the clocks through two asynchronous
FIFOs with Gray-coded pointers and two-flop synchronizers (``vbf_sync``). No
other signal crosses, apart from the resets.

Resets
------

``core_rst_n`` and ``host_rst_n`` are active low and asserted asynchronously.
Each acts at once in its own domain and is released there through a two-flop
synchronizer (``vbf_reset_sync``). Each is also passed into the other domain
through a two-flop synchronizer of that domain, for its assertion as well as
its release, so that when one domain's reset is asserted the other domain's
ports change only at edges of their own clock. ``test_mode`` bypasses the
synchronizers.

At the top, the synchronized ``core_rst_n`` reaches the four slices on a
branch of its own, apart from the buffer tree of the top's own reset pins: a
buffer beside the synchronizer's bypass multiplexer, one in the middle of the
strip above the slices and a repeater above each slice pin, kept as built
through every repair. As a leaf of the top's tree the farthest slice pin took
6.065 ns of the 6.0 ns input budget; on the branch it takes well under the
top's 5.6 ns share (Budgets).

Each reset must be held low for at least three ``host_clk`` periods plus
four ``core_clk`` periods (100 ns at 50 and 100 MHz), and both clocks must
run while either reset is low. In that time the other domain's side of the
link is cleared, within three periods of its clock, and each FIFO's read
side is cleared no later than its write side and leaves reset only after its
write side has been cleared, so no read side follows a pointer that returns
to zero. Release takes effect two edges of each domain's clock later, so
``host_in_ready`` rises at the third ``host_clk`` edge after the later of the
two resets ends (if the input FIFO has room).

Below, "the second edge" is the second edge of that clock after the reset
falls, or the third where the reset falls within a flop's setup time of the
first.

============================ =============================================================
Event                        Effect
============================ =============================================================
``core_rst_n`` low           At once: every core register returns to its reset value,
                             and the register file to its defaults; ``seq_ready`` and
                             ``seq_done`` fall; a compound in progress is lost; the input
                             FIFO's read side is cleared. At the second ``host_clk``
                             edge the host side of both FIFOs is cleared, and
                             ``host_in_ready`` and ``host_out_valid`` fall. A word that
                             moves at that edge or an earlier one is a transfer: an input
                             word enters the input FIFO, counts in the framer as a word of
                             the packet that the reset cut, and is dropped with the FIFO;
                             an output word reaches the host whole, and a slab packet
                             being sent ends there. The output FIFO's write side is
                             cleared two ``core_clk`` edges after its read side. The input
                             packet framer (``host_clk``) keeps its state.
``host_rst_n`` low           At once: the host side of both FIFOs and the input packet
                             framer are cleared, and ``host_in_ready`` and
                             ``host_out_valid`` fall; in the core domain the core side of
                             both FIFOs, the packet decoder, the response queue and the
                             output framer are cleared. At the second ``core_clk`` edge
                             the sequencer, the transmit pipeline and the accumulator are
                             cleared and ``seq_ready`` and ``seq_done`` fall: a compound
                             in progress is aborted, the sequencer returns to idle and the
                             root gates close. The register file keeps its values.
both                         As a core reset, with the framer cleared too and every port
                             falling at once.
============================ =============================================================

No port accepts a transfer while the logic behind it is in reset:
``host_in_ready`` and ``host_out_valid`` are low from the edges above until
the release, since the host side of the link is then in reset, and
``seq_ready`` is low while the sequencer is in reset.

Packets cut by a reset. A write takes effect only when its data word has been
decoded, so a packet cut by a reset writes nothing. The framer in the
``host_clk`` domain marks the first word of every packet, counts every word
that moves on ``host_in``, and is cleared only by ``host_rst_n``. After a core
reset the decoder discards words until it sees a marked first word, so the
rest of a packet cut by that reset, and any word of it that moved before the
host side was cleared, is dropped, and the next packet is decoded from its
header.

Releases 1.0 to 1.3 clear both sides of the link at once on either reset,
so in them ``host_in_ready``, ``host_out_valid`` and ``host_out_data`` change
when ``core_rst_n`` falls, and ``seq_ready`` and ``seq_done`` when
``host_rst_n`` falls, between the edges of their own clock. A host whose
capture of ``host_in_ready`` takes longer than the time from that fall to its
next edge then counts a word that the block did not take.

Test
----

Scan uses mux-D flops swapped in after the floorplan and stitched by location
after global placement, one clock domain a chain and at most 512 flops a
chain. The scan ports are declared in the RTL with ``scan_out`` tied low
there. Each slice has 8 chains, and its chains reach the top's ``scan_in``
and ``scan_out`` ports directly. The top has 8 chains of its own on
``core_clk`` and 2 on ``host_clk``, so it has 42 chains in all.

In shift mode ``test_mode`` and ``scan_en`` are 1 and both clocks run at
25 MHz.

``scan_en`` stays free in ``func`` and ``idle``, so its path into the slices
is timed at 10 ns against its 6.0 ns budget. The slices capture it on their
early clock, which leaves the top's buffer tree about 1 ns. The top therefore
drives each slice's ``scan_en`` pin from the earliest stage of the tree
within 300 um of it that has the right polarity.

Floorplan
---------

The die is a 2:1 rectangle, at first about 4,260 x 2,130 um. The four slices
stand in a row along the south edge, ``u_slice0`` at the west end, each
directly above the ``fe_`` pins of its own 16 channels and at most 50 um from
its neighbour. The gaps between slices are routing channels and hold no
cells. The top's logic fills a band about 420 um tall along the north edge.

The top's four banks stand unrotated against the north edge, two at the west
end and two at the east end, with their pins facing south. The gap between
the two pairs (about 1,060 um) holds the host link with its pins, the
register file, the sequencer and the transmit pipeline. The slice adder, the
accumulator datapath and the broadcast drivers sit in the strip between the
banks and the slices, where the voxel broadcast leaves for the slices and
their sums come back. The ``seq_`` pins are on the west edge with their port
registers beside them.

A slice is about 1,017 x 1,662 um. Its four banks are turned by 90 degrees so
that their pin edges face a logic column about 325 um wide down the middle:
two banks are stacked on the west side with their pins to the east, and two on
the east side with their pins to the west. With 10 um keep-outs the column is
1,017 - 2 x 336.46 - 2 x 10 = 324 um wide. A band along the south edge takes
the 193 ``fe_`` pins and their input registers. The write staging does not
fit there. The band under the stacked banks is less than 100 um tall, and at
52% the 193 input registers need about 193 x 64 / 0.52 = 0.024 mm2 (a 23 um
strip across the slice), while the 768 staging flops with their load
multiplexers need about 768 x (64 + 18) / 0.52 = 0.12 mm2. The staging
therefore sits in the south end of the column, where it takes about 370 um.
The ``vox_``, ``cfg_``, ``acq_``, ``sum_``, clock, reset and scan pins are on
the north edge over the column.

============ ========================================== ======= ============ =========
Edge         Ports (F = 2)                              Pins    Span         Pitch
============ ========================================== ======= ============ =========
slice south  ``fe_data``, ``fe_strobe``                 193     1,017 um     5.3 um
slice north  ``vox_`` 63, ``cfg_`` 42, ``sum_`` 18,     147     325 um       2.2 um
             test 18, ``acq_`` 2, ``slice_id`` 2,
             clock and reset 2
top south    ``fe_data``, ``fe_strobe``                 772     4 slices     5.3 um
top west     ``seq_``                                   7
top north    ``host_`` 36, test 86, clocks and resets 4 126     1,060 um     8.4 um
============ ========================================== ======= ============ =========

Layers:

=========== ====================== ====================================== ============
Level       Signals                Power grid                             Supply pins
=========== ====================== ====================================== ============
vbf_slice   Metal1 to Metal5       Metal1 rails, Metal5 and TopMetal1     TopMetal1
                                   straps
vbf_top     Metal1 to TopMetal1    Metal1 rails, TopMetal1 and TopMetal2  TopMetal2
                                   straps
=========== ====================== ====================================== ============

Front-end buffer band. Every top port drives one buffer of the top beside
its pin, so the integrator sees one known load on each. The 772 ``fe_``
buffers (``sg13g2_buf_2``, 2.4 um wide, against a pin pitch of about 5.3 um)
stand in one full-width row taken from the south core margin. The die edge,
the band and the slices stack up as follows:

=============================== ===================== ==========================
Item                            From the die edge     Note
=============================== ===================== ==========================
``fe_`` pins                    0                     straight below the slice pins
core and band row               3.78 to 7.56 um       one row of 3.78 um
gap                             7.56 to 11.34 um      one row, rails kept apart
slices                          from 11.34 um         as at RTL freeze
=============================== ===================== ==========================

The band's upper rail is then a full row clear of the slices' lowest rail,
and the slices stay where the outline put them at RTL freeze. The top band
above the slices keeps its rows, so its utilization only gains the 772
buffers and the 4,304 x 3.78 = 16,270 um2 of the band row. Each slice that
moved north by d um would have cost the top band about 4,300 d um2 of rows.
No TopMetal2 strap lies that low, so the band's rails are fed by the
TopMetal1 straps that run down the channels and at both ends of the core
(three on ``VDD``, four on ``VSS``). The TopMetal2 straps keep their places
(the first 24.57 um above the die edge, then every 52.92 um).

TopMetal2 carries power only. The top joins each slice's TopMetal1 supply pins
from its TopMetal2 straps, which are fed from the chip grid at both ends.
Every bank's Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) are
joined to the straps that cross them.

Sizing the outline. We size the outline so that standard cells fill 52% of
the area left to them, in the slice and in the top alike. The area left to
cells is the core less banks, slices, keep-outs and the channels between
slices. The two unknowns are the slice's width w and height h, and the two
utilizations give the two equations. With channels g, a core margin m, and
K_s and K_t for the areas that the four banks and their keep-outs block in
the slice and in the top:

::

   die       W = 4 w + 3 g + 2 m,   H = W / 2,   band t = H - h - 2 m
   slice     w h - K_s       = A_s / 0.52
   top       (W - 2 m) t - K_t = A_t / 0.52

Before synthesis we estimate A_s = 0.32 mm2 of cells in a slice and
A_t = 0.34 mm2 at the top, and a bank is 784.48 x 336.46 um (0.2639 mm2) by
its LEF. So A_s / 0.52 = 0.6154 mm2 and A_t / 0.52 = 0.6538 mm2.

======================================== ========== ========== =========== ============
Allowances                               Slice w    Slice h    Band t      Die
======================================== ========== ========== =========== ============
none (g = 50, m = 0, K = 4 banks)        1,002 um   1,668 um   411 um      4,158 x 2,079
g = 50, m = 10, 10 um keep-outs          1,021 um   1,688 um   418 um      4,253 x 2,126
======================================== ========== ========== =========== ============

Without allowances the slice equation reads w h = 1.0558 + 0.6154 =
1.6712 mm2, and the top's (4 w + 150)(2 w + 75 - h) = 1.0558 + 0.6538 =
1.7096 mm2. At w = 1,002 um these give h = 1,668 um and a band of
2,079 - 1,668 = 411 um. In the second row the keep-outs are
K_s = 2 x 346.46 x 1,598.96 = 1.1080 mm2 (each stack of two banks with a
keep-out on its column side and three across it) and
K_t = 4 x 804.48 x 346.46 = 1.1149 mm2 (three sides of each bank).

The first floorplan uses rounded figures: a slice of about
1,017 x 1,662 um, a band of about 420 um and a die of about 4,260 x 2,130 um.
They lie within 2.5% of both solutions, which is as close as the estimates
allow: 0.01 mm2 more cells in a slice moves its height by 19 um. At
1,017 x 1,662 um the slice's own utilization is 50% without keep-outs and 55%
with them.

An exact 2:1 outline on the 0.48 x 3.78 um site grid has a height that is a
multiple of four rows (15.12 um). Its width is then a multiple of 30.24 um,
which is 63 sites. Near the estimate that gives 4,263.84 x 2,131.92 um.

The outline is solved again at RTL freeze from the synthesized areas of both
levels, with the keep-outs and margins of the floorplan scripts and every flop
counted as its scan twin (``sg13g2_sdfrbpq_1`` is 14.5 um2 larger than
``sg13g2_dfrbpq_1``, and ``sg13g2_sdfrbp_1`` 16.3 um2 larger than
``sg13g2_dfrbp_1``). The solved figures then replace the estimates here. If
no slice width and height with the banks and column above satisfy both
equations, the floorplan is revisited and the best figures are recorded.

Outline at RTL freeze. At the freeze commit the synthesized netlists give
3,493 flops and 320,045 um2 of cells with scan in a slice, and 4,213 flops
and 413,539 um2 at the top. The solver (``make outline-top``) then finds an
exact solution:

=============================== ========================
Figure                          Value
=============================== ========================
slice                           1,027.20 x 1,685.88 um
slice logic column              354.28 um
band above the slices           443.6 um
die                             4,324.32 x 2,162.16 um
utilization, slice and top      52.0% and 51.9%
=============================== ========================

The die is exactly 2:1 and on the site grid (143 rows of four, 9,009 sites
wide). The slice is larger than the first estimate because its cells came out
at 0.32 mm2 with scan and its column had to widen to 354 um to hold them at
52% beside the banks.

Budgets
-------

================================================= ================================ ================================
Budget                                            Value                            Checked by
================================================= ================================ ================================
slice input delay, ``vox_``, ``cfg_``, ``acq_``   6.0 ns                           sign-off timing of both levels,
                                                                                   flat timing across the hierarchy
                                                                                   and the top's share (5.6 ns)
slice input delay, ``core_rst_n``                 6.0 ns                           as above
slice input delay, ``fe_``                        4.5 ns                           sign-off timing of both levels,
                                                                                   flat timing across the hierarchy
slice output delay, ``sum_``                      6.0 ns                           as above
boundary paths, slack at freeze (slow)            at least 0.4 ns                  as above
boundary paths, flat hold (fast, min RC)          at least 0.05 ns, every mode     flat timing across the hierarchy
bank clock lead over the mean flop arrival        1.0 to 1.5 ns at slow,           sign-off timing, bank paths in
                                                  clock slew at most 0.2 ns        the run records, clock-pin slew
bank read path and hold into the bank             at least 0.3 ns, every corner    as above
hold cells                                        under 4% of cell area frozen,    hold-buffer area
                                                  under 10% after the ECO
standard-cell power in idle                       at most 15% of full load         idle power
static IR drop per rail                           1.5% slice, 1.5% top             sign-off of each level
slab pass                                         at most 32,832 cycles            ``workload`` (``pass_cycles``)
issue to slice adder register                     at most 24 cycles (22 planned)   every testbench run
================================================= ================================ ================================

Slice ports. Every slice port is registered at the slice boundary, so a path
across it is one flop-to-flop cycle: 10 ns less 0.3 ns of setup uncertainty
leaves 9.7 ns. For the voxel broadcast, the configuration and the acquisition
controls the long part is the top's, a wire of up to 2.2 mm from the
broadcast registers to ``u_slice0`` and ``u_slice3``. We give the top 6.0 ns,
which is the slice's input delay, and the slice 9.7 - 6.0 = 3.7 ns from its
pin to its port register, setup included. ``sum_data`` is split the same way
in the other direction: 3.7 ns inside the slice from its sum register to the
pin, and 6.0 ns (the slice's output delay) for the wire and the top's capture
register in cycle 21.

The kit update raises wire capacitance by up to 12%, so the top keeps at
least 0.4 ns of slow-corner slack on these paths at freeze. That covers a 12%
rise on up to 0.4 / 0.12 = 3.3 ns of delay that scales with the wires.

The samples reach a slice from the top's ``fe_`` pins straight below its own,
through the top's port buffer in the band row. The top's input delay of
4.0 ns plus 0.5 ns for the buffer and that short route gives the slice's
4.5 ns, which leaves the slice 9.7 - 4.5 = 5.2 ns to its input registers. The
buffer takes about 0.15 ns of the 0.5 ns at the slow corner. For hold the
same buffer is a gain: its fast-corner delay adds to the ``fe_`` hold margin
at the slice's input registers.

Boundary hold. Every path across the slice boundary keeps at least 0.05 ns
of hold slack when the flat design (the top with its four routed slices) is
timed at the fast corner with minimum RC, in every mode. The ``fe_``, the
``vox_``, ``cfg_`` and ``acq_``, and the ``sum_`` paths are checked as
classes (``make check-flat-timing``). Flat timing is the right basis, because
each level alone counts its port budgets from its own mean clock arrival and
misses the real launch or capture on the other side. For the ``fe_`` class
that costs up to 0.06 ns: the flat path runs from the top's mean arrival
through the slice's separate branch, and the early and late derates act on
about 1.1 ns of tree on each side, where the slice alone sees 0.7 ns. The
margin covers what the kit-update ECO does to these paths after freeze. It
swaps the banned ``sg13g2_buf_1`` and ``sg13g2_inv_1`` on them for stronger
cells, which shortens a path by a few picoseconds a cell, and the added
wire capacitance took 8 ps off the ``fe_`` hold in the preview of the
frozen layouts (run record "Capacitance preview"). That is about 25 ps for a
path through a port buffer and an inverter, and the margin is twice that.
It is met by the clock arrival below and the top's ``fe_`` port buffers
first. Padding inside the slice comes last, because it costs hold cells in
four copies.

Clock arrival. The whole design is timed against one mean clock arrival at
the registers. Both levels' SDCs count their port budgets from the mean
clock arrival at their own registers, not from the clock port, and the top's
tree delivers each slice's clock pin early by the slice's internal insertion
delay, as the slice's timing views give it. The registers of both levels then share the mean arrival
within the port-skew windows. Without this, the path from a top ``fe_`` pin
into a slice register would see the whole trunk latency (about 2 mm across
the top and 1.6 mm down the slice's column) as a hold miss on all 772 bits,
where the top cannot pad because its pins lie under the slices. With it only
the residual skew inside the slice is padded.

Bank clock lead. Every bank output is captured in a flop beside its pins with
no logic in between, and the bank clock pins hang on an early branch of the
tree so that they lead the mean flop arrival by L. The bank's Liberty gives
the following at the slow corner (1.08 V, 125 C):

- clock-to-output 7.27 to 7.41 ns,
- hold on data and mask 1.05 to 1.22 ns over its range of clock slew, and
  1.11 ns at 0.2 ns of clock slew, 1.14 ns at 0.35 ns,
- hold on address 1.02 ns at 0.2 ns of clock slew, 1.16 ns at 0.35 ns and
  1.38 ns at 0.6 ns,
- setup up to 0.97 ns on ``A_MEN`` and ``A_WEN``, negative on address, data
  and mask.

Its fast view (1.32 V, -55 C) gives a hold of 0.34 to 0.64 ns. The lead is
about half as long at the fast corner as at the slow one. It helps the read
path and the hold into the bank, and it costs the address path:

::

   read path          slack  = 10 + L - 0.3 - 1.05 x t_co - t_setup(flop)
   hold into the bank margin = L + t_launch - t_hold - 0.05
   address path       time   = 10 - L - 0.3 - t_setup(bank) - t_launch

At L = 1.0 ns the read path keeps 10 + 1.0 - 0.3 - 1.05 x 7.41 - 0.2 = 2.7 ns
at slow (5% OCV, before the variation of the clock branches), so it is not
the limit. Hold into the bank is. From a scan flop (``sg13g2_sdfrbpq_1``
into about 10 fF, with the 0.95 early derate) t_launch is 0.39 ns at slow and
0.16 ns at fast, and with the clock slew held to 0.2 ns (about 0.1 ns at
fast) the bank's hold is at most 1.11 ns at slow and 0.43 ns at fast:

=============================== ======= ========== ====================================
Corner                          L       t_hold     Margin of a bare flop-to-pin path
=============================== ======= ========== ====================================
slow, low end of the window     1.0     1.11       1.0 + 0.39 - 1.11 - 0.05 = 0.23 ns
slow, high end                  1.5     1.11       0.73 ns
fast, low end                   0.5     0.43       0.5 + 0.16 - 0.43 - 0.05 = 0.18 ns
fast, high end                  0.75    0.43       0.43 ns
=============================== ======= ========== ====================================

A bare flop-to-pin path keeps 0.3 ns at both corners once L is about 1.2 ns
at slow (0.6 ns at fast). Nearer the low end of the window the missing 0.1 ns
must come from the path itself, so the tree aims at the upper half of the
window. The slew limit matters as much, because at 0.6 ns of clock slew the
hold grows to 1.22 ns on data and 1.38 ns on address. At the top of the window the address path still has
10 - 1.5 - 0.3 - 0.41 = 7.8 ns for the gather adder and its wires, and
``A_MEN`` and ``A_WEN`` have 6.8 ns after their 0.97 ns of setup.

Hold cells. Hold is met by skew first (the clock arrival and the bank lead
above). The flow keeps the delay cells out from synthesis on, so hold repair
inserts buffers, most of them ``sg13g2_buf_1``. One stage misses this: the
top's repair on the routed design sets no don't-use list, and it placed 51
delay cells in the frozen top. They are counted with the hold cells, and the
ECO replaces them. The kit update bans that
buffer, and each one becomes an ``sg13g2_buf_2``, 1.25 times its area, or is
rebalanced. Hold cells are counted by the names that hold repair gives them
(``hold*``). If all of the frozen design's 4% were ``buf_1``, they would
become 4 x 1.25 = 5.0% of the old cell area, in a design grown to
100 - 4 + 5.0 = 101% of it. That is 5.0 / 101 = 4.95%, which leaves about
5 points under the 10% limit for the hold repair that the ECO adds under the
new capacitance. The budget is therefore under 4% of cell area in the frozen
design and under 10% after the ECO.

Idle power. Between compounds the root gates are closed, so only the host
link, the register file, the sequencer's control and the ``core_clk`` trunk
ahead of the root gates are clocked. The slices, the accumulator and the
transmit pipeline stop. The block's standard-cell power in idle must stay at
or below 15% of its power at full load (the activity of ``workload``),
because of the probe's surface-temperature limit. Every clock buffer ahead of
a root gate counts against this, which is why the gates sit at the
``core_clk`` entry.

IR drop. The drops of the two levels add: the top's grid from the strap ends
to a slice's TopMetal1 pins, then the slice's grid down to its cells. We split
the 3% per rail evenly, 1.5% to the slice and 1.5% to the top, which is 18 mV
each at 1.2 V.

Throughput. A pass issues 8,192 voxels, one every 4 cycles, which takes
4 x 8,192 = 32,768 cycles. The limit of 32,768 + 64 = 32,832 leaves 64 cycles
for the rest: from the end of acquisition to the first issue, 22 cycles
from the last issue to the
slice adder register, and on the last pass the accumulator, the output word,
the output FIFO with its crossing to ``host_clk`` and the transfer on
``host_out``. The readout does not hold the pass up. ``host_out`` moves a
word every ``host_clk`` cycle (2 core cycles), and a voxel word comes every 4,
so with ``host_out_ready`` held high the link runs at half its capacity and
the 32-word output FIFO always has room for the voxels in flight.

Latency. The Pipeline schedule gives 22 cycles from the issue register to the
slice adder register (23 with F = 3) against a budget of 24. The top counts
these cycles on its delayed issue counter, so the slices and the top must
agree on them.

Kit update
----------

After the first sign-off the kit changes, and the frozen databases of both
levels are taken through it by ECO. The update bans the delay cells,
``sg13g2_inv_1``, ``sg13g2_buf_1`` and ``sg13g2_a221oi_1``, and raises wire
capacitance by 12% on Metal2 to Metal5 and by 8% on TopMetal1 and TopMetal2.
A script writes the updated kit into the build folder from the installed one
(``make kit-eco``): Liberty of every corner and the cell LEF without the
banned cells, and the extraction rules and layer RC with the higher
capacitance. It stops if a cell that it must remove or a layer that it must
scale is missing.

The ECO keeps the outline, the pins, the macros, the power grid and the
clock trees of each level as frozen. Every ``inv_1`` and ``buf_1`` takes its
``_2`` twin in place, the delay cells become ``buf_2``, and each
``a221oi_1`` is split into an ``sg13g2_a22oi_1`` driving the inverted input
of an ``sg13g2_nor2b_1``, since no allowed cell has its function. Setup,
hold, slew and capacitance are then repaired with allowed cells under the
new capacitance. Only the new and resized cells move, and only their nets
are routed again. The equivalence tool proves each ECO netlist equal to its
frozen one.

The slice goes first, to its own sign-off, and its views are written again
from the ECO layout, one corner a session. The top's ECO then reads those
views and the ECO slice's GDS, so that the top cannot pass with frozen
slices inside. The slice's clock latency moves with the new capacitance
while the top's tree stays as frozen, so flat timing is run again on the ECO
layouts against the same boundary hold margin (0.05 ns). A pad that the
``fe_`` hold might need goes on the top's ``fe_`` nets at their port
buffers, which leaves the clock trees alone.

The frozen levels are signed off on the kit's own Liberty of each corner,
on which they are synthesized and repaired and their views are written.
Each ECO level is signed off on the updated kit: its platform LEF and its
corner Liberty are the updated ones, so a layout that kept a banned cell
cannot be read. Sign-off compares the final layout with the frozen one, which
still holds the banned cells; to read that start, each corner also takes the
six removed cells alone, written by the same script as a Liberty of their
own, and nothing else reads them. The comparison keeps the ports, pins, pin
order, outline, clock trees and logic, and the one layer without signals
(TopMetal1 in the slice, TopMetal2 at the top). Placement and the signal
layers change by design: new and resized cells move and their nets are
routed again. The logic comparison allows sizes, buffers and inverter pairs,
but an ``a221oi_1`` split into two cells is none of these, so every
register, macro input and output behind a split reads as changed. Those
points are traced from the split cells in the ECO netlist and listed as
exceptions, with the equivalence proofs as the reason: 321 in the slice, and
at the top 554 of the 557 traced, since the comparison finds three bits of
the sequencer's wait counter unchanged. The list is generated, and a check
fails when it no longer equals the trace.

The utilization target is one of placement, and the ECO does not place
again. A level's ECO utilization is its frozen placed cell area plus the
standard-cell area that the ECO adds, over the frozen placement's rows. The
added area is the cell area of the ECO's final layout less that of the
frozen final layout, each read on the LEF it was built on, with fill, decap
and tap cells left out, so every swap, split, resize, added or removed
buffer, antenna diode and tie cell counts. The routed layouts' utilization
is reported without a limit, as for the frozen design.

Area recovery. The swaps take the top about 2 points up, and the
kit's ``buf_2`` and ``inv_2`` cannot be made smaller, so each ECO takes out
area after the swaps and splits and before its repairs. It removes timing
repair buffers, load and slew buffers and inverter pairs, and downsizes
cells, one change at a time in a fixed order. The frozen layout is routed,
so a change is timed on extracted wires with the updated rules, at its
driver and at every load of the net that it merges. It is kept only if
every path through it keeps 0.5 ns of setup at slow beyond the flow's
measured offset to sign-off's maximum RC (0.34 ns at the top, 0.10 ns in
the slice), hold keeps 0.13 ns or loses nothing, and slew, load and fanout
stay within 0.6 ns, 0.3 pF and 8. A change whose net the slew repair on
global routes would buffer again is dropped. Fanout buffers, port buffers,
the ``fe_`` band, the clock trees, tie cells, the cones into and out of the
bank pins and the cones between the ports or slice pins and their
registers are not touched, so the bank hold budget and the top's share of
the slice-boundary budgets stay as they were. The setup repair that follows
changes only the cells of failing paths, since a repair that resizes every
cell would give the area back. A change that misses a guard after the final
route is excluded by name in the next run (``make recovery-exclusions``).

Functional ECO
--------------

Release 1.2 changes the output word's rounding to ties-to-even (Arithmetic)
by a functional ECO on the final top of the kit-update ECO, as the
configuration ``vbf_top_eco2``. The slices are untouched. The released
sources stay as they are, so that make rebuilds the frozen and kit-update
layouts from them and release 1.1's four configurations still sign off. The
change is a set of patches in ``eco/`` (the output format's RTL, the
testbench's new output rule with its rounding run, and the case files that
the model writes for the new rule), which make applies to a copy in the
build folder. ``designs/vbf_top_eco2.json`` names that copy.

No tool computes the patch. The patched RTL is synthesized on the updated
kit with the settings of the kit-update ECO's synthesis, and the
equivalence tool compares it with release 1.1's synthesis register by
register, which names the registers whose next state differs. Only
``u_accumulator.u_format.round_bit`` does. Its fan-in cone is traced in the
patched netlist back to nets that the routed top already holds: register
pins by register name, and nets of the same function in the cones of the
output format's registers, which a random simulation of both netlists
finds (1,024 patterns on shared register outputs). A routed net is tapped
only while its loads stay within the fanout limit of 8. The cone's cells are
copied into the routed database, the register's D pin moves to the new
cone, and the gates of the old cone that drive nothing afterwards are
removed.

The new cells start at the mean of the pins they connect to. Fill is taken
out within 6 um and one row of each such point, and every other cell is
locked while the new ones are legalized, so no start cell moves. Only the
nets of new cells and nets whose pins changed are routed again. The stage
stops on a router marker, an antenna violation or a tapped net over the
fanout limit, and reports the guards of the kit-update ECO on the flow's
extraction: 0.5 ns of setup at slow and 0.05 ns of hold at fast through
every new cell, and the bank hold budget of 0.3 ns at slow and fast. The
gaps are filled again under names of their own.

Sign-off compares the final layout with the kit-update ECO's and keeps the
ports, pins, pin order, outline, clock trees, placement and logic, with the
changed register and the removed cells as exceptions, and TopMetal2, which
holds the grid alone, under layers. The router moves neighbouring wires, so
no other layer is kept. The except list is written from the ECO's own
record of added, removed, resized and moved cells, each with its reason,
and a check fails when the two differ. Equivalence compares the final
netlist with the patched synthesis, and the RTL comparison takes the patched
RTL. Every target of the kit-update ECO still holds, with ECO utilization
taken as the frozen placed area plus the net cell area that both ECOs add.

Revision B
----------

Revision B is the function of the functional ECO with the host link's
resets mended (Resets), built again from synthesis on the updated kit with
spare cells at both levels, so that a later fix can be made in metal alone.
It drops into the chip in place of release 1.2. The reset change is a pair
of patches in ``eco/`` on the functional ECO's sources, and only the top's
RTL changes. The outline, the slice's size and positions, the channels,
every pin and the pin order, the banks' places and orientations, and the
power grid and its supply pins are those of release 1.2, and sign-off's
frozen comparison with release 1.2's layouts holds them.

Spares come in clusters of tied-off cells. A cluster holds two
``nand2_1``, two ``nor2_1``, two ``inv_2``, one ``xor2_1``, one ``mux2_1``,
two ``a21oi_1``, one ``o21ai_1`` and one ``buf_4``, and every other cluster
also a ``dfrbpq_1``. Every input is tied low through the cluster's own
``tielo`` cells, eight inputs at most on each, and every output is open.
A spare flop is clocked as an ordinary sink of the nearest gated clock
branch (the slice's lane or write-path gate, the top's accumulator or
transmit-delay gate), with D low and its reset held asserted, so it never
changes state. Spares are in no scan chain, never in a bank's keep-out, a
channel or the strip of the top's trunk repeaters, and nothing after
placement moves or changes them. The ``fe_`` band row of the top holds
single ``buf_2`` or ``inv_2`` spares in its gaps, about every 150 um, each
with its tie cell in the next gap.

Every logic cell outside the band should have a cluster within 150 um
(Manhattan distance between cell centres). Utilization at placement, with
the spares counted, stays within 52% +- 5 points, and where the window and
the reach conflict the window holds. Every other target of the frozen
design holds for revision B as it stands in this specification, with the
patched testbench.

Verification
------------

The testbench drives the block through its ports alone and checks every read
response and voxel word against the bit-exact model. Sign-off's mutant check
runs that bench on mutants drawn from the RTL of each level. In the slice
configuration every slice carries the mutant, and in the top configuration
it sits in the one instance where it was drawn. On the sources of release
1.2 the slice draws catch 27 of 30 and 18 of 20 mutants, and the top draws
28 of 30 and 17 of 20, after the check itself proved three more of the top's
equivalent and drew others in their place.

Every survivor of those draws is equivalent at the block's ports, so none of
them has a test. The numbers below are those of the check's own list, and
the reasons rest on the sections Pipeline schedule and Acquisition.

Five survivors only change when a slice bank is enabled or when its read port
is loaded. The lanes capture the read port on every lane clock, but a voxel
uses only the four words captured in the cycles after its own four reads,
and those reads are the same with or without the mutant. A word read in any
other cycle reaches only the slice sum of an empty slot, and the top
captures ``sum_data`` only for issued voxels. The bank's ``write`` is never
high outside acquisition, so no mutant here writes a word that the design
does not.

=========== =================================== ====================================================
Survivor    Mutation                            Why no port shows it
=========== =================================== ====================================================
slice 1     bank 3 enabled in every cycle of    The extra cycles are reads, which leave the bank's
            acquisition (``write`` stuck at 1   contents alone. The lane clock overlaps acquisition
            in ``collecting ? write :           only in the few cycles before the first issue, so
            read_enable``)                      these words reach empty slots alone.
slice 6     ``A_REN`` of bank 1 stuck at 1      Each write also loads the written word onto the read
                                                port, which the voxel's own read loads again before
                                                use.
slice 104   bank 0 enable stuck at 1            The bank reads in every cycle that it does not write.
                                                This costs power and nothing else.
top 12      ``A_REN`` of bank 0 in              As slice 6.
            ``u_slice3`` stuck at 1
top 106     bank 2 enable in ``u_slice0``       As slice 104.
            stuck at 1
slice 17    sample counter bit 5 stuck at 0 in  The count wraps from 32 to 1 and never reaches 1,025,
            its increment                       so the slice still takes strobes in the three cycles
                                                after the 1,025th, until its last write ends. The
                                                front end may not strobe there (Acquisition).
                                                ``tests/acquisition_rest_proof.sv`` proves the
                                                outputs of the acquisition equal under that rule
                                                alone.
slice 107   ``vox_valid`` inverted as the load  ``z_q`` then loads in the three cycles of a slot
            enable of ``z_q``                   without ``vox_valid`` instead of the one with it.
                                                The square takes ``z_q`` only two cycles after
                                                ``vox_valid``. The top raises ``vox_valid`` at most
                                                once a slot and holds ``vox_z`` for the whole slot,
                                                so by then both have loaded the same value.
top 109     ``valid_q[13]`` of ``u_slice3``     The gather base reloads in every cycle instead of
            stuck at 1 as the gather base's     once a voxel. ``vox_delay`` holds one voxel for a
            load enable                         whole slot and the slice's delay register follows it
                                                one cycle later, while the strobe phase is fixed for
                                                the pass. All four gather cycles of a voxel therefore
                                                see the same base.
top 15      ``stage1`` of the link's core       ``core_rst_sync_n`` leaves reset one ``core_clk``
            reset synchronizer never reset      edge early. It releases only the slices, the register
                                                file and the slab count, which can change through
                                                the decoder, the sequencer or the root gates alone.
                                                Those stay in reset on ``core_link_rst_n``, whose
                                                synchronizer is untouched and releases at the same
                                                edge as the unmutated ``core_rst_sync_n`` or later.
top 97      ``strobe_q`` of ``u_slice2`` never  The acquisition reads ``strobe_q`` only while
            reset                               ``open_q`` or ``collecting`` is high, and the reset
                                                clears both. They rise only after ``acq_open``, many
                                                cycles after the root gates open again, and by then
                                                ``strobe_q`` holds ``fe_strobe``.
=========== =================================== ====================================================

Beside the reasons, we simulated each survivor next to the unmutated block on
all nine runs of the bench, from a start of zeros and from a start of ones,
and again with seeds 2 and 3 on the packets, window, compound, resets, phases
and stall runs. We compared every output at every edge of both clocks, and no
output differed in any run. Slice 17 also gave the unmutated block's outputs
in the window run with the rest rule broken (``+strobe_rest`` set to 0, 1 and
2), where both versions write the same wrong voxels.
