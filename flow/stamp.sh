#!/usr/bin/env bash
# Removes the flow's results from STAGE on when the content of that stage's
# inputs has changed since they were made. With STAMP_RECORD_ONLY=1 it only
# writes the stamps of results that are known to be current.
#
# ORFS judges its stages by file dates alone, so an edited hook script would
# leave a stale database in place. Each stage's stamp is the hash of its own
# inputs and of the stamp before it. Usage: flow/stamp.sh STAGE RESULTS_DIR
set -euo pipefail
shopt -s nullglob
cd "$(dirname "$0")/.."

stage=$1
results=$2
stamps=$results/stamps
mkdir -p "$stamps"

# STAGE INPUTS
# flow/config.mk is read by sections, each headed by a comment in capitals,
# so that a routing setting does not redo synthesis.
config_sections() {
  awk -v wanted="$1" '
    /^# [A-Z][A-Z ]*$/ { section = substr($0, 3) }
    index("," wanted ",", "," section ",") { print }
  ' flow/config.mk
}
mkdir -p "$stamps/config"
config_sections "DESIGN,SYNTHESIS,MACROS,CORNERS" > "$stamps/config/synth.mk"
config_sections "FLOORPLAN" > "$stamps/config/floorplan.mk"
config_sections "PLACEMENT" > "$stamps/config/place.mk"
config_sections "CLOCK TREE" > "$stamps/config/cts.mk"
config_sections "ROUTING" > "$stamps/config/route.mk"
config_sections "FINAL REPORT" > "$stamps/config/finish.mk"
if [ "$(cat "$stamps"/config/*.mk | wc -l)" -ne "$(wc -l < flow/config.mk)" ]; then
  echo "stamp.sh: flow/config.mk has lines outside the known sections" >&2
  exit 2
fi

inputs_synth="$(ls rtl/*.sv) constraints/func.sdc"
inputs_floorplan="flow/scripts/floorplan.tcl flow/scripts/scan_swap.tcl flow/scripts/macros.tcl flow/scripts/tapcell.tcl flow/scripts/spares.tcl flow/scripts/pdn.tcl flow/scripts/pdn_m8.tcl"
inputs_place="flow/scripts/pins.tcl flow/scripts/scan_stitch.tcl flow/scripts/supplies.tcl"
inputs_cts="flow/scripts/clock_trunk.tcl flow/scripts/clock_repair.tcl constraints/shift.sdc"
inputs_route="flow/scripts/routing.tcl flow/scripts/routing_post.tcl flow/scripts/route_keepout.tcl flow/scripts/route_keepout_remove.tcl"
inputs_finish="flow/scripts/eco_vt.tcl flow/scripts/eco_vt_apply.tcl flow/scripts/layer_rc.tcl"

order="synth floorplan place cts route finish"
case " $order " in
  *" $stage "*) ;;
  *) echo "stamp.sh: unknown stage $stage" >&2; exit 2 ;;
esac

previous=""
number=1
for name in $order; do
  files_var=inputs_$name
  hash=$( { echo "$previous"; sed 's/[[:space:]]*$//' "$stamps/config/$name.mk"; sha1sum ${!files_var}; } | sha1sum | cut -d' ' -f1)
  stamp=$stamps/$name.sha1
  if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$hash" ]; then
    stale=()
    for later in $(seq $number 6); do
      stale+=("$results"/${later}_*)
    done
    if [ $number -le 3 ]; then
      stale+=("$results"/scan_chains.tsv)
    fi
    if [ ${#stale[@]} -gt 0 ] && [ "${STAMP_RECORD_ONLY:-0}" != 1 ]; then
      echo "stamp.sh: inputs of $name changed, removing ${stale[*]}"
      rm -rf "${stale[@]}"
    fi
    echo "$hash" > "$stamp"
    # Later stamps are now meaningless.
    for later_name in $(echo "$order" | tr ' ' '\n' | sed -n "$((number + 1)),\$p"); do
      rm -f "$stamps/$later_name.sha1"
    done
  fi
  [ "$name" = "$stage" ] && break
  previous=$hash
  number=$((number + 1))
done
