#!/usr/bin/env python3
"""Mutants of the RTL lines that a patch adds or changes, each built with Verilator and run on the bench.

A mutant inverts or sticks one operator, condition, constant bit, operand or assigned bit of one added or
changed line. It is caught when some run of the design's bench fails or hangs, and survives when every run
passes. A mutant whose verilated model is identical to the unmutated one (code that the design's parameters
switch off) cannot be caught and is listed apart. The exit status is 1 when a mutant survives, a build
fails, a run fails without a mutant, or the diff holds no RTL line.
"""

import argparse
import concurrent.futures
import csv
import filecmp
import glob
import json
import math
import os
import re
import shutil
import subprocess
import sys
import threading
import time
import tomllib

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))

# bench build and run as the sign-off's bench logs give them, but without --output-groups: a mutant then
# changes one or two generated sources, and only those are compiled again (about 10 s in place of 100 s)
VERILATOR_FLAGS = [
    "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
    "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=", "--cc", "--main", "--exe",
    "--prefix", "Vbench", "-o", "bench", "--x-initial", "unique", "--x-assign", "unique",
    "--output-split-cfuncs", "1000",
]
MAKE_FLAGS = ["OPT_FAST=-O1", "OPT_GLOBAL=-O1", "OBJCACHE="]
RUN_LIMITS = ["prlimit", "--fsize=50000000", "--core=0", "--stack=1000000000"]

# the kit's clock gate, latched while the clock is low
CELL_MODELS = {
    "ICGx1_ASAP7_75t_L": """module ICGx1_ASAP7_75t_L(output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
""",
}

KEYWORDS = {
    "assign", "begin", "end", "if", "else", "for", "case", "endcase", "default", "always", "always_ff",
    "always_comb", "always_latch", "posedge", "negedge", "or", "and", "not", "logic", "wire", "reg", "int",
    "genvar", "module", "endmodule", "input", "output", "inout", "parameter", "localparam", "initial",
    "function", "endfunction", "task", "endtask", "return", "unique", "priority", "signed", "unsigned",
}
STRUCTURE = re.compile(
    r"^\s*(module|endmodule|end|begin|else|always|always_ff|always_comb|always_latch|initial|case|endcase|"
    r"generate|endgenerate|function|endfunction|task|endtask|default)\b|^\s*\)|^\s*\w+\s*#\s*\(\s*$|"
    r"^\s*\w+\s+\w+\s*\(\s*$")
DECLARATION = re.compile(
    r"^\s*(input|output|inout|logic|wire|reg|bit|int|integer|parameter|localparam|genvar|typedef)\b")
LOOP = re.compile(r"^\s*for\s*\(")
CONDITION = re.compile(r"^(\s*(?:end\s+else\s+)?if\s*\()(.*)(\)\s*begin\b.*|\)\s*)$")
CONNECTION = re.compile(r"^(\s*)\.(\w+)\s*(?:\((.*)\))?(\s*,?\s*)$")
ASSIGNMENT = re.compile(r"^(\s*)(assign\s+)?([A-Za-z_]\w*(?:\s*\[[^\]]*\])*)\s*(<=|\|=|&=|\^=|=)\s*(.*?);(\s*)$")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:logic|wire|reg|bit)?\s*(?:signed\s+)?((?:\[[^\]]*\]\s*)*)(\w+)")
SIGNAL = re.compile(r"^\s*(?:input\s+|output\s+|inout\s+)?(?:logic|wire|reg|bit)\s*(?:signed\s+)?((?:\[[^\]]*\]\s*)*)(\w+)")
PARAMETER = re.compile(r"\b(parameter|localparam)\s+(?:int\s+|integer\s+|logic\s*(?:\[[^\]]*\])?\s*)?(\w+)\s*=\s*([^,;)]+(?:\([^)]*\)[^,;)]*)?)")
TOKEN = re.compile(
    r"(?P<sized>\d+'[sS]?[bBoOdDhH][0-9a-fA-F_xXzZ?]+)|(?P<cast>\d+')(?=\()|"
    r"(?P<based>'[sS]?[bBoOdDhH][0-9a-fA-F_]+)|(?P<fill>'[01xXzZ])|"
    r"(?P<number>\d+)|(?P<name>[A-Za-z_$][\w$]*)|"
    r"(?P<op>===|!==|<<<|>>>|==|!=|<=|>=|&&|\|\||<<|>>|~&|~\||~\^|\^~|\+:|-:|[-+*/%<>&|^~!?:=(){}\[\],.;'])|"
    r"(?P<space>\s+)")
SWAPS = {"==": "!=", "!=": "==", "<": ">=", ">=": "<", ">": "<=", "<=": ">", "&&": "||", "||": "&&",
         "&": "|", "|": "&", "^": "&", "+": "-", "-": "+", "<<": ">>", ">>": "<<"}
