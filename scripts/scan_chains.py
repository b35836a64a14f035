# ---------------------------------------------------------------------------
# scan_chains.py : chain table and broken-link netlist copies
# ---------------------------------------------------------------------------
import argparse
import re
import sys

CHAINS      = 12
AXI_CLOCK   = "axi_clk"
CORE_CLOCK  = "core_clk"


def read_chains(path):
    chains = {}
    current = None
    in_flops = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "chain" and len(words) == 2:
                current = {"flops": []}
                chains[int(words[1])] = current
                in_flops = False
            elif current is None:
                continue
            elif words[0] == "flops":
                in_flops = True
            elif in_flops:
                current["flops"].append(words[0])
            elif words[0] == "clock":
                current["clocks"] = words[1:]
            elif words[0] == "lockup":
                current["lockup"] = (words[1], int(words[2]))
            elif words[0] in ("length", "first", "last"):
                current[words[0]] = words[1]
    if sorted(chains) != list(range(CHAINS)):
        sys.exit(f"scan_chains: {path} holds chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    for number, chain in chains.items():
        clocks = chain.get("clocks", [])
        if not clocks or any(clock not in (CORE_CLOCK, AXI_CLOCK) for clock in clocks):
            sys.exit(f"scan_chains: chain {number} has no known clock")
        if len(clocks) != len(set(clocks)) or (len(clocks) > 1) != ("lockup" in chain):
            sys.exit(f"scan_chains: chain {number} crosses {clocks} without exactly one lockup latch a crossing")
        if int(chain["length"]) != len(chain["flops"]):
            sys.exit(f"scan_chains: chain {number} lists {len(chain['flops'])} flops, length {chain['length']}")
    return chains


# One word a chain for $readmemh: bit 31 selects axi_clk at the chain input,
# bit 30 at its output, bits 23:0 give the length. The lockup latch of a
# crossing chain adds no shift cycle, because both clocks rise together.
def write_table(chains, path):
    with open(path, "w") as handle:
        for number in range(CHAINS):
            chain = chains[number]
            word = ((1 << 31 if chain["clocks"][0] == AXI_CLOCK else 0)
                    | (1 << 30 if chain["clocks"][-1] == AXI_CLOCK else 0) | len(chain["flops"]))
            handle.write(f"{word:08x}\n")


# ---------------------------------------------------------------------------
# Broken link
# ---------------------------------------------------------------------------
# The SI pin of one flop moves to the Q net of the flop two places ahead of
# it, so the flop between them drops out and the chain is one flop short.
def instance_span(text, name):
    pattern = re.compile(r"^\s*\S+\s+\\?" + re.escape(name) + r"\s+\(", re.MULTILINE)
    match = pattern.search(text)
    if not match:
        sys.exit(f"scan_chains: {name} is not in the netlist")
    end = text.index(");", match.end())
    return match.start(), end


def pin_net(text, span, pin):
    match = re.search(r"\." + pin + r"\(([^()]*)\)", text[span[0]:span[1]])
    if not match:
        sys.exit(f"scan_chains: no {pin} pin in {text[span[0]:span[1]].split('(')[0].strip()}")
    return match


def break_link(chains, chain_number, netlist, output):
    flops = chains[chain_number]["flops"]
    crossing = chains[chain_number].get("lockup", ("", -10))[1]
    position = len(flops) // 2
    while any("stage1_reg" in flops[index] or "stage2_reg" in flops[index] or "u_sync" in flops[index]
              or index == crossing for index in range(position - 2, position + 1)):
        position += 1
    victim, dropped, source = flops[position], flops[position - 1], flops[position - 2]

    with open(netlist) as handle:
        text = handle.read()
    source_net = pin_net(text, instance_span(text, source), "Q").group(1).strip()
    span = instance_span(text, victim)
    scan_input = pin_net(text, span, "SCD")
    start = span[0] + scan_input.start(1)
    end = span[0] + scan_input.end(1)
    text = text[:start] + source_net + " " + text[end:]
    with open(output, "w") as handle:
        handle.write(text)
    print(f"scan_chains: chain {chain_number} broken, {victim}/SCD moved to {source}/Q, {dropped} bypassed")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True, help="chain report of the stitch stage")
    parser.add_argument("--table", help="chain table to write for the testbench")
    parser.add_argument("--netlist", help="netlist to copy with one link broken")
    parser.add_argument("--break-chain", type=int, help="chain whose link is broken")
    parser.add_argument("--output", help="broken netlist")
    arguments = parser.parse_args()

    chains = read_chains(arguments.chains)
    if arguments.table:
        write_table(chains, arguments.table)
    if arguments.break_chain is not None:
        if not (arguments.netlist and arguments.output):
            sys.exit("scan_chains: --break-chain needs --netlist and --output")
        break_link(chains, arguments.break_chain, arguments.netlist, arguments.output)


if __name__ == "__main__":
    main()
