#!/usr/bin/env python3
# =============================================================================
# scan_shift.py : shift simulation through every scan chain
# =============================================================================

import argparse
import re
import sys
from pathlib import Path

CHAINS = 8
BALANCE = 10
EXTRA_CYCLES = 128
PERIOD_NS = 10.0
SCAN_FLOP = re.compile(r"^\s*(SDFH\w+)\s+(\\\S+|\w+)\s*\(", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\(", re.M)
STITCH_LINE = re.compile(r"^Scan chain (\d+): (\d+) flops", re.M)
CLOCK_GATE_MODEL = """module {name} (
    input  CLK,
    input  ENA,
    input  SE,
    output GCLK
);
    reg enable_latched;
    always @(CLK or ENA or SE)
        if (!CLK)
            enable_latched = ENA | SE;
    assign GCLK = CLK & enable_latched;
endmodule
"""


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

def ports(text, top):
    header = re.search(rf"module\s+{top}\s*\(", text)
    if not header:
        raise ValueError(f"module {top} not found")
    found = []
    for match in re.finditer(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", text[header.end():], re.M):
        found.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
    return found


def lowered_scan_enable(text, index):
    """The netlist with the SE pin of its index-th scan flop tied low."""
    matches = list(SCAN_FLOP.finditer(text))
    if index >= len(matches):
        raise ValueError(f"no scan flop number {index}")
    start = matches[index].end()
    end = text.index(";", start)
    cell, count = re.subn(r"\.SE\([^)]*\)", ".SE(1'b0)", text[start:end], count=1)
    if count != 1:
        raise ValueError(f"scan flop {matches[index].group(2)} has no SE pin")
    print(f"damage: SE of {matches[index].group(2)} tied low")
    return text[:start] + cell + text[end:]


def missing_models(text, defined):
    """Models for the clock gates and physical cells that the libraries leave out."""
    extra = []
    masters = {}
    for match in INSTANCE.finditer(text):
        if match.group(1) in ("module", "input", "output", "wire", "assign"):
            continue
        masters.setdefault(match.group(1), text[match.end():match.end() + 2])
    for master, after in sorted(masters.items()):
        if master in defined:
            continue
        if master.startswith("ICG"):
            extra.append(CLOCK_GATE_MODEL.format(name=master))
        elif after.startswith(")"):
            extra.append(f"module {master};\nendmodule\n")
        else:
            raise ValueError(f"no simulation model for {master}")
    return "".join(extra)


def defined_modules(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M))
    return names


# -----------------------------------------------------------------------------
# Testbench
# -----------------------------------------------------------------------------

def testbench(top, port_list, lengths, seed):
    cycles = max(lengths) + EXTRA_CYCLES
    clocks = {"core_clk", "apb_clk"}
    held_high = {"scan_en", "scan_mode", "core_rst_n", "apb_rst_n"}
    connections = []
    for direction, width, name in port_list:
        if name in clocks:
            value = "clk"
        elif name == "scan_in":
            value = "scan_in"
        elif name == "scan_out":
            value = "scan_out"
        elif name in held_high:
            value = "1'b1"
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"        .{name} ({value})")
    length_list = ", ".join(str(length) for length in lengths)
    return f"""`timescale 1ns / 1ps

module scan_shift_tb;

    localparam int CHAINS = {len(lengths)};
    localparam int CYCLES = {cycles};
    localparam int LENGTH [CHAINS] = '{{{length_list}}};

    logic clk = 1'b0;
    always #({PERIOD_NS / 2}) clk = ~clk;

    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

    // Shift mode: both clock ports on the tester clock, resets released,
    // the reset bypass and the scan enable on.
    {top} dut (
{(","+chr(10)).join(connections)}
    );

    bit pattern [CHAINS][CYCLES + 1];
    int compared [CHAINS];
    int errors [CHAINS];
    int failures;

    // Bit t enters before rising edge t, and each flop's QN inverts it, so
    // after edge t a chain of N flops shows bit t - N + 1, inverted N times.
    task automatic compare(int edge_number);
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (edge_number >= LENGTH[chain]) begin
                bit expected;
                expected = pattern[chain][edge_number - LENGTH[chain] + 1] ^ LENGTH[chain][0];
                compared[chain]++;
                if (scan_out[chain] !== expected) begin
                    errors[chain]++;
                    if (errors[chain] <= 3)
                        $display("chain %0d edge %0d: scan_out %b, expected %b", chain, edge_number,
                                 scan_out[chain], expected);
                end
            end
        end
    endtask

    initial begin
        void'($urandom({seed}));
        for (int chain = 0; chain < CHAINS; chain++)
            for (int t = 0; t <= CYCLES; t++)
                pattern[chain][t] = 1'($urandom);

        for (int t = 1; t <= CYCLES; t++) begin
            @(negedge clk);
            if (t > 1)
                compare(t - 1);
            for (int chain = 0; chain < CHAINS; chain++)
                scan_in[chain] = pattern[chain][t];
        end
        @(negedge clk);
        compare(CYCLES);

        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("chain %0d: %0d flops, %0d bits compared, %0d wrong", chain, LENGTH[chain],
                     compared[chain], errors[chain]);
            if (errors[chain] != 0 || compared[chain] < CYCLES - LENGTH[chain])
                failures++;
        end
        if (failures == 0)
            $display("BENCH PASS");
        else begin
            $error("%0d of %0d chains failed to shift", failures, CHAINS);
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
"""


# -----------------------------------------------------------------------------
# Steps
# -----------------------------------------------------------------------------

def write_figure(path, verdict, text):
    figure = f"fast_decoder_scan_shift  {verdict}  {text}"
    print(figure)
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(figure + "\n")


def prepare(args):
    figure = args.out / "figure.txt"
    if not args.netlist.exists():
        write_figure(figure, "FAIL", f"{args.netlist} missing")
        return 1
    text = args.netlist.read_text()
    log = args.stitch_log.read_text() if args.stitch_log.exists() else ""
    chains = {int(number): int(count) for number, count in STITCH_LINE.findall(log)}
    if sorted(chains) != list(range(CHAINS)):
        write_figure(figure, "FAIL", f"{args.stitch_log} names chains {sorted(chains)}, not 0 to {CHAINS - 1}")
        return 1
    lengths = [chains[number] for number in range(CHAINS)]
    flops = len(SCAN_FLOP.findall(text))
    if sum(lengths) != flops:
        write_figure(figure, "FAIL", f"the chains hold {sum(lengths)} flops, {args.netlist} {flops} scan flops")
        return 1
    if max(lengths) - min(lengths) > BALANCE:
        write_figure(figure, "FAIL", f"chains of {min(lengths)} to {max(lengths)} flops, more than {BALANCE} apart")
        return 1

    # A damaged copy, for the run that must fail
    if args.damage:
        words = [line.split() for line in args.damage.read_text().splitlines()
                 if line.strip() and not line.startswith("#")]
        if not words or words[0][0] != "scan_enable_low" or len(words[0]) != 2:
            write_figure(figure, "FAIL", f"no damage that this script knows in {args.damage}")
            return 1
        try:
            text = lowered_scan_enable(text, int(words[0][1]))
        except ValueError as error:
            write_figure(figure, "FAIL", str(error))
            return 1

    try:
        models = missing_models(text, defined_modules(args.models))
    except ValueError as error:
        write_figure(figure, "FAIL", str(error))
        return 1
    args.out.mkdir(parents=True, exist_ok=True)
    netlist = args.out / "netlist.v"
    netlist.write_text(text)
    extra = args.out / "extra_models.v"
    extra.write_text(models)
    bench = args.out / "scan_shift_tb.sv"
    bench.write_text(testbench(args.top, ports(text, args.top), lengths, args.seed))
    files = [str(path) for path in args.models] + [str(extra), str(netlist), str(bench)]
    (args.out / "files.f").write_text("\n".join(files) + "\n")
    print(f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, {flops} scan flops")
    return 0


def judge(args):
    lines = [line.strip() for line in args.log.read_text().splitlines() if line.strip()] \
        if args.log.exists() else []
    chains = [line for line in lines if re.match(r"chain \d+: \d+ flops", line)]
    passed = bool(lines) and lines[-1] == "BENCH PASS" and len(chains) == CHAINS
    bits = sum(int(re.search(r"(\d+) bits compared", line).group(1)) for line in chains)
    for line in chains:
        print(line)
    lengths = [int(re.match(r"chain \d+: (\d+) flops", line).group(1)) for line in chains]
    span = f" of {min(lengths)} to {max(lengths)} flops" if lengths else ""
    wrong = sum(int(re.search(r"(\d+) wrong", line).group(1)) for line in chains)
    write_figure(args.figure, "PASS" if passed else "FAIL",
                 f"{len(chains)} chains{span}, {bits} bits shifted out, {wrong} wrong, in {args.netlist}")
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation: bench and verdict")
    steps = parser.add_subparsers(dest="step", required=True)

    step = steps.add_parser("prepare")
    step.add_argument("--netlist", type=Path, required=True)
    step.add_argument("--stitch-log", type=Path, required=True)
    step.add_argument("--out", type=Path, required=True)
    step.add_argument("--top", default="fast_decoder")
    step.add_argument("--models", type=Path, nargs="+", required=True)
    step.add_argument("--damage", type=Path)
    step.add_argument("--seed", type=int, default=1)

    step = steps.add_parser("judge")
    step.add_argument("--log", type=Path, required=True)
    step.add_argument("--netlist", type=Path, required=True)
    step.add_argument("--figure", type=Path, required=True)

    args = parser.parse_args()
    return prepare(args) if args.step == "prepare" else judge(args)


if __name__ == "__main__":
    sys.exit(main())
