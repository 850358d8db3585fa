import importlib.machinery
import importlib.util
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TIMEOUT = 3600


def flat_timing():
    # the library lists of flat timing, with its copy of the flops' views for shift mode
    loader = importlib.machinery.SourceFileLoader("flat_timing", str(ROOT / "scripts/flat_timing"))
    spec = importlib.util.spec_from_loader("flat_timing", loader)
    module = importlib.util.module_from_spec(spec)
    loader.exec_module(module)
    return module


def fail(tool, message):
    print(f"{tool}: {message}", file=sys.stderr)
    sys.exit(2)


def add_arguments(parser):
    parser.add_argument("database", type=Path, help="OpenROAD database of the top or the slice, of any stage")
    parser.add_argument("--spef", type=Path, help="extracted parasitics of the corner; without them wires are "
                                                  "estimated from the placement")
    parser.add_argument("--sdc", type=Path, help="constraints, by default the level's own in constraints/")
    parser.add_argument("--slice-liberty", type=Path,
                        default=ROOT / "build/flow/iopmp_slice/views/iopmp_slice_fast.lib",
                        help="the slice's view at the corner, read for the top")
    parser.add_argument("--corner", choices=["FF", "SS"], default="FF")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--threads", type=int, default=2)


def hold_margin():
    text = (ROOT / "flow/common/platform.mk").read_text()
    match = re.search(r"^export HOLD_SLACK_MARGIN\s*=\s*(\S+)", text, re.M)
    return float(match.group(1)) if match else None


def run(tool, script, args, mode, settings=None):
    flat = flat_timing()
    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    if not args.database.is_file():
        fail(tool, f"{args.database} does not exist")
    if args.spef and not args.spef.is_file():
        fail(tool, f"{args.spef} does not exist")

    # every threshold flavour, since a database carries no netlist to find the used ones in
    folder = out / "liberty"
    folder.mkdir(exist_ok=True)
    liberty = flat.libraries(args.corner, list(flat.FLAVOURS.values()), folder)
    if args.slice_liberty.is_file():
        liberty.append(args.slice_liberty.resolve())

    environment = dict(os.environ, HOLD_RESULTS=str(out), HOLD_DATABASE=str(args.database.resolve()),
                       HOLD_LIBERTY=" ".join(map(str, liberty)),
                       HOLD_SPEF=str(args.spef.resolve()) if args.spef else "",
                       HOLD_SDC=str(args.sdc.resolve()) if args.sdc else "",
                       PLATFORM_DIR=str(flat.PLATFORM), **(settings or {}))
    environment.pop("SIGNOFF_MODE", None)
    if mode != "flow":
        environment["SIGNOFF_MODE"] = mode
    command = ["openroad", "-threads", str(args.threads), "-no_init", "-no_splash", "-exit", str(ROOT / script)]
    log = out / "openroad.log"
    with open(log, "w") as output:
        try:
            status = subprocess.run(command, env=environment, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=TIMEOUT).returncode
        except subprocess.TimeoutExpired:
            fail(tool, f"openroad ran past {TIMEOUT} s, see {log}")
    lines = log.read_text().splitlines()
    errors = [line for line in lines if line.startswith(("Error", "[ERROR"))]
    if status != 0 or errors or not any(line == "HOLD done" for line in lines):
        fail(tool, f"openroad stopped: {errors[0] if errors else 'exit status ' + str(status)}, see {log}")
    missing = [line for line in lines if "STA-1551" in line or ("spef" in line.lower() and "not found" in line)]
    if missing:
        fail(tool, f"{len(missing)} SPEF lines name what the database lacks, such as: {missing[0]}")
    facts = dict(line.split()[1:3] for line in lines if line.startswith("HOLD ") and len(line.split()) == 3)
    return out, facts


def read_rows(path):
    return [line.rstrip("\n").split("\t") for line in path.read_text().splitlines() if line.strip()]


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    return "\n".join("  ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip()
                     for row in [header] + rows)
