#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import kit_cells  # noqa: E402

TOKEN = re.compile(r"\\\S+|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\d+|[()\[\]{}.,;:=]")
SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
TAIL_CYCLES = 32
LFSR_SEED = 0xACE1
LFSR_PERIOD = 65535


class NetlistError(Exception):
    pass


# NETLIST READING
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []                 # names, in order
        self.directions = {}            # port name: input or output
        self.widths = {}                # name: (msb, lsb) of vectors
        self.instances = {}             # instance: (cell, {pin: [bits, msb first]})
        self.aliases = {}               # assigned bit: its source bit

    def bits(self, name):
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


def read_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\b(.*?)\bendmodule\b", text, re.S):
        tokens = TOKEN.findall(match.group(1))
        module = Module(tokens[0])
        statements, current = [], []
        for token in tokens[1:]:
            if token == ";":
                statements.append(current)
                current = []
            else:
                current.append(token)
        module.ports = [token for token in statements[0] if token not in "(),"]
        for statement in statements[1:]:
            read_statement(module, statement)
        modules[module.name] = module
    if not modules:
        raise NetlistError(f"{path} holds no module")
    return modules


def read_statement(module, tokens):
    keyword = tokens[0]
    if keyword in ("input", "output", "inout", "wire"):
        rest = tokens[1:]
        if rest and rest[0] == "[":
            msb, lsb = int(rest[1]), int(rest[3])
            rest = rest[5:]
        else:
            msb = lsb = None
        for name in (token for token in rest if token != ","):
            if msb is not None:
                module.widths[name] = (msb, lsb)
            if keyword != "wire":
                module.directions[name] = keyword
        return
    if keyword == "assign":
        split = tokens.index("=")
        targets = expression_bits(module, tokens[1:split])
        sources = expression_bits(module, tokens[split + 1:])
        if len(targets) != len(sources):
            raise NetlistError(f"{module.name}: assign of unequal widths: {' '.join(tokens)}")
        module.aliases.update(zip(targets, sources))
        return
    if len(tokens) < 3 or tokens[2] != "(":
        raise NetlistError(f"{module.name}: statement not understood: {' '.join(tokens[:8])}")
    cell, instance = tokens[0], tokens[1].lstrip("\\")
    pins, position = {}, 3
    while position < len(tokens) and tokens[position] == ".":
        pin = tokens[position + 1]
        depth, end = 0, position + 2
        while True:
            depth += {"(": 1, ")": -1}.get(tokens[end], 0)
            if depth == 0:
                break
            end += 1
        pins[pin] = expression_bits(module, tokens[position + 3:end])
        position = end + 1
        if position < len(tokens) and tokens[position] == ",":
            position += 1
    module.instances[instance] = (cell, pins)


def expression_bits(module, tokens):
    tokens = [token for token in tokens if token not in "{},"] if tokens and tokens[0] == "{" else tokens
    bits, position = [], 0
    while position < len(tokens):
        token = tokens[position]
        if position + 1 < len(tokens) and tokens[position + 1] == "[":
            if tokens[position + 3] == ":":
                msb, lsb = int(tokens[position + 2]), int(tokens[position + 4])
                step = -1 if msb >= lsb else 1
                bits += [f"{token}[{index}]" for index in range(msb, lsb + step, step)]
                position += 6
            else:
                bits.append(f"{token}[{tokens[position + 2]}]")
                position += 4
            continue
        if "'" in token:
            width, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            bits += [f"1'b{(number >> index) & 1}" for index in reversed(range(int(width)))]
        elif token.startswith("\\"):
            bits.append(token)
        else:
            bits += module.bits(token)
        position += 1
    return bits


# CHAIN TRACING
class Chain:
    def __init__(self, index):
        self.index = index
        self.length = 0
        self.inverted = False
        self.flops = []
        self.blocks = []


