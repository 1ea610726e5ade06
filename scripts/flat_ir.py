#!/usr/bin/env python3
"""Static IR drop of the whole engine at 1.25 times virus power, per rail, through the hierarchy."""

import argparse
import csv
import pathlib
import re
import subprocess
import sys

import numpy

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
from layout_png import write_png  # noqa: E402

RAILS = ("VDD", "VSS")

# SRAM power for IR analysis, mW each, as specified (1.1 GHz, an access every cycle)
SRAM_MW = {"fakeram_256x128": 3.5, "fakeram_256x64": 2.2, "fakeram7_256x256": 6.0}

# Sheet (ohm per square) and cut (ohm per cut) resistances of ASAP7 as signoff's
# ir check applies them, so that this figure and the levels' own add up.
RESISTANCE = {
    "M1": 1.268, "V1": 17.2, "M2": 0.832, "V2": 17.2, "M3": 0.654, "V3": 17.2, "M4": 0.487, "V4": 11.8,
    "M5": 0.463, "V5": 11.8, "M6": 0.38, "V6": 8.2, "M7": 0.401, "V7": 8.2, "M8": 0.401, "V8": 6.3,
    "M9": 0.401, "V9": 6.3, "Pad": 0.401,
}

DUMP = r"""
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $dump w]
set die [$block getDieArea]
puts $out "D [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box [$inst getBBox]
  puts $out [format "M %s %s %s %.4f %.4f %.4f %.4f" [string map {\\ {}} [$inst getName]] [$master getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
close $out
puts "FLAT_IR done"
"""

SLICE = r"""
read_db $odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
foreach {layer ohms} $resistance { [$tech findLayer $layer] setResistance $ohms }
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0

set watts [dict create]
set table [open $powers]
foreach line [split [read $table] "\n"] {
  if {[llength $line] == 2} { dict set watts {*}$line }
}
close $table
set matched 0
set unpowered 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $watts $name]} {
    psm::set_inst_power $inst [sta::cmd_scene] [dict get $watts $name]
    dict unset watts $name
    incr matched
  } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
    incr unpowered
  }
}
puts "FLAT_IR powered $matched unmatched [dict size $watts] unpowered $unpowered"

# The slice is fed over its M7 pins, as at its own sign-off.
analyze_power_grid -net $net -voltage_file $stem.voltage.csv -enable_em -em_outfile $stem.current.csv
puts "FLAT_IR done"
"""

TOP = r"""
read_db $odb
set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
foreach {layer ohms} $resistance { [$tech findLayer $layer] setResistance $ohms }
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0
set supply [$block findNet $net]

# A slice abstract joins all of its pin shapes at one node, which would short
# its M7 straps together. Its straps become plain wires of the top instead,
# and the slice draws its current through sinks at its own M6 to M7 vias,
# each with the current that the slice's own analysis puts through that via.
set wire [odb::dbSWire_create $supply ROUTED]
set straps [open $strap_file]
foreach line [split [read $straps] "\n"] {
  if {[llength $line] != 5} continue
  lassign $line layer x0 y0 x1 y1
  odb::dbSBox_create $wire [$tech findLayer $layer] [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] STRIPE
}
close $straps
set cut 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "herse_slice"} continue
  set iterm [$inst findITerm $net]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { $iterm disconnect; incr cut }
}

read_lef -library $sink_lef
set master [$db findMaster FLAT_IR_SINK]
set size [$master getWidth]

set watts [dict create]
set table [open $powers]
foreach line [split [read $table] "\n"] {
  if {[llength $line] == 2} { dict set watts {*}$line }
}
close $table
set matched 0
set unpowered 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $watts $name]} {
    psm::set_inst_power $inst [sta::cmd_scene] [dict get $watts $name]
    dict unset watts $name
    incr matched
  } elseif {![regexp {^(TAPCELL|FILLER|DECAP|herse_slice)} [[$inst getMaster] getName]]} {
    incr unpowered
  }
}
set sinks 0
set table [open $sink_file]
foreach line [split [read $table] "\n"] {
  if {[llength $line] != 4} continue
  lassign $line name x y power
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * $dbu) - $size / 2}] [expr {round($y * $dbu) - $size / 2}]
  $inst setPlacementStatus PLACED
  [$inst findITerm P] connect $supply
  psm::set_inst_power $inst [sta::cmd_scene] $power
  incr sinks
}
close $table
puts "FLAT_IR powered $matched unmatched [dict size $watts] unpowered $unpowered sinks $sinks slices_cut $cut"

analyze_power_grid -net $net -vsrc $bumps -voltage_file $stem.voltage.csv
puts "FLAT_IR done"
"""

