#!/usr/bin/env bash
# Equivalence of the placed netlist with the RTL
#
# tools/equivalence.sh PLACED_ODB SYNTH_FOLDER WORK
#
# The database may be any saved stage of the layout, the final one too.
# EQUIVALENCE_RTL names the folder of the RTL (default rtl), such as a
# patched copy's build/eco1/src/rtl.
#
# Writes the netlist of the placed database (scan chains stitched) with
# laypnr, the reference of the RTL with gatesyn ref (SRAM macros as boxes)
# and proves them equal with eqcheck, guided by the stages that synthesis
# wrote to SYNTH_FOLDER/stages.
# eqcheck refuses paths through a symbolic link and inputs in its working
# folder, so it runs in the resolved WORK folder with its inputs in WORK/in.
# Only exit 0 of eqcheck passes; 1 is a difference, 2 no answer.
set -euo pipefail

if [ $# -ne 3 ]; then
  echo "usage: $0 PLACED_ODB SYNTH_FOLDER WORK" >&2
  exit 2
fi
placed_db=$(realpath "$1")
synthesized=$(realpath "$2")/pdcch_frontend.v
stages=$(realpath "$2")/stages
root=$(pwd -P)
mkdir -p "$3"
work=$(realpath "$3")
threads=${EQUIVALENCE_THREADS:-4}
rtl_folder=${EQUIVALENCE_RTL:-rtl}
budget=${EQUIVALENCE_BUDGET_S:-600}

# The placed database must come from the RTL as it stands
for file in "$placed_db" "$synthesized" "$stages"; do
  if [ ! -e "$file" ]; then
    echo "FAIL  equivalence: $file is missing, run the placement first"
    exit 1
  fi
done
stale=$(find "$rtl_folder" -name '*.sv' -newer "$synthesized" | sort)
if [ -n "$stale" ]; then
  echo "FAIL  equivalence: RTL newer than the synthesized netlist, run the placement again:" $stale
  exit 1
fi
if [ "$synthesized" -nt "$placed_db" ]; then
  echo "FAIL  equivalence: the synthesized netlist is newer than $1, run the placement again"
  exit 1
fi

rm -rf "$work/in" "$work/out" "$work/job.yaml"
mkdir -p "$work/in" "$work/out"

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

# Netlist of the placed database, without taps and other physical cells
echo "equivalence: netlist of $1"
EQUIVALENCE_DB=$placed_db EQUIVALENCE_NETLIST=$work/in/placed.v \
  laypnr -exit tools/equivalence.tcl > "$work/out/netlist.log" 2>&1 \
  || { tail -20 "$work/out/netlist.log"; exit 1; }

# A copy without scan_out, which the RTL ties low until the chains are
# stitched; the reference leaves it out too
python3 - "$work/in/placed.v" "$work/in/netlist.v" scan_out <<'EOF'
import re
import sys

source, target, port = sys.argv[1:4]
text = open(source).read()
start = re.search(r"\bmodule\s+\w+\s*\(", text)
if not start:
    sys.exit("no module header in " + source)
header_end = text.index(");", start.end())
names = [name.strip() for name in text[start.end():header_end].split(",")]
if port not in names:
    sys.exit("no port %s in the module header of %s" % (port, source))
names.remove(port)
declaration = r"^(\s*)output(\s*\[[^\]]+\])?\s+%s;" % re.escape(port)
body, count = re.subn(declaration, r"\1wire\2 %s;" % port, text[header_end + 2:], count=1, flags=re.M)
if count != 1:
    sys.exit("no output declaration of %s in %s" % (port, source))
with open(target, "w") as netlist:
    netlist.write(text[:start.end()] + ", ".join(names) + ");" + body)
EOF

# Reference of the RTL, package first, macros as boxes, without scan_out
echo "equivalence: reference of the RTL"
sources=("$rtl_folder/pdcch_pkg.sv")
for file in $(ls "$rtl_folder"/*.sv | sort); do
  [ "$file" = "$rtl_folder/pdcch_pkg.sv" ] || sources+=("$file")
done
library_options=()
for library in "${libraries[@]}"; do
  library_options+=(--lib "$library")
done
gatesyn ref --top pdcch_frontend "${library_options[@]}" \
  --blackbox fakeram7_256x256 --blackbox fakeram_256x128 \
  --remove-port scan_out --findings "$work/out/findings.txt" \
  -o "$work/in/reference.v" "${sources[@]}" > "$work/out/reference.log" 2>&1 \
  || { tail -20 "$work/out/reference.log"; exit 1; }

# Findings other than names in use and the left-out port; under
# golden_x: free an x of the reference lets nothing pass
grep -v -E '^(wire|memory|module|file|box) |^warning the output scan_out is left out$' \
  "$work/out/findings.txt" | sed 's/^/equivalence: reference finding: /' || true

# Stages of synthesis as hints
cp -r "$stages" "$work/in/stages"

# Job file from the template
liberty_list=$(printf "'%s', " "${libraries[@]}")
liberty_list="[${liberty_list%, }]"
grep -v '^#' "$root/tools/equivalence.yaml" \
  | sed -e "s|@LIBERTY_FILES@|$liberty_list|" -e "s|@THREADS@|$threads|" -e "s|@BUDGET_WALL_S@|$budget|" \
  > "$work/job.yaml"

echo "equivalence: eqcheck in $work, $threads threads, at most $budget s"
status=0
(cd "$work" && eqcheck --config job.yaml > out/run.log 2>&1) || status=$?
grep -E 'Verdict:' "$work/out/run.log" | sed 's/^.*\] //' || tail -20 "$work/out/run.log"
if [ $status -ne 0 ]; then
  echo "FAIL  equivalence: eqcheck exit $status (1 difference, 2 no answer, 3 to 5 refused or could not run); see $work/out/run.log"
  exit 1
fi
echo "PASS  equivalence: netlist of $1 equal to the RTL in $rtl_folder"
