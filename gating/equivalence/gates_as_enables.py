#!/usr/bin/env python3
"""Copy of an RTL tree with chosen clock gates taken as enables of the registers behind them."""

import argparse
import copy
import json
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

INSTANCE = re.compile(
    r"^[ \t]*(\w+)\s*(#\s*\((?:[^()]|\((?:[^()]|\([^()]*\))*\))*\))?\s*(u_\w+)\s*\((.*?)\n\s*\);[ \t]*\n",
    re.S | re.M)
MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
ALWAYS_FF = re.compile(r"always_ff\s*@\(\s*posedge\s+(\w+)\s+or\s+negedge\s+(\w+)\s*\)\s*begin\b")

# A port name followed by DONE has had its loads rewritten already
DONE = "\x00"


class Stop(Exception):
    pass


class Defer(Exception):
    pass


def connections(body):
    """Named connections of an instance body, as pin to net text, with nested parentheses."""
    result = {}
    for match in re.finditer(r"\.(\w+)\s*\(", body):
        depth, position = 1, match.end()
        while depth:
            depth += {"(": 1, ")": -1}.get(body[position], 0)
            position += 1
        result[match.group(1)] = body[match.end():position - 1].strip()
    return result


def strip(expression):
    """An expression without the parentheses that enclose all of it."""
    expression = expression.strip()
    while expression.startswith("(") and expression.endswith(")"):
        depth = 0
        for position, char in enumerate(expression):
            depth += {"(": 1, ")": -1}.get(char, 0)
            if depth == 0 and position < len(expression) - 1:
                return expression
        expression = expression[1:-1].strip()
    return expression


def conjuncts(expression):
    """Terms joined by && at the outer level of an expression."""
    expression, terms, depth, start = strip(expression), [], 0, 0
    for position, char in enumerate(expression):
        depth += {"(": 1, ")": -1}.get(char, 0)
        if depth == 0 and expression.startswith("&&", position):
            terms.append(expression[start:position])
            start = position + 2
    return terms + [expression[start:]]


def normal(expression):
    return re.sub(r"\s+", "", strip(expression))


def mask_comments(text):
    """The text with every comment blanked, so that positions stay the same."""
    def blank(match):
        return re.sub(r"[^\n]", " ", match.group(0))
    return re.sub(r"//[^\n]*|/\*.*?\*/", blank, text, flags=re.S)


class Source:
    def __init__(self, path):
        self.path = path
        self.text = path.read_text()
        self.module = MODULE.search(self.text).group(1)

    @property
    def masked(self):
        return mask_comments(self.text)

    def instances(self):
        masked = self.masked
        for match in INSTANCE.finditer(masked):
            yield match, match.group(1), match.group(3), connections(match.group(4))

    def replace(self, start, end, new):
        self.text = self.text[:start] + new + self.text[end:]


def identifier(name):
    return re.compile(rf"(?<![\w.$']){re.escape(name)}(?![\w${DONE}])")


def block_end(masked, start):
    """Position just after the 'end' that closes the 'begin' found at or after start."""
    depth = 0
    for token in re.finditer(r"\b(begin|end)\b", masked[start:]):
        depth += 1 if token.group(1) == "begin" else -1
        if depth == 0:
            return start + token.end()
    raise Stop("unbalanced begin and end")


def add_enable(source, match, reset, enable):
    """Wrap the else branch of an always_ff block: 'if (!rst) ... else if (enable) ...'."""
    masked = source.masked
    begin = match.end() - len("begin")
    end = block_end(masked, begin)
    body = masked[match.end():end - len("end")]
    head = re.match(rf"\s*if\s*\(\s*!\s*{re.escape(reset)}\s*\)\s*begin\b", body)
    if not head:
        raise Stop(f"{source.module}: always_ff on {match.group(1)} does not start with if (!{reset})")
    reset_end = block_end(masked, match.end() + head.end() - len("begin"))
    tail = re.match(r"\s*else\b", masked[reset_end:end - len("end")])
    if not tail:
        raise Stop(f"{source.module}: always_ff on {match.group(1)} has no else after its reset")
    branch_start = reset_end + tail.end()
    branch_end = end - len("end")
    branch = source.text[branch_start:branch_end].rstrip()
    source.replace(branch_start, branch_end, f" if ({enable}) begin{branch}\n    end\n  ")


def add_line_after(source, position, new_text):
    """Insert a port or connection line after the line at position, with the commas kept right."""
    masked = source.masked
    line_start = masked.rfind("\n", 0, position) + 1
    line_end = masked.index("\n", position)
    indent = re.match(r"[ \t]*", masked[line_start:line_end]).group(0)
    code = masked[line_start:line_end].rstrip()
    if code.endswith(","):
        source.replace(line_end, line_end, f"\n{indent}{new_text},")
    else:
        code_end = line_start + len(code)
        source.replace(code_end, code_end, f",\n{indent}{new_text}")