OPERAND_END = {"name", "number", "sized", "based", "fill"}


def fail(message):
    print(f"patch mutants: FAIL: {message}")
    sys.exit(1)


# the diff

def parse_diff(text):
    """Added lines as (path, line number in the new file, text)."""
    added = []
    path = None
    new_line = 0
    old_left = new_left = 0
    hunk = re.compile(r"^@@ -\d+(?:,(\d+))? \+(\d+)(?:,(\d+))? @@")
    for raw in text.splitlines():
        if old_left > 0 or new_left > 0:
            if raw.startswith("\\"):
                continue
            marker = raw[:1] or " "
            if marker == "+":
                if path is not None:
                    added.append((path, new_line, raw[1:]))
                new_line += 1
                new_left -= 1
            elif marker == "-":
                old_left -= 1
            elif marker == " ":
                new_line += 1
                new_left -= 1
                old_left -= 1
            else:
                fail(f"unparsed line inside a hunk: {raw!r}")
            continue
        if raw.startswith("\\"):
            continue
        if raw.startswith("+++ "):
            target = raw[4:].split("\t")[0].strip()
            path = None if target == "/dev/null" else re.sub(r"^[ab]/", "", target)
            continue
        match = hunk.match(raw)
        if match:
            old_left = int(match.group(1) or 1)
            new_line = int(match.group(2))
            new_left = int(match.group(3) or 1)
            continue
        if re.match(r"^(diff |index |--- |new file mode|deleted file mode|old mode|new mode|similarity |rename |"
                    r"copy |Binary files)", raw) or not raw.strip():
            continue
        fail(f"unparsed diff line: {raw!r}")
    if old_left > 0 or new_left > 0:
        fail("the diff ends inside a hunk")
    return added


# the RTL's modules, parameters, ports and widths

def strip_comment(line):
    position = line.find("//")
    return (line, "") if position < 0 else (line[:position], line[position:])


def clog2(value):
    return max(0, math.ceil(math.log2(value))) if value > 1 else 0


def evaluate(expression, names):
    text = re.sub(r"\$clog2", "clog2", expression)
    text = re.sub(r"\d+'[sS]?([dDhHbB])([0-9a-fA-F_]+)",
                  lambda m: str(int(m.group(2).replace("_", ""), {"d": 10, "h": 16, "b": 2}[m.group(1).lower()])),
                  text)
    text = re.sub(r"\d+'\(", "(", text)
    text = text.replace("/", "//")
    try:
        return int(eval(text, {"__builtins__": {}, "clog2": clog2}, dict(names)))
    except Exception:
        return None


class Module:
    def __init__(self, name, path, lines):
        self.name = name
        self.path = path
        self.lines = lines
        self.defaults = []
        self.overridable = []
        self.ports = {}
        self.declared = {}
        self.loop_names = set()
        self.instances = []
        for line in lines:
            code, _ = strip_comment(line)
            for match in PARAMETER.finditer(code):
                self.defaults.append((match.group(2), match.group(3).strip()))
                if match.group(1) == "parameter":
                    self.overridable.append(match.group(2))
            port = PORT.match(code)
            if port:
                self.ports[port.group(3)] = port.group(1)
            signal = SIGNAL.match(code)
            if signal:
                self.declared.setdefault(signal.group(2), signal.group(1))
            for match in re.finditer(r"for\s*\(\s*(?:int|genvar|integer)?\s*(\w+)\s*=", code):
                self.loop_names.add(match.group(1))
            for match in re.finditer(r"\bgenvar\s+(\w+)", code):
                self.loop_names.add(match.group(1))
        self.parameter_names = {name for name, _ in self.defaults}
        self.values = {}

    def width(self, name):
        dims = self.declared.get(name)
        if dims is None:
            return None
        total = 1
        for dim in re.findall(r"\[([^\]]*)\]", dims):
            if ":" not in dim:
                return None
            high, low = dim.split(":", 1)
            high_value = evaluate(high, self.values)
            low_value = evaluate(low, self.values)
            if high_value is None or low_value is None:
                return None
            total *= abs(high_value - low_value) + 1
        return total


def read_modules(paths):
    modules = {}
    for path in paths:
        with open(path) as source:
            lines = source.read().split("\n")
        current = None
        for number, line in enumerate(lines):
            match = re.match(r"^\s*module\s+(\w+)", line)
            if match:
                current = (match.group(1), number)
            if re.match(r"^\s*endmodule\b", line) and current:
                modules[current[0]] = Module(current[0], path, lines[current[1]:number + 1])
                modules[current[0]].first_line = current[1] + 1
                current = None
    return modules


