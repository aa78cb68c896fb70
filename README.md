# Mothallah-VBF

Mothallah-VBF is the volumetric delay-and-sum beamformer of a row-column 3D
ultrasound ASIC, on IHP SG13G2 at 100 MHz. It stores 1,025 samples of each of
64 receive channels per transmit, sums the 64 channels at every voxel's
round-trip delay with eighth-sample interpolation, compounds up to 16
transmits and sends each 8,192-voxel slab to the host. Four identical receive
slices (`vbf_slice`, a hardened partition with four sample banks each) sit
along the south edge, and the top level (`vbf_top`) holds the host link,
register file, voxel sequencer, transmit-delay pipeline, slice adder and a
compound accumulator with four more banks.

![Routed top level: the four slices in a row along the south edge, the top's
banks on the north edge and its logic in the band between](doc/images/vbf_top_routed.png)

**Release 1.1 is commit `4d8e67c`** (`runs/top-trunk-reset.rst`, section
"Release 1.1 run"); release 1.0 was commit `a401ef8` (`runs/eco-signoff.rst`).
Since release 1.0 the frozen levels are signed off on the kit's own
Liberty, both levels' constraints state the 0.2 ns clock-path slew limit,
the top's trunk has repeaters that keep every clock pin inside it, the
slices' synchronized reset has a branch of its own at the top, and the
kit-update ECO recovers area, so that the top's utilization after the ECO
is back inside its window. `make signoff SIGNOFF_FLAGS=--release` from a
clean checkout of `4d8e67c` with an empty build folder exited 0: SIGNOFF
PASS on all four configurations and every project check passing, frozen and
after the ECO, with the figures below; `make handoff` then wrote all 51
files. Sign-off's `lock` item was not applicable in that run, since the
checkout lay away from the locked files; `signoff run --only lock` passed
for all four configurations on a clean checkout of the same commit beside
them.

## Targets and results

Figures come from the runs named in the last column; `runs/` has each record
and `runs/signoff.csv` the recorded sign-off figures of all four
configurations. The release run gave the same figures. The recorded whole
sign-off runs were made on the working build, the
slices at commits `18928cc` (frozen) and `93c1857` (ECO), the top at
`14cdacc` (frozen) and `9f53bcd` (ECO), and the project's checks on the same
layouts.

| Target | Limit | Frozen | After the ECO | Run |
| --- | --- | --- | --- | --- |
| Sign-off | SIGNOFF PASS | slice PASS, top PASS | slice PASS, top PASS | whole runs with `--record`, `runs/clock-slew-liberty.rst`, `runs/eco-recovery.rst`, `runs/top-trunk-reset.rst` |
| Core clock, slow corner, 5% OCV, kit's Liberty | 10 ns | setup slack slice +1.371 ns, top +0.235 ns; hold +0.085 and +0.064 ns | setup +0.748 and +0.146 ns; hold +0.096 and +0.084 ns | whole sign-off |
| Flat timing across the hierarchy | slack not negative, 0.05 ns of hold at every slice boundary class | setup +0.368 ns slow; `fe_` hold +0.079 ns, broadcast +0.358 ns, `sum_` +0.066 ns fast | setup +0.286 ns slow; `fe_` hold +0.074 ns, broadcast +0.349 ns, `sum_` +0.225 ns fast | `make check-flat-timing`, `make check-flat-timing-eco` |
| Standard-cell utilization | 52% +- 5 points, at placement | slice 55.33%, top 55.4% after placement | frozen placement plus the cell area that the ECO adds: slice 56.58%, top 56.93% (routed 59.17% and 63.0%, no limit) | `make check-utilization`, `make check-utilization-eco`, `runs/eco-recovery.rst`, `runs/top-trunk-reset.rst` |
| Clock-pin slew | 0.2 ns on every clock path | 0.158 ns worst (slice 0.158 ns, top 0.158 ns), every corner and mode | 0.173 ns worst (slice; top 0.167 ns) | `make check-clock-slew`, `make check-clock-slew-eco`, `runs/top-trunk-reset.rst` |
| The top's share of the slice boundary budgets | 5.6 ns (6.0 ns less 0.4 ns of reserve), slow | broadcast 4.132 ns, synchronized reset 2.606 ns, `sum_` returns 2.838 ns | 4.334, 2.700 and 2.897 ns | `make check-top-share`, `make check-top-share-eco`, `runs/top-trunk-reset.rst` |
| Plain channels between slices | at most 50 um | 40.32 um | 40.32 um | `make check-channels` |
| Issue to slice adder register | at most 24 cycles | 23 cycles | 23 cycles (ECO netlists) | `make check-latency` |
| Slab pass | at most 32,832 cycles | 32,804 cycles | 32,804 cycles | testbench workload run in sign-off |
| Idle standard-cell power | at most 15% of full load | 11.9% (10.322 of 86.616 mW) | 11.8% (10.467 of 88.834 mW) | `make check-power`, `runs/top-trunk-reset.rst` |
| Hold buffers | under 10% of cell area (4% frozen) | slice 1.86%, top 0.40% | 2.30% and 0.78% | `make check-hold`, `make check-hold-eco` |
| Static IR drop | 3% per rail, 1.5% each level | summed 0.499% and 0.502% | summed 0.503% and 0.506% | sign-off `ir`, `make check-ir-sum` |
| Banned cells after the kit update | none | present in both levels | 0 and 0 | `make check-banned-cells` |
| Cells at synthesis | slice about 15,000, top about 16,000 | 13,858 and 20,350 | 14,345 and 20,507 on the updated kit | sign-off `size` |

