#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# scan_shift.sh  Scan shift simulation of the layout netlist
# ----------------------------------------------------------------------------
#
# Usage: checks/scan_shift.sh [DATABASE.odb | NETLIST.v] [CHAIN_LIST]

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
library=$flow_home/platforms/asap7/lib/NLDM
results=$root/build/flow/results/asap7/sabang_rsd/base
reports=$root/build/flow/reports/asap7/sabang_rsd/base

design=$(realpath -m "${1:-$results/6_final.odb}")
chains=$(realpath -m "${2:-$reports/scan_chains.rpt}")
work=$(realpath -m "${SCAN_SHIFT_WORK:-$root/build/scan_shift}")

fail() {
  echo "SCAN SHIFT FAIL: $*"
  exit 1
}
trap 'fail "step at line $LINENO stopped"' ERR

[ -f "$design" ] || fail "no design at $design"
[ -f "$chains" ] || fail "no chain list at $chains"
rm -rf "$work"
mkdir -p "$work"
cd "$work"

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
case $design in
  *.odb)
    echo "read_db $design" > write_netlist.tcl
    echo "write_verilog $work/netlist.v" >> write_netlist.tcl
    openroad -no_init -no_splash -exit write_netlist.tcl > write_netlist.log 2>&1 ||
      fail "netlist not written (write_netlist.log)"
    ;;
  *.v)
    cp "$design" netlist.v
    ;;
  *)
    fail "$design is neither a database nor a netlist"
    ;;
esac

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# Kit cells are modelled from their Liberty functions at run time, at the
# typical corner of each flavour.
liberty=$(ls "$library"/asap7sc7p5t_*_{L,R,SL}VT_TT_nldm_2*.lib* 2>/dev/null)
[ -n "$liberty" ] || fail "no Liberty files in $library"
yosys -q -l cells.log -p "$(for file in $liberty; do
  echo "read_liberty -ignore_miss_func -ignore_miss_dir $file;"
done) write_verilog -noattr cells.v" || fail "cell models not built (cells.log)"

models=("$root"/model/sram/*.sv)
awk '/^ *(module|input|output|inout|wire|assign|endmodule)[ ;]/ { next }
     /^ [A-Za-z_][A-Za-z0-9_]* [^ ]/ { print $1 }' netlist.v | sort -u > used_cells.txt
sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' cells.v "${models[@]}" | sort -u > modelled_cells.txt

# The clock gate's Liberty holds a state table, which Yosys does not model, so
# its model is written here: ENA or SE is latched while CLK is low, and CLK
# passes while the latch is set. Cells without pins (taps) get empty models.
: > extra_cells.v
for cell in $(comm -23 used_cells.txt modelled_cells.txt); do
  if grep -A2 "cell ($cell)" "$library"/asap7sc7p5t_SEQ_*VT_TT_nldm_*.lib | grep -q latch_posedge_precontrol; then
    cat >> extra_cells.v <<EOF
module $cell (input ENA, input SE, input CLK, output GCLK);
  reg enabled;
  always @(CLK or ENA or SE)
    if (!CLK)
      enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
EOF
  elif grep -q "^ $cell [^ ]* ();" netlist.v && ! grep -q "^ $cell [^ ]* ([^)]" netlist.v; then
    echo "module $cell; endmodule" >> extra_cells.v
  else
    fail "no model for cell $cell"
  fi
done

# ----------------------------------------------------------------------------
# Chain list
# ----------------------------------------------------------------------------
# Names in the list are the database's, with brackets escaped. Each becomes an
# escaped identifier under dut, read at its QN pin.
awk '
  /^#/ || /^chain/ || NF == 0 { next }
  {
    chain = $1; order = $2; name = $3
    gsub(/\\/, "", name)
    if (order != length_of[chain] + 0) {
      printf "chain %s lists order %s after %d flops\n", chain, order, length_of[chain] > "/dev/stderr"
      broken = 1
      exit 1
    }
    length_of[chain]++
    if (chain + 1 > chains) chains = chain + 1
    line[++lines] = sprintf("    check_cell(%d, %d, dut.\\%s .QN, \"%s\");", chain, order, name, name)
  }
  END {
    if (broken) {
      exit 1
    }
    if (chains != 8) {
      printf "the list holds %d chains, 8 expected\n", chains > "/dev/stderr"
      exit 1
    }
    longest = 0
    for (chain = 0; chain < chains; chain++) {
      if (length_of[chain] + 0 == 0) {
        printf "chain %d is empty\n", chain > "/dev/stderr"
        exit 1
      }
      if (length_of[chain] > longest) longest = length_of[chain]
    }
    printf "localparam int CHAINS  = %d;\n", chains
    printf "localparam int LONGEST = %d;\n", longest
    print "\nfunction automatic int chain_length(int chain);"
    print "  case (chain)"
    for (chain = 0; chain < chains; chain++) printf "    %d: return %d;\n", chain, length_of[chain]
    print "    default: return 0;"
    print "  endcase"
    print "endfunction\n"
    print "task automatic check_cells();"
    for (i = 1; i <= lines; i++) print line[i]
    print "endtask"
  }' "$chains" > scan_shift_cells.svh 2> chain_list.log || fail "$(cat chain_list.log)"

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
iverilog -g2012 -s scan_shift_tb -I "$work" -o scan_shift.vvp \
  "$root/checks/scan_shift_tb.sv" netlist.v cells.v extra_cells.v "${models[@]}" \
  > build.log 2>&1 || fail "testbench not built (build.log)"

vvp -n scan_shift.vvp > run.log 2>&1 || true
grep '^scan_shift:' run.log || true
if grep -q '^SCAN SHIFT PASS$' run.log && ! grep -q 'SCAN SHIFT FAIL' run.log; then
  echo "SCAN SHIFT PASS"
  exit 0
fi
fail "$(sed -n 's/^SCAN SHIFT FAIL: //p' run.log | head -1 | grep . || echo "no verdict in run.log")"
