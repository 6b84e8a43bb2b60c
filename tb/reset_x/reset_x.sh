#!/usr/bin/env bash
set -euo pipefail

out=build/reset_x
levels="ec_tile attic_ec"
orders="together ring_first clk_first"
negative=
while [ $# -gt 0 ]; do
  case $1 in
    --out) out=$2; shift 2 ;;
    --level) levels=$2; shift 2 ;;
    --order) orders=$2; shift 2 ;;
    --negative) negative=$2; shift 2 ;;
    *) echo "usage: $0 [--out DIR] [--level ec_tile|attic_ec] [--order together|ring_first|clk_first] [--negative gate|register]" >&2; exit 2 ;;
  esac
done

platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
cells=$platform/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
for tool in iverilog vvp; do
  command -v $tool > /dev/null || { echo "RESET-X FAIL: $tool is not installed"; exit 1; }
done
[ -f "$cells" ] || { echo "RESET-X FAIL: kit cell models $cells are missing"; exit 1; }
mkdir -p "$out"

# bad inputs, each a copy of one RTL file with one reset term removed: the
# coefficient bank's gate no longer opens in reset, or the numerator
# register no longer resets
replace_from=
replace_to=
case $negative in
  "") ;;
  gate)
    replace_from=rtl/ec_tile_control.v
    edit='s/assign bank_enable = update | bank_write | ~rst_n_q;/assign bank_enable = update | bank_write;/' ;;
  register)
    replace_from=rtl/ec_iir_section.v
    edit='s/if (!rst_n)\n *numerator_q <= 16.d0;\n *else if (num_write)/if (num_write)/' ;;
  *) echo "RESET-X FAIL: unknown negative case $negative"; exit 2 ;;
esac
if [ -n "$replace_from" ]; then
  mkdir -p "$out/negative"
  replace_to=$out/negative/$(basename $replace_from)
  sed -z -e "$edit" $replace_from > $replace_to
  if cmp -s $replace_from $replace_to; then
    echo "RESET-X FAIL: the negative edit matched nothing in $replace_from"
    exit 1
  fi
  echo "negative $negative: $replace_to differs from $replace_from in"
  diff $replace_from $replace_to || true
fi

failed=0
for level in $levels; do
  sources=$(grep -o '"rtl/[^"]*"' designs/$level.json | tr -d '"')
  [ -n "$sources" ] || { echo "RESET-X FAIL: no RTL files in designs/$level.json"; exit 1; }
  if [ -n "$replace_from" ]; then
    sources=${sources//$replace_from/$replace_to}
  fi

  # Icarus declines the kit gate model's edge-sensitive ifnone paths, which
  # carry timing only. Those are the only compiler messages accepted.
  image=$out/$level.vvp
  if ! iverilog -g2012 -o $image -I tb/reset_x $sources tb/reset_x/${level}_reset_x_tb.sv "$cells" \
      > $out/$level.compile.log 2>&1; then
    echo "RESET-X FAIL $level: iverilog stopped"
    tail -20 $out/$level.compile.log
    failed=1
    continue
  fi
  if grep -v -F "sorry: ifnone with an edge-sensitive path is not supported." $out/$level.compile.log > $out/$level.compile.rest; then
    echo "RESET-X FAIL $level: unexpected compiler messages"
    head -20 $out/$level.compile.rest
    failed=1
    continue
  fi

  # the tile has one reset, the top two
  level_orders=$orders
  [ $level = ec_tile ] && level_orders=rst_n
  for order in $level_orders; do
    log=$out/$level.$order.log
    status=0
    vvp -n $image +order=$order > $log 2>&1 || status=$?
    grep -e "  unknown:" -e "  not open:" $log || true
    if [ $status -ne 0 ] || ! grep -q "^RESET-X PASS" $log || grep -q -i -e "error" -e "RESET-X FAIL" $log; then
      grep -m1 "RESET-X FAIL" $log || echo "RESET-X FAIL $level ($order): exit $status, no pass line in $log"
      failed=1
    else
      grep -m1 "^RESET-X PASS" $log
    fi
  done
done

exit $failed
