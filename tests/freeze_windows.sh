#!/bin/sh
# the aimed CTRL writes of freeze_meet and freeze_busy against the window ends of the patched top, on the released
# vectors and on those of the 950 MHz grade, each at the clk period that its vectors were written for
set -eu
cd "$(dirname "$0")/.."

usage() {
  echo "usage: tests/freeze_windows.sh [--work DIR] [--set released|grade] [--period NS]" >&2
  exit 1
}

work=build/freeze_windows
only=""
period=""
while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || usage
  case $1 in
    --work) work=$2 ;;
    --set) only=$2 ;;
    --period) period=$2 ;;
    *) usage ;;
  esac
  shift 2
done
case $only in
  ""|released|grade) ;;
  *) usage ;;
esac

simulate=tools/freeze_windows_sim.sh
design=designs/mlse_top_freeze.json
probe=tests/freeze_windows_probe.sv

# rtl and bench of the patched top
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' "$design")
files=$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"]))' "$design")
for file in $files $probe; do
  if [ ! -s "$file" ]; then
    echo "freeze windows: $file is missing, run make freeze-source" >&2
    exit 1
  fi
done

status=0
for name in released grade; do
  [ -z "$only" ] || [ "$only" = "$name" ] || continue
  case $name in
    released)
      cases=build/mlse_top_freeze/source/tests/cases
      model=build/mlse_top_freeze/source/model
      ;;
    grade)
      cases=build/mlse_top_950/cases
      model=build/mlse_top_950/source/model
      ;;
  esac
  if [ ! -s "$cases/README.rst" ] || [ ! -s "$model/mlse_model.py" ]; then
    echo "freeze windows: no vectors or model in $cases and $model, run make freeze-source grade-vectors" >&2
    status=1
    continue
  fi

  # the bench runs at the period that the vectors' schedules assume, unless told otherwise
  written_ns=$(sed -n 's/.*Deadlines assume \([0-9.]*\) ns.*/\1/p' "$cases/README.rst")
  if [ -z "$written_ns" ]; then
    echo "freeze windows: $cases/README.rst names no clk period" >&2
    status=1
    continue
  fi
  clk_ns=${period:-$written_ns}
  echo "$name vectors ($cases, written for $written_ns ns), simulated at $clk_ns ns"

  rm -f "$work/$name/sim.log"
  "$simulate" "$work/$name" "$top" 1 $files $probe +test=freeze_meet,freeze_busy "+cases=$cases" \
    "+period_ns=$clk_ns" || status=1

  python3 - "$cases" "$model" "$clk_ns" "$work/$name/sim.log" <<'EOF' || status=1
import pathlib
import re
import sys

cases, model_folder, clk_ns, log = sys.argv[1:]
cases = pathlib.Path(cases)
sys.path.insert(0, model_folder)
import mlse_model as model
from generate import MODE_NAMES

RUNS = ("freeze_meet", "freeze_busy")
COUNTS = {"one": 1, "two": 2, "three": 3, "four": 4}
ORDINALS = {"first": 1, "second": 2, "third": 3, "fourth": 4}
ENTRIES = len(model.slicer_table(0))
BORDER = re.compile(r"=+(?: +=+)+")
problems = []


def problem(text):
    problems.append(text)


# vectors and model
def section(text, run):
    match = re.search(rf"^{run}\n~+\n\n(.*?)(?=^\w+\n~+\n|\Z)", text, re.M | re.S)
    return match[1] if match else ""


def tables(text):
    lines = text.splitlines()
    found = []
    index = 0
    while index < len(lines):
        if not BORDER.fullmatch(lines[index]):
            index += 1
            continue
        starts = [m.start() for m in re.finditer("=+", lines[index])]
        rows = []
        borders = 1
        index += 1
        while index < len(lines) and borders < 3:
            if BORDER.fullmatch(lines[index]):
                borders += 1
            else:
                ends = starts[1:] + [None]
                rows.append([lines[index][a:b].strip() for a, b in zip(starts, ends)])
            index += 1
        if rows:
            found.append(rows)
    return found


