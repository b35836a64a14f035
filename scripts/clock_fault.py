# ---------------------------------------------------------------------------
# clock_fault.py : copy of a routed tree with one delayed branch
# ---------------------------------------------------------------------------
import argparse
import sys
from pathlib import Path

import openroad

sys.path.insert(0, str(Path(__file__).resolve().parent))
from clock_report import session  # noqa: E402

DELAY_CELL = "sg13g2_dlygate4sd3_1"
GATE_CELL  = "sg13g2_slgcp_1"
FEWEST     = 3            # buffers swapped, about 0.7 ns each at the slow corner

parser = argparse.ArgumentParser(description="Damage the clock tree ahead of one register")
parser.add_argument("--odb", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

tcl = session()
tcl(f"read_db {args.odb}")
block = openroad.get_db_block()
delay = openroad.get_db().findMaster(DELAY_CELL)


def buffers_ahead(pin):
    """The buffers from the clock port down to a pin, nearest first, through clock gates."""
    found = []
    net = pin.getNet()
    while net is not None and net.getFirstOutput() is not None:
        driver = net.getFirstOutput().getInst()
        if driver.getMaster().getName() == GATE_CELL:
            net = driver.findITerm("CLK").getNet()
            continue
        inputs = [term for term in driver.getITerms() if term.isInputSignal()]
        if len(inputs) != 1:
            break
        found.append(driver)
        net = inputs[0].getNet()
    return found


# The register behind the most buffers, so that its branch is the longest
# and carries the latest arrival or one close to it
clocked = [inst.findITerm("CLK") for inst in block.getInsts()
           if inst.findITerm("CLK") is not None and inst.getMaster().getName() != GATE_CELL]
if not clocked:
    sys.exit("clock_fault: no register with a CLK pin in the database")
branches = {term.getInst().getName(): buffers_ahead(term) for term in clocked}
name = max(branches, key=lambda register: (len(branches[register]), register))
branch = [inst for inst in branches[name] if inst.getMaster().getMTermCount() == delay.getMTermCount()]

# Every buffer of the branch becomes a delay cell of the same pins. The
# wires stay as routed, but the new pin shapes miss their ends, so the copy is
# timed with the extraction of the undamaged database.
swapped = 0
for inst in branch:
    if inst.getMaster().getName().startswith("sg13g2_buf") and inst.swapMaster(delay):
        swapped += 1
if swapped < FEWEST:
    sys.exit(f"clock_fault: only {swapped} buffers ahead of {name}, too few to be sure of the fault")

tcl(f"write_db {args.out}")
print(f"clock_fault: {swapped} buffers ahead of {name} swapped for {DELAY_CELL}, written to {args.out}")
