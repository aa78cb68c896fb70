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

![Placed top level: the four slices in a row along the south edge, the top's
banks and logic in the band to the north](doc/images/vbf_top_placed.png)

The design is **not signed off**. Both levels are placed at full size on the
designed floorplan; routing, GDS and the whole sign-off run are the open work
(see Status).

## Targets and results

Figures come from the runs named in the last column (runs/ has each record).
"Estimate" marks a figure that rests on placement parasitics or RTL activity.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Core clock, slow corner, 5% OCV | 10 ns | slice WNS +1.189 ns, top +0.151 ns at placement, ideal clocks | placement, `6221480` |
| Starting standard-cell utilization | 52% | slice 55.3%, top 56.7% at placement | placement, own script |
| Plain channels between slices | at most 50 um | 40.32 um | placement, own script |
| Issue to slice adder register | at most 24 cycles | 23 cycles | own latency bench |
| Slab pass | at most 32,832 cycles | 32,804 cycles | testbench workload run |
| Idle standard-cell power | at most 15% of full load | 7.5% (estimate) | own power script |
| Hold buffers | under 10% of cell area (4% frozen) | not yet measured on a routed top | |
| Static IR drop | 3% per rail (1.5% each level) | not yet measured | |
| Cells | slice about 15,000, top about 16,000 | 13,862 and 20,358 at synthesis | FRAC_BITS study |
| Banned cells after the kit update | none | ECO not yet run | |

## Status

- Specification, interface, design review table and integration notes:
  `doc/`.
- RTL (`rtl/`), bit-exact reference model (`model/`), self-checking
  testbench (`tb/`): all nine testbench runs pass on the RTL; coverage is
  99.7% of lines, and 27 of 30 mutants are caught.
- Layout: both levels synthesized, floorplanned, scan-stitched and placed
  (`flow/`, `constraints/`). Clock trees, routing, GDS, the slice's abstract
  from its routed layout, and the ECO are open.
- Sign-off: `signoff run --early` passes at both levels. No whole sign-off
  run has been made yet, so nothing is signed off.

## Building

The project needs the machine's installed tools: the sign-off command
`signoff`, the synthesis, place-and-route, equivalence and simulation tools
named in `tools/README.rst`, OpenROAD for pictures, Verilator, Python 3 and
the IHP SG13G2 kit under `$PDK_ROOT`.

| Command | What it does |
| --- | --- |
| `make place-slice` | slice from RTL to detailed placement |
| `make place-top` | top to detailed placement, with the slice's abstract |
| `make checks` | the project's own checks (scan, reset, latency, utilization, channels, hold cells, idle power, clock slew, flat timing) |
| `make signoff` | the whole sign-off of both levels, then the project's checks |
| `bash .ci/run` | the landing checks |

Each flow stage writes a database under `build/` and is redone only when the
content of its inputs changes.
