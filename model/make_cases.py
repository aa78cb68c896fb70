#!/usr/bin/env python3
"""Write the testbench case files in tests/cases from the reference model."""

import argparse
import os
import sys

import vbf_model as model

CASES_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "tests", "cases")


def write(name, value):
    return (model.ADDRESS[name], value & 0xFFFF)


def workload():
    # Units are 2^-3 samples (7.7 um). The array is centred on 0 and the slab
    # spans 10.0 to 16.0 mm in depth with 0.4 mm steps.
    writes = [
        write("COMPOUND", 1),
        write("OUT_SHIFT", 3),
        write("WINDOW", 330),
        write("APERTURE", 128),
        write("PITCH", 26),
        write("ORIGIN", -820),
        write("MASK0", 0xFFDF),
        write("MASK1", 0xBFFF),
        write("MASK2", 0xFFFD),
        write("MASK3", 0x7FFF),
        write("X0", -806),
        write("Y0", -390),
        write("Z0", 1298),
        write("DX", 52),
        write("DY", 52),
        write("DZ", 52),

        # source 0, 6.0 mm behind, receive along x
        write("LAT[0]", 0),
        write("DEPTH[0]", 780),
        write("CORR[0]", -780),
        write("ORIENT[0]", 0),

        # source 1, 9.0 mm behind and 0.4 mm off axis, receive along y
        write("LAT[1]", 52),
        write("DEPTH[1]", 1170),
        write("CORR[1]", -1170),
        write("ORIENT[1]", 1),
    ]
    transmits = [
        model.Transmit(source=0, phases=(0, 1, 2, 3)),
        model.Transmit(source=1, phases=(2, 0, 3, 1)),
    ]
    return model.Case(seed=0x5EED, writes=writes, transmits=transmits)


CASES = {
    "workload": workload,
}


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", metavar="NAME",
                        help=f"cases to write, default all ({', '.join(sorted(CASES))})")
    parser.add_argument("--out", default=CASES_DIR,
                        help="directory for NAME_setup.hex and NAME_expect.hex")
    parser.add_argument("--rounding", default=model.ROUNDING, choices=model.ROUNDING_RULES,
                        help=f"rule for ties of the output word, default {model.ROUNDING}")
    arguments = parser.parse_args(argv)
    unknown = [name for name in arguments.names if name not in CASES]
    if unknown:
        parser.error(f"unknown case {', '.join(unknown)}")
    arguments.names = arguments.names or sorted(CASES)

    os.makedirs(arguments.out, exist_ok=True)
    for name in arguments.names:
        case = CASES[name]()
        statistics = model.Statistics()
        setup_path = os.path.join(arguments.out, f"{name}_setup.hex")
        expect_path = os.path.join(arguments.out, f"{name}_expect.hex")
        model.write_hex(setup_path, model.setup_words(case))

        # The expected slab is computed from the file just written, so the
        # setup file alone decides it.
        words = model.expect_words(model.read_setup(setup_path), model.Format(model.FRAC_BITS), statistics,
                                   arguments.rounding)
        model.write_hex(expect_path, words)

        print(f"{name}: {len(case.writes)} register writes, {len(case.transmits)} transmits")
        print(f"  rounding            {arguments.rounding}")
        for line in statistics.lines():
            print(f"  {line}")
        print(f"  active per transmit {statistics.per_transmit_active}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