def resolve_parameters(modules, top):
    """Parameter values along the hierarchy, each module taking those of its first instance."""
    done = set()

    def visit(name, overrides):
        module = modules[name]
        if name in done:
            return
        done.add(name)
        values = {}
        for parameter, expression in module.defaults:
            if parameter in overrides and overrides[parameter] is not None:
                values[parameter] = overrides[parameter]
            else:
                values[parameter] = evaluate(expression, values)
        module.values = values
        text = "\n".join(strip_comment(line)[0] for line in module.lines)
        for match in re.finditer(r"(?<!module )\b(\w+)\s*#\s*\((.*?)\)\s*(\w+)\s*\(", text, re.S):
            child = match.group(1)
            if child not in modules:
                continue
            child_overrides = {}
            for item in re.finditer(r"\.(\w+)\s*\(([^()]*(?:\([^()]*\)[^()]*)*)\)", match.group(2)):
                child_overrides[item.group(1)] = evaluate(item.group(2), values)
            visit(child, child_overrides)
        for match in re.finditer(r"^\s*(\w+)\s+(\w+)\s*\(", text, re.M):
            if match.group(1) in modules and match.group(1) not in done:
                visit(match.group(1), {})

    visit(top, {})
    for name in modules:
        if name not in done:
            visit(name, {})


# mutants of one line

def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            return None
        tokens.append((match.lastgroup, match.group(), match.start(), match.end()))
        position = match.end()
    return tokens


def sized_flips(literal):
    match = re.match(r"(\d+)'([sS]?)([bBoOdDhH])([0-9a-fA-F_]+)$", literal)
    if not match:
        return []
    size = int(match.group(1))
    value = int(match.group(4).replace("_", ""), {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(3).lower()])
    bits = list(range(size)) if size <= 8 else [0, size - 1]
    return [(f"bit {bit} of {literal} inverted", f"{size}'{match.group(2)}h{value ^ (1 << bit):x}") for bit in bits]


def based_flips(literal):
    """An unsized based literal ('hf1): each bit up to one above its highest inverted."""
    match = re.match(r"'([sS]?)([bBoOdDhH])([0-9a-fA-F_]+)$", literal)
    if not match:
        return []
    value = int(match.group(3).replace("_", ""), {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()])
    return [(f"bit {bit} of {literal} inverted", f"'{match.group(1)}h{value ^ (1 << bit):x}")
            for bit in range(max(4, value.bit_length() + 1))]


def expression_mutants(text, module):
    """(what, new text) for each operator, constant and operand of an expression."""
    tokens = tokenize(text)
    if tokens is None:
        return None
    mutants = []
    depth = 0
    previous = None
    index = 0
    while index < len(tokens):
        kind, value, start, end = tokens[index]
        if kind == "space":
            index += 1
            continue
        if value == "[":
            depth += 1
        elif value == "]":
            depth -= 1
        inside = depth > 0 or value in "[]"
        following = next((t for t in tokens[index + 1:] if t[0] != "space"), None)
        if not inside:
            if kind == "op" and value in SWAPS and previous is not None and \
                    (previous[0] in OPERAND_END or previous[1] in (")", "]", "}")):
                mutants.append((f"operator {value} -> {SWAPS[value]}",
                                text[:start] + SWAPS[value] + text[end:]))
            elif kind == "sized":
                for what, literal in sized_flips(value):
                    mutants.append((what, text[:start] + literal + text[end:]))
            elif kind == "based":
                for what, literal in based_flips(value):
                    mutants.append((what, text[:start] + literal + text[end:]))
            elif kind == "fill" and value in ("'0", "'1"):
                other = "'1" if value == "'0" else "'0"
                mutants.append((f"constant {value} -> {other}", text[:start] + other + text[end:]))
            elif kind == "number" and not (following and following[1] == "'"):
                number = int(value)
                for bit in range(max(4, number.bit_length() + 1)):
                    mutants.append((f"bit {bit} of constant {value} inverted",
                                    text[:start] + str(number ^ (1 << bit)) + text[end:]))
            elif kind == "name" and value not in KEYWORDS and value not in module.parameter_names \
                    and value not in module.loop_names and not (following and following[1] in ("(", "'")):
                # the operand runs over its selects
                last = index
                bracket = 0
                scan = index + 1
                while scan < len(tokens):
                    if tokens[scan][0] == "space":
                        scan += 1
                        continue
                    if tokens[scan][1] == "[" or bracket > 0:
                        if tokens[scan][1] == "[":
                            bracket += 1
                        elif tokens[scan][1] == "]":
                            bracket -= 1
                        last = scan
                        scan += 1
                        continue
                    break
                operand_end = tokens[last][3]
                operand = text[start:operand_end]
                for what, replacement in (("inverted", f"(~{operand})"), ("stuck at 0", f"({operand} & '0)"),
                                          ("stuck at 1", f"({operand} | '1)")):
                    mutants.append((f"operand {operand} {what}", text[:start] + replacement + text[operand_end:]))
                previous = tokens[last]
                index = last + 1
                continue
        previous = tokens[index]
        index += 1
    return mutants