ESTIMATE = r"""
foreach library $libraries { read_liberty $library }
read_db $odb

# Before the clock tree the clocks are ideal and their nets get no wire, as in
# the flow, so a gated clock's power sits in its clock gate.
set built 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf_* [$inst getName]]} { set built 1; break }
}
set ::clock_tree_built $built
read_sdc $sdc
if {$built} { set_propagated_clock [all_clocks] }
source $platform/setRC.tcl
estimate_parasitics -placement

set_power_activity -global -activity $activity -duty 0.5
set_power_activity -input -activity $activity -duty 0.5
set table [open $out w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set unlinked 0
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  if {[$inst liberty_cell] eq "NULL"} {
    if {![regexp {^(TAPCELL|FILLER|DECAP|herse_slice)} $cell]} { incr unlinked }
    continue
  }
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table
puts "FLAT_IR clock_tree $built unlinked $unlinked"
puts "FLAT_IR done"
"""


class Failure(Exception):
    pass


def tcl_list(items):
    return "{" + " ".join("{" + str(item) + "}" for item in items) + "}"


def run_openroad(name, template, variables, work, timeout):
    script = work / f"{name}.tcl"
    header = "".join(f"set {key} {value}\n" for key, value in variables.items())
    script.write_text(header + template)
    log = work / f"{name}.log"
    try:
        with open(log, "w") as out:
            result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit", str(script)],
                                    cwd=work, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
    except FileNotFoundError:
        raise Failure("openroad is not on PATH")
    except subprocess.TimeoutExpired:
        raise Failure(f"{name} timed out after {timeout} s (log {log})")
    text = log.read_text(errors="replace")
    if result.returncode != 0 or "FLAT_IR done" not in text:
        errors = [line for line in text.splitlines() if "ERROR" in line or line.startswith("Error")]
        raise Failure(f"{name} failed ({errors[-1] if errors else 'exit ' + str(result.returncode)}, log {log})")
    return text


def read_dump(path):
    die = None
    macros = []
    for line in path.read_text().splitlines():
        kind, *fields = line.split()
        if kind == "D":
            die = [float(value) for value in fields]
        elif kind == "M":
            name, master, orient = fields[:3]
            macros.append({"name": name, "master": master, "orient": orient, "box": [float(value) for value in fields[3:]]})
    if die is None:
        raise Failure(f"unreadable database dump {path}")
    return die, macros


def read_power_table(path):
    rows = {}
    with open(path) as table:
        reader = csv.DictReader(table, delimiter="\t")
        if reader.fieldnames is None or not {"instance", "cell", "total_w"} <= set(reader.fieldnames):
            raise Failure(f"{path} is not an instance power table (instance, cell, total_w)")
        for row in reader:
            try:
                rows[row["instance"]] = (row["cell"], float(row["total_w"]))
            except ValueError:
                raise Failure(f"{path}: unreadable power '{row['total_w']}' of {row['instance']}")
    if not rows:
        raise Failure(f"{path} holds no instance")
    return rows


def scaled_powers(rows, scale, keep_macros):
    """Instance watts at the analysed power, SRAMs at their specified figure."""
    watts = {}
    cells = 0.0
    srams = 0.0
    for name, (cell, power) in rows.items():
        if cell in SRAM_MW:
            watts[name] = SRAM_MW[cell] * 1e-3 * scale
            srams += SRAM_MW[cell] * 1e-3
        elif cell in keep_macros:
            continue
        else:
            watts[name] = power * scale
            cells += power
    return watts, cells, srams


def write_powers(path, watts):
    with open(path, "w") as out:
        for name, power in watts.items():
            out.write(f"{{{name}}} {power:.6e}\n")


def check_counts(text, what):
    found = re.search(r"FLAT_IR powered (\d+) unmatched (\d+)(?: unpowered (\d+))?", text)
    if not found:
        raise Failure(f"{what}: no power count in its log")
    unmatched = int(found.group(2))
    unpowered = int(found.group(3) or 0)
    if unmatched:
        raise Failure(f"{what}: {unmatched} instances of the power table are not in the database")
    if unpowered:
        raise Failure(f"{what}: {unpowered} cells of the database have no power in the table")
    if "PSM-0040" not in text:
        raise Failure(f"{what}: the solver did not report the net as connected")
    for warning in ("PSM-0038", "PSM-0039", "PSM-0042"):
        if warning in text:
            raise Failure(f"{what}: unconnected grid shapes or instances ({warning})")


