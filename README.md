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

The frozen design **signs off** at both levels: one `make signoff` from a
clean checkout of commit `87512e9` rebuilt both levels from the RTL and gave
SIGNOFF PASS for `vbf_slice` and `vbf_top`, and every project check passed
(`runs/closure.rst`). After the kit-update ECO the design is **not signed
off**. Both ECO levels hold no banned cell and meet every timing target under
the new capacitance, but each ECO sign-off is OPEN on one item,
`frozen:logic`, which reads the frozen start with the updated kit's Liberty
and so cannot see the cells that the update removed. That item is in
`signoff/pending` with a 'tool:' reason for each level, and the equivalence of
each ECO netlist with its frozen one (`make equiv-slice-eco`,
`make equiv-top-eco`) stands in for it. The top's `levels` item is open
behind the slice's open run. Every project check passes on the ECO layouts
but utilization, which measures the routed ECO layouts against the window
meant for placement and stays as a listed miss. The frozen and ECO parts of
`make signoff` ran from clean checkouts of two commits (`87512e9` and
`1497c58`), not as one command. Release 1.0 is not cut, because its bars
need an empty pending list.

## Targets and results

Figures come from the runs named in the last column; `runs/` has each record
and `runs/signoff.csv` the recorded sign-off figures of all four
configurations. Frozen figures are from the layouts of commit `2318f92` (RTL
frozen at `6221480`) as the clean-checkout run of `87512e9` rebuilt and
signed them off. ECO figures are from the ECO of those layouts with the flow
of `bbcbcb2` (`runs/slice-eco.rst`, `runs/eco-top.rst`), signed off again
with the project's checks on them by `make signoff-eco` from a clean checkout
of `1497c58` (`runs/eco-checks.rst`).

| Target | Limit | Frozen | After the ECO | Run |
| --- | --- | --- | --- | --- |
| Sign-off | SIGNOFF PASS | slice PASS, top PASS | slice OPEN, top OPEN (`frozen:logic`, a tool limit) | whole sign-off of each configuration |
| Core clock, slow corner, 5% OCV | 10 ns | setup slack slice +1.532 ns, top +0.070 ns; hold +0.095 and +0.098 ns | setup +0.667 and +0.157 ns; hold +0.070 and +0.065 ns | whole sign-off |
| Flat timing across the hierarchy | slack not negative, 0.05 ns of hold at every slice boundary class | setup +0.395 ns slow; `fe_` hold +0.126 ns, broadcast +0.353 ns, `sum_` +0.241 ns fast | setup +0.355 ns slow; `fe_` hold +0.066 ns fast | `make check-flat-timing`, `make check-flat-timing-eco`, `runs/flat-timing.rst` |
| Starting standard-cell utilization | 52% | slice 55.3%, top 55.7% after placement (outline sized to 52.0% and 51.9%) | the frozen placement (the ECO does not place again); routed 58.95% and 63.4%, over the placement window, listed as a miss | `make check-utilization`, `runs/eco-checks.rst` |
| Plain channels between slices | at most 50 um | 40.32 um | 40.32 um | `make check-channels` |
| Issue to slice adder register | at most 24 cycles | 23 cycles | 23 cycles (ECO netlists) | `make check-latency` |
| Slab pass | at most 32,832 cycles | 32,804 cycles | 32,804 cycles | testbench workload run in sign-off |
| Idle standard-cell power | at most 15% of full load | 12.2% | 12.0% | `make check-power`, `runs/idle-power.rst` |
| Hold buffers | under 10% of cell area (4% frozen) | slice 1.48%, top 0.37% | 1.93% and 0.65% | `make check-hold`, `make check-hold-eco` |
| Static IR drop | 3% per rail, 1.5% each level | slice 0.030%, top 0.474%, summed 0.500% and 0.502% | slice 0.030%, top 0.48%, summed 0.507% and 0.510% | sign-off `ir`, `make check-ir-sum`, `runs/ir-drop.rst` |
| Banned cells after the kit update | none | slice 3,480, top 8,236 | 0 and 0 | `make check-banned-cells` |
| Cells | slice about 15,000, top about 16,000 | 13,858 and 20,350 at synthesis; 18,097 and 29,347 placed | 14,345 and 20,507 at synthesis on the updated kit; 18,373 and 29,678 placed | sign-off `size` |

## Status

- Specification, interface, design review table and integration notes are
  in `doc/`. The RTL is frozen at commit `6221480`, and the specification
  derives the die outline (4,324.32 x 2,162.16 um, slices of
  1,027.20 x 1,685.88 um) from 52% utilization at freeze.
- RTL (`rtl/`), bit-exact reference model (`model/`) and self-checking
  testbench (`tb/`): all nine runs pass on the RTL and on both netlists
  (sign-off `gatesim`); coverage and mutants pass at both levels.
- Layout (`flow/`, `constraints/`): both levels go from synthesis through
  scan, clock trees, routing, fill and GDS with no routing or DRC violation.
- The project's own checks (`make checks`) all pass on the routed layouts:
  scan shift through all 42 chains, the four-state reset check, latency,
  utilization, channels, hold cells, idle power on gate-level activity, flat
  timing on sign-off's parasitics with the boundary hold margins, the slice's
  supply feeds, the summed IR drop of both levels and the strict antenna
  deck. The clock-pin slew check is skipped with a printed reason, because
  no SDC sets a clock-path transition limit.
- Kit update (`flow/eco/`): `make kit-eco` writes the updated kit,
  `make eco-slice` and `make eco-top` apply it to the frozen layouts, and
  `make signoff-eco` signs both off and runs the project's checks on them
  (`make checks-eco`). Neither level holds a banned cell, and each ECO
  netlist is proved equal to its frozen one.
- Hand-off (`make handoff`): GDS, LEF, Liberty of each corner, netlist, SPEF
  of each corner and SDC of each mode for both levels, frozen and after the
  ECO, with the kit-update script (integration notes, Hand-off).
- Open: the two `frozen:logic` items of the ECO sign-off (a tool limit, in
  `signoff/pending`), the top ECO's `levels` item behind the slice's,
  the routed utilization of the ECO layouts against the placement window,
  the kit's extra DRC rules at the top (turned off for their run time), and
  release 1.0.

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
| `make signoff` | the whole sign-off of both levels and the project's checks, then the same for both ECO levels (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make checks-eco` | the same checks, the IR sum and the ECO's own checks on the ECO layouts of both levels, with the updated kit (`runs/eco-checks.rst`) |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels, frozen and after the ECO, under `build/handoff` (integration notes, Hand-off) |
| `make cap-preview` | the frozen layouts timed flat and alone under the kit update's wire capacitance (after `make check-flat-timing`) |
| `bash .ci/run` | the landing checks |

Each flow stage writes a database under `build/` and is redone only when the
content of its inputs changes.