def bit_mutants(value, width):
    """The whole value and its bits inverted or stuck, as expressions of width bits."""
    mutants = [("inverted", f"~({value})"), ("stuck at 0", f"({value}) & '0"), ("stuck at 1", f"({value}) | '1")]
    if width is None or width > 64:
        return mutants
    flips = list(range(width)) if width <= 8 else [0, width - 1]
    for bit in flips:
        mutants.append((f"bit {bit} inverted", f"({value}) ^ ({width}'(1) << {bit})"))
    for bit in sorted({0, width - 1}):
        mutants.append((f"bit {bit} stuck at 0", f"({value}) & ~({width}'(1) << {bit})"))
        mutants.append((f"bit {bit} stuck at 1", f"({value}) | ({width}'(1) << {bit})"))
    return mutants


def constant_mutants(value, width):
    """A lone constant: each of its bits inverted, or the whole filled the other way."""
    value = value.strip()
    if re.fullmatch(r"\d+'[sS]?[bBoOdDhH][0-9a-fA-F_]+", value):
        return sized_flips(value)
    if value not in ("'0", "'1"):
        return None
    other = "'1" if value == "'0" else "'0"
    mutants = [(f"constant {value} -> {other}", other)]
    if width is not None and width <= 64:
        fill = 0 if value == "'0" else (1 << width) - 1
        for bit in (range(width) if width <= 8 else (0, width - 1)):
            mutants.append((f"bit {bit} of constant {value} inverted", f"{width}'h{fill ^ (1 << bit):x}"))
    return mutants


def instance_of(module, offset):
    """The module instantiated around line offset of the module's text."""
    for line in reversed(module.lines[:offset + 1]):
        code, _ = strip_comment(line)
        match = re.match(r"^\s*(\w+)\s*(?:#\s*\(|\w+\s*\()", code)
        if match and match.group(1) not in KEYWORDS:
            return match.group(1)
    return None


def line_mutants(text, module, offset, modules):
    """(what, new line) for one line, or a reason why it has none."""
    code, comment = strip_comment(text)
    if not code.strip():
        return [], "comment or blank"
    if DECLARATION.match(code):
        return [], "declaration"
    if LOOP.match(code):
        return [], "loop header, unrolled at elaboration"
    condition = CONDITION.match(code)
    if condition:
        names = [t[1] for t in tokenize(condition.group(2)) or [] if t[0] == "name"]
        if all(name in module.parameter_names for name in names):
            return [], "generate condition on parameters"
        head, body, tail = condition.groups()
        lone = body.strip()
        mutants = [(f"condition {body.strip()} inverted", f"{head}!({body}){tail}"),
                   (f"condition {body.strip()} stuck at 1", f"{head}1'b1{tail}"),
                   (f"condition {body.strip()} stuck at 0", f"{head}1'b0{tail}")]
        inner = expression_mutants(body, module)
        if inner is None:
            return [], "untokenized condition"
        mutants += [(f"in condition: {what}", f"{head}{new}{tail}") for what, new in inner
                    if not what.startswith(f"operand {lone} ")]
        return [(what, line + comment) for what, line in mutants], None
    connection = CONNECTION.match(code)
    if connection:
        indent, port, expression, trail = connection.groups()
        child = instance_of(module, offset)
        if child not in modules:
            return [], "connection of an unknown instance"
        direction = modules[child].ports.get(port)
        if direction is None:
            return [], "parameter override"
        if direction != "input":
            return [], f"{direction} connection, mutated where it is driven"
        expression = expression if expression is not None else port
        width = modules[child].width(port)
        mutants = [(f"input {port} of {child} {what}", f"{indent}.{port}({new}){trail}")
                   for what, new in bit_mutants(expression, width)]
        inner = expression_mutants(expression, module) or []
        mutants += [(f"input {port} of {child}, {what}", f"{indent}.{port}({new}){trail}") for what, new in inner
                    if not what.startswith("operand ")]
        return [(what, line + comment) for what, line in mutants], None
    if STRUCTURE.match(code):
        return [], "structure"
    assignment = ASSIGNMENT.match(code)
    if assignment:
        indent, keyword, target, operator, value, trail = assignment.groups()
        keyword = keyword or ""
        base = re.match(r"\w+", target).group()
        width = module.width(base) if target == base else None
        plain = "<=" if operator == "<=" else "="
        full = value if operator in ("=", "<=") else f"{target} {operator[0]} ({value})"
        constants = constant_mutants(value, width) if operator in ("=", "<=") else None
        if constants is not None:
            return [(what, f"{indent}{keyword}{target} {operator} {new};{trail}{comment}") for what, new in constants], None
        mutants = [(f"{base} {what}", f"{indent}{keyword}{target} {plain} {new};{trail}")
                   for what, new in bit_mutants(full, width)]
        if operator in ("|=", "&=", "^="):
            other = {"|=": "&=", "&=": "|=", "^=": "&="}[operator]
            mutants.append((f"operator {operator} -> {other}", f"{indent}{keyword}{target} {other} {value};{trail}"))
        inner = expression_mutants(value, module)
        if inner is None:
            return [], "untokenized expression"
        mutants += [(what, f"{indent}{keyword}{target} {operator} {new};{trail}") for what, new in inner
                    if not (operator in ("=", "<=") and what.startswith(f"operand {value.strip()} "))]
        return [(what, line + comment) for what, line in mutants], None
    return [], "no rule for this statement"


