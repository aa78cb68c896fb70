Fractional delay bits and cell counts
=====================================

Synthesis of both levels at the commit that introduced the placed top
(``1abaf29``, RTL as committed there) with ``FRAC_BITS`` set to 1, 2 and 3 in a
copy of the package under the build folder. The slice is synthesized alone,
the top with the slices as black boxes. The counts are synthesis's own cell
report and include the macros (four banks at each level) and the buffers.

========== ============= ============= ================== ==================
FRAC_BITS  Slice cells   Top cells     Slice vs 15,000    Top vs 16,000
========== ============= ============= ================== ==================
1          11,349        19,274        -24.3%             +20.5%
2          12,496        19,715        -16.7%             +23.2%
3          13,862        20,358        -7.6%              +27.2%
========== ============= ============= ================== ==================

With F = 3 the whole block has 4 x 13,862 + 20,358 = 75,806 cells against
about 76,000 planned, and the two levels together lie nearest the plan
(a total deviation of 5,496 cells against 6,219 for F = 2 and 6,925 for
F = 1). We set ``FRAC_BITS`` = 3. The issue-to-adder latency becomes 23 cycles,
within the budget of 24.

The top stays about 4,000 cells above its plan whatever F is. Most of the
excess is the register file with its shadow copies (about 7,800 cells, 1,965
registers of them shadows and live registers), and the 3,726
``sg13g2_inv_1`` and 4,657 ``sg13g2_a22oi_1`` cells of the top's count are
mostly the registers' load-enable muxes. We neither pad the slice nor cut
the top's function, so the top stays above its planned size.

Reproduce with::

   make BUILD=build/frac/F3 SLICE_RTL="..." TOP_RTL="..." synth-slice synth-top

where the two lists name the package copy in place of ``rtl/vbf_pkg.sv``.