def trace_chains(module, directions, block_chains, chain_count):
    """Follows each scan output back to its scan input through scan flops, buffers, inverters and
    the scan ports of hardened blocks, whose own chains are given."""
    drivers = {}
    for instance, (cell, pins) in module.instances.items():
        cell_pins = directions.get(cell)
        if cell_pins is None:
            raise NetlistError(f"{module.name}: {instance} is a {cell}, which has no model")
        for pin, bits in pins.items():
            if cell_pins.get(pin) == "output":
                for position, bit in enumerate(bits):
                    if bit in drivers:
                        raise NetlistError(f"{module.name}: {bit} has two drivers")
                    drivers[bit] = (instance, pin, len(bits) - 1 - position)

    def resolve(bit):
        seen = set()
        while bit in module.aliases and bit not in seen:
            seen.add(bit)
            bit = module.aliases[bit]
        return bit

    chains = []
    for index in range(chain_count):
        chain = Chain(index)
        start = resolve(f"scan_in[{index}]")
        bit = resolve(f"scan_out[{index}]")
        visited = set()
        while bit != start:
            if bit in visited:
                raise NetlistError(f"chain {index}: loop at {bit}")
            visited.add(bit)
            if bit.startswith("1'b"):
                raise NetlistError(f"chain {index}: tied to {bit} after {chain.length} flops from scan_out[{index}]")
            if bit not in drivers:
                raise NetlistError(f"chain {index}: {bit} has no driver after {chain.length} flops from scan_out[{index}]")
            instance, pin, position = drivers[bit]
            cell, pins = module.instances[instance]
            if SCAN_FLOP.match(cell) and pin == "QN":
                chain.flops.append(instance)
                chain.length += 1
                chain.inverted = not chain.inverted
                next_pin, next_position = "SI", 0
            elif BUFFER.match(cell) and pin == "Y":
                next_pin, next_position = "A", 0
            elif INVERTER.match(cell) and pin == "Y":
                chain.inverted = not chain.inverted
                next_pin, next_position = "A", 0
            elif cell in block_chains and pin == "scan_out":
                inner = block_chains[cell][position]
                chain.length += inner.length
                chain.inverted ^= inner.inverted
                chain.blocks.append(instance)
                next_pin, next_position = "scan_in", position
            else:
                raise NetlistError(f"chain {index}: {bit} comes from {cell} {instance}.{pin}, which is no scan link")
            if next_pin not in pins:
                raise NetlistError(f"chain {index}: {instance}.{next_pin} is unconnected")
            source = pins[next_pin]
            bit = resolve(source[len(source) - 1 - next_position])
        chain.flops.reverse()
        chain.blocks.reverse()
        chains.append(chain)

    # Every scan flop of the level must sit on exactly one chain.
    scan_flops = {instance for instance, (cell, _) in module.instances.items() if SCAN_FLOP.match(cell)}
    chained = [flop for chain in chains for flop in chain.flops]
    if len(chained) != len(set(chained)):
        raise NetlistError("a scan flop sits on two chains")
    missing = sorted(scan_flops - set(chained))
    if missing:
        raise NetlistError(f"{len(missing)} scan flops on no chain, such as {missing[0]}")
    return chains


def logged_lengths(log_path):
    """Chain lengths that the stitching step reported, by chain index."""
    found = {}
    for line in Path(log_path).read_text().splitlines():
        match = re.match(r"scan: chain (\d+) on \S+ has (\d+) flops", line)
        if match:
            found[int(match.group(1))] = int(match.group(2))
    if not found:
        raise NetlistError(f"{log_path} reports no chain")
    return found