## Status

- Specification, interface, design review table and integration notes are
  in `doc/`. The RTL is frozen at commit `6221480`, and the specification
  derives the die outline (4,324.32 x 2,162.16 um, slices of
  1,027.20 x 1,685.88 um) from 52% utilization at freeze.
- RTL (`rtl/`), bit-exact reference model (`model/`) and self-checking
  testbench (`tb/`): all runs pass on the RTL and on both netlists
  (sign-off `gatesim`); coverage and mutants pass at both levels.
- Layout (`flow/`, `constraints/`): both levels go from synthesis through
  scan, clock trees, routing, fill and GDS with no routing or DRC violation.
- The project's own checks (`make checks`, `make checks-eco`) pass on the
  routed layouts, frozen and after the ECO: scan shift through all 42
  chains, the four-state reset check, latency, utilization, channels, hold
  cells, idle power on gate-level activity, the clock-pin slew, flat timing
  on sign-off's parasitics with the boundary hold margins, the top's share
  of the slice boundary budgets, the slice's supply feeds, the summed IR
  drop and the strict antenna deck.
- Kit update (`flow/eco/`): `make kit-eco` writes the updated kit,
  `make eco-slice` and `make eco-top` apply it to the frozen layouts with
  area recovery (`make recovery-candidates` reports the candidates), and
  `make signoff-eco` signs both off and runs the project's checks on them
  (`make checks-eco`). Neither level holds a banned cell, each ECO netlist
  is proved equal to its frozen one, and sign-off's comparison with the
  frozen layout passes at both levels (`make eco-except`,
  `make check-eco-except`).
- Hand-off (`make handoff`): GDS, LEF, Liberty of each corner, netlist, SPEF
  of each corner and SDC of each mode for both levels, frozen and after the
  ECO, with the kit-update script (integration notes, Hand-off).
- Sign-off's `electrical` check does not apply a clock-path transition
  limit (its timer ignores it), so the project's clock-pin slew check is the
  only judge of that limit.
- The kit's extra DRC rules (`make drc-extra-top`, `make drc-extra-top-eco`)
  passed on the frozen and the ECO top's GDS: 862 rules, no marker
  (`runs/top-trunk-reset.rst`).
- Open: a release run that compares the lock in the same run (for release
  1.1 the lock was compared in a run of its own).

## Building

The project needs the machine's installed tools: the sign-off command
`signoff`, the synthesis, place-and-route, equivalence and simulation tools
named in `tools/README.rst`, OpenROAD for pictures, Verilator, Python 3 and
the IHP SG13G2 kit under `$PDK_ROOT`.

| Command | What it does |
| --- | --- |
| `make place-slice` | slice from RTL to detailed placement |
| `make place-top` | top to detailed placement, with the slice's abstract |
| `make route-slice gds-slice` | slice through routing and GDS |
| `make route-top gds-top` | top through routing and GDS |
| `make checks` | the project's own checks (scan, reset, latency, utilization, channels, hold cells, idle power, clock slew, flat timing, supply feeds, IR sum, strict antenna deck) |
| `make signoff` | every layout, the ECO's included, then the whole sign-off of both levels and of both ECO levels, one at a time, with the project's checks (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`; `SIGNOFF_FLAGS=--release` applies the release bars, and cannot record) |
| `make checks-eco` | the same checks, the IR sum and the ECO's own checks on the ECO layouts of both levels, with the updated kit (`runs/eco-checks.rst`) |
| `make recovery-candidates` | the area-recovery candidates of both ECO levels by class, on sign-off's parasitics (`runs/eco-recovery.rst`) |
| `make drc-extra-top`, `make drc-extra-top-eco` | the kit's extra DRC rules on the frozen and ECO top GDS, each in a run of its own (over an hour each) |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels, frozen and after the ECO, under `build/handoff` (integration notes, Hand-off) |
| `make cap-preview` | the frozen layouts timed flat and alone under the kit update's wire capacitance (after `make check-flat-timing`) |
| `bash .ci/run` | the landing checks |

Each flow stage writes a database under `build/` and is redone only when the
content of its inputs changes.