# build and run

def read_config(path):
    """A sign-off configuration with its include chain, the including file's tables and lists last."""
    with open(os.path.join(ROOT, path), "rb") as source:
        config = tomllib.load(source)
    included = config.pop("include", None)
    if included is None:
        return config
    merged = read_config(included)
    for key, value in config.items():
        if isinstance(value, list) and isinstance(merged.get(key), list):
            merged[key] = merged[key] + value
        else:
            merged[key] = value
    return merged


class Bench:
    def __init__(self, args):
        with open(os.path.join(ROOT, args.design)) as source:
            self.design = json.load(source)
        self.config = read_config(args.signoff)
        bench = self.design["bench"]
        self.top = bench["top"]
        self.timescale = bench.get("timescale") or "1ns/1ps"
        self.plusargs = bench["plusargs"]
        self.period = self.design["clocks"][0]["period_ns"]
        self.tree = os.path.normpath(args.tree)
        self.rtl = [os.path.normpath(path) for path in self.design["files"]]
        if args.bench_dir:
            self.bench_files = [os.path.join(args.bench_dir, os.path.basename(path)) for path in bench["files"]]
            self.bench_inc = [args.bench_dir]
        else:
            self.bench_files = list(bench["files"])
            self.bench_inc = list(bench["inc"])
        self.models = [model for macro in self.config.get("macro", []) for model in macro.get("model", [])]
        self.timeout = args.timeout
        self.baseline_seconds = {}

    def copy_rtl(self, folder):
        """The RTL in folder, tree files copied and the others named in place."""
        paths = []
        for path in self.rtl:
            relative = os.path.relpath(path, self.tree)
            if relative.startswith(".."):
                paths.append(os.path.join(ROOT, path))
                continue
            copy = os.path.join(folder, relative)
            os.makedirs(os.path.dirname(copy), exist_ok=True)
            shutil.copyfile(os.path.join(ROOT, path), copy)
            paths.append(copy)
        return paths

    def verilate(self, folder, rtl_paths, log):
        cells = os.path.join(folder, "cells.sv")
        with open(cells, "w") as out:
            out.write("// clock gate model written by scripts/patch_mutants.py\n`timescale 1ns/1ps\n")
            for model in CELL_MODELS.values():
                out.write(model)
        include = [f"-I{os.path.join(ROOT, inc)}" for inc in self.bench_inc]
        include += sorted({f"-I{os.path.dirname(path)}" for path in rtl_paths}) + [f"-I{ROOT}"]
        command = ["verilator"] + VERILATOR_FLAGS + ["--timescale", self.timescale, "--Mdir",
                                                     os.path.join(folder, "obj"), "--top-module", self.top]
        command += include + [cells] + [os.path.join(ROOT, model) for model in self.models] + rtl_paths
        command += [os.path.join(ROOT, path) for path in self.bench_files]
        with open(log, "w") as out:
            out.write(" ".join(command) + "\n")
            out.flush()
            result = subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT)
        return result.returncode == 0

    def make(self, folder, threads, log):
        command = ["make", "-s", "-C", os.path.join(folder, "obj"), "-f", "Vbench.mk", f"-j{threads}"] + MAKE_FLAGS
        with open(log, "a") as out:
            out.write(" ".join(command) + "\n")
            out.flush()
            result = subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT)
        return result.returncode == 0 and os.path.exists(os.path.join(folder, "obj", "bench"))

    def run(self, folder, plusargs, timeout):
        """(passed, reason, seconds) for one run of the bench built in folder."""
        command = RUN_LIMITS + [os.path.join(folder, "obj", "bench"), "+verilator+seed+1"] + plusargs.split() + \
            [f"+period_ns={self.period}"]
        began = time.time()
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                    timeout=timeout)
        except subprocess.TimeoutExpired:
            return False, f"hangs (no end within {timeout:.0f} s)", time.time() - began
        seconds = time.time() - began
        output = result.stdout.decode(errors="replace")
        lines = [line for line in output.splitlines() if line.strip() and not line.startswith("- ")]
        failures = [line for line in lines if "BENCH FAIL" in line or "%Error" in line or "Assertion failed" in line]
        if failures:
            return False, failures[0].strip(), seconds
        if result.returncode != 0:
            return False, f"exit status {result.returncode}", seconds
        if not lines or lines[-1].strip() != "BENCH PASS":
            return False, "no BENCH PASS at the end", seconds
        return True, "BENCH PASS", seconds


