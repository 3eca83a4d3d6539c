#!/usr/bin/env python3
"""Writes the two masked ZIP bad cases from the model's own tables."""
import json
import sys
from dataclasses import asdict, replace
from pathlib import Path

here = Path(__file__).resolve().parent
sys.path.insert(0, str(here.parents[2] / "model"))

from tables import PassSpec, Timeline, build, pass_to_json
from vpu_model import MSET, ZIP, Op

GENERATOR = "tests/cases/model/make_masked_zip_cases.py"


def write(name, case):
    text = json.dumps({"generator": GENERATOR, **case}, indent=1)
    (here / name).write_text(text + "\n")


# one fire of a masked ZIP loses its mask
op = Op(ZIP, eew=1, vd=16, vs1=0, nf=3, vl=70, vm=0, ma=0)
placed = Timeline().place_op(op)[0]
for cycle in placed.cycles:
    step = next((step for step in cycle.lanes if step.fire), None)
    if step:
        step.fire = replace(step.fire, mode="zip")
        break
write("gather_masked_zip_unmasked_fire.json",
      {"check": "gather", "seed": 5, "ops": [asdict(op)], "passes": [pass_to_json(placed)]})

# a masked ZIP fires on mask row 0 in the cycle of its MSET write
mset = Op(MSET, eew=3, vs1=30, vl=8)
first = build(PassSpec("mset", mset, (0,), 30, 0, label="MSET"), 0)
op = Op(ZIP, eew=3, vd=16, vs1=0, nf=2, vl=1, vm=0)
second = build(PassSpec("zip", op, source=0, destination=16, label="ZIP masked"), 1)
write("order_masked_zip_before_mask_write.json",
      {"check": "order", "passes": [pass_to_json(first), pass_to_json(second)]})
