#!/bin/sh
# ------------------------------------------------------------------
# final_netlist.sh : routed netlist of one level for gate runs
# ------------------------------------------------------------------

set -eu

results=$1
netlist=$2
here=$(cd "$(dirname "$0")" && pwd)

if [ ! -s "$results/6_final.odb" ]; then
  echo "FAIL: no routed layout $results/6_final.odb"
  exit 1
fi
mkdir -p "$(dirname "$netlist")"

# The flow's own netlist is taken when it is as new as the layout, and
# written from the layout otherwise.
if [ -s "$results/6_final.v" ] && [ ! "$results/6_final.v" -ot "$results/6_final.odb" ]; then
  cp "$results/6_final.v" "$netlist"
  echo "netlist: $results/6_final.v"
else
  : "${PNR_RUN:?the layout tool command is not set}"
  STAGE_ODB="$results/6_final.odb" NETLIST="$netlist" $PNR_RUN "$here/write_netlist.tcl" > "$netlist.log" 2>&1 \
    || { tail -20 "$netlist.log"; echo "FAIL: netlist not written from $results/6_final.odb"; exit 1; }
  echo "netlist: written from $results/6_final.odb"
fi
test -s "$netlist"