def total_power(text, what):
    found = re.search(r"Total power\s*:\s*(\S+)", text)
    if not found:
        raise Failure(f"{what}: no IR report in its log")
    return float(found.group(1))


def read_voltages(path, rail, volts):
    """Instance name, x, y and drop in volts for each supply node of a voltage file."""
    names, xs, ys, drops = [], [], [], []
    with open(path) as table:
        reader = csv.reader(table)
        next(reader)
        for row in reader:
            if len(row) != 6:
                raise Failure(f"{path}: unparsed line {row}")
            voltage = float(row[5])
            names.append(row[0].replace("\\", ""))
            xs.append(float(row[3]))
            ys.append(float(row[4]))
            drops.append(volts - voltage if rail == "VDD" else voltage)
    if not names:
        raise Failure(f"{path} holds no node")
    return names, numpy.array(xs), numpy.array(ys), numpy.array(drops)


def via_currents(path):
    """Points and currents of the M6 to M7 vias, where a slice draws on its pins."""
    points = {}
    with open(path) as table:
        reader = csv.reader(table)
        next(reader)
        for row in reader:
            if {row[0], row[3]} != {"M6", "M7"}:
                continue
            x, y = (float(row[1]), float(row[2])) if row[0] == "M7" else (float(row[4]), float(row[5]))
            points[(x, y)] = points.get((x, y), 0.0) + abs(float(row[6]))
    if not points:
        raise Failure(f"{path} has no M6 to M7 via")
    return numpy.array(list(points.keys())), numpy.array(list(points.values()))


def place(orient, box, size, x, y):
    """Slice-local coordinates to the top's, for the orientations a slice may take."""
    width, height = size
    if orient == "R0":
        return box[0] + x, box[1] + y
    if orient == "MX":
        return box[0] + x, box[1] + height - y
    if orient == "MY":
        return box[0] + width - x, box[1] + y
    if orient == "R180":
        return box[0] + width - x, box[1] + height - y
    raise Failure(f"slice orientation {orient} is not handled")


def nearest(points, x, y, count=4):
    """Indices of the nearest points to each (x, y), in chunks to bound memory."""
    index = numpy.empty((len(x), count), dtype=int)
    for start in range(0, len(x), 4096):
        dx = x[start:start + 4096, None] - points[None, :, 0]
        dy = y[start:start + 4096, None] - points[None, :, 1]
        index[start:start + 4096] = numpy.argpartition(dx * dx + dy * dy, count, axis=1)[:, :count]
    return index


# drop in % of the supply to a colour, 0 to the limit and past it
STEPS = [(0.0, (20, 20, 80)), (0.2, (30, 90, 210)), (0.4, (40, 180, 170)), (0.6, (120, 200, 60)),
         (0.8, (240, 210, 40)), (0.9, (245, 130, 30)), (1.0, (220, 20, 20))]
OVER = (255, 0, 255)
EMPTY = (60, 60, 60)


def colours(share):
    # 1% steps of the limit keep the picture small
    share = numpy.round(numpy.clip(share, 0.0, None), 2)
    out = numpy.zeros(share.shape + (3,), dtype=float)
    for (low, left), (high, right) in zip(STEPS, STEPS[1:]):
        inside = (share >= low) & (share <= high)
        t = ((share - low) / (high - low))[inside][:, None]
        out[inside] = numpy.array(left) * (1 - t) + numpy.array(right) * t
    out[share > 1.0] = OVER
    return out.astype(numpy.uint8)


