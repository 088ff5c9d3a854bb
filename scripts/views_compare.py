import argparse
import csv
import re
import sys
from pathlib import Path

# tolerances in ns
# A Liberty pin carries its net as one capacitance, so a chip's driver sees a long port net
# lumped, where flat timing sees its resistance shield part of it. Such ports get more room.
SDC_TOLERANCE = 0.001
MODEL_TOLERANCE = 0.010
LONG_NET_PF = 0.050
LONG_NET_TOLERANCE = 0.040

COMPARISONS = [
    ("functional constraints", "flat", "resolved", SDC_TOLERANCE),
    ("shift constraints", "shift_flat", "shift_resolved", SDC_TOLERANCE),
    ("timing model, no derate", "resolved_no_ocv", "model_no_ocv", MODEL_TOLERANCE),
    ("timing model, 5% derate", "flat", "model", None),
]


def read_table(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise SystemExit(f"views read-back: {path} is empty")
    return {row["port"]: row for row in rows}


def value(text):
    return None if text == "none" else float(text)


def pin_capacitances(library):
    capacitances = {}
    name = None
    for line in Path(library).read_text().splitlines():
        match = re.match(r'\s*pin\("([^"]+)"\)', line)
        if match:
            name = match.group(1)
            continue
        match = re.match(r"\s*capacitance\s*:\s*([0-9.eE+-]+)", line)
        if match and name is not None:
            capacitances[name] = float(match.group(1))
            name = None
    if not capacitances:
        raise SystemExit(f"views read-back: no pin capacitance in {library}")
    return capacitances


def bounded_ports(constraints):
    text = Path(constraints).read_text().replace("\\\n", " ")
    ports = set()
    for line in text.splitlines():
        if line.startswith("set_max_delay"):
            ports.update(re.findall(r"-from \[get_ports \{([^}]+)\}\]", line))
    return ports


def check_abstract(lef, folder, corner):
    failures = []
    text = Path(lef).read_text()
    obstruction = re.search(r"^  OBS\n(.*?)^  END$", text, re.MULTILINE | re.DOTALL)
    layers = re.findall(r"LAYER (\S+) ;", obstruction.group(1)) if obstruction else []
    expected = ["OVERLAP", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
    if layers != expected:
        failures.append(f"abstract: obstructions on {layers}, expected {expected}")
    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = re.search(rf"^  PIN {supply}\n(.*?)^  END {supply}$", text, re.MULTILINE | re.DOTALL)
        if not pin or f"USE {use} ;" not in pin.group(1):
            failures.append(f"abstract: no {supply} pin with USE {use}")
        elif set(re.findall(r"LAYER (\S+) ;", pin.group(1))) != {"TopMetal1"}:
            failures.append(f"abstract: {supply} is not on TopMetal1 alone")
    if "TopMetal2" in text:
        failures.append("abstract: TopMetal2 is used")
    database = Path(folder, f"{corner}.flat.pins").read_text().split("\n")
    abstract = Path(folder, f"{corner}.model.pins").read_text().split("\n")
    signals = [line for line in database if line and line.split("\t")[0] not in ("VDD", "VSS")]
    missing = sorted(set(signals) - set(abstract))
    if not signals or missing:
        failures.append(f"abstract: {len(missing)} of {len(signals)} signal pin shapes of the database "
                        f"are not in the abstract as read back")
    return failures, len(signals), len([line for line in abstract if line])


def group(port):
    return re.sub(r"\[\d+\]$", "[*]", port)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--label", default="")
    parser.add_argument("--views", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    folder = Path(arguments.folder)

    failures = []
    for log in sorted(folder.glob("*.log")):
        for line in log.read_text().splitlines():
            if re.search(r"\b(warning|error)\b", line, re.IGNORECASE):
                failures.append(f"{log.name}: {line.strip()}")

    abstract_failures, database_pins, abstract_pins = check_abstract(
        f"{arguments.views}/firetail_rge.lef", folder, arguments.corners[0])
    failures.extend(abstract_failures)

    lines = []
    details = []
    for corner in arguments.corners:
        capacitances = pin_capacitances(f"{arguments.views}/firetail_rge_{corner}.lib")
        bounded = bounded_ports(f"{arguments.views}/firetail_rge_func_{corner}.sdc")
        tables = {}
        for kind in {kind for _, left, right, _ in COMPARISONS for kind in (left, right)}:
            tables[kind] = read_table(folder / f"{corner}.{kind}.tsv")
        for title, left, right, tolerance in COMPARISONS:
            ports_left, ports_right = tables[left], tables[right]
            if set(ports_left) != set(ports_right):
                failures.append(f"{corner} {title}: the port lists differ")
                continue
            groups = {}
            for port in ports_left:
                for check in ("setup", "hold"):
                    a = value(ports_left[port][check])
                    b = value(ports_right[port][check])
                    key = (group(port), ports_left[port]["direction"], check)
                    entry = groups.setdefault(key, {"left": None, "right": None, "difference": 0.0,
                                                    "missing": 0, "bits": 0, "notes": set()})
                    allowed = tolerance
                    if tolerance is not None and tolerance == MODEL_TOLERANCE:
                        if port in bounded:
                            allowed = None
                            entry["notes"].add(f"{port}: bounded by set_max_delay, which no Liberty arc carries, not judged")
                        elif capacitances.get(port, 0.0) > LONG_NET_PF:
                            allowed = LONG_NET_TOLERANCE
                            entry["notes"].add(port)
                    entry["bits"] += 1
                    if a is None and b is None:
                        continue
                    if a is None or b is None:
                        entry["missing"] += 1
                        if allowed is not None:
                            failures.append(f"{corner} {title}: {port} {check} is timed on one side only")
                        continue
                    entry["left"] = a if entry["left"] is None else min(entry["left"], a)
                    entry["right"] = b if entry["right"] is None else min(entry["right"], b)
                    difference = b - a
                    if abs(difference) > abs(entry["difference"]):
                        entry["difference"] = difference
                    details.append(f"{corner}\t{title}\t{port}\t{check}\t{a:.4f}\t{b:.4f}\t{difference:+.4f}")
                    if allowed is not None and abs(difference) > allowed:
                        failures.append(f"{corner} {title}: {port} {check} {a:.4f} against {b:.4f} ns")
            lines.append((corner, title, left, right, tolerance, groups, capacitances))

    with open(arguments.output, "w") as handle:
        handle.write(".. generated by scripts/views_compare.py from the read-back sessions of make views-check\n\n")
        if arguments.label:
            handle.write(f"Trial: {arguments.label}.\n\n")
        handle.write(f"Abstract: {database_pins} signal pin shapes in the database, {abstract_pins} pin shapes "
                     f"read back from the LEF (signals and supplies), "
                     f"{'no fault' if not abstract_failures else '; '.join(abstract_failures)}.\n\n")
        for corner, title, left, right, tolerance, groups, capacitances in lines:
            limit = f"within {tolerance * 1000:.0f} ps" if tolerance is not None else "shown, not judged"
            handle.write(f"{corner}, {title} ({left} against {right}, {limit})\n\n")
            handle.write("=" * 16 + "  " + "=" * 9 + "  " + "=" * 5 + "  " + "=" * 9 + "  " + "=" * 9
                         + "  " + "=" * 10 + "\n")
            handle.write(f"{'ports':16}  {'direction':9}  {'check':5}  {'first':>9}  {'second':>9}  "
                         f"{'largest':>10}\n")
            handle.write(f"{'':16}  {'':9}  {'':5}  {'ns':>9}  {'ns':>9}  {'diff, ns':>10}\n")
            handle.write("=" * 16 + "  " + "=" * 9 + "  " + "=" * 5 + "  " + "=" * 9 + "  " + "=" * 9
                         + "  " + "=" * 10 + "\n")
            notes = set()
            for (name, direction, check), entry in sorted(groups.items()):
                if entry["left"] is None and entry["right"] is None and not entry["missing"]:
                    first = second = "untimed"
                    difference = ""
                else:
                    first = "untimed" if entry["left"] is None else f"{entry['left']:.4f}"
                    second = "untimed" if entry["right"] is None else f"{entry['right']:.4f}"
                    difference = f"{entry['difference']:+.4f}"
                handle.write(f"{name:16}  {direction:9}  {check:5}  {first:>9}  {second:>9}  {difference:>10}\n")
                if entry["notes"] and check == "setup":
                    long_nets = sorted(note for note in entry["notes"] if note in capacitances)
                    if long_nets:
                        values = [capacitances[port] * 1000 for port in long_nets]
                        notes.add(f"{', '.join(long_nets)}: port nets of {min(values):.0f} to {max(values):.0f} fF, "
                                  f"within {LONG_NET_TOLERANCE * 1000:.0f} ps")
                    notes.update(note for note in entry["notes"] if note not in capacitances)
            handle.write("=" * 16 + "  " + "=" * 9 + "  " + "=" * 5 + "  " + "=" * 9 + "  " + "=" * 9
                         + "  " + "=" * 10 + "\n\n")
            for note in sorted(notes):
                handle.write(f"- {note}\n")
            if notes:
                handle.write("\n")
        verdict = "PASS" if not failures else f"FAIL, {len(failures)} disagreements"
        handle.write(f"Read-back: {verdict}.\n")
        for failure in failures[:40]:
            handle.write(f"\n- {failure}")
        if len(failures) > 40:
            handle.write(f"\n- and {len(failures) - 40} more")
        handle.write("\n")
    Path(arguments.output).with_suffix(".tsv").write_text(
        "corner\tcomparison\tport\tcheck\tfirst\tsecond\tdifference\n" + "\n".join(details) + "\n")

    print(f"views read-back: {verdict}")
    for failure in failures[:20]:
        print(f"  {failure}")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
