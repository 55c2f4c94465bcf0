#!/usr/bin/env python3
# ------------------------------------------------------------------
# derive_kit.py : banned cells and raised-capacitance extraction rules
# ------------------------------------------------------------------

import argparse
import itertools
import os
import re
import shutil
import subprocess
import sys

CAP_SCALE = 1.10
SCALED_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
RULES_NAME = "IHP_rcx_patterns.rules"


class KitError(Exception):
    pass


# ------------------------------------------------------------------
# Liberty reader
# ------------------------------------------------------------------

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.+\-!\[\]\']+|[(){}:;,]')


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return TOKEN.findall(text)


def read_liberty(path):
    """Cells with their pins' direction and function, and state names."""
    tokens = liberty_tokens(open(path).read())
    cells = {}
    stack = []
    position = 0
    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < count else ""
        if following == ":":
            value = tokens[position + 2].strip('"')
            position += 3
            if position < count and tokens[position] == ";":
                position += 1
            if stack and stack[-1][0] == "pin" and token in ("direction", "function", "state_function"):
                stack[-1][2][token] = value
            continue
        if following == "(":
            close = tokens.index(")", position)
            arguments = [item.strip('"').strip() for item in tokens[position + 2:close] if item != ","]
            position = close + 1
            if position < count and tokens[position] == "{":
                position += 1
                record = {}
                if token == "cell" and arguments:
                    record = {"pins": {}, "states": set()}
                    cells[arguments[0]] = record
                elif token in ("pin", "pg_pin") and stack and stack[-1][0] == "cell":
                    for name in arguments:
                        if token == "pin":
                            record = {}
                            stack[-1][2]["pins"][name] = record
                elif token in ("ff", "latch", "ff_bank", "latch_bank") and stack and stack[-1][0] == "cell":
                    stack[-1][2]["states"].update(arguments)
                elif token == "statetable" and stack and stack[-1][0] == "cell":
                    stack[-1][2]["states"].add("statetable")
                stack.append((token, arguments, record))
            elif position < count and tokens[position] == ";":
                position += 1
            continue
        position += 1
    if stack:
        raise KitError(f"{path}: unbalanced braces")
    return cells


# ------------------------------------------------------------------
# Liberty function expressions
# ------------------------------------------------------------------