def table(text, header):
    for rows in tables(text):
        if rows[0][:len(header)] == header:
            return rows[1:]
    raise ValueError(f"no table headed {', '.join(header)}")


# the generator states its aims only in the run's description, so they are read from there: a write
# meets its window end in the window end's own cycle, arrives a cycle late, or lands inside the sequence
def aims(text, windows):
    text = " ".join(text.split())
    match = re.search(r"The first (\w+) land in the cycle in which the current RTL takes the "
                      r"window end, the last (\w+) a cycle later", text)
    if match and match[1] in COUNTS and match[2] in COUNTS:
        corners = ["meets"] * COUNTS[match[1]] + ["late"] * COUNTS[match[2]]
        return dict(zip(windows, corners)) if len(corners) == len(windows) else None
    found = {}
    for phrase in re.findall(r"lands while ([^.]*?)window end", text):
        ordinals = [ORDINALS[w] for w in re.findall(r"\w+", phrase) if w in ORDINALS]
        if len(ordinals) != 1:
            return None
        found[ordinals[0]] = "inside"
    return found if sorted(found) == windows else None


def ctrl_writes(run):
    writes = []
    for line in (cases / run / "apb.txt").read_text().splitlines()[1:]:
        start, _deadline, kind, addr, wdata = (int(word, 16) for word in line.split()[:5])
        if kind in (1, 4) and addr == model.ADDR["CTRL"]:
            writes.append((start, wdata & model.CONFIG_MASK["CTRL"]))
    return writes


# trace of the probe and the bench's own verdicts
lines = pathlib.Path(log).read_text().splitlines() if pathlib.Path(log).exists() else []
if not lines:
    problem(f"no simulation log {log}")
elif "BENCH PASS" not in lines:
    problem("the bench did not pass")
landings = {run: [] for run in RUNS}
window_ends = {run: [] for run in RUNS}
followed = {}
for line in lines:
    words = line.split()
    try:
        if words[:2] == ["freeze_windows", "ctrl"] and len(words) == 6:
            landings.setdefault(words[2], []).append((int(words[3]), float(words[4]), int(words[5], 16)))
        elif words[:2] == ["freeze_windows", "end"] and len(words) == 12:
            edge, time, sampled, snapshot, entries, flip, last, bank, mode = words[3:]
            window_ends.setdefault(words[2], []).append(
                {"edge": int(edge), "ns": float(time), "sampled": int(sampled, 2),
                 "snapshot": int(snapshot, 2), "entries": int(entries), "flip": int(flip),
                 "last": int(last), "bank": int(bank, 2), "mode": int(mode)})
        elif words[:1] == ["freeze_windows"]:
            problem(f"probe: {line}")
        elif line.startswith("note: the decision beats of "):
            followed[words[5]] = int(words[8], 16)
    except (ValueError, IndexError):
        problem(f"cannot parse the line: {line}")

WIDTHS = (12, 7, 6, 7, 6, 10, 8, 10, 7, 6, 52, 0)


def row(*cells):
    print(" ".join(f"{cell:<{width}}" for cell, width in zip(cells, WIDTHS)).rstrip())


row("run", "clk ns", "CTRL", "aim", "end", "ns", "arrival", "ns", "margin", "takes", "outcome",
    "result")