class Rewrite:
    def __init__(self, sources, chosen):
        self.sources = sources
        self.by_module = {source.module: source for source in sources}
        self.chosen = chosen
        self.log = []
        self.added = {}
        self.followed = set()

    def gates(self):
        for source in self.sources:
            for match, module, name, pins in source.instances():
                if module == "clock_gate":
                    yield source, match, f"{source.module}.{name}", pins

    def take(self, key):
        found = [gate for gate in self.gates() if gate[2] == key]
        if len(found) != 1:
            raise Stop(f"{key}: found {len(found)} gates of that name")
        source, match, _, pins = found[0]
        clock, output = pins["clk"], pins["gclk"]
        enable_name = f"{output}_enable"
        enable = f"({pins['enable']}) || ({pins['test_enable']})"

        # A gate whose enable includes that of a kept gate on the same clock passes a subset of
        # the kept gate's edges, so its registers may take the kept gate's output instead.
        # Both designs then clock them from the same net.
        terms = {normal(term) for term in conjuncts(pins["enable"])}
        for _, _, name, kept in self.gates():
            if (name not in self.chosen and name.split(".")[0] == source.module and kept["clk"] == clock
                    and kept["test_enable"] == pins["test_enable"] and normal(kept["enable"]) in terms):
                self.log.append(f"gates_as_enables: {key} rides on {name} ({kept['gclk']})")
                clock = kept["gclk"]
                rest = [term for term in conjuncts(pins["enable"]) if normal(term) != normal(kept["enable"])]
                enable = f"({' && '.join(f'({term.strip()})' for term in rest)}) || ({pins['test_enable']})"
                break

        # The output's declaration becomes the enable's, and the gate becomes its assignment
        start, end = match.span()
        source.replace(start, end, f"  assign {enable_name} = {enable};\n")
        declaration = re.compile(rf"^([ \t]*)logic\s+{re.escape(output)}\s*;", re.M)
        found = list(declaration.finditer(source.masked))
        if len(found) != 1:
            raise Stop(f"{key}: no single declaration of {output}")
        source.replace(found[0].start(), found[0].end(), f"{found[0].group(1)}logic {enable_name};")

        counts = {}
        self.follow(source, output, clock, enable_name, key, counts, top=True)
        self.log.append(f"gates_as_enables: {key} clk {clock} enable {pins['enable']} test {pins['test_enable']}: "
                        + ", ".join(f"{module} {number}" for module, number in counts.items()))

    def follow(self, source, net, clock, enable_name, key, counts, top):
        """Rewrite every load of net in source, where net carries the gated clock."""
        while True:
            masked = source.masked
            uses = [use for use in identifier(net).finditer(masked) if not self.declaration(masked, use, net)]
            if not uses:
                return
            use = uses[0]
            new_net = clock if top else net + DONE
            for match in ALWAYS_FF.finditer(masked):
                if match.start(1) == use.start():
                    add_enable(source, match, match.group(2), enable_name)
                    source.replace(match.start(1), match.end(1), new_net)
                    counts[source.module] = counts.get(source.module, 0) + 1
                    break
            else:
                self.connection(source, use, net, new_net, clock, enable_name, key, counts)

    @staticmethod
    def declaration(masked, use, net):
        line_start = masked.rfind("\n", 0, use.start()) + 1
        line = masked[line_start:masked.find("\n", use.end())]
        return re.match(rf"\s*(input|output|inout)\b[^;]*\b{re.escape(net)}\s*,?\s*$", line) is not None

    def connection(self, source, use, net, new_net, clock, enable_name, key, counts):
        masked = source.masked
        for match, module, name, pins in source.instances():
            if not match.start() <= use.start() < match.end():
                continue
            if module == "clock_gate":
                if f"{source.module}.{name}" in self.chosen:
                    raise Defer(f"{source.module}.{name}")
                raise Stop(f"{key}: {net} clocks the gate {source.module}.{name}, which stays")
            found = [port for port, value in pins.items() if value == net]
            if len(found) != 1 or module not in self.by_module:
                raise Stop(f"{key}: {net} reaches {source.module}.{name} as {found or 'part of an expression'}")
            port = found[0]
            connection = re.compile(rf"\.{re.escape(port)}\s*\(\s*{re.escape(net)}\s*\)").search(
                masked, match.start(), match.end())
            source.replace(connection.start(), connection.end(), f".{port} ({new_net})")
            add_line_after(source, connection.start(), f".{port}_enable ({enable_name})")
            self.added.setdefault(module, set()).add(f"{port}_enable")
            if (module, port) in self.followed:
                return
            self.followed.add((module, port))
            below = self.by_module[module]
            declaration = re.compile(rf"^[ \t]*input\s+logic\s+{re.escape(port)}\s*(,|$)", re.M).search(below.masked)
            if not declaration:
                raise Stop(f"{key}: {module} has no one-bit input {port}")
            add_line_after(below, declaration.start(), f"input  logic {port}_enable")
            self.follow(below, port, clock, f"{port}_enable", key, counts, top=False)
            return
        line = masked[masked.rfind("\n", 0, use.start()) + 1:masked.find("\n", use.end())]
        raise Stop(f"{key}: {net} in {source.module} has a load that is not rewritten: {line.strip()}")

    def finish(self):
        for source in self.sources:
            source.text = source.text.replace(DONE, "")
        # Every instance of a module that gained an enable port must drive it
        for source in self.sources:
            for match, module, name, pins in source.instances():
                missing = self.added.get(module, set()) - set(pins)
                if missing:
                    raise Stop(f"{source.module}.{name} leaves {' '.join(sorted(missing))} undriven")