def parse_function(text):
    """Expression tree of a Liberty function: ! ' ^ * & space + |."""
    items = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()^*&+|]", text)
    if "".join(items) != re.sub(r"\s+", "", text):
        raise KitError(f"unreadable function '{text}'")
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def parse_or():
        node = parse_xor()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_xor())
        return node

    def parse_xor():
        node = parse_and()
        while peek() == "^":
            take()
            node = ("xor", node, parse_and())
        return node

    def parse_and():
        node = parse_unary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, parse_unary())
        return node

    def parse_unary():
        token = take() if peek() is not None else None
        if token == "!":
            node = ("not", parse_unary())
        elif token == "(":
            node = parse_or()
            if take() != ")":
                raise KitError(f"unbalanced parenthesis in '{text}'")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token is not None and re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise KitError(f"unexpected '{token}' in '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if position != len(items):
        raise KitError(f"trailing '{items[position]}' in '{text}'")
    return tree


def names_of(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(names_of(child) for child in tree[1:]))


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def truth_table(tree, inputs):
    return tuple(evaluate(tree, dict(zip(inputs, bits)))
                 for bits in itertools.product((0, 1), repeat=len(inputs)))


# ------------------------------------------------------------------
# Cell classes
# ------------------------------------------------------------------

def drive_of(name):
    match = re.search(r"_(\d+)$", name)
    return int(match.group(1)) if match else None


def aoi_terms(table, inputs):
    """Product terms of an AND-OR-invert function, or None if it is not one.

    The complement must be monotone, and its minimal true points are then
    its prime implicants; they must use every input exactly once.
    """
    rows = list(itertools.product((0, 1), repeat=len(inputs)))
    complement = {bits: 1 - value for bits, value in zip(rows, table)}
    for bits in rows:
        if complement[bits]:
            for index, bit in enumerate(bits):
                if not bit:
                    raised = bits[:index] + (1,) + bits[index + 1:]
                    if not complement[raised]:
                        return None
    minimal = [bits for bits in rows if complement[bits] and not any(
        complement[bits[:index] + (0,) + bits[index + 1:]] for index, bit in enumerate(bits) if bit)]
    terms = [tuple(name for name, bit in zip(inputs, bits) if bit) for bits in minimal]
    used = [name for term in terms for name in term]
    if not terms or sorted(used) != sorted(inputs):
        return None
    return terms


def classify(name, cell):
    """Reason for banning a cell, or None."""
    pins = cell["pins"]
    inputs = sorted(pin for pin, record in pins.items() if record.get("direction") == "input")
    outputs = sorted(pin for pin, record in pins.items() if record.get("direction") == "output")
    known = set(inputs) | cell["states"] | {pin for pin, record in pins.items()
                                             if record.get("direction") == "internal"}
    for pin in outputs:
        record = pins[pin]
        if "function" not in record and "state_function" not in record and not cell["states"]:
            raise KitError(f"{name}: output {pin} has no function")
        if "function" in record:
            unknown = names_of(parse_function(record["function"])) - known
            if unknown:
                raise KitError(f"{name}: function of {pin} names unknown {', '.join(sorted(unknown))}")
    if len(outputs) != 1 or "function" not in pins[outputs[0]]:
        return None
    tree = parse_function(pins[outputs[0]]["function"])
    if not names_of(tree) <= set(inputs):
        return None
    table = truth_table(tree, inputs)
    drive = drive_of(name)

    if len(inputs) == 1 and drive == 1:
        if table == (0, 1):
            return f"buffer of {inputs[0]} at drive 1"
        if table == (1, 0):
            return f"inverter of {inputs[0]} at drive 1"

    if len(inputs) >= 4:
        terms = aoi_terms(table, inputs)
        if terms and len(terms) >= 2 and max(len(term) for term in terms) >= 2:
            sums = " + ".join("(" + "*".join(term) + ")" if len(term) > 1 else term[0] for term in terms)
            return f"AND-OR-invert of {len(inputs)} inputs, !({sums})"
    return None


def derive_banned(liberty_dir):
    paths = sorted(os.path.join(liberty_dir, entry) for entry in os.listdir(liberty_dir)
                   if entry.endswith(".lib"))
    if not paths:
        raise KitError(f"no Liberty files in {liberty_dir}")
    found = {}
    for path in paths:
        for name, cell in read_liberty(path).items():
            reason = classify(name, cell)
            if name in found and found[name][0] != reason:
                raise KitError(f"{name}: {os.path.basename(path)} gives '{reason}', "
                               f"{found[name][1]} gives '{found[name][0]}'")
            found.setdefault(name, (reason, os.path.basename(path)))
    banned = {name: reason for name, (reason, _) in found.items() if reason}
    print(f"liberty: {len(paths)} files, {len(found)} cells; drive taken from the name suffix "
          f"(the files carry no drive_strength)")
    return banned


# ------------------------------------------------------------------
# Extraction rules
# ------------------------------------------------------------------

def routing_layers(tech_lef):
    layers = []
    current = None
    for line in open(tech_lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            current = words[1]
        elif len(words) >= 2 and words[0] == "TYPE" and words[1] == "ROUTING" and current:
            layers.append(current)
    return layers


HEADER = re.compile(r"^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)\b")
DIST = re.compile(r"^DIST count (\d+) width (\S+)")


def number(text):
    return f"{float(text) * CAP_SCALE:.6g}"


def scale_rules(source, target, tech_lef):
    layers = routing_layers(tech_lef)
    lines = open(source).read().split("\n")
    count_line = next((line for line in lines if line.startswith("LayerCount")), None)
    if count_line is None or int(count_line.split()[1]) != len(layers):
        raise KitError(f"{source}: LayerCount does not match the {len(layers)} routing layers of the LEF")
    scaled_indices = {layers.index(name) + 1 for name in SCALED_LAYERS}

    output = []
    header = None
    rows_left = None
    summary = {}
    for number_line, line in enumerate(lines, 1):
        words = line.split()
        match = HEADER.match(line)
        if match:
            header = (int(match.group(1)), match.group(2), line.strip())
        dist = DIST.match(line)
        if dist:
            rows_left = int(dist.group(1))
            output.append(line)
            continue
        if line.startswith("END DIST"):
            if rows_left:
                raise KitError(f"{source}:{number_line}: {rows_left} rows missing in '{header[2]}'")
            rows_left = None
        elif rows_left is not None:
            if len(words) != 4:
                raise KitError(f"{source}:{number_line}: table row of {len(words)} numbers in '{header[2]}'")
            rows_left -= 1
            layer, kind, title = header
            if layer in scaled_indices and kind != "RESOVER":
                words[1] = number(words[1])
                words[2] = number(words[2])
                line = " ".join(words)
                entry = summary.setdefault(layers[layer - 1], [0, 0, set()])
                entry[0] += 1
                entry[1] += sum(1 for word in words[1:3] if float(word) != 0.0)
                entry[2].add(title)
        output.append(line)

    with open(target, "w") as handle:
        handle.write("\n".join(output))
    print(f"rules: {source}")
    print(f"rules: column 2 (coupling) and 3 (fringe) of every OVER, UNDER, DIAGUNDER and "
          f"OVER-UNDER row of {', '.join(SCALED_LAYERS)} times {CAP_SCALE:.2f}; distances, "
          f"resistance and RESOVER tables as they were")
    for layer in SCALED_LAYERS:
        rows, nonzero, tables = summary.get(layer, [0, 0, set()])
        print(f"rules: {layer:<9} {len(tables):3d} tables {rows:4d} rows {nonzero:5d} non-zero capacitances scaled")
    print(f"rules: wrote {target}")
    if any(summary.get(layer, [0])[0] == 0 for layer in SCALED_LAYERS):
        raise KitError("a layer to be scaled has no capacitance table")


# ------------------------------------------------------------------
# Self-test on broken copies
# ------------------------------------------------------------------

def self_test(arguments):
    work = os.path.abspath(arguments.self_test)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    slow = "sg13g2_stdcell_slow_1p08V_125C.lib"
    cases = {
        "unknown_pin": (slow, 'function : "!((A1*A2)+(B1*B2))"', 'function : "!((A1*A2)+(B1*C2))"',
                        "names unknown"),
        "no_function": (slow, None, None, "has no function"),
        "corner_mismatch": (slow, 'function : "!((A1*A2)+(B1*B2)+C1)"', 'function : "((A1*A2)+(B1*B2)+C1)"',
                            "gives"),
    }
    failures = 0
    for case, (library, old, new, expected) in cases.items():
        folder = os.path.join(work, case, "lib")
        shutil.copytree(arguments.liberty_dir, folder)
        path = os.path.join(folder, library)
        text = open(path).read()
        if case == "no_function":
            start = text.index("cell (sg13g2_inv_1)")
            at = text.index('function : "!(A)"', start)
            text = text[:at] + 'functon : "!(A)"' + text[at + len('function : "!(A)"'):]
        else:
            if text.count(old) != 1:
                raise KitError(f"self-test: '{old}' not found once in {library}")
            text = text.replace(old, new)
        open(path, "w").write(text)
        result = subprocess.run([sys.executable, os.path.abspath(__file__), "--liberty-dir", folder,
                                 "--rules", arguments.rules, "--tech-lef", arguments.tech_lef,
                                 "--out", os.path.join(work, case, "kit")],
                                capture_output=True, text=True)
        message = (result.stdout + result.stderr).strip().splitlines()
        last = message[-1] if message else ""
        if result.returncode != 0 and expected in last:
            print(f"PASS {case}: derivation fails ({last})")
        else:
            print(f"FAIL {case}: derivation gave exit {result.returncode} ({last})")
            failures += 1
        shutil.rmtree(folder)

    folder = os.path.join(work, "short_row")
    os.makedirs(folder)
    rules = open(arguments.rules).read().split("\n")
    index = next(number for number, line in enumerate(rules) if line.startswith("Metal 2 OVER 0"))
    rules[index + 2] = " ".join(rules[index + 2].split()[:3])
    broken = os.path.join(folder, RULES_NAME)
    open(broken, "w").write("\n".join(rules))
    try:
        scale_rules(broken, os.path.join(folder, "scaled.rules"), arguments.tech_lef)
        print("FAIL short_row: a rules table with a short row was scaled")
        failures += 1
    except KitError as error:
        print(f"PASS short_row: scaling fails ({error})")
    print("SELF-TEST " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main():
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    flow = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser = argparse.ArgumentParser(description="Derive the kit update from the installed kit")
    parser.add_argument("--liberty-dir", default=f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib")
    parser.add_argument("--rules", default=f"{flow}/platforms/ihp-sg13g2/{RULES_NAME}")
    parser.add_argument("--tech-lef", default=f"{flow}/platforms/ihp-sg13g2/lef/sg13g2_tech.lef")
    parser.add_argument("--out", default="build/eco/kit")
    parser.add_argument("--self-test", metavar="DIR")
    arguments = parser.parse_args()

    try:
        if arguments.self_test:
            return self_test(arguments)
        os.makedirs(arguments.out, exist_ok=True)
        banned = derive_banned(arguments.liberty_dir)
        for name in sorted(banned):
            print(f"banned: {name:<22} {banned[name]}")
        with open(os.path.join(arguments.out, "banned_cells.txt"), "w") as handle:
            handle.write("".join(f"{name}\n" for name in sorted(banned)))
        print(f"banned: {len(banned)} cells written to {arguments.out}/banned_cells.txt")
        scale_rules(arguments.rules, os.path.join(arguments.out, RULES_NAME), arguments.tech_lef)
    except KitError as error:
        print(f"derive_kit: error: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
