#!/bin/bash
# eco_route.sh THREADS STAGE: one round of the routing ECO (flow/top/eco_route.tcl) and, each
# time its detailed route stops on a pin without access point, the rest of the round from the
# router's last snapshot (flow/top/eco_resume.tcl), at most three times
set -o pipefail
threads=$1
stage=$2
rm -f "$stage.odb" "$stage.spef"
openroad -no_init -no_splash -threads "$threads" -exit -log "$stage.log" flow/top/eco_route.tcl
for resume in 1 2 3; do
  if [ -f "$stage.odb" ] && [ -f "$stage.spef" ]; then
    exit 0
  fi
  last=$(ls -d "$stage".route* 2>/dev/null | sort -V | tail -n 1)
  if [ -z "$last" ] || [ ! -f "$last/no_access" ]; then
    echo "eco_route.sh: $stage stopped, and not on a pin without access point" >&2
    exit 1
  fi
  openroad -no_init -no_splash -threads "$threads" -exit -log "$stage.resume$resume.log" flow/top/eco_resume.tcl
done
if [ -f "$stage.odb" ] && [ -f "$stage.spef" ]; then
  exit 0
fi
echo "eco_route.sh: $stage stopped on a pin without access point four times" >&2
exit 1