CELL_PORTS = {"ICGx1_ASAP7_75t_L": "output GCLK, input CLK, input ENA, input SE"}


def write_stubs(path, bench):
    """Empty modules for the kit cells and macros, which the proof keeps as boxes."""
    lines = ["// boxes written by scripts/patch_mutants.py"]
    for name, ports in CELL_PORTS.items():
        lines.append(f"module {name}({ports});\nendmodule")
    for name, module in read_modules([os.path.join(ROOT, model) for model in bench.models]).items():
        ports = ", ".join(f"{direction} {module.declared.get(port, '').strip()} {port}".replace("  ", " ")
                          for port, direction in module.ports.items())
        lines.append(f"module {name}({ports});\nendmodule")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def prove_equivalent(folder, module, base_paths, mutant_paths, stubs):
    """True when Yosys proves the mutated module equivalent to the original, from equal register states."""
    parameters = " ".join(f"-G {name}={module.values[name]}" for name in module.overridable
                          if module.values.get(name) is not None)
    reads = []
    for label, paths in (("gold", base_paths), ("gate", mutant_paths)):
        reads += [f"read_verilog -sv -lib {stubs}",
                  f"read_slang --top {module.name} {parameters} --ignore-timing --ignore-assertions " + " ".join(paths),
                  "proc", "flatten", f"rename {module.name} {label}", f"design -stash {label}"]
    script = reads + ["design -copy-from gold -as gold gold", "design -copy-from gate -as gate gate",
                      f"read_verilog -sv -lib {stubs}", "equiv_make gold gate equiv", "hierarchy -top equiv",
                      "equiv_simple -seq 2", "equiv_induct -seq 2", "equiv_status -assert"]
    with open(os.path.join(folder, "proof.ys"), "w") as out:
        out.write("\n".join(script) + "\n")
    try:
        with open(os.path.join(folder, "proof.log"), "w") as out:
            result = subprocess.run(["yosys", "-q", "-s", os.path.join(folder, "proof.ys")], cwd=ROOT,
                                    stdout=out, stderr=subprocess.STDOUT, timeout=300)
    except subprocess.TimeoutExpired:
        return False
    return result.returncode == 0


def same_model(base, other):
    """True when every generated source of other equals the base's."""
    names = sorted(os.path.basename(path) for path in glob.glob(os.path.join(other, "*.cpp")) +
                   glob.glob(os.path.join(other, "*.h")))
    base_names = sorted(os.path.basename(path) for path in glob.glob(os.path.join(base, "*.cpp")) +
                        glob.glob(os.path.join(base, "*.h")))
    if names != base_names:
        return False
    return all(filecmp.cmp(os.path.join(base, name), os.path.join(other, name), shallow=False) for name in names)


