#!/bin/bash
set -eo pipefail
cd "$(dirname "$0")/../.."

work=build/backend/antenna/case
mkdir -p $work
klayout -b -r tests/antenna/make_case.py -rd out=$work/case.gds
bash tests/antenna/run.sh $work/case.gds antenna_case $work
