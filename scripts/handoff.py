#!/usr/bin/env python3
# ============================================================
# handoff.py  Gathers the hand-off views and writes its manifest
# ============================================================

import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys

CORNERS = ("ss", "tt", "ff")
REVISIONS = {"base": "base revision", "eco": "functional ECO revision"}


class HandoffError(Exception):
    pass


# ------------------------------------------------------------
# Probe results
# ------------------------------------------------------------
def read_probe(path):
    probe = {"references": {}, "slack": {}, "sram_in": [], "sram_out": [], "periods": []}
    done = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "REFERENCE" and len(words) == 4:
                probe["references"][words[1]] = (float(words[2]), float(words[3]))
            elif words[0] == "SLACK" and len(words) == 3:
                probe["slack"][words[1]] = float(words[2])
            elif words[0] == "SRAM" and len(words) == 3 and words[1] in ("in", "out"):
                probe["sram_" + words[1]].append(words[2])
            elif words[0] == "PERIOD" and len(words) == 5:
                probe["periods"].append((words[1], words[2], words[3], words[4] == "1"))
            elif words[0] == "DONE" and len(words) == 1:
                done = True
            else:
                raise HandoffError(f"{path}: unparsed line: {line.rstrip()}")
    if not done:
        raise HandoffError(f"{path}: probe did not finish")
    if set(probe["slack"]) != {"max", "min"}:
        raise HandoffError(f"{path}: no worst slacks")
    return probe


def bus_ranges(names):
    """tri_data[0] .. tri_data[185] becomes tri_data[185:0]."""
    buses = {}
    order = []
    for name in names:
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        if base not in buses:
            buses[base] = []
            order.append(base)
        buses[base].append(bit)
    words = []
    for base in order:
        bits = buses[base]
        if bits == [None]:
            words.append(base)
            continue
        bits = sorted(bit for bit in bits if bit is not None)
        runs = []
        for bit in bits:
            if runs and bit == runs[-1][1] + 1:
                runs[-1][1] = bit
            else:
                runs.append([bit, bit])
        for low, high in reversed(runs):
            words.append(f"{base}[{high}]" if low == high else f"{base}[{high}:{low}]")
    return words


def join_words(words):
    if len(words) <= 2:
        return " and ".join(words)
    return ", ".join(words[:-1]) + " and " + words[-1]


# ------------------------------------------------------------
# Liberty
# ------------------------------------------------------------
def liberty_conditions(text, path):
    voltage = re.search(r"^\s*nom_voltage\s*:\s*([0-9.]+)\s*;", text, re.M)
    temperature = re.search(r"^\s*nom_temperature\s*:\s*(-?[0-9.]+)\s*;", text, re.M)
    if not voltage or not temperature:
        raise HandoffError(f"{path}: no nominal voltage or temperature")
    return f"{float(voltage.group(1)):.2f} V, {float(temperature.group(1)):.0f} C"


def sram_sentences(probe, corner):
    if corner == "tt":
        view = "The fakeram and fakeregfile macros have typical-only Liberty, which is this corner's own."
    else:
        view = ("The fakeram and fakeregfile macros have typical-only Liberty, which stands in "
                f"at {corner.upper()} as well.")
    arcs = []
    if probe["sram_in"]:
        arcs.append("setup and hold of " + join_words(bus_ranges(probe["sram_in"])))
    if probe["sram_out"]:
        arcs.append("clock to output of " + join_words(bus_ranges(probe["sram_out"])))
    for clock, start, end, sram in probe["periods"]:
        if sram:
            arcs.append(f"minimum_period of {clock} (worst register path {start} to {end})")
    if arcs:
        return [view, "Arcs that rest on them: " + "; ".join(arcs) + "."]
    return [view, "No arc of this view rests on them: no port's path and no clock's worst "
                  "register-to-register path reaches an SRAM macro."]


def wrap_comment(sentences, width=76):
    lines = []
    for sentence in sentences:
        line = ""
        for word in sentence.split():
            if line and len(line) + 1 + len(word) > width:
                lines.append(line)
                line = word
            else:
                line = f"{line} {word}" if line else word
        lines.append(line)
    return "/*\n" + "".join(f" * {line}\n" for line in lines) + " */\n"


def write_liberty(source, target, design, corner, revision, probe):
    with open(source) as handle:
        text = handle.read()
    library = f"{design}_{corner}"
    if not re.search(rf"^library\s*\(\s*{library}\s*\)", text, re.M):
        raise HandoffError(f"{source}: library is not named {library}")
    conditions = liberty_conditions(text, source)
    title = f"{design} at {corner.upper()} ({conditions}), {REVISIONS[revision]}"
    text, count = re.subn(r'^(\s*)comment\s*:\s*"[^"]*"\s*;', rf'\1comment : "{title}";', text, count=1,
                          flags=re.M)
    if count != 1:
        raise HandoffError(f"{source}: no library comment attribute")
    header = wrap_comment([f"Library {library}: {title}."] + sram_sentences(probe, corner))
    with open(target, "w") as handle:
        handle.write(header + text)


# ------------------------------------------------------------
# SDC
# ------------------------------------------------------------
# write_sdc gives every port budget against a register near the mean clock
# arrival (-reference_pin). The hand-off states each as a number against the
# clock source instead, with that register's arrival at the corner added to
# an input delay and taken from an output delay, late for -max and early for
# -min, which is how the analyzer reads a reference pin.
DELAY_LINE = re.compile(r"^(set_input_delay|set_output_delay) (-?[0-9.]+) (.*?) ?"
                        r"-reference_pin \[get_pins \{([^}]+)\}\] ?(.*)$")


