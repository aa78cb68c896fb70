Mothallah-VBF interface
=======================

This is what the host, the pulser sequencer, the front end and the chip see
of the block. The arithmetic behind the voxel values, the schedule and the
reset rules are in the Mothallah-VBF specification.

Ports of ``vbf_top``
--------------------

All inputs except the clocks and resets are sampled on the rising edge of
their clock, and all outputs come from registers.

===================== ===== ====== ========== ==================================================
Port                  Width Dir    Clock      Function
===================== ===== ====== ========== ==================================================
``core_clk``          1     in                core clock, 100 MHz
``core_rst_n``        1     in     async      core reset, active low
``host_clk``          1     in                host link clock, 50 MHz
``host_rst_n``        1     in     async      host link reset, active low
``fe_data``           768   in     core_clk   samples, channel n in bits 12n+11 to 12n,
                                              signed; south edge
``fe_strobe``         4     in     core_clk   bit k marks a sample of slice k (channels
                                              16k to 16k+15)
``seq_start``         1     in     core_clk   the first element fires (one-cycle pulse);
                                              west edge
``seq_source``        4     in     core_clk   virtual source of this transmit, with
                                              ``seq_start``
``seq_ready``         1     out    core_clk   the block accepts ``seq_start``
``seq_done``          1     out    core_clk   one-cycle pulse when a compound ends
``host_in_data``      16    in     host_clk   packet word from the host; north edge
``host_in_valid``     1     in     host_clk
``host_in_ready``     1     out    host_clk
``host_out_data``     16    out    host_clk   packet word to the host
``host_out_valid``    1     out    host_clk
``host_out_ready``    1     in     host_clk
``test_mode``         1     in     static     opens every clock gate, bypasses reset
                                              synchronizers
``scan_en``           1     in     static     scan shift enable
``scan_in``           42    in     per chain  chains 0-31: slice k chain j at 8k+j;
                                              32-39 top core; 40-41 top host link
``scan_out``          42    out    per chain  as ``scan_in``; tied low in the RTL
===================== ===== ====== ========== ==================================================

Transfers on ``host_in`` and ``host_out`` are valid/ready: a word moves at a
``host_clk`` edge where both are 1. The sender holds the word and valid until
it moves. The block raises ``host_out_valid`` without waiting for
``host_out_ready``, and the host may do the same on ``host_in``.

Every port falls at once with its own domain's reset. After ``core_rst_n``
falls alone, ``host_in_ready`` and ``host_out_valid`` fall at the second
``host_clk`` edge (the third where the reset falls within a flop's setup
time of the first). A word that moves at that edge or an earlier one has
moved: an input word counts as a word of the packet that the reset cut and
is dropped with it, and an output word reaches the host whole. After
``host_rst_n`` falls alone, ``seq_ready`` and ``seq_done`` fall at the second
``core_clk`` edge in the same way. The specification (Resets) gives each
reset's minimum length and its effects.

Timing budgets at the ports of ``vbf_top``, counted from the mean clock
arrival at the registers:

============== ============== ============== =================================
Ports          Input delay    Output delay   Drive and load
============== ============== ============== =================================
``fe_*``       0 to 4.0 ns                   ``sg13g2_buf_4``, 10 fF
``seq_*``      0 to 5.5 ns    0 to 5.5 ns    ``sg13g2_buf_4``, 10 fF
``host_*``     0 to 9.0 ns    0 to 10.0 ns   ``sg13g2_buf_4``, 10 fF
============== ============== ============== =================================

Ports of ``vbf_slice``
----------------------

Every slice port is registered at the slice boundary. Cycles refer to the
schedule in the specification.

================ ============ ====== ===================================================
Port             Width        Dir    Function
================ ============ ====== ===================================================
``core_clk``     1            in     the slice's trunk of ``core_clk``, gated at the top
``core_rst_n``   1            in     synchronized core reset
``fe_data``      192          in     samples of the slice's 16 channels
``fe_strobe``    1            in     sample strobe
``slice_id``     2            in     slice number k, tied at the top
``vox_valid``    1            in     a voxel enters, cycle 1
``vox_u``        18           in     receive lateral coordinate u, cycle 1, signed
``vox_z``        MAG          in     sat(z), cycle 1
``vox_delay``    18           in     B, cycles 11 to 14, signed
``vox_half``     MAG          in     H, cycles 11 to 14
``cfg_origin``   16           in     ORIGIN, signed, static during a compound
``cfg_pitch``    10           in     PITCH, static during a compound
``cfg_mask``     16           in     MASK bits 16k to 16k+15, static during a compound
``acq_open``     1            in     one-cycle pulse: the window opens at this edge
``acq_pass``     1            in     high while the lanes must be clocked
``sum_data``     16+F         out    slice sum S_k, cycle 20, signed
``test_mode``    1            in
``scan_en``      1            in
``scan_in``      8            in
``scan_out``     8            out    tied low in the RTL
================ ============ ====== ===================================================

``acq_open`` is timed so that it reaches the slice's logic in the same cycle
as a strobe sampled at edge t_open. ``acq_pass`` is high from at least four
cycles before the first ``vox_valid`` of a pass until at least 24 cycles
after the last.

