#!/usr/bin/env bash
# Usage: run.sh LEVEL INPUT [TILE_INPUT]
# INPUT is a database (.odb) or a netlist (.v) of LEVEL. attic_ec also needs
# the tile's, which is simulated inside every tile macro, either as its scan
# path alone or in full (SCAN_SHIFT_TILE=scan_path or full). SCAN_SHIFT_BREAK
# (chain or scan_en) damages the tile's netlist copy for the negative test.
set -euo pipefail
level=$1
input=$2
tile_input=${3:-}
tile_model=${SCAN_SHIFT_TILE:-scan_path}
damage=${SCAN_SHIFT_BREAK:-}
work=${SCAN_SHIFT_BUILD:-build/v3}/$level${damage:+_break_$damage}
if [ "$level" = attic_ec ]; then
  work=${work}_$tile_model
fi
export PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
platform=$PLATFORM_DIR
started=$(date +%s)
mkdir -p "$work"

fail() {
  echo "FAIL: scan shift $level: $*"
  exit 1
}

# netlist of one level, written from its database where one is given
netlist() {
  local source=$1 target=$2
  [ -f "$source" ] || fail "input $source is missing"
  case $source in
    *.odb)
      SCAN_DB=$source SCAN_NETLIST=$target.written \
        openroad -no_init -no_splash -threads 1 -exit tb/scan_shift/write_netlist.tcl \
        > "$target.log" 2>&1 || { tail -5 "$target.log"; fail "no netlist from $source"; }
      mv "$target.written" "$target" ;;
    *.v)
      cp "$source" "$target" ;;
    *)
      fail "input $source is neither a database nor a netlist" ;;
  esac
}

# The kit has Verilog models for RVT only, and every threshold flavour of a
# cell has the same function. Scan flops go through the wrapper that gives
# them a clock-to-output delay.
simulation_copy() {
  sed -E -e 's/^( *)SDFHx[0-9]+_ASAP7_75t_(R|L|SL) /\1scan_shift_flop /' \
    -e 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$1" > "$2"
}

flop_count() {
  grep -cE '^ *(SDF|DFF)[A-Za-z0-9]*_ASAP7_75t_' "$1" || true
}

# netlists
netlists=()
if [ "$level" = attic_ec ]; then
  [ -n "$tile_input" ] || fail "attic_ec needs the tile's netlist or database"
  netlist "$tile_input" "$work/ec_tile.v"
  netlist "$input" "$work/attic_ec.v"
  tiles=$(grep -cE '^ *ec_tile ' "$work/attic_ec.v" || true)
  [ "$tiles" -eq 16 ] || fail "the top netlist has $tiles tile instances, not 16"
  flops=$(( $(flop_count "$work/attic_ec.v") + tiles * $(flop_count "$work/ec_tile.v") ))
  case $tile_model in
    full)
      simulation_copy "$work/ec_tile.v" "$work/ec_tile_sim.v" ;;
    scan_path)
      # Every scan flop's D is tied low and the logic left without a load is
      # removed. What stays is what shifting can observe: the flops, the
      # scan, clock and scan_en nets, the clock gates with their enables and
      # the logic in front of the tile's outputs.
      sed -E '/^ *SDFHx/,/;$/ s/\.D\([^)]*\)/.D(1'"'"'b0)/' "$work/ec_tile.v" > "$work/ec_tile_cut.v"
      SCAN_PATH_INPUT=$work/ec_tile_cut.v SCAN_PATH_OUTPUT=$work/ec_tile_scan_path.v TMPDIR=/tmp \
        yosys -c tb/scan_shift/scan_path.tcl > "$work/scan_path.log" 2>&1 \
        || { tail -5 "$work/scan_path.log"; fail "no scan path from the tile netlist"; }
      [ "$(flop_count "$work/ec_tile_scan_path.v")" -eq "$(flop_count "$work/ec_tile.v")" ] \
        || fail "the tile's scan path lost flops"
      echo "tile scan path: $(grep -cE '^ *[A-Za-z0-9]+_ASAP7_75t_' "$work/ec_tile_scan_path.v") of $(grep -cE '^ *[A-Za-z0-9]+_ASAP7_75t_' "$work/ec_tile.v") cells"
      simulation_copy "$work/ec_tile_scan_path.v" "$work/ec_tile_sim.v" ;;
    *)
      fail "unknown tile model $tile_model" ;;
  esac
  simulation_copy "$work/attic_ec.v" "$work/attic_ec_sim.v"
  netlists=("$work/ec_tile_sim.v" "$work/attic_ec_sim.v")
  defines=(-DTOP)
else
  netlist "$input" "$work/ec_tile.v"
  flops=$(flop_count "$work/ec_tile.v")
  simulation_copy "$work/ec_tile.v" "$work/ec_tile_sim.v"
  netlists=("$work/ec_tile_sim.v")
  defines=()
fi
[ "$flops" -gt 0 ] || fail "the netlist has no flops"

# damage for the negative test
case $damage in
  "") ;;
  chain)
    # the scan input of the middle flop in netlist order is tied low
    middle=$(( $(grep -c '^ *scan_shift_flop ' "$work/ec_tile_sim.v") / 2 ))
    awk -v middle="$middle" '
      /^ *scan_shift_flop / { count++; if (count == middle) { cut = 1; print "cut the chain at " $2 > "/dev/stderr" } }
      cut && /\.SI\(/ { sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)"); cut = 0 }
      { print }' "$work/ec_tile_sim.v" > "$work/ec_tile_damaged.v"
    mv "$work/ec_tile_damaged.v" "$work/ec_tile_sim.v" ;;
  scan_en)
    # scan_en passes a register before it reaches any scan or gate pin
    sed -i -E -e 's/\(scan_en\)/(scan_en_late)/g' \
      -e 's/^ input scan_en;$/ input scan_en;\n wire scan_en_late;\n wire scan_en_late_n;\n scan_shift_flop scan_en_register (.CLK(clk), .D(scan_en), .SE(1'"'"'b0), .SI(1'"'"'b0), .QN(scan_en_late_n));\n INVx1_ASAP7_75t_R scan_en_inverter (.A(scan_en_late_n), .Y(scan_en_late));/' \
      "$work/ec_tile_sim.v"
    grep -q scan_en_register "$work/ec_tile_sim.v" || fail "scan_en of the tile netlist not found" ;;
  *)
    fail "unknown damage $damage" ;;
esac

# compile
models=("$platform"/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v "$platform"/verilog/stdcell/empty.v)
[ -f "${models[0]}" ] || fail "no cell models in $platform/verilog/stdcell"
iverilog -g2012 "${defines[@]}" -s scan_shift_tb -o "$work/scan_shift.vvp" \
  tb/scan_shift/scan_shift_tb.sv tb/scan_shift/scan_shift_flop.v "${netlists[@]}" "${models[@]}" \
  > "$work/compile.log" 2>&1 || { grep -v sorry "$work/compile.log" | head -20; fail "the netlist did not compile"; }

# simulate
status=0
vvp -n "$work/scan_shift.vvp" +flops="$flops" 2>&1 | tee "$work/scan_shift.log" || status=$?
echo "run time $(( $(date +%s) - started )) s"
[ "$status" -eq 0 ] || fail "the simulation exited with $status"
grep -qE "^scan shift $level: [0-9]+ passed, 0 failed$" "$work/scan_shift.log" || fail "no passing summary line"