def convert_sdc(text, source, probe):
    lines = []
    used = {}
    for line in text.splitlines():
        if line.startswith("# generated-by:") or line.startswith("# libraries:"):
            continue
        if "-reference_pin" not in line:
            lines.append(line)
            continue
        match = DELAY_LINE.match(line)
        if not match:
            raise HandoffError(f"{source}: unparsed budget: {line}")
        command, value, options, pin, objects = match.groups()
        flags = options.split()
        if ("-max" in flags) == ("-min" in flags) or "-clock_fall" in flags:
            raise HandoffError(f"{source}: budget without exactly one of -max and -min: {line}")
        if pin not in probe["references"]:
            raise HandoffError(f"{source}: no arrival measured at {pin}")
        clock = re.search(r"-clock \[get_clocks \{([^}]+)\}\]", options)
        used[pin] = clock.group(1) if clock else "?"
        late, early = probe["references"][pin]
        arrival = late if "-max" in flags else early
        number = float(value) + (arrival if command == "set_input_delay" else -arrival)
        lines.append(f"{command} {number:.4f} {options} {objects}".replace("  ", " ").rstrip())
    return lines, used


def write_sdc(source, target, design, corner, revision, probe, conditions):
    with open(source) as handle:
        text = handle.read()
    lines, used = convert_sdc(text, source, probe)
    header = [
        f"# {design}, {REVISIONS[revision]}, func mode, {corner.upper()} ({conditions})",
        "# Written by write_sdc from the finished layout. The port budgets are plain",
        "# numbers against the clock source: each is the budget against the mean",
        "# clock arrival at the registers, plus (inputs) or minus (outputs) the",
        "# clock arrival at the reference register below, at this corner, late for",
        "# -max and early for -min.",
    ]
    for pin, clock in sorted(used.items()):
        late, early = probe["references"][pin]
        header.append(f"#   {clock:<10}  late {late:8.3f}  early {early:8.3f}  {pin}")
    with open(target, "w") as handle:
        handle.write("\n".join(header + lines) + "\n")


# ------------------------------------------------------------
# Gathering one revision
# ------------------------------------------------------------
def gather(args):
    os.makedirs(args.out, exist_ok=True)
    for entry in args.level:
        design, views, gds = entry.split(":")
        probes = {corner: read_probe(os.path.join(args.probes, f"{design}_{corner}.probe")) for corner in CORNERS}
        shutil.copyfile(gds, os.path.join(args.out, f"{design}.gds"))
        for suffix in (".lef", ".v", ".spef"):
            shutil.copyfile(os.path.join(views, design + suffix), os.path.join(args.out, design + suffix))
        for corner in CORNERS:
            liberty = os.path.join(views, f"{design}_{corner}.lib")
            write_liberty(liberty, os.path.join(args.out, f"{design}_{corner}.lib"), design, corner,
                          args.revision, probes[corner])
            with open(liberty) as handle:
                conditions = liberty_conditions(handle.read(), liberty)
            write_sdc(os.path.join(views, f"{design}.sdc"), os.path.join(args.out, f"{design}_{corner}.sdc"),
                      design, corner, args.revision, probes[corner], conditions)
        print(f"{args.revision} {design}: gathered from {views}")


# ------------------------------------------------------------
# Manifest
# ------------------------------------------------------------
def git(*words):
    result = subprocess.run(["git", "--no-optional-locks", *words], capture_output=True, text=True)
    if result.returncode != 0:
        raise HandoffError(f"git {' '.join(words)}: {result.stderr.strip()}")
    return result.stdout


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def manifest(args):
    commit = git("rev-parse", "HEAD").strip()
    changes = [line for line in git("status", "--porcelain", "--untracked-files=all").splitlines() if line]
    names = sorted(name for name in os.listdir(args.folder)
                   if name != "manifest.txt" and os.path.isfile(os.path.join(args.folder, name)))
    if not names:
        raise HandoffError(f"{args.folder}: no files")
    width = max(len(name) for name in names)
    lines = [
        f"# Genet-BIN hand-off, {REVISIONS[args.revision]}",
        f"commit  {commit}",
        f"tree    {'clean' if not changes else f'not clean, {len(changes)} paths differ from the commit'}",
    ]
    lines += [f"        {change}" for change in changes]
    lines += ["", f"{'file':<{width}}  {'bytes':>11}  sha256"]
    for name in names:
        path = os.path.join(args.folder, name)
        lines.append(f"{name:<{width}}  {os.path.getsize(path):>11}  {sha256(path)}")
    with open(os.path.join(args.folder, "manifest.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{args.revision}: manifest of {len(names)} files, commit {commit[:7]}, "
          f"tree {'clean' if not changes else 'not clean'}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    gather_parser = commands.add_parser("gather")
    gather_parser.add_argument("--revision", choices=sorted(REVISIONS), required=True)
    gather_parser.add_argument("--out", required=True)
    gather_parser.add_argument("--probes", required=True)
    gather_parser.add_argument("--level", action="append", required=True, help="DESIGN:VIEWS_DIR:GDS")

    manifest_parser = commands.add_parser("manifest")
    manifest_parser.add_argument("--revision", choices=sorted(REVISIONS), required=True)
    manifest_parser.add_argument("folder")

    args = parser.parse_args()
    try:
        {"gather": gather, "manifest": manifest}[args.command](args)
    except (HandoffError, OSError, ValueError) as error:
        print(f"handoff: FAIL {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
