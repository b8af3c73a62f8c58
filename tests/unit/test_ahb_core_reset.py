"""The AHB slave's fabric_clk registers see the core reset only through the core-in-reset flag.

Yosys (read_slang) elaborates rtl/kf_ahb.sv with rtl/kf_sync.sv to a word-level netlist, and a
walk over its JSON marks every signal that the core reset clears or sets asynchronously: the
ports core_rst_n and core_reset_n (kf_observer's synchronized core reset, which asserts together
with core_rst_n and is core_rst_n itself in test mode), the outputs of registers whose
asynchronous reset, set or load depends on them, and all combinational logic after those. No
fabric_clk register may be cleared or set through such a signal, nor take one through
combinational logic into its data, enable or synchronous reset. The one exception is the first
stage of the core-in-reset flag's synchronizer, which samples core_rst_n itself.
"""

import json
import os
import shutil
import subprocess

import pytest

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
SOURCES = ["rtl/kf_ahb.sv", "rtl/kf_sync.sv"]
TOP = "kf_ahb"
FABRIC_CLOCK = "fabric_clk"
CORE_CLOCK = "core_clk"
CORE_RESETS = ["core_rst_n", "core_reset_n"]
RAW_CORE_RESET = "core_rst_n"
FLAG_SYNCHRONIZER = "u_core_reset_sync."

# Word-level registers as proc leaves them: sampled ports and asynchronous ports.
REGISTERS = {
    "$dff": (["D"], []),
    "$dffe": (["D", "EN"], []),
    "$sdff": (["D", "SRST"], []),
    "$sdffe": (["D", "EN", "SRST"], []),
    "$sdffce": (["D", "EN", "SRST"], []),
    "$adff": (["D"], ["ARST"]),
    "$adffe": (["D", "EN"], ["ARST"]),
    "$aldff": (["D"], ["ALOAD", "AD"]),
    "$aldffe": (["D", "EN"], ["ALOAD", "AD"]),
    "$dffsr": (["D"], ["SET", "CLR"]),
    "$dffsre": (["D", "EN"], ["SET", "CLR"]),
}