Slice port budgets follow from the top's: ``vox_``, ``cfg_`` and ``acq_``
inputs 6.0 ns, ``fe_`` inputs 4.5 ns, ``sum_`` outputs 6.0 ns.

Host packets
------------

Every packet starts with a header word. Bits 15 to 14 give its kind and bits
7 to 0 the register address. Bits 13 to 8 are ignored.

========== ========================= ======== ===================================
Kind       Header                    Words    Effect
========== ========================= ======== ===================================
write      ``10`` in bits 15 to 14   2        the second word is written to the
                                              register
read       ``01`` in bits 15 to 14   1        a read response is queued
none       ``00`` or ``11``          1        ignored
========== ========================= ======== ===================================

The block sends two kinds of packet on ``host_out``:

================= ===================================== ==================================
Packet            Header                                Then
================= ===================================== ==================================
read response     ``0xC0`` in bits 15 to 8, address     one word: the register value
slab              ``0x50`` in bits 15 to 8, slab count  8,192 words: O of voxels 0 to
                  (modulo 256), taken at edge           8,191 in order
                  t_open + 4,096 of the last transmit
                  and 0 after a core reset. A host
                  reset keeps it. A slab has used its
                  number once its header has entered
                  the output FIFO, even if a reset
                  cuts it before the header reaches
                  ``host_out``.
================= ===================================== ==================================

O is the output word of the specification (Arithmetic), rounded to nearest
with ties to even from release 1.2 on. Release 1.1 rounds ties up, so the two
releases send different words for a voxel whose low SHIFT bits of A are
exactly 2^(SHIFT-1), and the same words for every other voxel.

Registers
---------

Registers are 16 bits wide and live in the core domain. Unused bits read 0.
An address that is not listed ignores writes and reads 0. Writes to
read-only registers are ignored. The datapath registers (all but
``CONTROL`` and ``STATUS``) reach the datapath through shadow copies loaded
when a compound is armed.

============ ============ ====== ========== ===========================================
Address      Name         Bits   Reset      Function
============ ============ ====== ========== ===========================================
0x00         CONTROL      0      0          write 1 to bit 0 (ARM) to start a compound;
                                            reads 0
0x01         STATUS       7:0    0          read only: bit 0 busy (from the ARM until
                                            ``seq_done``), bit 1 ``seq_ready``, bit 2
                                            acquiring (from the accepted ``seq_start``
                                            until the pass begins at t_open + 4,103),
                                            bit 3 pass running (from then until
                                            ``seq_ready`` rises or ``seq_done``
                                            pulses), bits 7:4 transmit number t (steps
                                            when ``seq_ready`` rises for the next
                                            transmit, is kept after the compound ends
                                            and is 0 after either reset)
0x02         COMPOUND     3:0    0          compound length less one (L = 1 to 16)
0x03         OUT_SHIFT    3:0    0          right shift of the output word
0x04         WINDOW       9:0    1          window offset W in samples (0 acts as 1)
0x05         APERTURE     11:0   0xFFF      1/(2 F#) in units of 1/256
0x06         PITCH        9:0    0          element pitch, 2^-F units
0x07         ORIGIN       15:0   0          position of element 0, signed, 2^-F units
0x08-0x0B    MASK0-MASK3  15:0   0xFFFF     element mask, MASKj bit i is channel 16j+i
0x0C-0x0E    X0, Y0, Z0   15:0   0          first voxel's coordinates, signed
0x0F-0x11    DX, DY, DZ   9:0    0          voxel steps, unsigned
0x40+4s      LAT[s]       15:0   0          source s lateral position, signed
0x41+4s      DEPTH[s]     15:0   0          source s distance behind the aperture,
                                            unsigned
0x42+4s      CORR[s]      15:0   0          source s time correction, signed
0x43+4s      ORIENT[s]    0      0          source s orientation (0: receive along x)
============ ============ ====== ========== ===========================================

(s = 0 to 15, so the table spans 0x40 to 0x7F.)

Ordering
--------

The decoder takes one packet at a time, in arrival order. Where requests can
meet on one register or resource the outcome is as follows.

- A read returns the register's value after every earlier write in packet
  order, and no later one. A write and a read of the same address in two
  packets are therefore seen in the order sent.
- A write during a compound takes effect in the register at once and in the
  datapath at the next ARM.
- An ARM during a compound is ignored. An ARM whose data word is decoded
  before the edge that raises ``seq_done`` is ignored, and one decoded at or
  after that edge starts the next compound. An ARM during a host or core
  reset is not received.
- Read responses leave in request order. The response queue holds 4. While it
  is full the decoder takes no further words, so the input FIFO fills and
  ``host_in_ready`` falls. Writes behind the waiting read wait too.
- A read response and the slab packet never interleave. At edge
  t_open + 4,096 of the last transmit (specification, Compound sequence) a
  response already begun is completed, then the slab header is written into
  the output FIFO, and every response not yet begun waits until the slab
  packet ends.
- The order of a read response against ``seq_ready`` and ``seq_done`` is free:
  STATUS shows the state at the cycle the read is decoded.
- A write whose data word reached the core domain before a host reset may or
  may not take effect. The order is free, and a read settles it.
- ``seq_done`` pulses when the last voxel word enters the output FIFO, so up to
  33 words of the slab (32 in the output FIFO and the one on ``host_out``)
  may still be on their way to the host.
