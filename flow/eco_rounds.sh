#!/bin/sh
# Up to five rounds of flow/eco.tcl on the routed design, each from the best round so far and its rule
# report, with the reports of the later rounds that were not kept. The round with the fewest trunk misses becomes eco.odb, among those with every trunk net routed
# and no router violation, antenna violation or lone diode. Round 0 is the routed design itself, judged
# by the routing stage's log. The stage fails when no round qualifies.
set -u
build=$1
rounds=5
dir=$build/eco
rm -rf "$dir" && mkdir -p "$dir"
cp "$build/route/route.odb" "$dir/round0.odb"
cp "$build/route/durian_ssc.def" "$dir/round0.def"
cp "$build/route/durian_ssc.spef" "$dir/round0.spef"
cp "$build/route/route.log" "$dir/round0.log"

misses() {
  off=$(sed -n 's/^trunk segments off [^:]*: \([0-9]*\) .*/\1/p' "$1")
  close=$(sed -n 's/^trunk segments closer than twice minimum spacing: \([0-9]*\) of .*/\1/p' "$1")
  if [ -z "$off" ] || [ -z "$close" ]; then
    echo "eco: no trunk counts in $1" >&2
    exit 1
  fi
  echo $((off + close))
}

all_routed() {
  grep -Eq '^trunk segments off [^:]*: [0-9]+ \(([0-9]+) of \1 trunk nets routed\)$' "$1"
}

best=-1
best_count=0
missed=""
round=0
while :; do
  if [ "$round" -gt 0 ]; then
    if ! ECO_FROM=$dir/round$best.odb ECO_REPORT="$dir/round${best}_rule.log$missed" ECO_OUT=$dir/round$round.odb \
        $PNR flow/eco.tcl > "$dir/round$round.log" 2>&1; then
      tail -20 "$dir/round$round.log"
      echo "eco round $round: stopped with an error, not kept"
      break
    fi
    grep -E '^(eco:|router violations|antenna violations|diodes without|timing eco)' "$dir/round$round.log"
  fi
  RULE_STAGE=eco RULE_DB=$dir/round$round.odb $PNR flow/rule_report.tcl > "$dir/round${round}_rule.log" 2>&1
  count=$(misses "$dir/round${round}_rule.log") || exit 1
  clean=1
  if ! { grep -qx 'router violations: 0' "$dir/round$round.log" && grep -qx 'antenna violations: 0' "$dir/round$round.log" \
      && grep -qx 'diodes without partners: 0' "$dir/round$round.log" && all_routed "$dir/round${round}_rule.log"; }; then
    clean=0
  fi
  echo "eco round $round: $count trunk misses$( [ $clean -eq 1 ] || echo ', not clean: a router or antenna violation, a lone diode or an unrouted trunk net')"
  if [ $clean -eq 1 ] && { [ "$best" -lt 0 ] || [ "$count" -lt "$best_count" ]; }; then
    best=$round
    best_count=$count
    missed=""
  else
    missed="$missed $dir/round${round}_rule.log"
  fi
  if [ "$best" -lt 0 ]; then
    echo "eco: round $round is not clean, and no round to start from"
    exit 1
  fi
  if [ "$best_count" -eq 0 ] || [ "$round" -ge "$rounds" ]; then
    break
  fi
  round=$((round + 1))
done

echo "eco: round $best kept, $best_count trunk misses"
cp "$dir/round$best.odb" "$dir/eco.odb"
cp "$dir/round$best.def" "$dir/durian_ssc.def"
cp "$dir/round$best.spef" "$dir/durian_ssc.spef"
