#!/bin/sh
set -eu
cd "$(dirname "$0")/.."

design=dfe_lane
threads=${THREADS:-8}
budget=${BUDGET:-600}
scan_outputs=scan_out
layout=build/$design/layout/3_place.odb
hints=build/$design/synth/hints

broken=0
if [ "${1:-}" = --broken ]; then
  broken=1
fi

# rtl and clocks from the design record
files=$(python3 -c "import json; print(' '.join(json.load(open('designs/$design.json'))['files']))")
clocks=$(python3 -c "import json; print(', '.join(repr(c['port']) for c in json.load(open('designs/$design.json'))['clocks']))")

# the placed tile has to be newer than every rtl file
if [ ! -f "$layout" ] || [ ! -f "$hints/hints.lec" ]; then
  echo "eq: $layout or $hints is missing, run make place-lane"
  exit 1
fi
for file in $files; do
  if [ ! "$layout" -nt "$file" ]; then
    echo "eq: $layout is older than $file, run make place-lane"
    exit 1
  fi
done

# eqcheck refuses paths through a link and inputs in its own folder
run=$(realpath build)/eq_lane/$([ $broken = 1 ] && echo broken || echo tile)
rm -rf "$run"
mkdir -p "$run/in"

# placed netlist, without physical-only cells, and a copy without the scan outputs
cat > "$run/write_netlist.tcl" <<EOF
read_db $layout
set block [ord::get_db_block]

set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [\$lib getMasters] {
        set signals [lmap mterm [\$master getMTerms] {
            if {[\$mterm getSigType] in {POWER GROUND}} continue
            \$mterm getName
        }]
        if {\$signals eq {}} {
            lappend physical [\$master getName]
        }
    }
}
write_verilog -remove_cells \$physical $run/placed.v

foreach port {$scan_outputs} {
    odb::dbBTerm_destroy [\$block findBTerm \$port]
}
write_verilog -remove_cells \$physical $run/in/netlist.v
EOF
laypnr -exit -no_splash -threads "$threads" -log "$run/write_netlist.log" "$run/write_netlist.tcl" > /dev/null \
  || { tail -20 "$run/write_netlist.log"; exit 1; }

# one changed gate for the negative test
if [ $broken = 1 ]; then
  line=$(grep -n -m1 '^ XOR2x' "$run/in/netlist.v" | cut -d: -f1)
  if [ -z "$line" ]; then
    echo "eq: no XOR2 cell to change"
    exit 1
  fi
  sed -i "${line}s/^ XOR2x/ XNOR2x/" "$run/in/netlist.v"
  echo "eq: changed to$(sed -n "${line}s/ *(.*//p" "$run/in/netlist.v")"
fi

# reference from the rtl, with the kit cells it instantiates
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
lib_options=
lib_list=
for flavour in RVT LVT SLVT; do
  for group in AO INVBUF OA SIMPLE SEQ; do
    lib=$(ls "$platform"/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_2*.lib* | head -1)
    lib_options="$lib_options --lib $lib"
    lib_list="$lib_list${lib_list:+, }'$lib'"
  done
done
remove_options=$(for port in $scan_outputs; do printf ' --remove-port %s' "$port"; done)
gatesyn ref --top $design $lib_options $remove_options --threads "$threads" \
  --findings "$run/reference.findings" -o "$run/in/reference.v" $files > "$run/reference.log" 2>&1 \
  || { tail -20 "$run/reference.log"; exit 1; }
grep -vE '^(wire|memory|module|file|box) ' "$run/reference.findings" | sed 's/^/eq: reference: /' || true

# hints of synthesis, and the keys they ask of the job
cp -r "$hints" "$run/in/hints"
sed -e "s|@TOP@|$design|" -e "s|@LIBERTY@|$lib_list|" -e "s|@CLOCKS@|$clocks|" \
  -e "s|@THREADS@|$threads|" -e "s|@BUDGET@|$budget|" tools/eqcheck_lane.job > "$run/job.yaml"
while read -r key; do
  if [ -n "$key" ] && ! grep -qxF "$key" "$run/job.yaml"; then
    echo "eq: the hints need '$key', which the job lacks"
    exit 1
  fi
done <<EOF
$(sed -n 's/^# the job needs //p' "$run/in/hints/hints.lec")
EOF

cd "$run"
start=$(date +%s)
status=0
timeout $((budget + 120)) eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
echo "eq: $(grep -h 'Verdict:' eqcheck.out | sed 's/.*Verdict: //' | cut -c1-160)"
echo "eq: exit $status after $(($(date +%s) - start)) s, report in $run"

# the broken copy passes only as refuted
if [ $broken = 1 ]; then
  [ $status = 1 ]
else
  exit $status
fi