def elaborate(tmp_path):
    yosys = shutil.which("yosys")
    if yosys is None:
        pytest.fail("yosys is not on PATH; the structural check of the AHB slave needs it")
    netlist = tmp_path / "kf_ahb.json"
    script = (f"read_slang {' '.join(SOURCES)} --top {TOP}; hierarchy -top {TOP}; proc; flatten; "
              f"opt_clean; write_json {netlist}")
    result = subprocess.run([yosys, "-q", "-p", script], cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        pytest.fail(f"yosys failed ({result.returncode}):\n{result.stdout[-3000:]}\n{result.stderr[-3000:]}")
    try:
        with open(netlist) as handle:
            module = json.load(handle)["modules"][TOP]
        module["ports"], module["cells"], module["netnames"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        pytest.fail(f"yosys gave no readable netlist of {TOP}: {error!r}")
    return module


def port_bit(module, name):
    try:
        bits = module["ports"][name]["bits"]
    except KeyError:
        pytest.fail(f"{TOP} has no port {name}")
    assert len(bits) == 1, f"port {name} is not one bit"
    return bits[0]


def bit_names(module):
    """A readable name for each net bit, preferring names the RTL gave."""
    names = {}
    for name, net in sorted(module["netnames"].items(), key=lambda item: (item[1].get("hide_name", 0), item[0])):
        bits = net["bits"]
        for index, bit in enumerate(bits):
            if isinstance(bit, int) and bit not in names:
                names[bit] = name if len(bits) == 1 else f"{name}[{index}]"
    return names


def per_bit(connections, ports, width, index):
    """The net bits of the given ports that act on bit index of a register: the bit of a
    per-bit port, every bit of a control port."""
    bits = []
    for port in ports:
        port_bits = connections[port]
        taken = [port_bits[index]] if len(port_bits) == width else port_bits
        bits.extend(bit for bit in taken if isinstance(bit, int))
    return bits


def analyse(module):
    """Returns the fabric_clk registers that break the rule, with the signals behind each."""
    fabric_clock = port_bit(module, FABRIC_CLOCK)
    core_clock = port_bit(module, CORE_CLOCK)
    raw_reset = port_bit(module, RAW_CORE_RESET)
    sources = {port_bit(module, name) for name in CORE_RESETS}
    names = bit_names(module)

    driver = {}         # combinational output bit -> the cell's input bits
    registers = []      # (name, clock bit, sampled bits per Q bit, asynchronous bits per Q bit, Q bits, D bits)
    for cell_name, cell in module["cells"].items():
        kind = cell["type"]
        connections = cell["connections"]
        if kind in REGISTERS:
            sampled_ports, async_ports = REGISTERS[kind]
            width = int(cell["parameters"]["WIDTH"], 2)
            q_bits = connections["Q"]
            sampled = [per_bit(connections, sampled_ports, width, index) for index in range(width)]
            asynchronous = [per_bit(connections, async_ports, width, index) for index in range(width)]
            clock = connections["CLK"][0]
            name = names.get(q_bits[0], cell_name).split("[")[0]
            registers.append((name, clock, sampled, asynchronous, q_bits, connections["D"]))
        elif kind.startswith("$_") or kind in ("$dlatch", "$adlatch", "$dlatchsr", "$sr", "$ff", "$mem", "$mem_v2"):
            pytest.fail(f"cell {cell_name} of type {kind} is not a register the check knows")
        elif kind == "$scopeinfo":
            continue
        else:
            directions = cell.get("port_directions")
            if not directions:
                pytest.fail(f"cell {cell_name} of type {kind} has no port directions")
            inputs = [bit for port, bits in connections.items() if directions[port] == "input"
                      for bit in bits if isinstance(bit, int)]
            for port, bits in connections.items():
                if directions[port] == "output":
                    for bit in bits:
                        if isinstance(bit, int):
                            driver[bit] = inputs

    unknown = [name for name, clock, *_ in registers if clock not in (fabric_clock, core_clock)]
    assert not unknown, f"registers on neither clock: {unknown}"
    fabric = [register for register in registers if register[1] == fabric_clock]
    assert fabric, "no fabric_clk register found"

    # Register outputs cleared or set asynchronously by the core reset, to a fixed point.
    memo = {}

    def cone(bit):
        """The register outputs and ports behind a bit, through combinational logic."""
        if bit in memo:
            return memo[bit]
        memo[bit] = set()
        roots = set()
        stack = [bit]
        seen = {bit}
        while stack:
            current = stack.pop()
            if current in driver:
                for upstream in driver[current]:
                    if upstream not in seen:
                        seen.add(upstream)
                        stack.append(upstream)
            else:
                roots.add(current)
        memo[bit] = roots
        return roots

    tainted = set(sources)
    changed = True
    while changed:
        changed = False
        for name, clock, sampled, asynchronous, q_bits, d_bits in registers:
            for index, q_bit in enumerate(q_bits):
                if q_bit in tainted:
                    continue
                if any(cone(bit) & tainted for bit in asynchronous[index]):
                    tainted.add(q_bit)
                    changed = True

    findings = {}
    exempt = []
    for name, clock, sampled, asynchronous, q_bits, d_bits in fabric:
        for index in range(len(q_bits)):
            if any(cone(bit) & tainted for bit in asynchronous[index]):
                findings.setdefault(name, set()).update(
                    "asynchronous clear or set by " + names.get(root, str(root))
                    for bit in asynchronous[index] for root in cone(bit) & tainted)
            behind = {root for bit in sampled[index] for root in cone(bit) & tainted}
            if not behind:
                continue
            if name.startswith(FLAG_SYNCHRONIZER) and d_bits[index] == raw_reset and behind == {raw_reset}:
                exempt.append(name)
                continue
            findings.setdefault(name, set()).update("samples " + names.get(root, str(root)) for root in behind)
    return findings, exempt


def test_fabric_registers_see_core_reset_only_through_flag(tmp_path):
    module = elaborate(tmp_path)
    findings, exempt = analyse(module)
    assert exempt == [FLAG_SYNCHRONIZER + "stage0"], (
        f"the core-in-reset flag's first stage was not found sampling {RAW_CORE_RESET}: {exempt}")
    report = "\n".join(f"  {name}: {', '.join(sorted(why))}" for name, why in sorted(findings.items()))
    assert not findings, (
        "fabric_clk registers that a core reset reaches other than through the core-in-reset flag:\n" + report)
