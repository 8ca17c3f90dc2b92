#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# slvt_share.py    SLVT share of standard cells per level
# -----------------------------------------------------------------------------
import argparse
import os
import re
import sys

LIMIT = 32.0
PARTITION = "lu_part"
TOP = "taupe_lu"
COPIES = 4
STAGES = ["final", "route", "cts", "place", "floorplan", "synth"]

CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)$")
MACRO = re.compile(r"^(fakeram\w*|fakeregfile\w*)$")
DECLARATION = {"input", "output", "inout", "wire", "reg", "tri", "supply0",
               "supply1", "assign", "parameter", "localparam", "wand", "wor"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d[\w']*|'[sS]?[bBoOdDhH][\w?]+|\"[^\"]*\"|\S")


class NetlistError(Exception):
    pass


# -----------------------------------------------------------------------------
# Netlist reading
# -----------------------------------------------------------------------------

def statements(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    current = []
    for token in TOKEN.findall(text):
        if token == "endmodule" and not current:
            yield ["endmodule"]
            continue
        if token == ";":
            yield current
            current = []
        else:
            current.append(token)
    if current:
        raise NetlistError(f"{path}: text after the last statement: {' '.join(current[:6])}")


def read_netlist(path):
    """Module name -> {master: count}."""
    modules = {}
    body = None
    for statement in statements(path):
        if not statement:
            continue
        head = statement[0]
        if head == "module":
            if body is not None:
                raise NetlistError(f"{path}: module {statement[1]} inside another module")
            body = modules.setdefault(statement[1].lstrip("\\"), {})
            continue
        if head == "endmodule":
            if body is None:
                raise NetlistError(f"{path}: endmodule outside a module")
            body = None
            continue
        if body is None:
            raise NetlistError(f"{path}: statement outside a module: {' '.join(statement[:6])}")
        if head in DECLARATION:
            continue
        # Instance: MASTER [#(...)] NAME (...) [, NAME (...)]
        master = head.lstrip("\\")
        rest = statement[1:]
        if rest[:1] == ["#"]:
            depth = 0
            for position, token in enumerate(rest[1:], start=1):
                depth += token == "("
                depth -= token == ")"
                if depth == 0:
                    rest = rest[position + 1:]
                    break
        names = 0
        depth = 0
        expect_name = True
        for token in rest:
            if depth == 0 and expect_name:
                if not re.match(r"^(\\\S+|[A-Za-z_][\w$]*)$", token):
                    raise NetlistError(f"{path}: cannot read statement: {' '.join(statement[:8])}")
                names += 1
                expect_name = False
            elif token == "(":
                depth += 1
            elif token == ")":
                depth -= 1
            elif depth == 0 and token == ",":
                expect_name = True
            elif depth == 0 and token == "[":
                raise NetlistError(f"{path}: instance array in: {' '.join(statement[:8])}")
        if names == 0 or depth != 0:
            raise NetlistError(f"{path}: cannot read statement: {' '.join(statement[:8])}")
        body[master] = body.get(master, 0) + names
    if body is not None:
        raise NetlistError(f"{path}: module without endmodule")
    return modules


def count_level(path, level):
    """Cell counts of one level, submodules expanded, partitions kept apart."""
    modules = read_netlist(path)
    if level not in modules:
        raise NetlistError(f"{path}: no module {level}")
    counts = {"cells": 0, "slvt": 0, "physical": 0, "macros": 0, "partitions": 0}

    def walk(name, factor, trail):
        if name in trail:
            raise NetlistError(f"{path}: module {name} instantiates itself")
        for master, number in modules[name].items():
            weight = factor * number
            if level == TOP and master == PARTITION:
                counts["partitions"] += weight
            elif PHYSICAL.match(master):
                counts["physical"] += weight
            elif CELL.match(master):
                counts["cells"] += weight
                if master.endswith("_ASAP7_75t_SL"):
                    counts["slvt"] += weight
            elif MACRO.match(master):
                counts["macros"] += weight
            elif master in modules:
                walk(master, weight, trail | {name})
            else:
                raise NetlistError(f"{path}: master {master} is no cell, macro or module")

    walk(level, 1, frozenset())
    return counts


def pick_netlist(level, given, stage):
    """The given netlist, or the latest stage's that is not older than synthesis."""
    if given:
        return given
    if stage:
        return os.path.join("build", level, f"{stage}.v")
    synth = os.path.join("build", level, "synth.v")
    floor = os.path.getmtime(synth) if os.path.isfile(synth) else 0.0
    for name in STAGES:
        path = os.path.join("build", level, f"{name}.v")
        if os.path.isfile(path) and os.path.getmtime(path) >= floor:
            return path
    return synth


# -----------------------------------------------------------------------------
# Figures
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(
        description="SLVT cells as a share of all standard cells, per level and in all "
                    f"({COPIES} partitions and the top). Limit {LIMIT:.0f}%. "
                    "Tap, filler and decap cells are left out of both counts.")
    parser.add_argument("--stage", help="netlist build/LEVEL/STAGE.v; default the latest of "
                        + ", ".join(STAGES) + " that is not older than synth.v")
    parser.add_argument("--partition", help=f"{PARTITION} netlist, overrides --stage")
    parser.add_argument("--top", help=f"{TOP} netlist, overrides --stage")
    arguments = parser.parse_args()
    os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

    failures = 0
    counts = {}
    for level, given in ((PARTITION, arguments.partition), (TOP, arguments.top)):
        path = pick_netlist(level, given, arguments.stage)
        if not os.path.isfile(path):
            print(f"FAIL {level:9s} netlist {path} not found")
            failures += 1
            continue
        try:
            counts[level] = count_level(path, level)
        except (NetlistError, OSError, UnicodeDecodeError) as error:
            print(f"FAIL {level:9s} {error}")
            failures += 1
            continue
        figure = counts[level]
        if figure["cells"] == 0:
            print(f"FAIL {level:9s} no standard cells in {path}")
            failures += 1
            continue
        share = 100.0 * figure["slvt"] / figure["cells"]
        verdict = "PASS" if share <= LIMIT else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict} {level:9s} SLVT {figure['slvt']:7d} of {figure['cells']:7d} cells "
              f"{share:6.2f}% (limit {LIMIT:.0f}%, {figure['physical']} physical cells left out) {path}")

    if PARTITION in counts and TOP in counts and counts[PARTITION]["cells"] and counts[TOP]["cells"]:
        copies = counts[TOP]["partitions"]
        if copies != COPIES:
            print(f"FAIL all       top holds {copies} {PARTITION} instances, {COPIES} wanted")
            failures += 1
        else:
            slvt = COPIES * counts[PARTITION]["slvt"] + counts[TOP]["slvt"]
            cells = COPIES * counts[PARTITION]["cells"] + counts[TOP]["cells"]
            share = 100.0 * slvt / cells
            verdict = "PASS" if share <= LIMIT else "FAIL"
            failures += verdict == "FAIL"
            print(f"{verdict} all       SLVT {slvt:7d} of {cells:7d} cells {share:6.2f}% "
                  f"(limit {LIMIT:.0f}%, {COPIES} x {PARTITION} + {TOP})")
    else:
        print("FAIL all       needs the figures of both levels")
        failures += 1

    print("SLVT_SHARE PASS" if failures == 0 else f"SLVT_SHARE FAIL ({failures})")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