def reuse_objects(base, other):
    """Objects of the base for sources that the mutant left unchanged, so that make compiles only the rest.
    Nothing is reused when a header differs, because every source includes the precompiled headers."""
    for header in glob.glob(os.path.join(other, "*.h")):
        twin = os.path.join(base, os.path.basename(header))
        if not os.path.exists(twin) or not filecmp.cmp(twin, header, shallow=False):
            return 0
    reused = 0
    for source in glob.glob(os.path.join(other, "*.cpp")) + glob.glob(os.path.join(other, "*.h")) + \
            glob.glob(os.path.join(other, "*.mk")):
        twin = os.path.join(base, os.path.basename(source))
        if not os.path.exists(twin) or not filecmp.cmp(twin, source, shallow=False):
            continue
        status = os.stat(twin)
        os.utime(source, (status.st_atime, status.st_mtime))
        if source.endswith(".cpp"):
            stem = twin[:-4]
            if os.path.exists(stem + ".o"):
                shutil.copy2(stem + ".o", other)
                if os.path.exists(stem + ".d"):
                    shutil.copy2(stem + ".d", other)
                reused += 1
    for path in glob.glob(os.path.join(base, "*.gch")):
        shutil.copy2(path, other)
    for path in glob.glob(os.path.join(base, "*.o")):
        stem = os.path.basename(path)[:-2]
        if not os.path.exists(os.path.join(base, stem + ".cpp")):
            shutil.copy2(path, other)
            if os.path.exists(path[:-2] + ".d"):
                shutil.copy2(path[:-2] + ".d", other)
    return reused


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("diff", help="unified diff of the patch, or - for standard input; paths outside the "
                                     "design's RTL are left out")
    parser.add_argument("--design", default="designs/aldhibah_rtr_b1.json")
    parser.add_argument("--signoff", default="signoff/aldhibah_rtr_b1.toml", help="for the macros' models")
    parser.add_argument("--tree", default="build/b1", help="folder of the patched tree that the diff's paths "
                                                           "are relative to")
    parser.add_argument("--bench-dir", help="folder whose files replace the design's bench files of the same names")
    parser.add_argument("--work", default="build/b1/mutants-work")
    parser.add_argument("--jobs", type=int, default=4, help="builds at a time, 1 to 16")
    parser.add_argument("--timeout", type=float, default=60.0, help="seconds before a run counts as hanging, "
                                                                     "at least ten times its unmutated time")
    parser.add_argument("--list", action="store_true", help="list the mutants and build nothing")
    parser.add_argument("--unobservable", help="mutants that no run of the bench can catch, one a line: "
                                               "PATH:LINE, a tab, the change as listed, a tab, the reason")
    parser.add_argument("--keep", action="store_true", help="keep each mutant's build")
    args = parser.parse_args()
    if not 1 <= args.jobs <= 16:
        fail("--jobs must be 1 to 16")
    began = time.time()

    os.chdir(ROOT)
    text = sys.stdin.read() if args.diff == "-" else open(args.diff).read()
    bench = Bench(args)
    rtl_relative = {os.path.relpath(path, bench.tree): path for path in bench.rtl}
    added = [(path, number, line) for path, number, line in parse_diff(text) if path in rtl_relative]
    if not added:
        fail("the diff adds or changes no line of the design's RTL")

    modules = read_modules([os.path.join(ROOT, path) for path in bench.rtl])
    resolve_parameters(modules, bench.design["top"])

    # mutants of each added line
    mutants = []
    print(f"patch mutants: {len(added)} added or changed RTL lines")
    for path, number, line in added:
        source_path = os.path.join(ROOT, rtl_relative[path])
        with open(source_path) as source:
            lines = source.read().split("\n")
        if number > len(lines) or lines[number - 1] != line:
            fail(f"{path}:{number} of the diff does not match {rtl_relative[path]}")
        module = next((m for m in modules.values() if m.path == source_path and
                       m.first_line <= number < m.first_line + len(m.lines)), None)
        if module is None:
            if line.strip() and not line.strip().startswith("//"):
                print(f"  {path}:{number}: outside any module, no mutants")
            continue
        found, reason = line_mutants(line, module, number - module.first_line, modules)
        seen = set()
        unique = []
        for what, new in found:
            if new != line and new not in seen:
                seen.add(new)
                unique.append((what, new))
        if reason:
            if reason != "comment or blank":
                print(f"  {path}:{number}: no mutants ({reason}): {line.strip()}")
            continue
        print(f"  {path}:{number}: {len(unique)} mutants: {line.strip()}")
        for what, new in unique:
            mutants.append({"number": len(mutants) + 1, "path": path, "line": number, "what": what,
                            "original": line, "text": new, "module": module})
    if not mutants:
        fail("no mutants on the added lines")

    # survivors argued unobservable at the ports; each entry must name a mutant of this diff
    listed = {}
    if args.unobservable:
        with open(args.unobservable) as listing:
            for number, entry in enumerate(listing, 1):
                if not entry.strip() or entry.startswith("#"):
                    continue
                fields = entry.rstrip("\n").split("\t")
                if len(fields) != 3 or not all(field.strip() for field in fields):
                    fail(f"{args.unobservable}:{number}: unparsed line")
                listed[(fields[0], fields[1])] = fields[2]
        drawn = {(f"{m['path']}:{m['line']}", m["what"]) for m in mutants}
        for place, what in listed:
            if (place, what) not in drawn:
                fail(f"{args.unobservable}: {place} {what} is not a mutant of this diff")
    if args.list:
        for mutant in mutants:
            print(f"m{mutant['number']:03d} {mutant['path']}:{mutant['line']}: {mutant['what']}: {mutant['text'].strip()}")
        return 0

    # the unmutated bench
    work = os.path.join(ROOT, args.work)
    os.makedirs(work, exist_ok=True)
    for entry in os.listdir(work):
        if re.fullmatch(r"base|m\d+", entry):
            shutil.rmtree(os.path.join(work, entry))
    base = os.path.join(work, "base")
    os.makedirs(base)
    stubs = os.path.join(work, "boxes.v")
    write_stubs(stubs, bench)
    log = os.path.join(base, "build.log")
    rtl_paths = bench.copy_rtl(base)
    if not bench.verilate(base, rtl_paths, log) or not bench.make(base, args.jobs, log):
        fail(f"the unmutated bench does not build; see {log}")
    usable = []
    for plusargs in bench.plusargs:
        passed, reason, seconds = bench.run(base, plusargs, max(args.timeout, 600.0))
        bench.baseline_seconds[plusargs] = seconds
        print(f"  without a mutant, {plusargs}: {reason} ({seconds:.1f} s)")
        if passed:
            usable.append(plusargs)
    print(f"patch mutants: {len(usable)} of {len(bench.plusargs)} runs pass without a mutant, "
          f"{sum(bench.baseline_seconds.values()):.1f} s together")

    # the mutants, at most args.jobs at a time
    printing = threading.Lock()

    def judge(mutant):
        if not usable:
            mutant.update(verdict="survived", detail="no run passes without a mutant, so none can catch it")
            with printing:
                print(f"m{mutant['number']:03d} SURVIVED {mutant['path']}:{mutant['line']} {mutant['what']} "
                      f"({mutant['detail']})", flush=True)
            return mutant
        folder = os.path.join(work, f"m{mutant['number']:03d}")
        os.makedirs(folder)
        paths = bench.copy_rtl(folder)
        target = os.path.join(folder, mutant["path"])
        with open(target) as source:
            lines = source.read().split("\n")
        lines[mutant["line"] - 1] = mutant["text"]
        with open(target, "w") as out:
            out.write("\n".join(lines))
        build_log = os.path.join(folder, "build.log")
        with open(os.path.join(folder, "mutant.txt"), "w") as out:
            out.write(f"{mutant['path']}:{mutant['line']}: {mutant['what']}\n-{mutant['original']}\n+{mutant['text']}\n")
        if not bench.verilate(folder, paths, build_log):
            mutant.update(verdict="build failed", detail=f"verilator; see {build_log}")
        elif same_model(os.path.join(base, "obj"), os.path.join(folder, "obj")):
            mutant.update(verdict="unchanged", detail="the verilated model equals the unmutated one")
        else:
            reuse_objects(os.path.join(base, "obj"), os.path.join(folder, "obj"))
            if not bench.make(folder, 1, build_log):
                mutant.update(verdict="build failed", detail=f"compile; see {build_log}")
            else:
                mutant.update(verdict="survived", detail="every run passes")
                for plusargs in usable:
                    timeout = max(args.timeout, 10 * bench.baseline_seconds[plusargs])
                    passed, reason, _ = bench.run(folder, plusargs, timeout)
                    if not passed:
                        mutant.update(verdict="caught", detail=f"{plusargs}: {reason}")
                        break
                if mutant["verdict"] == "survived":
                    if prove_equivalent(folder, mutant["module"], rtl_paths, paths, stubs):
                        mutant.update(verdict="equivalent", detail="every run passes, and Yosys proves the module unchanged")
                    else:
                        mutant.update(detail="every run passes, and no proof of equivalence")
                reason = listed.get((f"{mutant['path']}:{mutant['line']}", mutant["what"]))
                if reason and mutant["verdict"] == "survived":
                    mutant.update(verdict="unobservable", detail=f"every run passes; listed, not proved: {reason}")
                elif reason:
                    mutant.update(verdict="listed but " + mutant["verdict"],
                                  detail=f"listed as unobservable, yet {mutant['detail']}")
        if not args.keep:
            shutil.rmtree(os.path.join(folder, "obj"), ignore_errors=True)
        with printing:
            print(f"m{mutant['number']:03d} {mutant['verdict'].upper()} {mutant['path']}:{mutant['line']} "
                  f"{mutant['what']} ({mutant['detail']})", flush=True)
        return mutant

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        list(pool.map(judge, mutants))

    with open(os.path.join(work, "mutants.csv"), "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["mutant", "place", "change", "verdict", "detail", "line"])
        for mutant in mutants:
            writer.writerow([f"m{mutant['number']:03d}", f"{mutant['path']}:{mutant['line']}", mutant["what"],
                             mutant["verdict"], mutant["detail"], mutant["text"].strip()])

    counts = {verdict: sum(1 for m in mutants if m["verdict"] == verdict)
              for verdict in ("caught", "survived", "unchanged", "equivalent", "unobservable", "build failed")}
    stale = sum(1 for m in mutants if m["verdict"].startswith("listed but"))
    broken_runs = len(bench.plusargs) - len(usable)
    minutes = (time.time() - began) / 60
    print(f"patch mutants: {len(mutants)} mutants of {len({(m['path'], m['line']) for m in mutants})} lines: "
          f"{counts['caught']} caught, {counts['survived']} survived, {counts['unchanged']} with an unchanged model, "
          f"{counts['equivalent']} proved equivalent, {counts['unobservable']} listed as unobservable, "
          f"{stale} listed but not surviving, "
          f"{counts['build failed']} build failures; {broken_runs} runs fail without a mutant; "
          f"{minutes:.1f} minutes at {args.jobs} jobs")
    if counts["survived"] or counts["build failed"] or broken_runs or stale:
        print("patch mutants: FAIL")
        return 1
    print("patch mutants: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