def elaborated_gates(files, libraries, top):
    """Elaborated count of clock gate cells, from Yosys."""
    with tempfile.TemporaryDirectory() as folder:
        script = Path(folder) / "count.ys"
        count = Path(folder) / "count.txt"
        lines = [f"read_liberty -lib {library}" for library in libraries]
        lines += [f"read_slang {' '.join(str(file) for file in files)} --top {top}",
                  f"hierarchy -top {top}", "flatten",
                  f"tee -q -o {count} select -count t:sky130_fd_sc_hd__sdlclkp_*"]
        script.write_text("\n".join(lines) + "\n")
        result = subprocess.run(["yosys", "-q", "-s", str(script)], capture_output=True, text=True)
        if result.returncode != 0 or not count.exists():
            raise Stop(f"Yosys could not count the gates: {result.stderr.strip()[-400:]}")
        return int(re.search(r"(\d+) objects", count.read_text()).group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True, help="folder of the gated RTL")
    parser.add_argument("--files", required=True, help="design.json whose files, in order, make the design")
    parser.add_argument("--out", required=True, help="folder for the copy")
    parser.add_argument("--new-since", help="folder of the earlier RTL: every gate that it lacks is taken")
    parser.add_argument("--gate", action="append", default=[], help="module.instance of a further gate to take")
    parser.add_argument("--expect", type=int, required=True, help="elaborated number of gates that go")
    parser.add_argument("--lib", action="append", default=[], help="Liberty file of the kit's cells")
    args = parser.parse_args()

    source_folder = Path(args.rtl)
    out = Path(args.out)
    names = [Path(name).name for name in json.load(open(args.files))["files"]]
    top = json.load(open(args.files))["top"]

    try:
        sources = [Source(source_folder / name) for name in names]
        rewrite = Rewrite(sources, set())
        chosen = list(args.gate)
        if args.new_since:
            earlier = Rewrite([Source(Path(args.new_since) / name) for name in names
                               if (Path(args.new_since) / name).exists()], set())
            kept = {gate[2] for gate in earlier.gates()}
            chosen += sorted({gate[2] for gate in rewrite.gates()} - kept)
        rewrite.chosen = set(chosen)
        print(f"gates_as_enables: taking {' '.join(chosen)}")

        # A gate behind another chosen gate goes first, so that its registers then follow the
        # outer gate too and hold unless both enables are set
        pending = list(chosen)
        while pending:
            progress = False
            for key in list(pending):
                saved = ([source.text for source in sources], copy.deepcopy(rewrite.added),
                         set(rewrite.followed))
                try:
                    rewrite.take(key)
                except Defer:
                    for source, text in zip(sources, saved[0]):
                        source.text = text
                    rewrite.added, rewrite.followed = saved[1], saved[2]
                    continue
                pending.remove(key)
                progress = True
            if not progress:
                raise Stop(f"gates that feed one another in a loop: {' '.join(pending)}")
        rewrite.finish()
        for line in rewrite.log:
            print(line)

        if out.exists():
            shutil.rmtree(out)
        shutil.copytree(source_folder, out)
        for source in sources:
            (out / source.path.name).write_text(source.text)

        before = elaborated_gates([source_folder / name for name in names], args.lib, top)
        after = elaborated_gates([out / name for name in names], args.lib, top)
    except Stop as error:
        print(f"gates_as_enables: {error}")
        return 1

    print(f"gates_as_enables: {before - after} elaborated gates taken as enables, {after} kept")
    if before - after != args.expect:
        print(f"gates_as_enables: expected {args.expect}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
