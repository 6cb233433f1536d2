#!/usr/bin/env python3
# The SRAM inputs' clk fan-in, traced through the flattened RTL with test_mode at 0.
import json
import sys

MACROS = 14
RESET_PORT = "rst_n"
CLOCK = "clk"
CONTROLLER_OUTPUTS = ("mem_rst_n", "logic_rst_n")
FLOP_DATA = {"D", "EN", "SRST", "CE"}
FLOP_ASYNC = {"ARST", "ALOAD", "AD", "SET", "CLR"}


def fail(message):
    print(f"SRAM FANIN FAIL: {message}")
    sys.exit(1)


def main(path):
    design = json.load(open(path))
    top = design["modules"].get("ntg_top")
    if top is None:
        fail("no module ntg_top in the netlist")

    # NETS
    port_of = {}
    for name, port in top["ports"].items():
        for bit in port["bits"]:
            if port["direction"] == "input" and isinstance(bit, int):
                port_of[bit] = name
    if RESET_PORT not in top["ports"] or "test_mode" not in top["ports"]:
        fail("rst_n or test_mode is not a port of ntg_top")
    test_mode = top["ports"]["test_mode"]["bits"][0]

    name_of = {}
    controller_bits = set()
    for name, net in top["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int):
                name_of.setdefault(bit, name)
        parts = name.split(".")
        if len(parts) >= 2 and parts[-1] in CONTROLLER_OUTPUTS and parts[-2] in ("u_core_reset", "u_reset_sync"):
            controller_bits.update(b for b in net["bits"] if isinstance(b, int))

    driver = {}
    directions = {}
    for cell_name, cell in top["cells"].items():
        dirs = cell.get("port_directions", {})
        directions[cell_name] = dirs
        for pin, bits in cell["connections"].items():
            if dirs.get(pin) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        driver[bit] = (cell_name, pin)

    cells = top["cells"]

    def is_flop(cell):
        return cell["type"].startswith(("$dff", "$adff", "$aldff", "$sdff", "$dffsr"))

    def is_macro(cell):
        return cell["type"].startswith("RM_IHPSG13")

    # CLOCK DOMAINS
    domain_cache = {}

    def clock_root(bit, depth=0):
        if bit in domain_cache:
            return domain_cache[bit]
        root = None
        if not isinstance(bit, int) or depth > 50:
            root = "?"
        elif bit in port_of:
            root = port_of[bit]
        elif bit in driver:
            cell_name, pin = driver[bit]
            cell = cells[cell_name]
            if cell["type"] == "sg13g2_slgcp_1":
                root = clock_root(cell["connections"]["CLK"][0], depth + 1)
            elif cell["type"] in ("$buf", "$pos"):
                root = clock_root(cell["connections"]["A"][0], depth + 1)
            else:
                root = "?"
        else:
            root = "?"
        domain_cache[bit] = root
        return root

    # TRACE THROUGH LOGIC
    def inputs_of(cell_name):
        cell = cells[cell_name]
        dirs = directions[cell_name]
        if cell["type"] == "$mux" and cell["connections"]["S"] == [test_mode]:
            return list(cell["connections"]["A"])
        bits = []
        for pin, pin_bits in cell["connections"].items():
            if dirs.get(pin) == "input":
                bits.extend(pin_bits)
        return bits

    # A bit follows the core reset asynchronously when it reaches rst_n
    # through logic and asynchronous flop controls only, and not through an
    # AND whose other input changes only at edges.
    async_cache = {}

    def edge_only(bit, visiting):
        if not isinstance(bit, int):
            return True
        if bit in port_of:
            return False
        if bit not in driver or bit in visiting:
            return True
        cell_name, _ = driver[bit]
        cell = cells[cell_name]
        if is_flop(cell):
            return not any(pin in cell["connections"] for pin in FLOP_ASYNC)
        if is_macro(cell):
            return True
        visiting.add(bit)
        result = all(edge_only(b, visiting) for b in inputs_of(cell_name))
        visiting.discard(bit)
        return result

    def follows_reset(bit, visiting):
        if not isinstance(bit, int):
            return False
        if bit in async_cache:
            return async_cache[bit]
        if bit in visiting:
            return False
        if bit in port_of:
            result = port_of[bit] == RESET_PORT
            async_cache[bit] = result
            return result
        if bit not in driver:
            async_cache[bit] = False
            return False
        visiting.add(bit)
        cell_name, _ = driver[bit]
        cell = cells[cell_name]
        if is_macro(cell):
            result = False
        elif is_flop(cell):
            result = any(follows_reset(b, visiting) for pin in FLOP_ASYNC
                         for b in cell["connections"].get(pin, []))
        elif cell["type"] in ("$and", "$logic_and") and len(cell["connections"]["A"]) == 1:
            first, second = cell["connections"]["A"][0], cell["connections"]["B"][0]
            result = ((follows_reset(first, visiting) and not edge_only(second, set()))
                      or (follows_reset(second, visiting) and not edge_only(first, set())))
        else:
            result = any(follows_reset(b, visiting) for b in inputs_of(cell_name))
        visiting.discard(bit)
        if result or not visiting:
            async_cache[bit] = result
        return result

    sys.setrecursionlimit(100000)

    # CORE_RESET OUTPUTS
    # Each must not follow the core reset. They see it only through held_q,
    # which is 0 except in the cycle after a release.
    controllers_bad = []
    for name, net in top["netnames"].items():
        parts = name.split(".")
        if len(parts) >= 2 and parts[-1] in CONTROLLER_OUTPUTS and parts[-2] in ("u_core_reset", "u_reset_sync"):
            if follows_reset(net["bits"][0], set()):
                controllers_bad.append(name)

    # FAN-IN OF THE MACRO INPUTS
    macros = [name for name, cell in cells.items() if is_macro(cell)]
    if len(macros) != MACROS:
        fail(f"expected {MACROS} SRAM macros, found {len(macros)}")

    start = []
    for name in macros:
        cell = cells[name]
        for pin, bits in cell["connections"].items():
            if directions[name].get(pin) == "input" and pin not in ("A_CLK", "A_BIST_CLK"):
                start.extend(bits)

    visited = set()
    flops = set()
    foreign = set()
    stack = list(start)
    while stack:
        bit = stack.pop()
        if not isinstance(bit, int) or bit in visited:
            continue
        visited.add(bit)
        if bit in controller_bits or bit in port_of or bit not in driver:
            continue
        cell_name, _ = driver[bit]
        cell = cells[cell_name]
        if is_macro(cell):
            continue
        if is_flop(cell):
            clock = clock_root(cell["connections"]["CLK"][0])
            if clock != CLOCK:
                foreign.add((cell_name, clock))
                continue
            flops.add(cell_name)
            for pin in FLOP_DATA:
                stack.extend(cell["connections"].get(pin, []))
            continue
        stack.extend(inputs_of(cell_name))

    if not flops:
        fail("no flop found in the fan-in of the SRAM inputs")
    unknown = sorted(name for name, clock in foreign if clock == "?")
    if unknown:
        fail(f"{len(unknown)} flops in the fan-in have a clock that could not be traced, first {unknown[0]}")

    bad = []
    for name in sorted(flops):
        cell = cells[name]
        if any(follows_reset(b, set()) for pin in FLOP_ASYNC for b in cell["connections"].get(pin, [])):
            bad.append(name)

    width = sum(int(cells[name]["parameters"].get("WIDTH", "1"), 2) for name in flops)
    print(f"macros {len(macros)}, core_reset outputs {len(controller_bits)} bits")
    print(f"fan-in flop cells {len(flops)} ({width} bits) on {CLOCK}, "
          f"{len(foreign)} cells of other clocks where the trace stops")
    for name in controllers_bad:
        print(f"core_reset output that follows the core reset ungated: {name}")
    for name in bad:
        print(f"cleared asynchronously by the core reset: {name}")
    if controllers_bad:
        print(f"SRAM FANIN FAIL: {len(controllers_bad)} core_reset outputs follow the core reset "
              "without a gating flop")
        sys.exit(1)
    if bad:
        print(f"SRAM FANIN FAIL: {len(bad)} of {len(flops)} flop cells in the fan-in of the SRAM inputs "
              "are cleared asynchronously by the core reset")
        sys.exit(1)
    print(f"SRAM FANIN PASS: none of {len(flops)} flop cells in the fan-in of the SRAM inputs "
          "is cleared asynchronously by the core reset")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        fail("usage: sram_fanin.py NETLIST.json")
    main(sys.argv[1])
