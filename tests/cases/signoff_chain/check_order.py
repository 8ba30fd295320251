"""Order of the stage chain's make calls, from the fake make's record.

check_order.py CALLS STAGE: each line is 'START END --no-print-directory
VARIANT=V GOAL...'. A step may start only after every step whose files
it reads has ended, and the steps of a revision must all be there. Prints
FAIL with the first broken rule and exits 1.
"""
import sys

calls, stage = sys.argv[1], sys.argv[2]
top_first = "tdmr-spare-cells" if stage == "metal" else "tdmr-eco"
steps = {}
for number, line in enumerate(open(calls), 1):
    fields = line.split()
    if len(fields) < 5 or not fields[3].startswith("VARIANT="):
        sys.exit(f"FAIL signoff_chain_order: line {number} unread: {line.strip()}")
    variant = fields[3].split("=", 1)[1]
    goals = " ".join(fields[4:])
    # With STAGE=eco the partition's first two steps have the same goal
    occurrence = sum(1 for key in steps if key[:2] == (variant, goals))
    steps[(variant, goals, occurrence)] = (int(fields[0]), int(fields[1]))

rules = []
for v in ("base", "asym"):
    partition = (v, "trk-eco-abstract", 0)
    later = (v, f"trk-{stage}-abstract", 1 if stage == "eco" else 0)
    top = (v, top_first, 0)
    signoff = (v, "trk-signoff-status", 0)
    last = (v, f"tdmr-{stage} trk-{stage}-abstract", 0)
    rules += [(later, partition), (top, partition), (signoff, later), (signoff, top),
              (last, later), (last, top)]
for step, before in rules:
    for needed in (step, before):
        if needed not in steps:
            sys.exit(f"FAIL signoff_chain_order: no step {needed[1]} for {needed[0]}")
    if steps[step][0] < steps[before][1]:
        sys.exit(f"FAIL signoff_chain_order: {step[1]} of {step[0]} started before "
                 f"{before[1]} ended")
# The partition's later stages take one revision at a time
lanes = [steps[(v, f"trk-{stage}-abstract", 1 if stage == "eco" else 0)] for v in ("base", "asym")]
if lanes[0][0] < lanes[1][1] and lanes[1][0] < lanes[0][1]:
    sys.exit(f"FAIL signoff_chain_order: trk-{stage}-abstract of both revisions at once")
print(f"signoff_chain_order: {len(steps)} steps in order for STAGE={stage}")
