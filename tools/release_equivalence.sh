#!/usr/bin/env bash
# Equivalence of the synthesized netlist with a released RTL
#
# tools/release_equivalence.sh RELEASE WORK [functional|ungated]
#
# Synthesizes the RTL as it stands with tools/synthesize.tcl, writes the
# reference of the RTL of commit RELEASE with gatesyn ref (SRAM macros as
# boxes) and compares the two with eqcheck, scan_en held at 0. Under ungated
# the clock pin of every SRAM macro in the netlist is tied back to core_clk,
# so that a release whose only change is a clock gate in front of each macro
# is compared on everything else: the macros' other pins and the ports.
# eqcheck refuses paths through a symbolic link and inputs in its working
# folder, so it runs in the resolved WORK folder with its inputs in WORK/in.
# Only exit 0 of eqcheck passes; 1 is a difference, 2 no answer.
set -euo pipefail

usage="usage: $0 RELEASE WORK [functional|ungated]"
if [ $# -lt 2 ] || [ $# -gt 3 ]; then
  echo "$usage" >&2
  exit 2
fi
release=$1
mode=${3:-functional}
if [ "$mode" != functional ] && [ "$mode" != ungated ]; then
  echo "$usage" >&2
  exit 2
fi
root=$(pwd -P)
mkdir -p "$2"
work=$(realpath "$2")
threads=${EQUIVALENCE_THREADS:-4}
budget=${EQUIVALENCE_BUDGET_S:-600}

if ! git rev-parse --verify --quiet "$release^{commit}" > /dev/null; then
  echo "FAIL  release equivalence: $release is not a commit of this repository"
  exit 1
fi

# Synthesize the RTL as it stands, unless the netlist is newer than every source
synthesized=$work/synth/pdcch_frontend.v
stale=yes
if [ -e "$synthesized" ] && [ -z "$(find rtl constraints tools/synthesize.tcl -newer "$synthesized" -type f)" ]; then
  stale=no
fi
if [ $stale = yes ]; then
  echo "release equivalence: synthesis of the RTL into $work/synth, $threads threads"
  rm -rf "$work/synth"
  mkdir -p "$work/synth"
  SYNTH_THREADS=$threads gatesyn tools/synthesize.tcl "$work/synth" > "$work/synth/synthesis.log" 2>&1 \
    || { tail -20 "$work/synth/synthesis.log"; exit 1; }
  grep -E "^(cells|registers) " "$work/synth/synthesis.log" | sed 's/^/release equivalence: /' || true
fi

rm -rf "$work/release" "$work/in" "$work/out" "$work/job.yaml"
mkdir -p "$work/release" "$work/in" "$work/out"

# RTL of the release, package first
git archive "$release" rtl | tar -x -C "$work/release"
sources=("$work/release/rtl/pdcch_pkg.sv")
for file in $(ls "$work/release/rtl"/*.sv | sort); do
  [ "$file" = "$work/release/rtl/pdcch_pkg.sv" ] || sources+=("$file")
done
echo "release equivalence: reference of the RTL of $(git rev-parse --short "$release"), ${#sources[@]} files"

# Libraries as synthesis reads them, SRAM macros last
library_folder=$FLOW_HOME/platforms/asap7/lib/NLDM
libraries=()
for vt in LVT SLVT; do
  libraries+=(
    "$library_folder/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
    "$library_folder/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
    "$library_folder/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
    "$library_folder/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
    "$library_folder/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
libraries+=("$library_folder/fakeram7_256x256.lib" "$library_folder/fakeram_256x128.lib")
library_options=()
for library in "${libraries[@]}"; do
  library_options+=(--lib "$library")
done

gatesyn ref --top pdcch_frontend "${library_options[@]}" \
  --blackbox fakeram7_256x256 --blackbox fakeram_256x128 \
  --findings "$work/out/findings.txt" \
  -o "$work/in/reference.v" "${sources[@]}" > "$work/out/reference.log" 2>&1 \
  || { tail -20 "$work/out/reference.log"; exit 1; }
grep -v -E '^(wire|memory|module|file|box) ' "$work/out/findings.txt" \
  | sed 's/^/release equivalence: reference finding: /' || true

# The netlist, and the stages of its synthesis as hints
cp "$synthesized" "$work/in/netlist.v"
cp -r "$work/synth/stages" "$work/in/stages"

# Tie the macros' clock pins back to the clock port
if [ "$mode" = ungated ]; then
  python3 - "$work/in/netlist.v" <<'PYTHON'
import re
import sys

path = sys.argv[1]
text = open(path).read()
instance = re.compile(r"^\s*(fakeram7_256x256|fakeram_256x128)\s+(\S+)\s*\((.*?)\);", re.M | re.S)
tied = []


def tie(match):
    pins, count = re.subn(r"\.clk\([^)]*\)", ".clk(core_clk)", match.group(3), count=1)
    if count != 1:
        sys.exit("no clk pin on " + match.group(2))
    tied.append(match.group(2).lstrip("\\"))
    return match.group(0)[:match.start(3) - match.start(0)] + pins + ");"


text = instance.sub(tie, text)
if not tied:
    sys.exit("no SRAM macro in " + path)
open(path, "w").write(text)
print("release equivalence: clock pins tied to core_clk on %d macros: %s" % (len(tied), " ".join(sorted(tied))))
PYTHON
fi

# Job file from the template of the placed netlist's check: the scan outputs
# stay on both sides, since neither design has its chains stitched
liberty_list=$(printf "'%s', " "${libraries[@]}")
liberty_list="[${liberty_list%, }]"
grep -v '^#' "$root/tools/equivalence.yaml" \
  | sed -e "s|@LIBERTY_FILES@|$liberty_list|" -e "s|@THREADS@|$threads|" -e "s|@BUDGET_WALL_S@|$budget|" \
  > "$work/job.yaml"

echo "release equivalence: eqcheck ($mode) in $work, $threads threads, at most $budget s"
status=0
(cd "$work" && eqcheck --config job.yaml > out/run.log 2>&1) || status=$?
grep -E 'Verdict:' "$work/out/run.log" | sed 's/^.*\] //' || tail -20 "$work/out/run.log"
if [ $status -ne 0 ]; then
  echo "FAIL  release equivalence ($mode): eqcheck exit $status (1 difference, 2 no answer, 3 to 5 refused or could not run); see $work/out/run.log"
  exit 1
fi
echo "PASS  release equivalence ($mode): synthesized netlist equal to the RTL of $release"
