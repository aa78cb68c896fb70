Functional ECO: convergent rounding (release 1.2)
==================================================

Release 1.2 rounds the output word half to even instead of half up
(specification, Arithmetic). The change is made as a functional ECO on the
kit-update ECO's final top, as the configuration ``vbf_top_eco2``, while
``rtl/``, ``tb/``, ``tests/cases/`` and ``design.json`` stay as released.
The RTL change, the testbench's new rule with its rounding run and the
regenerated case files are patches in ``eco/`` that make applies to a copy
in ``build/vbf_top_eco2/src`` (``make eco2-source``).

Sizing
------

Before any layout both revisions were synthesized on the updated kit with
the kit-update ECO's settings. The release's netlist is
``build/vbf_top_eco/1_synth.v``, the patched one ``build/vbf_top_eco2/1_synth.v``.
The equivalence tool, given both and pairing registers by name, found one
point that differs, the D input of ``u_accumulator.u_format.round_bit``
(0.7 s, ``make build/vbf_top_eco2/differences.txt``).

The netlists' total areas differ by far more than the cone, because
synthesis maps the whole top again and moves cells everywhere (the count of
``dfrbpq_2`` alone went from 38 to 62). The cone was therefore measured on
its own with ``scripts/eco_cone.py``, traced from the register's D pin to
register outputs and to the D nets of unchanged registers. Two ways of
writing the sticky bit (any of bits S-2 to 0) were tried.

=========================================== ============ ========== ===========
Netlist                                      Total area   Cone       Cone area
                                             (um2)        cells      (um2)
=========================================== ============ ========== ===========
release 1.1 on the updated kit               1,419,959.4  47         447.8
patched, mask of bits below S-1              1,421,254.2  109        1,033.6
patched, prefix OR and a select              1,421,830.7  106        1,039.0
=========================================== ============ ========== ===========

A copied cone that stops only at registers brings its own selects of bit
S-1 and bit S of A, which the routed top already has. The cone script
therefore simulates both netlists on 1,024 random patterns of shared
register outputs and taps any routed net in the output format's cones with
the same signature as a net of the new cone. The routed nets are those of
``build/vbf_top_eco/final.v``, and the old cone of the changed register is
offered first, since its gates go unless a tap keeps them. The figures below
count the gates that the old cone loses after the D pin moves.

=========================================== ======= ========= ======== ==========
Patch on the routed top                      Added   Added     Removed  Net
                                             cells   um2       um2      um2
=========================================== ======= ========= ======== ==========
mask, with reuse                             50      469.7     157.6    +312.1
prefix OR and select, with reuse             29      282.9     21.8     +261.2
the same, taps within the fanout limit       30      290.2     21.8     +268.4
=========================================== ======= ========= ======== ==========

The prefix OR and select form was kept. Its cone reuses the shifter's bit 0
(bit S of A) and the existing select of bit S-1 through tapped nets, as the
plan expected. The headroom was read from ``make check-utilization-eco`` on
the kit-update ECO (``build/checks_eco/utilization/vbf_top.rpt``). The
frozen placed area is 444,651.0 um2 and the kit-update ECO adds
11,967.8 um2, so 57% of the 802,099 um2 of rows leaves 577.6 um2. The
patch needs 268.4 um2 with no buffer, because no tapped net goes over the
fanout limit.

Patch
-----

``make eco2-top`` runs ``flow/eco/top_eco2.tcl`` on
``build/vbf_top_eco/final.odb`` with the updated kit. The first layout
tapped ``_04227_``, an inverted accumulator bit with eight loads already, and
sign-off's electrical check failed with a fanout of 9 on ``_20348_/Y`` in
every mode and corner. The cone script now takes a routed net only while its
loads stay within 8 and picks the least loaded net of equal function. The
stage also stops on any tapped net over the limit. The second layout is the
one signed off.

========================================= ==========================
Item                                      Second layout
========================================= ==========================
cells added                               30
cells removed (old cone)                  2 (``_32598_``, ``_32599_``)
start cells resized or moved              0
fill cells taken out and refilled         147
nets routed again                         65
router markers, antenna violations        0, 0
cell area before and after                502,358.4 and 502,626.9 um2
========================================= ==========================

The stage's guards on the flow's extraction
(``build/vbf_top_eco2/reports/eco2_guards.rpt``, ``make check-eco2-guards``):

========================================= ========== ==========
Guard                                     Limit      Value
========================================= ========== ==========
bank hold, slow                           0.3 ns     1.065 ns
bank hold, fast                           0.3 ns     0.476 ns
setup through the new cells, slow         0.5 ns     3.360 ns
hold through the new cells, fast          0.05 ns    0.202 ns
========================================= ==========================