for run in RUNS:
    try:
        text = section((cases / "README.rst").read_text(), run)
        windows = [(int(row[1]), int(row[2])) for row in table(text, ["Epoch", "Open window"])]
        choices = {int(row[0]): dict(choice.split() for choice in row[1].split(", "))
                   for row in table(text, ["Outcome", "Open window ends"])}
        writes = ctrl_writes(run)
    except (OSError, ValueError, IndexError) as error:
        problem(f"{run}: cannot read the vectors in {cases}: {error}")
        continue
    corners = aims(text.split("\n\n")[0], [number for number, _last in windows])
    if corners is None:
        problem(f"{run}: no aim found in the run's description in {cases}/README.rst")
        continue
    if not landings[run] and not window_ends[run]:
        problem(f"{run}: no trace")
        continue
    if [value for _edge, _ns, value in landings[run]] != [value for _start, value in writes]:
        problem(f"{run}: the CTRL landings {[hex(v) for _e, _n, v in landings[run]]} are not the "
                f"writes of apb.txt {[hex(v) for _s, v in writes]}")
        continue

    aimed = {}
    for number, last_beat in windows:
        index = next((i for i, (start, _value) in enumerate(writes) if start > last_beat), 0)
        if index == 0:
            problem(f"{run}: no CTRL write after the last beat of window {number}")
            continue
        end = next((e for e in window_ends[run] if e["edge"] >= last_beat), None)
        if end is None:
            problem(f"{run}: no window end traced after the last beat of window {number}")
            continue
        value = writes[index][1]
        arrival, arrival_ns, _value = landings[run][index]
        margin = end["edge"] - arrival
        corner = corners[number]
        aimed_word = value if corner == "meets" else writes[index - 1][1]
        aimed[number] = "frozen" if model.frozen(aimed_word) else "flips"

        # the word on the clk side at the window end's edge
        takes = model.CONFIG_RESET["CTRL"] & model.CONFIG_MASK["CTRL"]
        for edge, _ns, landed in landings[run]:
            if edge < end["edge"]:
                takes = landed
        forced, forced_mode = model.force_of(takes)

        # corner, word taken, then what the window end did with it
        wrong = []
        if corner == "meets" and margin != 1:
            wrong.append("margin aimed at 1")
        if corner == "late" and margin != 0:
            wrong.append("margin aimed at 0")
        if corner == "inside" and not (margin < 0 and arrival <= end["last"]):
            wrong.append("not inside the window end's sequence")
        if takes != aimed_word:
            wrong.append(f"word aimed at {aimed_word:#05x}")
        if end["snapshot"] != end["sampled"] or end["snapshot"] != model.frozen(takes):
            wrong.append("freeze_snapshot is not the FREEZE taken")
        if end["snapshot"]:
            outcome = f"frozen, {end['entries']} entries, " + \
                ("no flip" if end["flip"] < 0 else f"flip {end['flip']}")
            if end["entries"] or end["flip"] >= 0:
                wrong.append("writes while frozen")
        else:
            outcome = f"written, {end['entries']} entries, " + \
                (f"flip {end['flip']} to bank {end['bank']}, {MODE_NAMES.get(end['mode'], end['mode'])}"
                 if end["flip"] >= 0 else "no flip")
            if end["entries"] != ENTRIES or end["flip"] != end["last"]:
                wrong.append("incomplete sequence")
            elif forced and end["mode"] != forced_mode:
                wrong.append("mode of another write")
        if wrong:
            problem(f"{run}: window end {number} ({end['edge']}): {', '.join(wrong)}")
        row(run, clk_ns, f"{value:#05x}", corner, end["edge"], f"{end['ns']:.3f}", arrival,
            f"{arrival_ns:.3f}", margin, f"{takes:#05x}", outcome,
            "FAIL: " + ", ".join(wrong) if wrong else "ok")

    # the bench must have followed the outcome that the aims give
    outcome = next((n for n, c in choices.items() if c == {str(k): v for k, v in aimed.items()}), None)
    if run not in followed:
        problem(f"{run}: the bench names no outcome")
    elif outcome is None or not followed[run] >> outcome & 1:
        problem(f"{run}: the bench followed outcomes {followed[run]:04x}, aimed at outcome {outcome}")
    else:
        print(f"{run:<12} {clk_ns:<7} bench followed outcomes {followed[run]:04x}, aimed at outcome {outcome}")

for text in problems:
    print(f"FAIL {text}")
sys.exit(1 if problems else 0)
EOF
  echo
done

if [ $status -ne 0 ]; then
  echo "freeze windows: FAIL" >&2
  exit 1
fi
echo "freeze windows: every aimed window end met as aimed"
