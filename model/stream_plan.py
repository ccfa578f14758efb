#!/usr/bin/env python3
"""Write the stripe plan of the stream testbench (tests/wcc_stream_plan.svh) from the reference model."""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import reference as ref  # noqa: E402

OUT = Path(__file__).resolve().parent.parent / "tests" / "wcc_stream_plan.svh"
MAX_WIDTH = 12

# stripe sets: name, first slot, stripes, K
SETS = (
    ("PACED", 0, 31, 12),
    ("GOOD", 77, 1, 4),
    ("TOGGLE", 40, 170, 4),
)


def stripe_parity(slot, width, seeds):
    """P and Q of one stripe with the reset coefficients, through the model's own fragment path."""
    model = ref.Wcc()
    model.write(ref.CTRL, 1 | (width << 4))
    finished = None
    for index, seed in enumerate(seeds):
        result = model.fragment(slot, index, seed)
        if not result["good"]:
            raise ValueError(f"slot {slot} index {index}: the model calls the fragment bad")
        finished = result["finished"] or finished
    if finished is None or not finished.has_parity:
        raise ValueError(f"slot {slot}: the stripe does not finish with parity")
    return model.parity(finished)


def plan_text():
    rng = random.Random(20)
    slots, widths, seeds, p_beats, q_beats = [], [], [], [], []
    firsts = []
    for name, first_slot, count, width in SETS:
        firsts.append((name, len(slots), count))
        for number in range(count):
            slot = first_slot + number
            stripe_seeds = [rng.getrandbits(32) for _ in range(width)]
            p, q = stripe_parity(slot, width, stripe_seeds)
            slots.append(slot)
            widths.append(width)
            seeds += stripe_seeds + [0] * (MAX_WIDTH - width)
            p_beats += p
            q_beats += q

    def table(kind, name, values, digits):
        rows = ",\n".join(f"    {digits * 4}'h{value:0{digits}x}" for value in values)
        return f"localparam {kind} {name} [{len(values)}] = '{{\n{rows}\n  }};\n"

    lines = ["// Stripe plan of the stream testbench, written by model/stream_plan.py; do not edit\n",
             f"localparam int PLAN_STRIPES = {len(slots)};\n"]
    for name, first, count in firsts:
        lines.append(f"localparam int PLAN_{name}_FIRST = {first};\n")
        lines.append(f"localparam int PLAN_{name}_COUNT = {count};\n")
    lines.append(table("logic [7:0]", "PLAN_SLOT", slots, 2))
    lines.append(table("logic [3:0]", "PLAN_WIDTH", widths, 1))
    lines.append(table("logic [31:0]", "PLAN_SEED", seeds, 8))
    lines.append(table("logic [255:0]", "PLAN_P", p_beats, 64))
    lines.append(table("logic [255:0]", "PLAN_Q", q_beats, 64))
    return "".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default=str(OUT))
    parser.add_argument("--check", action="store_true", help="fail unless the file matches the model")
    arguments = parser.parse_args()
    text = plan_text()
    out = Path(arguments.out)
    if arguments.check:
        if not out.is_file() or out.read_text() != text:
            print(f"stream plan: {out} differs from the model; run model/stream_plan.py", file=sys.stderr)
            return 1
        print(f"stream plan: {out} matches the model")
        return 0
    out.write_text(text)
    print(f"stream plan: wrote {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
