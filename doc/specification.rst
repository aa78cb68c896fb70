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

The ports, registers and packets are given in the interface description
(``doc/interface.rst``). This document gives the arithmetic, the schedule and
the behaviour that the bit-exact reference model (``model/vbf_model.py``)
implements.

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

``FRAC_BITS`` (F) is a localparam of ``vbf_pkg``. It is 2 in this design and
may be 1 to 3. Every distance and coordinate is an integer in units of
2^-F of the distance that sound travels in one sample period (c / 25 MHz,
61.6 um at 1540 m/s). With F = 2 one unit is a quarter sample.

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

   O = clamp((A + r) >>> SHIFT, -32768, 32767),   r = SHIFT > 0 ? 2^(SHIFT-1) : 0

where >>> is an arithmetic shift and SHIFT is ``OUT_SHIFT``. A compound of
length 1 therefore sends the sums of its single transmit.

Example (F = 2). A voxel at x = 0, z = 400 (100 samples deep) seen by an
element at e = -120 (30 samples to the side) has
R = isqrt(120^2 + 400^2) = 417, that is 104.25 samples.

Acquisition
-----------

Each slice k takes the samples of its 16 channels from ``fe_data`` whenever
``fe_strobe[k]`` is sampled high. The front end must drive ``fe_strobe[k]``
high in exactly one cycle of every four, with a constant phase, from the
window opening until the acquisition ends.

Let t_seq be the ``core_clk`` edge at which the block accepts ``seq_start``
(see Compound sequence). The window opens at edge t_open = t_seq + 4 W.
Sample 0 of slice k is the one whose strobe is sampled at the first edge at or
after t_open, and phi_k (0 to 3) is the number of cycles from t_open to that
edge. Samples 1 to 1024 follow on the next 1,024 strobes, 1,025 strobes in all.
The phase enters the gather index, so transmits whose strobe phase differs
still line up to a quarter sample.

The acquisition ends at the edge that samples the last strobe of the slowest
slice. Acquisition and beamforming never overlap in a bank: the pass starts
when all 1,025 samples of every slice are written.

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
the issue register. With F = 2:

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

The issue-to-sum latency is 22 cycles against a budget of 24. With F = 3 the
root has 8 stages and the latency is 23. A root stage that resolved one bit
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
   ``seq_ready``. An ARM while a compound is in progress is ignored.
3. The block accepts ``seq_start`` at an edge where ``seq_start`` is 1,
   ``seq_ready`` is 1 and no ``seq_start`` was accepted at the edge before.
   ``seq_source`` is sampled at the same edge. ``seq_ready`` is low from the
   next edge on, and ``seq_start`` is ignored while it is low.
4. The slices acquire 1,025 samples (see Acquisition).
5. The pass computes all 8,192 voxels in order, one each 4-cycle slot. For
   t < L-1 the accumulator is written. When the last voxel of a pass other
   than the last is written, ``seq_ready`` rises for the next transmit.
6. The last pass sends a slab packet. Before its first voxel is issued the
   block finishes a read response already begun, writes the slab header into
   the output FIFO, and holds further responses until the slab packet ends.
   The sequencer then issues a voxel only at a slot boundary at which the
   output FIFO has room for it and every voxel in flight.
7. When the last voxel word is in the output FIFO, ``seq_done`` pulses for
   one cycle, the root clock gates close and the block is idle again.

Every issued voxel carries a valid bit down the pipeline beside the delayed
issue counter, so a stalled slot writes and sends nothing.

Throughput. A pass takes 8,192 slots of 4 cycles and the pipeline latency, and
must end within 4 x 8,192 + 64 = 32,832 cycles of the end of acquisition. The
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
``host_clk``    20 ns     asynchronous to ``core_clk``; setup uncertainty
                          0.6 ns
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

Crossings. The host link crosses between the clocks through two asynchronous
FIFOs with Gray-coded pointers and two-flop synchronizers (``vbf_sync``). No
other signal crosses, apart from the resets.

Resets
------

``core_rst_n`` and ``host_rst_n`` are active low and asserted asynchronously.
Each has a two-flop synchronizer (``vbf_reset_sync``) in its own domain, and
each is also passed into the other domain through a synchronizer of that
domain. ``test_mode`` bypasses the synchronizers.

Each reset must be held low for at least 40 ns, two ``host_clk`` periods.
Assertion acts at once in both domains. Release takes effect two edges of each
domain's clock later, so ``host_in_ready`` can rise no earlier than the third
``host_clk`` edge after the later of the two resets ends.

============================ =============================================================
Event                        Effect
============================ =============================================================
``core_rst_n`` low           Every core register returns to its reset value, and the
                             register file to its defaults. A compound in progress is
                             lost, and a slab packet being sent ends early. Both FIFOs
                             are emptied on both sides. ``host_in_ready``,
                             ``host_out_valid``, ``seq_ready`` and ``seq_done`` are low.
                             The input packet framer (``host_clk``) keeps its state.
``host_rst_n`` low           The host side of both FIFOs and the input packet framer are
                             cleared. In the core domain the core side of both FIFOs,
                             the packet decoder, the response queue and the output
                             framer are cleared, and a compound in progress is aborted:
                             the sequencer returns to idle and the root gates close. The
                             register file keeps its values. ``host_in_ready`` and
                             ``host_out_valid`` are low.
both                         As a core reset, with the framer cleared too.
============================ =============================================================

No port accepts a transfer while the logic behind it is in reset:
``host_in_ready`` is low while either domain is in reset, ``host_out_valid``
is low likewise, and ``seq_ready`` is low while the core domain is in reset
or a host reset is being passed into it.

Packets cut by a reset. A write takes effect only when its data word has been
decoded, so a packet cut by a reset writes nothing. The framer in the
``host_clk`` domain marks the first word of every packet, and is cleared only
by ``host_rst_n``. After a core reset the decoder discards words until it sees
a marked first word, so the rest of a packet cut by that reset is dropped and
the next packet is decoded from its header.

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