def main():
    parser = argparse.ArgumentParser()
    results = ROOT / "build/flow/herse_top/results/asap7/herse_top/base"
    slice_results = ROOT / "build/flow/herse_slice/results/asap7/herse_slice/base"
    parser.add_argument("--top-odb", type=pathlib.Path, default=results / "6_final.odb")
    parser.add_argument("--slice-odb", type=pathlib.Path, default=slice_results / "6_final.odb")
    parser.add_argument("--slice-power", type=pathlib.Path, default=ROOT / "build/signoff/route.slice/power/instances.tsv",
                        help="instance power table of the slice's virus run (signoff's power/instances.tsv)")
    parser.add_argument("--top-power", type=pathlib.Path, default=None,
                        help="instance power table of the top; without it the top's cells are estimated")
    parser.add_argument("--top-sdc", type=pathlib.Path, default=ROOT / "flow/herse_top/func.sdc")
    parser.add_argument("--libs", nargs="*", default=[], help="typical-corner Liberty for the top's estimate")
    parser.add_argument("--platform", type=pathlib.Path, default=pathlib.Path("/opt/orfs/flow/platforms/asap7"),
                        help="platform folder, for its wire estimate (setRC.tcl)")
    parser.add_argument("--activity", type=float, default=0.5, help="toggle rate of the top's estimate")
    parser.add_argument("--scale", type=float, default=1.25, help="multiple of virus power analysed")
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--limit", type=float, default=3.0, help="drop limit per rail, in %% of the supply")
    parser.add_argument("--bump-pitch", type=float, default=50.0)
    parser.add_argument("--bump-pad", type=float, default=20.0)
    parser.add_argument("--pixels", type=float, default=1.5, help="map pixels per um")
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "build/checks/flat_ir")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    for key in ("top_odb", "slice_odb", "slice_power", "top_power", "top_sdc", "platform", "out"):
        if getattr(args, key) is not None:
            setattr(args, key, getattr(args, key).resolve())
    args.libs = [str(pathlib.Path(lib).resolve()) for lib in args.libs]

    args.out.mkdir(parents=True, exist_ok=True)
    work = args.out / "work"
    work.mkdir(exist_ok=True)
    report_lines = []

    def note(text):
        report_lines.append(text)
        print(f"flat_ir: {text}")

    try:
        verdict = analyse(args, work, note)
    except Failure as failure:
        verdict = f"flat_ir: FAIL {failure}"
    except (OSError, ValueError, KeyError, IndexError) as error:
        verdict = f"flat_ir: FAIL {type(error).__name__}: {error}"
    report_lines.append(verdict)
    (args.out / "report.txt").write_text("\n".join(report_lines) + "\n")
    print(verdict)
    sys.exit(0 if verdict.startswith("flat_ir: PASS") else 1)


