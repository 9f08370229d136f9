#!/bin/bash
# Usage: tests/scan_shift.sh [--odb FILE | --netlist FILE] [--break] [--out DIR]
set -euo pipefail
cd "$(dirname "$0")/.."

results=build/flow/results/asap7/wenchi_rtr/base
odb=""
netlist=""
break_chain=0
out=build/sdc/scan_shift
while [ $# -gt 0 ]; do
  case "$1" in
    --odb) odb=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --break) break_chain=1; shift ;;
    --out) out=$2; shift 2 ;;
    *) echo "scan_shift: unknown option $1" >&2; exit 2 ;;
  esac
done

if [ -z "$odb" ] && [ -z "$netlist" ]; then
  for stage in 6_final 5_route 4_cts 3_place; do
    if [ -f "$results/$stage.odb" ]; then odb=$results/$stage.odb; break; fi
  done
fi
if [ -z "$odb" ] && [ -z "$netlist" ]; then
  echo "SCAN FAIL: no placed or final database under $results" >&2
  exit 1
fi
for tool in openroad yosys verilator python3; do
  command -v $tool >/dev/null || { echo "SCAN FAIL: $tool is not installed" >&2; exit 1; }
done

mkdir -p "$out"
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
threads=4

# netlist from the database, without the physical-only cells
if [ -n "$odb" ]; then
  [ -f "$odb" ] || { echo "SCAN FAIL: $odb does not exist" >&2; exit 1; }
  cat > "$out/write_netlist.tcl" <<EOF
read_db $odb
set physical {}
foreach master [[ord::get_db_block] getInsts] {
  set cell [[\$master getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} \$cell] && \$cell ni \$physical} { lappend physical \$cell }
}
write_verilog -remove_cells \$physical $out/netlist.v
EOF
  openroad -no_init -no_splash -threads $threads -exit "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 \
    || { echo "SCAN FAIL: openroad could not write the netlist, see $out/write_netlist.log" >&2; exit 1; }
  netlist=$out/netlist.v
fi
[ -f "$netlist" ] || { echo "SCAN FAIL: $netlist does not exist" >&2; exit 1; }

# one SDFH loses its scan input, to show that a broken chain fails
if [ $break_chain = 1 ]; then
  python3 - "$netlist" "$out/netlist_broken.v" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
flops = [m for m in re.finditer(r"SDFHx\d_ASAP7_75t_\w+\s+(\S+)\s*\((.*?)\);", text, re.S)]
if not flops:
    sys.exit("no SDFH flop in the netlist")
victim = flops[len(flops) // 2]
body = victim.group(2)
broken = re.sub(r"\.SI\([^()]*\)", ".SI(1'b0)", body, count=1)
if broken == body:
    sys.exit("the SDFH flop has no SI connection")
print("scan_shift: SI of %s tied low" % victim.group(1))
open(sys.argv[2], "w").write(text[:victim.start(2)] + broken + text[victim.end(2):])
EOF
  netlist=$out/netlist_broken.v
fi

# cell models from the Liberty files
if [ ! -f "$out/cells.v" ]; then
  libs=()
  for flavour in R L SL; do
    for group in AO OA SIMPLE INVBUF; do
      file=$(ls $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_TT_nldm_2*.lib.gz | head -1)
      gzip -dc "$file" > "$out/${group}_${flavour}.lib"
      libs+=("$out/${group}_${flavour}.lib")
    done
    libs+=("$platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}VT_TT_nldm_220123.lib")
  done
  yosys -q -l "$out/cells.log" -p "read_liberty -ignore_miss_func ${libs[*]}; write_verilog -noattr $out/cells.v.tmp" \
    || { echo "SCAN FAIL: yosys could not read the Liberty files" >&2; exit 1; }
  yosys -q -p "read_liberty -lib $platform/lib/NLDM/fakeregfile_128x64.lib; write_verilog -noattr -blackboxes $out/macros.v" \
    >> "$out/cells.log" 2>&1 || { echo "SCAN FAIL: yosys could not read the macro's Liberty" >&2; exit 1; }
  rm -f "$out"/*_R.lib "$out"/*_L.lib "$out"/*_SL.lib
  mv "$out/cells.v.tmp" "$out/cells.v"
fi

flops=$(grep -cE "^\s*SDFHx[0-9]_ASAP7_75t_" "$netlist" || true)
if [ "$flops" -eq 0 ]; then
  echo "SCAN FAIL: the netlist has no scan flop" >&2
  exit 1
fi

verilator --binary --timing -j $threads -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --top-module scan_shift_tb --Mdir "$out/obj" -o scan_shift_tb \
  tb/scan_shift_tb.sv tb/asap7_icg.v "$out/cells.v" "$out/macros.v" "$netlist" \
  > "$out/build.log" 2>&1 || { echo "SCAN FAIL: Verilator build failed, see $out/build.log" >&2; exit 1; }

"$out/obj/scan_shift_tb" +flops=$flops | tee "$out/sim.log"
if grep -q "^SCAN PASS" "$out/sim.log" && ! grep -q "SCAN FAIL" "$out/sim.log"; then
  exit 0
fi
exit 1