# TESTBENCH
def write_testbench(path, top, ports, chains, period_ns):
    count = len(chains)
    lengths = ", ".join(str(chain.length) for chain in chains)
    inverted = "".join("1" if chain.inverted else "0" for chain in reversed(chains))
    cycles = max(chain.length for chain in chains) + TAIL_CYCLES
    if cycles >= LFSR_PERIOD:
        raise NetlistError(f"a chain of {cycles - TAIL_CYCLES} flops is longer than the pattern's period")
    connections = []
    for name, direction in ports:
        if name in ("clk", "ring_clk", "scan_en", "scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction == "input":
            connections.append(f".{name}('0)")
        else:
            connections.append(f".{name}()")
    half = period_ns / 2
    Path(path).write_text(f"""`timescale 1ns/1ps
module scan_tb;
  localparam int CHAINS = {count};
  localparam int CYCLES = {cycles};
  localparam int TAIL = {TAIL_CYCLES};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam logic [CHAINS-1:0] INVERTED = {count}'b{inverted};

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  {top} dut ({", ".join(connections)});

  always #{half} clk = ~clk;
  always #{half} ring_clk = ~ring_clk;

  function automatic logic [15:0] step(logic [15:0] state);
    return {{state[0] ^ state[2] ^ state[3] ^ state[5], state[15:1]}};
  endfunction

  // SHIFT AND COMPARE
  // Every chain gets the bits of a maximal 16-bit LFSR, in which no 16-bit window repeats within
  // the period, so a chain one or more flops off its traced length cannot deliver them. The bits
  // that leave chain c are compared with a second copy of the generator that starts once the
  // first bit has crossed the chain's traced length.
  logic [15:0] source_state = 16'h{LFSR_SEED:04X};
  logic [15:0] expected_state [CHAINS];
  int errors [CHAINS];
  int first_error [CHAINS];

  function automatic int total_errors();
    int total = 0;
    for (int chain = 0; chain < CHAINS; chain++) total += errors[chain];
    return total;
  endfunction

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      expected_state[chain] = 16'h{LFSR_SEED:04X};
      errors[chain] = 0;
      first_error[chain] = -1;
    end
    scan_in = {{CHAINS{{source_state[0]}}}};
    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain] && cycle < LENGTH[chain] + TAIL) begin
          if (scan_out[chain] !== (expected_state[chain][0] ^ INVERTED[chain])) begin
            errors[chain]++;
            if (first_error[chain] < 0) first_error[chain] = cycle;
          end
          expected_state[chain] = step(expected_state[chain]);
        end
      end
      source_state = step(source_state);
      scan_in = {{CHAINS{{source_state[0]}}}};
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0)
        $display("SCAN chain %0d length %0d PASS", chain, LENGTH[chain]);
      else
        $display("SCAN chain %0d length %0d FAIL %0d of %0d bits wrong, first at cycle %0d",
                 chain, LENGTH[chain], errors[chain], TAIL, first_error[chain]);
    end
    if (total_errors() == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
      $error("scan chains failed");
    end
    $finish;
  end
endmodule
""")


def port_list(module):
    return [(name, module.directions.get(name, "input")) for name in module.ports]


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and shift a pattern through each in the simulator.")
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], metavar="NETLIST",
                        help="netlist of a hardened block that the top instantiates")
    parser.add_argument("--log", action="append", default=[], metavar="LOG",
                        help="layout log whose chain lengths the traced level must match; a block's log follows its netlist's order")
    parser.add_argument("--macro", action="append", default=[], help="a macro model, simulated as written")
    parser.add_argument("--cells", required=True, help="kit cell model directory")
    parser.add_argument("--chains", type=int, default=5)
    parser.add_argument("--period-ns", type=float, default=5.0)
    parser.add_argument("--work", required=True)
    parser.add_argument("--trace-only", action="store_true")
    arguments = parser.parse_args()

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    cell_file = work / "cells.v"
    kit_cells.write_models(arguments.cells, cell_file)
    directions = kit_cells.pin_directions(cell_file)

    # TRACING
    started = time.time()
    block_chains, failures = {}, []
    try:
        for macro in arguments.macro:
            directions.update(macro_directions(macro))
        logs = list(arguments.log)
        for block_path in arguments.block:
            block = read_netlist(block_path)
            (name, module), = block.items()
            directions[name] = dict(module.directions)
            chains = trace_chains(module, directions, {}, arguments.chains)
            block_chains[name] = chains
            failures += compare_log(name, chains, logs.pop(0) if logs else None)
            for chain in chains:
                print(f"TRACE {name} chain {chain.index}: {chain.length} flops{' inverted' if chain.inverted else ''}")
        modules = read_netlist(arguments.netlist)
        if arguments.top not in modules:
            raise NetlistError(f"{arguments.netlist} has no module {arguments.top}")
        top = modules[arguments.top]
        chains = trace_chains(top, directions, block_chains, arguments.chains)
        failures += compare_log(arguments.top, chains, logs.pop(0) if logs else None)
    except (NetlistError, OSError) as error:
        print(f"SCAN FAIL {arguments.top}: {error}")
        return 1
    for chain in chains:
        through = f" through {len(chain.blocks)} blocks" if chain.blocks else ""
        print(f"TRACE {arguments.top} chain {chain.index}: {chain.length} flops ({len(chain.flops)} own){through}"
              f"{' inverted' if chain.inverted else ''}")
    for failure in failures:
        print(f"SCAN FAIL {failure}")
    print(f"trace took {time.time() - started:.1f} s")
    if arguments.trace_only:
        print(f"SCAN {'FAIL' if failures else 'PASS'} {arguments.top}: traced only")
        return 1 if failures else 0

    # SIMULATION
    testbench = work / "scan_tb.sv"
    try:
        write_testbench(testbench, arguments.top, port_list(top), chains, arguments.period_ns)
    except NetlistError as error:
        print(f"SCAN FAIL {arguments.top}: {error}")
        return 1
    files = [cell_file, *[Path(path).resolve() for path in arguments.macro],
             *[Path(path).resolve() for path in arguments.block], Path(arguments.netlist).resolve(), testbench]
    file_list = work / "files.f"
    file_list.write_text("".join(f"{path}\n" for path in files))
    status, log, elapsed = simulate(file_list, "scan_tb", work / "sim.log")
    results = [line for line in log.splitlines() if line.startswith("SCAN chain ")]
    for line in results:
        print(line)
    delivered = sum(line.endswith(" PASS") for line in results)
    passed = status == 0 and "SCAN PASS" in log.splitlines() and delivered == len(chains) and not failures
    print(f"SCAN {'PASS' if passed else 'FAIL'} {arguments.top}: {delivered} of {len(chains)} chains delivered the pattern, "
          f"simulation exit {status} in {elapsed:.1f} s, log {work / 'sim.log'}")
    return 0 if passed else 1