def analyse(args, work, note):
    for path in (args.top_odb, args.slice_odb, args.slice_power, args.top_sdc, *(pathlib.Path(lib) for lib in args.libs)):
        if not path.is_file():
            raise Failure(f"missing {path}")
    if args.top_power is not None and not args.top_power.is_file():
        raise Failure(f"missing {args.top_power}")
    if args.top_power is None and not args.libs:
        raise Failure("the top's cells need either a power table (--top-power) or Liberty for the estimate (--libs)")
    resistance = "{" + " ".join(f"{layer} {ohms}" for layer, ohms in RESISTANCE.items()) + "}"

    # layouts
    for level, odb in (("top", args.top_odb), ("slice", args.slice_odb)):
        run_openroad(f"dump_{level}", DUMP, {"odb": odb, "dump": work / f"{level}.dump"}, work, args.timeout)
    die, top_macros = read_dump(work / "top.dump")
    slice_size, slice_macros = read_dump(work / "slice.dump")
    slices = sorted((m for m in top_macros if m["master"] == "herse_slice"), key=lambda m: m["name"])
    if len(slices) != 8:
        raise Failure(f"{len(slices)} herse_slice instances in the top, expected 8")
    note(f"top {die[0]:.1f} x {die[1]:.1f} um with {len(slices)} slices; slice {slice_size[0]:.1f} x {slice_size[1]:.1f} um")

    # slice power: its virus run, SRAMs as specified
    slice_rows = read_power_table(args.slice_power)
    slice_watts, slice_cells, slice_srams = scaled_powers(slice_rows, args.scale, ())
    slice_srams_run = sum(power for cell, power in slice_rows.values() if cell in SRAM_MW)
    note(f"slice virus power {1e3 * (slice_cells + slice_srams):.2f} mW: cells {1e3 * slice_cells:.2f} mW from the virus run, "
         f"SRAMs {1e3 * slice_srams:.2f} mW as specified (the run's Liberty gives them {1e3 * slice_srams_run:.2f} mW)")
    write_powers(work / "slice.power", slice_watts)

    # top power: its own table or the estimate, SRAMs as specified, slices by their sinks
    if args.top_power is None:
        table = work / "top_estimate.tsv"
        text = run_openroad("top_estimate", ESTIMATE, {
            "libraries": tcl_list(args.libs), "odb": args.top_odb, "sdc": args.top_sdc, "activity": args.activity,
            "out": table, "platform": args.platform}, work, args.timeout)
        found = re.search(r"FLAT_IR clock_tree (\d) unlinked (\d+)", text)
        if not found or int(found.group(2)):
            raise Failure(f"top estimate: {found.group(2) if found else 'uncounted'} cells have no Liberty")
        tree = "with its clock tree" if found.group(1) == "1" else "with ideal clocks, before the clock tree"
        top_basis = f"estimate at a toggle rate of {args.activity}, placement parasitics, {tree}"
    else:
        table = args.top_power
        top_basis = f"table {args.top_power}"
    top_rows = read_power_table(table)
    top_watts, top_cells, top_srams = scaled_powers(top_rows, args.scale, ("herse_slice",))
    sram_count = sum(1 for m in top_macros if m["master"] in SRAM_MW)
    for macro in top_macros:
        if macro["master"] in SRAM_MW and macro["name"] not in top_watts:
            top_watts[macro["name"]] = SRAM_MW[macro["master"]] * 1e-3 * args.scale
            top_srams += SRAM_MW[macro["master"]] * 1e-3
    note(f"top virus power {1e3 * (top_cells + top_srams):.2f} mW: cells {1e3 * top_cells:.2f} mW ({top_basis}), "
         f"{sram_count} SRAMs {1e3 * top_srams:.2f} mW as specified")
    engine = top_cells + top_srams + len(slices) * (slice_cells + slice_srams)
    note(f"engine virus power {1e3 * engine:.1f} mW, analysed at {args.scale} times: {1e3 * engine * args.scale:.1f} mW")
    write_powers(work / "top.power", top_watts)

    # bumps: VDD and VSS alternate on a checkerboard, VDD first at half a pitch from the corner
    half = args.bump_pitch / 2
    for rail in RAILS:
        lines = []
        column = 0
        while half + args.bump_pitch * column < die[0]:
            row = 0
            while half + args.bump_pitch * row < die[1]:
                if ((column + row) % 2 == 0) == (rail == "VDD"):
                    lines.append(f"{half + args.bump_pitch * column:.3f}, {half + args.bump_pitch * row:.3f}, "
                                 f"{args.bump_pad:g}, {args.volts if rail == 'VDD' else 0.0:.4f}")
                row += 1
            column += 1
        (work / f"bumps_{rail}.loc").write_text("\n".join(lines) + "\n")
    note(f"bumps: {len(lines)} per rail at a {args.bump_pitch:g} um checkerboard, {args.bump_pad:g} um pads on M9")

    summary = []
    verdicts = []
    for rail in RAILS:
        figures = analyse_rail(args, work, note, rail, resistance, die, top_macros, slices, slice_size, slice_macros, engine)
        summary.extend(figures["rows"])
        verdicts.append((rail, figures["worst"]))

    with open(args.out / "summary.csv", "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["rail", "where", "drop_mv", "drop_pct", "x_um", "y_um", "instance"])
        writer.writerows(summary)

    worst = ", ".join(f"{rail} {pct:.2f}%" for rail, pct in verdicts)
    over = [rail for rail, pct in verdicts if pct > args.limit]
    if over:
        return f"flat_ir: FAIL {worst} at {args.scale} times virus power, over {args.limit:g}% on {' and '.join(over)}"
    return f"flat_ir: PASS {worst} at {args.scale} times virus power (limit {args.limit:g}%)"


def analyse_rail(args, work, note, rail, resistance, die, top_macros, slices, slice_size, slice_macros, engine):
    volts = args.volts
    pct = 100.0 / volts

    # the slice alone, fed at its pins
    text = run_openroad(f"slice_{rail}", SLICE, {
        "odb": args.slice_odb, "resistance": resistance, "volts": volts, "net": rail,
        "powers": work / "slice.power", "stem": work / f"slice_{rail}"}, work, args.timeout)
    check_counts(text, f"slice {rail}")
    names, xs, ys, own = read_voltages(work / f"slice_{rail}.voltage.csv", rail, volts)
    vias, currents = via_currents(work / f"slice_{rail}.current.csv")
    drawn = currents.sum() * volts
    expected = total_power(text, f"slice {rail}")
    if abs(drawn - expected) > 0.01 * expected:
        raise Failure(f"slice {rail}: its vias carry {1e3 * drawn:.2f} mW, its cells draw {1e3 * expected:.2f} mW")
    note(f"{rail} slice alone: worst own drop {1e3 * own.max():.2f} mV ({pct * own.max():.3f}%) at "
         f"({xs[own.argmax()]:.1f}, {ys[own.argmax()]:.1f}) {names[own.argmax()]}, {len(vias)} pin vias carry {1e3 * drawn:.2f} mW")

    # the top with each slice's current at its pin vias
    strap_lines = []
    sink_lines = []
    dump_pins = pin_boxes(args, work, rail)
    for slice_inst in slices:
        for layer, x0, y0, x1, y1 in dump_pins:
            a = place(slice_inst["orient"], slice_inst["box"], slice_size, x0, y0)
            b = place(slice_inst["orient"], slice_inst["box"], slice_size, x1, y1)
            strap_lines.append(f"{layer} {min(a[0], b[0]):.4f} {min(a[1], b[1]):.4f} {max(a[0], b[0]):.4f} {max(a[1], b[1]):.4f}")
        for number, ((x, y), current) in enumerate(zip(vias, currents)):
            tx, ty = place(slice_inst["orient"], slice_inst["box"], slice_size, x, y)
            sink_lines.append(f"{{flat_ir_sink/{slice_inst['name']}/{number}}} {tx:.4f} {ty:.4f} {current * volts:.6e}")
    (work / f"straps_{rail}.txt").write_text("\n".join(strap_lines) + "\n")
    (work / f"sinks_{rail}.txt").write_text("\n".join(sink_lines) + "\n")
    (work / f"sink_{rail}.lef").write_text(SINK_LEF.format(use="POWER" if rail == "VDD" else "GROUND"))
    text = run_openroad(f"top_{rail}", TOP, {
        "odb": args.top_odb, "resistance": resistance, "volts": volts, "net": rail, "powers": work / "top.power",
        "strap_file": work / f"straps_{rail}.txt", "sink_file": work / f"sinks_{rail}.txt", "sink_lef": work / f"sink_{rail}.lef",
        "bumps": work / f"bumps_{rail}.loc", "stem": work / f"top_{rail}"}, work, args.timeout)
    check_counts(text, f"top {rail}")
    found = re.search(r"sinks (\d+) slices_cut (\d+)", text)
    if not found or int(found.group(1)) != len(sink_lines) or int(found.group(2)) != len(slices):
        raise Failure(f"top {rail}: the slices' sinks or pins were not set up ({found.group(0) if found else 'no count'})")
    solved = total_power(text, f"top {rail}")
    if abs(solved - engine * args.scale) > 0.01 * engine * args.scale:
        raise Failure(f"top {rail}: the solver drew {1e3 * solved:.1f} mW, expected {1e3 * engine * args.scale:.1f} mW")
    top_names, top_x, top_y, top_drop = read_voltages(work / f"top_{rail}.voltage.csv", rail, volts)
    is_sink = numpy.array([name.startswith("flat_ir_sink/") for name in top_names])

    # Each slice copy: its own drop plus the top's drop at its pins. Flat, a node
    # sees a weighted mean of its copy's pin drops, dominated by the nearest
    # vias, so the worst of the four nearest stands in for it.
    rows = []
    points_x = [top_x[~is_sink]]
    points_y = [top_y[~is_sink]]
    points_drop = [top_drop[~is_sink]]
    cell_names = numpy.array(names)
    nearest_via = nearest(vias, xs, ys)
    sink_names = numpy.array(top_names)[is_sink]
    sink_drop = top_drop[is_sink]
    by_slice = {}
    for name, drop in zip(sink_names, sink_drop):
        _, instance, number = name.split("/")
        by_slice.setdefault(instance, numpy.zeros(len(vias)))[int(number)] = drop
    for slice_inst in slices:
        pins = by_slice[slice_inst["name"]]
        flat = own + pins[nearest_via].max(axis=1)
        tx, ty = place(slice_inst["orient"], slice_inst["box"], slice_size, xs, ys)
        points_x.append(tx)
        points_y.append(ty)
        points_drop.append(flat)
        k = flat.argmax()
        rows.append([rail, slice_inst["name"], f"{1e3 * flat[k]:.3f}", f"{pct * flat[k]:.3f}", f"{tx[k]:.2f}", f"{ty[k]:.2f}",
                     f"{slice_inst['name']}/{cell_names[k]}"])
        note(f"{rail} {slice_inst['name']}: pins {1e3 * pins.min():.2f} to {1e3 * pins.max():.2f} mV, worst flat "
             f"{1e3 * flat[k]:.2f} mV ({pct * flat[k]:.3f}%) at ({tx[k]:.1f}, {ty[k]:.1f}) {cell_names[k]}")
    k = top_drop[~is_sink].argmax()
    top_only = numpy.array(top_names)[~is_sink]
    rows.append([rail, "top cells", f"{1e3 * top_drop[~is_sink][k]:.3f}", f"{pct * top_drop[~is_sink][k]:.3f}",
                 f"{top_x[~is_sink][k]:.2f}", f"{top_y[~is_sink][k]:.2f}", top_only[k]])
    note(f"{rail} top cells: worst {1e3 * top_drop[~is_sink][k]:.2f} mV ({pct * top_drop[~is_sink][k]:.3f}%) at "
         f"({top_x[~is_sink][k]:.1f}, {top_y[~is_sink][k]:.1f}) {top_only[k]}")

    x = numpy.concatenate(points_x)
    y = numpy.concatenate(points_y)
    drop = numpy.concatenate(points_drop)
    k = drop.argmax()
    worst = pct * drop[k]
    where = next((s["name"] for s in slices if s["box"][0] <= x[k] <= s["box"][2] and s["box"][1] <= y[k] <= s["box"][3]), "top")
    rows.insert(0, [rail, "worst", f"{1e3 * drop[k]:.3f}", f"{worst:.3f}", f"{x[k]:.2f}", f"{y[k]:.2f}", where])
    note(f"{rail} worst flat drop {1e3 * drop[k]:.2f} mV ({worst:.3f}%) at ({x[k]:.1f}, {y[k]:.1f}) in {where}")

    # map: the worst node in each pixel, macros filled with their supply node's drop
    scale = args.pixels
    width, height = int(die[0] * scale) + 1, int(die[1] * scale) + 1
    grid = numpy.full((height, width), numpy.nan)
    fills = []
    node_drop = dict(zip(top_only, top_drop[~is_sink]))
    for macro in top_macros:
        if macro["name"] in node_drop:
            fills.append((macro["box"], node_drop[macro["name"]]))
    own_drop = dict(zip(names, own))
    for slice_inst in slices:
        pins = by_slice[slice_inst["name"]]
        for macro in slice_macros:
            if macro["name"] not in own_drop:
                continue
            cx, cy = (macro["box"][0] + macro["box"][2]) / 2, (macro["box"][1] + macro["box"][3]) / 2
            via = nearest(vias, numpy.array([cx]), numpy.array([cy]))[0]
            a = place(slice_inst["orient"], slice_inst["box"], slice_size, macro["box"][0], macro["box"][1])
            b = place(slice_inst["orient"], slice_inst["box"], slice_size, macro["box"][2], macro["box"][3])
            fills.append(([min(a[0], b[0]), min(a[1], b[1]), max(a[0], b[0]), max(a[1], b[1])], own_drop[macro["name"]] + pins[via].max()))
    for box, value in fills:
        grid[int(box[1] * scale):int(box[3] * scale) + 1, int(box[0] * scale):int(box[2] * scale) + 1] = value
    columns = numpy.clip((x * scale).astype(int), 0, width - 1)
    lines = numpy.clip((y * scale).astype(int), 0, height - 1)
    flat_index = lines * width + columns
    order = numpy.argsort(drop)
    cells = numpy.full(width * height, numpy.nan)
    cells[flat_index[order]] = drop[order]
    cells = cells.reshape(height, width)
    grid = numpy.where(numpy.isnan(cells), grid, cells)

    with open(args.out / f"{rail}_map.csv", "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["x_um", "y_um", "drop_mv", "drop_pct"])
        for line, column in zip(*numpy.nonzero(~numpy.isnan(grid))):
            value = grid[line, column]
            writer.writerow([f"{column / scale:.2f}", f"{line / scale:.2f}", f"{1e3 * value:.3f}", f"{pct * value:.4f}"])

    # Gaps between cells of a pixel or two take their neighbours' worst drop.
    for _ in range(2):
        padded = numpy.pad(grid, 1, constant_values=numpy.nan)
        around = numpy.stack([padded[dl:dl + height, dc:dc + width] for dl in range(3) for dc in range(3)])
        filled = numpy.where(numpy.isnan(around), -1.0, around).max(axis=0)
        filled = numpy.where(filled < 0, numpy.nan, filled)
        grid = numpy.where(numpy.isnan(grid), filled, grid)
    known = ~numpy.isnan(grid)

    # the map, slice outlines and a scale from 0 to 110% of the limit with a tick every 0.5%
    legend = 12
    image = numpy.zeros((height + legend, width, 3), dtype=numpy.uint8)
    image[:] = EMPTY
    body = image[legend:]
    body[known] = colours(pct * grid[known] / args.limit)
    for slice_inst in slices:
        x0, y0, x1, y1 = (int(value * scale) for value in slice_inst["box"])
        x1, y1 = min(x1, width - 1), min(y1, height - 1)
        body[y0:y1 + 1, [x0, x1]] = (230, 230, 230)
        body[[y0, y1], x0:x1 + 1] = (230, 230, 230)
    ramp = numpy.linspace(0.0, 1.1, width)
    image[2:legend - 2] = colours(ramp)[None, :, :]
    for tick in numpy.arange(0.0, 1.1 * args.limit + 1e-9, 0.5):
        image[0:legend, min(width - 1, int(tick / (1.1 * args.limit) * (width - 1)))] = (255, 255, 255)
    png = args.out / f"{rail}.png"
    write_png(png, image)

    # Hot spots are pixels over 80% of the limit (Herse-LSTM specification,
    # Power grid and IR). With none, the places within 90% of the worst drop
    # are listed as the highest. Either kind is grouped within 5 um.
    hot_level = 0.8 * args.limit
    kind = "hot spot" if worst >= hot_level else "highest"
    threshold = hot_level if kind == "hot spot" else 0.9 * worst
    hot = known & (pct * numpy.nan_to_num(grid) >= threshold)
    reach = max(1, int(5.0 * scale))
    padded = numpy.pad(hot, reach)
    near = numpy.zeros_like(hot)
    for dl in range(2 * reach + 1):
        for dc in range(2 * reach + 1):
            near |= padded[dl:dl + height, dc:dc + width]
    labels = numpy.zeros(hot.shape, dtype=int)
    spots = []
    for start in zip(*numpy.nonzero(hot)):
        if labels[start]:
            continue
        label = len(spots) + 1
        stack = [start]
        labels[start] = label
        members = []
        while stack:
            line, column = stack.pop()
            if hot[line, column]:
                members.append((line, column))
            for dl in (-1, 0, 1):
                for dc in (-1, 0, 1):
                    nl, nc = line + dl, column + dc
                    if 0 <= nl < height and 0 <= nc < width and near[nl, nc] and not labels[nl, nc]:
                        labels[nl, nc] = label
                        stack.append((nl, nc))
        line, column = max(members, key=lambda member: grid[member])
        spots.append((grid[line, column], column / scale, line / scale, len(members)))
    spots.sort(reverse=True)
    for number, (value, sx, sy, size) in enumerate(spots[:10], 1):
        block = next((s["name"] for s in slices if s["box"][0] <= sx <= s["box"][2] and s["box"][1] <= sy <= s["box"][3]), "top")
        rows.append([rail, f"{kind} {number}", f"{1e3 * value:.3f}", f"{pct * value:.3f}", f"{sx:.2f}", f"{sy:.2f}", block])
        note(f"{rail} {kind} {number}: {1e3 * value:.2f} mV ({pct * value:.3f}%) at ({sx:.1f}, {sy:.1f}) in {block}, "
             f"{size / scale ** 2:.1f} um2 over {threshold:.2f}%")
    if len(spots) > 10:
        note(f"{rail}: {len(spots) - 10} more places over {threshold:.2f}% in {rail}_map.csv")
    if kind == "highest":
        note(f"{rail}: no hot spot, nothing over {hot_level:.2f}%")
    note(f"{rail} map {png.name}: {width} x {height} px, {png.stat().st_size // 1024} kB, colour from 0 to {args.limit:g}%")
    return {"rows": rows, "worst": worst}


def pin_boxes(args, work, rail):
    """The slice's supply pins on their top layer, in its own coordinates."""
    dump = work / f"slice_pins_{rail}.txt"
    if not dump.is_file():
        run_openroad(f"pins_{rail}", PINS, {"odb": args.slice_odb, "net": rail, "dump": dump}, work, args.timeout)
    boxes = []
    for line in dump.read_text().splitlines():
        layer, *values = line.split()
        boxes.append((layer, *(float(value) for value in values)))
    if not boxes:
        raise Failure(f"the slice has no {rail} pin")
    top = max(int(layer[1:]) for layer, *_ in boxes)
    return [box for box in boxes if box[0] == f"M{top}"]


# A sink is a cell of no area with one supply pin on M7, read as LEF so that
# the timer knows its master.
SINK_LEF = """VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO FLAT_IR_SINK
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 0.1 BY 0.1 ;
  PIN P
    DIRECTION INOUT ;
    USE {use} ;
    PORT
      LAYER M7 ;
        RECT 0 0 0.1 0.1 ;
    END
  END P
END FLAT_IR_SINK
END LIBRARY
"""

PINS = r"""
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $dump w]
foreach bterm [[$block findNet $net] getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out [format "%s %.4f %.4f %.4f %.4f" [[$box getTechLayer] getName] [expr {double([$box xMin]) / $dbu}] \
        [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
}
close $out
puts "FLAT_IR done"
"""


if __name__ == "__main__":
    main()
