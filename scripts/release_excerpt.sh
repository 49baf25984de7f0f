#!/bin/bash
# Excerpt of a release run: scripts/release_excerpt.sh COMMIT LOGS BUILD OUT, where LOGS holds make
# signoff's log (signoff.log) and its result line followed by the --release results (result.txt), and
# BUILD is the run's build folder
set -u
REL=$1; L=$2; B=$3; OUT=$4
figures() {
python3 - "$1" <<'PY'
import json,sys
d=json.load(open(sys.argv[1]))['figures']
keys=['bench_cycles_per_block','synth_cells','placed_cells','die_area_um2','cell_area_um2','wire_length_um','power_mw','leakage_power_mw','ir_drop_pct','period_ns','setup_slack_ns','hold_slack_ns','port_skew_ns']
print('figures: '+' '.join(f'{k}={d[k]:.6g}' if isinstance(d[k],float) else f'{k}={d[k]}' for k in keys if k in d))
PY
}
{
echo "# make signoff on a clean checkout of commit $REL with an empty build/: synthesis at 800 ps, both"
echo "# outlines' layouts side by side and their hand-off views under their own cell names, sign-off on the"
echo "# four configurations with both chip-top checks beside it, and the own checks; $(cat $L/result.txt | head -1)."
echo "# Then signoff run --release on each configuration. Excerpt: verdict lines, main figures, own checks'"
echo "# result lines and the final DEFs' digests, written by scripts/release_excerpt.sh from the run's logs."
for c in orford_txg orford_txg_1250 orford_txg_compact orford_txg_compact_1250; do
  echo "## signoff run signoff/$c.toml"
  grep -E "^(PASS|FAIL|ERROR|N/A|OPEN) " $B/signoff_$c.log
  figures $B/signoff/$c/report.json
  grep -E "^SIGNOFF" $B/signoff_$c.log
done
echo "## chip-top check on both outlines (make chip-tops), worst slack in ps: grade, side, setup at SS, its endpoint, hold at FF, its endpoint"
grep -E "^chip top|^timing" $B/trials.log
for d in chip_top compact/chip_top; do echo "# $d"; grep -E "^(1100|1250|grade)" $B/$d/chip_top.txt; done
echo "# broken views, each of which must fail"
grep -A3 -E "^(pin_shape|obstruction|arc|slice_moved):" $B/trials.log | grep -v '^--' | grep -v '^mkdir'
echo "## own checks (make check-release xcheck trace, make layout-checks on each outline, make -C model murphi)"
awk '/make layout-checks OUTLINE=/ && !/for outline/ { } /^make\[1\]: Entering directory .*model/ { print "# protocol models" } { print }' $L/signoff.log \
  | grep -E "^(release:|PASS: 21|reset check|lookups traced|  5 cycles|lookup trace|chain [0-9]|SCAN SHIFT|scan shift|spares: [0-9]+ islands|check_spares|slvt_share|check_floorplan|# protocol|	[0-9]+ states)" \
  | awk '/^chain 0:/ { print "# layout-checks, " (outlines++ ? "orford_txg_compact" : "orford_txg") }
         { print }
         /^check_spares: PASS$/ { print "# the four broken copies of the layout, each of which must fail on its own test:" }'
echo "## signoff run --release"
tail -n +2 $L/result.txt | grep -v '^done'
echo "## final DEFs"
(cd $B && md5sum pnr/6_final.def compact/pnr/6_final.def)
} > $OUT
