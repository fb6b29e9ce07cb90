import re
import sys
from pathlib import Path

CHAIN_COUNT = 8
SKEW_STEP_NS = 3


def fail(message):
    print(f"FAIL scan_shift: {message}")
    sys.exit(1)


def verilog_name(db_name):
    return db_name.replace("\\", "")


def clock_name(root):
    match = re.search(r"(?:clock_controller|clock_mux)_(\w+)/", root)
    return f"clk_{match.group(1)}" if match else root


# TRACE
def read_trace(path):
    chains = {chain: [] for chain in range(CHAIN_COUNT)}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 7:
            fail(f"unparsed trace line: {line}")
        chain, position, kind, name, master, inversions, clock = fields
        element = {"kind": kind, "name": name, "master": master, "inverted": int(inversions)}
        if kind != "port":
            root, clock_inversions = clock.rsplit(" ", 1)
            element["clock"] = (root, int(clock_inversions))
        chains[int(chain)].append(element)
    return chains


def check_chain(chain, elements):
    errors = []
    if not elements or elements[-1]["kind"] != "port":
        return None, [f"chain {chain} does not reach scan_out[{chain}]"]

    depth = 0
    domains = []
    lockups = 0
    crossings = []
    last_flop = None
    pending_latch = None
    for element in elements[:-1]:
        if element["kind"] == "latch":
            if last_flop is None:
                errors.append(f"chain {chain} starts with lockup latch {element['name']}")
            elif element["clock"] != last_flop["clock"]:
                errors.append(f"chain {chain}: lockup latch {element['name']} is not on the clock of {last_flop['name']}")
            if pending_latch is not None:
                errors.append(f"chain {chain}: two latches in a row at {element['name']}")
            if not re.match(r"sky130_fd_sc_hd__dlxtn_\d+$", element["master"]):
                errors.append(f"chain {chain}: {element['name']} is {element['master']}, not a dlxtn lockup latch")
            pending_latch = element
            lockups += 1
            element["depth"] = depth
            continue

        depth += 1
        element["depth"] = depth
        if last_flop is not None and element["clock"] != last_flop["clock"]:
            if pending_latch is None:
                errors.append(f"chain {chain}: {last_flop['name']} to {element['name']} changes clock without a lockup latch")
            crossings.append((last_flop["clock"], element["clock"]))
        elif pending_latch is not None:
            errors.append(f"chain {chain}: lockup latch {pending_latch['name']} sits inside one clock domain")
        if not domains or domains[-1] != element["clock"]:
            domains.append(element["clock"])
        last_flop = element
        pending_latch = None

    if pending_latch is not None:
        errors.append(f"chain {chain}: lockup latch {pending_latch['name']} sits ahead of scan_out[{chain}]")
    if last_flop is None:
        errors.append(f"chain {chain} holds no flop")
        return None, errors
    elements[-1]["depth"] = depth
    summary = {
        "length": depth,
        "lockups": lockups,
        "domains": domains,
        "crossings": crossings,
        "last": last_flop["name"],
        "inverted": elements[-1]["inverted"],
    }
    return summary, errors


# CHAIN REPORT
def read_report(path):
    pattern = re.compile(
        r"chain (\d+): (\d+) flops, domains (.+), (\d+) lockup latches, ends at (\S+)$")
    report = {}
    for line in Path(path).read_text().splitlines():
        match = pattern.match(line.strip())
        if match:
            chain = int(match.group(1))
            report[chain] = {
                "length": int(match.group(2)),
                "domains": [name.strip() for name in match.group(3).split(",")],
                "lockups": int(match.group(4)),
                "last": match.group(5),
            }
        elif line.strip():
            fail(f"unparsed chain report line: {line}")
    return report


# NETLIST
INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+\s|[A-Za-z_]\w*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\((\\\S+\s|[^()]*)\)")


def read_netlist(text):
    instances = {}
    for match in INSTANCE.finditer(text):
        name = match.group(2).strip().lstrip("\\")
        pins = {pin: (net.strip() + " " if net.startswith("\\") else net.strip()) for pin, net in PIN.findall(match.group(3))}
        instances[name] = {"master": match.group(1), "pins": pins, "span": match.span()}
    return instances


def skew_netlist(text, instances, delays):
    edits = []
    declarations = []
    assignments = []
    for index, (root, delay) in enumerate(sorted(delays.items(), key=lambda item: item[1])):
        if delay == 0:
            continue
        instance_name, pin = root.rsplit("/", 1)
        instance = instances.get(verilog_name(instance_name))
        if instance is None or pin not in instance["pins"]:
            fail(f"clock root {root} not found in the netlist")
        late = f"scan_shift_skew{index}"
        start, end = instance["span"]
        block = text[start:end]
        old = f".{pin}({instance['pins'][pin]})"
        if block.count(old) != 1:
            fail(f"cannot rewire {root} in the netlist")
        edits.append((start, end, block.replace(old, f".{pin}({late})")))
        declarations.append(f" wire {late};\n")
        assignments.append(f" assign #{delay} {instance['pins'][pin]} = {late};\n")

    for start, end, block in sorted(edits, reverse=True):
        text = text[:start] + block + text[end:]
    header_end = text.index(");\n", text.index("module ")) + 3
    closing = text.rfind("endmodule")
    return (text[:header_end] + "".join(declarations) + text[header_end:closing]
            + "".join(assignments) + text[closing:])