def macro_directions(path):
    """Directions of a SystemVerilog macro model with ANSI ports."""
    found = {}
    header = re.search(r"module\s+(\w+)\s*(?:#\s*\(.*?\))?\s*\((.*?)\);", Path(path).read_text(), re.S)
    if not header:
        raise NetlistError(f"no module header in {path}")
    for declaration in re.finditer(r"(input|output|inout)\s+(?:logic|wire|reg)?\s*(?:\[[^\]]*\])?\s*(\w+)", header.group(2)):
        found[declaration.group(2)] = declaration.group(1)
    return {header.group(1): found}


def compare_log(level, chains, log_path):
    """The traced length against the stitching report: the level's own flops, since a block's
    chain is counted in the block's own log."""
    if log_path is None:
        return []
    expected = logged_lengths(log_path)
    failures = []
    for chain in chains:
        if expected.get(chain.index) != len(chain.flops):
            failures.append(f"{level} chain {chain.index}: {len(chain.flops)} own flops traced, "
                            f"{expected.get(chain.index)} stitched")
    return failures


def simulate(file_list, top, log_path):
    template = os.environ.get("CHECK_SIMULATOR")
    if not template:
        print("SCAN FAIL: CHECK_SIMULATOR is not set")
        return 1, "", 0.0
    command = [word.format(files=file_list, top=top) for word in shlex.split(template)]
    started = time.time()
    with open(log_path, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    return status, Path(log_path).read_text(errors="replace"), time.time() - started


if __name__ == "__main__":
    sys.exit(main())