def main():
    trace_path, report_path, netlist_path, sram_path, build = sys.argv[1:6]
    build = Path(build)

    chains = read_trace(trace_path)
    report = read_report(report_path)
    summaries = {}
    errors = []
    for chain in range(CHAIN_COUNT):
        summary, chain_errors = check_chain(chain, chains[chain])
        errors += chain_errors
        if summary is None:
            continue
        summaries[chain] = summary
        if chain not in report:
            errors.append(f"chain report has no line for chain {chain}")
            continue
        listed = report[chain]
        traced = {
            "length": summary["length"],
            "domains": [clock_name(root) for root, _ in summary["domains"]],
            "lockups": summary["lockups"],
            "last": summary["last"],
        }
        for key in ("length", "domains", "lockups", "last"):
            if traced[key] != listed[key]:
                errors.append(f"chain {chain}: traced {key} {traced[key]} but the chain report gives {listed[key]}")
    for message in errors:
        print(f"FAIL scan_shift: {message}")
    if errors:
        fail(f"{len(errors)} structural errors in the traced chains")

    lengths = [summaries[chain]["length"] for chain in range(CHAIN_COUNT)]
    for chain in range(CHAIN_COUNT):
        summary = summaries[chain]
        names = ", ".join(clock_name(root) for root, _ in summary["domains"])
        print(f"PASS scan_shift trace chain {chain}: {summary['length']} flops, {names}, "
              f"{summary['lockups']} lockup latches, matches the chain report")
    print(f"INFO scan_shift: {sum(lengths)} flops, chains of {min(lengths)} to {max(lengths)}")

    # CLOCK SKEW BY DOMAIN ORDER
    # Each domain's clock root is delayed further than the domain before it
    # along the chains, so that the capture clock of every forward crossing
    # arrives late and a missing lockup latch loses a bit.
    order = []
    for chain in range(CHAIN_COUNT):
        for root, _ in summaries[chain]["domains"]:
            if root not in order:
                order.append(root)
    delays = {root: SKEW_STEP_NS * index for index, root in enumerate(order)}
    for root in order:
        if root.startswith("port ") or "/" not in root:
            fail(f"clock root {root} is not a cell output and cannot be skewed")
        print(f"INFO scan_shift: {clock_name(root)} clock root {root} delayed by {delays[root]} ns")
    for chain in range(CHAIN_COUNT):
        for launch, capture in summaries[chain]["crossings"]:
            state = "capture clock late" if delays[capture[0]] > delays[launch[0]] else "capture clock early, hold side not exercised"
            print(f"INFO scan_shift: chain {chain} crosses {clock_name(launch[0])} to {clock_name(capture[0])}, {state}")

    # NETLIST COPY AND ELEMENT PROBES
    text = Path(netlist_path).read_text()
    instances = read_netlist(text)
    probes = []
    for chain in range(CHAIN_COUNT):
        for element in chains[chain][:-1]:
            instance = instances.get(verilog_name(element["name"]))
            if instance is None:
                fail(f"{element['name']} of chain {chain} is not in the netlist")
            if "Q" not in instance["pins"]:
                fail(f"{element['name']} has no Q connection in the netlist")
            label = verilog_name(element["name"]).replace("\\", "\\\\").replace('"', '\\"')
            probes.append(f"    check_element({chain}, {element['depth']}, 1'b{element['inverted']}, "
                          f"dut.{instance['pins']['Q']}, \"{label}\");\n")
    (build / "netlist_skewed.v").write_text(skew_netlist(text, instances, delays))

    with open(build / "chains.svh", "w") as header:
        header.write("// Generated by tests/scan_shift/prepare.py from the chain trace.\n")
        header.write(f"localparam int LONGEST = {max(lengths)};\n\n")
        header.write("function automatic int chain_length(input int chain);\n  case (chain)\n")
        for chain in range(CHAIN_COUNT):
            header.write(f"    {chain}: return {lengths[chain]};\n")
        header.write("    default: return 0;\n  endcase\nendfunction\n\n")
        header.write("function automatic logic output_inverted(input int chain);\n  case (chain)\n")
        for chain in range(CHAIN_COUNT):
            header.write(f"    {chain}: return 1'b{summaries[chain]['inverted']};\n")
        header.write("    default: return 1'b0;\n  endcase\nendfunction\n\n")
        header.write("task automatic check_elements;\n")
        header.writelines(probes)
        header.write("endtask\n")

    # SRAM MODEL COPY
    # Icarus binds the memory only when it is declared ahead of its first
    # use, and the model's access messages are turned off.
    model = Path(sram_path).read_text()
    memory = re.search(r"^reg \[DATA_WIDTH-1:0\]\s+mem \[0:RAM_DEPTH-1\];\n", model, re.M)
    anchor = re.search(r"^  parameter T_HOLD[^\n]*\n", model, re.M)
    verbose = re.search(r"parameter VERBOSE = 1", model)
    if not memory or not anchor or not verbose:
        fail("SRAM model has no memory declaration, T_HOLD or VERBOSE parameter")
    model = model.replace(memory.group(0), "")
    model = model.replace(anchor.group(0), anchor.group(0) + memory.group(0), 1)
    model = model.replace(verbose.group(0), "parameter VERBOSE = 0")
    (build / "sram_model.v").write_text(model)


if __name__ == "__main__":
    main()
